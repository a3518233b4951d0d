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
