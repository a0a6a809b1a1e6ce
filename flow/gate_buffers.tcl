# A buffer under each clock gate whose registers lie spread out, placed at the registers'
# middle, or two, one for each half along the longer side, where they span more than
# split_limit um. A gate is left alone where its net already has a tree (its loads are
# buffers) or where it and its registers span less than span_limit um. The new nets are
# clock nets. Returns the number of gates buffered.
proc insert_gate_buffers {gate_buffer span_limit split_limit} {
  set gated 0
  set split 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    # The span counts the gate and its registers; the buffer goes to the registers' middle
    lassign [$inst getLocation] gate_x gate_y
    set xs [list $gate_x]
    set ys [list $gate_y]
    set sink_xs {}
    set sink_ys {}
    set registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![[[$iterm getInst] getMaster] isSequential]} {
        set registers 0
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend sink_xs $x
      lappend sink_ys $y
    }
    if {!$registers || [llength $sink_xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
    if {$span < $span_limit} {
      continue
    }
    set sorted_xs [lsort -integer $sink_xs]
    set sorted_ys [lsort -integer $sink_ys]
    set width [expr {[lindex $sorted_xs end] - [lindex $sorted_xs 0]}]
    set height [expr {[lindex $sorted_ys end] - [lindex $sorted_ys 0]}]
    if {($width + $height) / 1000.0 <= $split_limit} {
      set cx [expr {([lindex $sorted_xs 0] + [lindex $sorted_xs end]) / 2000.0}]
      set cy [expr {([lindex $sorted_ys 0] + [lindex $sorted_ys end]) / 2000.0}]
      insert_buffer -net [$net getName] -buffer_cell $gate_buffer -location [list $cx $cy] \
        -buffer_name gate_buf -net_name gate_net
      incr gated
      continue
    }
    # Registers spread wider than ECO_GATE_SPLIT um: two buffers, one for each half along
    # the longer side
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {$width >= $height ? $x : $y}] $x $y \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set loads [lsort -integer -index 0 $loads]
    set half [expr {[llength $loads] / 2}]
    foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
      set xs [lsort -integer [lmap load $group {lindex $load 1}]]
      set ys [lsort -integer [lmap load $group {lindex $load 2}]]
      set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2000.0}]
      set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2000.0}]
      set pins [lmap load $group {lindex $load 3}]
      if {[llength $pins] > 1} {
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $gate_buffer \
          -location [list $cx $cy] -buffer_name gate_buf -net_name gate_net
      } else {
        insert_buffer -load_pins $pins -buffer_cell $gate_buffer \
          -location [list $cx $cy] -buffer_name gate_buf -net_name gate_net
      }
    }
    incr gated
    incr split
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match gate_net* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  utl::info FLW 992 "$gated clock gates got a buffer under them ($gate_buffer), $split of them two"
  return $gated
}
