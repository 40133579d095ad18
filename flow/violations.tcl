# Router violation count from the report that detailed_route writes with -output_drc
# The router leaves an empty report when the layout is clean, so a missing report means the
# count is unknown and the stage stops.
proc router_violations {report} {
    if {![file exists $report]} {
        error "no router violation report at $report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    return [regexp -all -line {^violation type} $text]
}
