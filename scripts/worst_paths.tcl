# Worst setup endpoints of a layout at SS, one path each, as JSON for scripts/worst_paths.py
# DATABASE, OUT, COUNT and CORE_PERIOD come from the environment. Without SPEF the wires are
# estimated from placement, as the clock stage does.

set design_input $::env(DATABASE)
source flow/setup.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef -corner slow $::env(SPEF)
} else {
    estimate_parasitics -placement
}

report_checks -corner slow -path_delay max -group_path_count $::env(COUNT) -endpoint_path_count 1 \
    -sort_by_slack -fields {fanout} -format json > $::env(OUT)
