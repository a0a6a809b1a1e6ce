# Partition resets beside their pins, then the status counters' region
source [file join [file dirname [info script]] reset_place.tcl]

# Status counters
# Placed freely, the event counters filled the 10 um channels between the slices, and one
# of them was split over two channels 70 um apart, so that a leaf of its gated clock
# reached a flop 70 um from the rest (271 ps of clock slew and a 47 ps hold miss in
# top_route_2), and the counters were read into the register block from 140 um away. They
# are kept in the strip east of the last slice and the east end of the band, beside the
# register block. The region is inclusive, so other cells may share it.
set core [$block getCoreArea]
set halo [expr {round(2.16 * $units)}]
set east_edge 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK" && [$box xMax] + $halo > $east_edge} {
    set east_edge [expr {[$box xMax] + $halo}]
    set slice_top [expr {[$box yMax] + $halo}]
  }
}
# Box edges on the site grid, or the legalizer leaves cells across them
set site [[lindex $rows 0] getSite]
proc on_sites {x origin width} {
  return [expr {$origin + ($x - $origin + $width - 1) / $width * $width}]
}
set east_edge [on_sites $east_edge [$core xMin] [$site getWidth]]
set band_west [on_sites [expr {[$core xMax] - round(40 * $units)}] [$core xMin] [$site getWidth]]
set region [odb::dbRegion_create $block status_counters]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $east_edge [$core yMin] [$core xMax] $slice_top
odb::dbBox_create $region $band_west $slice_top [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region status_counters]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_status\.g_slice\\\[\d\\\]\.u_(merges|writes_in|writes_out)\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 949 "no status counter cells found for their region"
}
utl::info FLW 948 "$members status counter cells kept east of the last slice"
