# Core clock period in ps, from CORE_PERIOD
# The make files set it for the layout, and each sign-off configuration's modes set it for their
# grade: 709 for the specification's and 666 for the 1.5 GHz grade. Shift mode reads it too,
# since the crossing bounds in common.sdc are one functional core period in both modes.
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    error "CORE_PERIOD is not set"
}
