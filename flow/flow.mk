# LAYOUT
# Every stage reads the database that the stage before it saved, so a change restarts the flow
# at the first stage that it touches. Stamps hold the hash of a stage's inputs and settings.
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
PART_VIEWS := build/pyu_part/views
ABSTRACT_SOURCE ?= place

pyu_part_NETLIST := build/pyu_part/synth.v
pyu_part_SDC := constraints/pyu_part_func.sdc
pyu_part_INPUTS :=
pyu_top_NETLIST := build/pyu_top/synth.v
pyu_top_SDC := constraints/pyu_top_func.sdc
pyu_top_INPUTS := $(PART_VIEWS)/pyu_part.lef $(PART_VIEWS)/pyu_part_balance.lib

# INPUTS OF EVERY STAGE
# Each level's SDC sources the sign-off's procs for its port references.
SDC_PROCS := /opt/signoff/sdc.tcl
# Every stage reads the level's constraints again (load_stage), and every stage of the top also
# reads the partition's views (flow/settings/pyu_top.tcl) and its plan (flow/pdn.tcl and
# flow/scan_stitch.tcl), so each stamp names them, not the first stage's alone. In run L02 an
# SDC change redid the partition's floorplan, which came out the same, and the stages after it
# were kept, placed against the old constraints.
pyu_part_READS := $(pyu_part_SDC) $(SDC_PROCS)
pyu_top_READS := $(pyu_top_SDC) $(SDC_PROCS) $(pyu_top_INPUTS) $(PART_VIEWS)/pyu_part_fast.lib \
  build/pyu_part/layout/plan.tcl

layout_env = LEVEL=$(1) PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=build/$(1)/layout \
  NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) PART_VIEWS=$(PART_VIEWS) THREADS=$(TOOL_THREADS)

define layout_run
	@mkdir -p build/$(1)/layout
	$(call layout_env,$(1)) $(PNR) flow/$(2).tcl > build/$(1)/layout/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/layout/$(2).log; exit 1; }
	@grep -h -E '^(Standard cells|Outline|Straps|Spine|Pins|Scan|Die|Regions|Bumps)' build/$(1)/layout/$(2).log || true
endef

# STAGES
# A stage depends on its own script, the shared script, the level's settings, the inputs that
# every stage reads and the database of the stage before. The first stage takes the netlist
# instead of a database.
define layout_stage
build/$(1)/layout/$(2).stamp: flow/$(2).tcl flow/common.tcl flow/settings/$(1).tcl $($(1)_READS) $(3) tools/tools.mk FORCE
	$$(call stamp,$(1) $(2) $$(PNR_VERSION) $$(TOOL_THREADS))

build/$(1)/layout/$(2).odb: build/$(1)/layout/$(2).stamp
	$$(call layout_run,$(1),$(2))
endef

define layout_level
$(call layout_stage,$(1),floorplan,$($(1)_NETLIST) $($(1)_SDC) $($(1)_INPUTS))
$(call layout_stage,$(1),scan_swap,build/$(1)/layout/floorplan.odb)
$(call layout_stage,$(1),pdn,build/$(1)/layout/scan_swap.odb)
$(call layout_stage,$(1),scan_stitch,build/$(1)/layout/pdn.odb)
$(call layout_stage,$(1),place,build/$(1)/layout/scan_stitch.odb)
endef

$(eval $(call layout_level,pyu_part))
$(eval $(call layout_level,pyu_top))

# The partition's plan is written by its floorplan stage beside the database.
build/pyu_part/layout/plan.tcl: build/pyu_part/layout/floorplan.odb ;

# VIEWS
# The timing views are written one corner a session, because a session with several corners
# loaded gives every view the slow corner's clock to output.
$(PART_VIEWS)/abstract.stamp: flow/abstract.tcl flow/common.tcl flow/settings/pyu_part.tcl $(pyu_part_READS) \
    build/pyu_part/layout/$(ABSTRACT_SOURCE).odb tools/tools.mk FORCE
	$(call stamp,pyu_part abstract $(ABSTRACT_SOURCE) $(PNR_VERSION))

$(PART_VIEWS)/pyu_part.lef $(PART_VIEWS)/pyu_part_slow.lib $(PART_VIEWS)/pyu_part_typical.lib \
    $(PART_VIEWS)/pyu_part_fast.lib $(PART_VIEWS)/pyu_part_balance.lib &: $(PART_VIEWS)/abstract.stamp
	@mkdir -p $(PART_VIEWS)
	set -e; for corner in SS TT FF; do \
	  $(call layout_env,pyu_part) CORNER=$$corner VIEWS_DIR=$(PART_VIEWS) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	    $(PNR) flow/abstract.tcl > $(PART_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -n 30 $(PART_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

# PICTURES
build/%/layout.png: build/%/layout/place.odb flow/picture.tcl flow/settings/%.tcl
	@test -n "$(DRAW)" || { echo "tools/tools.mk names no DRAW runner for pictures" >&2; exit 1; }
	LEVEL=$* PLATFORM_DIR=$(LAYOUT_PLATFORM) PART_VIEWS=$(PART_VIEWS) DEF=build/$*/layout/place.def \
	  PICTURE=$@ $(DRAW) flow/picture.tcl > build/$*/layout/picture.log 2>&1 \
	  || { tail -n 30 build/$*/layout/picture.log; exit 1; }

# FLOORPLAN CHECKS
define check_floorplan
	LEVEL=$(1) PLATFORM_DIR=$(LAYOUT_PLATFORM) PART_VIEWS=$(PART_VIEWS) DEF=$(2) $(3) \
	  $(PNR) scripts/check_floorplan.tcl
endef

# Each bad input must fail the check on the rule that it breaks.
define check_floorplan_case
	@echo "bad input $(2): expecting FAIL $(4)"
	@if $(call check_floorplan,$(1),$(2),$(3)) > build/$(1)/layout/case.log 2>&1; then \
	  echo "the check passed a bad input" >&2; exit 1; fi
	@grep -E '^FAIL +$(4) ' build/$(1)/layout/case.log || { tail -n 20 build/$(1)/layout/case.log; exit 1; }
endef

.PHONY: layout-part layout-top views-part pictures check-floorplan-part check-floorplan-top \
  check-floorplan-cases early-part early-top

layout-part: build/pyu_part/layout/place.odb
layout-top: build/pyu_top/layout/place.odb
views-part: $(PART_VIEWS)/pyu_part.lef
pictures: build/pyu_part/layout.png build/pyu_top/layout.png

check-floorplan-part: build/pyu_part/layout/place.odb
	$(call check_floorplan,pyu_part,build/pyu_part/layout/place.def)

check-floorplan-top: build/pyu_top/layout/place.odb
	$(call check_floorplan,pyu_top,build/pyu_top/layout/place.def)

check-floorplan-cases: build/pyu_part/layout/place.odb
	$(call check_floorplan_case,pyu_part,tests/cases/pyu_part_sram_turned.def,,macro_orientation)
	$(call check_floorplan_case,pyu_part,tests/cases/pyu_part_corridor_wire.def,,corridor)
	$(call check_floorplan_case,pyu_part,build/pyu_part/layout/place.def,SETTINGS=tests/cases/pyu_part_layer_m7.tcl,routing_layers)

early-part: build/pyu_part/layout/place.odb build/views/fakeram_256x64.lib
	$(SIGNOFF) run signoff/pyu_part.toml --early build/pyu_part/layout/place.def

early-top: build/pyu_top/layout/place.odb build/views/fakeram_256x64.lib build/pyu_part/views/pyu_part.lef
	$(SIGNOFF) run signoff/pyu_top.toml --early build/pyu_top/layout/place.def

CI_FLOW_TARGETS += layout-part check-floorplan-part check-floorplan-cases early-part \
  layout-top check-floorplan-top early-top

# BUMP SOURCES
# Sign-off feeds the top's grid at the bump points that the power grid stage found.
.PHONY: bump-sources
bump-sources: build/pyu_top/layout/pdn.odb
	cp build/pyu_top/layout/power_sources.toml signoff/pyu_top.sources.toml

# DOCUMENT PICTURES
# The README and the run records show the placed layouts at a small size.
.PHONY: doc-pictures
doc-pictures: build/pyu_part/layout.png build/pyu_top/layout.png
	mkdir -p doc/images
	convert build/pyu_top/layout.png -resize 560x doc/images/pyu_top_layout.png
	convert build/pyu_part/layout.png -resize 200x doc/images/pyu_part_layout.png
