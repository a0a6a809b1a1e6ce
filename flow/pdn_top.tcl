# Top power grid: rails and M5/M6 straps for the top's own cells, M7 straps over
# everything including the partitions, and an M8/M9 mesh carrying the supply in

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells in the band and the channels
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0

# Supply mesh
# The bumps feed M9, whose 0.4 ohm a square made the 21.6 um mesh the larger part of the
# drop. Straps of 1.8 um, under M8's and M9's 2.0 um limit and the 1.805 um width that
# needs two cuts, repeat every 6.48 um (24 rows) with VDD and VSS half a pitch apart, which
# leaves 1.44 um between edges against the 1.0 um rule for wide wires.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.44 -pitch 6.48 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.44 -pitch 6.48 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the cut spacing rules above M6, so the cuts are
# spread out: V6 spacing needs 0.078 um, and V8 0.114 um for the GDS to stream.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rov_slice rov_ticket} \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
