# THREADS
# Runs repeat exactly only at a fixed thread count.
TOOL_THREADS := 4

# SYNTHESIS
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = gatesyn --run-record $(1) $(SYNTH_SCRIPT)
SYNTH_SUMMARY = @grep -h -E 'FLOW-04[0-2]' $(1) || true

# EQUIVALENCE
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)
EQUIVALENCE = tools/eqcheck.sh
EQUIV_WALL := 3600

# SIMULATION
SIM_VERSION := $(shell poppy --version 2>/dev/null | head -n 1)
SIMULATE = poppy sim --threads $(TOOL_THREADS)
SIM_REPORT_LINES := -e '^poppy: '
# Gate-level runs take the cells without their timing blocks, and the scan runs start every
# SRAM word at zero, because the simulator took 28 minutes with their contents unknown.
SIM_NETLIST_FLAGS := -nospecify
SIM_ZERO_START := --x-initial 0

# PLACE AND ROUTE
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)
PNR = laypnr -no_init -no_splash -exit -threads $(TOOL_THREADS)
PNR_RECORD = laypnr --run-record $(1) -no_init -no_splash -exit -threads $(TOOL_THREADS)

# LAYOUT HOOKS
# Router settings that OpenROAD's commands do not reach, sourced by the clock tree stage.
LAYOUT_HOOKS := tools/hooks/layout.tcl
# Mending of the markers that detailed routing leaves, sourced by the route stage.
ROUTE_HOOK := tools/hooks/route.tcl
# The ECO stage's repair of routed timing, with routing and extraction after each round.
ECO_HOOK := tools/hooks/eco.tcl
# Hold repair that pads only the ends that miss the margin, sourced by every repair of hold.
HOLD_HOOK := tools/hooks/hold.tcl
