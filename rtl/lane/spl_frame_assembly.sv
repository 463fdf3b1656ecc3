// Received frame assembly

module spl_frame_assembly
  import spl_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             smp_limit,
  input  logic             in_valid,
  input  logic             in_is_data,
  input  logic [31:0]      in_data,
  input  primitive_class_t in_class,
  input  logic [2:0]       in_reject_reason,
  output logic             write_valid,
  input  logic             write_ready,
  output receive_entry_t   write_entry,
  output logic             receiving_fis
);

  // Largest frames in dwords, CRC excluded
  localparam logic [11:0] LIMIT_SSP = 12'd262;
  localparam logic [11:0] LIMIT_SMP = 12'd258;
  localparam logic [11:0] LIMIT_ADDRESS = 12'd6;
  localparam logic [11:0] LIMIT_FIS = 12'd2049;

  logic        in_frame;
  logic        discarding;
  frame_type_t frame_type;
  logic [1:0]  held;
  logic [31:0] newer;
  logic [31:0] older;
  logic        first_pending;
  logic [11:0] length;
  logic        overflow;

  logic        start;
  logic        finish;
  logic        abort;
  logic        invalid;
  logic        collecting;
  logic        overlength;
  logic [11:0] limit;
  logic [31:0] mask;
  logic [31:0] descrambled;
  logic [31:0] remainder;
  logic [31:0] crc_expected;
  logic        crc_good;
  logic        take_data;
  logic        close_frame;
  frame_status_t close_status;
  primitive_class_t close_class;
  receive_entry_t  closing_entry;
  frame_status_t   closing_status;
  frame_type_t     start_type;

  // Sort the incoming dword
  assign start = in_valid & ~in_is_data & ((in_class == CLASS_SOF) | (in_class == CLASS_SOAF) | (in_class == CLASS_SATA_SOF));
  assign finish = in_valid & ~in_is_data & ((in_class == CLASS_EOF) | (in_class == CLASS_EOAF) | (in_class == CLASS_SATA_EOF));
  assign abort = in_valid & ~in_is_data & ((in_class == CLASS_SYNC) | (in_class == CLASS_BREAK));
  assign invalid = in_valid & ~in_is_data & (in_class == CLASS_INVALID);
  assign collecting = in_frame & ~discarding;

  always_comb begin
    case (in_class)
      CLASS_SOAF:     start_type = FRAME_ADDRESS;
      CLASS_SATA_SOF: start_type = FRAME_SATA;
      default:        start_type = FRAME_SAS;
    endcase
  end

  // Choose the size limit of the frame in progress
  always_comb begin
    case (frame_type)
      FRAME_ADDRESS: limit = LIMIT_ADDRESS;
      FRAME_SATA:    limit = LIMIT_FIS;
      default:       limit = smp_limit ? LIMIT_SMP : LIMIT_SSP;
    endcase
  end

  assign overlength = length > limit;
  assign take_data = in_valid & in_is_data & collecting & ~overlength;

  // Descramble and check the CRC against the newest held dword
  spl_scrambler u_descrambler (
    .clk     (clk),
    .reset_n (reset_n),
    .restart (start),
    .advance (take_data),
    .mask    (mask)
  );

  spl_crc32 u_crc (
    .clk       (clk),
    .reset_n   (reset_n),
    .start     (start),
    .seed      ((start_type == FRAME_SATA) ? CRC_SEED_SATA : CRC_SEED_SAS),
    .advance   (take_data & (held != 2'd0)),
    .data      (newer),
    .remainder (remainder)
  );

  assign descrambled = in_data ^ mask;
  assign crc_expected = (frame_type == FRAME_SATA) ? remainder : ~remainder;
  assign crc_good = newer == crc_expected;

  // Decide how a frame in progress ends
  always_comb begin
    close_frame = 1'b0;
    close_status = STATUS_PROTOCOL_ERROR;
    close_class = CLASS_NONE;
    if (collecting) begin
      if (finish) begin
        close_frame = 1'b1;
        close_status = crc_good ? STATUS_GOOD : STATUS_CRC_ERROR;
      end else if (abort) begin
        close_frame = 1'b1;
        close_status = STATUS_ABORTED;
        close_class = in_class;
      end else if (invalid) begin
        close_frame = 1'b1;
        close_class = in_class;
      end else if (start) begin
        close_frame = 1'b1;
        close_class = in_class;
      end else if (in_valid & in_is_data & overlength) begin
        close_frame = 1'b1;
      end
    end
  end

  // Close on the older held dword, or with a one-dword frame when too little arrived
  always_comb begin
    closing_status = close_status;
    if (overflow | ((held != 2'd2) & (close_status != STATUS_ABORTED))) begin
      closing_status = STATUS_PROTOCOL_ERROR;
    end
    closing_entry.data_valid = 1'b1;
    closing_entry.sof = (held == 2'd2) ? first_pending : 1'b1;
    closing_entry.eof = 1'b1;
    closing_entry.status = closing_status;
    closing_entry.frame_type = frame_type;
    closing_entry.data = (held == 2'd2) ? older : ((held == 2'd1) ? newer : '0);
    closing_entry.primitive_class = close_class;
    closing_entry.reject_reason = in_reject_reason;
  end

  // Build the FIFO entry
  always_comb begin
    write_valid = 1'b0;
    write_entry.data_valid = 1'b0;
    write_entry.sof = first_pending;
    write_entry.eof = 1'b0;
    write_entry.status = STATUS_GOOD;
    write_entry.frame_type = frame_type;
    write_entry.data = older;
    write_entry.primitive_class = in_class;
    write_entry.reject_reason = in_reject_reason;
    if (close_frame) begin
      write_valid = 1'b1;
      write_entry = closing_entry;
    end else if (take_data) begin
      write_valid = held == 2'd2;
      write_entry.data_valid = 1'b1;
    end else if (in_valid & ~in_is_data & ~start) begin
      write_valid = ~(finish & in_frame);
      write_entry.sof = 1'b0;
    end
  end

  // Hold back two dwords so the last frame dword carries eof and the CRC stays behind
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      discarding <= 1'b0;
      frame_type <= FRAME_SAS;
      held <= '0;
      newer <= '0;
      older <= '0;
      first_pending <= 1'b0;
      length <= '0;
      overflow <= 1'b0;
    end else begin
      if (start) begin
        in_frame <= 1'b1;
        discarding <= 1'b0;
        frame_type <= start_type;
        held <= '0;
        first_pending <= 1'b1;
        length <= '0;
        overflow <= 1'b0;
      end else if (finish | abort | invalid) begin
        in_frame <= 1'b0;
        discarding <= 1'b0;
        held <= '0;
      end else if (in_valid & in_is_data & collecting & overlength) begin
        discarding <= 1'b1;
        held <= '0;
      end else if (take_data) begin
        length <= length + 1'b1;
        newer <= descrambled;
        if (held != 2'd0) begin
          older <= newer;
        end
        if (held == 2'd2) begin
          first_pending <= 1'b0;
        end else begin
          held <= held + 1'b1;
        end
      end
      if (write_valid & ~write_ready & in_frame & ~start) begin
        overflow <= 1'b1;
      end
    end
  end

  assign receiving_fis = collecting & (frame_type == FRAME_SATA);

endmodule
