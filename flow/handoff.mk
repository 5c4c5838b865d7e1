# Hand-off views of a level, gathered into $(BUILD)/LEVEL/handoff:
#   LEVEL.gds            layout, with the cells' and blocks' layouts merged in
#   LEVEL.lef            abstract: size, pins and obstructions (blocks only
#                        need it, but every level gets one)
#   LEVEL_ss.lib, _tt.lib, _ff.lib
#                        functional timing views, one session a corner,
#                        for the func, capture and mbist modes
#   LEVEL_shift_ss.lib, _shift_tt.lib, _shift_ff.lib
#                        shift timing views, with arcs on every scan port
#   LEVEL.v              netlist without fillers and taps
#   LEVEL.spef           parasitics of the routed wires
#   LEVEL_MODE.sdc       constraints of each mode, its sourced files inlined
#   MANIFEST.txt         each file with its SHA-256
.PHONY: handoff
handoff: $$(addsuffix -handoff,$$(LEVELS))

%-handoff: $(BUILD)/%/final.odb $(BUILD)/%/views/done $(BUILD)/%/final.gds scripts/inline_sdc.py
	@for corner in ss tt ff; do $(call scan_arcs,$(BUILD)/$*/views/$*_shift_$$corner.lib) || exit 1; done
	@rm -rf $(BUILD)/$*/handoff && mkdir -p $(BUILD)/$*/handoff
	@cp $(BUILD)/$*/final.gds $(BUILD)/$*/handoff/$*.gds
	@cp $(BUILD)/$*/views/$*.lef $(BUILD)/$*/handoff/$*.lef
	@for corner in ss tt ff; do \
	  cp $(BUILD)/$*/views/$*_$$corner.lib $(BUILD)/$*/views/$*_shift_$$corner.lib $(BUILD)/$*/handoff/; \
	done
	@cp $(BUILD)/$*/final.v $(BUILD)/$*/handoff/$*.v
	@cp $(BUILD)/$*/final.spef $(BUILD)/$*/handoff/$*.spef
	@for mode in $($*_MODES); do \
	  $(PYTHON) scripts/inline_sdc.py constraints/$*/$$mode.sdc > $(BUILD)/$*/handoff/$*_$$mode.sdc || exit 1; \
	done
	@cd $(BUILD)/$*/handoff && sha256sum $$(ls | grep -v MANIFEST) > MANIFEST.txt
	@echo "[$*] hand-off views in $(BUILD)/$*/handoff:"
	@cat $(BUILD)/$*/handoff/MANIFEST.txt

# Scan arcs of a view: setup and hold on every scan_in pin and a clock arc
# on every scan_out pin, with as many pins of each as its bus is wide
# $(call scan_arcs,LIBERTY)
scan_arcs = echo "scan arcs: $(1)"; awk ' \
  /^[[:space:]]*type \("scan_(in|out)"\)/ { bus = $$0; gsub(/.*\("|"\).*/, "", bus) } \
  bus != "" && /bit_width/ { width[bus] = $$3 + 0; bus = "" } \
  /^[[:space:]]*(pin|bus)\(/ { pin = "" } \
  /^[[:space:]]*pin\("scan_(in|out)\[[0-9]+\]"\)/ { pin = $$0; gsub(/.*\("|"\).*/, "", pin); kinds[pin] = "" } \
  pin != "" && /timing_type/ { kinds[pin] = kinds[pin] " " $$3 } \
  END { \
    for (pin in kinds) { \
      bus = pin; sub(/\[.*/, "", bus); found[bus]++; \
      if (bus == "scan_in" && (kinds[pin] !~ /setup_/ || kinds[pin] !~ /hold_/)) { print "scan arcs: " pin " has no setup and hold arcs"; bad = 1 } \
      if (bus == "scan_out" && kinds[pin] !~ /_edge/) { print "scan arcs: " pin " has no clock arc"; bad = 1 } \
    } \
    for (bus in width) if (found[bus] != width[bus]) { print "scan arcs: " found[bus] + 0 " pins of " bus ", which is " width[bus] " wide"; bad = 1 } \
    if (!width["scan_in"] || !width["scan_out"]) { print "scan arcs: no scan_in or scan_out bus"; bad = 1 } \
    if (!bad) print "scan arcs: " found["scan_in"] " scan_in and " found["scan_out"] " scan_out pins with arcs"; \
    exit bad \
  }' $(1)

# The scan arcs must fail on every level's functional view
.PHONY: scan-arcs-cases
scan-arcs-cases:
	@for level in $(LEVELS); do \
	  view=$(BUILD)/$$level/views/$${level}_ss.lib; \
	  echo "scan arcs case: $$view must fail"; \
	  test -s $$view || { echo "scan arcs case: no $$view"; exit 1; }; \
	  if ( $(call scan_arcs,$$view) ) > $(BUILD)/scan_arcs_case.log 2>&1; then \
	    cat $(BUILD)/scan_arcs_case.log; echo "scan arcs case: passed the check"; exit 1; fi; \
	  grep -q "has no" $(BUILD)/scan_arcs_case.log || { cat $(BUILD)/scan_arcs_case.log; exit 1; }; \
	  echo "scan arcs case: failed as expected, $$(grep -c 'has no' $(BUILD)/scan_arcs_case.log) pins without arcs"; \
	done

# The inlining must fail on a file that sources a missing file
.PHONY: sdc-cases
sdc-cases: scripts/inline_sdc.py
	@echo "sdc case: tests/cases/sdc/missing_source.sdc must fail"
	@if $(PYTHON) scripts/inline_sdc.py tests/cases/sdc/missing_source.sdc > /dev/null 2>&1; then \
	  echo "sdc case: passed the inlining"; exit 1; fi
	@echo "sdc case: failed as expected"
