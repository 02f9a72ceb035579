// Bound into the testbench for the power workload, so that the testbench itself stays as it is.
module workload_trace;
  string path;

  initial begin
    if ($value$plusargs("trace=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, combiner_tb.dut);
    end
  end
endmodule

bind combiner_tb workload_trace u_workload_trace ();
