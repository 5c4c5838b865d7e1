# Sign-off of both levels

# Extra flags of both whole sign-off runs, such as --release
SIGNOFF_FLAGS ?=

# Checks of the final layouts, which come before the two sign-off runs
# because they take minutes and the runs about two hours
SIGNOFF_CHECKS := $(foreach level,$(LEVELS),$(level)-floorplan-check $(level)-final-check $(level)-final-vtmix) \
  razorbill-bumps-check fourstate $(addsuffix -scan-shift,$(LEVELS)) razorbill-flat-timing \
  razorbill-shift-views razorbill-netlist-sim $(addsuffix -final-figures,$(LEVELS))

# Make them in the order given. As pattern targets under the flow's
# .SECONDARY they would be intermediate, and make would put them off.
.NOTINTERMEDIATE: $(addsuffix -final,$(LEVELS)) $(SIGNOFF_CHECKS)

.PHONY: signoff
signoff: $(addsuffix -final,$(LEVELS)) $(SIGNOFF_CHECKS) $(addsuffix -signoff,$(LEVELS))
	@echo "signoff: both levels SIGNOFF PASS, and every check of the final layouts passed"

# Whole sign-off run of a level, which passes on SIGNOFF PASS alone, since
# an open item still exits 0. The top counts the power of each partition
# copy from the partition's report, so the partition runs first.
razorbill_SIGNOFF_VARS := -D partition_report=$(BUILD)/signoff/conv_partition/report.json
razorbill-signoff: conv_partition-signoff

.PHONY: $(addsuffix -signoff,$(LEVELS))
$(addsuffix -signoff,$(LEVELS)): %-signoff: %-final
	@echo "[$*] sign-off: whole run on $(BUILD) at $(THREADS) cores$(if $(SIGNOFF_FLAGS), with $(SIGNOFF_FLAGS))"
	@signoff run signoff/$*.toml -D build=$(BUILD) $($*_SIGNOFF_VARS) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*
	@verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(BUILD)/signoff/$*/report.json) || \
	  { echo "[$*] sign-off: no verdict in $(BUILD)/signoff/$*/report.json"; exit 1; }; \
	  if [ "$$verdict" != PASS ]; then echo "[$*] sign-off: SIGNOFF $$verdict, not SIGNOFF PASS"; exit 1; fi
	@echo "[$*] sign-off: SIGNOFF PASS"

# Vt mix of the final cells, fillers and taps aside
$(BUILD)/%/reports/final_vt_mix.txt: $(BUILD)/%/final.odb scripts/vt_mix.py
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/vt_mix.py $(BUILD)/$*/final.def > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

%-final-vtmix: $(BUILD)/%/reports/final_vt_mix.txt ;

# Utilization of a final report, and the clock insertion and skew of its
# registers at each corner, the largest over the modes. The columns are
# found by their names in the header, and a missing report, field, column
# or corner fails.
# $(call final_figures,LEVEL,REPORT)
final_figures = test -s $(2) || { echo "final figures: no report $(2)"; exit 1; }; \
  awk -v level=$(1) -v report=$(2) ' \
    function fail(message) { print "final figures: " message " in " report; failed = 1; exit 1 } \
    $$1 == "cells" { for (i = 1; i < NF; i++) if ($$i == "utilization") utilization = $$(i + 1) } \
    $$1 == "mode" { for (i = 1; i <= NF; i++) { if ($$i == "insert") insert = i; if ($$i == "skew") skew = i }; next } \
    insert && skew && $$2 ~ /^(ss|tt|ff)$$/ { \
      if ($$insert !~ /^[0-9.]+$$/ || $$skew !~ /^[0-9.]+$$/) fail("no insertion or skew on line " FNR); \
      if ($$insert > largest_insert[$$2]) largest_insert[$$2] = $$insert; \
      if ($$skew > largest_skew[$$2]) largest_skew[$$2] = $$skew; \
      rows[$$2]++ } \
    END { \
      if (failed) exit 1; \
      if (utilization !~ /^[0-9.]+%$$/) fail("no utilization"); \
      if (!insert) fail("no insert column"); \
      if (!skew) fail("no skew column"); \
      split("ss tt ff", corners, " "); \
      for (c = 1; c <= 3; c++) if (!rows[corners[c]]) fail("no row at " corners[c]); \
      printf "[%s] final figures: utilization %s, clock at the registers in ps\n", level, utilization; \
      printf "corner  rows  insertion    skew\n"; \
      for (c = 1; c <= 3; c++) printf "%-6s %5d %10.1f %7.1f\n", corners[c], rows[corners[c]], \
        largest_insert[corners[c]], largest_skew[corners[c]] }' $(2)

%-final-figures: $(BUILD)/%/final.odb
	@$(call final_figures,$*,$(BUILD)/$*/reports/final.txt)

# The figures must fail on a missing report, and on copies of the
# partition's report without the skew column, without the utilization and
# without the fast corner's rows
FINAL_FIGURES_CASES := $(BUILD)/final_figures_cases

# $(call final_figures_case,NAME,REPORT,EXPECTED)
define final_figures_case
@echo "final figures case: $(1), expecting '$(3)'"
@if ( $(call final_figures,conv_partition,$(2)) ) > $(FINAL_FIGURES_CASES)/$(1).log 2>&1; then \
  cat $(FINAL_FIGURES_CASES)/$(1).log; echo "final figures case: $(1) passed the check"; exit 1; \
fi
@grep -qF '$(3)' $(FINAL_FIGURES_CASES)/$(1).log || \
  { cat $(FINAL_FIGURES_CASES)/$(1).log; echo "final figures case: $(1) failed without '$(3)'"; exit 1; }
@echo "final figures case: $(1) failed as expected"
endef

.PHONY: final-figures-cases
final-figures-cases: $(BUILD)/conv_partition/final.odb
	@rm -rf $(FINAL_FIGURES_CASES) && mkdir -p $(FINAL_FIGURES_CASES)
	@sed 's/^\(mode .*\) skew /\1 spread /' $(BUILD)/conv_partition/reports/final.txt > $(FINAL_FIGURES_CASES)/no_skew.txt
	@sed 's/ utilization [0-9.]*%//' $(BUILD)/conv_partition/reports/final.txt > $(FINAL_FIGURES_CASES)/no_utilization.txt
	@grep -v '^[a-z]* *ff ' $(BUILD)/conv_partition/reports/final.txt > $(FINAL_FIGURES_CASES)/no_fast.txt
	$(call final_figures_case,missing,$(FINAL_FIGURES_CASES)/missing.txt,no report)
	$(call final_figures_case,no_skew,$(FINAL_FIGURES_CASES)/no_skew.txt,no skew column)
	$(call final_figures_case,no_utilization,$(FINAL_FIGURES_CASES)/no_utilization.txt,no utilization)
	$(call final_figures_case,no_fast,$(FINAL_FIGURES_CASES)/no_fast.txt,no row at ff)

# Insertion and skew of every clock at the registers that it triggers, from
# the final layout and parasitics in the functional constraints, one corner
# a session. The flow's stage reports give the core clock alone.
$(BUILD)/%/reports/clock_figures.txt: $(BUILD)/%/final.odb flow/common/clock_figures.tcl
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@for corner in ss tt ff; do \
	  echo "[$*] clock figures: $$corner"; \
	  $(level_env) CORNERS=$$corner $(call run_layout,flow/common/clock_figures.tcl,$(BUILD)/$*/logs/clock_figures_$$corner.log) || exit 1; \
	done
	@{ echo "clock     edge  corner  registers  mean insertion (ps)  skew (ps)"; \
	  cat $(foreach corner,ss tt ff,$(BUILD)/$*/reports/clock_figures_$(corner).txt); } > $@.part
	@test $$(grep -c . $@.part) -gt 3 || { echo "clock figures: too few rows"; exit 1; }
	@mv $@.part $@
	@cat $@

.PHONY: $(addsuffix -clock-figures,$(LEVELS))
$(addsuffix -clock-figures,$(LEVELS)): %-clock-figures: $(BUILD)/%/reports/clock_figures.txt
