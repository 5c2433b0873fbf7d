// Waveform dump of the testbench

module trace_dump;

  string path;

  // Dump the block alone, and only when a file is named
  initial begin
    if ($value$plusargs("trace=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, macroom_ecf_tb.dut);
    end
  end

endmodule

bind macroom_ecf_tb trace_dump u_trace_dump ();
