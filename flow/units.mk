# Unit sizes at synthesis

# Modules that several units hold, synthesized inside each unit
UNIT_SHARED := razorbill_pkg clock_gate sync_bit reset_sync sram_256x128 sram_256x32

# The units of a level are the modules of its RTL other than the level and
# the shared ones
level_units = $(filter-out $(1) $(UNIT_SHARED),$(basename $(notdir $($(1)_RTL))))
UNITS = $(foreach level,$(LEVELS),$(call level_units,$(level)))
unit_level = $(firstword $(foreach level,$(LEVELS),$(if $(filter $(1),$(call level_units,$(level))),$(level))))

# Sources, defines and macros of the unit's level, in a rule for one unit
unit_rtl = $($(call unit_level,$*)_RTL)
unit_defines = $($(call unit_level,$*)_DEFINES)
unit_macros = $($(call unit_level,$*)_MACROS)
unit_liberty = $(LIBERTY_SS) $(foreach macro,$(unit_macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
unit_lef = $(LEF_TECH) $(LEF_CELLS) $(foreach macro,$(unit_macros),$(PLATFORM_DIR)/lef/$(macro).lef)

UNIT_DIR = $(BUILD)/units

# Ports of the unit, read from the RTL by Yosys. The cells and macros that
# the RTL instantiates come from their Liberty as black boxes. Assertions
# are skipped because the reader refuses their $time.
$(UNIT_DIR)/%/ports.json: $$(unit_rtl)
	@mkdir -p $(dir $@)
	@test -n "$(call unit_level,$*)" || { echo "[$*] no level holds this unit"; exit 1; }
	@yosys -q -l $(UNIT_DIR)/$*/ports.log \
	  -p 'read_liberty -lib $(unit_liberty); read_slang --ignore-assertions --top $* $(foreach define,$(unit_defines),-D $(define)) $(unit_rtl); hierarchy -top $*; write_json $@' \
	  > /dev/null 2>&1 || { tail -n 20 $(UNIT_DIR)/$*/ports.log; exit 1; }

# Clocks of its own and the whole period at every port
$(UNIT_DIR)/%/unit.sdc: $(UNIT_DIR)/%/ports.json scripts/unit_sdc.py
	@$(PYTHON) scripts/unit_sdc.py $* $< --output $@

# Synthesis with the level's command line, libraries and excluded cells,
# again only when the stamp of its inputs moves. The stamp and netlist are
# not named 1_synth like a level's, because the level stage rules would then
# take them over.
$(UNIT_DIR)/%/synth.stamp: FORCE $(UNIT_DIR)/%/unit.sdc $$(unit_rtl) tools/synth.tcl $$(unit_liberty)
	@$(STAMP) $@ "$(SYNTHESIS_VERSION) $(unit_defines) $(unit_macros) $(DONT_USE)" $(filter-out FORCE,$^)

$(UNIT_DIR)/%/netlist.v: $(UNIT_DIR)/%/synth.stamp
	@echo "[$*] unit synthesis: started"
	@mkdir -p $(UNIT_DIR)/$*/reports
	@start=$$(date +%s); \
	  LEVEL=$* LEVEL_DIR=$(UNIT_DIR)/$* PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  LIBERTY="$(unit_liberty)" LEF="$(unit_lef)" DONT_USE="$(DONT_USE)" FLOW_SDC=$(UNIT_DIR)/$*/unit.sdc \
	  RTL="$(unit_rtl)" DEFINES="$(unit_defines)" NETLIST=$@ \
	  $(call run_synthesis,$(UNIT_DIR)/$*/synth.log); \
	  echo "[$*] unit synthesis: done in $$(( $$(date +%s) - start )) s"

# Count the netlist's cells, flip-flops and macros. A netlist of another
# module or without cells fails here.
$(UNIT_DIR)/%/size.txt: $(UNIT_DIR)/%/netlist.v
	@awk -v unit=$* -v macros="$(unit_macros)" ' \
	  BEGIN { split(macros, names); for (i in names) macro[names[i]] = 1 } \
	  $$1 == "module" { module = $$2; sub(/\(.*/, "", module) } \
	  /^  [A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\(/ { \
	    if ($$1 in macro) macros_found++; \
	    else { cells++; if ($$1 ~ /^(ASYNC_)?DFF/) flops++ } } \
	  END { \
	    if (module != unit) { print "[" unit "] netlist holds module \"" module "\""; exit 1 } \
	    if (cells == 0) { print "[" unit "] netlist holds no cell"; exit 1 } \
	    printf "%-20s %8d %10d %7d\n", unit, cells, flops, macros_found }' $< > $@.part \
	  || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@

# Table of every unit
$(UNIT_DIR)/unit_sizes.txt: FORCE $$(foreach unit,$$(UNITS),$(UNIT_DIR)/$$(unit)/size.txt)
	@{ echo "Unit sizes at synthesis, each unit alone (cells without macros)"; \
	  printf '%-20s %8s %10s %7s\n' unit cells flip-flops macros; \
	  cat $(filter-out FORCE,$^); } > $@

.PHONY: unit-sizes
unit-sizes: $(UNIT_DIR)/unit_sizes.txt
	@cat $<
