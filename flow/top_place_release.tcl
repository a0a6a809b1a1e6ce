# Gates held beside their partitions' pins through global placement go back to the
# resizer and the legalizer
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 955 "$released cells held through global placement released"
