// Received primitive decode

module spl_primitive_decode
  import spl_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_valid,
  input  logic [31:0]      in_data,
  input  logic [3:0]       in_k,
  output logic             out_valid,
  output logic             out_is_data,
  output logic [31:0]      out_data,
  output primitive_class_t out_class,
  output logic [2:0]       out_reject_reason,
  output logic             remote_hold
);

  primitive_class_t decoded;
  primitive_class_t last_class;
  logic             is_primitive;
  logic             is_data;
  logic             continuing;
  logic             reject_known;

  assign is_primitive = in_k == PRIMITIVE_K;
  assign is_data = in_k == 4'b0000;
  assign reject_known = (in_data[31:24] >= REJECT_NO_DESTINATION) & (in_data[31:24] <= REJECT_STP_BUSY);

  // Match the dword against the primitive table
  always_comb begin
    decoded = CLASS_INVALID;
    if (is_primitive) begin
      case (in_data)
        PRIMITIVE_SOF:            decoded = CLASS_SOF;
        PRIMITIVE_EOF:            decoded = CLASS_EOF;
        PRIMITIVE_SOAF:           decoded = CLASS_SOAF;
        PRIMITIVE_EOAF:           decoded = CLASS_EOAF;
        PRIMITIVE_OPEN_ACCEPT:    decoded = CLASS_OPEN_ACCEPT;
        PRIMITIVE_CLOSE:          decoded = CLASS_CLOSE;
        PRIMITIVE_DONE:           decoded = CLASS_DONE;
        PRIMITIVE_RRDY:           decoded = CLASS_RRDY;
        PRIMITIVE_CREDIT_BLOCKED: decoded = CLASS_CREDIT_BLOCKED;
        PRIMITIVE_ACK:            decoded = CLASS_ACK;
        PRIMITIVE_NAK:            decoded = CLASS_NAK;
        PRIMITIVE_BREAK:          decoded = CLASS_BREAK;
        PRIMITIVE_AIP:            decoded = CLASS_AIP;
        PRIMITIVE_X_RDY:          decoded = CLASS_X_RDY;
        PRIMITIVE_R_RDY:          decoded = CLASS_R_RDY;
        PRIMITIVE_R_IP:           decoded = CLASS_R_IP;
        PRIMITIVE_R_OK:           decoded = CLASS_R_OK;
        PRIMITIVE_R_ERR:          decoded = CLASS_R_ERR;
        PRIMITIVE_SATA_SOF:       decoded = CLASS_SATA_SOF;
        PRIMITIVE_SATA_EOF:       decoded = CLASS_SATA_EOF;
        PRIMITIVE_WTRM:           decoded = CLASS_WTRM;
        PRIMITIVE_SYNC:           decoded = CLASS_SYNC;
        PRIMITIVE_HOLD:           decoded = CLASS_HOLD;
        PRIMITIVE_HOLDA:          decoded = CLASS_HOLDA;
        PRIMITIVE_CONT:           decoded = CLASS_CONT;
        PRIMITIVE_DMAT:           decoded = CLASS_DMAT;
        default: begin
          if ((in_data[23:0] == PRIMITIVE_OPEN_REJECT[23:0]) & reject_known) begin
            decoded = CLASS_OPEN_REJECT;
          end
        end
      endcase
    end
  end

  // Track the CONT run and report one entry per dword that carries a class or frame data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_is_data <= 1'b0;
      out_data <= '0;
      out_class <= CLASS_NONE;
      out_reject_reason <= '0;
      last_class <= CLASS_NONE;
      continuing <= 1'b0;
      remote_hold <= 1'b0;
    end else begin
      out_data <= in_data;
      out_reject_reason <= in_data[26:24];
      if (in_valid) begin
        if (is_data) begin
          out_valid <= ~continuing | (last_class != CLASS_NONE);
          out_is_data <= ~continuing;
          out_class <= continuing ? last_class : CLASS_NONE;
          remote_hold <= continuing & (last_class == CLASS_HOLD);
        end else if (decoded == CLASS_CONT) begin
          out_valid <= last_class != CLASS_NONE;
          out_is_data <= 1'b0;
          out_class <= last_class;
          continuing <= 1'b1;
        end else begin
          out_valid <= 1'b1;
          out_is_data <= 1'b0;
          out_class <= decoded;
          continuing <= 1'b0;
          last_class <= (decoded == CLASS_INVALID) ? CLASS_NONE : decoded;
          remote_hold <= decoded == CLASS_HOLD;
        end
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
