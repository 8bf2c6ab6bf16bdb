# HAND-OFF VIEWS
# Every view is written again from the finish stage's database, the one whose DEF sign-off
# judges. The databases may stand in another build folder (HANDOFF_BUILD). Inputs are tested
# rather than made, so that a missing database stops the hand-off instead of starting a layout.
HANDOFF_BUILD ?= build
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_PART_VIEWS = $(HANDOFF_BUILD)/pyu_part/views
HANDOFF_SIGNOFF_pyu_part ?= build/signoff/pyu_part
HANDOFF_SIGNOFF_pyu_top ?= build/signoff/pyu_top
HANDOFF_RUN ?=
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

handoff_database = $(HANDOFF_BUILD)/$(1)/layout/finish.odb
handoff_env = LEVEL=$(1) PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(HANDOFF_BUILD)/$(1)/layout \
  PART_VIEWS=$(HANDOFF_PART_VIEWS) THREADS=$(TOOL_THREADS) DATABASE=$(call handoff_database,$(1)) \
  HANDOFF_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_WORK)/$(1)

# Arguments: level, step, log name, further environment.
define handoff_session
	@$(call handoff_env,$(1)) HANDOFF_STEP=$(2) $(4) $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/$(3).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1)/$(3).log; echo "FAIL $(1) $(3), see $(HANDOFF_WORK)/$(1)/$(3).log" >&2; exit 1; }
	@grep -h -E '^(Netlists|Pins|Timing|Model):' $(HANDOFF_WORK)/$(1)/$(3).log
endef

# INPUTS
# Sign-off judges build/LEVEL/final.def, which the finish stage writes with its database.
define handoff_inputs
	@for file in $(call handoff_database,$(1)) $(HANDOFF_BUILD)/$(1)/layout/finish.def \
	    $(HANDOFF_BUILD)/$(1)/layout/final.spef $(HANDOFF_BUILD)/$(1)/final.def $(HANDOFF_BUILD)/$(1)/final.gds \
	    $(HANDOFF_PART_VIEWS)/pyu_part.lef $(foreach corner,slow typical fast,$(HANDOFF_PART_VIEWS)/pyu_part_$(corner).lib) \
	    $(HANDOFF_SIGNOFF_$(1))/report.json $(foreach net,VDD VSS,$(HANDOFF_SIGNOFF_$(1))/ir/$(net).voltage.csv); do \
	  test -s $$file || { echo "FAIL $(1): the input $$file is missing" >&2; exit 1; }; done
	@cmp -s $(HANDOFF_BUILD)/$(1)/layout/finish.def $(HANDOFF_BUILD)/$(1)/final.def \
	  || { echo "FAIL $(1): the finish database is not the layout of $(HANDOFF_BUILD)/$(1)/final.def" >&2; exit 1; }
endef

# LEVEL VIEWS
# The SDC and SDF are written with the constraints as sign-off reads them, and the Liberty
# model in a session of its own from the constraints without their driving cells.
define handoff_level
	$(call handoff_inputs,$(1))
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/$(1)
	cp $(HANDOFF_BUILD)/$(1)/final.gds $(HANDOFF_DIR)/$(1).gds
	$(if $(filter pyu_part,$(1)),cp $(HANDOFF_PART_VIEWS)/pyu_part.lef $(HANDOFF_DIR)/pyu_part.lef)
	$(call handoff_session,$(1),layout,layout,CORNER=SS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
	$(call handoff_session,$(1),constraints,constraints_$(mode)_$(corner),MODE=$(mode) CORNER=$(corner) SDC=constraints/$(1)_$(mode).sdc)
	$(call handoff_session,$(1),model,model_$(mode)_$(corner),MODE=$(mode) CORNER=$(corner) SDC=constraints/$(1)_$(mode).sdc)))
	@$(PYTHON) scripts/handoff_pins.py --level $(1) --pins $(HANDOFF_DIR)/$(1)_pins.csv --settings flow/settings/$(1).tcl \
	  --part-views $(HANDOFF_PART_VIEWS) > $(HANDOFF_DIR)/$(1)_pins.rpt; status=$$?; cat $(HANDOFF_DIR)/$(1)_pins.rpt; exit $$status
	$(PYTHON) scripts/handoff_ir.py functional --level $(1) --results $(HANDOFF_SIGNOFF_$(1)) \
	  --layout $(HANDOFF_BUILD)/$(1)/final.def --out $(HANDOFF_DIR)/$(1)_func_ir
endef

# SHIFT DROP
# The project's shift-mode drop check runs on the hand-off's database. Its verdict is its own
# target's to give, so a drop over the level's share is reported here and does not stop the
# hand-off, but a run that ends without its count of failures does. The top takes the
# partition's shift power from the partition's run.
handoff_shift_env = $(call shift_env,$(1),$(call handoff_database,$(1)),$(HANDOFF_WORK)/$(1)/shift_ir,$(2)) \
  PART_VIEWS=$(HANDOFF_PART_VIEWS) $(3)

define handoff_shift
	@mkdir -p $(HANDOFF_WORK)/$(1)/shift_ir
	-@$(call check_command,$(1),shift_ir,$(call handoff_shift_env,$(1),$(2),$(3))) > $(HANDOFF_WORK)/$(1)/shift_ir.log 2>&1
	@grep -h -E '^(PASS|FAIL|INFO|TRIAL) ' $(HANDOFF_WORK)/$(1)/shift_ir.log || true
	$(PYTHON) scripts/handoff_ir.py shift --level $(1) --results $(HANDOFF_WORK)/$(1)/shift_ir \
	  --log $(HANDOFF_WORK)/$(1)/shift_ir.log --out $(HANDOFF_DIR)/$(1)_shift_ir
endef

# PIN ORDER CASE
# An order in the settings that the placed pins do not follow must fail on that edge alone.
PIN_ORDER_CASE := tests/cases/pyu_part_pins_swapped.tcl

.PHONY: handoff-views handoff-pins-case
handoff-pins-case:
	@test -s $(HANDOFF_DIR)/pyu_part_pins.csv || { echo "no pin list in $(HANDOFF_DIR), run make handoff" >&2; exit 1; }
	@echo "bad input $(PIN_ORDER_CASE): expecting FAIL north"
	@if $(PYTHON) scripts/handoff_pins.py --level pyu_part --pins $(HANDOFF_DIR)/pyu_part_pins.csv \
	    --settings $(PIN_ORDER_CASE) > $(HANDOFF_WORK)/pins_case.log 2>&1; then \
	  echo "the pin order check passed a bad input" >&2; exit 1; fi
	@grep '^FAIL ' $(HANDOFF_WORK)/pins_case.log
	@test "$$(grep -c '^FAIL ' $(HANDOFF_WORK)/pins_case.log)" -eq 1 && grep -q '^FAIL north ' $(HANDOFF_WORK)/pins_case.log \
	  || { echo "expected FAIL north and no other" >&2; cat $(HANDOFF_WORK)/pins_case.log; exit 1; }

# VIEWS AND MANIFEST
handoff-views:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@date +%s > $(HANDOFF_WORK)/start
	$(call handoff_level,pyu_part)
	$(call handoff_level,pyu_top)
	$(call handoff_shift,pyu_part,,)
	$(call handoff_shift,pyu_top,$(TOP_SOURCES),SHIFT_SETTINGS=$(HANDOFF_WORK)/pyu_part/shift_ir/shift_power.tcl)
	$(MAKE) --no-print-directory handoff-pins-case
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --build $(HANDOFF_BUILD) --run "$(HANDOFF_RUN)" \
	  --signoff pyu_part=$(HANDOFF_SIGNOFF_pyu_part) --signoff pyu_top=$(HANDOFF_SIGNOFF_pyu_top) \
	  --shift-log pyu_part=$(HANDOFF_WORK)/pyu_part/shift_ir.log --shift-log pyu_top=$(HANDOFF_WORK)/pyu_top/shift_ir.log
	@echo "handoff: $$(($$(date +%s) - $$(cat $(HANDOFF_WORK)/start))) s, manifest $(HANDOFF_DIR)/manifest.csv"
