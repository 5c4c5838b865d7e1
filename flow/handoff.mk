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
#                        and its port budgets resolved on the final layout
#   MANIFEST.txt         each file with its SHA-256
.PHONY: handoff
handoff: $$(addsuffix -handoff,$$(LEVELS))

%-handoff: $(BUILD)/%/final.odb $(BUILD)/%/views/done $(BUILD)/%/final.gds scripts/inline_sdc.py \
  flow/common/port_budgets.tcl
	@for corner in ss tt ff; do $(call scan_arcs,$(BUILD)/$*/views/$*_shift_$$corner.lib) || exit 1; done
	@rm -rf $(BUILD)/$*/handoff && mkdir -p $(BUILD)/$*/handoff
	@cp $(BUILD)/$*/final.gds $(BUILD)/$*/handoff/$*.gds
	@cp $(BUILD)/$*/views/$*.lef $(BUILD)/$*/handoff/$*.lef
	@for corner in ss tt ff; do \
	  cp $(BUILD)/$*/views/$*_$$corner.lib $(BUILD)/$*/views/$*_shift_$$corner.lib $(BUILD)/$*/handoff/; \
	done
	@cp $(BUILD)/$*/final.v $(BUILD)/$*/handoff/$*.v
	@cp $(BUILD)/$*/final.spef $(BUILD)/$*/handoff/$*.spef
	@rm -rf $(BUILD)/$*/budgets && mkdir -p $(BUILD)/$*/budgets $(BUILD)/$*/logs
	@for mode in $($*_MODES); do \
	  $(call port_budgets,$$mode,constraints/$*/$$mode.sdc,$(BUILD)/$*/budgets/$${mode}_resolved.sdc,$(BUILD)/$*/logs/port_budgets_$$mode.log) || exit 1; \
	  $(PYTHON) scripts/inline_sdc.py constraints/$*/$$mode.sdc --resolved $(BUILD)/$*/budgets/$${mode}_resolved.sdc \
	    > $(BUILD)/$*/handoff/$*_$$mode.sdc || exit 1; \
	  $(call handoff_sdc_check,$${mode},$(BUILD)/$*/handoff/$*_$$mode.sdc,$(BUILD)/$*/budgets/$${mode}_handoff) || exit 1; \
	done
	@cd $(BUILD)/$*/handoff && sha256sum $$(ls | grep -v MANIFEST) > MANIFEST.txt
	@echo "[$*] hand-off views in $(BUILD)/$*/handoff:"
	@cat $(BUILD)/$*/handoff/MANIFEST.txt

# Write back constraints of a mode at every corner, as the timer resolved them
# $(call port_budgets,MODE,SDC,OUTPUT,LOG), in a recipe of a level's rule
port_budgets = echo "[$*] port budgets: $(2)"; \
  $(level_env) CORNERS="ss tt ff" BUDGET_MODE=$(1) BUDGET_READ=$(2) BUDGET_SDC=$(3) \
  $(call run_layout,flow/common/port_budgets.tcl,$(4))

# Read a hand-off constraint file alone and compare it with the mode as
# resolved from the constraints that sign-off reads
# $(call handoff_sdc_check,MODE,SDC,OUTPUT), in a recipe of a level's rule
handoff_sdc_check = $(call port_budgets,$(1),$(2),$(3).sdc,$(3).log) && \
  if diff -q $(BUILD)/$*/budgets/$(1)_resolved.sdc $(3).sdc > /dev/null; then \
    echo "[$*] $(2) read alone gives the constraints of $(1) as resolved on the final layout"; \
  else \
    echo "[$*] $(2) read alone differs from the constraints that sign-off reads:"; \
    diff $(BUILD)/$*/budgets/$(1)_resolved.sdc $(3).sdc | head -n 20; false; \
  fi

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

# The inlining must fail on a file that sources a missing file, and the
# resolving on a mode without reference pins or with a global variable
.PHONY: sdc-cases
sdc-cases: scripts/inline_sdc.py
	@echo "sdc case: tests/cases/sdc/missing_source.sdc must fail"
	@if $(PYTHON) scripts/inline_sdc.py tests/cases/sdc/missing_source.sdc > /dev/null 2>&1; then \
	  echo "sdc case: passed the inlining"; exit 1; fi
	@echo "sdc case: failed as expected"
	@for case in "constraints/conv_partition/func.sdc:no reference pin" "tests/cases/sdc/global_variable.sdc:still needs"; do \
	  sdc=$${case%%:*}; says=$${case#*:}; \
	  echo "sdc case: $$sdc resolved by tests/cases/sdc/no_reference_pin.sdc must fail"; \
	  if $(PYTHON) scripts/inline_sdc.py $$sdc --resolved tests/cases/sdc/no_reference_pin.sdc > $(BUILD)/sdc_case.log 2>&1; then \
	    echo "sdc case: passed the resolving"; exit 1; fi; \
	  grep -q "$$says" $(BUILD)/sdc_case.log || { cat $(BUILD)/sdc_case.log; exit 1; }; \
	  echo "sdc case: failed as expected, $$(tail -n 1 $(BUILD)/sdc_case.log)"; \
	done

# The hand-off check must fail on a partition constraint file that still
# sources the port budget helper, and on one with a budget changed
.PHONY: handoff-sdc-cases
handoff-sdc-cases: conv_partition-handoff-sdc-case

%-handoff-sdc-case: scripts/inline_sdc.py flow/common/port_budgets.tcl %-handoff
	@rm -rf $(BUILD)/$*/budgets_case && mkdir -p $(BUILD)/$*/budgets_case
	@$(PYTHON) scripts/inline_sdc.py constraints/$*/func.sdc > $(BUILD)/$*/budgets_case/unresolved.sdc
	@sed 's/^set functional_share 0.60$$/set functional_share 0.55/' $(BUILD)/$*/handoff/$*_func.sdc > $(BUILD)/$*/budgets_case/changed.sdc
	@! cmp -s $(BUILD)/$*/handoff/$*_func.sdc $(BUILD)/$*/budgets_case/changed.sdc || { echo "handoff sdc case: no budget to change"; exit 1; }
	@for case in unresolved:"sourced the port budget helper" changed:"differs from the constraints"; do \
	  sdc=$(BUILD)/$*/budgets_case/$${case%%:*}.sdc; says=$${case#*:}; \
	  echo "handoff sdc case: $$sdc must fail"; \
	  if ( $(call handoff_sdc_check,func,$$sdc,$${sdc%.sdc}_written) ) > $(BUILD)/$*/budgets_case/case.log 2>&1; then \
	    echo "handoff sdc case: passed the check"; exit 1; fi; \
	  grep -q "$$says" $(BUILD)/$*/budgets_case/case.log $${sdc%.sdc}_written.log || { tail -n 20 $(BUILD)/$*/budgets_case/case.log; exit 1; }; \
	  echo "handoff sdc case: failed as expected, $$(grep -h -m 1 -o "[^]]*$$says.*" $(BUILD)/$*/budgets_case/case.log $${sdc%.sdc}_written.log | head -n 1)"; \
	done
