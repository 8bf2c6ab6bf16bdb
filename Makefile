include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk
-include scripts/flat.mk
-include scripts/sim_checks.mk
-include flow/handoff.mk

BUILD := build
SIGNOFF ?= signoff
VERILATOR ?= verilator
PYTHON ?= python3
SBY ?= sby
DRAW ?= env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(TOOL_THREADS)

.PHONY: all synth-part synth-top equiv-part equiv-top views model formal sim-part sim-top ci clean FORCE
.DELETE_ON_ERROR:

all: synth-part synth-top

# STAMPS
# A stage is redone when the content of its inputs or its settings changes, never for a date alone.
# A stamp holds the hash of both and is rewritten only when that hash differs. The settings name
# the commands of tools/tools.mk that a stage runs, so an edit elsewhere in that file redoes nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# SOURCES
RTL_COMMON := rtl/pyu_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
PART_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/pyu_part*.sv))
TOP_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/pyu_top*.sv)) rtl/pyu_part.sv

PART_DIR := $(BUILD)/pyu_part
TOP_DIR := $(BUILD)/pyu_top

# The top takes the partition as a black box, timed by the slow view that the partition's layout
# writes, so the partition is laid out before the top is synthesized.
PART_VIEW ?= $(PART_DIR)/views/pyu_part_slow.lib

# SYNTHESIS
PART_SYNTH_SETTINGS = pyu_part $(PART_RTL) constraints/pyu_part_func.sdc $(call SYNTHESIZE,-) $(TOOL_THREADS) $(SYNTH_VERSION)
TOP_SYNTH_SETTINGS = pyu_top $(TOP_RTL) constraints/pyu_top_func.sdc $(PART_VIEW) $(call SYNTHESIZE,-) $(TOOL_THREADS) $(SYNTH_VERSION)

$(PART_DIR)/synth.stamp: $(PART_RTL) constraints/pyu_part_func.sdc $(SDC_PROCS) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(PART_SYNTH_SETTINGS))

$(TOP_DIR)/synth.stamp: $(TOP_RTL) $(PART_VIEW) constraints/pyu_top_func.sdc $(SDC_PROCS) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(TOP_SYNTH_SETTINGS))

$(PART_DIR)/synth.v: $(PART_DIR)/synth.stamp
	rm -rf $@ $(PART_DIR)/synth
	mkdir -p $(PART_DIR)/synth
	SYNTH_TOP=pyu_part SYNTH_OUT=$(PART_DIR)/synth SYNTH_NETLIST=$@ \
	SYNTH_FILES="$(PART_RTL)" SYNTH_SDC=constraints/pyu_part_func.sdc \
	SYNTH_BLACKBOXES= SYNTH_MACRO_LIBS= SYNTH_THREADS=$(TOOL_THREADS) \
	$(call SYNTHESIZE,$(PART_DIR)/synth/run.json) > $(PART_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(PART_DIR)/synth/synth.log; exit 1; }
	$(call SYNTH_SUMMARY,$(PART_DIR)/synth/synth.log)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	rm -rf $@ $(TOP_DIR)/synth
	mkdir -p $(TOP_DIR)/synth
	SYNTH_TOP=pyu_top SYNTH_OUT=$(TOP_DIR)/synth SYNTH_NETLIST=$@ \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/pyu_top_func.sdc \
	SYNTH_BLACKBOXES=pyu_part SYNTH_MACRO_LIBS="$(PART_VIEW)" SYNTH_THREADS=$(TOOL_THREADS) \
	$(call SYNTHESIZE,$(TOP_DIR)/synth/run.json) > $(TOP_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/synth/synth.log; exit 1; }
	$(call SYNTH_SUMMARY,$(TOP_DIR)/synth/synth.log)

synth-part: $(PART_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

# EQUIVALENCE
# The netlist defaults to synthesis. The flow's last netlist is proved by naming it, as in
# make equiv-part PART_NETLIST=build/pyu_part/final.v
PART_NETLIST ?= $(PART_DIR)/synth.v
TOP_NETLIST ?= $(TOP_DIR)/synth.v

$(PART_DIR)/equivalence.stamp: $(PART_NETLIST) $(PART_RTL) $(EQUIVALENCE) FORCE
	$(call stamp,pyu_part $(PART_NETLIST) $(PART_RTL) $(EQUIVALENCE) $(EQUIV_VERSION) $(EQUIV_WALL) $(TOOL_THREADS))

$(TOP_DIR)/equivalence.stamp: $(TOP_NETLIST) $(TOP_RTL) $(PART_VIEW) $(EQUIVALENCE) FORCE
	$(call stamp,pyu_top $(TOP_NETLIST) $(TOP_RTL) $(PART_VIEW) $(EQUIVALENCE) $(EQUIV_VERSION) $(EQUIV_WALL) $(TOOL_THREADS))

$(PART_DIR)/equivalence.pass: $(PART_DIR)/equivalence.stamp
	rm -f $@
	EQUIV_WORK=$(PART_DIR)/equivalence EQUIV_TOP=pyu_part EQUIV_NETLIST=$(PART_NETLIST) \
	EQUIV_STAGES=$(PART_DIR)/synth/stages EQUIV_FILES="$(PART_RTL)" EQUIV_BLACKBOXES= \
	EQUIV_MACRO_LIBS= EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS=scan_en=0 EQUIV_CLOCKS=clk \
	EQUIV_THREADS=$(TOOL_THREADS) EQUIV_WALL=$(EQUIV_WALL) $(EQUIVALENCE)
	touch $@

# The top's final netlist shifts whenever its registered shift enable powers up high with
# test_mode high, which the RTL, without chains, never does. The proof therefore holds
# test_mode low as well, as the functional mode's case analysis does.
$(TOP_DIR)/equivalence.pass: $(TOP_DIR)/equivalence.stamp
	rm -f $@
	EQUIV_WORK=$(TOP_DIR)/equivalence EQUIV_TOP=pyu_top EQUIV_NETLIST=$(TOP_NETLIST) \
	EQUIV_STAGES=$(TOP_DIR)/synth/stages EQUIV_FILES="$(TOP_RTL)" EQUIV_BLACKBOXES=pyu_part \
	EQUIV_MACRO_LIBS="$(PART_VIEW)" EQUIV_REMOVE_PORTS="scan_out" EQUIV_CONSTANTS="scan_en=0 test_mode=0" \
	EQUIV_CLOCKS="clk pclk" EQUIV_THREADS=$(TOOL_THREADS) EQUIV_WALL=$(EQUIV_WALL) $(EQUIVALENCE)
	touch $@

equiv-part: $(PART_DIR)/equivalence.pass
equiv-top: $(TOP_DIR)/equivalence.pass

# VIEWS
KIT_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

$(BUILD)/views/sram.stamp: scripts/sram_power_view.py $(KIT_SRAM_LIB) FORCE
	$(call stamp,sram power view)

$(BUILD)/views/fakeram_256x64.lib: $(BUILD)/views/sram.stamp
	$(PYTHON) scripts/sram_power_view.py $(KIT_SRAM_LIB) $@

views: $(BUILD)/views/fakeram_256x64.lib

# MODEL
model:
	@test -f model/Makefile || { echo "model/Makefile is missing" >&2; exit 1; }
	$(MAKE) -C model

# PROOFS
# The scan_en multicycle of the top's shift constraints rests on the first proof. Its second task
# takes the shared sample one edge early and must fail.
# The second proves, from any state, that no ready or valid at either level's ports is high while
# its reset is low, and that the top's own ones and the partition's stay low until the registers
# behind them hold their reset values. It steps clk and pclk together with the clock gates open.
# Its ungated tasks drive m_axi_arvalid and core_yield_ready straight from their registers, as
# before the port gates, and must fail.
FORMAL_PROOFS := clkgen_wrap_read reset_port_gates

formal:
	mkdir -p $(BUILD)/formal
	@for proof in $(FORMAL_PROOFS); do \
	  echo "$(SBY) -f -j $(TOOL_THREADS) --prefix $(BUILD)/formal/$$proof tests/cases/$$proof.sby"; \
	  $(SBY) -f -j $(TOOL_THREADS) --prefix $(BUILD)/formal/$$proof tests/cases/$$proof.sby \
	    > $(BUILD)/formal/$$proof.log 2>&1 || { tail -n 20 $(BUILD)/formal/$$proof.log; exit 1; }; \
	  grep -h 'DONE' $(BUILD)/formal/$$proof.log; \
	done

# SIMULATION
# Each bench's file list is tb/NAME_tb.f, and its runs are the plusargs of its design file. A run
# passes when it exits 0, prints no BENCH FAIL, and its last line besides the simulators' own
# reports is BENCH PASS.
bench_runs = $(shell $(PYTHON) -c 'import json,sys; [print(" ".join(a.split()).replace(" ", "%")) for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' designs/$(1).json 2>/dev/null)

bench_passed = test $$status -eq 0 && ! grep -q 'BENCH FAIL' $(1) \
  && grep -v -e '^- ' $(SIM_REPORT_LINES) $(1) | tail -n 1 | grep -qx 'BENCH PASS'

define simulate
	@test -f tb/$(1)_tb.f || { echo "tb/$(1)_tb.f is missing" >&2; exit 1; }
	mkdir -p $(BUILD)/$(1)/sim
	$(VERILATOR) --binary --timing -Wno-fatal -j $(TOOL_THREADS) -f tb/$(1)_tb.f --top-module $(1)_tb \
	  -Mdir $(BUILD)/$(1)/sim/verilator -o $(1)_tb > $(BUILD)/$(1)/sim/verilator_build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/sim/verilator_build.log; exit 1; }
	@failed=0; for run in $(or $(call bench_runs,$(1)),%); do \
	  args=$$(echo "$$run" | tr '%' ' '); \
	  name=$$(echo "$$run" | tr -c 'A-Za-z0-9=\n' '_'); \
	  log=$(BUILD)/$(1)/sim/verilator_$$name.log; \
	  $(BUILD)/$(1)/sim/verilator/$(1)_tb $$args +period_ns=0.833 > $$log 2>&1; status=$$?; \
	  if $(call bench_passed,$$log); then echo "PASS verilator $$args"; else echo "FAIL verilator $$args ($$log)"; failed=1; fi; \
	  log=$(BUILD)/$(1)/sim/simulator_$$name.log; \
	  $(SIMULATE) -f tb/$(1)_tb.f --top $(1)_tb --seed 1 $$args +period_ns=0.833 > $$log 2>&1; status=$$?; \
	  if $(call bench_passed,$$log); then echo "PASS simulator $$args"; else echo "FAIL simulator $$args ($$log)"; failed=1; fi; \
	done; exit $$failed
endef

sim-part:
	$(call simulate,pyu_part)

sim-top:
	$(call simulate,pyu_top)

# CONTINUOUS INTEGRATION
# The flow adds its targets to CI_FLOW_TARGETS, and may name its last netlist of each level in
# CI_PART_NETLIST and CI_TOP_NETLIST. A level that the flow does not place has its early
# sign-off run on the synthesized netlist.
CI_ONLY ?= lock,design,bench,mutants,coverage
CI_FLOW_TARGETS ?=
CI_PART_NETLIST ?= $(PART_DIR)/final.v
CI_TOP_NETLIST ?= $(TOP_DIR)/synth.v
CI_EARLY := $(if $(filter early-part,$(CI_FLOW_TARGETS)),,ci-early-part) \
  $(if $(filter early-top,$(CI_FLOW_TARGETS)),,ci-early-top)

.PHONY: ci-signoff ci-early-part ci-early-top ci-equivalence

ci-signoff:
	$(SIGNOFF) run signoff/pyu_part.toml --only $(CI_ONLY)
	$(SIGNOFF) run signoff/pyu_top.toml --only $(CI_ONLY)

ci-early-part: $(PART_DIR)/synth.v
	$(SIGNOFF) run signoff/pyu_part.toml --early $(PART_DIR)/synth.v

ci-early-top: $(TOP_DIR)/synth.v
	$(SIGNOFF) run signoff/pyu_top.toml --early $(TOP_DIR)/synth.v

ci-equivalence: $(CI_FLOW_TARGETS)
	$(MAKE) equiv-part PART_NETLIST=$(CI_PART_NETLIST)
	$(MAKE) equiv-top TOP_NETLIST=$(CI_TOP_NETLIST)

CI_STEPS := ci-signoff formal synth-part synth-top $(CI_FLOW_TARGETS) $(CI_EARLY) ci-equivalence

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# SIGN-OFF
# Every level to GDS, the sign-off command at each level, then the project's own checks. Each
# step runs even when one before it failed, and the target fails if any did.
OWN_CHECKS := check-cells-part check-cells-top shift-ir-part shift-ir-top flat-timing \
  scan-sim-part scan-sim-top reset-x-part reset-x-top bist-sim-top

# A release run renews the recorded figures with SIGNOFF_OPTIONS=--record, and runs/signoff.csv is
# committed with its record.
SIGNOFF_OPTIONS ?=

.PHONY: signoff
signoff: final-part final-top views
	@failed=""; \
	$(SIGNOFF) run $(SIGNOFF_OPTIONS) signoff/pyu_part.toml || failed="$$failed pyu_part"; \
	$(SIGNOFF) run $(SIGNOFF_OPTIONS) signoff/pyu_top.toml || failed="$$failed pyu_top"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "signoff: failed:$$failed" >&2; exit 1; }; \
	echo "signoff: both levels and $(words $(OWN_CHECKS)) own checks passed"

# HAND-OFF
# The views for chip integration, written into build/handoff from the databases that sign-off
# judges, with their manifest.
.PHONY: handoff
handoff: handoff-views

# CLEAN
clean:
	rm -rf $(PART_DIR) $(TOP_DIR) $(BUILD)/views $(BUILD)/formal

FORCE:
