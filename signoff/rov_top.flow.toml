# rov_top: files, modes and test structures from the implementation

[files]
synth = "build/rov_top/synth.v"
odb = "build/rov_top/final.odb"
gds = "build/rov_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rov_top.sdc"]
vars = { ROV_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rov_top.sdc"]
vars = { ROV_MODE = "shift" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties the top's own scan outputs low and passes the partitions' chains through"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in test mode each synchronized reset follows its port, so the tester drives the resets directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released on clk by a two-flop synchronizer, whose second stage loads seven third-stage copies"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func"]
reason = "register reset, asserted asynchronously and released on aclk by a two-flop synchronizer"

# Supply feed points: a bump array over the M9 straps, written by
# flow/rov_top/feed_points.py (4 rows of 9 bumps, 43.2 um apart)
[power]
sources.VDD = [
  ["M9", 6.864, 11.000],
  ["M9", 6.864, 15.000],
  ["M9", 6.864, 19.000],
  ["M9", 6.864, 23.000],
  ["M9", 93.264, 11.000],
  ["M9", 93.264, 15.000],
  ["M9", 93.264, 19.000],
  ["M9", 93.264, 23.000],
  ["M9", 179.664, 11.000],
  ["M9", 179.664, 15.000],
  ["M9", 179.664, 19.000],
  ["M9", 179.664, 23.000],
  ["M9", 266.064, 11.000],
  ["M9", 266.064, 15.000],
  ["M9", 266.064, 19.000],
  ["M9", 266.064, 23.000],
  ["M9", 352.464, 11.000],
  ["M9", 352.464, 15.000],
  ["M9", 352.464, 19.000],
  ["M9", 352.464, 23.000],
  ["M9", 50.064, 54.200],
  ["M9", 50.064, 58.200],
  ["M9", 50.064, 62.200],
  ["M9", 50.064, 66.200],
  ["M9", 136.464, 54.200],
  ["M9", 136.464, 58.200],
  ["M9", 136.464, 62.200],
  ["M9", 136.464, 66.200],
  ["M9", 222.864, 54.200],
  ["M9", 222.864, 58.200],
  ["M9", 222.864, 62.200],
  ["M9", 222.864, 66.200],
  ["M9", 309.264, 54.200],
  ["M9", 309.264, 58.200],
  ["M9", 309.264, 62.200],
  ["M9", 309.264, 66.200],
  ["M9", 6.864, 97.400],
  ["M9", 6.864, 101.400],
  ["M9", 6.864, 105.400],
  ["M9", 6.864, 109.400],
  ["M9", 93.264, 97.400],
  ["M9", 93.264, 101.400],
  ["M9", 93.264, 105.400],
  ["M9", 93.264, 109.400],
  ["M9", 179.664, 97.400],
  ["M9", 179.664, 101.400],
  ["M9", 179.664, 105.400],
  ["M9", 179.664, 109.400],
  ["M9", 266.064, 97.400],
  ["M9", 266.064, 101.400],
  ["M9", 266.064, 105.400],
  ["M9", 266.064, 109.400],
  ["M9", 352.464, 97.400],
  ["M9", 352.464, 101.400],
  ["M9", 352.464, 105.400],
  ["M9", 352.464, 109.400],
  ["M9", 50.064, 140.600],
  ["M9", 50.064, 144.600],
  ["M9", 50.064, 148.600],
  ["M9", 50.064, 152.600],
  ["M9", 136.464, 140.600],
  ["M9", 136.464, 144.600],
  ["M9", 136.464, 148.600],
  ["M9", 136.464, 152.600],
  ["M9", 222.864, 140.600],
  ["M9", 222.864, 144.600],
  ["M9", 222.864, 148.600],
  ["M9", 222.864, 152.600],
  ["M9", 309.264, 140.600],
  ["M9", 309.264, 144.600],
  ["M9", 309.264, 148.600],
  ["M9", 309.264, 152.600],
]
sources.VSS = [
  ["M9", 48.064, 11.000],
  ["M9", 48.064, 15.000],
  ["M9", 48.064, 19.000],
  ["M9", 48.064, 23.000],
  ["M9", 134.464, 11.000],
  ["M9", 134.464, 15.000],
  ["M9", 134.464, 19.000],
  ["M9", 134.464, 23.000],
  ["M9", 220.864, 11.000],
  ["M9", 220.864, 15.000],
  ["M9", 220.864, 19.000],
  ["M9", 220.864, 23.000],
  ["M9", 307.264, 11.000],
  ["M9", 307.264, 15.000],
  ["M9", 307.264, 19.000],
  ["M9", 307.264, 23.000],
  ["M9", 4.864, 54.200],
  ["M9", 4.864, 58.200],
  ["M9", 4.864, 62.200],
  ["M9", 4.864, 66.200],
  ["M9", 91.264, 54.200],
  ["M9", 91.264, 58.200],
  ["M9", 91.264, 62.200],
  ["M9", 91.264, 66.200],
  ["M9", 177.664, 54.200],
  ["M9", 177.664, 58.200],
  ["M9", 177.664, 62.200],
  ["M9", 177.664, 66.200],
  ["M9", 264.064, 54.200],
  ["M9", 264.064, 58.200],
  ["M9", 264.064, 62.200],
  ["M9", 264.064, 66.200],
  ["M9", 350.464, 54.200],
  ["M9", 350.464, 58.200],
  ["M9", 350.464, 62.200],
  ["M9", 350.464, 66.200],
  ["M9", 48.064, 97.400],
  ["M9", 48.064, 101.400],
  ["M9", 48.064, 105.400],
  ["M9", 48.064, 109.400],
  ["M9", 134.464, 97.400],
  ["M9", 134.464, 101.400],
  ["M9", 134.464, 105.400],
  ["M9", 134.464, 109.400],
  ["M9", 220.864, 97.400],
  ["M9", 220.864, 101.400],
  ["M9", 220.864, 105.400],
  ["M9", 220.864, 109.400],
  ["M9", 307.264, 97.400],
  ["M9", 307.264, 101.400],
  ["M9", 307.264, 105.400],
  ["M9", 307.264, 109.400],
  ["M9", 4.864, 140.600],
  ["M9", 4.864, 144.600],
  ["M9", 4.864, 148.600],
  ["M9", 4.864, 152.600],
  ["M9", 91.264, 140.600],
  ["M9", 91.264, 144.600],
  ["M9", 91.264, 148.600],
  ["M9", 91.264, 152.600],
  ["M9", 177.664, 140.600],
  ["M9", 177.664, 144.600],
  ["M9", 177.664, 148.600],
  ["M9", 177.664, 152.600],
  ["M9", 264.064, 140.600],
  ["M9", 264.064, 144.600],
  ["M9", 264.064, 148.600],
  ["M9", 264.064, 152.600],
  ["M9", 350.464, 140.600],
  ["M9", 350.464, 144.600],
  ["M9", 350.464, 148.600],
  ["M9", 350.464, 152.600],
]

# Register block ports that the design does not read or drive, as the interface
# description's register map and AXI4-Lite section give them
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]", "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]"]
reason = "the register block ignores the protection type of an access"

[[allow]]
what = "unread_input"
names = ["axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register field lies in these data bits: CONTROL keeps bits 4:0 and 8, CLEAR bit 0, so bytes 2 and 3 and their strobes write nothing"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2), whose low bit is 0"
