# Razorbill top level

LEVELS += razorbill

# The partitions are hardened blocks: synthesis and layout read their
# abstract, and their RTL stays out of the top's netlist
razorbill_RTL := \
  rtl/razorbill_pkg.sv \
  rtl/clock_gate.sv \
  rtl/sync_bit.sv \
  rtl/reset_sync.sv \
  rtl/sram_256x128.sv \
  rtl/sram_256x32.sv \
  rtl/event_ingress.sv \
  rtl/config_regs.sv \
  rtl/coordinate_hash.sv \
  rtl/voxel_accumulator.sv \
  rtl/rulebook_builder.sv \
  rtl/feature_gather.sv \
  rtl/conv_sequencer.sv \
  rtl/output_stream.sv \
  rtl/jtag_tap.sv \
  rtl/mbist_controller.sv \
  rtl/razorbill.sv
razorbill_DEFINES :=
razorbill_MACROS := fakeram_256x128 fakeram7_256x32
razorbill_MODES := func shift capture mbist
razorbill_FLOW_MODE := func
razorbill_REPAIR_MODES := func shift
razorbill_CHAINS := 8
razorbill_ROUTING := M2-M7

# Off the chains: the TAP, which runs the test, the asynchronous flops of
# the reset synchronizers, and the first stage of every synchronizer
razorbill_SCAN_SKIP := u_tap.* u_*_reset.sync_q* *_sync.stage_q*[[]0*

# The partition, read by its LEF and its timing view of each corner, and
# merged into the top's GDS. The top's own shift views link the partition's
# shift views, so they are written again after the partition's.
razorbill_BLOCKS := conv_partition
razorbill_PARTITION := $(BUILD)/conv_partition/$(BLOCK_VIEWS)
$(BUILD)/razorbill/final.gds: $(BUILD)/conv_partition/final.gds
$(BUILD)/razorbill/views/done: $(BUILD)/conv_partition/views/done

# The top's chains each hold registers of both clocks, which the shared
# stitch does not balance, so the top stitches with its own script
$(BUILD)/razorbill/5_stitch.stamp: $(BUILD)/%/5_stitch.stamp: FORCE $(BUILD)/%/4_gplace.odb flow/razorbill/stitch.tcl flow/common/scan_nets.tcl $(session)
	@$(STAMP) $@ "$(LAYOUT_VERSION) $($*_CHAINS) $($*_SCAN_SKIP)" $(filter-out FORCE,$^)

$(BUILD)/razorbill/5_stitch.odb: $(BUILD)/%/5_stitch.odb: $(BUILD)/%/5_stitch.stamp
	@echo "[$*] stitch: started"
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@start=$$(date +%s); \
	  $(level_env) $(call run_layout,flow/$*/stitch.tcl,$(BUILD)/$*/logs/stitch.log); \
	  echo "[$*] stitch: done in $$(( $$(date +%s) - start )) s"

# Floorplan and scan targets of each level's placed design
razorbill_CHECK := --level top --settings flow/razorbill/settings.tcl \
  --lef $(razorbill_PARTITION)/conv_partition.lef
conv_partition_CHECK ?= --level partition --utilization 62 --tolerance 1 --aspect 1.5

%-floorplan-check: $(BUILD)/%/6_place.odb scripts/check_floorplan.py
	@echo "[$*] floorplan check: $(BUILD)/$*/6_place.def"
	@$(PYTHON) scripts/check_floorplan.py $(BUILD)/$*/6_place.def $($*_CHECK) --placed --chains $($*_CHAINS) \
	  --lef $(LEF_TECH) $(LEF_CELLS) $(foreach macro,$($*_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(if $($*_CHECK),,$(error no $*_CHECK for the floorplan check of $*))

# The same checks on the routed layout, whose wires the keep-out check
# then reads too
%-final-check: $(BUILD)/%/final.odb scripts/check_floorplan.py
	@echo "[$*] layout check: $(BUILD)/$*/final.def"
	@$(PYTHON) scripts/check_floorplan.py $(BUILD)/$*/final.def $($*_CHECK) --chains $($*_CHAINS) \
	  --lef $(LEF_TECH) $(LEF_CELLS) $(foreach macro,$($*_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(if $($*_CHECK),,$(error no $*_CHECK for the layout check of $*))

# The check must fail on every bad floorplan in tests/cases/floorplan, with
# the line that its .expect file names
.PHONY: floorplan-cases
floorplan-cases: scripts/check_floorplan.py
	@for case in tests/cases/floorplan/*.def tests/cases/floorplan/*.def.gz; do \
	  expected="$$(cat $${case%%.def*}.expect)"; \
	  case $$(basename $$case) in \
	    partition_*) check="$(conv_partition_CHECK) --lef $(LEF_TECH) $(LEF_CELLS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef";; \
	    *) check="--level top --settings flow/razorbill/settings.tcl --lef $(LEF_TECH) $(LEF_CELLS) $(foreach macro,$(razorbill_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)";; \
	  esac; \
	  echo "floorplan case: $$case, expecting '$$expected'"; \
	  if $(PYTHON) scripts/check_floorplan.py $$case $$check > $(BUILD)/floorplan_case.log 2>&1; then \
	    cat $(BUILD)/floorplan_case.log; echo "floorplan case: $$case passed the check"; exit 1; \
	  fi; \
	  grep -qF "$$expected" $(BUILD)/floorplan_case.log || { cat $(BUILD)/floorplan_case.log; echo "floorplan case: $$case failed without '$$expected'"; exit 1; }; \
	  echo "floorplan case: $$case failed as expected"; \
	done

# Feed points of the placed top as sign-off's [power] sources: each bump on
# the drawn M9 straps of its net under its pad, written to
# signoff/razorbill.bumps.toml, which the top's configuration includes. The
# check fails when the committed file differs from what the DEF gives.
razorbill_BUMP_PITCH := $(shell sed -n 's/^set bump_pitch_um //p' flow/razorbill/settings.tcl)
razorbill_BUMPS := signoff/razorbill.bumps.toml
.PHONY: razorbill-bumps razorbill-bumps-check
razorbill-bumps: $(BUILD)/razorbill/6_place.odb scripts/bumps.py
	@$(PYTHON) scripts/bumps.py --def $(BUILD)/razorbill/6_place.def --pitch $(razorbill_BUMP_PITCH) --toml > $(razorbill_BUMPS)
	@echo "bumps: $(razorbill_BUMPS)"

razorbill-bumps-check: $(BUILD)/razorbill/6_place.odb scripts/bumps.py
	@$(PYTHON) scripts/bumps.py --def $(BUILD)/razorbill/6_place.def --pitch $(razorbill_BUMP_PITCH) --toml > $(BUILD)/razorbill/bumps.toml
	@cmp -s $(BUILD)/razorbill/bumps.toml $(razorbill_BUMPS) || \
	  { echo "bumps: $(razorbill_BUMPS) is not what the placed top's DEF gives; run make razorbill-bumps"; exit 1; }
	@echo "bumps: $(razorbill_BUMPS) matches the placed top's DEF"

# Flat timing across the hierarchy: the top's and the partition's final
# netlists and parasitics linked into one design, in every mode at the slow
# and the fast corner, one session each. It fails on negative slack.
razorbill_FLAT := $(foreach mode,$(razorbill_MODES),$(foreach corner,ss ff,$(mode)_$(corner)))
flat_liberty = $(LIBERTY_$(1)) $(foreach macro,$(razorbill_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(BUILD)/razorbill/reports/flat_timing.txt: $(BUILD)/razorbill/final.odb $(BUILD)/conv_partition/final.odb \
    flow/razorbill/flat_timing.tcl $(wildcard constraints/razorbill/*.sdc)
	@mkdir -p $(BUILD)/razorbill/logs $(BUILD)/razorbill/reports
	@for run in $(razorbill_FLAT); do \
	  mode=$${run%_*}; corner=$${run##*_}; \
	  echo "[razorbill] flat timing: $$mode $$corner"; \
	  case $$corner in ss) liberty="$(call flat_liberty,SS)";; ff) liberty="$(call flat_liberty,FF)";; esac; \
	  LEVEL_DIR=$(BUILD)/razorbill BLOCK_DIR=$(BUILD)/conv_partition MODE=$$mode CORNER=$$corner \
	    LIBERTY="$$liberty" LEF="$(LEF_TECH) $(LEF_CELLS) $(foreach macro,$(razorbill_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	    $(call run_layout,flow/razorbill/flat_timing.tcl,$(BUILD)/razorbill/logs/flat_$$run.log) || exit 1; \
	done
	@{ echo "flat timing, ps: mode, corner, setup, its total negative slack, hold, its total, drivers without parasitics"; \
	  cat $(foreach run,$(razorbill_FLAT),$(BUILD)/razorbill/reports/flat_$(run).txt); } > $@.part
	@cat $@.part
	@awk 'NR > 1 && ($$3 < 0 || $$5 < 0) { bad = 1 } END { exit bad }' $@.part || { echo "flat timing: negative slack"; exit 1; }
	@mv $@.part $@

.PHONY: razorbill-flat-timing
razorbill-flat-timing: $(BUILD)/razorbill/reports/flat_timing.txt

# The partition's shift view against flat timing, on the scan paths through
# the partitions' pins: the top in shift mode at SS, once on the view and
# once flat. The time that the far side sets at the port (the required time
# at a scan_in, the arrival at a scan_out) gives the view's own error. The
# rest of a slack difference comes from the budgets of the scan ports,
# which count from the mean clock arrival at the registers, taken over the
# partitions' registers too in the flat run. The step fails where the view's
# error exceeds razorbill_VIEW_BOUND ps (hand-off for chip integration,
# Timing views). The flat session rewrites the flat timing step's shift
# reports at SS with the same figures.
razorbill_VIEW_BOUND := 10
razorbill_SHIFT_LEF := $(LEF_TECH) $(LEF_CELLS) $(foreach macro,$(razorbill_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The flat session compares. It expects setup and hold at the scan_in and
# the scan_out of every chain of the four partitions. The case below names
# another view and report.
razorbill_SHIFT_VIEW := $(BUILD)/conv_partition/views/conv_partition_shift_ss.lib
razorbill_SHIFT_REPORT := $(BUILD)/razorbill/reports/shift_views
razorbill_SHIFT_LOG = $(BUILD)/razorbill/logs/$(notdir $(razorbill_SHIFT_REPORT))

$(razorbill_SHIFT_REPORT).txt: $(BUILD)/razorbill/final.odb $(BUILD)/conv_partition/final.odb \
    $(BUILD)/conv_partition/views/done flow/razorbill/flat_timing.tcl flow/razorbill/shift_views.tcl $(wildcard constraints/razorbill/*.sdc)
	@mkdir -p $(BUILD)/razorbill/logs $(BUILD)/razorbill/reports
	@echo "[razorbill] shift views: the top on $(razorbill_SHIFT_VIEW)"
	@LEVEL_DIR=$(BUILD)/razorbill TIMING=view PATHS_REPORT=$(razorbill_SHIFT_REPORT)_view.txt \
	  LIBERTY="$(call flat_liberty,SS) $(razorbill_SHIFT_VIEW)" \
	  LEF="$(razorbill_SHIFT_LEF) $(BUILD)/conv_partition/views/conv_partition.lef" \
	  $(call run_layout,flow/razorbill/shift_views.tcl,$(razorbill_SHIFT_LOG)_view.log)
	@echo "[razorbill] shift views: the top flat"
	@LEVEL_DIR=$(BUILD)/razorbill BLOCK_DIR=$(BUILD)/conv_partition MODE=shift CORNER=ss TIMING=flat \
	  PATHS_REPORT=$(razorbill_SHIFT_REPORT)_flat.txt VIEW_REPORT=$(razorbill_SHIFT_REPORT)_view.txt \
	  TABLE=$@.part BOUND=$(razorbill_VIEW_BOUND) BOUNDARY_PATHS=$$((4 * 2 * 2 * $(conv_partition_CHAINS))) \
	  LIBERTY="$(call flat_liberty,SS)" LEF="$(razorbill_SHIFT_LEF)" \
	  $(call run_layout,flow/razorbill/shift_views.tcl,$(razorbill_SHIFT_LOG)_flat.log)
	@mv $@.part $@
	@cat $@

.PHONY: razorbill-shift-views razorbill-shift-views-cases
razorbill-shift-views: $(razorbill_SHIFT_REPORT).txt

# The comparison must fail on the partition's typical shift view in place of
# its slow one
razorbill-shift-views-cases:
	@echo "shift views case: $(BUILD)/conv_partition/views/conv_partition_shift_tt.lib at SS must fail"
	@if $(MAKE) --no-print-directory $(BUILD)/razorbill/reports/shift_views_case.txt \
	  razorbill_SHIFT_VIEW=$(BUILD)/conv_partition/views/conv_partition_shift_tt.lib \
	  razorbill_SHIFT_REPORT=$(BUILD)/razorbill/reports/shift_views_case > $(BUILD)/shift_views_case.log 2>&1; then \
	  cat $(BUILD)/shift_views_case.log; echo "shift views case: passed the check"; exit 1; fi
	@grep -q "the view's own error exceeds" $(BUILD)/shift_views_case.log || { cat $(BUILD)/shift_views_case.log; exit 1; }
	@echo "shift views case: failed as expected, $$(grep -o '[0-9]* paths where .*' $(BUILD)/shift_views_case.log)"

# The bump check must fail on the feed points of another die, on a pad with
# a strap missing, and on M9 supply wiring that it cannot read
.PHONY: bumps-cases
bumps-cases:
	@echo "bumps case: tests/cases/bumps/stale_die.toml must fail"
	@if $(MAKE) --no-print-directory razorbill-bumps-check razorbill_BUMPS=tests/cases/bumps/stale_die.toml > $(BUILD)/bumps_case.log 2>&1; then \
	  cat $(BUILD)/bumps_case.log; echo "bumps case: passed the check"; exit 1; fi
	@grep -q "is not what the placed top's DEF gives" $(BUILD)/bumps_case.log || { cat $(BUILD)/bumps_case.log; exit 1; }
	@echo "bumps case: failed as expected"
	@echo "bumps case: tests/cases/bumps/missing_strap.def must fail"
	@if $(PYTHON) scripts/bumps.py --def tests/cases/bumps/missing_strap.def --pitch $(razorbill_BUMP_PITCH) --toml \
	  > $(BUILD)/bumps_strap_case.log 2>&1; then cat $(BUILD)/bumps_strap_case.log; echo "bumps case: passed the check"; exit 1; fi
	@grep -q "M9 straps of its net under its pad" $(BUILD)/bumps_strap_case.log || { cat $(BUILD)/bumps_strap_case.log; exit 1; }
	@echo "bumps case: failed as expected"
	@echo "bumps case: tests/cases/bumps/unread_m9.def must fail"
	@if $(PYTHON) scripts/bumps.py --def tests/cases/bumps/unread_m9.def --pitch $(razorbill_BUMP_PITCH) --toml \
	  > $(BUILD)/bumps_unread_case.log 2>&1; then cat $(BUILD)/bumps_unread_case.log; echo "bumps case: passed the check"; exit 1; fi
	@grep -q "unread M9 wiring" $(BUILD)/bumps_unread_case.log || { cat $(BUILD)/bumps_unread_case.log; exit 1; }
	@echo "bumps case: failed as expected"
