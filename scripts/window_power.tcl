# Power of one activity window on the flat hierarchy

source scripts/flat_load.tcl

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
report_power -format json -digits 9 > $::env(POWER_JSON)
foreach problem $flat_problems {
    puts "FAIL  $problem"
}
if {[llength $flat_problems]} {
    exit 1
}
