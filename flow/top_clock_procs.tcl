# Clock queries of the top, shared by the tree hook and the clock report

# Clock arrival at a pin, early or late, at one corner, from the propagated clock paths
proc clock_arrival {pin side corner {clock_name clk}} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock]} {
      continue
    }
    if {$path_corner eq $corner && $clock eq $clock_name} {
      set time [sta::time_sta_ui [$path arrival]]
      set arrival [expr {$arrival eq "" ? $time : ($side eq "max" ? max($arrival, $time) : min($arrival, $time))}]
    }
  }
  $paths finish
  return $arrival
}

# Clock tree path of a partition's view at one corner, its rise, "max" for the latest and
# "min" for the earliest, read from the Liberty file itself
proc view_clock_tree_path {master corner kind} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[file tail $file] ne "${master}_$corner.lib"} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp "${kind}_clock_tree_path;.*?values\\(\"(\[-0-9.\]+)\"" $text -> delay]} {
      return $delay
    }
  }
  utl::error FLW 981 "no $kind clock tree path for $master at the $corner corner"
}

# Insertion delay of a partition's clock pin at one corner: the latest clock tree path
proc view_insertion {master corner} {
  return [view_clock_tree_path $master $corner max]
}

# Clock gate whose output reaches a pin through buffers, or nothing
proc gate_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Partitions, each with its root gate, as {partition gate}
proc root_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set gate [gate_behind [$inst findITerm clk]]
      if {$gate eq ""} {
        utl::error FLW 984 "no root gate drives [$inst getName]/clk"
      }
      lappend found [list $inst $gate]
    }
  }
  return $found
}

# Mean late arrival of clk at the top's own registers at one corner. The partitions' views
# give their insertion delay late, so they are balanced against this rather than against
# the mean of early and late that the port budgets use.
proc register_arrival {corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set arrival [clock_arrival [get_pins [$inst getName]/CLK] max $corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Mean late arrival at the registers behind each of the top's own clock gates at one
# corner, with the ungated registers as one more group, as {group {mean count}}. The root
# gates drive partitions only, so they have no group here.
proc gate_group_arrivals {corner} {
  sta::worst_slack_cmd max
  set sums [dict create]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set arrival [clock_arrival [get_pins [$inst getName]/CLK] max $corner]
    if {$arrival eq ""} {
      continue
    }
    set gate [gate_behind [$inst findITerm CLK]]
    set group [expr {$gate eq "" ? "ungated" : [$gate getName]}]
    dict incr counts $group
    dict set sums $group [expr {[dict exists $sums $group] ? [dict get $sums $group] + $arrival : $arrival}]
  }
  set groups [dict create]
  dict for {group count} $counts {
    dict set groups $group [list [expr {[dict get $sums $group] / $count}] $count]
  }
  return $groups
}

# Delay buffers ahead of each of the top's own clock gates whose registers arrive more than
# the tolerance (ps) before the ungated registers at the slow corner. The tree builder
# places a gate's clock pin ahead of its own subtree and balances on estimated wires, so
# after routing the gated registers came up to 165 ps ahead of the ungated ones, which
# cost setup on the crossbar's paths and gave the gates' enables an early clock. The
# ungated registers hang off the tree itself, so a group later than they are is only
# reported. The refresh script brings the parasitics up to date.
proc balance_gate_groups {tolerance refresh} {
  set block [ord::get_db_block]
  set groups [gate_group_arrivals slow]
  set target [lindex [dict get $groups ungated] 0]
  set step 25.0
  set added 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set before [dict create]
    dict for {group entry} $groups {
      set mean [lindex $entry 0]
      if {$group eq "ungated" || $mean >= $target - $tolerance} {
        continue
      }
      set count [expr {max(1, round(($target - $mean) / $step))}]
      set box [[$block findInst $group] getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [get_pins $group/CLK] -buffer_cell BUFx2_ASAP7_75t_R \
          -location $location -buffer_name gate_delay -net_name gate_delay_net
      }
      dict set before $group [list $mean $count]
      incr added $count
    }
    if {[dict size $before] == 0} {
      break
    }
    uplevel #0 $refresh
    set groups [gate_group_arrivals slow]
    set moved 0.0
    set buffers 0
    dict for {group entry} $before {
      lassign $entry mean count
      set moved [expr {$moved + [lindex [dict get $groups $group] 0] - $mean}]
      incr buffers $count
    }
    set step [expr {max(10.0, $moved / $buffers)}]
    utl::info FLW 975 [format "gate groups, pass %d: %d gates delayed toward %.1f ps, %.1f ps a buffer" \
      $pass [dict size $before] $target $step]
  }
  set earliest 1e9
  set latest -1e9
  set late {}
  dict for {group entry} $groups {
    set mean [lindex $entry 0]
    set earliest [expr {min($earliest, $mean)}]
    set latest [expr {max($latest, $mean)}]
    if {$mean > $target + $tolerance} {
      lappend late [format "%s %.1f" $group $mean]
    }
  }
  utl::info FLW 974 [format "gate groups: %d delay buffers, group means %.1f to %.1f ps at the slow corner against %.1f ps for the ungated registers" \
    $added $earliest $latest $target]
  foreach entry $late {
    utl::info FLW 972 "gate group later than the ungated registers: $entry ps"
  }
  return $added
}
