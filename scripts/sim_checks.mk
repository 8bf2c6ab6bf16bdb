# SCAN SHIFT AND RESET SIMULATIONS
# Gate-level runs of the final netlists in the simulator, with the kit's cell models and the
# SRAM model of tb/models. Each run prints one PASS or FAIL line per chain or output and a
# summary, and passes only when the simulator exits 0, no line starts with FAIL and the
# summary reads PASS.
SIM_CHECKS_DIR := build/checks_sim
SIM_CELL_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT_MODELS = $(sort $(wildcard $(SIM_CELL_KIT)/asap7sc7p5t_*_RVT_*.v))
SIM_CELL_MODELS = $(SIM_KIT_MODELS) $(wildcard $(SIM_CHECKS_DIR)/cells/*.v)

PART_GATE_NETLIST ?= build/pyu_part/final.v
TOP_GATE_NETLIST ?= build/pyu_top/final.v
PART_CHAINS_REPORT := build/pyu_part/layout/chains.rpt
TOP_CHAINS_REPORT := build/pyu_top/layout/chains.rpt

SIM_CHECK_SECONDS := 900
RTL_PART_LIST := tb/gate/reset_part_rtl.f
RTL_TOP_LIST := tb/gate/reset_top_rtl.f

.PHONY: scan-sim-part scan-sim-top reset-x-part reset-x-top bist-sim-top sim-checks-cases top-cts-netlist sim-check-tools

# The checks read the flow's outputs but never name them as prerequisites, so that a check
# never starts a layout stage. A missing input fails the check.
define sim_inputs
	@for file in $(1); do test -s $$file || { echo "FAIL missing input $$file" >&2; exit 1; }; done
endef

# The netlist runs turn the cells' timing off, and the scan runs start the SRAM model's
# words and read data at 0, because its unknown read data otherwise reaches the BIST compare
# flops in the capture. The cells' own state still starts unknown.
sim-check-tools:
	@test -n "$(SIM_NETLIST_FLAGS)" || { echo "tools/tools.mk names no SIM_NETLIST_FLAGS" >&2; exit 1; }
	@test -n "$(SIM_ZERO_START)" || { echo "tools/tools.mk names no SIM_ZERO_START" >&2; exit 1; }

# CELL MODELS
$(SIM_CHECKS_DIR)/cells/done: tb/gate/cell_models.sh $(SIM_KIT_MODELS)
	@test -n "$(SIM_KIT_MODELS)" || { echo "no cell models in $(SIM_CELL_KIT)" >&2; exit 1; }
	rm -rf $(@D)
	sh tb/gate/cell_models.sh $(SIM_CELL_KIT) $(@D)
	touch $@

# RUNS
# A run that ends on the time limit exits 124 and fails.
# $(1) simulator arguments, $(2) log, $(3) summary word, $(4) name of the run
define sim_check
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); timeout $(SIM_CHECK_SECONDS) $(SIMULATE) $(1) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE) |^$(3) ' $(2); \
	echo "$(4): simulator exit $$status, $$(($$(date +%s) - start)) s"; \
	if test $$status -eq 0 && ! grep -q '^FAIL' $(2) && grep -q '^$(3) PASS' $(2); then echo "PASS $(4)"; \
	else tail -n 20 $(2); echo "FAIL $(4) ($(2))"; exit 1; fi
endef

# CHAIN TABLES
# A table gives each chain's pin, phase and length from chains.rpt, and whether it inverts,
# from the netlist. At the top the partitions' chains are taken from the partition's report.
# The table is written again for every run, because the netlist is chosen on the command line.
define part_chains
	@mkdir -p $(dir $(3))
	$(PYTHON) tb/gate/scan_chains.py --netlist $(1) --top pyu_part --chains $(2) --include $(3) \
	  --cells $(dir $(3))chains.txt > $(dir $(3))chains.log || { cat $(dir $(3))chains.log; exit 1; }
endef

define top_chains
	@mkdir -p $(dir $(3))
	$(PYTHON) tb/gate/scan_chains.py --netlist $(1) --netlist $(PART_GATE_NETLIST) --top pyu_top --chains $(2) \
	  --part-chains $(PART_CHAINS_REPORT) --part-count 8 --include $(3) --cells $(dir $(3))chains.txt \
	  > $(dir $(3))chains.log || { cat $(dir $(3))chains.log; exit 1; }
endef

# SCAN SHIFT
# The partition runs on the phase 0 gate and on the phase 3 gate, whose pins the tester drives
# after the next window's phase 0 pulse.
scan-sim-part: sim-check-tools $(SIM_CHECKS_DIR)/cells/done
	$(call sim_inputs,$(PART_GATE_NETLIST) $(PART_CHAINS_REPORT))
	$(call part_chains,$(PART_GATE_NETLIST),$(PART_CHAINS_REPORT),$(SIM_CHECKS_DIR)/part/chains.svh)
	$(call sim_check,$(SIM_NETLIST_FLAGS) $(SIM_ZERO_START) -f tb/gate/scan_part.f +incdir+$(SIM_CHECKS_DIR)/part \
	  $(PART_GATE_NETLIST) $(SIM_CELL_MODELS) --top scan_part_tb +part_phase=0,$(SIM_CHECKS_DIR)/part/scan_phase0.log,SCAN,scan shift pyu_part phase 0)
	$(call sim_check,$(SIM_NETLIST_FLAGS) $(SIM_ZERO_START) -f tb/gate/scan_part.f +incdir+$(SIM_CHECKS_DIR)/part \
	  $(PART_GATE_NETLIST) $(SIM_CELL_MODELS) --top scan_part_tb +part_phase=3,$(SIM_CHECKS_DIR)/part/scan_phase3.log,SCAN,scan shift pyu_part phase 3)

scan-sim-top: sim-check-tools $(SIM_CHECKS_DIR)/cells/done
	$(call sim_inputs,$(TOP_GATE_NETLIST) $(PART_GATE_NETLIST) $(TOP_CHAINS_REPORT) $(PART_CHAINS_REPORT))
	$(call top_chains,$(TOP_GATE_NETLIST),$(TOP_CHAINS_REPORT),$(SIM_CHECKS_DIR)/top/chains.svh)
	$(call sim_check,$(SIM_NETLIST_FLAGS) $(SIM_ZERO_START) -f tb/gate/scan_top.f +incdir+$(SIM_CHECKS_DIR)/top \
	  $(TOP_GATE_NETLIST) $(PART_GATE_NETLIST) $(SIM_CELL_MODELS) --top scan_top_tb,$(SIM_CHECKS_DIR)/top/scan.log,SCAN,scan shift pyu_top)

# RESET FROM AN UNKNOWN STATE
reset-x-part: sim-check-tools $(SIM_CHECKS_DIR)/cells/done
	$(call sim_inputs,$(PART_GATE_NETLIST))
	$(call sim_check,-f $(RTL_PART_LIST) --top reset_part_tb,$(SIM_CHECKS_DIR)/part/reset_rtl.log,RESET,reset pyu_part RTL)
	$(call sim_check,$(SIM_NETLIST_FLAGS) -f tb/gate/reset_part_gate.f $(PART_GATE_NETLIST) $(SIM_CELL_MODELS) \
	  --top reset_part_tb,$(SIM_CHECKS_DIR)/part/reset_gate.log,RESET,reset pyu_part netlist)

# The top runs the RTL and the netlist with rst_n released at three points: after the register
# block's reset but before presetn rises, before the register block's reset (+clk_first), and
# after presetn rises (+preset_first).
reset-x-top: sim-check-tools $(SIM_CHECKS_DIR)/cells/done
	$(call sim_inputs,$(TOP_GATE_NETLIST) $(PART_GATE_NETLIST))
	$(call sim_check,-f $(RTL_TOP_LIST) --top reset_top_tb,$(SIM_CHECKS_DIR)/top/reset_rtl.log,RESET,reset pyu_top RTL)
	$(call sim_check,-f $(RTL_TOP_LIST) --top reset_top_tb +clk_first,\
	  $(SIM_CHECKS_DIR)/top/reset_rtl_clk_first.log,RESET,reset pyu_top RTL clk_first)
	$(call sim_check,-f $(RTL_TOP_LIST) --top reset_top_tb +preset_first,\
	  $(SIM_CHECKS_DIR)/top/reset_rtl_preset_first.log,RESET,reset pyu_top RTL preset_first)
	$(call sim_check,$(SIM_NETLIST_FLAGS) -f tb/gate/reset_top_gate.f $(TOP_GATE_NETLIST) $(PART_GATE_NETLIST) \
	  $(SIM_CELL_MODELS) --top reset_top_tb,$(SIM_CHECKS_DIR)/top/reset_gate.log,RESET,reset pyu_top netlist)
	$(call sim_check,$(SIM_NETLIST_FLAGS) -f tb/gate/reset_top_gate.f $(TOP_GATE_NETLIST) $(PART_GATE_NETLIST) \
	  $(SIM_CELL_MODELS) --top reset_top_tb +clk_first,\
	  $(SIM_CHECKS_DIR)/top/reset_gate_clk_first.log,RESET,reset pyu_top netlist clk_first)
	$(call sim_check,$(SIM_NETLIST_FLAGS) -f tb/gate/reset_top_gate.f $(TOP_GATE_NETLIST) $(PART_GATE_NETLIST) \
	  $(SIM_CELL_MODELS) --top reset_top_tb +preset_first,\
	  $(SIM_CHECKS_DIR)/top/reset_gate_preset_first.log,RESET,reset pyu_top netlist preset_first)

# BIST OVER APB ON BOTH NETLISTS
# Sign-off runs the top bench on the top's netlist with the partitions as RTL. Here the top's
# and the partition's final netlists run together, with the bench's own files and the march
# watch bound into every SRAM model. The run passes when the bench passes and each of the
# 32 banks (4 in each of 8 partitions) was written and read back with zeros and with ones.
BIST_BANKS := 32
TOP_BENCH_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/pyu_top.json)

# $(1) plusargs, $(2) log, $(3) name of the run
define bench_gate_top
	@test -n "$(TOP_BENCH_FILES)" || { echo "FAIL no bench files in designs/pyu_top.json" >&2; exit 1; }
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); timeout $(SIM_CHECK_SECONDS) $(SIMULATE) -f tb/gate/timescale.f $(SIM_NETLIST_FLAGS) $(TOP_BENCH_FILES) \
	  tb/gate/march_watch.sv $(TOP_GATE_NETLIST) $(PART_GATE_NETLIST) $(SIM_CELL_MODELS) --top pyu_top_tb --seed 1 \
	  $(1) +period_ns=0.833 > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) march |^BENCH |^BIST |^FIGURE ' $(2); \
	marched=$$(grep -c '^PASS march ' $(2)); \
	echo "$(3): simulator exit $$status, $$marched of $(BIST_BANKS) banks marched, $$(($$(date +%s) - start)) s"; \
	if test $$status -eq 0 && ! grep -q -e '^FAIL' -e 'BENCH FAIL' $(2) && grep -qx 'BENCH PASS' $(2) \
	  && test $$marched -eq $(BIST_BANKS); then echo "PASS $(3)"; \
	else tail -n 20 $(2); echo "FAIL $(3) ($(2))"; exit 1; fi
endef

bist-sim-top: sim-check-tools $(SIM_CHECKS_DIR)/cells/done
	$(call sim_inputs,$(TOP_GATE_NETLIST) $(PART_GATE_NETLIST))
	$(call bench_gate_top,+test=bist,$(SIM_CHECKS_DIR)/top/bist.log,bist pyu_top and pyu_part netlists)

# TOP NETLIST BEFORE ROUTING
# Until the top is routed its benches run on a netlist of the clock tree database, which has
# the chains stitched, as in make scan-sim-top TOP_GATE_NETLIST=build/checks_sim/top/cts.v
top-cts-netlist:
	$(call sim_inputs,build/pyu_top/layout/cts.odb)
	@mkdir -p $(SIM_CHECKS_DIR)/top
	SOURCE_DB=build/pyu_top/layout/cts.odb GATE_NETLIST=$(SIM_CHECKS_DIR)/top/cts.v $(PNR) tb/gate/write_netlist.tcl \
	  > $(SIM_CHECKS_DIR)/top/cts_netlist.log 2>&1 || { tail -n 20 $(SIM_CHECKS_DIR)/top/cts_netlist.log; exit 1; }

# BAD INPUTS
# Each must fail its check on the rule that it breaks, and on nothing else.
# $(1) name, $(2) simulator arguments, $(3) log, $(4) lines expected, as one pattern each
define sim_case
	@echo "bad input $(1)"
	@mkdir -p $(dir $(3))
	@if timeout $(SIM_CHECK_SECONDS) $(SIMULATE) $(2) > $(3) 2>&1; then echo "the check passed a bad input ($(3))" >&2; exit 1; fi
	@for pattern in $(4); do grep -E "$$pattern" $(3) || { echo "no line '$$pattern' in $(3)" >&2; exit 1; }; done
endef

SIM_CASES_DIR := $(SIM_CHECKS_DIR)/cases

sim-checks-cases: sim-check-tools $(SIM_CHECKS_DIR)/cells/done
	$(call sim_inputs,$(PART_GATE_NETLIST) $(PART_CHAINS_REPORT) $(TOP_GATE_NETLIST) $(TOP_CHAINS_REPORT))
	@mkdir -p $(SIM_CASES_DIR)
	$(PYTHON) tests/cases/scan_skip_cell.py $(PART_GATE_NETLIST) pyu_part $(SIM_CASES_DIR)/pyu_part_skip.v
	$(call part_chains,$(SIM_CASES_DIR)/pyu_part_skip.v,$(PART_CHAINS_REPORT),$(SIM_CASES_DIR)/chains.svh)
	$(call sim_case,scan_skip_cell.py (one cell of chain 2 left out of the chain),$(SIM_NETLIST_FLAGS) $(SIM_ZERO_START) \
	  -f tb/gate/scan_part.f +incdir+$(SIM_CASES_DIR) $(SIM_CASES_DIR)/pyu_part_skip.v $(SIM_CELL_MODELS) --top scan_part_tb,$(SIM_CASES_DIR)/scan_skip.log,\
	  '^FAIL chain 2 .*: length [0-9]+. expected [0-9]+$$' '^SCAN FAIL: 1 failures over 6 chains$$')
	$(call part_chains,$(PART_GATE_NETLIST),$(PART_CHAINS_REPORT),$(SIM_CASES_DIR)/part/chains.svh)
	$(call sim_case,+align_cycles=1 on the partition at phase 3 (tester one cycle late),$(SIM_NETLIST_FLAGS) $(SIM_ZERO_START) \
	  -f tb/gate/scan_part.f +incdir+$(SIM_CASES_DIR)/part $(PART_GATE_NETLIST) $(SIM_CELL_MODELS) --top scan_part_tb +part_phase=3 \
	  +align_cycles=1,$(SIM_CASES_DIR)/scan_part_late.log,\
	  '^FAIL scan_phase toggled 1 times in idle window 8. expected 0$$' \
	  '^FAIL chain 0 .*: scan_out changed 833 ps before the strobe of the pulse at [0-9]+ ps. inside the 1300 ps budget$$' \
	  '^SCAN FAIL: 7 failures over 6 chains$$')
	$(call sim_case,+align_cycles=-1 on the partition at phase 3 (tester one cycle early),$(SIM_NETLIST_FLAGS) $(SIM_ZERO_START) \
	  -f tb/gate/scan_part.f +incdir+$(SIM_CASES_DIR)/part $(PART_GATE_NETLIST) $(SIM_CELL_MODELS) --top scan_part_tb +part_phase=3 \
	  +align_cycles=-1,$(SIM_CASES_DIR)/scan_part_early.log,\
	  '^FAIL scan_phase toggled 2499 ps into capture window [0-9]+. later than 1300 ps before the next window$$' \
	  '^FAIL chain 0 .*: flush bit after pulse 683 is x. expected [01]$$' '^SCAN FAIL: 7 failures over 6 chains$$')
	$(call top_chains,$(TOP_GATE_NETLIST),$(TOP_CHAINS_REPORT),$(SIM_CASES_DIR)/top/chains.svh)
	$(call sim_case,+align_cycles=1 on the top (tester one cycle late),$(SIM_NETLIST_FLAGS) $(SIM_ZERO_START) \
	  -f tb/gate/scan_top.f +incdir+$(SIM_CASES_DIR)/top $(TOP_GATE_NETLIST) $(PART_GATE_NETLIST) $(SIM_CELL_MODELS) --top scan_top_tb \
	  +align_cycles=1,$(SIM_CASES_DIR)/scan_top_late.log,'^FAIL scan_phase is x at [0-9]+ ps. in window 8$$' '^SCAN FAIL$$')
	$(PYTHON) tests/cases/scan_gate_swap.py $(TOP_GATE_NETLIST) $(SIM_CASES_DIR)/pyu_top_gate_swap.v
	$(call sim_case,scan_gate_swap.py (phase 2 gate on the phase 1 enable),$(SIM_NETLIST_FLAGS) $(SIM_ZERO_START) \
	  -f tb/gate/scan_top.f +incdir+$(SIM_CASES_DIR)/top $(SIM_CASES_DIR)/pyu_top_gate_swap.v $(PART_GATE_NETLIST) $(SIM_CELL_MODELS) \
	  --top scan_top_tb,$(SIM_CASES_DIR)/scan_gate_swap.log,'^FAIL phase 2 gate: pulse 833 ps into window 9$$' \
	  '^FAIL chain 24 .*: scan_out changed 833 ps before the strobe' '^SCAN FAIL: 12 failures over 52 chains$$')
	$(call sim_case,+force_x=core_resume_valid on the partition netlist,$(SIM_NETLIST_FLAGS) -f tb/gate/reset_part_gate.f \
	  $(PART_GATE_NETLIST) $(SIM_CELL_MODELS) --top reset_part_tb +force_x=core_resume_valid,$(SIM_CASES_DIR)/reset_part_force.log,\
	  '^FAIL core_resume_valid: x in cycle 5. after 4 reset cycles$$' '^RESET FAIL: 1 of 8 ')
	$(call sim_case,+reset_cycles=0 on the partition netlist (no reset),$(SIM_NETLIST_FLAGS) -f tb/gate/reset_part_gate.f \
	  $(PART_GATE_NETLIST) $(SIM_CELL_MODELS) --top reset_part_tb +reset_cycles=0,$(SIM_CASES_DIR)/reset_part_none.log,\
	  '^FAIL core_resume_valid: x in cycle 1. after 0 reset cycles$$' '^RESET FAIL: ')
	$(call sim_case,+force_x=m_axi_rready on the top RTL,-f $(RTL_TOP_LIST) --top reset_top_tb +force_x=m_axi_rready,\
	  $(SIM_CASES_DIR)/reset_top_force.log,'^FAIL m_axi_rready: unknown in clk cycles [0-9]+ to [0-9]+$$' '^RESET FAIL: 1 of 37 ')
	$(call sim_case,+test=workload on the top's and partition's netlists (no BIST),-f tb/gate/timescale.f $(SIM_NETLIST_FLAGS) \
	  $(TOP_BENCH_FILES) tb/gate/march_watch.sv $(TOP_GATE_NETLIST) $(PART_GATE_NETLIST) $(SIM_CELL_MODELS) --top pyu_top_tb --seed 1 \
	  +test=workload +period_ns=0.833,$(SIM_CASES_DIR)/bist_none.log,\
	  '^FAIL march pyu_top_tb.dut.u_part5.u_banks.g_pair.1..g_bank.0.* rows written as zeros 0. as ones 0. read as zeros 0. as ones 0. of 256$$' \
	  '^BENCH PASS$$')
	$(call sim_case,fakeram_256x64_weak_bit.sv (bank 2 of partition 5 cannot set one bit),-f tb/gate/timescale.f $(SIM_NETLIST_FLAGS) \
	  $(filter-out tb/models/fakeram_256x64.sv,$(TOP_BENCH_FILES)) tests/cases/fakeram_256x64_weak_bit.sv tb/gate/march_watch.sv \
	  $(TOP_GATE_NETLIST) $(PART_GATE_NETLIST) $(SIM_CELL_MODELS) --top pyu_top_tb --seed 1 +test=bist +period_ns=0.833,\
	  $(SIM_CASES_DIR)/bist_weak_bit.log,'^BENCH FAIL BIST_FAIL: register 010 reads 00400000. expected 00000000' \
	  '^FAIL march pyu_top_tb.dut.u_part5.u_banks.g_pair.1..g_bank.0.* read as zeros 256. as ones 255. of 256$$')
	@echo "sim-checks-cases: 10 bad inputs failed as expected"
