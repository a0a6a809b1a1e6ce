# Ticket unit, hardened once, at the west end of the top

export PLATFORM = asap7
export DESIGN_NAME = rov_ticket
export DESIGN_NICKNAME = rov_ticket

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SDC_DIR)/rov_ticket.sdc

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Floorplan, written by flow/floorplan.py from the synthesized area
-include $(WORK_HOME)/floorplan/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_IO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch_gates.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
# At 0.66 the cells packed into nine tenths of the core and left its south strip empty
# (ticket_route_2); 0.62 stands just above the 59.3% that global placement reads.
export PLACE_DENSITY = 0.62
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# Scan chains, stitched by location in clock-gate order out from the east edge and back
export SCAN_CHAINS = 8
export SCAN_EDGE = east

# Clock tree
# The SRAM clock pins are kept off the clock net while the tree is built and joined to
# the register tree after it. Repair runs in the hook, after the constraints are read
# again over the tree. Hold is repaired with 8 ps to spare, since flat timing of the top
# reads hold inside a partition a few picoseconds worse.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post_gates.tcl
export ROV_CTS_POST_TCL = $(FLOW_DIR)/cts_post.tcl
# Each word gate moves to its 8 flops' middle and drives them through a BUFx8 there, or a
# BUFx4 where they lie within 30 um, so that the gated registers come out within 35 ps of
# each other and the tree balances them through the gates. The ICGx1 far from its BUFx8
# had spread the registers' clock over 184 ps (ticket_route_2). An ICGx5 driving its
# flops directly reached those 40 um apart or more with over 57 ps of clock slew at the
# slow corner on estimated wires, too close to the 60 ps allowed at the typical corner
# once extracted. No word spans the 100 um beyond which a gate gets two buffers, since
# an ICGx1 drove two BUFx8 35 um apart 72 ps late.
# The registers of each gate buffer's net are then drawn in to within ROV_GATE_REACH um
# of it ($(FLOW_DIR)/gate_buffers_drawn.tcl, around $(FLOW_DIR)/gate_buffers.tcl): two
# words of ticket_route_3 whose flops stood in a ring about 70 um across read 78.2 and
# 66.5 ps of clock-pin slew at the typical corner on leaf wires of 110 to 120 um.
# At 16 um (ticket_route_4) one word still read 78.4 ps, which the timing ECO below takes
# up. At 8 um 5,692 registers moved, and global routing kept overflow after the tree
# stage's repair (GRT-0116), M3 at 75% of its resources.
export ROV_GATE_BUFFERS_TCL = $(FLOW_DIR)/gate_buffers_drawn.tcl
export ROV_GATE_REACH = 16
export ROV_GATE_BUFFER = BUFx8_ASAP7_75t_R
export ROV_GATE_SPAN = 30
export ROV_GATE_SMALL_BUFFER = BUFx4_ASAP7_75t_R
export ROV_GATE_SPLIT = 100
export ROV_CLOCK_MEAN = 330
export ROV_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export ROV_SDC_FILE = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export HOLD_SLACK_MARGIN = 8
# BUFx12 and BUFx16f take the register tree from four levels to three
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_partition.tcl

# Timing ECO
# On the routed database and its extracted wires (flow/eco.tcl). The word gates got their
# buffers at the clock tree stage, so the ECO adds none.
export ECO_SRAM_BUFFER = BUFx4_ASAP7_75t_R
export ECO_SETUP_MARGIN = 15
# Word gates' buffers whose flops read over 75 ps of clock slew at the slow corner on the
# extracted wires, about 57 ps at the typical corner, become BUFx16f
# and their registers are drawn in to within 8 um of them
export ECO_CLOCK_SLEW = 75
export ECO_CLOCK_BUFFER = BUFx16f_ASAP7_75t_R
export ECO_CLOCK_REACH = 8

# Finishing
# Data loads that read over 300 ps on the ECO's routed and extracted wires get a buffer of
# their own (flow/routed_slew.tcl), and the changed nets are routed again. ticket_route_5's ECO
# judged the nets that it changed on their estimate, and one of them read 334.4 ps against
# the limit of 320 ps once routed; run on that route, the step split five nets' loads and
# left no violation on its estimate.
export ROUTED_SLEW_SCRIPT = $(FLOW_DIR)/routed_slew.tcl
export ROUTED_SLEW_SPLIT = 300
export ROUTED_SLEW_BUFFER = BUFx10_ASAP7_75t_R
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
