// Core-side status registers and event counters read by the register block
module rov_status (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,

  // Partition status
  input  logic [3:0]       slice_idle_in,
  input  logic             ticket_idle_in,
  input  logic [3:0]       order_overflow_in,
  input  logic [3:0][6:0]  pending_in,
  input  logic [1:0][15:0] outstanding_in,

  // Events
  input  logic             stamp_event,
  input  logic [3:0]       write_in_event,
  input  logic [3:0]       write_out_event,
  input  logic [3:0]       merge_event,

  // Registered status
  output logic [3:0]       slice_idle,
  output logic             ticket_idle,
  output logic [3:0]       order_overflow,
  output logic [3:0][6:0]  pending,
  output logic [1:0][15:0] outstanding,

  // Counters
  output logic [31:0]      stamps,
  output logic [3:0][31:0] writes_in,
  output logic [3:0][31:0] writes_out,
  output logic [3:0][31:0] merges
);

  logic       stamp_seen;
  logic [3:0] write_in_seen;
  logic [3:0] write_out_seen;
  logic [3:0] merge_seen;

  // Partition status and events
  // Idle resets to busy, which agrees with the clock gates being open in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_idle <= '0;
      ticket_idle <= 1'b0;
      order_overflow <= '0;
      pending <= '0;
      outstanding <= '0;
      stamp_seen <= 1'b0;
      write_in_seen <= '0;
      write_out_seen <= '0;
      merge_seen <= '0;
    end else begin
      slice_idle <= slice_idle_in;
      ticket_idle <= ticket_idle_in;
      order_overflow <= order_overflow_in;
      pending <= pending_in;
      outstanding <= outstanding_in;
      stamp_seen <= stamp_event;
      write_in_seen <= write_in_event;
      write_out_seen <= write_out_event;
      merge_seen <= merge_event;
    end
  end

  // Event counters
  rov_event_counter u_stamps (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (clear),
    .increment(stamp_seen),
    .count    (stamps)
  );

  for (genvar s = 0; s < 4; s++) begin : g_slice
    rov_event_counter u_writes_in (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .clear    (clear),
      .increment(write_in_seen[s]),
      .count    (writes_in[s])
    );

    rov_event_counter u_writes_out (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .clear    (clear),
      .increment(write_out_seen[s]),
      .count    (writes_out[s])
    );

    rov_event_counter u_merges (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .clear    (clear),
      .increment(merge_seen[s]),
      .count    (merges[s])
    );
  end

endmodule
