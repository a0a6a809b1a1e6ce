# Interlock slice, hardened once and placed four times at the top

export PLATFORM = asap7
export DESIGN_NAME = rov_slice
export DESIGN_NICKNAME = rov_slice

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SDC_DIR)/rov_slice.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Timing corners; the register file has a typical view only, so it serves both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan, written by flow/floorplan.py from the synthesized area
-include $(WORK_HOME)/floorplan/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_IO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(WORK_HOME)/floorplan/hold_room.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch_gates.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
# At 0.62 the cells left the south-west corner empty (slice_route_2); 0.56 stands just
# above the 52.6% that global placement reads.
export PLACE_DENSITY = 0.56
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# Scan chains, stitched by location in clock-gate order out from the north edge and back
export SCAN_CHAINS = 4
export SCAN_EDGE = north

# Clock tree
# The SRAM clock pins are kept off the clock net while the tree is built and joined to
# the register tree after it. Repair runs in the hook, after the constraints are read
# again over the tree. Hold is repaired with 8 ps to spare, since flat timing of the top
# reads hold inside a partition a few picoseconds worse.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post_gates.tcl
export ROV_CTS_POST_TCL = $(FLOW_DIR)/cts_post.tcl
# Each gate of up to 20 flops, the word and tag gates, moves to its flops' middle and
# becomes an ICGx5, which drives them without a buffer, so that the tree builder balances
# them against the ungated registers; the four FIFO entry gates of 188 flops get trees.
# With a BUFx8 under each small gate, and trees under the tag gates, the registers' clock
# spread over 94 ps (slice_route_2).
export ROV_TREE_REGISTERS = 20
export ROV_GATE_CELL = ICGx5_ASAP7_75t_R
export ROV_CLOCK_MEAN = 330
export ROV_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export ROV_SDC_FILE = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export HOLD_SLACK_MARGIN = 8
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_partition.tcl

# Timing ECO
# On the routed database and its extracted wires (flow/eco.tcl): the SRAMs' clock pins get
# a BUFx4 of their own.
export ECO_SRAM_BUFFER = BUFx4_ASAP7_75t_R
# The ECO's worst port path, from l2_ready, read +16.9 ps at a 15 ps margin where the final
# report read -4.2 ps, and +30.0 ps at a 30 ps margin where the final report read +0.7 ps
# and sign-off -4.5 ps: the register that stands for the mean clock arrival, and the SRAM
# leaves' clock wires, which the ECO estimates, read apart between the sessions.
export ECO_SETUP_MARGIN = 45

# Finishing
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
