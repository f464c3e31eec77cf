module sync_bit (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic meta;

  // the first stage has no reset, so nothing but d reaches it
  always_ff @(posedge clk) begin
    meta <= d;
  end

  always_ff @(posedge clk) begin
    if (rst)
      q <= 1'b0;
    else
      q <= meta;
  end

endmodule
