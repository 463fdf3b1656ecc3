// Ecrins-SPL lane

module spl_lane
  import spl_pkg::*;
(
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic        rx_clk,
  input  logic        core_rst_n,
  input  logic        tx_rst_n,
  input  logic        rx_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic [1:0]  lane_id,

  input  logic [31:0] phy_rx_data,
  input  logic [3:0]  phy_rx_k,
  input  logic        phy_rx_valid,
  input  logic        phy_rx_ready,

  output logic [31:0] phy_tx_data,
  output logic [3:0]  phy_tx_k,
  output logic        phy_tx_valid,

  output logic        link_up,

  output logic        rxb_valid,
  output logic [31:0] rxb_data,
  output logic        rxb_sof,
  output logic        rxb_eof,
  output logic [1:0]  rxb_status,
  output logic [1:0]  rxb_proto,
  output logic [7:0]  rxb_dev,
  input  logic        rxb_hold,
  output logic        rxb_credit_req,
  input  logic        rxb_credit_ack,
  output logic        rxb_credit_release,

  input  logic        txb_valid,
  output logic        txb_ready,
  input  logic [31:0] txb_data,
  input  logic        txb_sof,
  input  logic        txb_eof,

  output logic        aff_req,
  output logic [1:0]  aff_op,
  output logic [7:0]  aff_dev,
  input  logic        aff_ack,
  input  logic        aff_grant,
  input  logic [63:0] aff_addr,
  input  logic [1:0]  aff_rate,

  input  logic        cfg_enable,
  input  logic        cfg_sata,
  input  logic [1:0]  cfg_rate,
  input  logic [63:0] cfg_sas_addr,
  input  logic [23:0] cfg_timeout,
  input  logic [15:0] cfg_idle_close,

  output logic [3:0]  sts_state,
  output logic        sts_frame_rx,
  output logic        sts_frame_tx,
  output logic        sts_crc_err,
  output logic        sts_open_reject,
  output logic        sts_abort,
  output logic        sts_hold_tx,
  output logic        sts_invalid,
  output logic        sts_fail,
  output logic [7:0]  sts_fail_reason,
  output logic [7:0]  sts_fail_dev
);

  logic             gated_clk;
  logic             link_reset_n;

  logic             receive_smp;
  logic             receive_valid;
  logic             receive_ready;
  logic             receive_data_valid;
  logic             receive_sof;
  logic             receive_eof;
  frame_status_t    receive_status;
  frame_type_t      receive_frame_type;
  logic [31:0]      receive_data;
  primitive_class_t receive_class;
  logic [2:0]       receive_reject_reason;
  logic             remote_hold;
  logic             receive_fifo_hold;

  logic             open_sent;
  logic             frame_end_sent;
  logic             transmit_valid;
  logic             transmit_ready;
  transmit_kind_t   transmit_kind;
  logic             transmit_eof;
  frame_type_t      transmit_frame_type;
  logic             transmit_rate_change;
  logic [1:0]       transmit_rate;
  logic [31:0]      transmit_data;
  logic             hold_request;
  logic             break_flush;
  logic [$clog2(FRAME_FIFO_DEPTH + 1)-1:0] transmit_level;

  // Scan chains are stitched after placement
  assign scan_out = 6'b000000;

  // Follow the link, gate the core clock and reset the lane on link down
  spl_link_state u_link_state (
    .core_clk     (core_clk),
    .rx_clk       (rx_clk),
    .core_rst_n   (core_rst_n),
    .tx_rst_n     (tx_rst_n),
    .rx_rst_n     (rx_rst_n),
    .test_mode    (test_mode),
    .phy_rx_ready (phy_rx_ready),
    .cfg_enable   (cfg_enable),
    .gated_clk    (gated_clk),
    .link_up      (link_up),
    .link_reset_n (link_reset_n)
  );

  spl_rx_path u_rx_path (
    .rx_clk                (rx_clk),
    .rx_rst_n              (rx_rst_n),
    .core_clk              (gated_clk),
    .core_reset_n          (core_rst_n),
    .link_reset_n          (link_reset_n),
    .test_mode             (test_mode),
    .phy_rx_data           (phy_rx_data),
    .phy_rx_k              (phy_rx_k),
    .phy_rx_valid          (phy_rx_valid),
    .phy_rx_ready          (phy_rx_ready),
    .receive_smp           (receive_smp),
    .receive_valid         (receive_valid),
    .receive_ready         (receive_ready),
    .receive_data_valid    (receive_data_valid),
    .receive_sof           (receive_sof),
    .receive_eof           (receive_eof),
    .receive_status        (receive_status),
    .receive_frame_type    (receive_frame_type),
    .receive_data          (receive_data),
    .receive_class         (receive_class),
    .receive_reject_reason (receive_reject_reason),
    .remote_hold           (remote_hold),
    .receive_fifo_hold     (receive_fifo_hold)
  );

  spl_link_layer u_link_layer (
    .clk                   (gated_clk),
    .reset_n               (link_reset_n),
    .cfg_sata              (cfg_sata),
    .cfg_rate              (cfg_rate),
    .cfg_sas_addr          (cfg_sas_addr),
    .cfg_timeout           (cfg_timeout),
    .cfg_idle_close        (cfg_idle_close),
    .transmit_level        (transmit_level),
    .open_sent             (open_sent),
    .frame_sent            (frame_end_sent),
    .receive_valid         (receive_valid),
    .receive_ready         (receive_ready),
    .receive_data_valid    (receive_data_valid),
    .receive_sof           (receive_sof),
    .receive_eof           (receive_eof),
    .receive_status        (receive_status),
    .receive_frame_type    (receive_frame_type),
    .receive_data          (receive_data),
    .receive_class         (receive_class),
    .receive_reject_reason (receive_reject_reason),
    .receive_smp           (receive_smp),
    .transmit_valid        (transmit_valid),
    .transmit_ready        (transmit_ready),
    .transmit_kind         (transmit_kind),
    .transmit_eof          (transmit_eof),
    .transmit_frame_type   (transmit_frame_type),
    .transmit_rate_change  (transmit_rate_change),
    .transmit_rate         (transmit_rate),
    .transmit_data         (transmit_data),
    .hold_request          (hold_request),
    .break_flush           (break_flush),
    .rxb_valid             (rxb_valid),
    .rxb_data              (rxb_data),
    .rxb_sof               (rxb_sof),
    .rxb_eof               (rxb_eof),
    .rxb_status            (rxb_status),
    .rxb_proto             (rxb_proto),
    .rxb_dev               (rxb_dev),
    .rxb_hold              (rxb_hold),
    .rxb_credit_req        (rxb_credit_req),
    .rxb_credit_ack        (rxb_credit_ack),
    .rxb_credit_release    (rxb_credit_release),
    .txb_valid             (txb_valid),
    .txb_ready             (txb_ready),
    .txb_data              (txb_data),
    .txb_sof               (txb_sof),
    .txb_eof               (txb_eof),
    .aff_req               (aff_req),
    .aff_op                (aff_op),
    .aff_dev               (aff_dev),
    .aff_ack               (aff_ack),
    .aff_grant             (aff_grant),
    .aff_addr              (aff_addr),
    .aff_rate              (aff_rate),
    .sts_state             (sts_state),
    .sts_frame_rx          (sts_frame_rx),
    .sts_crc_err           (sts_crc_err),
    .sts_open_reject       (sts_open_reject),
    .sts_abort             (sts_abort),
    .sts_invalid           (sts_invalid),
    .sts_fail              (sts_fail),
    .sts_fail_reason       (sts_fail_reason),
    .sts_fail_dev          (sts_fail_dev)
  );

  spl_tx_path u_tx_path (
    .tx_clk               (tx_clk),
    .tx_rst_n             (tx_rst_n),
    .core_clk             (gated_clk),
    .core_reset_n         (core_rst_n),
    .link_reset_n         (link_reset_n),
    .test_mode            (test_mode),
    .cfg_sata             (cfg_sata),
    .cfg_rate             (cfg_rate),
    .transmit_valid       (transmit_valid),
    .transmit_ready       (transmit_ready),
    .transmit_kind        (transmit_kind),
    .transmit_eof         (transmit_eof),
    .transmit_frame_type  (transmit_frame_type),
    .transmit_rate_change (transmit_rate_change),
    .transmit_rate        (transmit_rate),
    .transmit_data        (transmit_data),
    .transmit_level       (transmit_level),
    .hold_request         (hold_request),
    .break_flush          (break_flush),
    .remote_hold          (remote_hold),
    .receive_fifo_hold    (receive_fifo_hold),
    .frame_sent           (sts_frame_tx),
    .frame_end_sent       (frame_end_sent),
    .address_sent         (open_sent),
    .hold_sent            (sts_hold_tx),
    .phy_tx_data          (phy_tx_data),
    .phy_tx_k             (phy_tx_k),
    .phy_tx_valid         (phy_tx_valid)
  );

endmodule
