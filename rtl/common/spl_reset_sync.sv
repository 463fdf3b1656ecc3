// Reset synchronizer

module spl_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic clear_n;
  logic first_stage;
  logic second_stage;

  // Keep the stages out of reset in test mode
  assign clear_n = async_reset_n | test_mode;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Hold the domain released in test mode
  assign reset_n = second_stage | test_mode;

endmodule
