module rov_ticket
  import rov_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Rasterizer stamps
  input  logic                    rs_valid,
  output logic                    rs_ready,
  input  logic                    rs_slot,
  input  logic [2:0]              rs_x,
  input  logic [2:0]              rs_y,
  input  logic [3:0]              rs_mask,
  input  logic                    rs_start,

  // Tickets to shader dispatch
  output logic                    td_valid,
  input  logic                    td_ready,
  output logic                    td_slot,
  output logic [2:0]              td_x,
  output logic [2:0]              td_y,
  output logic [3:0]              td_mask,
  output logic [31:0]             td_ticket,

  // Retire events, one link per bank
  input  logic                    rt0_valid,
  output logic                    rt0_ready,
  input  logic [6:0]              rt0_quad,
  input  logic                    rt1_valid,
  output logic                    rt1_ready,
  input  logic [6:0]              rt1_quad,
  input  logic                    rt2_valid,
  output logic                    rt2_ready,
  input  logic [6:0]              rt2_quad,
  input  logic                    rt3_valid,
  output logic                    rt3_ready,
  input  logic [6:0]              rt3_quad,

  // Register fields
  output logic [14:0]             st_outstanding0,
  output logic [14:0]             st_outstanding1,
  output logic                    idle,

  // Scan
  input  logic [TICKET_SCAN_CHAINS-1:0] scan_in,
  output logic [TICKET_SCAN_CHAINS-1:0] scan_out,
  input  logic                    scan_en,
  input  logic                    test_mode
);

endmodule
