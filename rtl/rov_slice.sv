module rov_slice
  import rov_pkg::*;
#(
  parameter int PENDING_ENTRIES = rov_pkg::PENDING_ENTRIES
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Writes from the crossbar, one credit back per freed slot
  input  logic                    xw_valid,
  input  logic [6:0]              xw_quad,
  input  logic [7:0]              xw_ticket,
  input  logic                    xw_last,
  input  logic                    xw_release,
  input  logic [ADDR_BITS-1:0]    xw_addr,
  input  logic [DATA_BITS-1:0]    xw_data,
  input  logic [BE_BITS-1:0]      xw_be,
  output logic                    xw_credit,

  // L2 bank
  output logic                    l2_valid,
  input  logic                    l2_ready,
  output logic [ADDR_BITS-1:0]    l2_addr,
  output logic [DATA_BITS-1:0]    l2_data,
  output logic [BE_BITS-1:0]      l2_be,

  // Retire events to the ticket bank
  output logic                    rt_valid,
  input  logic                    rt_ready,
  output logic [6:0]              rt_quad,

  // Register fields
  input  logic                    cf_merge_enable,
  output logic [6:0]              st_pending,
  output logic                    st_order_overflow,
  output logic                    st_merge,
  output logic                    idle,

  // Scan
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                    scan_en,
  input  logic                    test_mode
);

endmodule
