# Checks of the routed design for flow/final.tcl: the router's rules afresh, and opens by metal alone
detailed_route -check_only -output_drc $out/final_drc.rpt
set wiring [check_wiring]
