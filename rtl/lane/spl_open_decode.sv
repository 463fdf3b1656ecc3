// Incoming OPEN address frame decode

module spl_open_decode
  import spl_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,

  input  logic          take,
  input  logic          data_valid,
  input  logic          sof,
  input  logic          eof,
  input  frame_status_t status,
  input  frame_type_t   frame_type,
  input  logic [31:0]   data,

  input  logic [63:0]   own_address,
  input  logic          affiliated,
  input  logic [63:0]   affiliated_address,
  input  logic [1:0]    lane_rate,
  input  logic          sata_mode,

  output logic          open_decoding,
  output logic          open_valid,
  output logic [7:0]    reject_reason,
  output logic          open_stp,
  output logic [1:0]    open_rate,
  output logic          source_wins
);

  logic [5:0]  dword_select;
  logic [2:0]  open_protocol;
  logic [3:0]  open_frame_type;
  logic [3:0]  open_rate_field;
  logic [63:0] destination;
  logic [63:0] source;
  logic        complete;

  logic        destination_match;
  logic        source_high_greater;
  logic        source_high_equal;
  logic        source_low_at_least;
  logic        source_is_affiliated;
  logic        protocol_ssp;
  logic        protocol_stp;
  logic        rate_supported;
  logic        compared;
  logic [3:0]  lane_rate_field;

  function automatic logic [31:0] swap_bytes(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // Capture the six frame dwords, most significant address byte first on the wire
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dword_select <= '0;
      open_protocol <= '0;
      open_frame_type <= '0;
      open_rate_field <= '0;
      destination <= '0;
      source <= '0;
      complete <= 1'b0;
    end else begin
      complete <= 1'b0;
      if (take & data_valid & (frame_type == FRAME_ADDRESS)) begin
        if (sof) begin
          open_frame_type <= data[3:0];
          open_protocol <= data[6:4];
          open_rate_field <= data[11:8];
          dword_select <= 6'b000010;
        end else begin
          dword_select <= {dword_select[4:0], 1'b0};
          if (dword_select[1]) begin
            destination[63:32] <= swap_bytes(data);
          end
          if (dword_select[2]) begin
            destination[31:0] <= swap_bytes(data);
          end
          if (dword_select[3]) begin
            source[63:32] <= swap_bytes(data);
          end
          if (dword_select[4]) begin
            source[31:0] <= swap_bytes(data);
          end
        end
        complete <= eof & dword_select[5] & (status == STATUS_GOOD);
      end
    end
  end

  // Compare the addresses one cycle after the frame ends
  assign lane_rate_field = 4'hC - {2'b00, lane_rate};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compared <= 1'b0;
      destination_match <= 1'b0;
      source_high_greater <= 1'b0;
      source_high_equal <= 1'b0;
      source_low_at_least <= 1'b0;
      source_is_affiliated <= 1'b0;
      protocol_ssp <= 1'b0;
      protocol_stp <= 1'b0;
      rate_supported <= 1'b0;
      open_rate <= '0;
    end else begin
      compared <= complete & (open_frame_type == 4'h1);
      destination_match <= destination == own_address;
      source_high_greater <= source[63:32] > own_address[63:32];
      source_high_equal <= source[63:32] == own_address[63:32];
      source_low_at_least <= source[31:0] >= own_address[31:0];
      source_is_affiliated <= affiliated & (source == affiliated_address);
      protocol_ssp <= open_protocol == 3'd2;
      protocol_stp <= open_protocol == 3'd3;
      rate_supported <= (open_rate_field >= 4'h9) & (open_rate_field <= lane_rate_field);
      open_rate <= 2'(4'hC - open_rate_field);
    end
  end

  // Flag an OPEN still on its way to open_valid
  assign open_decoding = complete | compared;

  // Rank the checks in the order the answers are defined
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_valid <= 1'b0;
      reject_reason <= '0;
      open_stp <= 1'b0;
      source_wins <= 1'b0;
    end else begin
      open_valid <= compared;
      open_stp <= protocol_stp;
      source_wins <= source_high_greater | (source_high_equal & source_low_at_least);
      if (!destination_match) begin
        reject_reason <= REJECT_NO_DESTINATION;
      end else if (!(protocol_ssp | protocol_stp) | sata_mode) begin
        reject_reason <= REJECT_PROTOCOL;
      end else if (!rate_supported) begin
        reject_reason <= REJECT_RATE;
      end else if (protocol_stp & !source_is_affiliated) begin
        reject_reason <= REJECT_STP_BUSY;
      end else begin
        reject_reason <= 8'h00;
      end
    end
  end

endmodule
