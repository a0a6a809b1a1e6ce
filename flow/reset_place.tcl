# Partition resets: the flop behind each partition's rst_n pin goes to the nearest row site
# beside that pin. It is held there as FIRM through both global placements, so that the rest
# is placed around it, and handed back to the legalizer after the second.

# Nearest row site to a pin's centre, which lies outside the partition's halo; the cell
# is held there as FIRM
proc place_beside {inst pin} {
  set block [ord::get_db_block]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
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
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [expr {double($distance) / [$block getDbUnitsPerMicron]}]
}

set block [ord::get_db_block]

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

  set distance [place_beside $flop $pin]
  utl::info FLW 951 "[$flop getName] placed [format %.1f $distance] um from [$partition getName]/rst_n"
}

# L2 banks' valid outputs
# Each l2b<j>_valid is its slice's l2_valid gated by signals from the crossbar band, which
# pulled the gate up beside them: the path ran 130 um up from the slice's pin and back down
# to the port (-19.8 ps at global route in top_grt_6). The gate is held beside the slice's
# pin through both global placements, and the band's signals take the long way.
foreach bterm [$block getBTerms] {
  if {![regexp {^l2b\d+_valid$} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set gate ""
  while {$gate eq "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      break
    }
    if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set gate $driver
    }
  }
  set pin ""
  if {$gate ne ""} {
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$input getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [$iterm isOutputSignal]} {
          set pin $iterm
        }
      }
    }
  }
  if {$pin eq ""} {
    utl::error FLW 953 "no gate between [$bterm getName] and a partition's pin"
  }
  set distance [place_beside $gate $pin]
  utl::info FLW 954 "[$gate getName] placed [format %.1f $distance] um from\
    [[$pin getInst] getName]/[[$pin getMTerm] getName] for [$bterm getName]"
}
