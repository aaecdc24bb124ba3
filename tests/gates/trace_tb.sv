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

  // Write the AHB outputs between hclk edges. The stream ports' cycle timing follows the core's latency, which
  // the unit benches check by order and content instead.
  always @(negedge bench.dut.hclk) begin
    $fwrite(trace_file, "ahb %0t %h %b %b\n", $time, bench.dut.hrdata, bench.dut.hreadyout, bench.dut.hresp);
  end

endmodule
