# Equivalence checks

# Netlists to check, by stage
EQUIV_STAGES ?= 1_synth final

# Wall time of one check in seconds
EQUIV_BUDGET ?= 1800

# Scan ports of a layout netlist, held at 0: a level's own list where its
# flow makefile gives one
EQUIV_SCAN_CONSTANTS := scan_en test_mode
equiv_constants = $(or $($(equiv_level)_TEST_PORTS),$(EQUIV_SCAN_CONSTANTS))
EQUIV_SCAN_OUTPUTS := scan_out

# Reference of the RTL
# $(call run_reference,TOP,LIBERTY,DEFINES,REMOVED_PORTS,RTL,OUTPUT,LOG)
run_reference = gatesyn ref --top $(1) --threads $(THREADS) $(addprefix --lib ,$(2)) $(addprefix -D ,$(3)) \
  $(addprefix --remove-port ,$(4)) --findings $(6).findings -o $(6) $(5) > $(7) 2>&1 || { tail -n 20 $(7); exit 1; }

# Run the check in the real path of its folder, because the checker refuses
# a path through a link and build is one
# $(call run_equivalence,FOLDER,LOG)
run_equivalence = ( cd "$$(realpath $(1))" && eqcheck --config job.yaml ) > $(2) 2>&1

# Verdict of a finished check
equivalence_verdict = sed -n 's/.*Verdict: \([A-Z -]*\) (exit \([0-9]*\)).*/\1 (exit \2)/p' $(1) | tail -n 1

.SECONDEXPANSION:

# Level and stage of the folder $(BUILD)/LEVEL/equiv/STAGE
equiv_level = $(firstword $(subst /, ,$*))
equiv_stage = $(notdir $*)

# Netlist of a stage. The stage 1_synth and its bad cases keep the scan
# ports of the RTL.
equiv_synthesized = $(filter 1_synth%,$(equiv_stage))
equiv_source = $(strip $(if $(filter 1_synth,$(equiv_stage)),$(BUILD)/$(equiv_level)/1_synth.v,\
  $(if $(equiv_synthesized),$(BUILD)/$(equiv_level)/equiv/$(equiv_stage).v,$(BUILD)/$(equiv_level)/$(equiv_stage).odb)))

# Liberty of cells, macros and blocks
equiv_liberty = $(LIBERTY_SS) $(foreach macro,$($(equiv_level)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
  $(foreach block,$($(equiv_level)_BLOCKS),$(BUILD)/$(block)/$(BLOCK_VIEWS)/$(block)_ss.lib)

# Clock ports of the constraints
equiv_clocks = $(sort $(shell sed -n 's/.*create_clock.*get_ports *{*\([A-Za-z0-9_]*\).*/\1/p' constraints/$(equiv_level)/*.sdc))

# Keep the control rule, which looks for pulses on clocks and resets, only
# for one clock and a netlist without scan chains. The rule refuses several
# clocks, and the chains' lockup latches, which have no partner in the RTL.
equiv_control_rule = $(if $(and $(equiv_synthesized),$(filter 1,$(words $(equiv_clocks)))),on,off)

# One check. The stages of synthesis guide the search for the netlist of
# every later stage too.
$(BUILD)/%/verdict.txt: FORCE $$(equiv_source) $$(BUILD)/$$(equiv_level)/1_synth.v $$($$(equiv_level)_RTL) \
  tools/equiv/job.yaml tools/equiv/netlist.tcl tools/equiv/remove_ports.py
	@echo "[$(equiv_level)] equivalence of $(equiv_stage): started"
	@test -n "$(equiv_clocks)" || { echo "[$(equiv_level)] no clock port in constraints/$(equiv_level)"; exit 1; }
	@test -f $(BUILD)/$(equiv_level)/1_synth_stages/ladder.txt || \
	  { echo "[$(equiv_level)] no stages of synthesis in $(BUILD)/$(equiv_level)/1_synth_stages"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)/in

	@echo "[$(equiv_level)] equivalence of $(equiv_stage): reference of the RTL"
	@$(call run_reference,$(equiv_level),$(equiv_liberty),$($(equiv_level)_DEFINES),$(if $(equiv_synthesized),,$(EQUIV_SCAN_OUTPUTS)),\
	  $($(equiv_level)_RTL),$(@D)/in/reference.v,$(@D)/reference.log)
	@cp -r $(BUILD)/$(equiv_level)/1_synth_stages $(@D)/in/stages

	@echo "[$(equiv_level)] equivalence of $(equiv_stage): netlist from $(equiv_source)"
	@$(if $(equiv_synthesized),cp $(equiv_source) $(@D)/in/netlist.v)
	@$(if $(equiv_synthesized),,DATABASE=$(equiv_source) NETLIST=$(@D)/layout.v \
	  $(call run_layout,tools/equiv/netlist.tcl,$(@D)/netlist.log))
	@$(if $(equiv_synthesized),,$(PYTHON) tools/equiv/remove_ports.py $(@D)/layout.v $(@D)/in/netlist.v \
	  --top $(equiv_level) $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS)))

	@liberty=$$(for file in $(equiv_liberty); do printf "'%s', " "$$(realpath $$file)"; done); \
	  constants=; for port in $(if $(equiv_synthesized),,$(equiv_constants)); do constants="$$constants$$port: 0, "; done; \
	  sed -e "s|@TOP@|$(equiv_level)|" -e "s|@LIBERTY@|$${liberty%, }|" \
	    -e "s|@CLOCKS@|$$(printf "'%s', " $(equiv_clocks) | sed 's/, $$//')|" \
	    -e "s|@CONTROL_RULE@|$(equiv_control_rule)|" -e "s|@CONSTANTS@|$${constants%, }|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equiv/job.yaml > $(@D)/job.yaml

	@echo "[$(equiv_level)] equivalence of $(equiv_stage): checking, clocks $(equiv_clocks), control rule $(equiv_control_rule)"
	@start=$$(date +%s); \
	  status=0; $(call run_equivalence,$(@D),$(@D)/eqcheck.out) || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$($(call equivalence_verdict,$(@D)/eqcheck.out)); \
	  echo "[$(equiv_level)] equivalence of $(equiv_stage): $${verdict:-no verdict (exit $$status)} in $$seconds s"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "EQUIVALENT (exit 0)" ]; then \
	    grep -v '^\s*$$' $(@D)/eqcheck.out | tail -n 5; \
	    echo "[$(equiv_level)] equivalence of $(equiv_stage): failed, see $(@D)"; \
	    exit 1; \
	  fi; \
	  { grep 'Verdict:' $(@D)/eqcheck.out | tail -n 1 | sed 's/.*Verdict: //'; echo "time: $$seconds s"; } > $@

# Checks of a level
%-equiv: $$(foreach stage,$$(EQUIV_STAGES),$$(BUILD)/$$*/equiv/$$(stage)/verdict.txt) ;

# Bad netlist case
$(BUILD)/%/equiv/1_synth_one_gate.v: $(BUILD)/%/1_synth.v tests/cases/equiv/one_gate.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/cases/equiv/one_gate.py $< $@

EQUIV_CASE := $(BUILD)/conv_partition/equiv/1_synth_one_gate

.PHONY: equiv-cases
equiv-cases: $(EQUIV_CASE).v
	@echo "equivalence case: $(EQUIV_CASE).v must fail"
	@if $(MAKE) --no-print-directory $(EQUIV_CASE)/verdict.txt; then \
	  echo "equivalence case: $(EQUIV_CASE).v passed the check"; exit 1; \
	fi
	@test "$$($(call equivalence_verdict,$(EQUIV_CASE)/eqcheck.out))" = "NOT-EQUIVALENT (exit 1)" || \
	  { echo "equivalence case: $(EQUIV_CASE).v failed without a difference"; exit 1; }
	@echo "equivalence case: failed as expected"
