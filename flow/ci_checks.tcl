# CI gate on a placed partition: the committed constraints, the macros and the supplies

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0

# Constraints as committed: every object they name must exist
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|Warning|ERROR|Error} $line]} {
    puts "CI: constraint: $line"
    incr failures
  }
}

# Every endpoint constrained
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
if {[regexp {There (are|is) (\d+) unconstrained endpoint} $setup_log -> verb count]} {
  puts "CI: $count unconstrained endpoints"
  incr failures
}

# Macros inside the core, on the row grid, unrotated and apart from each other
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    puts "CI: macro $name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CI: macro $name lies outside the core"
    incr failures
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    puts "CI: macro $name is off the site grid"
    incr failures
  }
  if {[$macro getOrient] ne "R0"} {
    puts "CI: macro $name has orientation [$macro getOrient]"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "CI: macro $name overlaps [$other getName]"
      incr failures
    }
  }
}

# Every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "CI: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr failures
    }
  }
}

# The grid reaches every macro and tap cell. Movable cells are taken out first, in
# this session only, because they are not on their rows before legalization.
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    $inst setPlacementStatus NONE
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "CI: supply $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  utl::error FLW 930 "CI checks: $failures failures"
}
utl::info FLW 931 "CI checks passed: constraints, endpoints, [llength $macros] macros, supplies"
