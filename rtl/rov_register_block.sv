// AXI4-Lite register block on aclk.
// It takes one write and one read at a time. Write effects and read data both land on the
// handshake edge, so a read that meets a write in one cycle returns the old value.
// The read address is decoded and registered on the edge that raises axi_arready, so that
// no port reaches the read data and the counters pass only an AND-OR on their way to it.
// Core-side status and counters are read directly, since aclk is clk divided by two.
module rov_register_block
  import rov_pkg::*;
(
  input  logic             aclk,
  input  logic             rst_n,
  input  logic             scan_en,

  // AXI4-Lite
  // Byte offset bits and unused data lanes are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  // Control
  output logic [4:0]       force_on,
  output logic             merge_enable,
  output logic             clear_counters,

  // Core state
  input  logic [3:0]       slice_idle,
  input  logic             ticket_idle,
  input  logic [3:0]       order_overflow,
  input  logic [3:0][6:0]  pending,
  input  logic [1:0][15:0] outstanding,
  input  logic [31:0]      stamps,
  input  logic [3:0][31:0] writes_in,
  input  logic [3:0][31:0] writes_out,
  input  logic [3:0][31:0] merges
);

  // Word addresses
  localparam logic [9:0] ID_WORD          = 10'h000;
  localparam logic [9:0] PARAMS_WORD      = 10'h001;
  localparam logic [9:0] CONTROL_WORD     = 10'h004;
  localparam logic [9:0] CLEAR_WORD       = 10'h005;
  localparam logic [9:0] STATUS_WORD      = 10'h008;
  localparam logic [9:0] PENDING_WORD     = 10'h00C;
  localparam logic [9:0] OUTSTANDING_WORD = 10'h010;
  localparam logic [9:0] STAMPS_WORD      = 10'h040;
  localparam logic [9:0] WRITES_IN_WORD   = 10'h044;
  localparam logic [9:0] WRITES_OUT_WORD  = 10'h048;
  localparam logic [9:0] MERGES_WORD      = 10'h04C;

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Read sources, one select bit each
  localparam int READ_ID          = 0;
  localparam int READ_PARAMS      = 1;
  localparam int READ_CONTROL     = 2;
  localparam int READ_STATUS      = 3;
  localparam int READ_OUTSTANDING = 4;
  localparam int READ_STAMPS      = 5;
  localparam int READ_UNMAPPED    = 6;
  localparam int READ_PENDING     = 7;
  localparam int READ_WRITES_IN   = 11;
  localparam int READ_WRITES_OUT  = 15;
  localparam int READ_MERGES      = 19;
  localparam int READ_SOURCES     = 23;

  logic [9:0]              write_word;
  logic [READ_SOURCES-1:0] read_decode;
  logic [READ_SOURCES-1:0] read_select;
  logic        write_fire;
  logic        write_error;
  logic        write_error_q;
  logic        read_fire;
  logic [31:0] read_data;
  logic        read_error;
  logic        read_error_q;
  logic        read_clk;
  logic        address_clk;

  assign write_word = axi_awaddr[11:2];

  // Write channel
  assign axi_wready = axi_awready;
  assign write_fire = axi_awready & axi_awvalid & axi_wvalid;
  assign write_error = (write_word != CONTROL_WORD) && (write_word != CLEAR_WORD);

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_bvalid <= 1'b0;
      write_error_q <= 1'b0;
      force_on <= '0;
      merge_enable <= 1'b1;
      clear_counters <= 1'b0;
    end else begin
      axi_awready <= axi_awvalid & axi_wvalid & !axi_bvalid & !axi_awready;
      clear_counters <= 1'b0;

      if (write_fire) begin
        axi_bvalid <= 1'b1;
        write_error_q <= write_error;

        if (write_word == CONTROL_WORD) begin
          if (axi_wstrb[0]) begin
            force_on <= axi_wdata[4:0];
          end
          if (axi_wstrb[1]) begin
            merge_enable <= axi_wdata[8];
          end
        end

        if (write_word == CLEAR_WORD) begin
          clear_counters <= axi_wdata[0] & axi_wstrb[0];
        end
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  assign axi_bresp = write_error_q ? RESP_SLVERR : 2'b00;

  // Read decode
  // CLEAR selects nothing, so it reads as zero and answers OKAY.
  always_comb begin
    read_decode = '0;

    case (axi_araddr[11:2])
      ID_WORD:          read_decode[READ_ID] = 1'b1;
      PARAMS_WORD:      read_decode[READ_PARAMS] = 1'b1;
      CONTROL_WORD:     read_decode[READ_CONTROL] = 1'b1;
      CLEAR_WORD:       read_decode = '0;
      STATUS_WORD:      read_decode[READ_STATUS] = 1'b1;
      OUTSTANDING_WORD: read_decode[READ_OUTSTANDING] = 1'b1;
      STAMPS_WORD:      read_decode[READ_STAMPS] = 1'b1;
      default: begin
        case (axi_araddr[11:4])
          PENDING_WORD[9:2]:    read_decode[READ_PENDING + int'(axi_araddr[3:2])] = 1'b1;
          WRITES_IN_WORD[9:2]:  read_decode[READ_WRITES_IN + int'(axi_araddr[3:2])] = 1'b1;
          WRITES_OUT_WORD[9:2]: read_decode[READ_WRITES_OUT + int'(axi_araddr[3:2])] = 1'b1;
          MERGES_WORD[9:2]:     read_decode[READ_MERGES + int'(axi_araddr[3:2])] = 1'b1;
          default:              read_decode[READ_UNMAPPED] = 1'b1;
        endcase
      end
    endcase
  end

  // Read select
  // axi_arready rises only on an edge that samples axi_arvalid high, and AXI keeps
  // the address steady from then to the handshake, so this register holds its decode there.
  rov_clock_gate u_address_gate (
    .clk        (aclk),
    .enable     (axi_arvalid & !axi_arready),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_select <= read_decode;
  end

  // Read data
  always_comb begin
    read_data = {32{read_select[READ_ID]}} & ID_VALUE;
    read_data |= {32{read_select[READ_PARAMS]}} & {16'h0, 8'(SLICE_SLOTS), 8'(PENDING_ENTRIES)};
    read_data |= {32{read_select[READ_CONTROL]}} & {23'h0, merge_enable, 3'h0, force_on};
    read_data |= {32{read_select[READ_STATUS]}} & {20'h0, order_overflow, 3'h0, ticket_idle, slice_idle};
    read_data |= {32{read_select[READ_OUTSTANDING]}} & {outstanding[1], outstanding[0]};
    read_data |= {32{read_select[READ_STAMPS]}} & stamps;

    for (int s = 0; s < 4; s++) begin
      read_data |= {32{read_select[READ_PENDING + s]}} & {25'h0, pending[s]};
      read_data |= {32{read_select[READ_WRITES_IN + s]}} & writes_in[s];
      read_data |= {32{read_select[READ_WRITES_OUT + s]}} & writes_out[s];
      read_data |= {32{read_select[READ_MERGES + s]}} & merges[s];
    end
  end

  assign read_error = read_select[READ_UNMAPPED];

  // Read channel
  assign read_fire = axi_arready & axi_arvalid;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      read_error_q <= 1'b0;
    end else begin
      axi_arready <= axi_arvalid & !axi_rvalid & !axi_arready;

      if (read_fire) begin
        axi_rvalid <= 1'b1;
        read_error_q <= read_error;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  rov_clock_gate u_read_gate (
    .clk        (aclk),
    .enable     (read_fire),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_rdata <= read_data;
  end

  assign axi_rresp = read_error_q ? RESP_SLVERR : 2'b00;

endmodule
