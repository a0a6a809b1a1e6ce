// Activity window of a netlist run, bound into the testbench

module power_window;

  real from_ns;
  real to_ns;
  string file;

  // A run without +power_file runs the bench to its end and records nothing
  initial begin
    if ($value$plusargs("power_file=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $fatal(1, "power_window: +power_from_ns and +power_to_ns are needed with +power_file");
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, rov_top_tb.dut);
      #(to_ns - from_ns);
      $display("power_window: recorded %.1f to %.1f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule

bind rov_top_tb power_window u_power_window ();
