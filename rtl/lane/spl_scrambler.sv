// Frame scrambler

module spl_scrambler
  import spl_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        restart,
  input  logic        advance,
  output logic [31:0] mask
);

  // Step the register one output bit
  function automatic logic [15:0] step(input logic [15:0] state);
    if (state[15]) begin
      return {state[14:0], 1'b0} ^ 16'hA011;
    end
    return {state[14:0], 1'b0};
  endfunction

  // Tabulate which state bits feed each mask bit
  function automatic logic [31:0][15:0] mask_taps();
    logic [31:0][15:0] taps;
    logic [15:0] state;
    taps = '0;
    for (int j = 0; j < 16; j++) begin
      state = 16'd1 << j;
      for (int i = 0; i < 32; i++) begin
        taps[i][j] = state[15];
        state = step(state);
      end
    end
    return taps;
  endfunction

  // Tabulate which state bits feed each bit of the state 32 steps on
  function automatic logic [15:0][15:0] next_taps();
    logic [15:0][15:0] taps;
    logic [15:0] state;
    taps = '0;
    for (int j = 0; j < 16; j++) begin
      state = 16'd1 << j;
      for (int i = 0; i < 32; i++) begin
        state = step(state);
      end
      for (int i = 0; i < 16; i++) begin
        taps[i][j] = state[i];
      end
    end
    return taps;
  endfunction

  localparam logic [31:0][15:0] MASK_TAPS = mask_taps();
  localparam logic [15:0][15:0] NEXT_TAPS = next_taps();

  logic [15:0] state;
  logic [15:0] state_next;

  // Form the mask and the next state as XOR trees
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      mask[i] = ^(state & MASK_TAPS[i]);
    end
    for (int i = 0; i < 16; i++) begin
      state_next[i] = ^(state & NEXT_TAPS[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= SCRAMBLER_SEED;
    end else if (restart) begin
      state <= SCRAMBLER_SEED;
    end else if (advance) begin
      state <= state_next;
    end
  end

endmodule
