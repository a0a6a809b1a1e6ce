// AXI4-Lite master and protocol monitor on aclk
module rov_tb_axi_master
  import rov_tb_pkg::*;
(
  input  logic        clk,
  input  logic        aclk,
  input  logic        strobe,
  input  logic        aresetn,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int HANDSHAKE_TIMEOUT = 64;
  localparam int POWER_UP_EDGES = 4;

  int errors;
  int unsigned bready_delay;
  int unsigned rready_delay;
  longint unsigned aclk_edges;
  int address_wait;
  int unsigned reset_edges;
  bit powered_up;
  logic previous_bvalid;
  logic previous_rvalid;
  logic previous_bready;
  logic previous_rready;
  logic [1:0] previous_bresp;
  logic [31:0] previous_rdata;
  logic [1:0] previous_rresp;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b1;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b1;
    errors = 0;
    bready_delay = 0;
    rready_delay = 0;
    aclk_edges = 0;
    reset_edges = 0;
    powered_up = 1'b0;
    previous_bvalid = 1'b0;
    previous_rvalid = 1'b0;
    previous_bready = 1'b0;
    previous_rready = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t axi: %s", $realtime, message);
  endfunction

  // Inputs change half a clk period before each aclk rising edge
  task automatic to_drive_point();
    do begin
      @(negedge clk);
    end while (aclk !== 1'b0);
  endtask

  task automatic drop_requests();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
  endtask

  // Bus sequences
  task automatic bus_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                           output logic [1:0] response, output bit dropped, input bit now);
    int waited;
    longint unsigned handshake_edge;
    dropped = 1'b0;
    response = 2'bxx;
    if (!now) begin
      to_drive_point();
    end
    awvalid = 1'b1;
    awaddr = address;
    awprot = 3'($urandom);
    wvalid = 1'b1;
    wdata = value;
    wstrb = strobes;
    bready = (bready_delay == 0);

    waited = 0;
    forever begin
      @(posedge strobe);
      if (!aresetn) begin
        dropped = 1'b1;
        break;
      end
      if (awready && wready) begin
        if (bvalid) begin
          fail("write taken while a write response was waiting");
        end
        break;
      end
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) begin
        fail($sformatf("write to 0x%03x not taken", address));
        dropped = 1'b1;
        break;
      end
      to_drive_point();
    end
    handshake_edge = aclk_edges + 1;
    address_wait = waited;
    to_drive_point();
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (dropped) begin
      drop_requests();
      return;
    end

    waited = 0;
    forever begin
      if (bready_delay > 0 && bvalid && waited >= bready_delay) begin
        bready = 1'b1;
      end
      @(posedge strobe);
      if (!aresetn) begin
        dropped = 1'b1;
        break;
      end
      if (bvalid && bready) begin
        response = bresp;
        break;
      end
      if (bvalid) begin
        waited++;
      end else if (aclk_edges - handshake_edge > HANDSHAKE_TIMEOUT) begin
        fail($sformatf("no write response from 0x%03x", address));
        dropped = 1'b1;
        break;
      end
      to_drive_point();
    end
    to_drive_point();
    drop_requests();
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response,
                          output bit dropped, input bit now);
    int waited;
    longint unsigned handshake_edge;
    dropped = 1'b0;
    value = 'x;
    response = 2'bxx;
    if (!now) begin
      to_drive_point();
    end
    arvalid = 1'b1;
    araddr = address;
    arprot = 3'($urandom);
    rready = (rready_delay == 0);

    waited = 0;
    forever begin
      @(posedge strobe);
      if (!aresetn) begin
        dropped = 1'b1;
        break;
      end
      if (arready) begin
        if (rvalid) begin
          fail("read taken while a read response was waiting");
        end
        break;
      end
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) begin
        fail($sformatf("read of 0x%03x not taken", address));
        dropped = 1'b1;
        break;
      end
      to_drive_point();
    end
    handshake_edge = aclk_edges + 1;
    address_wait = waited;
    to_drive_point();
    arvalid = 1'b0;
    if (dropped) begin
      drop_requests();
      return;
    end

    waited = 0;
    forever begin
      if (rready_delay > 0 && rvalid && waited >= rready_delay) begin
        rready = 1'b1;
      end
      @(posedge strobe);
      if (!aresetn) begin
        dropped = 1'b1;
        break;
      end
      if (rvalid && rready) begin
        value = rdata;
        response = rresp;
        break;
      end
      if (rvalid) begin
        waited++;
      end else if (aclk_edges - handshake_edge > HANDSHAKE_TIMEOUT) begin
        fail($sformatf("no read response from 0x%03x", address));
        dropped = 1'b1;
        break;
      end
      to_drive_point();
    end
    to_drive_point();
    drop_requests();
  endtask

  // A write and a read offered in the same aclk cycle. The edges of both
  // address handshakes come back, since the read sees the old value only
  // when it is taken no later than the write.
  task automatic bus_write_and_read(input logic [11:0] write_address, input logic [31:0] value,
                                    input logic [3:0] strobes, input logic [11:0] read_address,
                                    output logic [1:0] write_response, output logic [31:0] read_value,
                                    output logic [1:0] read_response, output longint write_edge,
                                    output longint read_edge);
    bit write_open;
    bit read_open;
    bit write_done;
    bit read_done;
    int waited;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_value = 'x;
    write_edge = -1;
    read_edge = -1;
    to_drive_point();
    awvalid = 1'b1;
    awaddr = write_address;
    wvalid = 1'b1;
    wdata = value;
    wstrb = strobes;
    arvalid = 1'b1;
    araddr = read_address;
    bready = 1'b1;
    rready = 1'b1;
    write_open = 1'b1;
    read_open = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    waited = 0;
    while (!(write_done && read_done)) begin
      @(posedge strobe);
      if (write_open && awready && wready) begin
        write_open = 1'b0;
        write_edge = aclk_edges + 1;
      end
      if (read_open && arready) begin
        read_open = 1'b0;
        read_edge = aclk_edges + 1;
      end
      if (bvalid && !write_open && !write_done) begin
        write_response = bresp;
        write_done = 1'b1;
      end
      if (rvalid && !read_open && !read_done) begin
        read_value = rdata;
        read_response = rresp;
        read_done = 1'b1;
      end
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) begin
        fail("write and read in one cycle did not complete");
        break;
      end
      to_drive_point();
      awvalid = write_open;
      wvalid = write_open;
      arvalid = read_open;
    end
    drop_requests();
  endtask

  // A second request waits while the first one's response is held back,
  // for writes and then for reads. The writes leave CONTROL at its reset value.
  task automatic bus_one_at_a_time(input logic [11:0] write_address, input logic [11:0] read_address);
    int waited;
    int held;
    bit first_answered;
    bit second_taken;

    to_drive_point();
    awvalid = 1'b1;
    awaddr = write_address;
    wvalid = 1'b1;
    wdata = 32'h0000_0011;
    wstrb = 4'hF;
    bready = 1'b0;
    waited = 0;
    do begin
      @(posedge strobe);
      second_taken = awready && wready;
      waited++;
      to_drive_point();
    end while (!second_taken && waited < HANDSHAKE_TIMEOUT);
    wdata = CONTROL_RESET;
    held = 0;
    first_answered = 1'b0;
    second_taken = 1'b0;
    waited = 0;
    while (!second_taken && waited < HANDSHAKE_TIMEOUT) begin
      @(posedge strobe);
      waited++;
      if (awready && wready) begin
        if (!first_answered) begin
          fail("second write taken while the first response waited");
        end
        second_taken = 1'b1;
      end
      if (bvalid && bready) begin
        if (bresp !== RESP_OKAY) begin
          fail("first write answered an error");
        end
        first_answered = 1'b1;
      end
      if (bvalid && !bready) begin
        held++;
      end
      to_drive_point();
      bready = held >= 8;
      if (second_taken) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
    end
    if (!second_taken || held < 8) begin
      fail("queued writes did not complete");
    end
    bready = 1'b1;
    do begin
      @(posedge strobe);
      first_answered = bvalid;
      waited++;
      to_drive_point();
    end while (!first_answered && waited < 2 * HANDSHAKE_TIMEOUT);

    arvalid = 1'b1;
    araddr = read_address;
    rready = 1'b0;
    waited = 0;
    do begin
      @(posedge strobe);
      second_taken = arready;
      waited++;
      to_drive_point();
    end while (!second_taken && waited < HANDSHAKE_TIMEOUT);
    held = 0;
    first_answered = 1'b0;
    second_taken = 1'b0;
    waited = 0;
    while (!second_taken && waited < HANDSHAKE_TIMEOUT) begin
      @(posedge strobe);
      waited++;
      if (arready) begin
        if (!first_answered) begin
          fail("second read taken while the first response waited");
        end
        second_taken = 1'b1;
      end
      if (rvalid && rready) begin
        first_answered = 1'b1;
      end
      if (rvalid && !rready) begin
        held++;
      end
      to_drive_point();
      rready = held >= 8;
      if (second_taken) begin
        arvalid = 1'b0;
      end
    end
    if (!second_taken || held < 8) begin
      fail("queued reads did not complete");
    end
    rready = 1'b1;
    do begin
      @(posedge strobe);
      first_answered = rvalid;
      waited++;
      to_drive_point();
    end while (!first_answered && waited < 2 * HANDSHAKE_TIMEOUT);
    drop_requests();
  endtask

  // Every access runs in the one process below, so that each caller waits
  // on a flag instead of carrying its own copy of the bus sequence
  typedef enum int {
    ACCESS_WRITE,
    ACCESS_READ,
    ACCESS_WRITE_AND_READ,
    ACCESS_ONE_AT_A_TIME
  } access_t;

  bit busy;
  access_t access;
  logic [11:0] request_address;
  logic [11:0] request_read_address;
  logic [31:0] request_value;
  logic [3:0] request_strobes;
  bit request_now;
  logic [1:0] answer_write_response;
  logic [1:0] answer_read_response;
  logic [31:0] answer_value;
  bit answer_dropped;
  longint answer_write_edge;
  longint answer_read_edge;

  initial begin
    busy = 1'b0;
  end

  task automatic request(access_t kind);
    access = kind;
    busy = 1'b1;
    wait (!busy);
  endtask

  always begin
    wait (busy);
    case (access)
      ACCESS_WRITE: bus_write(request_address, request_value, request_strobes, answer_write_response,
                              answer_dropped, request_now);
      ACCESS_READ: bus_read(request_address, answer_value, answer_read_response, answer_dropped, request_now);
      ACCESS_WRITE_AND_READ: bus_write_and_read(request_address, request_value, request_strobes,
                                                request_read_address, answer_write_response, answer_value,
                                                answer_read_response, answer_write_edge, answer_read_edge);
      default: bus_one_at_a_time(request_address, request_read_address);
    endcase
    busy = 1'b0;
  end

  // Register write; dropped is set when a register reset ends it unanswered
  task automatic write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                       output logic [1:0] response, output bit dropped, input bit now = 1'b0);
    wait (!busy);
    request_address = address;
    request_value = value;
    request_strobes = strobes;
    request_now = now;
    request(ACCESS_WRITE);
    response = answer_write_response;
    dropped = answer_dropped;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response,
                      output bit dropped, input bit now = 1'b0);
    wait (!busy);
    request_address = address;
    request_now = now;
    request(ACCESS_READ);
    value = answer_value;
    response = answer_read_response;
    dropped = answer_dropped;
  endtask

  task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] value,
                                input logic [3:0] strobes, input logic [11:0] read_address,
                                output logic [1:0] write_response, output logic [31:0] read_value,
                                output logic [1:0] read_response, output longint write_edge,
                                output longint read_edge);
    wait (!busy);
    request_address = write_address;
    request_value = value;
    request_strobes = strobes;
    request_read_address = read_address;
    request(ACCESS_WRITE_AND_READ);
    write_response = answer_write_response;
    read_value = answer_value;
    read_response = answer_read_response;
    write_edge = answer_write_edge;
    read_edge = answer_read_edge;
  endtask

  task automatic one_at_a_time(input logic [11:0] write_address, input logic [11:0] read_address);
    wait (!busy);
    request_address = write_address;
    request_read_address = read_address;
    request(ACCESS_ONE_AT_A_TIME);
  endtask

  // Protocol monitor, sampled before every aclk rising edge
  always begin
    to_drive_point();
    @(posedge strobe);
    aclk_edges++;
    if (!aresetn) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
      powered_up = 1'b1;
    end

    if (!aresetn && (powered_up || reset_edges > POWER_UP_EDGES)) begin
      if (awready || wready || arready || bvalid || rvalid) begin
        fail("AXI ready or response high during a register reset");
      end
    end else if (aresetn) begin
      if (awready !== wready) begin
        fail("awready and wready differ");
      end
      if (awready && !(awvalid && wvalid)) begin
        fail("awready raised without both awvalid and wvalid");
      end
      if (arready && !arvalid) begin
        fail("arready raised without arvalid");
      end
      if (previous_bvalid && !previous_bready && (!bvalid || bresp !== previous_bresp)) begin
        fail("write response changed before it was taken");
      end
      if (previous_rvalid && !previous_rready
          && (!rvalid || rdata !== previous_rdata || rresp !== previous_rresp)) begin
        fail("read response changed before it was taken");
      end
      if (bvalid && bresp !== RESP_OKAY && bresp !== RESP_SLVERR) begin
        fail($sformatf("write response %0d", bresp));
      end
      if (rvalid && rresp !== RESP_OKAY && rresp !== RESP_SLVERR) begin
        fail($sformatf("read response %0d", rresp));
      end
    end
    previous_bvalid = bvalid && aresetn;
    previous_rvalid = rvalid && aresetn;
    previous_bready = bready;
    previous_rready = rready;
    previous_bresp = bresp;
    previous_rdata = rdata;
    previous_rresp = rresp;
  end

endmodule
