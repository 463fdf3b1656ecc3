// Ecrins-SPL quad

module ecrins_spl (
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,

  input  logic        core_rst_n,
  input  logic        tx_rst_n,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,

  input  logic        test_mode,
  input  logic        scan_en,
  // Scan chains are stitched at layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out,

  input  logic [31:0] phy_rx0_data,
  input  logic [3:0]  phy_rx0_k,
  input  logic        phy_rx0_valid,
  input  logic        phy_rx0_ready,
  input  logic [31:0] phy_rx1_data,
  input  logic [3:0]  phy_rx1_k,
  input  logic        phy_rx1_valid,
  input  logic        phy_rx1_ready,
  input  logic [31:0] phy_rx2_data,
  input  logic [3:0]  phy_rx2_k,
  input  logic        phy_rx2_valid,
  input  logic        phy_rx2_ready,
  input  logic [31:0] phy_rx3_data,
  input  logic [3:0]  phy_rx3_k,
  input  logic        phy_rx3_valid,
  input  logic        phy_rx3_ready,
  output logic [31:0] phy_tx0_data,
  output logic [3:0]  phy_tx0_k,
  output logic        phy_tx0_valid,
  output logic [31:0] phy_tx1_data,
  output logic [3:0]  phy_tx1_k,
  output logic        phy_tx1_valid,
  output logic [31:0] phy_tx2_data,
  output logic [3:0]  phy_tx2_k,
  output logic        phy_tx2_valid,
  output logic [31:0] phy_tx3_data,
  output logic [3:0]  phy_tx3_k,
  output logic        phy_tx3_valid,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tid,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [63:0] s_axis_tdata,
  // Only tkeep[4] tells a full last beat from a half one, and tuser is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tdest,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [3:0]  s_axis_credit,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq
);

  assign scan_out = 9'd0;

  // Lane chains are joined to the top's at layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][5:0] lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Clocks and reset of the top
  logic core_reset_n;
  logic buffer_clk;

  // Lane signals
  logic [3:0]        link_up;
  logic [3:0]        rxb_valid;
  logic [3:0][31:0]  rxb_data;
  logic [3:0]        rxb_sof;
  logic [3:0]        rxb_eof;
  logic [3:0][1:0]   rxb_status;
  logic [3:0][1:0]   rxb_proto;
  logic [3:0][7:0]   rxb_dev;
  logic [3:0]        rxb_hold;
  logic [3:0]        rxb_credit_req;
  logic [3:0]        rxb_credit_ack;
  logic [3:0]        rxb_credit_release;
  logic [3:0]        txb_valid;
  logic [3:0]        txb_ready;
  logic [3:0][31:0]  txb_data;
  logic [3:0]        txb_sof;
  logic [3:0]        txb_eof;
  logic [3:0]        aff_req;
  logic [3:0][1:0]   aff_op;
  logic [3:0][7:0]   aff_dev;
  logic [3:0]        aff_ack;
  logic [3:0]        aff_grant;
  logic [3:0][63:0]  aff_addr;
  logic [3:0][1:0]   aff_rate;
  logic [3:0]        cfg_enable;
  logic [3:0]        cfg_sata;
  logic [3:0][1:0]   cfg_rate;
  logic [3:0][63:0]  cfg_sas_addr;
  logic [3:0][23:0]  cfg_timeout;
  logic [3:0][15:0]  cfg_idle_close;
  logic [3:0][3:0]   sts_state;
  logic [3:0]        sts_frame_rx;
  logic [3:0]        sts_frame_tx;
  logic [3:0]        sts_crc_err;
  logic [3:0]        sts_open_reject;
  logic [3:0]        sts_abort;
  logic [3:0]        sts_hold_tx;
  logic [3:0]        sts_invalid;
  logic [3:0]        sts_fail;
  logic [3:0][7:0]   sts_fail_reason;
  logic [3:0][7:0]   sts_fail_dev;
  logic [3:0]        bad_frame;

  // Buffer signals
  logic [3:0]        word_ready;
  logic [3:0]        grant;
  logic [3:0]        send_valid;
  logic [3:0][63:0]  send_beat;
  logic [3:0]        send_last;
  logic [3:0]        send_upper;
  logic [3:0]        send_bad;
  logic [3:0]        send_lone;
  logic [3:0][8:0]   receive_level;
  logic [3:0]        receive_empty;
  logic [3:0]        beat_valid;
  logic [63:0]       beat_data;
  logic              beat_upper_valid;
  logic              beat_last;
  logic [3:0]        credit_return;
  logic [3:0]        discard_frame;
  logic [3:0]        transmit_empty;
  logic [3:0]        drop_frame;
  logic [3:0][8:0]   spent_words;
  logic              steering_busy;

  // Tracker and register block signals
  logic              tracker_ready;
  logic              command_valid;
  logic [1:0]        command_operation;
  logic [7:0]        command_device;
  logic [63:0]       command_data;
  logic              command_done;
  logic [63:0]       command_read_data;
  logic [3:0][15:0]  generation;

  // Lane 0
  spl_lane u_lane0 (
    .core_clk           (core_clk),
    .tx_clk             (tx_clk),
    .rx_clk             (rx_clk0),
    .core_rst_n         (core_rst_n),
    .tx_rst_n           (tx_rst_n),
    .rx_rst_n           (rx_rst_n0),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (6'd0),
    .scan_out           (lane_scan_out[0]),
    .lane_id            (2'd0),
    .phy_rx_data        (phy_rx0_data),
    .phy_rx_k           (phy_rx0_k),
    .phy_rx_valid       (phy_rx0_valid),
    .phy_rx_ready       (phy_rx0_ready),
    .phy_tx_data        (phy_tx0_data),
    .phy_tx_k           (phy_tx0_k),
    .phy_tx_valid       (phy_tx0_valid),
    .link_up            (link_up[0]),
    .rxb_valid          (rxb_valid[0]),
    .rxb_data           (rxb_data[0]),
    .rxb_sof            (rxb_sof[0]),
    .rxb_eof            (rxb_eof[0]),
    .rxb_status         (rxb_status[0]),
    .rxb_proto          (rxb_proto[0]),
    .rxb_dev            (rxb_dev[0]),
    .rxb_hold           (rxb_hold[0]),
    .rxb_credit_req     (rxb_credit_req[0]),
    .rxb_credit_ack     (rxb_credit_ack[0]),
    .rxb_credit_release (rxb_credit_release[0]),
    .txb_valid          (txb_valid[0]),
    .txb_ready          (txb_ready[0]),
    .txb_data           (txb_data[0]),
    .txb_sof            (txb_sof[0]),
    .txb_eof            (txb_eof[0]),
    .aff_req            (aff_req[0]),
    .aff_op             (aff_op[0]),
    .aff_dev            (aff_dev[0]),
    .aff_ack            (aff_ack[0]),
    .aff_grant          (aff_grant[0]),
    .aff_addr           (aff_addr[0]),
    .aff_rate           (aff_rate[0]),
    .cfg_enable         (cfg_enable[0]),
    .cfg_sata           (cfg_sata[0]),
    .cfg_rate           (cfg_rate[0]),
    .cfg_sas_addr       (cfg_sas_addr[0]),
    .cfg_timeout        (cfg_timeout[0]),
    .cfg_idle_close     (cfg_idle_close[0]),
    .sts_state          (sts_state[0]),
    .sts_frame_rx       (sts_frame_rx[0]),
    .sts_frame_tx       (sts_frame_tx[0]),
    .sts_crc_err        (sts_crc_err[0]),
    .sts_open_reject    (sts_open_reject[0]),
    .sts_abort          (sts_abort[0]),
    .sts_hold_tx        (sts_hold_tx[0]),
    .sts_invalid        (sts_invalid[0]),
    .sts_fail           (sts_fail[0]),
    .sts_fail_reason    (sts_fail_reason[0]),
    .sts_fail_dev       (sts_fail_dev[0])
  );

  // Lane 1
  spl_lane u_lane1 (
    .core_clk           (core_clk),
    .tx_clk             (tx_clk),
    .rx_clk             (rx_clk1),
    .core_rst_n         (core_rst_n),
    .tx_rst_n           (tx_rst_n),
    .rx_rst_n           (rx_rst_n1),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (6'd0),
    .scan_out           (lane_scan_out[1]),
    .lane_id            (2'd1),
    .phy_rx_data        (phy_rx1_data),
    .phy_rx_k           (phy_rx1_k),
    .phy_rx_valid       (phy_rx1_valid),
    .phy_rx_ready       (phy_rx1_ready),
    .phy_tx_data        (phy_tx1_data),
    .phy_tx_k           (phy_tx1_k),
    .phy_tx_valid       (phy_tx1_valid),
    .link_up            (link_up[1]),
    .rxb_valid          (rxb_valid[1]),
    .rxb_data           (rxb_data[1]),
    .rxb_sof            (rxb_sof[1]),
    .rxb_eof            (rxb_eof[1]),
    .rxb_status         (rxb_status[1]),
    .rxb_proto          (rxb_proto[1]),
    .rxb_dev            (rxb_dev[1]),
    .rxb_hold           (rxb_hold[1]),
    .rxb_credit_req     (rxb_credit_req[1]),
    .rxb_credit_ack     (rxb_credit_ack[1]),
    .rxb_credit_release (rxb_credit_release[1]),
    .txb_valid          (txb_valid[1]),
    .txb_ready          (txb_ready[1]),
    .txb_data           (txb_data[1]),
    .txb_sof            (txb_sof[1]),
    .txb_eof            (txb_eof[1]),
    .aff_req            (aff_req[1]),
    .aff_op             (aff_op[1]),
    .aff_dev            (aff_dev[1]),
    .aff_ack            (aff_ack[1]),
    .aff_grant          (aff_grant[1]),
    .aff_addr           (aff_addr[1]),
    .aff_rate           (aff_rate[1]),
    .cfg_enable         (cfg_enable[1]),
    .cfg_sata           (cfg_sata[1]),
    .cfg_rate           (cfg_rate[1]),
    .cfg_sas_addr       (cfg_sas_addr[1]),
    .cfg_timeout        (cfg_timeout[1]),
    .cfg_idle_close     (cfg_idle_close[1]),
    .sts_state          (sts_state[1]),
    .sts_frame_rx       (sts_frame_rx[1]),
    .sts_frame_tx       (sts_frame_tx[1]),
    .sts_crc_err        (sts_crc_err[1]),
    .sts_open_reject    (sts_open_reject[1]),
    .sts_abort          (sts_abort[1]),
    .sts_hold_tx        (sts_hold_tx[1]),
    .sts_invalid        (sts_invalid[1]),
    .sts_fail           (sts_fail[1]),
    .sts_fail_reason    (sts_fail_reason[1]),
    .sts_fail_dev       (sts_fail_dev[1])
  );

  // Lane 2
  spl_lane u_lane2 (
    .core_clk           (core_clk),
    .tx_clk             (tx_clk),
    .rx_clk             (rx_clk2),
    .core_rst_n         (core_rst_n),
    .tx_rst_n           (tx_rst_n),
    .rx_rst_n           (rx_rst_n2),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (6'd0),
    .scan_out           (lane_scan_out[2]),
    .lane_id            (2'd2),
    .phy_rx_data        (phy_rx2_data),
    .phy_rx_k           (phy_rx2_k),
    .phy_rx_valid       (phy_rx2_valid),
    .phy_rx_ready       (phy_rx2_ready),
    .phy_tx_data        (phy_tx2_data),
    .phy_tx_k           (phy_tx2_k),
    .phy_tx_valid       (phy_tx2_valid),
    .link_up            (link_up[2]),
    .rxb_valid          (rxb_valid[2]),
    .rxb_data           (rxb_data[2]),
    .rxb_sof            (rxb_sof[2]),
    .rxb_eof            (rxb_eof[2]),
    .rxb_status         (rxb_status[2]),
    .rxb_proto          (rxb_proto[2]),
    .rxb_dev            (rxb_dev[2]),
    .rxb_hold           (rxb_hold[2]),
    .rxb_credit_req     (rxb_credit_req[2]),
    .rxb_credit_ack     (rxb_credit_ack[2]),
    .rxb_credit_release (rxb_credit_release[2]),
    .txb_valid          (txb_valid[2]),
    .txb_ready          (txb_ready[2]),
    .txb_data           (txb_data[2]),
    .txb_sof            (txb_sof[2]),
    .txb_eof            (txb_eof[2]),
    .aff_req            (aff_req[2]),
    .aff_op             (aff_op[2]),
    .aff_dev            (aff_dev[2]),
    .aff_ack            (aff_ack[2]),
    .aff_grant          (aff_grant[2]),
    .aff_addr           (aff_addr[2]),
    .aff_rate           (aff_rate[2]),
    .cfg_enable         (cfg_enable[2]),
    .cfg_sata           (cfg_sata[2]),
    .cfg_rate           (cfg_rate[2]),
    .cfg_sas_addr       (cfg_sas_addr[2]),
    .cfg_timeout        (cfg_timeout[2]),
    .cfg_idle_close     (cfg_idle_close[2]),
    .sts_state          (sts_state[2]),
    .sts_frame_rx       (sts_frame_rx[2]),
    .sts_frame_tx       (sts_frame_tx[2]),
    .sts_crc_err        (sts_crc_err[2]),
    .sts_open_reject    (sts_open_reject[2]),
    .sts_abort          (sts_abort[2]),
    .sts_hold_tx        (sts_hold_tx[2]),
    .sts_invalid        (sts_invalid[2]),
    .sts_fail           (sts_fail[2]),
    .sts_fail_reason    (sts_fail_reason[2]),
    .sts_fail_dev       (sts_fail_dev[2])
  );

  // Lane 3
  spl_lane u_lane3 (
    .core_clk           (core_clk),
    .tx_clk             (tx_clk),
    .rx_clk             (rx_clk3),
    .core_rst_n         (core_rst_n),
    .tx_rst_n           (tx_rst_n),
    .rx_rst_n           (rx_rst_n3),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (6'd0),
    .scan_out           (lane_scan_out[3]),
    .lane_id            (2'd3),
    .phy_rx_data        (phy_rx3_data),
    .phy_rx_k           (phy_rx3_k),
    .phy_rx_valid       (phy_rx3_valid),
    .phy_rx_ready       (phy_rx3_ready),
    .phy_tx_data        (phy_tx3_data),
    .phy_tx_k           (phy_tx3_k),
    .phy_tx_valid       (phy_tx3_valid),
    .link_up            (link_up[3]),
    .rxb_valid          (rxb_valid[3]),
    .rxb_data           (rxb_data[3]),
    .rxb_sof            (rxb_sof[3]),
    .rxb_eof            (rxb_eof[3]),
    .rxb_status         (rxb_status[3]),
    .rxb_proto          (rxb_proto[3]),
    .rxb_dev            (rxb_dev[3]),
    .rxb_hold           (rxb_hold[3]),
    .rxb_credit_req     (rxb_credit_req[3]),
    .rxb_credit_ack     (rxb_credit_ack[3]),
    .rxb_credit_release (rxb_credit_release[3]),
    .txb_valid          (txb_valid[3]),
    .txb_ready          (txb_ready[3]),
    .txb_data           (txb_data[3]),
    .txb_sof            (txb_sof[3]),
    .txb_eof            (txb_eof[3]),
    .aff_req            (aff_req[3]),
    .aff_op             (aff_op[3]),
    .aff_dev            (aff_dev[3]),
    .aff_ack            (aff_ack[3]),
    .aff_grant          (aff_grant[3]),
    .aff_addr           (aff_addr[3]),
    .aff_rate           (aff_rate[3]),
    .cfg_enable         (cfg_enable[3]),
    .cfg_sata           (cfg_sata[3]),
    .cfg_rate           (cfg_rate[3]),
    .cfg_sas_addr       (cfg_sas_addr[3]),
    .cfg_timeout        (cfg_timeout[3]),
    .cfg_idle_close     (cfg_idle_close[3]),
    .sts_state          (sts_state[3]),
    .sts_frame_rx       (sts_frame_rx[3]),
    .sts_frame_tx       (sts_frame_tx[3]),
    .sts_crc_err        (sts_crc_err[3]),
    .sts_open_reject    (sts_open_reject[3]),
    .sts_abort          (sts_abort[3]),
    .sts_hold_tx        (sts_hold_tx[3]),
    .sts_invalid        (sts_invalid[3]),
    .sts_fail           (sts_fail[3]),
    .sts_fail_reason    (sts_fail_reason[3]),
    .sts_fail_dev       (sts_fail_dev[3])
  );

  // Mark frames a lane ends with a bad status
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      bad_frame[lane] = rxb_valid[lane] && rxb_eof[lane] && rxb_status[lane] != 2'd0;
    end
  end

  // Buffer clock gate and reset synchronizer
  spl_clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .link_up         (link_up),
    .rx_buffer_empty (receive_empty),
    .tx_buffer_empty (transmit_empty),
    .steering_busy   (steering_busy),
    .core_reset_n    (core_reset_n),
    .buffer_clk      (buffer_clk)
  );

  // Receive buffer of lane 0
  spl_rx_buffer u_rx_buffer0 (
    .clk                (buffer_clk),
    .reset_n            (core_reset_n),
    .link_up            (link_up[0]),
    .rxb_valid          (rxb_valid[0]),
    .rxb_data           (rxb_data[0]),
    .rxb_sof            (rxb_sof[0]),
    .rxb_eof            (rxb_eof[0]),
    .rxb_status         (rxb_status[0]),
    .rxb_proto          (rxb_proto[0]),
    .rxb_dev            (rxb_dev[0]),
    .rxb_hold           (rxb_hold[0]),
    .rxb_credit_req     (rxb_credit_req[0]),
    .rxb_credit_ack     (rxb_credit_ack[0]),
    .rxb_credit_release (rxb_credit_release[0]),
    .word_ready         (word_ready[0]),
    .grant              (grant[0]),
    .send_valid         (send_valid[0]),
    .send_beat          (send_beat[0]),
    .send_last          (send_last[0]),
    .send_upper         (send_upper[0]),
    .send_bad           (send_bad[0]),
    .send_lone          (send_lone[0]),
    .level_words        (receive_level[0]),
    .empty              (receive_empty[0])
  );

  // Receive buffer of lane 1
  spl_rx_buffer u_rx_buffer1 (
    .clk                (buffer_clk),
    .reset_n            (core_reset_n),
    .link_up            (link_up[1]),
    .rxb_valid          (rxb_valid[1]),
    .rxb_data           (rxb_data[1]),
    .rxb_sof            (rxb_sof[1]),
    .rxb_eof            (rxb_eof[1]),
    .rxb_status         (rxb_status[1]),
    .rxb_proto          (rxb_proto[1]),
    .rxb_dev            (rxb_dev[1]),
    .rxb_hold           (rxb_hold[1]),
    .rxb_credit_req     (rxb_credit_req[1]),
    .rxb_credit_ack     (rxb_credit_ack[1]),
    .rxb_credit_release (rxb_credit_release[1]),
    .word_ready         (word_ready[1]),
    .grant              (grant[1]),
    .send_valid         (send_valid[1]),
    .send_beat          (send_beat[1]),
    .send_last          (send_last[1]),
    .send_upper         (send_upper[1]),
    .send_bad           (send_bad[1]),
    .send_lone          (send_lone[1]),
    .level_words        (receive_level[1]),
    .empty              (receive_empty[1])
  );

  // Receive buffer of lane 2
  spl_rx_buffer u_rx_buffer2 (
    .clk                (buffer_clk),
    .reset_n            (core_reset_n),
    .link_up            (link_up[2]),
    .rxb_valid          (rxb_valid[2]),
    .rxb_data           (rxb_data[2]),
    .rxb_sof            (rxb_sof[2]),
    .rxb_eof            (rxb_eof[2]),
    .rxb_status         (rxb_status[2]),
    .rxb_proto          (rxb_proto[2]),
    .rxb_dev            (rxb_dev[2]),
    .rxb_hold           (rxb_hold[2]),
    .rxb_credit_req     (rxb_credit_req[2]),
    .rxb_credit_ack     (rxb_credit_ack[2]),
    .rxb_credit_release (rxb_credit_release[2]),
    .word_ready         (word_ready[2]),
    .grant              (grant[2]),
    .send_valid         (send_valid[2]),
    .send_beat          (send_beat[2]),
    .send_last          (send_last[2]),
    .send_upper         (send_upper[2]),
    .send_bad           (send_bad[2]),
    .send_lone          (send_lone[2]),
    .level_words        (receive_level[2]),
    .empty              (receive_empty[2])
  );

  // Receive buffer of lane 3
  spl_rx_buffer u_rx_buffer3 (
    .clk                (buffer_clk),
    .reset_n            (core_reset_n),
    .link_up            (link_up[3]),
    .rxb_valid          (rxb_valid[3]),
    .rxb_data           (rxb_data[3]),
    .rxb_sof            (rxb_sof[3]),
    .rxb_eof            (rxb_eof[3]),
    .rxb_status         (rxb_status[3]),
    .rxb_proto          (rxb_proto[3]),
    .rxb_dev            (rxb_dev[3]),
    .rxb_hold           (rxb_hold[3]),
    .rxb_credit_req     (rxb_credit_req[3]),
    .rxb_credit_ack     (rxb_credit_ack[3]),
    .rxb_credit_release (rxb_credit_release[3]),
    .word_ready         (word_ready[3]),
    .grant              (grant[3]),
    .send_valid         (send_valid[3]),
    .send_beat          (send_beat[3]),
    .send_last          (send_last[3]),
    .send_upper         (send_upper[3]),
    .send_bad           (send_bad[3]),
    .send_lone          (send_lone[3]),
    .level_words        (receive_level[3]),
    .empty              (receive_empty[3])
  );

  // Transmit buffer of lane 0
  spl_tx_buffer u_tx_buffer0 (
    .clk              (buffer_clk),
    .reset_n          (core_reset_n),
    .link_up          (link_up[0]),
    .beat_valid       (beat_valid[0]),
    .beat_data        (beat_data),
    .beat_upper_valid (beat_upper_valid),
    .beat_last        (beat_last),
    .credit_return    (credit_return[0]),
    .discard_frame    (discard_frame[0]),
    .txb_valid        (txb_valid[0]),
    .txb_ready        (txb_ready[0]),
    .txb_data         (txb_data[0]),
    .txb_sof          (txb_sof[0]),
    .txb_eof          (txb_eof[0]),
    .empty            (transmit_empty[0])
  );

  // Transmit buffer of lane 1
  spl_tx_buffer u_tx_buffer1 (
    .clk              (buffer_clk),
    .reset_n          (core_reset_n),
    .link_up          (link_up[1]),
    .beat_valid       (beat_valid[1]),
    .beat_data        (beat_data),
    .beat_upper_valid (beat_upper_valid),
    .beat_last        (beat_last),
    .credit_return    (credit_return[1]),
    .discard_frame    (discard_frame[1]),
    .txb_valid        (txb_valid[1]),
    .txb_ready        (txb_ready[1]),
    .txb_data         (txb_data[1]),
    .txb_sof          (txb_sof[1]),
    .txb_eof          (txb_eof[1]),
    .empty            (transmit_empty[1])
  );

  // Transmit buffer of lane 2
  spl_tx_buffer u_tx_buffer2 (
    .clk              (buffer_clk),
    .reset_n          (core_reset_n),
    .link_up          (link_up[2]),
    .beat_valid       (beat_valid[2]),
    .beat_data        (beat_data),
    .beat_upper_valid (beat_upper_valid),
    .beat_last        (beat_last),
    .credit_return    (credit_return[2]),
    .discard_frame    (discard_frame[2]),
    .txb_valid        (txb_valid[2]),
    .txb_ready        (txb_ready[2]),
    .txb_data         (txb_data[2]),
    .txb_sof          (txb_sof[2]),
    .txb_eof          (txb_eof[2]),
    .empty            (transmit_empty[2])
  );

  // Transmit buffer of lane 3
  spl_tx_buffer u_tx_buffer3 (
    .clk              (buffer_clk),
    .reset_n          (core_reset_n),
    .link_up          (link_up[3]),
    .beat_valid       (beat_valid[3]),
    .beat_data        (beat_data),
    .beat_upper_valid (beat_upper_valid),
    .beat_last        (beat_last),
    .credit_return    (credit_return[3]),
    .discard_frame    (discard_frame[3]),
    .txb_valid        (txb_valid[3]),
    .txb_ready        (txb_ready[3]),
    .txb_data         (txb_data[3]),
    .txb_sof          (txb_sof[3]),
    .txb_eof          (txb_eof[3]),
    .empty            (transmit_empty[3])
  );

  // Host receive stream
  spl_host_rx_arbiter u_host_rx_arbiter (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .stream_enable   (tracker_ready),
    .word_ready      (word_ready),
    .grant           (grant),
    .send_valid      (send_valid),
    .send_beat       (send_beat),
    .send_last       (send_last),
    .send_upper      (send_upper),
    .send_bad        (send_bad),
    .send_lone       (send_lone),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tid      (m_axis_tid),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready)
  );

  // Host transmit stream
  spl_host_tx_steering u_host_tx_steering (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .stream_enable      (tracker_ready),
    .link_up            (link_up),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_upper_valid (s_axis_tkeep[4]),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tdest       (s_axis_tdest),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_credit      (s_axis_credit),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_upper_valid   (beat_upper_valid),
    .beat_last          (beat_last),
    .buffer_credit      (credit_return),
    .drop_frame         (drop_frame),
    .spent_words        (spent_words),
    .busy               (steering_busy)
  );

  // Affiliation tracker
  spl_aff_tracker u_tracker (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .link_up           (link_up),
    .aff_req           (aff_req),
    .aff_op            (aff_op),
    .aff_dev           (aff_dev),
    .aff_ack           (aff_ack),
    .aff_grant         (aff_grant),
    .aff_addr          (aff_addr),
    .aff_rate          (aff_rate),
    .command_valid     (command_valid),
    .command_operation (command_operation),
    .command_device    (command_device),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_read_data (command_read_data),
    .generation        (generation),
    .ready             (tracker_ready)
  );

  // Register block
  spl_reg_block u_reg_block (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .tracker_ready     (tracker_ready),
    .command_valid     (command_valid),
    .command_operation (command_operation),
    .command_device    (command_device),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_read_data (command_read_data),
    .generation        (generation),
    .cfg_enable        (cfg_enable),
    .cfg_sata          (cfg_sata),
    .cfg_rate          (cfg_rate),
    .cfg_sas_addr      (cfg_sas_addr),
    .cfg_timeout       (cfg_timeout),
    .cfg_idle_close    (cfg_idle_close),
    .link_up           (link_up),
    .sts_state         (sts_state),
    .sts_frame_rx      (sts_frame_rx),
    .sts_frame_tx      (sts_frame_tx),
    .sts_crc_err       (sts_crc_err),
    .sts_open_reject   (sts_open_reject),
    .sts_abort         (sts_abort),
    .sts_hold_tx       (sts_hold_tx),
    .sts_invalid       (sts_invalid),
    .sts_fail          (sts_fail),
    .sts_fail_reason   (sts_fail_reason),
    .sts_fail_dev      (sts_fail_dev),
    .bad_frame         (bad_frame),
    .steer_drop        (drop_frame),
    .tx_discard        (discard_frame),
    .tx_level          (spent_words),
    .rx_level          (receive_level)
  );

  // Check that the buffer gate passes every edge at which a crossing to or from the clusters carries something
  crossing_edges_pass: assert property (@(negedge core_clk) disable iff (!core_rst_n | test_mode)
    ((word_ready | grant | send_valid | beat_valid | credit_return | discard_frame) != 4'd0) |=> buffer_clk);

endmodule
