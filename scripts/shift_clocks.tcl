# Shift-mode clocking of one level: every register clocked, every gated scan link timed

set level $::env(SHIFT_LEVEL)
set netlist_dir $::env(FLAT_DIR)
set sdc $::env(SHIFT_SDC)
set platform $::env(PLATFORM_DIR)
set problems {}

# Slow libraries and the register file
foreach vt {RVT LVT SLVT} {
    foreach group {AO OA INVBUF SIMPLE SEQ} {
        set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
        if {![llength $files]} {
            error "no slow Liberty for $group $vt"
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# The top is read with the partitions' netlists, so that its constraints reach every register
set netlists [expr {$level eq "rov_top" ? {rov_slice rov_ticket rov_top} : [list $level]}]
foreach name $netlists {
    if {![file exists $netlist_dir/$name.v]} {
        error "$name has no netlist in $netlist_dir"
    }
    read_verilog $netlist_dir/$name.v
}
link_design -no_black_boxes $level

set ::env(ROV_MODE) shift
source $sdc
set_propagated_clock [all_clocks]

# Clock gates
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
puts "shift clocks $level: [llength $gates] clock gates, constraints [file tail $sdc]"
if {![llength $gates]} {
    lappend problems "no clock gate found"
}

# A clock pin is clocked when both edges of its clock arrive. Without the mend, the gates pass
# the falling edge alone.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}
proc clocked {pin} {
    expr {[finite [get_property $pin arrival_max_rise]] && [finite [get_property $pin arrival_max_fall]]}
}

# Every register's clock pin
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
    if {![clocked $pin]} {
        lappend unclocked [get_full_name $pin]
    }
}
puts "FIGURE shift_clock_pins_$level [llength $clock_pins]"
puts "FIGURE shift_unclocked_pins_$level [llength $unclocked]"
if {![llength $clock_pins]} {
    lappend problems "no register clock pin found"
}
if {[llength $unclocked]} {
    lappend problems "[llength $unclocked] register clock pins without a clock, such as [lrange $unclocked 0 4]"
}

# Registers behind a gate are those that lose their clock with the gates' arcs cut
set_disable_timing -from CLK -to GCLK $gates
set gated {}
foreach pin $clock_pins {
    if {![clocked $pin]} {
        dict set gated [get_full_name $pin] 1
    }
}
unset_disable_timing -from CLK -to GCLK $gates

# Hold on the scan input of every scan register behind a gate
set gated_registers 0
set gated_links 0
set untimed {}
foreach pin $clock_pins {
    if {![dict exists $gated [get_full_name $pin]]} {
        continue
    }
    incr gated_registers
    set scan_input [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/SI]
    if {$scan_input eq ""} {
        continue
    }
    incr gated_links
    if {![finite [get_property $scan_input slack_min]]} {
        lappend untimed [get_full_name $scan_input]
    }
}
puts "FIGURE shift_gated_registers_$level $gated_registers"
puts "FIGURE shift_gated_scan_inputs_$level $gated_links"
puts "FIGURE shift_untimed_gated_scan_inputs_$level [llength $untimed]"
if {$gated_registers == 0 || $gated_links == 0} {
    lappend problems "no scan register behind a clock gate"
}
if {[llength $untimed]} {
    lappend problems "[llength $untimed] scan inputs behind a clock gate without a hold check, such as [lrange $untimed 0 4]"
}

# Verdict
foreach problem $problems {
    puts "FAIL  $problem"
}
if {[llength $problems]} {
    puts "shift clocks $level: FAIL"
    exit 1
}
puts "shift clocks $level: PASS"
