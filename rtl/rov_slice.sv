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

  // ---------------------------------------------------------------------------
  // Stages, in edges after the sw port takes the write:
  //   2  input register (in_)
  //   3  tag table insert and payload SRAM write
  //   4  pick and retire: the drain loop closes in one cycle; rd_ register
  //   5  payload SRAM read (address from rd_), slot back to the bitmap,
  //      xw_credit, drain counter write, retire event into the rt_ FIFO
  //   6  merge register (SRAM data 218 ps after edge 5)
  //   7  L2 output register: l2_valid
  // ---------------------------------------------------------------------------

  localparam int SLOTS   = PENDING_ENTRIES + SLOT_MARGIN;
  localparam int PAYLOAD = ADDR_BITS + DATA_BITS + BE_BITS;

  if (SLOTS > 64) begin : g_slots_check
    $error("rov_slice: PENDING_ENTRIES + SLOT_MARGIN must fit the SRAM's 64 words");
  end

  // ---------------------------------------------------------------------------
  // Reset, registered at the pin and then synchronous
  // ---------------------------------------------------------------------------
  logic rst_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign rst = ~rst_q;

  // Merge control, registered at the pin
  logic merge_enable;

  always_ff @(posedge clk) begin
    merge_enable <= cf_merge_enable;
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic                 in_valid;
  logic [6:0]           in_quad;
  logic [7:0]           in_ticket;
  logic                 in_end;
  logic                 in_release;
  logic [ADDR_BITS-1:0] in_addr;
  logic [DATA_BITS-1:0] in_data;
  logic [BE_BITS-1:0]   in_be;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= xw_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_quad    <= xw_quad;
    in_ticket  <= xw_ticket;
    in_end     <= xw_last | xw_release;
    in_release <= xw_release;
    in_addr    <= xw_addr;
    in_data    <= xw_data;
    in_be      <= xw_be;
  end

  // ---------------------------------------------------------------------------
  // Retire register (rd_): the picked slot, read on the next edge
  // ---------------------------------------------------------------------------
  logic             rd_valid;
  logic [SLOTS-1:0] rd_onehot;
  logic [6:0]       rd_quad;
  logic [7:0]       rd_ticket;
  logic             rd_end;
  logic             rd_release;
  logic [7:0]       rd_next;     // the quad's new drain count when rd_end

  assign rd_next = rd_ticket + 8'd1;

  // ---------------------------------------------------------------------------
  // Drain counters and the insert-time eligibility check
  // ---------------------------------------------------------------------------
  logic [7:0] drain_count;
  logic       in_eligible;

  rov_slice_drain u_drain (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_enable(rd_valid & rd_end),
    .write_quad  (rd_quad),
    .write_count (rd_next),
    .read_quad   (in_quad),
    .read_count  (drain_count)
  );

  // a == b + 1 (mod 256) without an adder (see rov_slice_tags)
  function automatic logic is_next(input logic [7:0] a, input logic [7:0] b);
    logic ok;
    ok = a[0] ^ b[0];
    for (int k = 1; k < 8; k++) begin
      ok = ok & ((a[k] ~^ b[k]) == (a[k-1] | ~b[k-1]));
    end
    return ok;
  endfunction

  // The counter table lags the retire by one edge, so the rd_ stage bypasses
  // it; a retire in this very cycle is bypassed inside the tag table.
  assign in_eligible = (drain_count == in_ticket) |
                       (rd_valid & rd_end & (rd_quad == in_quad) & is_next(in_ticket, rd_ticket));

  // ---------------------------------------------------------------------------
  // Tag table and drain loop
  // ---------------------------------------------------------------------------
  logic [5:0]       ins_slot;
  logic             free_any;
  logic             pick_en;
  logic             pick_valid;
  logic [SLOTS-1:0] pick_onehot;
  logic [6:0]       pick_quad;
  logic [7:0]       pick_ticket;
  logic             pick_end;
  logic             pick_release;
  logic             deadlock;

  rov_slice_tags #(
    .SLOTS(SLOTS)
  ) u_tags (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_quad     (in_quad),
    .in_ticket   (in_ticket),
    .in_end      (in_end),
    .in_release  (in_release),
    .in_eligible (in_eligible),
    .ins_slot    (ins_slot),
    .free_any    (free_any),
    .pick_en     (pick_en),
    .pick_valid  (pick_valid),
    .pick_onehot (pick_onehot),
    .pick_quad   (pick_quad),
    .pick_ticket (pick_ticket),
    .pick_end    (pick_end),
    .pick_release(pick_release),
    .free_valid  (rd_valid),
    .free_onehot (rd_onehot),
    .deadlock    (deadlock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_onehot  <= pick_onehot;
    rd_quad    <= pick_quad;
    rd_ticket  <= pick_ticket;
    rd_end     <= pick_end;
    rd_release <= pick_release;
  end

  // ---------------------------------------------------------------------------
  // Payload SRAMs: data[63:0], data[127:64], {4'b0, be, addr}
  // ---------------------------------------------------------------------------
  logic                 sram_wen;
  logic                 sram_ren;
  logic [5:0]           sram_raddr;
  logic [DATA_BITS-1:0] in_data_masked;
  logic [63:0]          rdata_lo;
  logic [63:0]          rdata_hi;
  logic [63:0]          rdata_tag;

  // Bytes whose enable is low are stored as zero
  for (genvar b = 0; b < BE_BITS; b++) begin : g_mask
    assign in_data_masked[8*b +: 8] = in_data[8*b +: 8] & {8{in_be[b]}};
  end

  assign sram_wen = in_valid & ~in_release;
  assign sram_ren = rd_valid & ~rd_release;

  always_comb begin
    sram_raddr = '0;
    for (int i = 0; i < SLOTS; i++) begin
      sram_raddr = sram_raddr | ({6{rd_onehot[i]}} & 6'(i));
    end
  end

  rov_sram_64x64 u_sram_lo (
    .write_clk    (clk),
    .write_enable (sram_wen),
    .write_address(ins_slot),
    .write_data   (in_data_masked[63:0]),
    .read_clk     (clk),
    .read_enable  (sram_ren),
    .read_address (sram_raddr),
    .read_data    (rdata_lo)
  );

  rov_sram_64x64 u_sram_hi (
    .write_clk    (clk),
    .write_enable (sram_wen),
    .write_address(ins_slot),
    .write_data   (in_data_masked[127:64]),
    .read_clk     (clk),
    .read_enable  (sram_ren),
    .read_address (sram_raddr),
    .read_data    (rdata_hi)
  );

  rov_sram_64x64 u_sram_tag (
    .write_clk    (clk),
    .write_enable (sram_wen),
    .write_address(ins_slot),
    .write_data   ({4'b0, in_be, in_addr}),
    .read_clk     (clk),
    .read_enable  (sram_ren),
    .read_address (sram_raddr),
    .read_data    (rdata_tag)
  );

  // ---------------------------------------------------------------------------
  // Read stage (s5_): the write whose payload the SRAMs return now
  // ---------------------------------------------------------------------------
  logic       s5_valid;
  logic [6:0] s5_quad;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= rd_valid & ~rd_release;
    end
  end

  always_ff @(posedge clk) begin
    s5_quad <= rd_quad;
  end

  // ---------------------------------------------------------------------------
  // Merge register
  // ---------------------------------------------------------------------------
  logic                 held_valid;
  logic [ADDR_BITS-1:0] held_addr;
  logic [DATA_BITS-1:0] held_data;
  logic [BE_BITS-1:0]   held_be;
  logic                 flush;
  logic                 merged;

  rov_slice_merge u_merge (
    .clk         (clk),
    .rst         (rst),
    .merge_enable(merge_enable),
    .in_valid    (s5_valid),
    .in_quad     (s5_quad),
    .in_addr     (rdata_tag[ADDR_BITS-1:0]),
    .in_data     ({rdata_hi, rdata_lo}),
    .in_be       (rdata_tag[ADDR_BITS +: BE_BITS]),
    .held_valid  (held_valid),
    .held_addr   (held_addr),
    .held_data   (held_data),
    .held_be     (held_be),
    .flush       (flush),
    .merged      (merged)
  );

  // ---------------------------------------------------------------------------
  // L2 output FIFO
  // ---------------------------------------------------------------------------
  logic [2:0] l2_free;
  logic       l2_empty;

  rov_slice_l2fifo #(
    .WIDTH  (PAYLOAD),
    .BUFFERS(4)
  ) u_l2fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .source_valid(held_valid),
    .push        (flush),
    .push_data   ({held_addr, held_be, held_data}),
    .out_valid   (l2_valid),
    .out_ready   (l2_ready),
    .out_data    ({l2_addr, l2_be, l2_data}),
    .free_count  (l2_free),
    .empty       (l2_empty)
  );

  // ---------------------------------------------------------------------------
  // Retire link
  // ---------------------------------------------------------------------------
  logic rt_nearly_full;
  logic rt_full;
  logic rt_empty;

  rov_slice_rtfifo #(
    .DEPTH(3)
  ) u_rtfifo (
    .clk        (clk),
    .rst        (rst),
    .push       (rd_valid & rd_end),
    .push_quad  (rd_quad),
    .out_valid  (rt_valid),
    .out_ready  (rt_ready),
    .out_quad   (rt_quad),
    .nearly_full(rt_nearly_full),
    .full       (rt_full),
    .empty      (rt_empty)
  );

  // ---------------------------------------------------------------------------
  // Pick stop: the L2 FIFO's free count must exceed the writes committed
  // behind the pick (rd_, s5_, merge register), and the retire FIFO must have
  // room for the event in rd_ and one more. Both come from registers only.
  // ---------------------------------------------------------------------------
  logic       rd_write;
  logic [1:0] committed;
  logic       l2_ok;
  logic       rt_ok;

  assign rd_write  = rd_valid & ~rd_release;
  assign committed = 2'(rd_write) + 2'(s5_valid) + 2'(held_valid);
  assign l2_ok     = l2_free > {1'b0, committed};
  assign rt_ok     = (rd_valid & rd_end) ? ~rt_nearly_full : ~rt_full;
  assign pick_en   = l2_ok & rt_ok;

  // ---------------------------------------------------------------------------
  // Credits and status
  // ---------------------------------------------------------------------------
  logic [6:0] pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      xw_credit         <= 1'b0;
      pending           <= '0;
      st_order_overflow <= 1'b0;
      st_merge          <= 1'b0;
      idle              <= 1'b0;
    end else begin
      xw_credit         <= rd_valid;
      pending           <= pending + 7'(in_valid) - 7'(rd_valid);
      st_order_overflow <= st_order_overflow | deadlock;
      st_merge          <= merged;
      idle              <= (pending == '0) & ~in_valid & ~rd_valid & ~s5_valid & ~held_valid &
                           l2_empty & rt_empty & ~xw_credit & ~st_merge;
    end
  end

  assign st_pending = pending;

  // Scan chains are stitched by the flow, which also drives scan_in and
  // test_mode into the flops it replaces; the RTL leaves them unconnected.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_ok;
  assign unused_ok = &{1'b0, scan_in, test_mode, rdata_tag[63:ADDR_BITS+BE_BITS]};
  /* verilator lint_on UNUSEDSIGNAL */

`ifndef SYNTHESIS
  // Checks start once a reset has been seen
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
    if (!rst && checks_on) begin
      assert (!(in_valid && !free_any))
        else $error("rov_slice: write arrived without a free slot");
    end
  end
`endif

endmodule
