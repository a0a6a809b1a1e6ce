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

# Trees are built on the clock ports' nets and on gated nets of more than 12 registers.
# A clock gate drives 12 registers within the clock slew limit, and a tree under each of
# the ticket unit's 1,024 word gates of 8 took 3,400 buffers.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] > 13} {
      lappend tree_nets [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
utl::info FLW 963 "Clock trees on [llength $tree_nets] nets"
