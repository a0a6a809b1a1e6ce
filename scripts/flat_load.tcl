# The hierarchy flat in OpenSTA: every level's netlist and parasitics under the top's constraints

set flat_dir $::env(FLAT_DIR)
set flat_stage $::env(FLAT_STAGE)
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set flat_problems {}

# Libraries of the corner. The kit also ships a later fast SIMPLE RVT file, and the flow reads the
# first release of each, as this does.
array set corner_tag {slow SS fast FF typical TT}
foreach vt {RVT LVT SLVT} {
    foreach group {AO OA INVBUF SIMPLE SEQ} {
        set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_2*.lib*]]
        if {![llength $files]} {
            error "no $corner Liberty for $group $vt"
        }
        read_liberty [lindex $files 0]
    }
}

# The register file has a typical view only, at every corner
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Netlists, linked without black boxes so that a missing module stops the session
set partitions {rov_slice rov_ticket}
foreach level [concat $partitions rov_top] {
    if {![file exists $flat_dir/$level.v] || ![file exists $flat_dir/$level.spef]} {
        error "$level has no netlist or parasitics in $flat_dir"
    }
    read_verilog $flat_dir/$level.v
}
link_design -no_black_boxes rov_top

# Each copy of a partition takes its level's parasitics under its instance name
set partition_copies {}
foreach instance [get_cells *] {
    set cell [get_property $instance ref_name]
    if {$cell in $partitions} {
        lappend partition_copies [get_full_name $instance] $cell
    }
}
if {[llength $partition_copies] != 10} {
    error "expected four slices and one ticket unit, found [llength $partition_copies] / 2 partitions"
}
puts "flat: $flat_stage netlists linked at the $corner corner, partitions [dict keys $partition_copies]"

# Output of a script as a string. OpenSTA's with_output_to_variable runs its body in a scope of its
# own and drops its errors, so it is not used.
proc capture {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result options]
    set text [sta::redirect_string_end]
    if {$code} {
        return -options $options $result
    }
    return $text
}

# Parasitics before the constraints, so that the port budgets count from clock arrivals on
# extracted wires. They are read once only, because a second read_spef -path adds its
# capacitance to the first.
set spef_messages [capture {
    read_spef $flat_dir/rov_top.spef
    dict for {instance level} $partition_copies {
        read_spef -path $instance $flat_dir/$level.spef
    }
}]
foreach line [split $spef_messages "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
        lappend flat_problems "parasitics: $line"
    }
}

# Constraints of the top. Once the trees are built, clocks are propagated and the port budgets
# count from the registers' mean arrival.
set tree_built [expr {$flat_stage ni {floorplan global_place placed}}]
if {$tree_built} {
    set ::clock_tree_built 1
}
set constraints constraints/rov_top.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set constraints $::env(FLAT_SDC)
}
source $constraints
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# The slices' constraints derate the register file by 10%, because it has a typical view only. The
# top's constraints never see it, so the flat session adds the same derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# The port loads came after the parasitics, so every delay is computed afresh
sta::delays_invalid

# Every driver with a load must be annotated. Unused inputs and the register files' unused read
# bits drive nothing and have no parasitics.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    if {[get_ports -quiet $name] ne ""} {
        set nets [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
        set nets [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        lappend flat_problems "parasitics: unannotated driver $name not found"
        continue
    }
    set loads 0
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
                incr loads
            }
        }
    }
    if {$loads > 0} {
        lappend flat_problems "parasitics: $name drives loads but has no parasitics"
    }
}
regexp {Found (\d+) partially} $annotation -> partial
if {![info exists partial]} {
    error "report_parasitic_annotation gave no count of partially annotated drivers"
}
if {$partial > 0} {
    lappend flat_problems "parasitics: $partial drivers only partly annotated"
}
