# Interlock top: crossbar, register block, root clock gates, and the partitions as macros

export PLATFORM = asap7
export DESIGN_NAME = rov_top
export DESIGN_NICKNAME = rov_top

# Synthesis; the partitions are black boxes here and macros from their abstracts on
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rov_slice rov_ticket
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_top.tcl
# The front end still elaborates the black boxes' bodies, which reach the register file
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SDC_FILE = $(SDC_DIR)/rov_top.sdc
export ADDITIONAL_LEFS = $(BUILD_DIR)/rov_slice/rov_slice.lef $(BUILD_DIR)/rov_ticket/rov_ticket.lef
export GDS_ALLOW_EMPTY = fake.*

# Timing corners, with the partitions' views written one corner per session
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BUILD_DIR)/rov_slice/rov_slice_slow.lib $(BUILD_DIR)/rov_ticket/rov_ticket_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BUILD_DIR)/rov_slice/rov_slice_fast.lib $(BUILD_DIR)/rov_ticket/rov_ticket_fast.lib

# Floorplan, written by flow/floorplan.py around the partitions' outlines
-include $(WORK_HOME)/floorplan/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
# The macro placer checks the fixed partitions and this halo against the core,
# and the ticket unit stands within 4.32 um of its north and south edges
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 0.864
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl

# Placement; the top's signals may use M7, which crosses the partitions
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/reset_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
# The crossbar at the centre of the band overflowed global routing when placed at 0.55
export PLACE_DENSITY = 0.40
export PRE_RESIZE_TCL = $(FLOW_DIR)/top_place_release.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# The top's own scan chains, out from the east edge and back. Chains 4 to 27 pass
# through to the partitions in the RTL.
export SCAN_CHAINS = 4
export SCAN_CHAIN_CLOCKS = clk clk clk aclk
export SCAN_EDGE = east

# Clock tree
# The root gates stay off the clock net while the tree is built, and are then fed ahead
# of it and balanced by hand against the partitions' views. Clock wires are estimated
# on M5, and the supply mesh's M8 and M9 get a resistance. Repair runs in the hook,
# after the constraints are read again over the tree.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/top_wire_rc.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ROV_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 8
# The status counters lie along the 10 um channels between the slices, one of them split
# over two channels 70 um apart, and the builder's clusters put a flop 70 um from the rest
# of its leaf (271 ps of clock slew and a 47 ps hold miss in top_route_2). Leaves are held
# to 20 um across.
export CTS_CLUSTER_DIAMETER = 20
# Sourced by the hooks, and named here so that the stage's stamp follows them
export ROV_CLOCK_SCRIPTS = $(FLOW_DIR)/top_clock_procs.tcl \
  $(FLOW_DIR)/top_clock_report.tcl

# Global route
# The tree stage wrote its choice of the budgets' reference register into the SDC that
# this stage reads. The hook reads the constraints again over the global route's own
# parasitics, so that the register is chosen as sign-off chooses it, and repairs after it
# in place of the stage's own repair.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/top_grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/top_grt_post.tcl
export ROV_SDC_FILE = $(SDC_FILE)
# Sourced by the hook, and named here so that the stage's stamp follows it
export ROV_GRT_SCRIPTS = $(FLOW_DIR)/top_clock_procs.tcl

# Timing ECO
# On the routed database (flow/top_eco.tcl): the root gates become ICGx4, clock pins over
# 75 ps at the slow corner get a BUFx8 beside them, and delay buffers ahead of each root
# gate balance its partition against the top's registers through the partition's view.
export ECO_ROOT_GATE = ICGx4_ASAP7_75t_R
# top_route_5's ECO left 5 clock pins between 60 and 72.6 ps at the slow corner with 75,
# against sign-off's 60 ps at the typical corner
export ECO_CLOCK_SLEW = 65
export ECO_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
# Nets whose extracted wires read over 290 ps of slew at the slow corner, against the
# limit of 320 ps, which repair_design left in top_route_5 (17 pins with the test pins
# held, 64 nets with them free): one load over 100 um away gets BUFx6f repeaters, other
# drivers a stronger cell up to drive 6
export ECO_SLEW_TARGET = 290
export ECO_SLEW_SEGMENT = 100
export ECO_SLEW_REPEATER = BUFx6f_ASAP7_75t_R
export ECO_SLEW_MAX_DRIVE = 6
# Each attempt of the ECO's route ends after 32 passes, and the next one starts from its
# database with the nets of the violations left unrouted. In top_route_11, where the ECO
# routed every net again, an attempt cut at 20 passes kept 7 violations from pass 16 on, and
# the next attempt began again with a pass over the whole die (545 violations). The ECO's
# new cells keep a site free on each side.
export ECO_ROUTE_ITERATIONS = 32
# top_route_5's ECO route stopped twice on DRT-1231 and then ended with 2 shorts after 32
# iterations; an attempt that ends with violations now hands its database to the next
export ECO_ROUTE_RETRIES = 6
# The changed nets are routed on guides from a full global route with no wire in place
# (flow/top_full_route.tcl), since the ECO's global route with the other nets' wires in
# place ran them across the die (top_route_6 to top_route_8). The repair aims 20 ps above
# the setup that it reads, since it reads the changed nets' wires as estimates (the main
# flow's route moved the top's worst setup from +0.9 ps at global route to -42.6 ps on the
# extracted wires in top_route_5)
export ECO_SETUP_MARGIN = 20

# Finishing
# Slew, setup and hold repaired on the ECO's routed and extracted wires, and the changed
# nets routed as the ECO routes them (flow/top_routed_timing.tcl): in top_route_13 the ECO,
# which judged its own new nets on their estimate, read setup +21.3 ps and hold +0.1 ps, and
# its route read setup -20.2 ps at SS, hold -54.0 ps at FF and 6 pins over the slew limit in
# the final report and at sign-off alike. Data loads over 300 ps get a buffer halfway from
# their driver; setup takes Vt swaps and sizing alone, 10 ps above zero; hold takes the flow's
# hold buffers to HOLD_SLACK_MARGIN.
export ROUTED_TIMING_SCRIPT = $(FLOW_DIR)/top_routed_timing.tcl
export ROUTED_TIMING_SLEW = 300
# A clock net's loads over 200 ps get a buffer too. On top_route_13 the ECO's clock-pin buffer
# ahead of u_slice3's clock pin read 223.5 ps at its input, at the end of 160 um of wire that
# the ECO had estimated, and the clock reached the pin 70 ps after the ECO's balance at FF,
# which left the L2 ready input into the slice 44.5 ps short of hold; a crossbar entry's clock
# branch read 210 to 215 ps at five loads, whose registers' late clock left a scan link into
# them 54.0 ps short.
export ROUTED_TIMING_CLOCK_SLEW = 200
# A register's clock pin over 60 ps at SS gets a buffer too: sign-off allows 60 ps at TT, and
# on top_route_13 read 85.5 ps there at slice_rst_n[2], 105 um from its driver
export ROUTED_TIMING_CLOCK_PIN_SLEW = 60
# Port registers of clk are brought within this many ps of their mean at SS and FF, against
# the 52.1 ps (5% of the period) that sign-off allows at each corner, in at most this many
# rounds; early ones get this buffer ahead of their clock pins
export ROUTED_TIMING_PORT_SKEW = 40
export ROUTED_TIMING_PORT_ROUNDS = 4
export ROUTED_TIMING_PORT_DELAY_BUFFER = BUFx4_ASAP7_75t_R
export ROUTED_TIMING_BUFFER = BUFx10_ASAP7_75t_R
export ROUTED_TIMING_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export ROUTED_TIMING_SETUP_MARGIN = 10
# Endpoints that the hold repair leaves get up to 4 delay cells each ahead of their pin, each
# the longest of these that leaves the endpoint's setup at the margin
export ROUTED_TIMING_HOLD_CELLS = HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
export ROUTED_TIMING_HOLD_STAGES = 4
# New cells stay this far from each partition's corners, the macro placer's halo: in
# top_route_14 a buffer legalized 0.54 um above u_slice1's north-east corner held the route's
# last violations, all on that buffer's net, from its 10th pass to its 32nd
export ROUTED_TIMING_CORNER_KEEPOUT = 2.16
# The ECO's route stopped on DRT-1231 at these two pins, an entry register's SE and a status
# counter's SI, in top_route_5, top_route_6 and top_route_13 (the second stop cost 51 min
# there): this step's route takes both registers' nets again from the start, and so does each
# attempt that resumes from one that ended with violations
export ROUTED_TIMING_UNROUTE_FIRST = u_crossbar.g_port\[3\].u_port.g_entry\[0\].entry_write\[154\]$$_DFF_P_ \
  u_status.g_slice\[3\].u_writes_out.count\[8\]$$_SDFF_PP0_
# The partitions' own GDS goes into the top's
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/top_final_post.tcl
export ROV_FINAL_SCRIPTS = $(FLOW_DIR)/final_post.tcl \
  $(FLOW_DIR)/top_clock_report.tcl \
  $(FLOW_DIR)/top_clock_procs.tcl
export ADDITIONAL_GDS = $(BUILD_DIR)/rov_slice/final.gds $(BUILD_DIR)/rov_ticket/final.gds
