// CRC-32 over one dword a cycle

module spl_crc32 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic [31:0] seed,
  input  logic        advance,
  input  logic [31:0] data,
  output logic [31:0] remainder
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // Feed one dword, bit 31 first
  function automatic logic [31:0] serial(input logic [31:0] value, input logic [31:0] word);
    logic [31:0] result;
    result = value;
    for (int i = 31; i >= 0; i--) begin
      if (result[31] ^ word[i]) begin
        result = {result[30:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        result = {result[30:0], 1'b0};
      end
    end
    return result;
  endfunction

  // Tabulate which remainder and data bits feed each next bit
  function automatic logic [31:0][63:0] taps();
    logic [31:0][63:0] table_bits;
    logic [31:0] result;
    table_bits = '0;
    for (int j = 0; j < 32; j++) begin
      result = serial(32'd1 << j, 32'd0);
      for (int i = 0; i < 32; i++) begin
        table_bits[i][j] = result[i];
      end
      result = serial(32'd0, 32'd1 << j);
      for (int i = 0; i < 32; i++) begin
        table_bits[i][32 + j] = result[i];
      end
    end
    return table_bits;
  endfunction

  localparam logic [31:0][63:0] TAPS = taps();

  logic [31:0] remainder_next;

  // Form each next bit as one XOR tree
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      remainder_next[i] = ^({data, remainder} & TAPS[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remainder <= '1;
    end else if (start) begin
      remainder <= seed;
    end else if (advance) begin
      remainder <= remainder_next;
    end
  end

endmodule
