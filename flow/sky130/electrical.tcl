# Timing, slew and capacitance of a routed stage on its own extraction
# The flow stops here on any pin over its slew or capacitance limit, so that
# a database with one never reaches the sign-off.
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
load_stage $stage [list slow $::build/${stage}_slow.spef fast $::build/${stage}_fast.spef]

puts "Extracted: $stage"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -violators

set slew_over [sta::max_slew_violation_count]
set cap_over [sta::max_capacitance_violation_count]
puts "Electrical: $slew_over pins over slew, $cap_over over capacitance"
if {$slew_over || $cap_over} {
    error "$stage has $slew_over slew and $cap_over capacitance violations"
}
