// Four shader clusters driving the sw ports from their own write queues
module rov_tb_shaders
  import rov_tb_pkg::*;
(
  input  logic              clk,
  input  logic              strobe,
  input  logic [31:0]       cycle,
  output logic [3:0]        valid,
  input  logic [3:0]        ready,
  output logic [3:0][8:0]   quad,
  output logic [3:0][7:0]   ticket,
  output logic [3:0]        last,
  output logic [3:0]        token,
  output logic [3:0][43:0]  addr,
  output logic [3:0][127:0] data,
  output logic [3:0][15:0]  be
);

  shader_write_t queue [4][$];
  logic [3:0] taken;
  int unsigned gap_percent;
  bit in_order;
  int unsigned next_unended [QUADS];
  bit ended_early [longint];

  initial begin
    valid = '0;
    quad = '0;
    ticket = '0;
    last = '0;
    token = '0;
    addr = '0;
    data = '0;
    be = '0;
    taken = '0;
    gap_percent = 0;
    in_order = 1'b1;
    forget();
  end

  // Queue control
  function automatic void push(int port, shader_write_t write);
    queue[port].push_back(write);
  endfunction

  function automatic int pending(int port);
    return queue[port].size();
  endfunction

  function automatic int pending_for(int slice);
    int count = 0;
    for (int k = 0; k < 4; k++) begin
      foreach (queue[k][i]) begin
        if (int'(queue[k][i].quad[1:0]) == slice) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int pending_all();
    return pending(0) + pending(1) + pending(2) + pending(3);
  endfunction

  function automatic void forget();
    for (int q = 0; q < QUADS; q++) begin
      next_unended[q] = 0;
    end
    ended_early.delete();
  endfunction

  // Drop every write at once, as the GPU does on a pipeline reset
  task automatic flush();
    for (int k = 0; k < 4; k++) begin
      queue[k].delete();
    end
    valid = '0;
    taken = '0;
    forget();
  endtask

  // An ending write moves the quad's in-order point past every ticket ended so far
  function automatic void note_ending(logic [8:0] ending_quad, logic [31:0] number);
    if (number == next_unended[ending_quad]) begin
      next_unended[ending_quad]++;
      while (ended_early.exists({32'(ending_quad), next_unended[ending_quad]})) begin
        ended_early.delete({32'(ending_quad), next_unended[ending_quad]});
        next_unended[ending_quad]++;
      end
    end else begin
      ended_early[{32'(ending_quad), number}] = 1'b1;
    end
  endfunction

  function automatic string describe(int port);
    if (queue[port].size() == 0) begin
      return $sformatf("port %0d empty", port);
    end
    return $sformatf("port %0d: %0d queued, valid %b ready %b, head quad 0x%03x ticket %0d waits for %0d",
                     port, queue[port].size(), valid[port], ready[port], queue[port][0].quad,
                     queue[port][0].number, next_unended[queue[port][0].quad]);
  endfunction

  function automatic void retire_head(int port);
    shader_write_t done = queue[port].pop_front();
    if (done.last || done.token) begin
      note_ending(done.quad, done.number);
    end
    valid[port] = 1'b0;
  endfunction

  function automatic bit may_offer(shader_write_t write);
    if (write.not_before > cycle) begin
      return 1'b0;
    end
    if (in_order && write.number != next_unended[write.quad]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always begin
    @(negedge clk);

    for (int k = 0; k < 4; k++) begin
      if (taken[k]) begin
        retire_head(k);
      end
    end

    // Offer the head of each queue; an offer is held until it is taken
    for (int k = 0; k < 4; k++) begin
      if (!valid[k] && queue[k].size() > 0 && may_offer(queue[k][0])
          && ($urandom_range(0, 99) >= gap_percent)) begin
        valid[k] = 1'b1;
        quad[k] = queue[k][0].quad;
        ticket[k] = queue[k][0].number[7:0];
        last[k] = queue[k][0].last;
        token[k] = queue[k][0].token;
        addr[k] = queue[k][0].addr;
        data[k] = queue[k][0].data;
        be[k] = queue[k][0].be;
      end
    end

    @(posedge strobe);
    taken = valid & ready;
  end

endmodule
