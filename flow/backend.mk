# CLOCK TREE, ROUTING, ECO AND FINISH
# Each stage reads the database of the stage before, as in flow/flow.mk. The finish stage
# writes the level's final database, DEF, netlist and GDS beside its synthesis netlist.
BACKEND_INPUTS := flow/backend.tcl $(LAYOUT_HOOKS) $(HOLD_HOOK)
export LAYOUT_HOOKS ECO_HOOK ROUTE_HOOK HOLD_HOOK

pyu_part_GDS_INPUTS := $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
pyu_top_GDS_INPUTS := $(pyu_part_GDS_INPUTS) build/pyu_part/final.gds

define backend_level
$(call layout_stage,$(1),cts,build/$(1)/layout/place.odb $(BACKEND_INPUTS))
$(call layout_stage,$(1),route,build/$(1)/layout/cts.odb $(BACKEND_INPUTS) $(ROUTE_HOOK))
$(call layout_stage,$(1),eco,build/$(1)/layout/route.odb $(BACKEND_INPUTS) $(ECO_HOOK))
$(call layout_stage,$(1),finish,build/$(1)/layout/eco.odb $(BACKEND_INPUTS) flow/stream.py $($(1)_GDS_INPUTS))

build/$(1)/final.def build/$(1)/final.v build/$(1)/final.gds &: build/$(1)/layout/finish.odb
	@test -s build/$(1)/layout/final.gds || { echo "the finish stage wrote no GDS" >&2; exit 1; }
	cp build/$(1)/layout/final.def build/$(1)/final.def
	cp build/$(1)/layout/final.v build/$(1)/final.v
	cp build/$(1)/layout/final.gds build/$(1)/final.gds
endef

$(eval $(call backend_level,pyu_part))
$(eval $(call backend_level,pyu_top))

.PHONY: cts-part cts-top route-part route-top eco-part eco-top final-part final-top

cts-part: build/pyu_part/layout/cts.odb
cts-top: build/pyu_top/layout/cts.odb
route-part: build/pyu_part/layout/route.odb
route-top: build/pyu_top/layout/route.odb
eco-part: build/pyu_part/layout/eco.odb
eco-top: build/pyu_top/layout/eco.odb
final-part: build/pyu_part/final.def build/pyu_part/final.v build/pyu_part/final.gds
final-top: build/pyu_top/final.def build/pyu_top/final.v build/pyu_top/final.gds

# PARTITION VIEWS
# The top is laid out against views of the finished partition. The prerequisite is added here
# because flow/flow.mk names its source when it is read.
ABSTRACT_SOURCE := finish
$(PART_VIEWS)/abstract.stamp: build/pyu_part/layout/finish.odb

# PICTURES
build/%/final.png: build/%/final.def flow/picture.tcl flow/settings/%.tcl
	@test -n "$(DRAW)" || { echo "tools/tools.mk names no DRAW runner for pictures" >&2; exit 1; }
	LEVEL=$* PLATFORM_DIR=$(LAYOUT_PLATFORM) PART_VIEWS=$(PART_VIEWS) DEF=build/$*/final.def \
	  PICTURE=$@ $(DRAW) flow/picture.tcl > build/$*/layout/final_picture.log 2>&1 \
	  || { tail -n 30 build/$*/layout/final_picture.log; exit 1; }

# The top's clock picture shows the clock nets' wires over the cells: the trunk along the spine,
# the taps and the trees below them.
build/pyu_top/clock.png: build/pyu_top/final.def flow/picture.tcl flow/settings/pyu_top.tcl
	@test -n "$(DRAW)" || { echo "tools/tools.mk names no DRAW runner for pictures" >&2; exit 1; }
	LEVEL=pyu_top PLATFORM_DIR=$(LAYOUT_PLATFORM) PART_VIEWS=$(PART_VIEWS) DEF=build/pyu_top/final.def \
	  STAGE=clock PICTURE=$@ $(DRAW) flow/picture.tcl > build/pyu_top/layout/clock_picture.log 2>&1 \
	  || { tail -n 30 build/pyu_top/layout/clock_picture.log; exit 1; }

.PHONY: final-pictures final-doc-pictures
final-pictures: build/pyu_part/final.png build/pyu_top/final.png build/pyu_top/clock.png

# The README and the run records show the routed layouts at a small size.
final-doc-pictures: final-pictures
	mkdir -p doc/images
	convert build/pyu_top/final.png -resize 560x doc/images/pyu_top_layout.png
	convert build/pyu_part/final.png -resize 200x doc/images/pyu_part_layout.png
	convert build/pyu_top/clock.png -resize 700x doc/images/pyu_top_clock.png

# CONTINUOUS INTEGRATION
# Both levels are taken through routing and the ECO to their final netlists, which the
# equivalence step proves, and their final slack is held to the pending list.
CI_FLOW_TARGETS += final-part final-top check-slack-cases check-slack-part check-slack-top
CI_TOP_NETLIST := build/pyu_top/final.v

# FINAL SLACK
# The finish stage's report must show no negative slack at either corner unless signoff/pending
# lists the level's flow slack (LEVEL_flow_slack). The flow's extraction can read a few ps below the
# sign-off's, whose slack item has its own row. A report without its eight slack lines fails.
SLACK_PENDING ?= signoff/pending

define check_slack
	@report=$(2); test -s $$report || { echo "FAIL $(1): no stage report $$report"; exit 1; }; \
	lines=$$(grep -c -E '^(setup|hold)_(wns|tns)_ps_(SS|FF) -?[0-9.]+$$' $$report); \
	test "$$lines" -eq 8 || { echo "FAIL $(1): $$lines of 8 slack lines read in $$report"; exit 1; }; \
	misses=$$(awk '$$1 ~ /_wns_ps_/ && $$2 < 0 {printf "%s %s ps ", $$1, $$2}' $$report); \
	if [ -n "$$misses" ] && ! grep -q '^$(1)_flow_slack ' $(SLACK_PENDING); then \
	  echo "FAIL $(1): $$misses not listed in $(SLACK_PENDING)"; exit 1; fi; \
	echo "PASS $(1): $${misses:-no negative slack} in $$report"
endef

.PHONY: check-slack-part check-slack-top check-slack-cases

check-slack-part: build/pyu_part/final.def
	$(call check_slack,pyu_part,build/pyu_part/layout/finish.rpt)

check-slack-top: build/pyu_top/final.def
	$(call check_slack,pyu_top,build/pyu_top/layout/finish.rpt)

# A report with a negative setup slack at a level that the pending list does not name must fail.
check-slack-cases:
	@if $(MAKE) --no-print-directory check-slack-bad > build/slack_case.log 2>&1; then \
	  echo "the slack check passed a bad input" >&2; exit 1; fi
	@grep -q '^FAIL pyu_case: setup_wns_ps_SS -12.5 ps' build/slack_case.log || { cat build/slack_case.log; exit 1; }
	@echo "bad input tests/cases/finish_negative.rpt: FAIL as expected"

.PHONY: check-slack-bad
check-slack-bad:
	$(call check_slack,pyu_case,tests/cases/finish_negative.rpt)
