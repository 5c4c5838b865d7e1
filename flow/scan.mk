# Scan checks of the levels' final layouts, or of another stage's with
# SCAN_STAGE=6_place, as before routing

SCAN_STAGE ?= final

SCAN_KIT := $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODELS := $(sort $(wildcard tb/models/*.sv))
SCAN_SOURCES := tests/scan/netlist.py tests/scan/cell_models.py tests/scan/trace_chains.py \
  tests/scan/scan_shift_tb.sv tools/scan_shift.sh

# Hardened blocks whose netlists the top links in for every instance
razorbill_SCAN_BLOCKS := conv_partition

# Netlist of a level's stage
$(BUILD)/%/scan/netlist.v: $(BUILD)/%/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl $(session)
	@echo "[$*] scan netlist: $(SCAN_STAGE) started"
	@mkdir -p $(dir $@) $(BUILD)/$*/logs
	@$(level_env) SCAN_STAGE=$(SCAN_STAGE) NETLIST=$@ $(call run_layout,tests/scan/write_netlist.tcl,$(BUILD)/$*/logs/scan_netlist.log)
	@echo "[$*] scan netlist: $@"

# Cell models, the trace of every chain against the chain files, and the
# shift through every chain
# $(call scan_shift,WORK,NETLISTS,MODULE=CHAINFILE...,WRAPPER)
scan_shift = mkdir -p $(1) && \
  $(PYTHON) tests/scan/cell_models.py --kit $(SCAN_KIT) --models $(SCAN_MODELS) --output $(1)/cells.v $(2) && \
  $(PYTHON) tests/scan/trace_chains.py --models $(1)/cells.v $(SCAN_MODELS) --chains $(3) \
    --expect $(1)/expected.txt $(2) && \
  printf '%s\n' $(abspath $(1)/cells.v $(SCAN_MODELS) $(2) $(4) tests/scan/scan_shift_tb.sv) > $(1)/files.f && \
  THREADS=$(THREADS) tools/scan_shift.sh $(1)/files.f $(1)/expected.txt $(1)/shift.log

scan_levels = $* $($*_SCAN_BLOCKS)

%-scan-shift: $$(foreach level,$$(scan_levels),$(BUILD)/$$(level)/scan/netlist.v) $(SCAN_SOURCES) tests/scan/%_dut.sv
	@echo "[$*] scan shift: started"
	@$(call scan_shift,$(BUILD)/$*/scan,$(foreach level,$(scan_levels),$(BUILD)/$(level)/scan/netlist.v),\
	  $(foreach level,$(scan_levels),$(level)=$(BUILD)/$(level)/scan_chains.txt),tests/scan/$*_dut.sv)

# The shift check must pass on the two-chain netlist of tests/cases/scan, and
# fail with the given line on a chain file with two flip-flops swapped and on
# a netlist with one scan enable tied off. The description must refuse the
# two-chain file as the top's.
SCAN_CASES := tests/cases/scan

# $(call scan_case,NAME,NETLIST,CHAINFILE,EXPECTED)
define scan_case
@echo "scan case: $(1), expecting '$(4)'"
@mkdir -p $(BUILD)/scan_cases
@if ( $(call scan_shift,$(BUILD)/scan_cases/$(1),$(2),scan_mini=$(3),$(SCAN_CASES)/scan_mini_dut.sv) ) \
  > $(BUILD)/scan_cases/$(1).log 2>&1; then \
  cat $(BUILD)/scan_cases/$(1).log; echo "scan case: $(1) passed the check"; exit 1; \
fi
@grep -qF '$(4)' $(BUILD)/scan_cases/$(1).log || \
  { cat $(BUILD)/scan_cases/$(1).log; echo "scan case: $(1) failed without '$(4)'"; exit 1; }
@echo "scan case: $(1) failed as expected"
endef

SCAN_SWAPPED_LINE := the netlist has flop_f, the chain file has flop_g
SCAN_NO_ENABLE_LINE := shift: 1 passed, 1 failed
SCAN_DESCRIPTION_LINE := 2 chains, the package gives 8

.PHONY: scan-cases
scan-cases: $(SCAN_SOURCES) $(wildcard $(SCAN_CASES)/*) scripts/scan_description.py
	@echo "scan case: good, expecting a pass"
	@$(call scan_shift,$(BUILD)/scan_cases/good,$(SCAN_CASES)/scan_mini.v,\
	  scan_mini=$(SCAN_CASES)/scan_mini_chains.txt,$(SCAN_CASES)/scan_mini_dut.sv)
	$(call scan_case,swapped,$(SCAN_CASES)/scan_mini.v,$(SCAN_CASES)/scan_mini_swapped.txt,$(SCAN_SWAPPED_LINE))
	$(call scan_case,no_enable,$(SCAN_CASES)/scan_mini_no_enable.v,$(SCAN_CASES)/scan_mini_chains.txt,$(SCAN_NO_ENABLE_LINE))
	@echo "scan case: description, expecting '$(SCAN_DESCRIPTION_LINE)'"
	@if $(PYTHON) scripts/scan_description.py --top-chains $(SCAN_CASES)/scan_mini_chains.txt \
	  --partition-chains $(SCAN_CASES)/scan_mini_chains.txt --rst $(BUILD)/scan_cases/description.rst \
	  --csv $(BUILD)/scan_cases/chains.csv > $(BUILD)/scan_cases/description.log 2>&1; then \
	  cat $(BUILD)/scan_cases/description.log; echo "scan case: description passed the check"; exit 1; \
	fi
	@grep -qF '$(SCAN_DESCRIPTION_LINE)' $(BUILD)/scan_cases/description.log || \
	  { cat $(BUILD)/scan_cases/description.log; echo "scan case: description failed otherwise"; exit 1; }
	@echo "scan case: description failed as expected"

# Description of the chains and the TAP, from the chain files of both levels
.PHONY: scan-description
scan-description: $(BUILD)/razorbill/5_stitch.odb $(BUILD)/conv_partition/5_stitch.odb scripts/scan_description.py
	@echo "scan description: chain files of $(BUILD)"
	@$(PYTHON) scripts/scan_description.py --top-chains $(BUILD)/razorbill/scan_chains.txt \
	  --partition-chains $(BUILD)/conv_partition/scan_chains.txt \
	  --rst doc/scan_description.rst --csv doc/scan_chains.csv
