module power_harness;

  dingle_ed_tb bench ();

  // queue entries and stream words per microsecond
  int entries = 0;
  int words = 0;

  always @(posedge bench.clk) begin
    entries <= entries + (bench.roi_q_valid & bench.roi_q_ready) + (bench.bg_q_valid & bench.bg_q_ready);
  end

  always @(posedge bench.fabric_clk) begin
    words <= words + (bench.s_axis_tvalid & bench.s_axis_tready);
  end

  initial
    forever begin
      #1us;
      $display("ACTIVITY %0d ns: %0d entries, %0d words", longint'($realtime), entries, words);
      entries = 0;
      words = 0;
    end

  // the bench writes no file, so the activity of the block is dumped from here over the window that
  // +dump_from_ns and +dump_to_ns give. The run ends with the window.
  initial begin
    longint from_ns;
    longint to_ns;
    string file_name;

    if ($value$plusargs("dump_from_ns=%d", from_ns) && $value$plusargs("dump_to_ns=%d", to_ns)) begin
      if (!$value$plusargs("vcd=%s", file_name))
        $fatal(1, "power_harness needs +vcd=FILE with a window");
      #(from_ns * 1ns);
      $display("WINDOW start %0d ns", from_ns);
      $dumpfile(file_name);
      $dumpvars(1, bench.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $display("WINDOW end %0d ns", to_ns);
      $finish;
    end
  end

  final
    $display("RUN end %0d ns", longint'($realtime));

endmodule
