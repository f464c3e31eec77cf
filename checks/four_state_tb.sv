module four_state_tb;

  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam real SETTLE_NS = 15.0;
  localparam real RUN_NS = 600.0;

  real core_period_ns = 0.9009;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic         s_axis_tready;
  logic         in_credit_valid;
  logic [2:0]   in_credit_engine;
  logic         in_credit_idle;
  logic [127:0] roi_q_data;
  logic         roi_q_valid;
  logic [127:0] bg_q_data;
  logic         bg_q_valid;
  logic [15:0]  scan_out;

  logic checking = 1'b0;
  int fabric_edges = 0;
  int core_edges = 0;
  int errors = 0;
  int idle_messages = 0;

  dingle_ed dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .s_axis_tdata     (64'd0),
    .s_axis_tlast     (1'b0),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (s_axis_tready),
    .in_credit_valid  (in_credit_valid),
    .in_credit_engine (in_credit_engine),
    .in_credit_idle   (in_credit_idle),
    .roi_q_data       (roi_q_data),
    .roi_q_valid      (roi_q_valid),
    .roi_q_ready      (1'b1),
    .bg_q_data        (bg_q_data),
    .bg_q_valid       (bg_q_valid),
    .bg_q_ready       (1'b1),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // the design's core clock, which a grade gives as a plusarg
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  task automatic report(input string what, input logic [7:0] value);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s is %b", $realtime, what, value);
  endtask

  always @(posedge fabric_clk) begin
    if (checking) begin
      fabric_edges++;
      if ($isunknown(s_axis_tready))
        report("s_axis_tready", 8'(s_axis_tready));
      if ($isunknown(in_credit_valid))
        report("in_credit_valid", 8'(in_credit_valid));
      if ($isunknown(in_credit_engine))
        report("in_credit_engine", 8'(in_credit_engine));
      if ($isunknown(in_credit_idle))
        report("in_credit_idle", 8'(in_credit_idle));
      if (in_credit_valid === 1'b1 && in_credit_idle === 1'b1)
        idle_messages++;
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      core_edges++;
      if ($isunknown(roi_q_valid))
        report("roi_q_valid", 8'(roi_q_valid));
      if ($isunknown(bg_q_valid))
        report("bg_q_valid", 8'(bg_q_valid));
    end
  end

  // both resets from time 0, released one after the other, inputs idle throughout
  initial begin
    #(SETTLE_NS);
    checking = 1'b1;
    #(30.0 - SETTLE_NS);
    fabric_rst_n = 1'b1;
    #7.3;
    rst_n = 1'b1;
    #(RUN_NS - 37.3);
    checking = 1'b0;

    // the outputs must also have left reset, or the check above proves little
    if (s_axis_tready !== 1'b1)
      report("s_axis_tready at the end", 8'(s_axis_tready));
    if (idle_messages == 0)
      report("count of idle messages", 8'(idle_messages));
    $display("RESULT %0d fabric_clk and %0d clk edges checked, %0d idle messages, %0d errors", fabric_edges,
             core_edges, idle_messages, errors);
    if (errors != 0)
      $fatal(1, "FOUR STATE FAIL");
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
