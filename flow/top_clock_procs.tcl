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

# The nets of the clock network: from each register's, clock gate's and partition's clock
# pin up through buffers, inverters and clock gates to the port. tree_nets_dont_touch sets
# or clears dont-touch on them, so that the global route stage's slew repair leaves the
# tree that the tree stage balanced as it is.
proc tree_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    if {[$master getType] eq "BLOCK"} {
      set pins [list [$inst findITerm clk]]
    } elseif {[$master isSequential]} {
      set pins [list [$inst findITerm CLK]]
    }
    foreach iterm $pins {
      while {$iterm ne "NULL" && $iterm ne ""} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
          break
        }
        dict set nets [$net getName] $net
        set driver ""
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} {
            set driver [$term getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        set cell [[$driver getMaster] getName]
        if {[string match BUF* $cell] || [string match INV* $cell]} {
          set iterm [$driver findITerm A]
        } elseif {[string match ICG* $cell]} {
          set iterm [$driver findITerm CLK]
        } else {
          break
        }
      }
    }
  }
  return [dict values $nets]
}

proc tree_nets_dont_touch {on} {
  set nets [tree_nets]
  foreach net $nets {
    $net setDoNotTouch $on
  }
  utl::info FLW 966 "dont-touch [expr {$on ? "set on" : "cleared from"}] [llength $nets] clock nets"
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

# Delay stages ahead of some loads until the clock at the probe nears a target at both
# corners, as {slow fast}. A chain of BUFx2 alone scales about 2.1 times from the fast
# corner to the slow one, against about 1.8 for the partitions' trees, so a balance made
# at the slow corner left the slices' registers late at the fast one (a hold miss of
# 16.6 ps there in top_route_3's ECO). A mix of the two cells below meets both targets.
# Each cell's delay as an inner stage of the chain is measured once, in the first group
# that needs 100 ps or more, and later passes correct the rest. New stages go next to the
# loads, the low-ratio cells first, so that a BUFx2 always drives the loads. The refresh
# script brings the parasitics up to date. Returns the count of each cell.
set ::clock_delay_cells {BUFx2_ASAP7_75t_R BUFx12_ASAP7_75t_L}

proc clock_arrivals {probe clock_name refresh} {
  uplevel #0 $refresh
  sta::worst_slack_cmd max
  return [list [clock_arrival $probe max slow $clock_name] [clock_arrival $probe max fast $clock_name]]
}

proc delay_mix {need_slow need_fast} {
  lassign $::clock_delay_steps high low
  lassign $high high_slow high_fast
  lassign $low low_slow low_fast
  set det [expr {$high_slow * $low_fast - $low_slow * $high_fast}]
  set high_count -1
  set low_count -1
  if {abs($det) > 1.0} {
    set high_count [expr {($need_slow * $low_fast - $low_slow * $need_fast) / $det}]
    set low_count [expr {($high_slow * $need_fast - $need_slow * $high_fast) / $det}]
  }
  if {$high_count < 0} {
    set high_count 0
    set low_count [expr {($need_slow * $low_slow + $need_fast * $low_fast) / ($low_slow ** 2 + $low_fast ** 2)}]
  } elseif {$low_count < 0} {
    set low_count 0
    set high_count [expr {($need_slow * $high_slow + $need_fast * $high_fast) / ($high_slow ** 2 + $high_fast ** 2)}]
  }
  return [list [expr {min(24, max(0, round($high_count)))}] [expr {min(24, max(0, round($low_count)))}]]
}

# The cell that drives a pin's net
proc pin_driver {pin} {
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc insert_delay_stage {loads cell location name} {
  insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
    -buffer_name $name -net_name ${name}_net
  return [pin_driver [lindex $loads 0]]
}

# Steps read off the chains that an earlier stage built: for each cell, the first stage
# of that cell that drives another of its kind
proc chain_steps {clock_name} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(clock|root|aclk)_delay} [$inst getName]] || $cell ni $::clock_delay_cells
        || [dict exists $found $cell]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne $cell} {
      continue
    }
    set here [get_pins [$inst getName]/A]
    set next [get_pins [[lindex $loads 0] getName]/A]
    set step {}
    foreach corner {slow fast} {
      set early [clock_arrival $here max $corner $clock_name]
      set late [clock_arrival $next max $corner $clock_name]
      if {$early eq "" || $late eq ""} {
        break
      }
      lappend step [expr {$late - $early}]
    }
    if {[llength $step] == 2} {
      dict set found $cell $step
    }
  }
  if {[dict size $found] == 2} {
    set ::clock_delay_steps {}
    foreach cell $::clock_delay_cells {
      lappend ::clock_delay_steps [dict get $found $cell]
    }
    utl::info FLW 970 [format "clock delay stages read off the chains: %s %.1f and %.1f ps, %s %.1f and %.1f ps" \
      [lindex $::clock_delay_cells 0] {*}[lindex $::clock_delay_steps 0] \
      [lindex $::clock_delay_cells 1] {*}[lindex $::clock_delay_steps 1]]
  }
}

proc delay_clock_to {loads probe targets location refresh {clock_name clk} {name clock_delay}} {
  lassign $targets target_slow target_fast
  lassign [clock_arrivals $probe $clock_name $refresh] slow fast
  set counts {0 0}
  if {![info exists ::clock_delay_steps]} {
    chain_steps $clock_name
  }
  if {![info exists ::clock_delay_steps]} {
    if {$target_slow - $slow < 100} {
      return $counts
    }
    lassign $::clock_delay_cells high low
    set stages {}
    foreach cell [list $low $low $high $high] {
      lappend stages [insert_delay_stage $loads $cell $location $name]
    }
    set counts {2 2}
    lassign [clock_arrivals $probe $clock_name $refresh] slow fast
    utl::info FLW 968 [format "%s: four measuring stages, now %.1f and %.1f ps against %.1f and %.1f ps" \
      $name $slow $fast $target_slow $target_fast]
    set inputs {}
    foreach stage $stages {
      set pin [get_pins [$stage getName]/A]
      lappend inputs [list [clock_arrival $pin max slow $clock_name] [clock_arrival $pin max fast $clock_name]]
    }
    set ::clock_delay_steps {}
    foreach later {3 1} earlier {2 0} {
      lappend ::clock_delay_steps [list \
        [expr {[lindex $inputs $later 0] - [lindex $inputs $earlier 0]}] \
        [expr {[lindex $inputs $later 1] - [lindex $inputs $earlier 1]}]]
    }
    utl::info FLW 971 [format "clock delay stages: %s %.1f and %.1f ps, %s %.1f and %.1f ps at the slow and fast corners" \
      $high {*}[lindex $::clock_delay_steps 0] $low {*}[lindex $::clock_delay_steps 1]]
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set mix [delay_mix [expr {$target_slow - $slow}] [expr {$target_fast - $fast}]]
    if {[lindex $mix 0] + [lindex $mix 1] == 0} {
      break
    }
    foreach index {1 0} {
      for {set stage 0} {$stage < [lindex $mix $index]} {incr stage} {
        insert_delay_stage $loads [lindex $::clock_delay_cells $index] $location $name
      }
      lset counts $index [expr {[lindex $counts $index] + [lindex $mix $index]}]
    }
    lassign [clock_arrivals $probe $clock_name $refresh] slow fast

    # A stage next to the loads can add more than its step, since it takes over their
    # wire: stages are taken off again while both corners are late
    while {$slow > $target_slow + 5 && $fast > $target_fast + 3} {
      set driver [pin_driver [lindex $loads 0]]
      set index [lsearch -exact $::clock_delay_cells [[$driver getMaster] getName]]
      if {![string match $name* [$driver getName]] || $index < 0 || [lindex $counts $index] == 0} {
        break
      }
      remove_buffers [list [$driver getName]]
      lset counts $index [expr {[lindex $counts $index] - 1}]
      lset mix $index [expr {[lindex $mix $index] - 1}]
      lassign [clock_arrivals $probe $clock_name $refresh] slow fast
    }
    utl::info FLW 969 [format "%s pass %d: %s stages, now %.1f and %.1f ps against %.1f and %.1f ps" \
      $name $pass $mix $slow $fast $target_slow $target_fast]
  }
  return $counts
}

# Parasitics of the nets that a leaf's delay stages changed: from the leaf buffer's input up
# through the stages to the net that feeds the first of them, each estimated on its own.
# Estimating the whole top again for each leaf took about 30 s a leaf, over an hour for the
# leaves of top_grt_12's tree stage. Where a net can't be found, the refresh script given
# estimates every net.
proc refresh_leaf_nets {leaf refresh} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $leaf] findITerm A]
  for {set step 0} {$step < 64} {incr step} {
    set db_net [$iterm getNet]
    set net [get_nets -quiet [$db_net getName]]
    if {$net eq ""} {
      uplevel #0 $refresh
      return
    }
    est::estimate_parasitic_net $net
    set driver ""
    foreach pin [$db_net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match leaf_delay* [$driver getName]]} {
      return
    }
    set iterm [$driver findITerm A]
  }
}

# A leaf buffer drives registers only. In top_grt_12 a repair buffer that drove registers
# and nine leaf buffers was taken for a leaf, and its delay stages delayed those leaves too.
proc drives_only_registers {driver} {
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $driver} {
      continue
    }
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Leaves of the top's own clk tree
# The tree builder left the top's register leaves 703 to 822 ps apart at the slow corner
# (top_grt_9), the far ends of the band late and the leaves beside the root early, since
# its branches bend round the partitions. Each leaf whose registers' mean arrival lies more
# than the tolerance (ps) ahead of the target gets delay stages ahead of its buffer. The
# target at each corner is the leaf mean that the given share of the registers reaches,
# so that a few far leaves don't set it. Returns the leaves delayed.
proc balance_leaves {tolerance share refresh} {
  set block [ord::get_db_block]
  uplevel #0 $refresh
  sta::worst_slack_cmd max
  set sums [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set slow [clock_arrival $pin max slow]
    set fast [clock_arrival $pin max fast]
    if {$slow eq "" || $fast eq ""} {
      continue
    }
    set driver [pin_driver $pin]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![drives_only_registers $driver]} {
      continue
    }
    dict lappend sums [$driver getName] [list $slow $fast $pin]
  }
  set registers 0
  dict for {leaf entries} $sums {
    incr registers [llength $entries]
  }
  foreach corner {0 1} {
    set weighted {}
    dict for {leaf entries} $sums {
      set total 0.0
      foreach entry $entries {
        set total [expr {$total + [lindex $entry $corner]}]
      }
      dict set mean($corner) $leaf [expr {$total / [llength $entries]}]
      lappend weighted [list [dict get $mean($corner) $leaf] [llength $entries]]
    }
    set count 0
    foreach entry [lsort -real -index 0 $weighted] {
      incr count [lindex $entry 1]
      set target($corner) [lindex $entry 0]
      if {$count >= $share * $registers} {
        break
      }
    }
  }
  set delayed 0
  dict for {leaf entries} $sums {
    set need_slow [expr {$target(0) - [dict get $mean(0) $leaf]}]
    if {$need_slow < $tolerance} {
      continue
    }
    set need_fast [expr {$target(1) - [dict get $mean(1) $leaf]}]
    set probe [lindex $entries 0 2]
    set targets [list [expr {[lindex $entries 0 0] + $need_slow}] [expr {[lindex $entries 0 1] + $need_fast}]]
    set inst [$block findInst $leaf]
    set box [$inst getBBox]
    delay_clock_to [get_pins $leaf/A] $probe $targets \
      [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      [list refresh_leaf_nets $leaf $refresh] clk leaf_delay
    incr delayed
  }
  utl::info FLW 967 [format "leaves: %d of %d delayed toward %.1f and %.1f ps at the slow and fast corners" \
    $delayed [dict size $sums] $target(0) $target(1)]
  return $delayed
}
