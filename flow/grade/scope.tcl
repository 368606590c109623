# ----------------------------------------------------------------
# scope.tcl : units that a grade step works on
# ----------------------------------------------------------------
proc in_scope {name scopes} {
    foreach scope $scopes {
        if {[string match $scope.* $name]} { return 1 }
    }
    return 0
}
