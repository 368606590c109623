# ----------------------------------------------------------------
# scan_rules.tcl : which flip-flops become scan flops
# ----------------------------------------------------------------

# Synchronizer flip-flops stay plain: every level above the register
# itself is checked against the wrapper instance names.
proc is_synchronizer {name} {
    foreach level [lrange [split $name ./] 0 end-1] {
        if {[string match u_sync* $level] || [string match u_*reset* $level]} {
            return 1
        }
    }
    return 0
}

# DFFHQNxN has SDFHxN as its twin in the same flavour. Both store the
# inverse of D and drive it on QN, so the swap keeps the function.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQN(x[123])(_ASAP7_75t_(L|R|SL))$} $master_name -> drive suffix]} {
        return SDFH$drive$suffix
    }
    return ""
}

# Spare flip-flops have their clock, scan input and enable tied low, so
# a chain through one stops shifting. They stay off the chains by name.
proc scan_excluded {name} {
    if {![info exists ::env(SCAN_EXCLUDE)]} {
        return 0
    }
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
