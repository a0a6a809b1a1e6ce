# Timing ECO on a routed partition: a clock buffer under each clock gate whose registers
# lie spread out and that has none yet, a buffer ahead of each SRAM clock pin, then slew,
# setup and hold repair, and an incremental global and detailed route of the nets that
# changed. Unchanged cells keep their place and their wires. Loading, repair and routing
# are the steps that every level's ECO shares (flow/eco_common.tcl, whose head lists the
# settings that it reads).
#
# ECO_GATE_BUFFER, ECO_GATE_SPAN, ECO_GATE_SPLIT, ECO_SRAM_BUFFER: see the steps below

source [file join [file dirname [info script]] eco_common.tcl]

# 1. A buffer under each clock gate whose registers span more than the gate drives well
#    (flow/gate_buffers.tcl). A gated net is left alone where it already has a tree, as
#    where the clock tree stage gave it its buffer.
source [file join [file dirname [info script]] gate_buffers.tcl]
insert_gate_buffers $::env(ECO_GATE_BUFFER) $::env(ECO_GATE_SPAN) $::env(ECO_GATE_SPLIT)

# 2. A buffer ahead of each SRAM's clock pins, beside them, so that their load leaves the
#    register leaf that they were joined to
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[$net getSigType] ne "CLOCK" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    dict lappend pins [$net getName] $iterm
  }
  dict for {net_name iterms} $pins {
    set names {}
    set x 0
    set y 0
    foreach iterm $iterms {
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $iterms] / 1000.0}]
    set y [expr {$y / [llength $iterms] / 1000.0}]
    if {[llength $names] > 1} {
      insert_buffer -net $net_name -load_pins $names -buffer_cell $::env(ECO_SRAM_BUFFER) \
        -location [list $x $y] -buffer_name eco_sram_buf -net_name eco_sram_net
    } else {
      insert_buffer -load_pins $names -buffer_cell $::env(ECO_SRAM_BUFFER) \
        -location [list $x $y] -buffer_name eco_sram_buf -net_name eco_sram_net
    }
    incr srams
  }
}
utl::info FLW 993 "$srams SRAM clock nets got a buffer"

foreach net [$block getNets] {
  if {[string match eco_sram_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}

legalize_new $block $before_insts
estimate_parasitics -placement
eco_report "clock buffers"

# 3. Slew, setup and hold repair, then the route of what changed
eco_repair $block $before_insts
eco_reroute $block $before_nets $before_insts
