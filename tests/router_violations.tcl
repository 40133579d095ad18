# Prints the router violation count of the report given, through the stages' own procedure
source [file join [file dirname [info script]] .. flow violations.tcl]
puts [router_violations [lindex $argv 0]]
