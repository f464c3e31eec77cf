module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int COMPARED = 256;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic         s_axis_tready;
  logic         in_credit_valid;
  logic [2:0]   in_credit_engine;
  logic         in_credit_idle;
  logic [127:0] roi_q_data;
  logic         roi_q_valid;
  logic [127:0] bg_q_data;
  logic         bg_q_valid;

  // the reset ports are held inactive, which keeps the unscanned reset synchronizers out of reset. Scan
  // flops take SI while scan_en is high, whatever their synchronous reset does.
  dingle_ed dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (1'b1),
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
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // both clocks in phase
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;

  int shifts;
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] seen [];

  // a pseudo-random pattern, so that only one shift count and polarity can match
  function automatic logic [CHAINS-1:0] next_bits(inout logic [31:0] state);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      bits[chain] = state[0];
    end
    return bits;
  endfunction

  // shift count and polarity at which scan_out repeats scan_in over the last samples
  function automatic void measure(input int chain, output int latency, output int polarity);
    latency = -1;
    polarity = -1;
    for (int delay = 1; delay <= shifts - COMPARED; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match = 1'b1;
        for (int cycle = delay - 1; cycle < shifts && match; cycle++) begin
          if (seen[cycle][chain] !== (pattern[cycle - delay + 1][chain] ^ invert[0]))
            match = 1'b0;
        end
        if (match) begin
          latency = delay;
          polarity = invert;
          return;
        end
      end
    end
  endfunction

  initial begin
    logic [31:0] state;
    int latency;
    int polarity;

    state = 32'h1d872b41;

    if (!$value$plusargs("shifts=%d", shifts))
      $fatal(1, "scan_shift_tb needs +shifts=N");
    pattern = new[shifts];
    seen = new[shifts];

    // drive on the falling edge, sample after the rising edge
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      pattern[cycle] = next_bits(state);
      scan_in = pattern[cycle];
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      seen[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, latency, polarity);
      $display("CHAIN %0d %0d %0d", chain, latency, polarity);
    end
    $finish;
  end

endmodule
