# DEF and netlist of a database, the netlist without cells that have no signal pin
#
# ECO_VIEW_ODB      database
# ECO_VIEW_DEF      DEF written, where set
# ECO_VIEW_VERILOG  netlist written, where set

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_VIEW_ODB)

if {[env_var_exists_and_non_empty ECO_VIEW_DEF]} {
  write_def $::env(ECO_VIEW_DEF)
}

if {[env_var_exists_and_non_empty ECO_VIEW_VERILOG]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap term [$master getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1}
      }]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(ECO_VIEW_VERILOG)
}
