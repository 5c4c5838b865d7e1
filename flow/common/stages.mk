# Stage rules shared by every level
#
# Each stage writes a database, which is its make target, and a DEF of the
# same content beside it. A stage runs when the stamp of its inputs moves.
#
# Every rule below takes the level from the stem (%). A level's own
# flow/LEVEL.mk adds the level to LEVELS and sets these variables:
#   LEVEL_RTL        sources in compile order, package first
#   LEVEL_DEFINES    NAME=VALUE defines for synthesis
#   LEVEL_MACROS     macro masters, whose LEF and Liberty lie in the platform
#   LEVEL_MODES      timing modes, one constraints/LEVEL/MODE.sdc each
#   LEVEL_FLOW_MODE  the mode that synthesis and layout repair work to
#   LEVEL_REPAIR_MODES  modes whose paths repair after the clock tree also
#                    meets, the flow mode first
#   LEVEL_CHAINS     scan chains stitched at this level
#   LEVEL_SCAN_SKIP  glob patterns of flip-flops left off the chains
#   LEVEL_ROUTING    signal routing layers, as M2-M6
#   LEVEL_BLOCKS     hardened levels placed as blocks, read by their views
# The level's floorplan scripts lie in flow/LEVEL/ (see tools/README.rst).

.SECONDEXPANSION:

STAMP := flow/common/stamp.sh

# Slow corner Liberty, LVT first because the first library sets the units
LIBERTY_KINDS := AO INVBUF OA SEQ SIMPLE
LIBERTY_SS := $(foreach vt,LVT SLVT,$(foreach kind,$(LIBERTY_KINDS),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib*)))
ifneq ($(words $(LIBERTY_SS)),10)
  $(error expected 10 slow corner libraries in $(PLATFORM_DIR), found $(words $(LIBERTY_SS)))
endif

# Typical and fast corner Liberty, for the clock tree, hold repair and the
# timing views
LIBERTY_TT := $(foreach vt,LVT SLVT,$(foreach kind,$(LIBERTY_KINDS),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_2*.lib*)))
LIBERTY_FF := $(foreach vt,LVT SLVT,$(foreach kind,$(LIBERTY_KINDS),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_FF_nldm_2*.lib*)))
ifneq ($(words $(LIBERTY_TT) $(LIBERTY_FF)),20)
  $(error expected 10 typical and 10 fast corner libraries in $(PLATFORM_DIR))
endif

# Cell LEF of the two flavours and the technology
LEF_TECH := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LEF_CELLS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells that no stage may use: the platform's crowded small cells, the scan
# flops and clock gates (placed by the flow and the RTL alone), and DFFHQx4,
# which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Views of the blocks of a level, and the marks of their stages: the views
# of the routed block, or with BLOCK_VIEWS=abstract those of the placed one,
# so that a level above can start early
BLOCK_VIEWS ?= views
block_views = $(foreach block,$($*_BLOCKS),$(BUILD)/$(block)/$(BLOCK_VIEWS)/$(block).lef $(BUILD)/$(block)/$(BLOCK_VIEWS)/$(block)_ss.lib)
block_done = $(foreach block,$($*_BLOCKS),$(BUILD)/$(block)/$(BLOCK_VIEWS)/done)

# Liberty of one more corner: cells, macros (whose view is typical only) and
# the blocks' views of that corner
# $(call corner_liberty,CORNER,SUFFIX)
corner_liberty = $(LIBERTY_$(1)) $(foreach macro,$($*_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
  $(patsubst %_ss.lib,%_$(2).lib,$(filter %.lib,$(block_views)))

# Environment of every tool run of a level
level_env = LEVEL=$* LEVEL_DIR=$(BUILD)/$* LEVEL_FLOW=flow/$* \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  LIBERTY="$(LIBERTY_SS) $(foreach macro,$($*_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(filter %.lib,$(block_views))" \
  LEF="$(LEF_TECH) $(LEF_CELLS) $(foreach macro,$($*_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(filter %.lef,$(block_views))" \
  LIBERTY_TT="$(call corner_liberty,TT,tt)" LIBERTY_FF="$(call corner_liberty,FF,ff)" \
  DONT_USE="$(DONT_USE)" MODES="$($*_MODES)" FLOW_SDC=constraints/$*/$($*_FLOW_MODE).sdc \
  SCAN_CHAINS=$($*_CHAINS) SCAN_SKIP="$($*_SCAN_SKIP)" ROUTING_LAYERS=$($*_ROUTING) \
  REPAIR_MODES="$(or $($*_REPAIR_MODES),$($*_FLOW_MODE))" MACROS="$($*_MACROS)"

level_sdc = $(wildcard constraints/$*/*.sdc)
session = flow/common/session.tcl $(wildcard tools/hooks/*.tcl)

# One stage: start and end lines, the tool run, and its time
# $(call layout_stage,NAME)
define layout_stage
@echo "[$*] $(1): started"
@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
@start=$$(date +%s); \
  $(level_env) $(call run_layout,flow/common/$(1).tcl,$(BUILD)/$*/logs/$(1).log); \
  seconds=$$(( $$(date +%s) - start )); \
  echo $$seconds > $(BUILD)/$*/reports/$(1)_seconds.txt; \
  echo "[$*] $(1): done in $$seconds s"
endef

# Figures of a stage in every mode at the three corners, one session each,
# gathered with its run time into reports/STAGE.txt
# $(call stage_reports,SCRIPT,STAGE,PARASITICS)
define stage_reports
@for mode in $($*_MODES); do \
  for corner in ss tt ff; do \
    echo "[$*] $(2) report: $$mode $$corner"; \
    $(level_env) STAGE=$(2) MODE=$$mode CORNERS=$$corner PARASITICS=$(3) \
      $(call run_layout,flow/common/report.tcl,$(BUILD)/$*/logs/report_$(2)_$${mode}_$$corner.log); \
  done; \
done
@{ echo "$(2): run time $$(cat $(BUILD)/$*/reports/$(1)_seconds.txt) s"; \
  cat $(BUILD)/$*/reports/$(2)_layout.txt; \
  echo "slack and clock figures in ps; violations of slew, capacitance and fanout limits; clock arrival"; \
  echo "at the registers (insertion, skew, worst port register from the mean) and macros from the mean"; \
  printf '%-8s %-6s %7s %9s %7s %9s %5s %4s %4s %7s %6s %6s %6s %12s\n' mode corner setup tns hold tns \
    slew cap fan insert skew port slew macros; \
  cat $(foreach mode,$($*_MODES),$(foreach corner,ss tt ff,$(BUILD)/$*/reports/$(2)_$(mode)_$(corner).txt)); \
  } > $(BUILD)/$*/reports/$(2).txt
@cat $(BUILD)/$*/reports/$(2).txt
endef

# Synthesis
$(BUILD)/%/1_synth.stamp: FORCE $$($$*_RTL) $$(level_sdc) tools/synth.tcl $(LIBERTY_SS) $$(block_done)
	@$(STAMP) $@ "$(SYNTHESIS_VERSION) $($*_DEFINES) $($*_MACROS) $(DONT_USE) $($*_FLOW_MODE)" $(filter-out FORCE %/done,$^) $(block_views)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	@echo "[$*] synthesis: started"
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@start=$$(date +%s); \
	  $(level_env) RTL="$($*_RTL)" DEFINES="$($*_DEFINES)" NETLIST=$@ \
	  $(call run_synthesis,$(BUILD)/$*/logs/1_synth.log); \
	  echo "[$*] synthesis: done in $$(( $$(date +%s) - start )) s"

# Outline, macros, taps, power grid and pins
$(BUILD)/%/2_floorplan.stamp: FORCE $(BUILD)/%/1_synth.v flow/common/floorplan.tcl $(session) $$(wildcard flow/$$*/*.tcl) $$(level_sdc) $$(block_done)
	@$(STAMP) $@ "$(LAYOUT_VERSION) $($*_MACROS) $($*_ROUTING)" $(filter-out FORCE %/done,$^) $(block_views)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	$(call layout_stage,floorplan)

# Flip-flops to scan flip-flops
$(BUILD)/%/3_scan.stamp: FORCE $(BUILD)/%/2_floorplan.odb flow/common/scan.tcl $(session)
	@$(STAMP) $@ "$(LAYOUT_VERSION) $($*_SCAN_SKIP)" $(filter-out FORCE,$^)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/3_scan.stamp
	$(call layout_stage,scan)

# Global placement
$(BUILD)/%/4_gplace.stamp: FORCE $(BUILD)/%/3_scan.odb flow/common/gplace.tcl $(session) $$(level_sdc)
	@$(STAMP) $@ "$(LAYOUT_VERSION)" $(filter-out FORCE,$^)

$(BUILD)/%/4_gplace.odb: $(BUILD)/%/4_gplace.stamp
	$(call layout_stage,gplace)

# Scan chains by placement
$(BUILD)/%/5_stitch.stamp: FORCE $(BUILD)/%/4_gplace.odb flow/common/stitch.tcl flow/common/scan_nets.tcl $(session)
	@$(STAMP) $@ "$(LAYOUT_VERSION) $($*_CHAINS)" $(filter-out FORCE,$^)

$(BUILD)/%/5_stitch.odb: $(BUILD)/%/5_stitch.stamp
	$(call layout_stage,stitch)

# Repair and detailed placement
$(BUILD)/%/6_place.stamp: FORCE $(BUILD)/%/5_stitch.odb flow/common/place.tcl $(session) $$(level_sdc)
	@$(STAMP) $@ "$(LAYOUT_VERSION)" $(filter-out FORCE,$^)

$(BUILD)/%/6_place.odb: $(BUILD)/%/6_place.stamp
	$(call layout_stage,place)

# Slack of every mode after placement
$(BUILD)/%/timing.stamp: FORCE $(BUILD)/%/6_place.odb flow/common/timing.tcl $(session) $$(level_sdc)
	@$(STAMP) $@ "$(LAYOUT_VERSION) $($*_MODES)" $(filter-out FORCE,$^)

$(BUILD)/%/reports/6_place_timing.txt: $(BUILD)/%/timing.stamp
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@for mode in $($*_MODES); do \
	  echo "[$*] timing: $$mode"; \
	  $(level_env) MODE=$$mode $(call run_layout,flow/common/timing.tcl,$(BUILD)/$*/logs/timing_$$mode.log); \
	done
	@cat $(foreach mode,$($*_MODES),$(BUILD)/$*/reports/6_place_timing_summary_$(mode).txt) > $@
	@cat $@

# Threshold voltage mix of the netlist and of the placed cells
$(BUILD)/%/reports/vt_mix.txt: $(BUILD)/%/1_synth.v $(BUILD)/%/6_place.odb scripts/vt_mix.py
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/vt_mix.py $(BUILD)/$*/1_synth.v $(BUILD)/$*/6_place.def > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

# Abstract views for the level above
$(BUILD)/%/abstract.stamp: FORCE $(BUILD)/%/6_place.odb flow/common/abstract.tcl $(session) $$(level_sdc)
	@$(STAMP) $@ "$(LAYOUT_VERSION)" $(filter-out FORCE,$^)

$(BUILD)/%/abstract/done: $(BUILD)/%/abstract.stamp
	@echo "[$*] abstract: started"
	@mkdir -p $(BUILD)/$*/logs
	@for corner in ss tt ff; do \
	  $(level_env) CORNERS=$$corner $(call run_layout,flow/common/abstract.tcl,$(BUILD)/$*/logs/abstract_$$corner.log); \
	done
	@echo "[$*] abstract: done"
	@touch $@

# Picture of the placed floorplan, drawn by OpenROAD
$(BUILD)/%/image.stamp: FORCE $(BUILD)/%/6_place.odb flow/common/image.tcl
	@$(STAMP) $@ "" $(BUILD)/$*/6_place.def flow/common/image.tcl

$(BUILD)/%/6_place.png: $(BUILD)/%/image.stamp
	@echo "[$*] image: started"
	@$(level_env) QT_QPA_PLATFORM=offscreen IMAGE=$@ openroad -no_init -no_splash -exit flow/common/image.tcl > $(BUILD)/$*/logs/image.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/image.log; exit 1; }
	@test -s $@
	@echo "[$*] image: $@"

# Stop at a stage that refuses the next one. Make then removes the stage's
# database, so a copy is kept to be looked at.
# $(call stage_refusals,STAGE)
define stage_refusals
@if [ -s $(BUILD)/$*/reports/$(1)_refusals.txt ]; then \
  cp $(BUILD)/$*/$(1).odb $(BUILD)/$*/$(1)_refused.odb; \
  cat $(BUILD)/$*/reports/$(1)_refusals.txt; \
  echo "[$*] $(1): refused, kept as $(BUILD)/$*/$(1)_refused.odb"; \
  exit 1; \
fi
endef

# Scripts that the stages from the clock tree on share
backend_scripts := flow/common/corners.tcl flow/common/clock_settings.tcl flow/common/hold_cells.tcl \
  flow/common/report.tcl

# Clock tree
$(BUILD)/%/7_cts.stamp: FORCE $(BUILD)/%/6_place.odb flow/common/cts.tcl $(backend_scripts) $(session) $$(level_sdc)
	@$(STAMP) $@ "$(LAYOUT_VERSION) $($*_MACROS)" $(filter-out FORCE,$^)

$(BUILD)/%/7_cts.odb: $(BUILD)/%/7_cts.stamp
	$(call layout_stage,cts)
	$(call stage_reports,cts,7_cts,placement)

# Setup and hold repair after the tree
$(BUILD)/%/8_cts_repair.stamp: FORCE $(BUILD)/%/7_cts.odb flow/common/cts_repair.tcl $(backend_scripts) $(session) $$(level_sdc)
	@$(STAMP) $@ "$(LAYOUT_VERSION) $($*_REPAIR_MODES)" $(filter-out FORCE,$^)

$(BUILD)/%/8_cts_repair.odb: $(BUILD)/%/8_cts_repair.stamp
	$(call layout_stage,cts_repair)
	$(call stage_reports,cts_repair,8_cts_repair,placement)

# Global route and repair on the routes
$(BUILD)/%/9_global_route.stamp: FORCE $(BUILD)/%/8_cts_repair.odb flow/common/global_route.tcl $(backend_scripts) $(session) $$(level_sdc)
	@$(STAMP) $@ "$(LAYOUT_VERSION) $($*_ROUTING) $($*_REPAIR_MODES)" $(filter-out FORCE,$^)

$(BUILD)/%/9_global_route.odb: $(BUILD)/%/9_global_route.stamp
	$(call layout_stage,global_route)
	$(call stage_reports,global_route,9_global_route,global_routing)
	$(call stage_refusals,9_global_route)

# Detailed route
$(BUILD)/%/10_route.stamp: FORCE $(BUILD)/%/9_global_route.odb flow/common/route.tcl $(backend_scripts) $(session) $$(level_sdc)
	@$(STAMP) $@ "$(LAYOUT_VERSION) $($*_ROUTING)" $(filter-out FORCE,$^)

$(BUILD)/%/10_route.odb: $(BUILD)/%/10_route.stamp
	$(call layout_stage,route)
	$(call stage_reports,route,10_route,spef)
	$(call stage_refusals,10_route)

# Fillers
$(BUILD)/%/11_fill.stamp: FORCE $(BUILD)/%/10_route.odb flow/common/fill.tcl $(session)
	@$(STAMP) $@ "$(LAYOUT_VERSION)" $(filter-out FORCE,$^)

$(BUILD)/%/11_fill.odb: $(BUILD)/%/11_fill.stamp
	$(call layout_stage,fill)

# Final database, DEF, netlist, parasitics and abstract
$(BUILD)/%/final.stamp: FORCE $(BUILD)/%/11_fill.odb flow/common/final.tcl $(backend_scripts) $(session) $$(level_sdc)
	@$(STAMP) $@ "$(LAYOUT_VERSION)" $(filter-out FORCE,$^)

$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	$(call layout_stage,final)
	$(call stage_reports,final,final,spef)

# Timing views of the final layout, one session a mode and corner, because a
# view written with several corners loaded takes the slow clock to output.
# The functional views serve every mode but shift. A shift view links the
# blocks' shift views, so that scan paths through them get their arcs.
$(BUILD)/%/views/done: $(BUILD)/%/final.odb flow/common/view.tcl $(backend_scripts) $(session) $$(level_sdc)
	@for corner in ss tt ff; do \
	  echo "[$*] view: func $$corner"; \
	  $(level_env) VIEW_MODE=func CORNERS=$$corner \
	    $(call run_layout,flow/common/view.tcl,$(BUILD)/$*/logs/view_$$corner.log); \
	done
	@for corner in ss tt ff; do \
	  echo "[$*] view: shift $$corner"; \
	  $(level_env) VIEW_MODE=shift CORNERS=$$corner \
	    LIBERTY="$(call corner_liberty,SS,shift_ss)" LIBERTY_TT="$(call corner_liberty,TT,shift_tt)" \
	    LIBERTY_FF="$(call corner_liberty,FF,shift_ff)" \
	    $(call run_layout,flow/common/view.tcl,$(BUILD)/$*/logs/view_shift_$$corner.log); \
	done
	@touch $@

# GDS of the final layout with the cells' and the blocks' own merged in by
# KLayout. The technology file finds its LEF from the DEF's folder, without
# which the GDS would lose its vias. Macros without a layout stay black
# boxes. A level names its blocks' GDS as prerequisites in its own
# makefile, because make uses a pattern rule only once in a chain.
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
block_gds = $(foreach block,$($*_BLOCKS),$(BUILD)/$(block)/final.gds)

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb
	@echo "[$*] gds: started"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$*/klayout.lyt --reference-dir $(BUILD)/$* \
	  --lef-files $(LEF_TECH) $(LEF_CELLS) $(foreach macro,$($*_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(filter %.lef,$(block_views))
	@GDS_ALLOW_EMPTY="$$(echo '$($*_MACROS)' | tr ' ' '|')" klayout -zz \
	  -rd design_name=$* -rd in_def=$(BUILD)/$*/final.def -rd in_files="$(GDS_CELLS) $(block_gds)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/$*/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/gds.log; exit 1; }
	@test -s $@
	@echo "[$*] gds: $@"

# Picture of the routed layout, drawn by OpenROAD
$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/common/route_image.tcl
	@echo "[$*] routed image: started"
	@$(level_env) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$*/final.def IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/common/route_image.tcl > $(BUILD)/$*/logs/route_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/route_image.log; exit 1; }
	@test -s $@
	@echo "[$*] routed image: $@"

# Stage names for the command line
%-synth: $(BUILD)/%/1_synth.v ;
%-floorplan: $(BUILD)/%/2_floorplan.odb ;
%-scan: $(BUILD)/%/3_scan.odb ;
%-gplace: $(BUILD)/%/4_gplace.odb ;
%-stitch: $(BUILD)/%/5_stitch.odb ;
%-place: $(BUILD)/%/6_place.odb ;
%-timing: $(BUILD)/%/reports/6_place_timing.txt ;
%-abstract: $(BUILD)/%/abstract/done ;
%-image: $(BUILD)/%/6_place.png ;
%-vtmix: $(BUILD)/%/reports/vt_mix.txt ;
%-cts: $(BUILD)/%/7_cts.odb ;
%-cts-repair: $(BUILD)/%/8_cts_repair.odb ;
%-global-route: $(BUILD)/%/9_global_route.odb ;
%-route: $(BUILD)/%/10_route.odb ;
%-fill: $(BUILD)/%/11_fill.odb ;
%-final: $(BUILD)/%/final.odb $(BUILD)/%/views/done $(BUILD)/%/final.gds $(BUILD)/%/final.png ;

# Stamps are kept between runs
.SECONDARY:
