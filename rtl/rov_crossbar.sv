// Crossbar from the four shader write ports to the four slices.
// Each port has a two-entry input stage, and an age matrix orders the eight entries by the
// cycle in which they were taken, with port order inside a cycle. Each slice's arbiter grants
// the oldest entry aimed at it while it holds a credit, so a port's entries can leave to two
// slices in one cycle and a slice takes its writes in port acceptance order.
module rov_crossbar
  import rov_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Shader write ports
  input  logic [3:0]                     sw_valid,
  output logic [3:0]                     sw_ready,
  input  logic [3:0][8:0]                sw_quad,
  input  logic [3:0][7:0]                sw_ticket,
  input  logic [3:0]                     sw_last,
  input  logic [3:0]                     sw_release,
  input  logic [3:0][ADDR_BITS-1:0]      sw_addr,
  input  logic [3:0][DATA_BITS-1:0]      sw_data,
  input  logic [3:0][BE_BITS-1:0]        sw_be,

  // Slice inputs
  output logic [3:0]                     xw_valid,
  output logic [3:0][6:0]                xw_quad,
  output logic [3:0][7:0]                xw_ticket,
  output logic [3:0]                     xw_last,
  output logic [3:0]                     xw_release,
  output logic [3:0][ADDR_BITS-1:0]      xw_addr,
  output logic [3:0][DATA_BITS-1:0]      xw_data,
  output logic [3:0][BE_BITS-1:0]        xw_be,
  input  logic [3:0]                     xw_credit,
  input  logic [3:0]                     slice_edge_passed,

  // Clock wake per slice
  output logic [3:0]                     slice_wake
);

  localparam int ENTRIES = 8;
  localparam int WRITE_BITS = 17 + ADDR_BITS + DATA_BITS + BE_BITS;

  logic [ENTRIES-1:0]                  taken;
  logic [ENTRIES-1:0][3:0]             request;
  logic [ENTRIES-1:0][WRITE_BITS-1:0]  write;
  logic [ENTRIES-1:0]                  granted;
  logic [ENTRIES-1:0][ENTRIES-1:0]     older;
  logic [3:0][ENTRIES-1:0]             slice_request;
  logic [3:0][ENTRIES-1:0]             slice_grant;

  // Input stages
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [WRITE_BITS-1:0] sw_write;

    assign sw_write = {sw_quad[p][8:2], sw_ticket[p], sw_last[p], sw_release[p],
                       sw_addr[p], sw_data[p], sw_be[p]};

    rov_crossbar_port #(
      .WRITE_BITS(WRITE_BITS)
    ) u_port (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .sw_valid(sw_valid[p]),
      .sw_ready(sw_ready[p]),
      .sw_slice(sw_quad[p][1:0]),
      .sw_write(sw_write),
      .taken   (taken[2*p+:2]),
      .request (request[2*p+:2]),
      .write   (write[2*p+:2]),
      .granted (granted[2*p+:2])
    );
  end

  // Age matrix, older[i][j] set when entry i was taken before entry j
  // Entries taken in one cycle come from different ports, and the lower index wins.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i < j) begin : g_pair
        logic first_older;

        always_ff @(posedge clk) begin
          if (taken[j]) begin
            first_older <= 1'b1;
          end else if (taken[i]) begin
            first_older <= 1'b0;
          end
        end

        assign older[i][j] = first_older;
        assign older[j][i] = !first_older;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Requests by slice
  for (genvar s = 0; s < 4; s++) begin : g_request
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign slice_request[s][i] = request[i][s];
    end
  end

  // Arbiters and output registers
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [WRITE_BITS-1:0] xw_write;

    rov_crossbar_output #(
      .ENTRIES   (ENTRIES),
      .WRITE_BITS(WRITE_BITS)
    ) u_output (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .request          (slice_request[s]),
      .older            (older),
      .write            (write),
      .grant            (slice_grant[s]),
      .xw_valid         (xw_valid[s]),
      .xw_write         (xw_write),
      .xw_credit        (xw_credit[s]),
      .slice_edge_passed(slice_edge_passed[s])
    );

    assign {xw_quad[s], xw_ticket[s], xw_last[s], xw_release[s],
            xw_addr[s], xw_data[s], xw_be[s]} = xw_write;

    // Wake from the input stage, so the clock runs by the time the output register is sampled
    assign slice_wake[s] = |slice_request[s] | xw_valid[s];
  end

  // Entries leaving
  assign granted = slice_grant[0] | slice_grant[1] | slice_grant[2] | slice_grant[3];

endmodule
