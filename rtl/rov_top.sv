// Top of the interlock: shader-port crossbar, retire stages, root clock gates, resets,
// status counters and the AXI4-Lite register block around the ticket unit and four slices.
// Each partition's gate opens on its wake terms and stays open four cycles after the last one.
// The ticket unit's readies are ANDed with its registered enable, so no transfer completes
// on an edge that the gate holds back.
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                  axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                  axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        axi_rvalid,
  input  logic                        axi_rready,
  output logic [31:0]                 axi_rdata,
  output logic [1:0]                  axi_rresp,

  // Scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]      scan_out,
  input  logic                        scan_en,
  input  logic                        test_mode
);

  // Core and register resets. The core reset's synchronizer has a second stage for the
  // logic inside and one beside each group of ports that the reset gates: the shader
  // ports, the rasterizer and ticket ports, and each L2 bank port.
  logic       core_rst_n;
  logic       core_rst_sw_n;
  logic       core_rst_td_n;
  logic [3:0] core_rst_l2_n;
  logic       register_rst_n;

  rov_reset_sync #(
    .COPIES(7)
  ) u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .sync_reset_n({core_rst_l2_n, core_rst_td_n, core_rst_sw_n, core_rst_n})
  );

  rov_reset_sync u_register_reset (
    .clk         (aclk),
    .reset_n     (aresetn),
    .test_mode   (test_mode),
    .sync_reset_n(register_rst_n)
  );

  // Partition resets
  logic [3:0] slice_rst_n;
  logic       ticket_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= {4{core_rst_n}};
    ticket_rst_n <= core_rst_n;
  end

  // Shader ports as arrays
  logic [3:0]                sw_valid;
  logic [3:0]                sw_ready;
  logic [3:0][8:0]           sw_quad;
  logic [3:0][7:0]           sw_ticket;
  logic [3:0]                sw_last;
  logic [3:0]                sw_release;
  logic [3:0][ADDR_BITS-1:0] sw_addr;
  logic [3:0][DATA_BITS-1:0] sw_data;
  logic [3:0][BE_BITS-1:0]   sw_be;

  assign sw_valid = {sw3_valid, sw2_valid, sw1_valid, sw0_valid};
  assign sw_quad = {sw3_quad, sw2_quad, sw1_quad, sw0_quad};
  assign sw_ticket = {sw3_ticket, sw2_ticket, sw1_ticket, sw0_ticket};
  assign sw_last = {sw3_last, sw2_last, sw1_last, sw0_last};
  assign sw_release = {sw3_release, sw2_release, sw1_release, sw0_release};
  assign sw_addr = {sw3_addr, sw2_addr, sw1_addr, sw0_addr};
  assign sw_data = {sw3_data, sw2_data, sw1_data, sw0_data};
  assign sw_be = {sw3_be, sw2_be, sw1_be, sw0_be};
  // The synchronized reset asserts at once, so readies fall with rst_n and not one edge later
  assign {sw3_ready, sw2_ready, sw1_ready, sw0_ready} = sw_ready & {4{core_rst_sw_n}};

  // Crossbar
  logic [3:0]                xw_valid;
  logic [3:0][6:0]           xw_quad;
  logic [3:0][7:0]           xw_ticket;
  logic [3:0]                xw_last;
  logic [3:0]                xw_release;
  logic [3:0][ADDR_BITS-1:0] xw_addr;
  logic [3:0][DATA_BITS-1:0] xw_data;
  logic [3:0][BE_BITS-1:0]   xw_be;
  logic [3:0]                xw_credit;
  logic [3:0]                crossbar_wake;
  logic [3:0]                slice_edge_passed;

  rov_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sw_valid         (sw_valid),
    .sw_ready         (sw_ready),
    .sw_quad          (sw_quad),
    .sw_ticket        (sw_ticket),
    .sw_last          (sw_last),
    .sw_release       (sw_release),
    .sw_addr          (sw_addr),
    .sw_data          (sw_data),
    .sw_be            (sw_be),
    .xw_valid         (xw_valid),
    .xw_quad          (xw_quad),
    .xw_ticket        (xw_ticket),
    .xw_last          (xw_last),
    .xw_release       (xw_release),
    .xw_addr          (xw_addr),
    .xw_data          (xw_data),
    .xw_be            (xw_be),
    .xw_credit        (xw_credit),
    .slice_edge_passed(slice_edge_passed),
    .slice_wake       (crossbar_wake)
  );

  // Register fields
  logic [4:0]       force_on;
  logic             merge_enable;
  logic             clear_counters;
  logic [3:0]       slice_idle;
  logic             ticket_idle;
  logic [3:0]       order_overflow;
  logic [3:0][6:0]  pending;
  logic [1:0][15:0] outstanding;
  logic [31:0]      stamps;
  logic [3:0][31:0] writes_in;
  logic [3:0][31:0] writes_out;
  logic [3:0][31:0] merges;

  // Root clock gates
  logic [3:0] slice_enable;
  logic [3:0] slice_clk;
  logic       ticket_enable;
  logic       ticket_clk;
  logic       ticket_wake;
  logic [3:0] retire_valid;
  logic [3:0] stage_slice_enable;
  logic [3:0] stage_ticket_enable;

  for (genvar s = 0; s < 4; s++) begin : g_slice_gate
    rov_root_gate u_gate (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .wake       (crossbar_wake[s] | !slice_idle[s] | force_on[s]),
      .enable     (slice_enable[s]),
      .enable_copy(stage_slice_enable[s]),
      .gated_clk  (slice_clk[s])
    );
  end

  assign ticket_wake = !ticket_idle | rs_valid | |retire_valid | force_on[4];

  rov_root_gate #(
    .COPIES(4)
  ) u_ticket_gate (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .wake       (ticket_wake),
    .enable     (ticket_enable),
    .enable_copy(stage_ticket_enable),
    .gated_clk  (ticket_clk)
  );

  // A stopped slice holds its pulse outputs, so a pulse counts only in the cycle
  // after an edge that reached the slice.
  always_ff @(posedge clk) begin
    slice_edge_passed <= slice_enable;
  end

  // Slices
  logic [3:0]                slice_l2_valid;
  logic [3:0]                l2_ready;
  logic [3:0][ADDR_BITS-1:0] l2_addr;
  logic [3:0][DATA_BITS-1:0] l2_data;
  logic [3:0][BE_BITS-1:0]   l2_be;
  logic [3:0]                l2_valid;
  logic [3:0]                slice_rt_valid;
  logic [3:0]                slice_rt_ready;
  logic [3:0][6:0]           slice_rt_quad;
  logic [3:0]                stage_ready;
  logic [3:0][6:0]           pending_in;
  logic [3:0]                order_overflow_in;
  logic [3:0]                merge_pulse;
  logic [3:0]                slice_idle_in;
  logic [1:0][15:0]          outstanding_in;

  assign l2_ready = {l2b3_ready, l2b2_ready, l2b1_ready, l2b0_ready};

  rov_slice u_slice0 (
    .clk              (slice_clk[0]),
    .rst_n            (slice_rst_n[0]),
    .xw_valid         (xw_valid[0]),
    .xw_quad          (xw_quad[0]),
    .xw_ticket        (xw_ticket[0]),
    .xw_last          (xw_last[0]),
    .xw_release       (xw_release[0]),
    .xw_addr          (xw_addr[0]),
    .xw_data          (xw_data[0]),
    .xw_be            (xw_be[0]),
    .xw_credit        (xw_credit[0]),
    .l2_valid         (slice_l2_valid[0]),
    .l2_ready         (l2_ready[0]),
    .l2_addr          (l2_addr[0]),
    .l2_data          (l2_data[0]),
    .l2_be            (l2_be[0]),
    .rt_valid         (slice_rt_valid[0]),
    .rt_ready         (slice_rt_ready[0]),
    .rt_quad          (slice_rt_quad[0]),
    .cf_merge_enable  (merge_enable),
    .st_pending       (pending_in[0]),
    .st_order_overflow(order_overflow_in[0]),
    .st_merge         (merge_pulse[0]),
    .idle             (slice_idle_in[0]),
    .scan_in          (scan_in[4+:SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[4+:SLICE_SCAN_CHAINS]),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  rov_slice u_slice1 (
    .clk              (slice_clk[1]),
    .rst_n            (slice_rst_n[1]),
    .xw_valid         (xw_valid[1]),
    .xw_quad          (xw_quad[1]),
    .xw_ticket        (xw_ticket[1]),
    .xw_last          (xw_last[1]),
    .xw_release       (xw_release[1]),
    .xw_addr          (xw_addr[1]),
    .xw_data          (xw_data[1]),
    .xw_be            (xw_be[1]),
    .xw_credit        (xw_credit[1]),
    .l2_valid         (slice_l2_valid[1]),
    .l2_ready         (l2_ready[1]),
    .l2_addr          (l2_addr[1]),
    .l2_data          (l2_data[1]),
    .l2_be            (l2_be[1]),
    .rt_valid         (slice_rt_valid[1]),
    .rt_ready         (slice_rt_ready[1]),
    .rt_quad          (slice_rt_quad[1]),
    .cf_merge_enable  (merge_enable),
    .st_pending       (pending_in[1]),
    .st_order_overflow(order_overflow_in[1]),
    .st_merge         (merge_pulse[1]),
    .idle             (slice_idle_in[1]),
    .scan_in          (scan_in[8+:SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[8+:SLICE_SCAN_CHAINS]),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  rov_slice u_slice2 (
    .clk              (slice_clk[2]),
    .rst_n            (slice_rst_n[2]),
    .xw_valid         (xw_valid[2]),
    .xw_quad          (xw_quad[2]),
    .xw_ticket        (xw_ticket[2]),
    .xw_last          (xw_last[2]),
    .xw_release       (xw_release[2]),
    .xw_addr          (xw_addr[2]),
    .xw_data          (xw_data[2]),
    .xw_be            (xw_be[2]),
    .xw_credit        (xw_credit[2]),
    .l2_valid         (slice_l2_valid[2]),
    .l2_ready         (l2_ready[2]),
    .l2_addr          (l2_addr[2]),
    .l2_data          (l2_data[2]),
    .l2_be            (l2_be[2]),
    .rt_valid         (slice_rt_valid[2]),
    .rt_ready         (slice_rt_ready[2]),
    .rt_quad          (slice_rt_quad[2]),
    .cf_merge_enable  (merge_enable),
    .st_pending       (pending_in[2]),
    .st_order_overflow(order_overflow_in[2]),
    .st_merge         (merge_pulse[2]),
    .idle             (slice_idle_in[2]),
    .scan_in          (scan_in[12+:SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[12+:SLICE_SCAN_CHAINS]),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  rov_slice u_slice3 (
    .clk              (slice_clk[3]),
    .rst_n            (slice_rst_n[3]),
    .xw_valid         (xw_valid[3]),
    .xw_quad          (xw_quad[3]),
    .xw_ticket        (xw_ticket[3]),
    .xw_last          (xw_last[3]),
    .xw_release       (xw_release[3]),
    .xw_addr          (xw_addr[3]),
    .xw_data          (xw_data[3]),
    .xw_be            (xw_be[3]),
    .xw_credit        (xw_credit[3]),
    .l2_valid         (slice_l2_valid[3]),
    .l2_ready         (l2_ready[3]),
    .l2_addr          (l2_addr[3]),
    .l2_data          (l2_data[3]),
    .l2_be            (l2_be[3]),
    .rt_valid         (slice_rt_valid[3]),
    .rt_ready         (slice_rt_ready[3]),
    .rt_quad          (slice_rt_quad[3]),
    .cf_merge_enable  (merge_enable),
    .st_pending       (pending_in[3]),
    .st_order_overflow(order_overflow_in[3]),
    .st_merge         (merge_pulse[3]),
    .idle             (slice_idle_in[3]),
    .scan_in          (scan_in[16+:SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[16+:SLICE_SCAN_CHAINS]),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // Slices drive the L2 ports, and a core reset drops the valids from the first edge that sees it
  assign l2_valid = slice_l2_valid & slice_rst_n & core_rst_l2_n;
  assign {l2b3_valid, l2b2_valid, l2b1_valid, l2b0_valid} = l2_valid;
  assign {l2b3_addr, l2b2_addr, l2b1_addr, l2b0_addr} = l2_addr;
  assign {l2b3_data, l2b2_data, l2b1_data, l2b0_data} = l2_data;
  assign {l2b3_be, l2b2_be, l2b1_be, l2b0_be} = l2_be;

  // Retire stages, each with its own copies of the slice's and the ticket unit's gate enables
  logic [3:0]      retire_ready;
  logic [3:0][6:0] retire_quad;
  logic [3:0]      ticket_rt_ready;

  for (genvar s = 0; s < 4; s++) begin : g_retire
    assign slice_rt_ready[s] = stage_ready[s] & stage_slice_enable[s];

    rov_retire_stage u_stage (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .in_valid (slice_rt_valid[s]),
      .in_enable(stage_slice_enable[s]),
      .in_ready (stage_ready[s]),
      .in_quad  (slice_rt_quad[s]),
      .out_valid(retire_valid[s]),
      .out_ready(retire_ready[s]),
      .out_quad (retire_quad[s])
    );

    assign retire_ready[s] = ticket_rt_ready[s] & stage_ticket_enable[s];
  end

  // Ticket unit
  logic ticket_rs_ready;
  logic ticket_td_valid;
  logic ticket_idle_in;

  rov_ticket u_ticket (
    .clk            (ticket_clk),
    .rst_n          (ticket_rst_n),
    .rs_valid       (rs_valid),
    .rs_ready       (ticket_rs_ready),
    .rs_slot        (rs_slot),
    .rs_x           (rs_x),
    .rs_y           (rs_y),
    .rs_mask        (rs_mask),
    .rs_start       (rs_start),
    .td_valid       (ticket_td_valid),
    .td_ready       (td_ready),
    .td_slot        (td_slot),
    .td_x           (td_x),
    .td_y           (td_y),
    .td_mask        (td_mask),
    .td_ticket      (td_ticket),
    .rt0_valid      (retire_valid[0]),
    .rt0_ready      (ticket_rt_ready[0]),
    .rt0_quad       (retire_quad[0]),
    .rt1_valid      (retire_valid[1]),
    .rt1_ready      (ticket_rt_ready[1]),
    .rt1_quad       (retire_quad[1]),
    .rt2_valid      (retire_valid[2]),
    .rt2_ready      (ticket_rt_ready[2]),
    .rt2_quad       (retire_quad[2]),
    .rt3_valid      (retire_valid[3]),
    .rt3_ready      (ticket_rt_ready[3]),
    .rt3_quad       (retire_quad[3]),
    .st_outstanding0(outstanding_in[0]),
    .st_outstanding1(outstanding_in[1]),
    .idle           (ticket_idle_in),
    .scan_in        (scan_in[20+:TICKET_SCAN_CHAINS]),
    .scan_out       (scan_out[20+:TICKET_SCAN_CHAINS]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // A stamp is taken only on an edge that reaches the ticket unit
  assign rs_ready = ticket_rs_ready & ticket_enable & ticket_rst_n & core_rst_td_n;
  assign td_valid = ticket_td_valid & ticket_rst_n & core_rst_td_n;

  // Status and event counters
  rov_status u_status (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .clear            (clear_counters),
    .slice_idle_in    (slice_idle_in),
    .ticket_idle_in   (ticket_idle_in),
    .order_overflow_in(order_overflow_in),
    .pending_in       (pending_in),
    .outstanding_in   (outstanding_in),
    .stamp_event      (rs_valid & rs_ready),
    .write_in_event   (xw_valid),
    .write_out_event  (l2_valid & l2_ready),
    .merge_event      (merge_pulse & slice_edge_passed),
    .slice_idle       (slice_idle),
    .ticket_idle      (ticket_idle),
    .order_overflow   (order_overflow),
    .pending          (pending),
    .outstanding      (outstanding),
    .stamps           (stamps),
    .writes_in        (writes_in),
    .writes_out       (writes_out),
    .merges           (merges)
  );

  // Register block, whose handshakes fall with aresetn at once
  logic register_awready;
  logic register_wready;
  logic register_bvalid;
  logic register_arready;
  logic register_rvalid;

  assign axi_awready = register_awready & register_rst_n;
  assign axi_wready = register_wready & register_rst_n;
  assign axi_bvalid = register_bvalid & register_rst_n;
  assign axi_arready = register_arready & register_rst_n;
  assign axi_rvalid = register_rvalid & register_rst_n;

  rov_register_block u_registers (
    .aclk          (aclk),
    .rst_n         (register_rst_n),
    .scan_en       (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (register_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (register_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (register_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (register_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (register_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .force_on      (force_on),
    .merge_enable  (merge_enable),
    .clear_counters(clear_counters),
    .slice_idle    (slice_idle),
    .ticket_idle   (ticket_idle),
    .order_overflow(order_overflow),
    .pending       (pending),
    .outstanding   (outstanding),
    .stamps        (stamps),
    .writes_in     (writes_in),
    .writes_out    (writes_out),
    .merges        (merges)
  );

  // The top's own chains are stitched at scan insertion
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
