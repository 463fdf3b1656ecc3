// Deletable primitive removal

module spl_elastic_buffer
  import spl_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_k,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [3:0]  out_k
);

  logic deletable;

  // Drop ALIGN and NOTIFY wherever they stand, inside frames included
  assign deletable = (in_k == PRIMITIVE_K) & ((in_data == PRIMITIVE_ALIGN) | (in_data == PRIMITIVE_NOTIFY));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_k <= '0;
    end else begin
      out_valid <= in_valid & ~deletable;
      out_data <= in_data;
      out_k <= in_k;
    end
  end

endmodule
