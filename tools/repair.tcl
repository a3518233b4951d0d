# Repair settings of a level for the place-and-route tool, sourced by every layout session
# Its default price of area stopped setup repair at the top with most of the room unused (RSZ-9933), so a
# level can set a higher price of period and a higher effort in its settings.
if {[info exists repair_area_per_period]} {
    set_opt_config -area_per_period $repair_area_per_period
}
if {[info exists repair_effort]} {
    set_effort $repair_effort
}
