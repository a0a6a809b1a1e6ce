// L2 output FIFO of the interlock slice: an output register, which drives the
// l2_ port, and a small buffer behind it. A push goes straight to the output
// register when that register is free and the buffer is empty. Buffer entries
// are written through one clock gate each, enabled from registers only: the
// entry at the write pointer takes the merge register whenever that holds a
// write and the buffer is not full, and only a push moves the pointer.
// l2_ready is used for the pop alone. free_count is a register.
module rov_slice_l2fifo #(
  parameter int WIDTH   = 188,
  parameter int BUFFERS = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             source_valid,  // the merge register holds a write
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic [2:0]       free_count,
  output logic             empty
);

  localparam int PW = $clog2(BUFFERS);

  logic [WIDTH-1:0] buffer [BUFFERS];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [PW:0]      count;

  logic pop;
  logic out_take;
  logic buffer_empty;
  logic buffer_full;
  logic buffer_push;
  logic buffer_pop;

  assign pop          = out_valid & out_ready;
  assign out_take     = ~out_valid | pop;
  assign buffer_empty = (count == '0);
  assign buffer_full  = (count == (PW+1)'(BUFFERS));
  assign buffer_push  = push & ~(out_take & buffer_empty);
  assign buffer_pop   = out_take & ~buffer_empty;
  assign empty        = ~out_valid & buffer_empty;

  logic [PW:0] count_hold;
  logic [PW:0] count_push;
  logic [2:0]  free_hold;
  logic [2:0]  free_push;

  assign count_hold = count - (PW+1)'(buffer_pop);
  assign count_push = (out_take & buffer_empty) ? count_hold : count_hold + 1'b1;
  assign free_hold  = free_count + 3'(pop);
  assign free_push  = free_hold - 3'd1;

  for (genvar e = 0; e < BUFFERS; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    rov_clock_gate u_cg (
      .clk        (clk),
      .enable     (source_valid & ~buffer_full & (write_ptr == PW'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign buffer[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      out_data <= buffer_empty ? push_data : buffer[read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      free_count <= 3'(BUFFERS + 1);
    end else begin
      if (out_take) begin
        out_valid <= ~buffer_empty | push;
      end
      if (buffer_push) begin
        write_ptr <= (write_ptr == PW'(BUFFERS - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (buffer_pop) begin
        read_ptr <= (read_ptr == PW'(BUFFERS - 1)) ? '0 : read_ptr + 1'b1;
      end
      // push arrives late (from the SRAM read and the merge compare), so both
      // outcomes are formed first and push only selects
      count      <= push ? count_push : count_hold;
      free_count <= push ? free_push : free_hold;
    end
  end

`ifndef SYNTHESIS
  // Checks start once a reset has been seen
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
    if (!rst && checks_on) begin
      // The pick never starts more writes than there is room for
      assert (!(push && (buffer_full || free_count == 3'd0)))
        else $error("rov_slice_l2fifo: push into a full L2 output FIFO");
    end
  end
`endif

endmodule
