# Layer resistance and capacitance of the platform, with clock wires estimated on M5.
# The platform's clock estimate (51 ohm/um) is well above M5's 19, which the trees
# mostly use, and would overstate insertion delay.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
