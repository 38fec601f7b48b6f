# ==============================================================================
# eco1_check.tcl
# The router's rule check over a region of a database, every net regular
# ==============================================================================

# Run by eco/eco1.tcl as: ECO_CHECK_DB=DB ECO_CHECK_BOX="X1 Y1 X2 Y2" (database
# units) ECO_CHECK_OUTPUT=REPORT openroad -exit eco/eco1_check.tcl, once on
# the released database and once on the ECO's, over the router's region.
# Every signal net is regular here, as in sign-off's routing check, so the
# check applies each rule between the rerouted and the held wires.

foreach name {ECO_CHECK_DB ECO_CHECK_BOX ECO_CHECK_OUTPUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
read_db $::env(ECO_CHECK_DB)
file delete $::env(ECO_CHECK_OUTPUT)
drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_OUTPUT)
if {![file exists $::env(ECO_CHECK_OUTPUT)]} {
    error "the rule check wrote no report"
}
puts "ECO check: [regexp -all -line {^violation type:} [exec cat $::env(ECO_CHECK_OUTPUT)]] markers"
