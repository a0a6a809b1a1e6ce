# Flat timing of the hierarchy at one corner in one mode: slack, worst path of each group, constraints

source scripts/flat_load.tcl
set mode [rov_setting ROV_MODE func]
set tag ${mode}_$corner

# Worst and total slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts "FIGURE flat_setup_wns_ps_$tag [format %.1f $setup_wns]"
puts "FIGURE flat_setup_tns_ps_$tag [format %.1f $setup_tns]"
puts "FIGURE flat_hold_wns_ps_$tag [format %.1f $hold_wns]"
puts "FIGURE flat_hold_tns_ps_$tag [format %.1f $hold_tns]"
if {$setup_wns < 0} {
    lappend flat_problems "setup: worst slack [format %.1f $setup_wns] ps"
}
if {$hold_wns < 0} {
    lappend flat_problems "hold: worst slack [format %.1f $hold_wns] ps"
}

# Worst path of each group, setup and hold
foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach group [sta::path_group_names] {
        set path_end [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
        if {$path_end eq ""} {
            continue
        }
        set slack [get_property $path_end slack]
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set label [string map {" " _} $group]
        puts "FIGURE flat_${check}_${label}_ps_$tag [format %.1f $slack]"
        puts "  worst $check path of $group ends at $endpoint"
    }
    report_checks -path_delay $delay -group_path_count 1 -format full_clock -digits 1
}

# Constraints: no endpoint left untimed, no loop, no register without a clock. The reset inputs
# have no input delay, since set_max_delay bounds them from the pin.
set setup_report [capture {
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock]
}]
puts $setup_report
if {!$clean} {
    lappend flat_problems "constraints: check_setup reports [lindex [split [string trim $setup_report] "\n"] 0]"
}
regexp {There are (\d+) unconstrained endpoints} $setup_report -> unconstrained
if {![info exists unconstrained]} {
    set unconstrained 0
}
puts "FIGURE flat_unconstrained_endpoints_$tag $unconstrained"

# Verdict
foreach problem $flat_problems {
    puts "FAIL  $problem"
}
if {[llength $flat_problems]} {
    puts "flat timing $tag: FAIL"
    exit 1
}
puts "flat timing $tag: PASS"
