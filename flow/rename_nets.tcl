# Names the nets of a database apart from its instances: a net that bears an instance's name
# cannot stand in a Verilog netlist. The top's clock tree stage named its delay buffers and
# their nets alike until flow/top_cts_post.tcl was corrected; flow/top_eco.tcl does the same
# at the end of its route. Wires, cells and placement stay as they are.
#   openroad -no_init -exit flow/rename_nets.tcl   with RENAME_ODB set to the database

read_db $::env(RENAME_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
write_db $::env(RENAME_ODB)
puts "rename_nets: $renamed nets renamed apart from the instances of the same name"
