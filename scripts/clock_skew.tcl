# Clock arrival spread at every register of the flat hierarchy, and the root gates' enable slack

source scripts/flat_load.tcl
set limit $::env(SKEW_LIMIT_PS)

# Skew is a property of the built trees, so clocks are propagated at every stage. A placed
# hierarchy has no tree and shows the spread of its unbuffered clock nets.
set_propagated_clock [all_clocks]

# Root gate of a partition copy: the clock gate found by walking back from its clk pin through
# the top's clock buffers
proc root_gate {instance} {
    set pin [get_pins $instance/clk]
    for {set step 0} {$step < 64} {incr step} {
        set driver ""
        foreach net [get_nets -of_objects $pin] {
            foreach other [get_pins -of_objects $net] {
                if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
                    set driver $other
                }
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return [get_full_name $cell]
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return ""
        }
        set pin [lindex $inputs 0]
    }
    return ""
}

# A test case may change the tree here
if {[info exists ::env(SKEW_CASE)] && $::env(SKEW_CASE) ne ""} {
    puts "skew: applying test case $::env(SKEW_CASE)"
    source $::env(SKEW_CASE)
}

# Arrival of the active edge at each register, midway between its early and late arrival so that
# the derates cancel
set unclocked 0
set registers {}
set arrival_sum {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        incr unclocked
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6} {
        incr unclocked
        continue
    }
    set arrival [expr {($late + $early) / 2.0}]
    set name [get_full_name $pin]
    if {![info exists earliest($clock)] || $arrival < [lindex $earliest($clock) 0]} {
        set earliest($clock) [list $arrival $name]
    }
    if {![info exists latest($clock)] || $arrival > [lindex $latest($clock) 0]} {
        set latest($clock) [list $arrival $name]
    }
    set part [lindex [split $name /] 0]
    if {![dict exists $partition_copies $part]} {
        set part top
    }
    set key [list $clock $part]
    if {![dict exists $registers $key]} {
        dict set registers $key 0
        dict set arrival_sum $key 0.0
    }
    dict incr registers $key
    dict set arrival_sum $key [expr {[dict get $arrival_sum $key] + $arrival}]
}
if {$unclocked} {
    lappend flat_problems "skew: $unclocked register clock pins have no single clock with an arrival"
}

# Spread of each clock, with the mean arrival of each part of the hierarchy
foreach clock [lsort [array names latest]] {
    set spread [expr {[lindex $latest($clock) 0] - [lindex $earliest($clock) 0]}]
    puts "FIGURE clock_skew_${clock}_ps_$corner [format %.1f $spread]"
    puts "  earliest [format %.1f [lindex $earliest($clock) 0]] ps at [lindex $earliest($clock) 1]"
    puts "  latest [format %.1f [lindex $latest($clock) 0]] ps at [lindex $latest($clock) 1]"
    dict for {key count} $registers {
        lassign $key key_clock part
        if {$key_clock eq $clock} {
            set mean [expr {[dict get $arrival_sum $key] / $count}]
            puts "  $part: $count registers, mean arrival [format %.1f $mean] ps"
        }
    }
    if {$spread > $limit} {
        lappend flat_problems "skew: $clock spreads [format %.1f $spread] ps over its registers, limit $limit ps"
    }
}
if {![info exists latest(clk)]} {
    lappend flat_problems "skew: no register is clocked by clk"
}

# Root gates
set worst_setup ""
set worst_hold ""
dict for {instance level} $partition_copies {
    set gate [root_gate $instance]
    if {$gate eq ""} {
        lappend flat_problems "root gate: none found on the clock of $instance"
        continue
    }
    set setup [get_property [get_pins $gate/ENA] slack_max]
    set hold [get_property [get_pins $gate/ENA] slack_min]
    puts "  root gate of $instance: $gate, enable setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
    }
}
if {$worst_setup ne ""} {
    puts "FIGURE root_gate_enable_setup_ps_$corner [format %.1f $worst_setup]"
    puts "FIGURE root_gate_enable_hold_ps_$corner [format %.1f $worst_hold]"
    if {$worst_setup < 0 || $worst_hold < 0} {
        lappend flat_problems "root gate: enable slack [format %.1f $worst_setup] ps setup, [format %.1f $worst_hold] ps hold"
    }
}

# Verdict
foreach problem $flat_problems {
    puts "FAIL  $problem"
}
if {[llength $flat_problems]} {
    puts "clock skew $corner: FAIL"
    exit 1
}
puts "clock skew $corner: PASS"
