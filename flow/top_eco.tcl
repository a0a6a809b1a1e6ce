# Timing ECO on the routed top, timed on its extracted wires: stronger root gates with the
# clock arrival at each partition's pin kept, then slew, setup and hold repair against the
# partitions' final views, and an incremental global and detailed route of the nets that
# changed. Unchanged cells keep their place and their wires. Loading and routing are the
# steps that every level's ECO shares (flow/eco_common.tcl, whose head lists the settings
# that it reads); the partitions' ECO is flow/eco.tcl.
#
# ECO_ROOT_GATE  clock gate cell for the root gates
# ECO_CLOCK_SLEW, ECO_CLOCK_BUFFER  clock-pin slew at the slow corner (ps) above which
#                a pin gets a buffer of this cell beside it
# ECO_SLEW_TARGET data slew on the extracted wires (ps) above which a net is mended
# ECO_SLEW_SEGMENT, ECO_SLEW_REPEATER  the longest wire (um) to one load left without a
#                repeater, and the repeater's cell
# ECO_SLEW_MAX_DRIVE  the strongest drive to which a net's driver is swapped

source [file join [file dirname [info script]] eco_common.tcl]
# The top's detailed route resumes from an attempt that ended with violations
source [file join [file dirname [info script]] eco_route_resume.tcl]

# Route of the changed nets
# The nets whose wires the edits destroyed are routed on guides from a full global route of
# the whole top with no wire in place, and every other net keeps its wire
# (flow/top_full_route.tcl); the routed database's detours over 2.5 times a net's pins'
# span are listed in 5_2_eco_detours.txt and counted in the log.
source [file join [file dirname [info script]] top_full_route.tcl]
rename eco_detailed_route eco_detailed_route_resumed
proc eco_detailed_route {block route_args} {
  top_guides_for_unwired $block eco $::env(REPORTS_DIR)/congestion_eco_full.rpt
  set retries [eco_detailed_route_resumed $block $route_args]
  top_detour_report $::env(ECO_OUTPUT) $::env(RESULTS_DIR)/5_2_eco_detours.txt 2.5
  return $retries
}

# Extracted wires
# Placement estimates missed what sign-off reads on the extracted wires (leaf clock nets
# with 6.7 kohm on lower metals among them), so the routed wires are extracted and read at
# both corners (ASAP7 has one rule set) before any edit. With the estimator's source set to
# placement, each net that an edit changes is estimated again and every other net keeps its
# extracted wire. estimate_parasitics -placement would estimate every net again, so it is
# not called from here on.
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_eco_routed.spef
exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] top_extract.tcl] >@ stdout 2>@ stderr
# A net whose pins an edit changed or moved keeps its old wire in the extraction until
# it is estimated
proc estimate_changed {block before_nets} {
  set nets [dict create]
  foreach net [get_nets *] {
    dict set nets [[sta::sta_to_db_net $net] getName] $net
  }
  set estimated 0
  dict for {name pins} [net_signatures $block] {
    if {(![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins)
        && [dict exists $nets $name]} {
      est::estimate_parasitic_net [dict get $nets $name]
      incr estimated
    }
  }
  return $estimated
}

proc electrical_report {label} {
  utl::info FLW 977 [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc refresh_parasitics {block before_nets} {
  set estimated [estimate_changed $block $before_nets]
  sta::worst_slack_cmd max
  return $estimated
}

# A cell swapped or moved outside the resizer leaves the estimator inconsistent, and the
# next insert_buffer or repair stops on EST-0104. Estimating every net settles it, and the
# extraction is then read again.
proc read_extracted {block before_nets} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  est::set_parasitics_src placement
  return [refresh_parasitics $block $before_nets]
}

read_extracted $block $before_nets
eco_report "extracted"
electrical_report "extracted"

# Root gates: each becomes ECO_ROOT_GATE, since the synthesized ICGx1 drives its
# partition's clock pin (about 14 fF) with a slow slew
source [file join [file dirname [info script]] top_clock_procs.tcl]
set strong [[ord::get_db] findMaster $::env(ECO_ROOT_GATE)]
set partition_arrival [dict create]
sta::worst_slack_cmd max
foreach pair [root_gates] {
  lassign $pair partition gate
  set pin [get_pins [$partition getName]/clk]
  dict set partition_arrival [$partition getName] [list [clock_arrival $pin max slow] [get_property $pin slew_max]]
  $gate swapMaster $strong
}
read_extracted $block $before_nets

# Clock pins still slower than ECO_CLOCK_SLEW ps at the slow corner, where a long leaf
# wire reaches them: the pins of one net over the limit get a buffer at their middle
proc clock_pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set slow_pins [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins */clk]] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $::env(ECO_CLOCK_SLEW)} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set leaf_buffers 0
dict for {net_name pins} $slow_pins {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [clock_pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  if {[llength $pins] > 1} {
    insert_buffer -net $net_name -load_pins $pins -buffer_cell $::env(ECO_CLOCK_BUFFER) \
      -location [list $x $y] -buffer_name eco_leaf_buf -net_name eco_leaf_net
  } else {
    insert_buffer -load_pins $pins -buffer_cell $::env(ECO_CLOCK_BUFFER) \
      -location [list $x $y] -buffer_name eco_leaf_buf -net_name eco_leaf_net
  }
  incr leaf_buffers
}
foreach net [$block getNets] {
  if {[string match eco_leaf_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}
utl::info FLW 998 "$leaf_buffers clock nets got a buffer beside their pins over [expr {$::env(ECO_CLOCK_SLEW)}] ps"
refresh_parasitics $block $before_nets

# The top's own gates, balanced again on the extracted wires
balance_gate_groups 10 {refresh_parasitics $::block $::before_nets}

# aclk to clk
# The tree stage brought aclk's registers to clk's mean on estimated wires, and they read
# 70 to 120 ps early once extracted (top_route_2), which the status read path paid for
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set aclk_loads {}
foreach iterm [[$block findNet aclk] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend aclk_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set port_box [[$block findBTerm aclk] getBBox]
set aclk_location [list [expr {[$port_box xMin] / 1000.0 - 3}] [expr {[$port_box yMin] / 1000.0}]]
set probe [lindex $aclk_loads 0]
set targets {}
set shifts {}
foreach corner {slow fast} {
  set shift [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival aclk $corner]}]
  lappend shifts $shift
  lappend targets [expr {[clock_arrival $probe max $corner aclk] + $shift}]
}
set refresh {refresh_parasitics $::block $::before_nets}
# A delay stage's step is read off clk's chains, since aclk has no chain of its own: read
# off aclk, no step was found, and a shift under 100 ps then added no stage, which left
# aclk's registers 54.8 ps early at SS and 28.9 ps at FF on top_route_4's extracted wires
if {![info exists ::clock_delay_steps]} {
  chain_steps clk
}
set aclk_stages [delay_clock_to $aclk_loads $probe $targets $aclk_location $refresh aclk aclk_delay]
utl::info FLW 973 [format "aclk: %s delay stages for %.1f and %.1f ps, registers' mean now %.1f ps against clk's %.1f ps at the slow corner" \
  $aclk_stages {*}$shifts [mean_clock_arrival aclk slow] [mean_clock_arrival clk slow]]

# Each partition's registers are brought to the top's own: the clock at the partition's
# pin plus the middle of its view's earliest and latest clock tree paths, at both
# corners, against the top registers' mean late arrival. The middle stands for the
# partition registers' mean arrival, from which its port budgets count (the tree stage
# balanced the latest path, which left the ticket unit's registers about 100 ps early).
# Delay stages ahead of the root gate are added, or the tree stage's removed where the
# partition is late at both corners.
# The delay stage that drives a root gate's clock pin directly, or nothing
proc delay_ahead {gate} {
  set net [[$gate findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in $::clock_delay_cells
          && [regexp {^(clock|root)_delay} [$driver getName]]} {
        return $driver
      }
    }
  }
  return ""
}

foreach corner {slow fast} {
  set registers($corner) [register_arrival $corner]
}
foreach pair [root_gates] {
  lassign $pair partition gate
  set pin [get_pins [$partition getName]/clk]
  lassign [dict get $partition_arrival [$partition getName]] before slew_before
  set master [[$partition getMaster] getName]
  set wanted {}
  set late 1
  foreach corner {slow fast} {
    set insertion($corner) [expr {([view_clock_tree_path $master $corner max] + [view_clock_tree_path $master $corner min]) / 2.0}]
    lappend wanted [expr {$registers($corner) - $insertion($corner)}]
    if {[clock_arrival $pin max $corner] < [lindex $wanted end] + 10} {
      set late 0
    }
  }
  set box [$gate getBBox]
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  set added [delay_clock_to [get_pins [$gate getName]/CLK] $pin $wanted $location $refresh clk root_delay]
  set removed 0
  while {$late && $removed < 16} {
    set driver [delay_ahead $gate]
    if {$driver eq ""} {
      break
    }
    remove_buffers [list [$driver getName]]
    incr removed
    lassign [clock_arrivals $pin clk $refresh] slow fast
    if {$slow < [lindex $wanted 0] + 10 || $fast < [lindex $wanted 1] + 10} {
      break
    }
  }
  utl::info FLW 997 [format "%s: %s; clock at its pin %.1f ps (slew %.1f ps) before, %.1f and %.1f ps at the slow and fast corners (slew %.1f ps) with %s delay stages added and %d removed, against %.1f and %.1f ps" \
    [$partition getName] $::env(ECO_ROOT_GATE) $before $slew_before \
    {*}[clock_arrivals $pin clk $refresh] [get_property $pin slew_max] $added $removed {*}$wanted]
}

# New cells keep a site free on each side
# top_eco_2 ended its route with 16 violations at M2 to M4 among 22 of its cells in a
# window of 1,342 beside the clock entry, where new cells had filled the last gaps
proc pad_new_cells {block before_insts} {
  set names {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_insts [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
  }
}

pad_new_cells $block $before_insts
legalize_new $block $before_insts
utl::info FLW 976 "[read_extracted $block $before_nets] changed nets estimated, the others extracted"
eco_report "root gates"

# Slew repair with the test pins free
# Both modes hold scan_en and test_mode by case analysis, which keeps repair_design off the
# nets behind them, though their slew is checked. The case is lifted for repair_design only,
# because with the pins free every shift path is timed at the functional clock.
set ::env(SKIP_BUFFER_REMOVAL) 1
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis [expr {$::rov_mode eq "shift"}] [get_ports {scan_en test_mode}]
electrical_report "slew repaired"

# Drivers too weak for their extracted wires
# repair_design judges a net by its own estimate, and in top_route_5 it left 17 pins over
# the 320 ps limit at the slow corner with the test pins held, on extracted wires that it
# did not change: INVx1 cells of the crossbar and the retire stages, each driving one
# partition pin 48 to 86 um away at up to 358.5 ps, and buffers with 75 to 185 um nets.
# With the test pins free, the scan inputs' wires to the partitions, one buffer each over
# 190 to 290 um, read 340 to 718 ps. A net that reads over ECO_SLEW_TARGET ps at any pin
# is mended on the same extracted wire: one load further than ECO_SLEW_SEGMENT um from its
# driver gets repeaters of ECO_SLEW_REPEATER evenly along the line between them; any other
# net's driver is swapped for the next stronger cell of its kind and Vt (same pins, up to
# drive ECO_SLEW_MAX_DRIVE, no register), measured again, until the net reads under the
# target. What is left is listed, and sign-off's slew check judges it.
proc drive_family {master} {
  if {[regexp {^([A-Z0-9]+?)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> kind drive f vt]} {
    return [list $kind $drive $vt]
  }
  return ""
}
proc mterm_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}
proc stronger_masters {master} {
  set family [drive_family [$master getName]]
  if {$family eq "" || [$master isSequential]} {
    return {}
  }
  lassign $family kind drive vt
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      set other [drive_family [$cell getName]]
      if {$other ne "" && [lindex $other 0] eq $kind && [lindex $other 2] eq $vt
          && [lindex $other 1] > $drive && [lindex $other 1] <= $::env(ECO_SLEW_MAX_DRIVE)
          && [mterm_names $cell] eq [mterm_names $master]} {
        lappend found [list [lindex $other 1] [$cell getName] $cell]
      }
    }
  }
  return [lmap item [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $item 2}]
}
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
proc pin_center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
proc strengthen_drivers {block} {
  set target $::env(ECO_SLEW_TARGET)
  set over [dict create]
  foreach pin [get_pins *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $target} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set over [get_full_name $net] $net
      }
    }
  }
  set resized 0
  set repeaters 0
  set left {}
  dict for {name net} $over {
    set before [net_worst_slew $net]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {$driver eq ""} {
      lappend left [format "%s (from a port, %.1f ps)" $name $before]
      continue
    }
    lassign [pin_center $driver] x0 y0
    if {[llength $loads] == 1} {
      set load [lindex $loads 0]
      lassign [pin_center $load] x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set count [expr {int(ceil($length / $::env(ECO_SLEW_SEGMENT))) - 1}]
      if {$count > 0} {
        # From the load back to the driver, each repeater driving the one after it
        for {set k $count} {$k >= 1} {incr k -1} {
          set f [expr {double($k) / ($count + 1)}]
          set buffer [insert_buffer -load_pins [list $load] -buffer_cell $::env(ECO_SLEW_REPEATER) \
            -location [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]] \
            -buffer_name eco_repeater -net_name eco_repeater_net]
          set load [get_pins [get_full_name $buffer]/A]
        }
        incr repeaters $count
        utl::info FLW 968 [format "%s: %.1f ps over %.0f um; %d repeaters of %s" \
          $name $before $length $count $::env(ECO_SLEW_REPEATER)]
        continue
      }
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [$inst getMaster]
    set masters [stronger_masters $master]
    if {![llength $masters]} {
      lappend left [format "%s (%s, %.1f ps)" $name [$master getName] $before]
      continue
    }
    foreach candidate $masters {
      $inst swapMaster $candidate
      set after [net_worst_slew $net]
      if {$after <= $target} {
        break
      }
    }
    incr resized
    utl::info FLW 967 [format "%s: %.1f ps with %s, %.1f ps with %s" \
      $name $before [$master getName] $after [$candidate getName]]
  }
  utl::info FLW 966 "[dict size $over] nets over $target ps: $resized drivers resized, $repeaters repeaters added, [llength $left] left: [join $left {, }]"
}
unset_case_analysis [get_ports {scan_en test_mode}]
strengthen_drivers $block
set_case_analysis [expr {$::rov_mode eq "shift"}] [get_ports {scan_en test_mode}]

# Setup, then hold with the hold buffers free, as eco_repair does. Timing read again after
# a round, with every changed net estimated, was worse than the resizer's own (setup -18.8
# against +1.1 ps at the slow corner in a measurement), so a second round starts from there.
# ECO_SETUP_MARGIN (ps), where set, is the setup margin of this repair alone: the route
# that follows plans every net's wire again, so the wires that the repair reads are not the
# ones that sign-off will read.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
}
proc repair_round {block before_insts before_nets} {
  repair_timing_helper -setup
  set hold_buffers [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
  unset_dont_use $hold_buffers
  repair_timing_helper -hold
  set_dont_use $hold_buffers
  pad_new_cells $block $before_insts
  legalize_new $block $before_insts
  utl::info FLW 976 "[read_extracted $block $before_nets] changed nets estimated, the others extracted"
}
repair_round $block $before_insts $before_nets
eco_report "first round"
electrical_report "first round"
repair_round $block $before_insts $before_nets
eco_report "repaired"
electrical_report "repaired"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical.rpt

# A net that bears an instance's name cannot stand in the Verilog netlist: the tree stage
# named its delay buffers and their nets alike until it was corrected
source [file join [file dirname [info script]] rename_nets.tcl]
rename_nets_apart $block
eco_reroute $block $before_nets $before_insts
