# Macro clock pins leave the clock nets while the tree is built. The builder would
# otherwise give the SRAMs a macro tree of their own, clocked well ahead of the
# flops around them. cts_post.tcl joins each pin to the register tree.

set block [ord::get_db_block]
set ::detached_clock_pins {}
set tree_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        continue
      }
      lappend ::detached_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 960 "[llength $::detached_clock_pins] macro clock pins taken off the clock nets for the tree"

# Trees are built on the clock ports' nets and on gated nets of more than ROV_TREE_REGISTERS
# registers (12 where unset). An ICGx1 drives 12 registers within the clock slew limit, and
# a tree under each of the ticket unit's 1,024 word gates of 8 took 3,400 buffers.
set tree_registers [expr {[env_var_exists_and_non_empty ROV_TREE_REGISTERS] ? $::env(ROV_TREE_REGISTERS) : 12}]
set small_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] > $tree_registers + 1} {
      lappend tree_nets [$net getName]
    } else {
      lappend small_gates $inst
    }
  }
}

# Gates without a tree to their registers' middle
# Placement puts a gate by its enable logic, up to 48 um from its registers, and the
# synthesized ICGx1 then drove that wire at up to 277 ps of slew (ticket_route_2). Each such
# gate moves to the middle of its registers and, where ROV_GATE_CELL is set, becomes that
# cell, so that the tree builder balances the registers behind it against the others.
set gate_cell ""
if {[env_var_exists_and_non_empty ROV_GATE_CELL]} {
  set gate_cell [[ord::get_db] findMaster $::env(ROV_GATE_CELL)]
}
foreach inst $small_gates {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {$gate_cell ne ""} {
    $inst swapMaster $gate_cell
  }
}
detailed_placement
utl::info FLW 964 "[llength $small_gates] clock gates moved to their registers[expr {$gate_cell ne "" ? " as $::env(ROV_GATE_CELL)" : ""}]"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
utl::info FLW 963 "Clock trees on [llength $tree_nets] nets"
