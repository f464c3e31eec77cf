module queue_ready (
  input  logic        clk,
  input  logic [31:0] seed,
  input  logic        vary,
  input  logic        hold,
  input  logic        trickle,
  output logic        ready
);

  localparam int ALWAYS = 0;
  localparam int TOGGLE = 1;
  localparam int HALF = 2;
  localparam int RARE = 3;
  localparam int STOPPED = 4;

  int unsigned random_state;
  int mode;
  int phase_left;
  int step;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    random_state = 32'h9e3779b9;
    mode = ALWAYS;
    phase_left = 0;
    step = 0;
    ready = 1'b1;
  end

  always @(posedge clk) begin
    bit next;

    if (!vary) begin
      random_state = {seed[30:0], 1'b1};
      mode = ALWAYS;
      phase_left = 0;
    end else if (phase_left == 0) begin
      mode = int'(next_random() % 5);
      phase_left = mode == STOPPED ? 300 + int'(next_random() % 2700) : 200 + int'(next_random() % 600);
      step = 0;
    end else begin
      phase_left--;
    end

    // toggle repeats 0, 1, 1, 0
    case (mode)
      TOGGLE: next = step % 4 == 1 || step % 4 == 2;
      HALF: next = next_random() % 2 == 0;
      RARE: next = next_random() % 10 == 0;
      STOPPED: next = 1'b0;
      default: next = 1'b1;
    endcase
    if (trickle)
      next = step % 10 == 0;
    step++;
    ready <= next && !hold;
  end

endmodule
