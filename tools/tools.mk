# Tools of the flow and how each step calls them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: script, then top, output folder, constraints and sources
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# layout: one Tcl stage, logged beside its results
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
PNR_LOG = -log

# layout hooks: the steps that need the place-and-route tool's own commands
CLOCK_TREE_HOOK := tools/clock_tree.tcl
ROUTE_CHECK_HOOK := tools/route_checks.tcl
GDS_HOOK := tools/gds.tcl
ECO_HOOK := tools/eco.tcl
REPAIR_HOOK := tools/repair.tcl
LOOP_HOOK := tools/wiring_loops.tcl
export CLOCK_TREE_HOOK ROUTE_CHECK_HOOK GDS_HOOK ECO_HOOK REPAIR_HOOK LOOP_HOOK

# equivalence: level, netlist, synthesis stages, output folder, then the RTL
EQUIV_RUN = $(PYTHON) tools/equiv.py
