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

# Cell models of the netlists' cells
# $(call cell_models,OUTPUT,NETLISTS,OPTIONS)
cell_models = $(PYTHON) tests/scan/cell_models.py $(3) --kit $(SCAN_KIT) --models $(SCAN_MODELS) --output $(1) $(2)

# Cell models, the trace of every chain against the chain files, and the
# shift through every chain
# $(call scan_shift,WORK,NETLISTS,MODULE=CHAINFILE...,WRAPPER)
scan_shift = mkdir -p $(1) && \
  $(call cell_models,$(1)/cells.v,$(2)) && \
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

# Description of the chains, the TAP and the memory test, from the chain
# files and final layouts of both levels. Name the layouts in
# SCAN_DESCRIPTION_LABEL when they come from another commit than the one
# checked out.
SCAN_DESCRIPTION_LABEL ?= final layouts of commit $(shell git rev-parse --short=7 HEAD)

.PHONY: scan-description
scan-description: $(BUILD)/razorbill/final.odb $(BUILD)/conv_partition/final.odb scripts/scan_description.py
	@echo "scan description: $(SCAN_DESCRIPTION_LABEL), from $(BUILD)"
	@$(PYTHON) scripts/scan_description.py --label "$(SCAN_DESCRIPTION_LABEL)" \
	  --top-chains $(BUILD)/razorbill/scan_chains.txt --partition-chains $(BUILD)/conv_partition/scan_chains.txt \
	  --top-def $(BUILD)/razorbill/final.def --partition-def $(BUILD)/conv_partition/final.def \
	  --rst doc/scan_description.rst --csv doc/scan_chains.csv

# The description must refuse top RTL whose voxel and rulebook fail flags
# are swapped against the interface specification, and top RTL whose voxel
# fail flags are left unconnected. Both stop at the fail bits, before the
# chain files are read.
SCAN_DESCRIPTION_CASES := tests/cases/scan_description
SCAN_DESCRIPTION_SWAPPED_LINE := fail bit 8: the RTL packs u_rulebook.g_bank[0].u_ram.u_macro
SCAN_DESCRIPTION_UNCONNECTED_LINE := bit 8 of bist_fail in razorbill comes from no macro

# $(call scan_description_case,NAME,EXPECTED)
define scan_description_case
@echo "scan description case: $(1), expecting '$(2)'"
@mkdir -p $(BUILD)/scan_cases/description_$(1)
@sed -f $(SCAN_DESCRIPTION_CASES)/$(1).sed rtl/razorbill.sv > $(BUILD)/scan_cases/description_$(1)/razorbill.sv
@if cmp -s rtl/razorbill.sv $(BUILD)/scan_cases/description_$(1)/razorbill.sv; then \
  echo "scan description case: $(1), the patch changed nothing"; exit 1; \
fi
@if $(PYTHON) scripts/scan_description.py --top-rtl $(BUILD)/scan_cases/description_$(1)/razorbill.sv \
  --top-chains $(SCAN_CASES)/scan_mini_chains.txt --partition-chains $(SCAN_CASES)/scan_mini_chains.txt \
  --rst $(BUILD)/scan_cases/description_$(1)/description.rst --csv $(BUILD)/scan_cases/description_$(1)/chains.csv \
  > $(BUILD)/scan_cases/description_$(1)/run.log 2>&1; then \
  cat $(BUILD)/scan_cases/description_$(1)/run.log; echo "scan description case: $(1) passed the check"; exit 1; \
fi
@grep -qF '$(2)' $(BUILD)/scan_cases/description_$(1)/run.log || \
  { cat $(BUILD)/scan_cases/description_$(1)/run.log; echo "scan description case: $(1) failed otherwise"; exit 1; }
@tail -n 1 $(BUILD)/scan_cases/description_$(1)/run.log
@echo "scan description case: $(1) failed as expected"
endef

.PHONY: scan-description-cases
scan-description-cases: scripts/scan_description.py rtl/razorbill.sv $(wildcard $(SCAN_DESCRIPTION_CASES)/*)
	$(call scan_description_case,swapped_fail_bits,$(SCAN_DESCRIPTION_SWAPPED_LINE))
	$(call scan_description_case,unconnected_fail_bits,$(SCAN_DESCRIPTION_UNCONNECTED_LINE))

# The top's bench on the final netlists of the top and its four partitions:
# every run under "bench" in designs/razorbill.json, or those named in
# NETLIST_SIM_RUNS. The registers switch at their clock edge with no delay,
# as the bench's edge checks expect (cell_models.py --zero-delay).
NETLIST_SIM := $(BUILD)/razorbill/netlist_sim
NETLIST_SIM_LEVELS := razorbill conv_partition
NETLIST_SIM_NETLISTS := $(foreach level,$(NETLIST_SIM_LEVELS),$(BUILD)/$(level)/scan/netlist.v)
NETLIST_SIM_BENCH := tb/razorbill_model_pkg.sv tb/razorbill_tb.sv
NETLIST_SIM_SOURCES := tests/scan/netlist.py tests/scan/cell_models.py tools/netlist_sim.sh \
  designs/razorbill.json rtl/razorbill_pkg.sv $(SCAN_MODELS) $(NETLIST_SIM_BENCH)
NETLIST_SIM_RUNS ?= $(shell $(PYTHON) -c 'import json; \
  print(*(run.split()[0].removeprefix("+test=") for run in json.load(open("designs/razorbill.json"))["bench"]["plusargs"]))')
NETLIST_SIM_TIMEOUT ?= 3600

# Only a missing netlist is made. An existing one is read as it stands,
# because make would otherwise examine every stage stamp behind it, and a
# check of a finished layout must never start the flow. A netlist older
# than its layout is refused.
netlist_sim_missing = $(filter-out $(wildcard $(NETLIST_SIM_NETLISTS)),$(NETLIST_SIM_NETLISTS))

define netlist_sim_fresh
@for level in $(NETLIST_SIM_LEVELS); do \
  if [ $(BUILD)/$$level/scan/netlist.v -ot $(BUILD)/$$level/$(SCAN_STAGE).odb ]; then \
    echo "netlist simulation: $(BUILD)/$$level/scan/netlist.v is older than its $(SCAN_STAGE).odb"; \
    exit 1; \
  fi; \
done
endef

# Cell models and file list of one set of netlists
# $(call netlist_sim_files,WORK,NETLISTS)
netlist_sim_files = mkdir -p $(1) && \
  $(call cell_models,$(1)/cells.v,$(2),--zero-delay) && \
  printf '%s\n' $(abspath rtl/razorbill_pkg.sv $(1)/cells.v $(SCAN_MODELS) $(2) $(NETLIST_SIM_BENCH)) > $(1)/files.f

# Plusargs of the bench runs, one run a line
netlist_sim_plusargs = $(PYTHON) -c 'import json; print(*json.load(open("designs/razorbill.json"))["bench"]["plusargs"], sep="\n")'

.PHONY: razorbill-netlist-sim
razorbill-netlist-sim: $(netlist_sim_missing) $(NETLIST_SIM_SOURCES)
	$(netlist_sim_fresh)
	@test -n "$(strip $(NETLIST_SIM_RUNS))" || { echo "netlist simulation: no run named"; exit 1; }
	@echo "[razorbill] netlist simulation: $(NETLIST_SIM_RUNS)"
	@$(call netlist_sim_files,$(NETLIST_SIM),$(NETLIST_SIM_NETLISTS))

# Every named run, a failure counted once the rest have run
	@set -f; passed=0; failed=0; \
	  while read -r plusargs; do \
	    name=$${plusargs%% *}; name=$${name#+test=}; \
	    case " $(NETLIST_SIM_RUNS) " in *" $$name "*) ;; *) continue ;; esac; \
	    echo "[razorbill] netlist simulation: $$name"; \
	    if THREADS=$(THREADS) SIM_TIMEOUT=$(NETLIST_SIM_TIMEOUT) tools/netlist_sim.sh razorbill_tb \
	      $(NETLIST_SIM)/files.f $(NETLIST_SIM)/$$name.log $$plusargs < /dev/null; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	    fi; \
	  done < <($(netlist_sim_plusargs)); \
	  echo "netlist simulation: $$passed passed, $$failed failed"; \
	  if [ $$((passed + failed)) -ne $(words $(NETLIST_SIM_RUNS)) ]; then \
	    echo "netlist simulation: designs/razorbill.json has $$((passed + failed)) of the runs $(NETLIST_SIM_RUNS)"; \
	    exit 1; \
	  fi; \
	  test $$failed -eq 0

# The workload must fail on a partition netlist whose feat_data[5] output is
# tied to 0, with the line below in its log
NETLIST_SIM_CASES := tests/cases/netlist_sim
NETLIST_SIM_FEATURE_LINE := output beat 0 of frame 0

.PHONY: netlist-sim-cases
netlist-sim-cases: $(netlist_sim_missing) $(NETLIST_SIM_SOURCES) $(NETLIST_SIM_CASES)/feature_bit.sed
	$(netlist_sim_fresh)
	@echo "netlist simulation case: feature bit, expecting '$(NETLIST_SIM_FEATURE_LINE)'"
	@mkdir -p $(NETLIST_SIM)/feature_bit
	@sed -f $(NETLIST_SIM_CASES)/feature_bit.sed $(BUILD)/conv_partition/scan/netlist.v \
	  > $(NETLIST_SIM)/feature_bit/conv_partition.v
	@grep -q '^ *assign feat_data\[5\] = 1.b0;' $(NETLIST_SIM)/feature_bit/conv_partition.v || \
	  { echo "netlist simulation case: feature bit, the patch found no feat_data[5]"; exit 1; }
	@$(call netlist_sim_files,$(NETLIST_SIM)/feature_bit,$(BUILD)/razorbill/scan/netlist.v \
	  $(NETLIST_SIM)/feature_bit/conv_partition.v)
	@if THREADS=$(THREADS) SIM_TIMEOUT=$(NETLIST_SIM_TIMEOUT) tools/netlist_sim.sh razorbill_tb \
	  $(NETLIST_SIM)/feature_bit/files.f $(NETLIST_SIM)/feature_bit/workload.log +test=workload \
	  > $(NETLIST_SIM)/feature_bit/run.log 2>&1; then \
	  cat $(NETLIST_SIM)/feature_bit/run.log; echo "netlist simulation case: feature bit passed the check"; exit 1; \
	fi
	@tail -n 1 $(NETLIST_SIM)/feature_bit/run.log
	@grep -qF '$(NETLIST_SIM_FEATURE_LINE)' $(NETLIST_SIM)/feature_bit/run.log || \
	  { cat $(NETLIST_SIM)/feature_bit/run.log; echo "netlist simulation case: feature bit failed otherwise"; exit 1; }
	@echo "netlist simulation case: feature bit failed as expected"
