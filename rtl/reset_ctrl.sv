module reset_ctrl (
  input  logic clk,
  input  logic fabric_clk,
  input  logic rst_n,
  input  logic fabric_rst_n,
  input  logic scan_mode,

  output logic core_rst,
  output logic core_fabric_rst,
  output logic core_either_rst,
  output logic core_gate_force,

  output logic fabric_rst,
  output logic fabric_core_rst,
  output logic fabric_either_rst,
  output logic fabric_gate_force
);

  logic [1:0] core_tail;
  logic [1:0] fabric_tail;

  // core domain
  reset_sync u_core_rst (
    .clk(clk),
    .arst_n(rst_n),
    .scan_mode(scan_mode),
    .rst(core_rst)
  );

  reset_sync u_core_fabric_rst (
    .clk(clk),
    .arst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .rst(core_fabric_rst)
  );

  assign core_either_rst = core_rst || core_fabric_rst;

  // the root gates stay open through the reset and two cycles past it, so every unit behind them takes
  // its reset and leaves it before its own active output takes over
  always_ff @(posedge clk) begin
    core_tail <= {core_tail[0], core_rst};
  end

  assign core_gate_force = core_rst || core_tail != 2'b00;

  // fabric domain
  reset_sync u_fabric_rst (
    .clk(fabric_clk),
    .arst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .rst(fabric_rst)
  );

  reset_sync u_fabric_core_rst (
    .clk(fabric_clk),
    .arst_n(rst_n),
    .scan_mode(scan_mode),
    .rst(fabric_core_rst)
  );

  assign fabric_either_rst = fabric_rst || fabric_core_rst;

  always_ff @(posedge fabric_clk) begin
    fabric_tail <= {fabric_tail[0], fabric_either_rst};
  end

  assign fabric_gate_force = fabric_either_rst || fabric_tail != 2'b00;

endmodule
