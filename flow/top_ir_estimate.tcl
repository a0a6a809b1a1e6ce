# Static drop of the top's grid over the global route, an estimate ahead of routing
# The top's own cells draw their power at the typical corner with the timer's default
# activity, and each partition draws its own sign-off power through its M6 pins.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
  }
}
foreach level {rov_slice rov_ticket} {
  read_liberty $::env(BUILD_DIR)/$level/${level}_typical.lib
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# The platform gives M8 and M9 no resistance. Sign-off takes 0.4 ohm a square for them.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
estimate_parasitics -placement
report_power

# Partition power
set figures [open $::env(ROV_SIGNOFF_FIGURES)]
while {[gets $figures line] >= 0} {
  lassign [split $line ,] level figure value
  if {$figure eq "power_mw"} {
    set power($level) $value
  }
}
close $figures
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![info exists power($master)]} {
    utl::error FLW 970 "no power_mw for $master in $::env(ROV_SIGNOFF_FIGURES)"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power($master) / 1000.0}]
  utl::info FLW 971 "[$inst getName]: $power($master) mW"
}

# Feed points of the sign-off configuration, each a source 0.5 um wide
set points [open $::env(ROV_POWER_SOURCES)]
set net ""
while {[gets $points line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[} $line -> net]} {
    set sources($net) {}
  } elseif {[regexp {^\]} $line]} {
    set net ""
  } elseif {$net ne "" && [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    lappend sources($net) [list $x $y]
  }
}
close $points
set volts(VDD) 0.7
set volts(VSS) 0.0
foreach net {VDD VSS} {
  if {![info exists sources($net)] || [llength $sources($net)] == 0} {
    utl::error FLW 972 "no M9 sources for $net in $::env(ROV_POWER_SOURCES)"
  }
  set file $::env(REPORTS_DIR)/ir_sources_$net.csv
  set out [open $file w]
  foreach point $sources($net) {
    puts $out "[lindex $point 0], [lindex $point 1], 0.5, $volts($net)"
  }
  close $out
  utl::info FLW 973 "$net: [llength $sources($net)] feed points"
  set_pdnsim_net_voltage -net $net -voltage $volts($net)
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
