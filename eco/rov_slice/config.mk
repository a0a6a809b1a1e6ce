# Interlock slice at 1.0 GHz: the base revision's settings with the ECO's constraints

include $(FLOW_DIR)/rov_slice/config.mk

export SDC_FILE = $(ECO_DIR)/rov_slice/rov_slice_eco.sdc
export ROV_SDC_FILE = $(SDC_FILE)

# Rounds
# Setup is repaired to 10 ps. On the base's sign-off parasitics the round reads 2.4 ps less
# than sign-off does, and the nets that it changes are estimated until the next extraction.
export ECO_SETUP_MARGIN = 10
# Vt swaps first, since they keep the cell's layout and its wires
export ECO_SETUP_MOVES = vt_swap,sizeup,buffer,split
