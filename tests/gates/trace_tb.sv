// Port trace over the testbench runs

module trace_tb;

  worsted_omb_tb bench ();

  int trace_file = 0;
  string trace_name;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "trace: no +trace=FILE given");
    end
    trace_file = $fopen(trace_name, "w");
  end

  // Write the outputs of each clock domain between its edges. ex_data and ex_last carry a beat only while
  // ex_valid is high, so they are written as a dash in other cycles.
  always @(negedge bench.dut.clk_core) begin
    if (bench.dut.ex_valid === 1'b1) begin
      $fwrite(trace_file, "core %0t %b %b %h %b %h\n", $time, bench.dut.pt_ready, bench.dut.ex_valid,
              bench.dut.ex_data, bench.dut.ex_last, bench.dut.scan_out);
    end else begin
      $fwrite(trace_file, "core %0t %b %b - - %h\n", $time, bench.dut.pt_ready, bench.dut.ex_valid,
              bench.dut.scan_out);
    end
  end

  always @(negedge bench.dut.hclk) begin
    $fwrite(trace_file, "ahb %0t %h %b %b\n", $time, bench.dut.hrdata, bench.dut.hreadyout, bench.dut.hresp);
  end

endmodule
