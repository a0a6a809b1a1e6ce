# Ticket unit at 1.0 GHz: the base revision's settings with the ECO's constraints

include $(FLOW_DIR)/rov_ticket/config.mk

export SDC_FILE = $(ECO_DIR)/rov_ticket/rov_ticket_eco.sdc
export ROV_SDC_FILE = $(SDC_FILE)

# Rounds
export ECO_SETUP_MARGIN = 10
# The scan inputs' paths keep hold buffers of the base
export ECO_SETUP_HOLD_CELLS = 1
# Vt swaps first, since they keep the cell's layout and its wires
export ECO_SETUP_MOVES = vt_swap,sizeup,buffer,split
# Sign-off judges clock-pin slew at the typical corner, so the round loads it too
export CORNERS = slow typical fast
# On the base's extracted wires two words read 78.2 and 66.5 ps at their clock pins at the
# typical corner, and a third 56.6 ps. Their buffers switch in 20 to 42 ps, and the rest is
# lost on leaf wires of 110 to 120 um, through up to 100 vias, to flops that stand in a ring
# around the buffer. Such words' registers are drawn in to within 8 um of it.
# On ticket_route_6 the worst leaf read 59.2 ps at TT, under the limit, and drawing its
# registers in at a threshold of 55 ps took it to 109.0 ps once its net was routed again
# (ticket_eco1g_1): the round acts only on a leaf over the limit.
export ECO_CLOCK_PIN_SLEW = 60
export ECO_CLOCK_PIN_REACH = 8
# Data slew to 10% under the kit's 320 ps, since the nets that the round changes are
# estimated until the next extraction. The drain copies' write-data nets, which a BUFx24
# drives to 96 flops across a bank, read up to 321 ps at their far loads at FF.
export ECO_SLEW_SPLIT = 288
export ECO_SLEW_BUFFER = BUFx10_ASAP7_75t_R
