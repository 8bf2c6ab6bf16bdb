# FLAT TIMING
FLAT_DIR := build/checks_flat
FLAT_PART_INPUTS := build/pyu_part/final.v build/pyu_part/layout/final.spef build/views/fakeram_256x64.lib
FLAT_TOP_INPUTS := build/pyu_top/final.v build/pyu_top/layout/final.spef

flat_env = PLATFORM_DIR=$(LAYOUT_PLATFORM) TOP_NETLIST=$(word 1,$(1)) TOP_SPEF=$(word 2,$(1)) \
  PART_NETLIST=build/pyu_part/final.v PART_SPEF=build/pyu_part/layout/final.spef \
  SRAM_LIB=build/views/fakeram_256x64.lib

# A session passes only when the tool exits 0 and its last line is the pass for its corner. A log
# that ends without a summary is shown from its end.
define flat_run
	@mkdir -p $(2)
	@failed=0; for corner in $(4); do \
	  $(call flat_env,$(1)) CORNER=$$corner REPORT_DIR=$(2) $(3) $(PNR) scripts/flat_timing.tcl \
	    > $(2)/$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|INFO|TRIAL) ' $(2)/$$corner.log; \
	  tail -n 1 $(2)/$$corner.log | grep -qE '^(PASS|FAIL|TRIAL) flat timing at ' || tail -n 5 $(2)/$$corner.log; \
	  tail -n 1 $(2)/$$corner.log | grep -qx "PASS flat timing at $$corner" || failed=1; \
	done; exit $$failed
endef

.PHONY: flat-timing flat-timing-trial flat-timing-cases

flat-timing: $(FLAT_TOP_INPUTS) $(FLAT_PART_INPUTS) scripts/flat_timing.tcl
	$(call flat_run,$(FLAT_TOP_INPUTS),$(FLAT_DIR)/final,,SS FF)

# TRIAL
# Until the top is routed, its netlist and placement estimates come from the clock tree stage.
# The script then prints TRIAL and never passes as a whole.
FLAT_TRIAL_STAGE ?= cts
FLAT_TRIAL_INPUTS := $(FLAT_DIR)/trial/pyu_top.v $(FLAT_DIR)/trial/pyu_top.spef

$(FLAT_TRIAL_INPUTS) &: build/pyu_top/layout/$(FLAT_TRIAL_STAGE).odb scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)/trial
	$(call layout_env,pyu_top) TRIAL_STAGE=$(FLAT_TRIAL_STAGE) TOP_NETLIST=$(word 1,$(FLAT_TRIAL_INPUTS)) \
	  TOP_SPEF=$(word 2,$(FLAT_TRIAL_INPUTS)) $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/trial/inputs.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/trial/inputs.log; exit 1; }

flat-timing-trial: $(FLAT_TRIAL_INPUTS) $(FLAT_PART_INPUTS)
	$(call flat_run,$(FLAT_TRIAL_INPUTS),$(FLAT_DIR)/trial,TRIAL=1,SS FF)

# BAD INPUTS
# The cases run on the trial inputs, so that they need no routed top. Each must fail on the item
# that it breaks, at the corner named, and that item must pass there without it.
define flat_case
	@echo "bad input $(1): expecting FAIL $(2) at $(3)"
	@mkdir -p $(FLAT_DIR)/cases/$(basename $(notdir $(1)))
	@grep -qE '^PASS +$(2) +$(3) ' $(FLAT_DIR)/cases/baseline/$(3).log \
	  || { echo "$(2) does not pass at $(3) without the bad input" >&2; exit 1; }
	@if $(call flat_env,$(FLAT_TRIAL_INPUTS)) CORNER=$(3) TRIAL=1 EXTRA_SDC=$(1) \
	  REPORT_DIR=$(FLAT_DIR)/cases/$(basename $(notdir $(1))) $(PNR) scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/cases/$(basename $(notdir $(1)))/$(3).log 2>&1; then \
	  echo "the check passed a bad input" >&2; exit 1; fi
	@grep -E '^FAIL +$(2) +$(3) ' $(FLAT_DIR)/cases/$(basename $(notdir $(1)))/$(3).log \
	  || { tail -n 20 $(FLAT_DIR)/cases/$(basename $(notdir $(1)))/$(3).log; exit 1; }
endef

# The baseline fails other items on the trial inputs, so its exit status is not used here.
flat-timing-cases: $(FLAT_TRIAL_INPUTS) $(FLAT_PART_INPUTS) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)/cases/baseline
	@for corner in SS FF; do \
	  $(call flat_env,$(FLAT_TRIAL_INPUTS)) CORNER=$$corner TRIAL=1 REPORT_DIR=$(FLAT_DIR)/cases/baseline \
	    $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/cases/baseline/$$corner.log 2>&1 || true; \
	done
	$(call flat_case,tests/cases/flat_clk_period_600.sdc,setup_func,FF)
	$(call flat_case,tests/cases/flat_part5_clock_latency.sdc,spread_shift_clk2,SS)
