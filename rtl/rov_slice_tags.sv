// Tag table of the interlock slice: free-slot bitmap, per-slot tags, age
// matrix and the one-cycle drain loop.
//
// Each slot is free, waiting (valid) or retired and waiting for its payload
// read (used but not valid). A waiting slot is eligible when its ticket
// equals its quad's drain count. The drain loop picks the oldest eligible
// slot, retires it, and when it ends its ticket (a `last` write or a release
// token) makes every slot of the same quad with the next ticket eligible.
//
// To keep the loop shallow, the successor relation is found at insert time,
// off the loop: every slot keeps the index of the slot that holds the ending
// write of its predecessor ticket (pred_slot), set either when the slot is
// inserted and that write is already waiting, or when that write is inserted
// later. The loop is then only: flops -> candidate -> age-matrix pick
// (one-hot) -> 6-bit encode -> compare with pred_slot in every slot ->
// eligible flops. A write whose predecessor retires on the very edge of its
// insert is woken from the pick directly (wake_in).
module rov_slice_tags #(
  parameter int SLOTS = 56
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Insert from the input register
  input  logic             in_valid,
  input  logic [6:0]       in_quad,
  input  logic [7:0]       in_ticket,
  input  logic             in_end,
  input  logic             in_release,
  input  logic             in_eligible,   // ticket equals the quad's drain count
  output logic [5:0]       ins_slot,      // slot taken on this edge, SRAM write address
  output logic             free_any,

  // Pick and retire
  input  logic             pick_en,       // L2 output and retire link can take it
  output logic             pick_valid,
  output logic [SLOTS-1:0] pick_onehot,
  output logic [6:0]       pick_quad,
  output logic [7:0]       pick_ticket,
  output logic             pick_end,
  output logic             pick_release,

  // Slot back to the bitmap once its payload has been read
  input  logic             free_valid,
  input  logic [SLOTS-1:0] free_onehot,

  // Every slot waits and none is eligible
  output logic             deadlock
);

  // a == b + 1 (mod 256) without an adder: a + ~b must be zero, so bit 0 of
  // a and b differ and bit i's XNOR equals the carry (a | ~b) of bit i-1.
  function automatic logic is_next(input logic [7:0] a, input logic [7:0] b);
    logic ok;
    ok = a[0] ^ b[0];
    for (int k = 1; k < 8; k++) begin
      ok = ok & ((a[k] ~^ b[k]) == (a[k-1] | ~b[k-1]));
    end
    return ok;
  endfunction

  function automatic logic [5:0] encode(input logic [SLOTS-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      index = index | ({6{onehot[i]}} & 6'(i));
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Free bitmap and insert slot. The lowest free slot is found one cycle ahead
  // (log-depth prefix OR on the next bitmap) and kept one-hot in a register,
  // so the clock-gate enables and the SRAM write address come from flops.
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] used_q;     // slot holds a write (waiting or awaiting its read)
  logic [SLOTS-1:0] used_next;
  logic [SLOTS-1:0] valid_q;    // slot waits in the table
  logic [SLOTS-1:0] elig_q;     // its ticket equals its quad's drain count
  logic [SLOTS-1:0] free_next;
  logic [SLOTS-1:0] free_upto;  // some slot at or below is free
  logic [SLOTS-1:0] next_onehot;
  logic [SLOTS-1:0] ins_onehot; // lowest free slot, registered
  logic [5:0]       ins_index;
  logic [SLOTS-1:0] ins;        // insert on this edge

  assign used_next = ins | (used_q & ~(free_onehot & {SLOTS{free_valid}}));
  assign free_next = ~used_next;

  always_comb begin
    free_upto = free_next;
    for (int s = 0; s < 6; s++) begin
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (i >= (1 << s)) begin
          free_upto[i] = free_upto[i] | free_upto[i - (1 << s)];
        end
      end
    end
  end

  assign next_onehot = free_next & ~{free_upto[SLOTS-2:0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      used_q     <= '0;
      ins_onehot <= SLOTS'(1);
      ins_index  <= '0;
    end else begin
      used_q     <= used_next;
      ins_onehot <= next_onehot;
      ins_index  <= encode(next_onehot);
    end
  end

  assign ins      = ins_onehot & {SLOTS{in_valid}};
  assign ins_slot = ins_index;
  assign free_any = |ins_onehot;

  // ---------------------------------------------------------------------------
  // Per-slot tags, written only on insert through one clock gate per slot
  // ---------------------------------------------------------------------------
  logic [6:0] quad_q   [SLOTS];
  logic [7:0] ticket_q [SLOTS];
  logic [SLOTS-1:0] end_q;
  logic [SLOTS-1:0] rel_q;

  for (genvar i = 0; i < SLOTS; i++) begin : g_tag
    logic       tag_clk;
    logic [6:0] quad;
    logic [7:0] ticket;
    logic       ends;
    logic       rel;

    rov_clock_gate u_cg (
      .clk        (clk),
      .enable     (ins[i]),
      .test_enable(scan_en),
      .gated_clk  (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      quad   <= in_quad;
      ticket <= in_ticket;
      ends   <= in_end;
      rel    <= in_release;
    end

    assign quad_q[i]   = quad;
    assign ticket_q[i] = ticket;
    assign end_q[i]    = ends;
    assign rel_q[i]    = rel;
  end

  // ---------------------------------------------------------------------------
  // Successor relation, found at insert time against every slot
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] is_pred;    // slot waits with the ending write of the incoming write's predecessor
  logic [SLOTS-1:0] is_succ;    // slot holds the ticket after the incoming ending write's
  logic [5:0]       pred_slot [SLOTS];
  logic [SLOTS-1:0] has_pred;

  for (genvar i = 0; i < SLOTS; i++) begin : g_succ
    logic same_quad;
    logic pred_clk;
    logic pred_set;
    logic [5:0] pslot;
    logic       pvalid;

    assign same_quad  = (quad_q[i] == in_quad);
    assign is_pred[i] = valid_q[i] & end_q[i] & same_quad & is_next(in_ticket, ticket_q[i]);
    assign is_succ[i] = same_quad & is_next(ticket_q[i], in_ticket);
    // The incoming ending write becomes the predecessor of slot i
    assign pred_set   = in_valid & in_end & is_succ[i];

    rov_clock_gate u_cg (
      .clk        (clk),
      .enable     (ins[i] | pred_set),
      .test_enable(scan_en),
      .gated_clk  (pred_clk)
    );

    always_ff @(posedge pred_clk) begin
      if (ins[i]) begin
        pslot  <= encode(is_pred);
        pvalid <= |is_pred;
      end else begin
        pslot  <= ins_slot;
        pvalid <= 1'b1;
      end
    end

    assign pred_slot[i] = pslot;
    assign has_pred[i]  = pvalid;
  end

  // ---------------------------------------------------------------------------
  // Age matrix: one flop per pair i < j, set when i arrived before j. Inserting
  // slot k makes every other slot older than k, which sets column k and clears
  // row k. Bits of free slots are stale and never matter.
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] older [SLOTS];  // older[i][j]: slot i arrived before slot j

  for (genvar i = 0; i < SLOTS; i++) begin : g_row
    assign older[i][i] = 1'b1;
    for (genvar j = i + 1; j < SLOTS; j++) begin : g_col
      logic first;
      always_ff @(posedge clk) begin
        first <= ins[j] | (first & ~ins[i]);
      end
      assign older[i][j] = first;
      assign older[j][i] = ~first;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain loop
  // ---------------------------------------------------------------------------
  logic             wake_in;    // the incoming write's predecessor retires now
  logic [SLOTS-1:0] cand;
  logic [SLOTS-1:0] grant;      // oldest candidate, before the stop
  logic [5:0]       pick_slot;
  logic [SLOTS-1:0] wake;       // slot's predecessor retires now

  assign cand = valid_q & elig_q;

  for (genvar i = 0; i < SLOTS; i++) begin : g_pick
    assign grant[i] = cand[i] & (&(~cand | older[i]));
  end

  assign pick_valid  = pick_en & (|cand);
  assign pick_onehot = grant & {SLOTS{pick_en}};
  assign pick_slot   = encode(grant);

  for (genvar i = 0; i < SLOTS; i++) begin : g_wake
    assign wake[i] = has_pred[i] & (pred_slot[i] == pick_slot);
  end

  // Tags of the picked slot, for the retire register
  always_comb begin
    pick_quad    = '0;
    pick_ticket  = '0;
    pick_end     = 1'b0;
    pick_release = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      pick_quad    = pick_quad    | ({7{grant[i]}} & quad_q[i]);
      pick_ticket  = pick_ticket  | ({8{grant[i]}} & ticket_q[i]);
      pick_end     = pick_end     | (grant[i] & end_q[i]);
      pick_release = pick_release | (grant[i] & rel_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= ins | (valid_q & ~pick_onehot);
    end
  end

  // A write inserted on the edge where its predecessor retires is eligible at
  // once. wake_in comes from the pick and the insert-time compare, not from
  // the wake compare, so it reaches the 56 eligible flops early enough.
  assign wake_in = pick_en & (|(is_pred & grant));

  // Eligible bits need no reset: they only count while the slot is valid
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (ins[i]) begin
        elig_q[i] <= in_eligible | wake_in;
      end else begin
        elig_q[i] <= elig_q[i] | (pick_valid & wake[i]);
      end
    end
  end

  assign deadlock = (&valid_q) & ~(|cand);

endmodule
