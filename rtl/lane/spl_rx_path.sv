// Lane receive path

module spl_rx_path
  import spl_pkg::*;
#(
  localparam int LEVEL_WIDTH = $clog2(FRAME_FIFO_DEPTH + 1)
) (
  input  logic             rx_clk,
  input  logic             rx_rst_n,
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             link_reset_n,
  input  logic             test_mode,

  input  logic [31:0]      phy_rx_data,
  input  logic [3:0]       phy_rx_k,
  input  logic             phy_rx_valid,
  input  logic             phy_rx_ready,

  input  logic             receive_smp,
  output logic             receive_valid,
  input  logic             receive_ready,
  output logic             receive_data_valid,
  output logic             receive_sof,
  output logic             receive_eof,
  output frame_status_t    receive_status,
  output frame_type_t      receive_frame_type,
  output logic [31:0]      receive_data,
  output primitive_class_t receive_class,
  output logic [2:0]       receive_reject_reason,

  output logic             remote_hold,
  output logic             receive_fifo_hold
);

  // HOLD the remote end once the FIFO holds the spread-spectrum backlog and some margin
  localparam logic [LEVEL_WIDTH-1:0] WATERMARK = LEVEL_WIDTH'(FRAME_FIFO_DEPTH / 2 + 4);

  logic             rx_reset_n;
  logic             smp_limit;

  logic             input_valid;
  logic [31:0]      input_data;
  logic [3:0]       input_k;

  logic             kept_valid;
  logic [31:0]      kept_data;
  logic [3:0]       kept_k;

  logic             decoded_valid;
  logic             decoded_is_data;
  logic [31:0]      decoded_data;
  primitive_class_t decoded_class;
  logic [2:0]       decoded_reject_reason;

  logic             write_valid;
  logic             write_ready;
  receive_entry_t   write_entry;
  logic [LEVEL_WIDTH-1:0] write_level;
  logic             receiving_fis;
  receive_entry_t   read_entry;

  // Reset the path with its own reset or on link down
  spl_reset_sync u_rx_reset_sync (
    .clk           (rx_clk),
    .async_reset_n (rx_rst_n & link_reset_n),
    .test_mode     (test_mode),
    .reset_n       (rx_reset_n)
  );

  spl_sync u_smp_sync (
    .clk      (rx_clk),
    .reset_n  (rx_reset_n),
    .data_in  (receive_smp),
    .data_out (smp_limit)
  );

  // Register the SerDes bus
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      input_valid <= 1'b0;
      input_data <= '0;
      input_k <= '0;
    end else begin
      input_valid <= phy_rx_valid & phy_rx_ready;
      input_data <= phy_rx_data;
      input_k <= phy_rx_k;
    end
  end

  spl_elastic_buffer u_elastic_buffer (
    .clk       (rx_clk),
    .reset_n   (rx_reset_n),
    .in_valid  (input_valid),
    .in_data   (input_data),
    .in_k      (input_k),
    .out_valid (kept_valid),
    .out_data  (kept_data),
    .out_k     (kept_k)
  );

  spl_primitive_decode u_primitive_decode (
    .clk               (rx_clk),
    .reset_n           (rx_reset_n),
    .in_valid          (kept_valid),
    .in_data           (kept_data),
    .in_k              (kept_k),
    .out_valid         (decoded_valid),
    .out_is_data       (decoded_is_data),
    .out_data          (decoded_data),
    .out_class         (decoded_class),
    .out_reject_reason (decoded_reject_reason),
    .remote_hold       (remote_hold)
  );

  spl_frame_assembly u_frame_assembly (
    .clk              (rx_clk),
    .reset_n          (rx_reset_n),
    .smp_limit        (smp_limit),
    .in_valid         (decoded_valid),
    .in_is_data       (decoded_is_data),
    .in_data          (decoded_data),
    .in_class         (decoded_class),
    .in_reject_reason (decoded_reject_reason),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_entry      (write_entry),
    .receiving_fis    (receiving_fis)
  );

  // Raise HOLD from the FIFO level only while a FIS arrives
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      receive_fifo_hold <= 1'b0;
    end else begin
      receive_fifo_hold <= receiving_fis & (write_level >= WATERMARK);
    end
  end

  spl_frame_fifo #(
    .WIDTH      ($bits(receive_entry_t)),
    .READ_LEADS (1'b0)
  ) u_receive_fifo (
    .test_mode     (test_mode),
    .flush_n       (link_reset_n),
    .write_clk     (rx_clk),
    .write_reset_n (rx_rst_n),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_data    (write_entry),
    .write_level   (write_level),
    .read_clk      (core_clk),
    .read_reset_n  (core_reset_n),
    .read_valid    (receive_valid),
    .read_ready    (receive_ready),
    .read_data     (read_entry)
  );

  // Present the FIFO output register field by field
  assign receive_data_valid = read_entry.data_valid;
  assign receive_sof = read_entry.sof;
  assign receive_eof = read_entry.eof;
  assign receive_status = read_entry.status;
  assign receive_frame_type = read_entry.frame_type;
  assign receive_data = read_entry.data;
  assign receive_class = read_entry.primitive_class;
  assign receive_reject_reason = read_entry.reject_reason;

endmodule
