# Continuous integration

SIGNOFF_LEVELS := conv_partition razorbill
SIGNOFF_OUT := $(BUILD)/ci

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
CI_LAYOUT_LEVELS := conv_partition razorbill

.PHONY: ci ci-bench ci-mutants ci-flow ci-early ci-checks ci-layout

ci: ci-bench ci-mutants ci-flow ci-early ci-layout ci-checks
	@echo "ci: every step passed"

# Lock, design, bench and coverage of each level
ci-bench:
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "ci: sign-off lock, design, bench and coverage of $$level"; \
	  signoff run signoff/$$level.toml -D build=$(BUILD) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$$level.bench || exit 1; \
	done

ci-mutants:
	@for level in $(MUTANT_LEVELS); do \
	  echo "ci: sign-off mutants of $$level"; \
	  signoff run signoff/$$level.toml -D build=$(BUILD) --only mutants --out $(SIGNOFF_OUT)/$$level.mutants || exit 1; \
	done

# The flow at full size through detailed routing, fill, the final views and
# GDS, the partition first. A stage refuses the next on overflow, a router
# violation or slack far from met.
ci-flow:
	@echo "ci: flow of $(LEVELS) through detailed routing"
	@$(MAKE) --no-print-directory $(addsuffix -final,$(LEVELS)) $(addsuffix -timing,$(LEVELS)) $(addsuffix -vtmix,$(LEVELS))

# The routed layout of each level, by the sign-off groups above
# $(call ci_layout,LEVEL)
define ci_layout
	@echo "ci: sign-off $(CI_LAYOUT_CHECKS_$(1)) of $(1) on $(BUILD)/$(1)/final.def"
	@signoff run signoff/$(1).toml -D build=$(BUILD) -j $(THREADS) --only $(CI_LAYOUT_CHECKS_$(1)) --out $(SIGNOFF_OUT)/$(1).layout

endef

ci-layout: ci-flow
	$(foreach level,$(CI_LAYOUT_LEVELS),$(call ci_layout,$(level)))

# Constraints and taps of each placed design
ci-early: ci-flow
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "ci: early sign-off of $$level on $(BUILD)/$$level/6_place.def"; \
	  signoff run signoff/$$level.toml -D build=$(BUILD) --early $(BUILD)/$$level/6_place.def --out $(SIGNOFF_OUT)/$$level.early || exit 1; \
	done

# Floorplan and scan targets, the shift through every chain, the top's bench
# and eqcheck on the final netlists, the checks' own bad inputs, and the
# four-state run
ci-checks: ci-flow
	@$(MAKE) --no-print-directory $(addsuffix -floorplan-check,$(LEVELS)) $(addsuffix -final-check,$(LEVELS)) floorplan-cases vtmix-cases fourstate $(addsuffix -scan-shift,$(LEVELS)) scan-cases razorbill-netlist-sim netlist-sim-cases $(addsuffix -equiv,$(LEVELS)) equiv-cases scan-select-proof \
	  sdc-cases razorbill-bumps-check bumps-cases razorbill-flat-timing $(addsuffix -handoff,$(LEVELS))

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
