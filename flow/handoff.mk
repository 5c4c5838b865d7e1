# Hand-off views of a level, gathered into $(BUILD)/LEVEL/handoff:
#   LEVEL.gds            layout, with the cells' and blocks' layouts merged in
#   LEVEL.lef            abstract: size, pins and obstructions (blocks only
#                        need it, but every level gets one)
#   LEVEL_ss.lib, _tt.lib, _ff.lib
#                        timing views, one session a corner
#   LEVEL.v              netlist without fillers and taps
#   LEVEL.spef           parasitics of the routed wires
#   LEVEL_MODE.sdc       constraints of each mode, its sourced files inlined
#   MANIFEST.txt         each file with its SHA-256
.PHONY: handoff
handoff: $(addsuffix -handoff,$(LEVELS))

%-handoff: $(BUILD)/%/final.odb $(BUILD)/%/views/done $(BUILD)/%/final.gds scripts/inline_sdc.py
	@rm -rf $(BUILD)/$*/handoff && mkdir -p $(BUILD)/$*/handoff
	@cp $(BUILD)/$*/final.gds $(BUILD)/$*/handoff/$*.gds
	@cp $(BUILD)/$*/views/$*.lef $(BUILD)/$*/handoff/$*.lef
	@for corner in ss tt ff; do cp $(BUILD)/$*/views/$*_$$corner.lib $(BUILD)/$*/handoff/; done
	@cp $(BUILD)/$*/final.v $(BUILD)/$*/handoff/$*.v
	@cp $(BUILD)/$*/final.spef $(BUILD)/$*/handoff/$*.spef
	@for mode in $($*_MODES); do \
	  $(PYTHON) scripts/inline_sdc.py constraints/$*/$$mode.sdc > $(BUILD)/$*/handoff/$*_$$mode.sdc || exit 1; \
	done
	@cd $(BUILD)/$*/handoff && sha256sum $$(ls | grep -v MANIFEST) > MANIFEST.txt
	@echo "[$*] hand-off views in $(BUILD)/$*/handoff:"
	@cat $(BUILD)/$*/handoff/MANIFEST.txt

# The inlining must fail on a file that sources a missing file
.PHONY: sdc-cases
sdc-cases: scripts/inline_sdc.py
	@echo "sdc case: tests/cases/sdc/missing_source.sdc must fail"
	@if $(PYTHON) scripts/inline_sdc.py tests/cases/sdc/missing_source.sdc > /dev/null 2>&1; then \
	  echo "sdc case: passed the inlining"; exit 1; fi
	@echo "sdc case: failed as expected"
