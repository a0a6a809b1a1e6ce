# Partition resets: the flop behind each partition's rst_n pin goes to the nearest row site
# beside that pin. It is held there as FIRM through both global placements, so that the rest
# is placed around it, and handed back to the legalizer after the second.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rows [$block getRows]

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getType] ne "BLOCK" || [$partition findITerm rst_n] eq "NULL"} {
    continue
  }
  set pin [$partition findITerm rst_n]

  # Driving flop, back through buffers and the inverter behind QN
  set net [$pin getNet]
  set flop ""
  while {$flop eq "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set flop $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$flop eq ""} {
    utl::error FLW 950 "no flop drives [$partition getName]/rst_n"
  }
  if {[$flop getPlacementStatus] eq "FIRM"} {
    utl::error FLW 952 "[$flop getName] drives the resets of more than one partition"
  }

  # Nearest row site to the pin's centre, which lies outside the partition's halo
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$flop getMaster] getWidth]
  set best ""
  foreach row $rows {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x [expr {min(max($pin_x - $width / 2, [$row_box xMin]), [$row_box xMax] - $width)}]
    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
    set y [$row_box yMin]
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + [$row_box dy] / 2 - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y [$row getOrient]]
    }
  }
  lassign $best distance x y orient
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  utl::info FLW 951 "[$flop getName] placed [format %.1f [expr {double($distance) / $units}]] um from [$partition getName]/rst_n"
}
