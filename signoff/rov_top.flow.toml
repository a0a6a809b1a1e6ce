# rov_top: test structures, crossings, supply feed points and allowed ports from the
# implementation, which both revisions share; each revision's configuration names its files
# and modes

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
  ["M9", 8.104, 11.000],
  ["M9", 8.104, 15.000],
  ["M9", 8.104, 19.000],
  ["M9", 8.104, 23.000],
  ["M9", 14.584, 11.000],
  ["M9", 14.584, 15.000],
  ["M9", 14.584, 19.000],
  ["M9", 14.584, 23.000],
  ["M9", 85.864, 11.000],
  ["M9", 85.864, 15.000],
  ["M9", 85.864, 19.000],
  ["M9", 85.864, 23.000],
  ["M9", 92.344, 11.000],
  ["M9", 92.344, 15.000],
  ["M9", 92.344, 19.000],
  ["M9", 92.344, 23.000],
  ["M9", 98.824, 11.000],
  ["M9", 98.824, 15.000],
  ["M9", 98.824, 19.000],
  ["M9", 98.824, 23.000],
  ["M9", 176.584, 11.000],
  ["M9", 176.584, 15.000],
  ["M9", 176.584, 19.000],
  ["M9", 176.584, 23.000],
  ["M9", 183.064, 11.000],
  ["M9", 183.064, 15.000],
  ["M9", 183.064, 19.000],
  ["M9", 183.064, 23.000],
  ["M9", 260.824, 11.000],
  ["M9", 260.824, 15.000],
  ["M9", 260.824, 19.000],
  ["M9", 260.824, 23.000],
  ["M9", 267.304, 11.000],
  ["M9", 267.304, 15.000],
  ["M9", 267.304, 19.000],
  ["M9", 267.304, 23.000],
  ["M9", 273.784, 11.000],
  ["M9", 273.784, 15.000],
  ["M9", 273.784, 19.000],
  ["M9", 273.784, 23.000],
  ["M9", 345.064, 11.000],
  ["M9", 345.064, 15.000],
  ["M9", 345.064, 19.000],
  ["M9", 345.064, 23.000],
  ["M9", 351.544, 11.000],
  ["M9", 351.544, 15.000],
  ["M9", 351.544, 19.000],
  ["M9", 351.544, 23.000],
  ["M9", 358.024, 11.000],
  ["M9", 358.024, 15.000],
  ["M9", 358.024, 19.000],
  ["M9", 358.024, 23.000],
  ["M9", 46.984, 54.200],
  ["M9", 46.984, 58.200],
  ["M9", 46.984, 62.200],
  ["M9", 46.984, 66.200],
  ["M9", 53.464, 54.200],
  ["M9", 53.464, 58.200],
  ["M9", 53.464, 62.200],
  ["M9", 53.464, 66.200],
  ["M9", 131.224, 54.200],
  ["M9", 131.224, 58.200],
  ["M9", 131.224, 62.200],
  ["M9", 131.224, 66.200],
  ["M9", 137.704, 54.200],
  ["M9", 137.704, 58.200],
  ["M9", 137.704, 62.200],
  ["M9", 137.704, 66.200],
  ["M9", 144.184, 54.200],
  ["M9", 144.184, 58.200],
  ["M9", 144.184, 62.200],
  ["M9", 144.184, 66.200],
  ["M9", 215.464, 54.200],
  ["M9", 215.464, 58.200],
  ["M9", 215.464, 62.200],
  ["M9", 215.464, 66.200],
  ["M9", 221.944, 54.200],
  ["M9", 221.944, 58.200],
  ["M9", 221.944, 62.200],
  ["M9", 221.944, 66.200],
  ["M9", 228.424, 54.200],
  ["M9", 228.424, 58.200],
  ["M9", 228.424, 62.200],
  ["M9", 228.424, 66.200],
  ["M9", 306.184, 54.200],
  ["M9", 306.184, 58.200],
  ["M9", 306.184, 62.200],
  ["M9", 306.184, 66.200],
  ["M9", 312.664, 54.200],
  ["M9", 312.664, 58.200],
  ["M9", 312.664, 62.200],
  ["M9", 312.664, 66.200],
  ["M9", 8.104, 97.400],
  ["M9", 8.104, 101.400],
  ["M9", 8.104, 105.400],
  ["M9", 8.104, 109.400],
  ["M9", 14.584, 97.400],
  ["M9", 14.584, 101.400],
  ["M9", 14.584, 105.400],
  ["M9", 14.584, 109.400],
  ["M9", 85.864, 97.400],
  ["M9", 85.864, 101.400],
  ["M9", 85.864, 105.400],
  ["M9", 85.864, 109.400],
  ["M9", 92.344, 97.400],
  ["M9", 92.344, 101.400],
  ["M9", 92.344, 105.400],
  ["M9", 92.344, 109.400],
  ["M9", 98.824, 97.400],
  ["M9", 98.824, 101.400],
  ["M9", 98.824, 105.400],
  ["M9", 98.824, 109.400],
  ["M9", 176.584, 97.400],
  ["M9", 176.584, 101.400],
  ["M9", 176.584, 105.400],
  ["M9", 176.584, 109.400],
  ["M9", 183.064, 97.400],
  ["M9", 183.064, 101.400],
  ["M9", 183.064, 105.400],
  ["M9", 183.064, 109.400],
  ["M9", 260.824, 97.400],
  ["M9", 260.824, 101.400],
  ["M9", 260.824, 105.400],
  ["M9", 260.824, 109.400],
  ["M9", 267.304, 97.400],
  ["M9", 267.304, 101.400],
  ["M9", 267.304, 105.400],
  ["M9", 267.304, 109.400],
  ["M9", 273.784, 97.400],
  ["M9", 273.784, 101.400],
  ["M9", 273.784, 105.400],
  ["M9", 273.784, 109.400],
  ["M9", 345.064, 97.400],
  ["M9", 345.064, 101.400],
  ["M9", 345.064, 105.400],
  ["M9", 345.064, 109.400],
  ["M9", 351.544, 97.400],
  ["M9", 351.544, 101.400],
  ["M9", 351.544, 105.400],
  ["M9", 351.544, 109.400],
  ["M9", 358.024, 97.400],
  ["M9", 358.024, 101.400],
  ["M9", 358.024, 105.400],
  ["M9", 358.024, 109.400],
  ["M9", 46.984, 140.600],
  ["M9", 46.984, 144.600],
  ["M9", 46.984, 148.600],
  ["M9", 46.984, 152.600],
  ["M9", 53.464, 140.600],
  ["M9", 53.464, 144.600],
  ["M9", 53.464, 148.600],
  ["M9", 53.464, 152.600],
  ["M9", 131.224, 140.600],
  ["M9", 131.224, 144.600],
  ["M9", 131.224, 148.600],
  ["M9", 131.224, 152.600],
  ["M9", 137.704, 140.600],
  ["M9", 137.704, 144.600],
  ["M9", 137.704, 148.600],
  ["M9", 137.704, 152.600],
  ["M9", 144.184, 140.600],
  ["M9", 144.184, 144.600],
  ["M9", 144.184, 148.600],
  ["M9", 144.184, 152.600],
  ["M9", 215.464, 140.600],
  ["M9", 215.464, 144.600],
  ["M9", 215.464, 148.600],
  ["M9", 215.464, 152.600],
  ["M9", 221.944, 140.600],
  ["M9", 221.944, 144.600],
  ["M9", 221.944, 148.600],
  ["M9", 221.944, 152.600],
  ["M9", 228.424, 140.600],
  ["M9", 228.424, 144.600],
  ["M9", 228.424, 148.600],
  ["M9", 228.424, 152.600],
  ["M9", 306.184, 140.600],
  ["M9", 306.184, 144.600],
  ["M9", 306.184, 148.600],
  ["M9", 306.184, 152.600],
  ["M9", 312.664, 140.600],
  ["M9", 312.664, 144.600],
  ["M9", 312.664, 148.600],
  ["M9", 312.664, 152.600],
]
sources.VSS = [
  ["M9", 43.744, 11.000],
  ["M9", 43.744, 15.000],
  ["M9", 43.744, 19.000],
  ["M9", 43.744, 23.000],
  ["M9", 50.224, 11.000],
  ["M9", 50.224, 15.000],
  ["M9", 50.224, 19.000],
  ["M9", 50.224, 23.000],
  ["M9", 56.704, 11.000],
  ["M9", 56.704, 15.000],
  ["M9", 56.704, 19.000],
  ["M9", 56.704, 23.000],
  ["M9", 134.464, 11.000],
  ["M9", 134.464, 15.000],
  ["M9", 134.464, 19.000],
  ["M9", 134.464, 23.000],
  ["M9", 140.944, 11.000],
  ["M9", 140.944, 15.000],
  ["M9", 140.944, 19.000],
  ["M9", 140.944, 23.000],
  ["M9", 218.704, 11.000],
  ["M9", 218.704, 15.000],
  ["M9", 218.704, 19.000],
  ["M9", 218.704, 23.000],
  ["M9", 225.184, 11.000],
  ["M9", 225.184, 15.000],
  ["M9", 225.184, 19.000],
  ["M9", 225.184, 23.000],
  ["M9", 302.944, 11.000],
  ["M9", 302.944, 15.000],
  ["M9", 302.944, 19.000],
  ["M9", 302.944, 23.000],
  ["M9", 309.424, 11.000],
  ["M9", 309.424, 15.000],
  ["M9", 309.424, 19.000],
  ["M9", 309.424, 23.000],
  ["M9", 315.904, 11.000],
  ["M9", 315.904, 15.000],
  ["M9", 315.904, 19.000],
  ["M9", 315.904, 23.000],
  ["M9", 4.864, 54.200],
  ["M9", 4.864, 58.200],
  ["M9", 4.864, 62.200],
  ["M9", 4.864, 66.200],
  ["M9", 11.344, 54.200],
  ["M9", 11.344, 58.200],
  ["M9", 11.344, 62.200],
  ["M9", 11.344, 66.200],
  ["M9", 89.104, 54.200],
  ["M9", 89.104, 58.200],
  ["M9", 89.104, 62.200],
  ["M9", 89.104, 66.200],
  ["M9", 95.584, 54.200],
  ["M9", 95.584, 58.200],
  ["M9", 95.584, 62.200],
  ["M9", 95.584, 66.200],
  ["M9", 173.344, 54.200],
  ["M9", 173.344, 58.200],
  ["M9", 173.344, 62.200],
  ["M9", 173.344, 66.200],
  ["M9", 179.824, 54.200],
  ["M9", 179.824, 58.200],
  ["M9", 179.824, 62.200],
  ["M9", 179.824, 66.200],
  ["M9", 186.304, 54.200],
  ["M9", 186.304, 58.200],
  ["M9", 186.304, 62.200],
  ["M9", 186.304, 66.200],
  ["M9", 264.064, 54.200],
  ["M9", 264.064, 58.200],
  ["M9", 264.064, 62.200],
  ["M9", 264.064, 66.200],
  ["M9", 270.544, 54.200],
  ["M9", 270.544, 58.200],
  ["M9", 270.544, 62.200],
  ["M9", 270.544, 66.200],
  ["M9", 348.304, 54.200],
  ["M9", 348.304, 58.200],
  ["M9", 348.304, 62.200],
  ["M9", 348.304, 66.200],
  ["M9", 354.784, 54.200],
  ["M9", 354.784, 58.200],
  ["M9", 354.784, 62.200],
  ["M9", 354.784, 66.200],
  ["M9", 43.744, 97.400],
  ["M9", 43.744, 101.400],
  ["M9", 43.744, 105.400],
  ["M9", 43.744, 109.400],
  ["M9", 50.224, 97.400],
  ["M9", 50.224, 101.400],
  ["M9", 50.224, 105.400],
  ["M9", 50.224, 109.400],
  ["M9", 56.704, 97.400],
  ["M9", 56.704, 101.400],
  ["M9", 56.704, 105.400],
  ["M9", 56.704, 109.400],
  ["M9", 134.464, 97.400],
  ["M9", 134.464, 101.400],
  ["M9", 134.464, 105.400],
  ["M9", 134.464, 109.400],
  ["M9", 140.944, 97.400],
  ["M9", 140.944, 101.400],
  ["M9", 140.944, 105.400],
  ["M9", 140.944, 109.400],
  ["M9", 218.704, 97.400],
  ["M9", 218.704, 101.400],
  ["M9", 218.704, 105.400],
  ["M9", 218.704, 109.400],
  ["M9", 225.184, 97.400],
  ["M9", 225.184, 101.400],
  ["M9", 225.184, 105.400],
  ["M9", 225.184, 109.400],
  ["M9", 302.944, 97.400],
  ["M9", 302.944, 101.400],
  ["M9", 302.944, 105.400],
  ["M9", 302.944, 109.400],
  ["M9", 309.424, 97.400],
  ["M9", 309.424, 101.400],
  ["M9", 309.424, 105.400],
  ["M9", 309.424, 109.400],
  ["M9", 315.904, 97.400],
  ["M9", 315.904, 101.400],
  ["M9", 315.904, 105.400],
  ["M9", 315.904, 109.400],
  ["M9", 4.864, 140.600],
  ["M9", 4.864, 144.600],
  ["M9", 4.864, 148.600],
  ["M9", 4.864, 152.600],
  ["M9", 11.344, 140.600],
  ["M9", 11.344, 144.600],
  ["M9", 11.344, 148.600],
  ["M9", 11.344, 152.600],
  ["M9", 89.104, 140.600],
  ["M9", 89.104, 144.600],
  ["M9", 89.104, 148.600],
  ["M9", 89.104, 152.600],
  ["M9", 95.584, 140.600],
  ["M9", 95.584, 144.600],
  ["M9", 95.584, 148.600],
  ["M9", 95.584, 152.600],
  ["M9", 173.344, 140.600],
  ["M9", 173.344, 144.600],
  ["M9", 173.344, 148.600],
  ["M9", 173.344, 152.600],
  ["M9", 179.824, 140.600],
  ["M9", 179.824, 144.600],
  ["M9", 179.824, 148.600],
  ["M9", 179.824, 152.600],
  ["M9", 186.304, 140.600],
  ["M9", 186.304, 144.600],
  ["M9", 186.304, 148.600],
  ["M9", 186.304, 152.600],
  ["M9", 264.064, 140.600],
  ["M9", 264.064, 144.600],
  ["M9", 264.064, 148.600],
  ["M9", 264.064, 152.600],
  ["M9", 270.544, 140.600],
  ["M9", 270.544, 144.600],
  ["M9", 270.544, 148.600],
  ["M9", 270.544, 152.600],
  ["M9", 348.304, 140.600],
  ["M9", 348.304, 144.600],
  ["M9", 348.304, 148.600],
  ["M9", 348.304, 152.600],
  ["M9", 354.784, 140.600],
  ["M9", 354.784, 144.600],
  ["M9", 354.784, 148.600],
  ["M9", 354.784, 152.600],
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
