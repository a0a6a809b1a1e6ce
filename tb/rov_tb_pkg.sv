// Types, register map and helpers shared by the interlock testbench
package rov_tb_pkg;

  localparam int QUADS = 512;
  localparam int TICKET_LIMIT = 255;
  localparam int LATENCY_LIMIT = 12;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h010;
  localparam logic [11:0] REG_CLEAR = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_PENDING0 = 12'h030;
  localparam logic [11:0] REG_OUTSTANDING = 12'h040;
  localparam logic [11:0] REG_STAMPS = 12'h100;
  localparam logic [11:0] REG_WRITES_IN0 = 12'h110;
  localparam logic [11:0] REG_WRITES_OUT0 = 12'h120;
  localparam logic [11:0] REG_MERGES0 = 12'h130;

  localparam logic [31:0] ID_VALUE = 32'h524F_5601;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0100;
  localparam logic [31:0] CONTROL_FIELDS = 32'h0000_011F;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // One write or release token as a shader offers it. The line address
  // carries the quad in bits 8:0 and the tile in bits 12:9, so every L2
  // write names its quad and its pixels.
  typedef struct packed {
    logic [8:0]   quad;
    logic [31:0]  number;
    logic         last;
    logic         token;
    logic [43:0]  addr;
    logic [127:0] data;
    logic [15:0]  be;
    logic [31:0]  not_before;
  } shader_write_t;

  typedef struct packed {
    logic        slot;
    logic [2:0]  x;
    logic [2:0]  y;
    logic [3:0]  mask;
    logic        start;
    logic [31:0] not_before;
  } stamp_t;

  typedef struct packed {
    logic        slot;
    logic [2:0]  x;
    logic [2:0]  y;
    logic [3:0]  mask;
    logic [31:0] ticket;
  } ticket_return_t;

  function automatic logic [8:0] quad_of(logic slot, logic [2:0] y, logic [2:0] x, logic [1:0] p);
    return {slot, y, x, p};
  endfunction

  function automatic logic [43:0] line_address(logic [30:0] line, logic [3:0] tile, logic [8:0] quad);
    return {line, tile, quad};
  endfunction

  // Byte b of a write carries the low nibble of the quad's write serial in
  // its upper half, so up to sixteen successive writes of one quad never
  // agree on an enabled byte and a merge always shows which writes it took.
  function automatic logic [127:0] write_data(logic [31:0] serial);
    logic [127:0] noise = {$urandom, $urandom, $urandom, $urandom};
    return {16{serial[3:0], 4'h0}} | (noise & {16{8'h0F}});
  endfunction

  function automatic logic [15:0] random_enables();
    logic [15:0] be;
    case ($urandom_range(0, 7))
      0: be = 16'hFFFF;
      1: be = 16'h00FF << (8 * $urandom_range(0, 1));
      2: be = 16'h000F << (4 * $urandom_range(0, 3));
      3: be = 16'h0001 << $urandom_range(0, 15);
      default: be = 16'($urandom);
    endcase
    if (be == 16'h0) begin
      be = 16'h8000;
    end
    return be;
  endfunction

endpackage
