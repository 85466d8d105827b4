# Under --no-guess the run ends with the router's own checks: before the clock tree and repair only these can hold
check_run {placement power_grid clocked}
source flow/$::env(STAGE).tcl
