# Delay model of the flat timing check (checks/flat_timing.tcl) in laypnr. Its timer takes the inputs of a gate
# that carry one signal as switching together, which the sign-off timer does not: "one_by_one" times them as
# sign-off does, "together" as laypnr does by default.
proc ::timer_inputs {mode} {
    switch -- $mode {
        one_by_one { set_joint_inputs 0 }
        together { set_joint_inputs 1 }
        default { error "timer_inputs: one_by_one or together, not $mode" }
    }
}
