# Names the nets of a database apart from its instances: a net that bears an instance's name
# cannot stand in a Verilog netlist. The top's clock tree stage named its delay buffers and
# their nets alike until flow/top_cts_post.tcl was corrected; flow/top_eco.tcl sources this
# file at the end of its route. Wires, cells and placement stay as they are.
#   RENAME_ODB=DATABASE openroad -no_init -exit flow/rename_nets.tcl   renames in place

proc rename_nets_apart {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      incr renamed
    }
  }
  utl::info FLW 989 "$renamed nets renamed apart from the instances of the same name"
  return $renamed
}

if {[info exists ::env(RENAME_ODB)]} {
  read_db $::env(RENAME_ODB)
  rename_nets_apart [ord::get_db_block]
  write_db $::env(RENAME_ODB)
}
