# Netlist and parasitics of one level, for the checks that time and simulate the hierarchy flat

set level $::env(LEVEL)
set odb $::env(LEVEL_ODB)
set out $::env(EXPORT_DIR)
set platform $::env(PLATFORM_DIR)

# The top's database holds the partitions as macros, so their views are read to link it
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_TT_nldm_2*.lib*] {
    read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
foreach partition {rov_slice rov_ticket} {
    if {$level eq "rov_top"} {
        read_liberty build/$partition/${partition}_typical.lib
    }
}
read_db $odb

# Taps, fillers and other cells without signal pins have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0 || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$level.v

# A routed database is extracted with the kit's rules, and a placed one gets estimates from the
# platform's layer values.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$level.spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $out/$level.spef
}
puts "export: $level from $odb, [expr {$routed ? "extracted" : "estimated at placement"}]"
