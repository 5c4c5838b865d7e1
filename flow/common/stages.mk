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
#   LEVEL_CHAINS     scan chains stitched at this level
#   LEVEL_SCAN_SKIP  glob patterns of flip-flops left off the chains
#   LEVEL_ROUTING    signal routing layers, as M2-M6
#   LEVEL_BLOCKS     hardened levels placed as blocks, read by their abstract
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

# Cell LEF of the two flavours and the technology
LEF_TECH := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LEF_CELLS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells that no stage may use: the platform's crowded small cells, the scan
# flops and clock gates (placed by the flow and the RTL alone), and DFFHQx4,
# which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Abstract views of the blocks of a level, and the marks of their stages
block_views = $(foreach block,$($*_BLOCKS),$(BUILD)/$(block)/abstract/$(block).lef $(BUILD)/$(block)/abstract/$(block)_ss.lib)
block_done = $(foreach block,$($*_BLOCKS),$(BUILD)/$(block)/abstract/done)

# Environment of every tool run of a level
level_env = LEVEL=$* LEVEL_DIR=$(BUILD)/$* LEVEL_FLOW=flow/$* \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  LIBERTY="$(LIBERTY_SS) $(foreach macro,$($*_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(filter %.lib,$(block_views))" \
  LEF="$(LEF_TECH) $(LEF_CELLS) $(foreach macro,$($*_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(filter %.lef,$(block_views))" \
  DONT_USE="$(DONT_USE)" MODES="$($*_MODES)" FLOW_SDC=constraints/$*/$($*_FLOW_MODE).sdc \
  SCAN_CHAINS=$($*_CHAINS) SCAN_SKIP="$($*_SCAN_SKIP)" ROUTING_LAYERS=$($*_ROUTING)

level_sdc = $(wildcard constraints/$*/*.sdc)
session = flow/common/session.tcl $(wildcard tools/hooks/*.tcl)

# One stage: start and end lines, the tool run, and its time
# $(call layout_stage,NAME)
define layout_stage
@echo "[$*] $(1): started"
@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
@start=$$(date +%s); \
  $(level_env) $(call run_layout,flow/common/$(1).tcl,$(BUILD)/$*/logs/$(1).log); \
  echo "[$*] $(1): done in $$(( $$(date +%s) - start )) s"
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
$(BUILD)/%/5_stitch.stamp: FORCE $(BUILD)/%/4_gplace.odb flow/common/stitch.tcl $(session)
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
	$(call layout_stage,abstract)
	@touch $@

# Picture of the placed floorplan, drawn by OpenROAD
$(BUILD)/%/image.stamp: FORCE $(BUILD)/%/6_place.odb flow/common/image.tcl
	@$(STAMP) $@ "" $(BUILD)/$*/6_place.def flow/common/image.tcl

$(BUILD)/%/6_place.png: $(BUILD)/%/image.stamp
	@echo "[$*] image: started"
	@$(level_env) QT_QPA_PLATFORM=offscreen IMAGE=$@ openroad -no_init -no_splash -exit flow/common/image.tcl > $(BUILD)/$*/logs/image.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/image.log; exit 1; }
	@test -s $@
	@echo "[$*] image: $@"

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

# Stamps are kept between runs
.SECONDARY:
