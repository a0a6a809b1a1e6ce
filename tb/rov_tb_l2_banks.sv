// Four L2 banks taking writes with a ready that can stall, flicker or hold
module rov_tb_l2_banks (
  input  logic        clk,
  input  logic [31:0] cycle,
  output logic [3:0]  ready
);

  int unsigned ready_percent [4];
  logic [31:0] hold_until [4];
  int unsigned burst_percent;
  int unsigned burst_cycles;

  initial begin
    ready = '0;
    burst_percent = 0;
    burst_cycles = 0;
    for (int j = 0; j < 4; j++) begin
      ready_percent[j] = 100;
      hold_until[j] = '0;
    end
  end

  function automatic void set_percent(int unsigned percent);
    for (int j = 0; j < 4; j++) begin
      ready_percent[j] = percent;
    end
  endfunction

  function automatic void stall(int bank, int unsigned cycles);
    hold_until[bank] = cycle + cycles;
  endfunction

  // Random long holds come on top of the per-cycle ready chance
  always begin
    @(negedge clk);
    for (int j = 0; j < 4; j++) begin
      if (burst_percent > 0 && cycle >= hold_until[j] && $urandom_range(0, 999) < burst_percent) begin
        hold_until[j] = cycle + $urandom_range(burst_cycles / 4, burst_cycles);
      end
      ready[j] = (cycle >= hold_until[j]) && ($urandom_range(0, 99) < ready_percent[j]);
    end
  end

endmodule
