module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst
);

  logic release_meta;
  logic release_sync;
  logic rst_delay;
  logic rst_sync;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end
    else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  // the two plain stages also synchronize the assertion, which arrives at any time, so every synchronous
  // reset enters and leaves on a clock edge
  always_ff @(posedge clk) begin
    rst_delay <= !release_sync;
    rst_sync <= rst_delay;
  end

  // the scan bypass is a kit cell, because synthesis otherwise adds a consensus term that joins the reset
  // port to the functional reset where case analysis on scan_mode cannot cut it
  logic port_reset;
  logic functional;

  assign port_reset = !arst_n;
  assign functional = !scan_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (port_reset),
    .B1 (functional),
    .B2 (rst_sync),
    .Y  (rst)
  );

endmodule
