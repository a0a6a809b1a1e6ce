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
