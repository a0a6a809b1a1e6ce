# Interlock top at 1.0 GHz: the base revision's settings with the ECO's constraints, and the
# partitions' views and GDS from their own ECO revisions

include $(FLOW_DIR)/rov_top/config.mk

export SDC_FILE = $(ECO_DIR)/rov_top/rov_top_eco.sdc
export ROV_SDC_FILE = $(SDC_FILE)

# The partitions at 1.0 GHz, their views written from their last rounds (eco/eco.mk) as the
# base's are, one corner a session. Their pins and outlines are frozen, so the top's
# database keeps the base's abstracts.
export ADDITIONAL_LEFS = $(BUILD_DIR)/eco/rov_slice/rov_slice.lef $(BUILD_DIR)/eco/rov_ticket/rov_ticket.lef
export ADDITIONAL_GDS = $(BUILD_DIR)/eco/rov_slice/final.gds $(BUILD_DIR)/eco/rov_ticket/final.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BUILD_DIR)/eco/rov_slice/rov_slice_slow.lib $(BUILD_DIR)/eco/rov_ticket/rov_ticket_slow.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BUILD_DIR)/eco/rov_slice/rov_slice_typical.lib $(BUILD_DIR)/eco/rov_ticket/rov_ticket_typical.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BUILD_DIR)/eco/rov_slice/rov_slice_fast.lib $(BUILD_DIR)/eco/rov_ticket/rov_ticket_fast.lib

# Rounds
# Sign-off judges clock-pin slew at the typical corner, so the round loads it too
export CORNERS = slow typical fast
export ECO_SETUP_MARGIN = 10
# Vt swaps first, since they keep the cell's layout and its wires
export ECO_SETUP_MOVES = vt_swap,sizeup,buffer,split
# The scan inputs' paths keep the base's hold buffers, as in the ticket unit
export ECO_SETUP_HOLD_CELLS = 1
# Data slew to 10% under the kit's 320 ps, since the nets that the round changes are
# estimated until the next extraction
export ECO_SLEW_SPLIT = 288
export ECO_SLEW_BUFFER = BUFx10_ASAP7_75t_R
