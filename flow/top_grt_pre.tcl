# Routing capacity in the band
# The crossbar at the centre of the band overflowed global routing by 5 to 15% of the
# horizontal capacity with the platform's 25% reduction on every layer. The upper layers
# carry no cell pins, so they keep 10%; M2 and M3 keep the platform's margin for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# Slice corners on the north edge
# Each slice's pins stand along its whole north edge, up to the corners where the channels
# between the slices begin. In top_route_9 to top_route_11 the detailed-route passes that ran
# on one thread for 16 to 33 minutes, and the 7 violations that the ECO's route left, all lay
# within a few um of u_slice1's north-east corner, where top nets pass round the corner along
# the edge and into the channel. The gcells within 6 um above each slice's north corners keep
# half their capacity on M2 to M5, so that nets without a pin there are planned round them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner_reach 6
set die [$block getDieArea]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rov_slice"} {
    continue
  }
  set box [$inst getBBox]
  set north [expr {[$box yMax] / double($dbu)}]
  foreach corner [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] {
    set region [list [expr {max($corner - $corner_reach, 0)}] $north \
      [expr {min($corner + $corner_reach, $die_east)}] [expr {min($north + $corner_reach, $die_north)}]]
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0.5
    }
  }
}
