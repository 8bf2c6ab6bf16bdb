# CELL AND SHIFT DROP CHECKS
CHECKS_DIR := build/checks_phys
PART_CHECK_LAYOUT ?= build/pyu_part/layout/finish.odb
# An earlier database of the top can be tried before the top is routed. Name it with make -o as
# well, or make redoes its stage first.
TOP_CHECK_LAYOUT ?= build/pyu_top/layout/finish.odb

check_command = LEVEL=$(1) PLATFORM_DIR=$(LAYOUT_PLATFORM) PART_VIEWS=$(PART_VIEWS) THREADS=$(TOOL_THREADS) \
  $(3) $(PNR) scripts/$(2).tcl

# A run passes only when the tool exits 0 and the log ends with the script's count of failures.
define check_run
	@mkdir -p $(CHECKS_DIR)/$(1)
	@$(call check_command,$(1),$(2),$(3)) > $(CHECKS_DIR)/$(1)/$(2).log 2>&1; status=$$?; \
	  grep -h -E '^(PASS|FAIL|INFO|TRIAL) ' $(CHECKS_DIR)/$(1)/$(2).log; \
	  test $$status -eq 0 && tail -n 1 $(CHECKS_DIR)/$(1)/$(2).log | grep -qx '0 checks failed' \
	    || { echo "see $(CHECKS_DIR)/$(1)/$(2).log" >&2; exit 1; }
endef

# A bad input must fail its check on the rules that it breaks and on no other.
# Arguments: level, script, environment, input, rules.
define check_case
	@mkdir -p $(CHECKS_DIR)/cases/$(basename $(notdir $(4)))
	@echo "bad input $(4): expecting FAIL $(5)"
	@log=$(CHECKS_DIR)/cases/$(basename $(notdir $(4)))/$(2).log; \
	  if $(call check_command,$(1),$(2),$(3)) > $$log 2>&1; then echo "the check passed a bad input" >&2; exit 1; fi; \
	  grep -E '^FAIL ' $$log; \
	  failed=$$(sed -n 's/^FAIL  *\([^ ]*\) .*/\1/p' $$log | LC_ALL=C sort | tr '\n' ' '); \
	  test "$$failed" = "$(sort $(5)) " || { echo "expected FAIL $(5) and no other" >&2; tail -n 20 $$log; exit 1; }
endef

# SLVT SHARE AND HOLD BUFFER AREA
.PHONY: check-cells-part check-cells-top check-cells-cases

check-cells-part: $(PART_CHECK_LAYOUT)
	$(call check_run,pyu_part,check_cells,LAYOUT=$<)

check-cells-top: $(TOP_CHECK_LAYOUT)
	$(call check_run,pyu_top,check_cells,LAYOUT=$<)

SLVT_CASE := tests/cases/pyu_part_cells_slvt.def
HOLD_CASE := tests/cases/pyu_part_cells_hold.def
DATABASE_CASE := tests/cases/pyu_part_not_a_database.odb

check-cells-cases: $(SLVT_CASE) $(HOLD_CASE) $(DATABASE_CASE)
	$(call check_case,pyu_part,check_cells,LAYOUT=$(SLVT_CASE),$(SLVT_CASE),slvt_share)
	$(call check_case,pyu_part,check_cells,LAYOUT=$(HOLD_CASE),$(HOLD_CASE),hold_buffer_area)
	$(call check_case,pyu_part,check_cells,LAYOUT=$(DATABASE_CASE),$(DATABASE_CASE),database)

# SHIFT-MODE STATIC DROP
# Only a database of the finish stage is timed with its extraction. Any other gives a trial.
# Arguments: level, database, output folder, feed points.
shift_env = LAYOUT_DIR=$(patsubst %/,%,$(dir $(2))) CORNER=TT LAYOUT=$(2) SDC=constraints/$(1)_shift.sdc \
  $(if $(filter %/finish.odb,$(2)),SPEF=$(dir $(2))final.spef) $(if $(4),SOURCES=$(4)) OUT=$(3)

TOP_SOURCES := signoff/pyu_top.sources.toml

.PHONY: shift-ir-part shift-ir-top shift-ir-cases

shift-ir-part: $(PART_CHECK_LAYOUT)
	$(call check_run,pyu_part,shift_ir,$(call shift_env,pyu_part,$<,$(CHECKS_DIR)/pyu_part))

# The top takes each partition's shift power from the partition's run, whatever that run's
# verdict, which is shift-ir-part's to give.
PART_SHIFT_POWER := $(CHECKS_DIR)/pyu_part/shift_power.tcl

$(PART_SHIFT_POWER): $(PART_CHECK_LAYOUT) scripts/shift_ir.tcl constraints/pyu_part_shift.sdc flow/common.tcl
	@mkdir -p $(@D)
	@rm -f $@
	-@$(call check_command,pyu_part,shift_ir,$(call shift_env,pyu_part,$<,$(@D))) > $(@D)/shift_ir.log 2>&1
	@test -s $@ || { tail -n 20 $(@D)/shift_ir.log; exit 1; }

shift-ir-top: $(TOP_CHECK_LAYOUT) $(PART_SHIFT_POWER) $(TOP_SOURCES)
	$(call check_run,pyu_top,shift_ir,$(call shift_env,pyu_top,$<,$(CHECKS_DIR)/pyu_top,$(TOP_SOURCES)) \
	  SHIFT_SETTINGS=$(PART_SHIFT_POWER))

# The cases run after the partition's own check, whose drops must pass.
FAST_DATA_CASE := tests/cases/pyu_part_shift_fast_data.tcl
ONE_FEED_CASE := tests/cases/pyu_part_one_feed.sources.toml

shift-ir-cases: shift-ir-part $(FAST_DATA_CASE) $(ONE_FEED_CASE)
	$(call check_case,pyu_part,shift_ir,$(call shift_env,pyu_part,$(PART_CHECK_LAYOUT),$(CHECKS_DIR)/cases/$(basename $(notdir $(FAST_DATA_CASE)))) \
	  SHIFT_SETTINGS=$(FAST_DATA_CASE),$(FAST_DATA_CASE),drop_VDD drop_VSS)
	$(call check_case,pyu_part,shift_ir,$(call shift_env,pyu_part,$(PART_CHECK_LAYOUT),$(CHECKS_DIR)/cases/$(basename $(notdir $(ONE_FEED_CASE))),$(ONE_FEED_CASE)),$(ONE_FEED_CASE),drop_VDD drop_VSS)

# SPINE TRACKS
# A report, not a check: the routed top's wires across the spine, by layer and region.
.PHONY: spine-tracks
spine-tracks: build/pyu_top/final.def build/pyu_part/views/pyu_part.lef
	$(PYTHON) scripts/spine_tracks.py --def build/pyu_top/final.def --lef build/pyu_part/views/pyu_part.lef \
	  --plan build/pyu_part/layout/plan.tcl

# WIRE ESTIMATE FIT
# A report, not a check: the global route's wire estimates of both levels against their
# extraction, by layer and for clock and signal nets apart, a fit of the layer values over both
# levels, and each level estimated again with the fit (run K01). RC_FIT_BUILD names a build
# folder whose levels are routed, such as a run's copy; nothing is written into it.
RC_FIT_BUILD ?= build
RC_FIT_DIR ?= build/rc_fit
rc_fit_env = LEVEL=$(1) PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(RC_FIT_BUILD)/$(1)/layout \
  SDC=$($(1)_SDC) PART_VIEWS=$(RC_FIT_BUILD)/pyu_part/views THREADS=$(TOOL_THREADS) RC_FIT_DIR=$(RC_FIT_DIR)/$(1)
rc_fit_step = $(call rc_fit_env,$(1)) RC_FIT_STEP=$(2) $(3) $(PNR) scripts/rc_fit.tcl \
  > $(RC_FIT_DIR)/$(1)/$(2)$(4).log 2>&1 || { tail -n 20 $(RC_FIT_DIR)/$(1)/$(2)$(4).log; exit 1; }
rc_fit_levels = $(foreach level,pyu_top pyu_part,--level $(level) $(RC_FIT_DIR)/$(level) $(RC_FIT_BUILD)/$(level)/layout/final.spef)

.PHONY: rc-fit
rc-fit: scripts/rc_fit.tcl scripts/rc_fit.py flow/common.tcl
	@mkdir -p $(RC_FIT_DIR)/pyu_top $(RC_FIT_DIR)/pyu_part
	@for level in pyu_top pyu_part; do \
	  test -f $(RC_FIT_BUILD)/$$level/layout/global_route.odb -a -f $(RC_FIT_BUILD)/$$level/layout/final.spef \
	    || { echo "$(RC_FIT_BUILD)/$$level is not routed" >&2; exit 1; }; \
	done
	$(foreach level,pyu_top pyu_part,$(call rc_fit_step,$(level),extracted) ;)
	$(foreach level,pyu_top pyu_part,$(call rc_fit_step,$(level),units) ;)
	$(foreach level,pyu_top pyu_part,$(call rc_fit_step,$(level),estimate,RC_FIT_NAME=flow,_flow) ;)
	$(PYTHON) scripts/rc_fit.py $(rc_fit_levels) --platform $(LAYOUT_PLATFORM)/setRC.tcl \
	  --estimates flow --fit $(RC_FIT_DIR)/fit.tcl > $(RC_FIT_DIR)/fit.log
	$(foreach level,pyu_top pyu_part,$(call rc_fit_step,$(level),estimate,RC_FIT_NAME=fit RC_FIT_VALUES=$(RC_FIT_DIR)/fit.tcl,_fit) ;)
	$(PYTHON) scripts/rc_fit.py $(rc_fit_levels) --platform $(LAYOUT_PLATFORM)/setRC.tcl \
	  --estimates flow fit > $(RC_FIT_DIR)/report.txt
	@grep -E 'fit (clock|signal|shared)|set_wire_rc|estimate|extracted' $(RC_FIT_DIR)/report.txt
	@cat $(RC_FIT_DIR)/fit.tcl
