# Post-tree hook of both partitions: the buffers under the clock gates where the level asks
# for them (flow/gate_buffers.tcl), the register tree balanced against the gated registers,
# the clock brought to the partition's insertion delay, and then the partitions' common
# hook, whose repair sees all of it.

if {[env_var_exists_and_non_empty ROV_GATE_BUFFER]} {
  source $::env(ROV_GATE_BUFFERS_TCL)
  insert_gate_buffers $::env(ROV_GATE_BUFFER) $::env(ROV_GATE_SPAN) $::env(ROV_GATE_SPLIT)
  if {[env_var_exists_and_non_empty ROV_GATE_SMALL_BUFFER]} {
    insert_gate_buffers $::env(ROV_GATE_SMALL_BUFFER) 0 $::env(ROV_GATE_SPLIT)
  }
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers' clock arrival at the slow corner, as {gated ungated all earliest latest}: means
# of the registers behind a clock gate and of the others and of all, then the extremes, each
# the middle of the early and late arrival. SRAMs are left out, as the clock plan lists them
# apart.
proc slow_clock_arrival {pin side} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk \^ \(clock prop} [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

proc register_clock_arrivals {} {
  # The path iterator reads arrivals as they stand, so timing is brought up to date first
  sta::worst_slack_cmd max
  set sums {0.0 0.0}
  set counts {0 0}
  set earliest ""
  set latest ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set late [slow_clock_arrival $pin max]
    set early [slow_clock_arrival $pin min]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set arrival [expr {($late + $early) / 2.0}]
    set gated 0
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set gated 1
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set index [expr {$gated ? 0 : 1}]
    lset sums $index [expr {[lindex $sums $index] + $arrival}]
    lset counts $index [expr {[lindex $counts $index] + 1}]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  set means {}
  foreach sum $sums count $counts {
    lappend means [expr {$count ? $sum / $count : ""}]
  }
  lappend means [expr {([lindex $sums 0] + [lindex $sums 1]) / ([lindex $counts 0] + [lindex $counts 1])}]
  return [list {*}$means $earliest $latest]
}

proc report_register_clock {label} {
  lassign [register_clock_arrivals] gated ungated mean earliest latest
  utl::info FLW 966 [format "%s: registers at %.1f ps, from %.1f to %.1f ps, gated at %.1f ps, ungated at %.1f ps (slow corner)" \
    $label $mean $earliest $latest [expr {$gated eq "" ? 0 : $gated}] [expr {$ungated eq "" ? 0 : $ungated}]]
}
report_register_clock "tree"

# Gates with trees of their own
# The tree builder balances a gate's clock pin against the registers, and the gate's own
# tree then comes on top of it. Such a gate's clock pin moves up the clock
# tree to the level whose earlier arrival best makes up for its registers' lateness against
# the other registers, read once from the tree as it stands.
proc tree_gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$master isSequential]} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc middle_arrival {pin} {
  return [expr {([slow_clock_arrival $pin max] + [slow_clock_arrival $pin min]) / 2.0}]
}

set tree_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]
        && ![string match gate_buf* [$load getName]]} {
      lappend tree_gates $inst
      break
    }
  }
}
if {[llength $tree_gates]} {
  sta::worst_slack_cmd max
  set behind [dict create]
  foreach gate $tree_gates {
    foreach pin [tree_gate_registers $gate] {
      dict set behind $pin 1
    }
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master getType] ne "BLOCK" && ![string match ICG* [$master getName]] && ![dict exists $behind $pin]} {
      set sum [expr {$sum + [middle_arrival $pin]}]
      incr count
    }
  }
  set reference [expr {$sum / $count}]
  set moves {}
  set levels [dict create]
  foreach gate $tree_gates {
    set pins [tree_gate_registers $gate]
    set late 0.0
    foreach pin $pins {
      set late [expr {$late + ([middle_arrival $pin] - $reference) / [llength $pins]}]
    }
    # The tree buffers above the gate, each with the arrival at its input
    set clock_arrival [middle_arrival [get_pins [$gate getName]/CLK]]
    set net [[$gate findITerm CLK] getNet]
    set best_net ""
    set best_error [expr {abs($late)}]
    set best_level 0
    for {set level 1} {$level <= 4} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set net [[$driver findITerm A] getNet]
      set gain [expr {$clock_arrival - [middle_arrival [get_pins [$driver getName]/A]]}]
      if {abs($late - $gain) < $best_error} {
        set best_error [expr {abs($late - $gain)}]
        set best_net $net
        set best_level $level
      }
    }
    if {$best_net ne ""} {
      lappend moves [list $gate $best_net]
    }
    dict incr levels $best_level
  }
  foreach move $moves {
    lassign $move gate net
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  estimate_parasitics -placement
  utl::info FLW 965 "[llength $tree_gates] gates with trees of their own, clock pins moved by levels: [lsort -integer -stride 2 $levels]"
  report_register_clock "gates with trees"
}

# Register tree against the gated registers
# The tree builder balances the ungated registers against the gates' clock pins with its own
# estimate of what lies behind the gates. Its delay buffers ahead of the register tree are
# taken off, or more are put in, until the two means lie within half a buffer's delay.
set register_root [$block findInst clkbuf_regs_0_]
if {$register_root ne "NULL"} {
  set step 30.0
  for {set round 0} {$round < 8} {incr round} {
    lassign [register_clock_arrivals] gated ungated
    if {$gated eq "" || $ungated eq "" || abs($ungated - $gated) < $step / 2} {
      break
    }
    set driver ""
    foreach iterm [[[$register_root findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match *delay* [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
      }
    }
    set direction [expr {$ungated > $gated ? "off" : "on"}]
    if {$round > 0 && $direction ne $last_direction} {
      break
    }
    set last_direction $direction
    if {$direction eq "off" && $driver ne ""} {
      remove_buffers [list [$driver getName]]
    } elseif {$direction eq "on"} {
      insert_buffer -load_pins [list [$register_root getName]/A] -buffer_cell $::env(ROV_CLOCK_DELAY_CELL) \
        -buffer_name register_delay_buf -net_name register_delay_net
    } else {
      break
    }
    estimate_parasitics -placement
    lassign [register_clock_arrivals] gated_after ungated_after
    set step [expr {max(10.0, abs($ungated_after - $ungated))}]
  }
  report_register_clock "register tree balanced"
}

# Insertion delay
# The clock plan sets each partition's mean register clock arrival at the slow corner, and
# the trees come out below it. Delay buffers go in at the clock port, ahead of both trees,
# until the mean is within half a buffer's delay of ROV_CLOCK_MEAN.
set clock_port [$block findBTerm clk]
set step 30.0
for {set round 0} {$round < 8} {incr round} {
  lassign [register_clock_arrivals] gated ungated mean
  if {$mean > $::env(ROV_CLOCK_MEAN) - $step / 2} {
    break
  }
  insert_buffer -net [[$clock_port getNet] getName] -buffer_cell $::env(ROV_CLOCK_DELAY_CELL) \
    -buffer_name clock_delay_buf -net_name clock_delay_net
  estimate_parasitics -placement
  lassign [register_clock_arrivals] gated_after ungated_after mean_after
  set step [expr {max(10.0, $mean_after - $mean)}]
}
foreach net [$block getNets] {
  if {[regexp {^(clock|register)_delay_net} [$net getName]]} {
    $net setSigType CLOCK
  }
}
report_register_clock "insertion delay"

source $::env(ROV_CTS_POST_TCL)
