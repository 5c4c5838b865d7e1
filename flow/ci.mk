# Continuous integration

SIGNOFF_LEVELS := conv_partition razorbill
SIGNOFF_OUT := $(BUILD)/ci
CI_LOGS := $(SIGNOFF_OUT)/logs

# Levels whose bench passes, so their mutants run too
MUTANT_LEVELS := conv_partition razorbill

# Sign-off groups that judge a routed layout in CI: an illegal macro, an
# unconnected supply, an open, short or router violation, an unconstrained
# endpoint, an exception that matches nothing, and negative slack that
# signoff/pending does not list each fail the run. DRC, LVS, power, drop and
# the netlist simulations are left to the whole sign-off run. The top gets
# the macro, grid and routing groups alone, because its timing groups take
# over an hour. Its slack is judged by flat timing and its constraints by
# the early sign-off of its placed DEF.
CI_LAYOUT_CHECKS_conv_partition := placement,macros,grid,routing,slack,constrained,exceptions,clocks,electrical
CI_LAYOUT_CHECKS_razorbill := macros,grid,routing

# Threads of the three lanes that run side by side. The flow lane runs at
# THREADS, the flow's own count. The four-state run takes 4 threads
# whatever it is given, so it goes in the sign-off lane.
CI_SIGNOFF_THREADS ?= 4
CI_CHECK_THREADS ?= 3
CI_MAX_THREADS ?= 15

CI_STEPS := flow-conv_partition flow-razorbill layout-razorbill bench mutants-conv_partition \
  layout-conv_partition fourstate mutants-razorbill checks-conv_partition checks-razorbill cases

.PHONY: ci ci-lanes $(addprefix ci-,$(CI_STEPS))

# Each lane runs one step at a time, so the threads never exceed the sum of
# the lanes'. After a failed step make starts no other step, lets the
# running ones end, and the end of the failed step's log is printed last.
ci:
	@threads=$$(( $(THREADS) + $(CI_SIGNOFF_THREADS) + $(CI_CHECK_THREADS) )); \
	  echo "ci: three lanes at $(THREADS), $(CI_SIGNOFF_THREADS) and $(CI_CHECK_THREADS) threads, $$threads in all"; \
	  test $$threads -le $(CI_MAX_THREADS) || { echo "ci: over $(CI_MAX_THREADS) threads"; exit 1; }
	@rm -rf $(CI_LOGS)
	@status=0; $(MAKE) --no-print-directory -j 3 ci-lanes || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    for failed in $(CI_LOGS)/*.failed; do \
	      [ -e "$$failed" ] || { echo "ci: make stopped (exit $$status) outside any step"; break; }; \
	      step=$$(basename $$failed .failed); \
	      echo "ci: $$step failed, the end of $(CI_LOGS)/$$step.log:"; \
	      tail -n 40 $(CI_LOGS)/$$step.log; \
	    done; \
	    exit 1; \
	  fi
	@echo "ci: every step passed"

ci-lanes: ci-layout-razorbill ci-fourstate ci-cases

# One step: its targets made one at a time at the lane's threads, each line
# prefixed with the step's name as it comes and kept in the step's log. The
# step's make is kept out of the lanes' job server by its flags rather than
# by -j1, which would print a warning into every log.
# $(call ci_step,NAME,THREADS,TARGETS)
define ci_step
@echo "ci: $(1) started at $(2) threads"
+@start=$$(date +%s); set +e; mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/$(1).failed; \
  MAKEFLAGS="$(filter-out -j% --jobserver%,$(MAKEFLAGS))" $(MAKE) --no-print-directory THREADS=$(2) $(3) 2>&1 | \
    tee $(CI_LOGS)/$(1).log | sed -u 's/^/$(1) | /'; \
  statuses="$${PIPESTATUS[*]}"; seconds=$$(( $$(date +%s) - start )); \
  if [ "$$statuses" != "0 0 0" ]; then \
    echo "ci: $(1) failed after $$seconds s (exit $$statuses), log $(CI_LOGS)/$(1).log"; \
    touch $(CI_LOGS)/$(1).failed; \
    exit 1; \
  fi; \
  echo "ci: $(1) passed in $$seconds s"
endef

# Flow lane: the flow at full size through detailed routing, fill, the
# final views and GDS, the partition first, then the top's routed layout by
# the sign-off groups above. A stage refuses the next on overflow, a router
# violation or slack far from met.
ci-flow-conv_partition:
	$(call ci_step,$@,$(THREADS),conv_partition-final conv_partition-timing conv_partition-vtmix)

ci-flow-razorbill: ci-flow-conv_partition
	$(call ci_step,$@,$(THREADS),razorbill-final razorbill-timing razorbill-vtmix)

ci-layout-razorbill: ci-flow-razorbill
	$(call ci_step,$@,$(THREADS),razorbill-ci-layout)

# Sign-off lane
ci-bench:
	$(call ci_step,$@,$(CI_SIGNOFF_THREADS),$(addsuffix -ci-bench,$(SIGNOFF_LEVELS)))

ci-mutants-conv_partition: ci-bench
	$(call ci_step,$@,$(CI_SIGNOFF_THREADS),conv_partition-ci-mutants)

ci-layout-conv_partition: ci-mutants-conv_partition ci-flow-conv_partition
	$(call ci_step,$@,$(CI_SIGNOFF_THREADS),conv_partition-ci-layout)

ci-fourstate: ci-layout-conv_partition
	$(call ci_step,$@,$(CI_SIGNOFF_THREADS),fourstate)

# Checks lane: the top's mutants first, while the checks would only wait
# for the partition's flow, then the checks of each level's layout, the
# equivalence check on the final netlists among them, and last the checks'
# own bad inputs
ci-mutants-razorbill:
	$(call ci_step,$@,$(CI_CHECK_THREADS),razorbill-ci-mutants)

ci-checks-conv_partition: ci-mutants-razorbill ci-flow-conv_partition
	$(call ci_step,$@,$(CI_CHECK_THREADS),conv_partition-floorplan-check conv_partition-final-check \
	  conv_partition-final-vtmix conv_partition-final-figures conv_partition-scan-shift conv_partition-equiv \
	  conv_partition-clock-figures conv_partition-handoff conv_partition-ci-early)

ci-checks-razorbill: ci-checks-conv_partition ci-flow-razorbill
	$(call ci_step,$@,$(CI_CHECK_THREADS),razorbill-floorplan-check razorbill-final-check \
	  razorbill-final-vtmix razorbill-final-figures razorbill-bumps-check razorbill-scan-shift \
	  razorbill-netlist-sim razorbill-equiv razorbill-flat-timing razorbill-shift-views razorbill-clock-figures razorbill-handoff \
	  razorbill-ci-early)

ci-cases: ci-checks-razorbill
	$(call ci_step,$@,$(CI_CHECK_THREADS),floorplan-cases vtmix-cases sdc-cases scan-cases scan-select-proof \
	  bumps-cases netlist-sim-cases equiv-cases final-figures-cases scan-description-cases \
	  razorbill-shift-views-cases scan-arcs-cases handoff-sdc-cases)

# Sign-off runs of one level, at the threads of the step that makes them
%-ci-bench:
	@echo "ci: sign-off lock, design, bench and coverage of $*"
	@signoff run signoff/$*.toml -D build=$(BUILD) -j $(THREADS) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$*.bench

%-ci-mutants:
	@echo "ci: sign-off mutants of $*$(if $(filter $*,$(MUTANT_LEVELS)),, left out, as MUTANT_LEVELS does not name it)"
	@$(if $(filter $*,$(MUTANT_LEVELS)),signoff run signoff/$*.toml -D build=$(BUILD) -j $(THREADS) --only mutants --out $(SIGNOFF_OUT)/$*.mutants)

# Constraints and taps of the placed design
%-ci-early:
	@echo "ci: early sign-off of $* on $(BUILD)/$*/6_place.def"
	@signoff run signoff/$*.toml -D build=$(BUILD) -j $(THREADS) --early $(BUILD)/$*/6_place.def --out $(SIGNOFF_OUT)/$*.early

%-ci-layout:
	@echo "ci: sign-off $(CI_LAYOUT_CHECKS_$*) of $* on $(BUILD)/$*/final.def"
	@signoff run signoff/$*.toml -D build=$(BUILD) -j $(THREADS) --only $(CI_LAYOUT_CHECKS_$*) --out $(SIGNOFF_OUT)/$*.layout

.PHONY: vtmix-cases fourstate
vtmix-cases:
	@echo "vt mix case: tests/cases/vt_mix_slvt_heavy.v must fail"
	@if $(PYTHON) scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.v; then echo "vt mix case: passed the check"; exit 1; fi
	@echo "vt mix case: failed as expected"

fourstate:
	@echo "four-state reset check"
	@sh tools/fourstate.sh

# Proof behind the scan data exceptions of the functional modes
.PHONY: scan-select-proof
scan-select-proof:
	@echo "scan select proof: every scan cell of the slow corner libraries"
	@$(PYTHON) scripts/prove_scan_select.py $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*LVT_SS_nldm_*.lib)
	@echo "scan select proof: tests/cases/scan_exception/leaky_scan_cell.lib must fail"
	@if $(PYTHON) scripts/prove_scan_select.py tests/cases/scan_exception/leaky_scan_cell.lib; then echo "scan select proof: the leaky cell passed"; exit 1; fi
