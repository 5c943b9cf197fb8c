# Commands and options of the team's four tools

TOOLS := $(dir $(lastword $(MAKEFILE_LIST)))

# The four tools' commands, which the build checks for before it starts
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck
THREADS ?= 8

# Synthesis
SYNTH = gatesyn --run-record $(@D)/synth.run.json $(TOOLS)synth.tcl

# Place and route, one stage script a call, in OpenROAD's commands. A stage
# stops at anything dropped or guessed, a name that matches nothing in the
# constraints among them, and ends by the checks named for it below.
PNR = PNR_ALLOW="$(PNR_ALLOW)" laypnr --no-guess --run-record $(basename $@).run.json -exit -no_splash -threads $(THREADS) $(TOOLS)pnr_stage.tcl
PNR_CHECKS_floorplan =
PNR_CHECKS_scan =
PNR_CHECKS_grid = power_grid
PNR_CHECKS_global = clocked timed
PNR_CHECKS_stitch = clocked timed
PNR_CHECKS_spares = placement clocked timed
PNR_CHECKS_detail = placement power_grid clocked timed
PNR_CHECKS_cts = placement clocked timed
PNR_CHECKS_groute = placement clocked timed
PNR_CHECKS_route = placement power_grid routed route_violations antennas clocked timed
PNR_CHECKS_abstract =
# The capture-mode stages leave the lanes' rst_n pins untimed, since the
# lanes' views check them only in the layout's mode; the stages after them
# check every endpoint in that mode.
PNR_CHECKS_capture = placement clocked
PNR_CHECKS_test = placement power_grid routed route_violations antennas clocked

# Messages that may pass. The router's end-of-run timing checks name no
# corner, which a two-corner stage would turn into a stop (STA-1556). The
# lane's scan outputs have no timing arcs until the chains are stitched, so
# its timing views leave them without a timing group (STA-9716). The
# detailed router names the technology LEF's rules that none of its steps
# holds (DRT-9890): preferred via enclosure, metal density and current
# density, which the kit's DRC deck and the drop analysis judge instead.
PNR_ALLOW = STA-1556 STA-9716 DRT-9890

# Equivalence of a netlist against the RTL
EQUIV = $(TOOLS)equiv.sh

# Simulation
SIMULATE = poppy sim --threads 2 --build-threads 2

# The bench stops at its first error, an assertion in the RTL among them, so
# that no log of a failed run ends in its pass line.
SIMULATE_BENCH = $(SIMULATE) --stop-after-errors 1

# Netlists run from unknown with the kit's cell models and without their
# timing checks, since the netlist checks run without delays.
SIMULATE_NETLIST = $(SIMULATE) -nospecify

# The simulator's option that writes every signal of the design to a VCD
# file, which the drop analysis reads as activity
SIMULATE_DUMP = -vcd

# The top's own timing views for chip integration. The only exceptions that
# they leave out are the crossings between clk and reg_clk, which bind paths
# inside the block and none through its ports (LPN-0006).
build/flow/$(TOP)/views/%: PNR_ALLOW += LPN-0006

# The capture-mode ECO holds scan_en low by case analysis, which the lanes'
# timing views can't carry to the gates inside them (STA-3793). The lanes'
# own sign-off times them in capture mode.
build/flow/%/7_capture.odb: PNR_ALLOW += STA-3793
build/flow/%/10_test.odb: PNR_ALLOW += STA-3793
build/flow/%/11_capture_ends.txt: PNR_ALLOW += STA-3793

# Netlists with the routed delays of one corner. The SRAM models are timed by
# their own specify blocks, which carry the SDF's conditioned checks, instead
# of at their pins. Wires into the design's output pins act, negative check
# limits keep their values, and every violation goes to a report without
# turning a flop unknown, so that tools/timing_checks.py judges them all.
SIMULATE_SDF = $(SIMULATE) -sdf_macro none -sdf_port_wires -neg_tchk
sdf_annotate = -sdf $(1):$(2)=$(3) -tchk_report $(4)
simulate_define = -D $(1)

# Corner of each SDF triple: the slow corner's maximum, the fast corner's
# minimum, and the typical corner's maximum as at slow
SDF_TRIPLE_slow = max
SDF_TRIPLE_fast = min
SDF_TRIPLE_typical = max

# The locked bench's workload on the routed netlists, for the lane's power.
# Its own SRAM models have no specify block, so they are timed at their pins
# as shells: read paths and wires apply, and the judge lets their conditioned
# checks go unapplied (--shell-macro). The activity of one instance is
# written as SAIF by net over the whole run.
SIMULATE_SDF_SHELLS = $(SIMULATE) -sdf_port_wires -neg_tchk
simulate_activity = --activity $(1) --activity-scope $(2)

# Judge of a run's annotation summary and violation report
SDF_TIMING_CHECKS = python3 $(TOOLS)timing_checks.py
