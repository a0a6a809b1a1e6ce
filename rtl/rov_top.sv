module rov_top
  import rov_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    aclk,
  input  logic                    aresetn,

  // Shader cluster 0 writes
  input  logic                        sw0_valid,
  output logic                        sw0_ready,
  input  logic [8:0]                  sw0_quad,
  input  logic [7:0]                  sw0_ticket,
  input  logic                        sw0_last,
  input  logic                        sw0_release,
  input  logic [ADDR_BITS-1:0]        sw0_addr,
  input  logic [DATA_BITS-1:0]        sw0_data,
  input  logic [BE_BITS-1:0]          sw0_be,

  // Shader cluster 1 writes
  input  logic                        sw1_valid,
  output logic                        sw1_ready,
  input  logic [8:0]                  sw1_quad,
  input  logic [7:0]                  sw1_ticket,
  input  logic                        sw1_last,
  input  logic                        sw1_release,
  input  logic [ADDR_BITS-1:0]        sw1_addr,
  input  logic [DATA_BITS-1:0]        sw1_data,
  input  logic [BE_BITS-1:0]          sw1_be,

  // Shader cluster 2 writes
  input  logic                        sw2_valid,
  output logic                        sw2_ready,
  input  logic [8:0]                  sw2_quad,
  input  logic [7:0]                  sw2_ticket,
  input  logic                        sw2_last,
  input  logic                        sw2_release,
  input  logic [ADDR_BITS-1:0]        sw2_addr,
  input  logic [DATA_BITS-1:0]        sw2_data,
  input  logic [BE_BITS-1:0]          sw2_be,

  // Shader cluster 3 writes
  input  logic                        sw3_valid,
  output logic                        sw3_ready,
  input  logic [8:0]                  sw3_quad,
  input  logic [7:0]                  sw3_ticket,
  input  logic                        sw3_last,
  input  logic                        sw3_release,
  input  logic [ADDR_BITS-1:0]        sw3_addr,
  input  logic [DATA_BITS-1:0]        sw3_data,
  input  logic [BE_BITS-1:0]          sw3_be,

  // Rasterizer stamps
  input  logic                        rs_valid,
  output logic                        rs_ready,
  input  logic                        rs_slot,
  input  logic [2:0]                  rs_x,
  input  logic [2:0]                  rs_y,
  input  logic [3:0]                  rs_mask,
  input  logic                        rs_start,

  // Tickets to shader dispatch
  output logic                        td_valid,
  input  logic                        td_ready,
  output logic                        td_slot,
  output logic [2:0]                  td_x,
  output logic [2:0]                  td_y,
  output logic [3:0]                  td_mask,
  output logic [31:0]                 td_ticket,

  // L2 bank 0
  output logic                        l2b0_valid,
  input  logic                        l2b0_ready,
  output logic [ADDR_BITS-1:0]        l2b0_addr,
  output logic [DATA_BITS-1:0]        l2b0_data,
  output logic [BE_BITS-1:0]          l2b0_be,

  // L2 bank 1
  output logic                        l2b1_valid,
  input  logic                        l2b1_ready,
  output logic [ADDR_BITS-1:0]        l2b1_addr,
  output logic [DATA_BITS-1:0]        l2b1_data,
  output logic [BE_BITS-1:0]          l2b1_be,

  // L2 bank 2
  output logic                        l2b2_valid,
  input  logic                        l2b2_ready,
  output logic [ADDR_BITS-1:0]        l2b2_addr,
  output logic [DATA_BITS-1:0]        l2b2_data,
  output logic [BE_BITS-1:0]          l2b2_be,

  // L2 bank 3
  output logic                        l2b3_valid,
  input  logic                        l2b3_ready,
  output logic [ADDR_BITS-1:0]        l2b3_addr,
  output logic [DATA_BITS-1:0]        l2b3_data,
  output logic [BE_BITS-1:0]          l2b3_be,

  // Register port
  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  input  logic [11:0]                 axi_awaddr,
  input  logic [2:0]                  axi_awprot,
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  input  logic [31:0]                 axi_wdata,
  input  logic [3:0]                  axi_wstrb,
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  output logic [1:0]                  axi_bresp,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  input  logic [11:0]                 axi_araddr,
  input  logic [2:0]                  axi_arprot,
  output logic                        axi_rvalid,
  input  logic                        axi_rready,
  output logic [31:0]                 axi_rdata,
  output logic [1:0]                  axi_rresp,

  // Scan
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,
  input  logic                        scan_en,
  input  logic                        test_mode
);

endmodule
