# Scan stitching of a partition in clock-gate order. A scan link between flops of two gates
# sees their clock skew at the fast corner, and such links took 3,973 of the ticket unit's
# 4,049 hold buffers (ticket_route_2), against none on links inside one gate. The flops of
# each gate are therefore stood at their middle while flow/scan_stitch.tcl orders the
# chains, so that each gate's flops follow one another in a chain, and put back after it.
# The scan links then also hold each gate's flops together in the timing-driven placement.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Scan flops of each clock gate. Gates of more than 32 flops get a tree of their own, whose
# leaves are balanced, and their flops are left where they are.
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend groups [[$iterm getInst] getName] $inst
    }
  }
}

# Flops to their gate's middle, keeping the original places
set original [dict create]
set gathered 0
dict for {gate gate_flops} $groups {
  if {[llength $gate_flops] < 2 || [llength $gate_flops] > 32} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach inst $gate_flops {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $gate_flops]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $gate_flops]}]
  }
  foreach inst $gate_flops {
    set master [$inst getMaster]
    dict set original [$inst getName] [$inst getLocation]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  }
  incr gathered
}
utl::info FLW 945 "$gathered clock gates' flops stand at their middle for the scan order"

source [file join [file dirname [info script]] scan_stitch.tcl]

dict for {name location} $original {
  [$block findInst $name] setLocation {*}$location
}

# Flop-to-flop length of each chain on the real places
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0.0
  set previous ""
  set linked 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
          set length [expr {$length + (abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / double($units)}]
        }
        set previous [list $x $y]
        incr linked
        set next [[$inst findITerm QN] getNet]
      }
    }
    set net $next
  }
  utl::info FLW 946 "Scan chain $index in gate order: $linked flops, [format %.0f $length] um from flop to flop"
}
