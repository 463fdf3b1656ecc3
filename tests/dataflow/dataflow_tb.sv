// Data-flow testbench

`timescale 1ns / 1ps

`ifndef DATAFLOW_GRANT_NAME
`define DATAFLOW_GRANT_NAME grant
`endif

module dataflow_tb;
  import bench_pkg::*;

  // Register map
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_TRK_STAGE_LO = 12'h020;
  localparam bit [11:0] REG_TRK_STAGE_HI = 12'h024;
  localparam bit [11:0] REG_TRK_CMD      = 12'h028;
  localparam bit [11:0] LANE_CTRL        = 12'h00;
  localparam bit [11:0] LANE_SAS_LO      = 12'h04;
  localparam bit [11:0] LANE_SAS_HI      = 12'h08;
  localparam bit [11:0] LANE_STATUS      = 12'h0C;
  localparam bit [11:0] LANE_STEER_DROP  = 12'h30;
  localparam bit [11:0] LANE_TX_DISCARD  = 12'h34;
  localparam bit [11:0] LANE_TX_LEVEL    = 12'h38;
  localparam bit [11:0] LANE_RX_LEVEL    = 12'h3C;

  localparam int TRK_WRITE_ADDRESS = 1;
  localparam int TRK_WRITE_STATE   = 3;
  localparam int SAS_EXPANDER      = 0;
  localparam int RESERVATION_WORDS = 66;
  localparam int CREDIT_WORDS      = 256;

  // m_axis_tready patterns of the host receive model
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER  = 3;

  // Clocks and resets
  wire core_clk;
  wire tx_clk;
  wire rx_clk0;
  wire rx_clk1;
  wire rx_clk2;
  wire rx_clk3;
  logic core_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic rx_rst_n0 = 1'b1;
  logic rx_rst_n1 = 1'b1;
  logic rx_rst_n2 = 1'b1;
  logic rx_rst_n3 = 1'b1;

  // Assert every reset ahead of the first clock edge
  initial begin
    #0.05;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n0 = 1'b0;
    rx_rst_n1 = 1'b0;
    rx_rst_n2 = 1'b0;
    rx_rst_n3 = 1'b0;
  end

  bench_clock u_core_clock (.clock(core_clk));
  bench_clock u_tx_clock (.clock(tx_clk));
  bench_clock u_rx_clock0 (.clock(rx_clk0));
  bench_clock u_rx_clock1 (.clock(rx_clk1));
  bench_clock u_rx_clock2 (.clock(rx_clk2));
  bench_clock u_rx_clock3 (.clock(rx_clk3));

  // SerDes buses
  logic [31:0] phy_rx0_data, phy_rx1_data, phy_rx2_data, phy_rx3_data;
  logic [3:0]  phy_rx0_k, phy_rx1_k, phy_rx2_k, phy_rx3_k;
  logic        phy_rx0_valid, phy_rx1_valid, phy_rx2_valid, phy_rx3_valid;
  logic        phy_rx0_ready, phy_rx1_ready, phy_rx2_ready, phy_rx3_ready;
  logic [31:0] phy_tx0_data, phy_tx1_data, phy_tx2_data, phy_tx3_data;
  logic [3:0]  phy_tx0_k, phy_tx1_k, phy_tx2_k, phy_tx3_k;
  logic        phy_tx0_valid, phy_tx1_valid, phy_tx2_valid, phy_tx3_valid;

  // Host streams and register port
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tid;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tdest;
  logic        s_axis_tuser;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [3:0]  s_axis_credit;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [8:0]  scan_out;

  // Design
  ecrins_spl u_dut (
    .core_clk       (core_clk),
    .tx_clk         (tx_clk),
    .rx_clk0        (rx_clk0),
    .rx_clk1        (rx_clk1),
    .rx_clk2        (rx_clk2),
    .rx_clk3        (rx_clk3),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .rx_rst_n0      (rx_rst_n0),
    .rx_rst_n1      (rx_rst_n1),
    .rx_rst_n2      (rx_rst_n2),
    .rx_rst_n3      (rx_rst_n3),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'h0),
    .scan_out       (scan_out),
    .phy_rx0_data   (phy_rx0_data),
    .phy_rx0_k      (phy_rx0_k),
    .phy_rx0_valid  (phy_rx0_valid),
    .phy_rx0_ready  (phy_rx0_ready),
    .phy_rx1_data   (phy_rx1_data),
    .phy_rx1_k      (phy_rx1_k),
    .phy_rx1_valid  (phy_rx1_valid),
    .phy_rx1_ready  (phy_rx1_ready),
    .phy_rx2_data   (phy_rx2_data),
    .phy_rx2_k      (phy_rx2_k),
    .phy_rx2_valid  (phy_rx2_valid),
    .phy_rx2_ready  (phy_rx2_ready),
    .phy_rx3_data   (phy_rx3_data),
    .phy_rx3_k      (phy_rx3_k),
    .phy_rx3_valid  (phy_rx3_valid),
    .phy_rx3_ready  (phy_rx3_ready),
    .phy_tx0_data   (phy_tx0_data),
    .phy_tx0_k      (phy_tx0_k),
    .phy_tx0_valid  (phy_tx0_valid),
    .phy_tx1_data   (phy_tx1_data),
    .phy_tx1_k      (phy_tx1_k),
    .phy_tx1_valid  (phy_tx1_valid),
    .phy_tx2_data   (phy_tx2_data),
    .phy_tx2_k      (phy_tx2_k),
    .phy_tx2_valid  (phy_tx2_valid),
    .phy_tx3_data   (phy_tx3_data),
    .phy_tx3_k      (phy_tx3_k),
    .phy_tx3_valid  (phy_tx3_valid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_credit  (s_axis_credit),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq)
  );

  // Scripted receive dwords in place of the remote end's
  // A run sets inject_on for a lane and drives inject_data and inject_k at that lane's rx_clk edges.
  logic [31:0] remote_rx0_data, remote_rx1_data, remote_rx2_data, remote_rx3_data;
  logic [3:0]  remote_rx0_k, remote_rx1_k, remote_rx2_k, remote_rx3_k;
  logic        remote_rx0_valid, remote_rx1_valid, remote_rx2_valid, remote_rx3_valid;
  bit          inject_on [4] = '{default: 1'b0};
  bit   [31:0] inject_data [4];
  bit   [3:0]  inject_k [4];
  bit          inject_valid [4] = '{default: 1'b1};

  assign phy_rx0_data  = inject_on[0] ? inject_data[0] : remote_rx0_data;
  assign phy_rx0_k     = inject_on[0] ? inject_k[0] : remote_rx0_k;
  assign phy_rx0_valid = inject_on[0] ? inject_valid[0] : remote_rx0_valid;
  assign phy_rx1_data  = inject_on[1] ? inject_data[1] : remote_rx1_data;
  assign phy_rx1_k     = inject_on[1] ? inject_k[1] : remote_rx1_k;
  assign phy_rx1_valid = inject_on[1] ? inject_valid[1] : remote_rx1_valid;
  assign phy_rx2_data  = inject_on[2] ? inject_data[2] : remote_rx2_data;
  assign phy_rx2_k     = inject_on[2] ? inject_k[2] : remote_rx2_k;
  assign phy_rx2_valid = inject_on[2] ? inject_valid[2] : remote_rx2_valid;
  assign phy_rx3_data  = inject_on[3] ? inject_data[3] : remote_rx3_data;
  assign phy_rx3_k     = inject_on[3] ? inject_k[3] : remote_rx3_k;
  assign phy_rx3_valid = inject_on[3] ? inject_valid[3] : remote_rx3_valid;

  // Remote ends
  bench_remote u_remote0 (.rx_clock(rx_clk0), .tx_clock(tx_clk), .phy_rx_data(remote_rx0_data), .phy_rx_k(remote_rx0_k),
                          .phy_rx_valid(remote_rx0_valid), .phy_rx_ready(phy_rx0_ready), .phy_tx_data(phy_tx0_data),
                          .phy_tx_k(phy_tx0_k), .phy_tx_valid(phy_tx0_valid));
  bench_remote u_remote1 (.rx_clock(rx_clk1), .tx_clock(tx_clk), .phy_rx_data(remote_rx1_data), .phy_rx_k(remote_rx1_k),
                          .phy_rx_valid(remote_rx1_valid), .phy_rx_ready(phy_rx1_ready), .phy_tx_data(phy_tx1_data),
                          .phy_tx_k(phy_tx1_k), .phy_tx_valid(phy_tx1_valid));
  bench_remote u_remote2 (.rx_clock(rx_clk2), .tx_clock(tx_clk), .phy_rx_data(remote_rx2_data), .phy_rx_k(remote_rx2_k),
                          .phy_rx_valid(remote_rx2_valid), .phy_rx_ready(phy_rx2_ready), .phy_tx_data(phy_tx2_data),
                          .phy_tx_k(phy_tx2_k), .phy_tx_valid(phy_tx2_valid));
  bench_remote u_remote3 (.rx_clock(rx_clk3), .tx_clock(tx_clk), .phy_rx_data(remote_rx3_data), .phy_rx_k(remote_rx3_k),
                          .phy_rx_valid(remote_rx3_valid), .phy_rx_ready(phy_rx3_ready), .phy_tx_data(phy_tx3_data),
                          .phy_tx_k(phy_tx3_k), .phy_tx_valid(phy_tx3_valid));

  // Host and register models
  bench_host_receive u_host_receive (.clock(core_clk), .tdata(m_axis_tdata), .tkeep(m_axis_tkeep),
                                     .tlast(m_axis_tlast), .tid(m_axis_tid), .tuser(m_axis_tuser),
                                     .tvalid(m_axis_tvalid), .tready(m_axis_tready));
  bench_host_transmit u_host_transmit (.clock(core_clk), .tdata(s_axis_tdata), .tkeep(s_axis_tkeep),
                                       .tlast(s_axis_tlast), .tdest(s_axis_tdest), .tuser(s_axis_tuser),
                                       .tvalid(s_axis_tvalid), .tready(s_axis_tready), .credit(s_axis_credit));
  bench_register_port u_register (.clock(core_clk), .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr),
                                  .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_irq(reg_irq));

  // Reach one remote end by a lane number held in a variable
  `define LANE_REMOTE(L, STATEMENT) \
    case (L) \
      0: u_remote0.STATEMENT; \
      1: u_remote1.STATEMENT; \
      2: u_remote2.STATEMENT; \
      default: u_remote3.STATEMENT; \
    endcase

  `define LANE_REMOTE_GET(L, TARGET, FIELD) \
    case (L) \
      0: TARGET = u_remote0.FIELD; \
      1: TARGET = u_remote1.FIELD; \
      2: TARGET = u_remote2.FIELD; \
      default: TARGET = u_remote3.FIELD; \
    endcase

  // Grant flop and lane pins
  logic [3:0]  grant_probe;
  logic [3:0]  link_probe;
  logic [3:0]  rxb_valid_probe;
  logic [3:0]  rxb_sof_probe;
  logic [3:0]  rxb_eof_probe;
  logic [31:0] rxb_data_probe [4];
  logic [1:0]  rxb_status_probe [4];
  logic [1:0]  rxb_proto_probe [4];
  logic [7:0]  rxb_dev_probe [4];
  logic [3:0]  credit_ack_probe;
  logic [3:0]  credit_release_probe;

  `define LANE_PROBES(L) \
    assign link_probe[L] = u_dut.u_lane``L.link_up; \
    assign rxb_valid_probe[L] = u_dut.u_lane``L.rxb_valid; \
    assign rxb_sof_probe[L] = u_dut.u_lane``L.rxb_sof; \
    assign rxb_eof_probe[L] = u_dut.u_lane``L.rxb_eof; \
    assign rxb_data_probe[L] = u_dut.u_lane``L.rxb_data; \
    assign rxb_status_probe[L] = u_dut.u_lane``L.rxb_status; \
    assign rxb_proto_probe[L] = u_dut.u_lane``L.rxb_proto; \
    assign rxb_dev_probe[L] = u_dut.u_lane``L.rxb_dev; \
    assign credit_ack_probe[L] = u_dut.u_lane``L.rxb_credit_ack; \
    assign credit_release_probe[L] = u_dut.u_lane``L.rxb_credit_release;

  `LANE_PROBES(0)
  `LANE_PROBES(1)
  `LANE_PROBES(2)
  `LANE_PROBES(3)

  // A netlist keeps the grant register under a name that synthesis extends, so its probes come from a file
`ifdef DATAFLOW_NETLIST_PROBES
  `include "dataflow_netlist_probes.svh"
`else
  assign grant_probe = u_dut.u_host_rx_arbiter.`DATAFLOW_GRANT_NAME;
`endif

  // Run settings
  string test_name = "rx_drop";
  real period_ns = 0.833;
  int seed = 1;
  bit [3:0] lanes_run = 4'hF;
  realtime watchdog_ns = 600000.0;
  realtime core_period;

  // Lanes whose transmit bus must stay quiet
  bit [3:0] lane_expected_down = 4'h0;

  // Core cycle count, which a probe read at the falling edge takes as its cycle
  longint cycle = 0;

  always @(posedge core_clk)
    cycle++;

  // Lane addresses and devices
  function automatic bit [63:0] lane_address(int lane);
    return 64'h5006_05B0_0000_0100 + 64'(lane);
  endfunction

  function automatic bit [63:0] device_sas_address(int device);
    return 64'h5000_C500_1234_0000 + 64'(device) * 64'h0000_0001_0000_0011;
  endfunction

  // Clock edges and register access
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    u_register.write(address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    u_register.read(address, data);
  endtask

  function automatic bit [11:0] lane_reg(int lane, bit [11:0] offset);
    return 12'h100 + 12'(lane) * 12'h40 + offset;
  endfunction

  task automatic lane_read(int lane, bit [11:0] offset, output bit [31:0] data);
    u_register.read(lane_reg(lane, offset), data);
  endtask

  // Frames a receive buffer took
  class taken_frame;
    int protocol;
    int device;
    bit [31:0] words[$];
    int status;
    bit cut;

    function int identity();
      return (words.size() > 0) ? int'(words[0][31:16]) : -1;
    endfunction

    function bit bad();
      return cut || status != 0;
    endfunction
  endclass

  // Host hold request
  int hold_lane = -1;
  int hold_grants = 0;

  // Monitor state per lane
  longint grant_cycles[4][$];
  bit grant_previous[4];
  bit link_previous[4];
  longint fall_cycle[4];
  longint rise_cycle[4];
  taken_frame open_frame[4];
  taken_frame taken[4][$];
  int taken_state[4][int];
  int reservations[4];

  localparam int TAKEN_WHOLE = 1;
  localparam int TAKEN_CUT   = 2;

  initial
    for (int l = 0; l < 4; l++) begin
      grant_previous[l] = 0;
      link_previous[l] = 0;
      fall_cycle[l] = -1;
      rise_cycle[l] = -1;
      open_frame[l] = null;
      reservations[l] = 0;
    end

  // Close a buffer's open frame
  function automatic void close_frame(int lane, int status, bit cut);
    taken_frame frame;
    frame = open_frame[lane];
    frame.status = status;
    frame.cut = cut;
    taken[lane].push_back(frame);
    if (frame.identity() >= 0)
      taken_state[lane][frame.identity()] = cut ? TAKEN_CUT : TAKEN_WHOLE;
    open_frame[lane] = null;
  endfunction

  // Grants, link_up, rxb_ and reservations
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1)
      for (int l = 0; l < 4; l++) begin
        bit up;
        bit consume;
        up = (link_probe[l] === 1'b1);

        // Record a grant, then hold m_axis if asked
        if (grant_probe[l] === 1'b1 && !grant_previous[l]) begin
          grant_cycles[l].push_back(cycle);
          if (hold_lane == l && grant_cycles[l].size() == hold_grants) begin
            u_host_receive.ready_pattern = READY_NEVER;
            hold_lane = -1;
          end
        end
        grant_previous[l] = (grant_probe[l] === 1'b1);

        // Take dwords with link_up, from SOF to EOF
        consume = 0;
        if (rxb_valid_probe[l] === 1'b1 && !up)
          fail($sformatf("lane %0d: rxb_valid while link_up is 0", l));
        if (rxb_valid_probe[l] === 1'b1 && up) begin
          if (rxb_sof_probe[l]) begin
            if (open_frame[l] != null)
              fail($sformatf("lane %0d: rxb_sof inside an open frame", l));
            open_frame[l] = new();
            open_frame[l].protocol = int'(rxb_proto_probe[l]);
            open_frame[l].device = int'(rxb_dev_probe[l]);
          end
          if (open_frame[l] != null) begin
            open_frame[l].words.push_back(rxb_data_probe[l]);
            if (rxb_eof_probe[l]) begin
              consume = (open_frame[l].protocol != PROTO_STP && open_frame[l].protocol != PROTO_SATA);
              close_frame(l, int'(rxb_status_probe[l]), 0);
            end
          end
        end

        // Count reservations, all dropped on link down
        if (!up) begin
          reservations[l] = 0;
        end else begin
          if (credit_ack_probe[l] === 1'b1)
            reservations[l]++;
          if (credit_release_probe[l] === 1'b1) begin
            if (reservations[l] == 0)
              fail($sformatf("lane %0d: rxb_credit_release with no reservation held", l));
            else
              reservations[l]--;
          end
          if (consume) begin
            if (reservations[l] == 0)
              fail($sformatf("lane %0d: SSP frame taken by the receive buffer with no reservation held", l));
            else
              reservations[l]--;
          end
        end

        // Cut the open frame at link down
        if (link_previous[l] && !up) begin
          if (open_frame[l] != null)
            close_frame(l, 0, 1);
          fall_cycle[l] = cycle;
        end
        if (!link_previous[l] && up)
          rise_cycle[l] = cycle;
        link_previous[l] = up;
      end
  end

  // Compare m_axis frames with the buffer's
  bit axis_open[4];
  int axis_protocol[4];
  int axis_device[4];
  bit [31:0] axis_words[4][$];
  longint axis_frames[4];

  initial
    for (int l = 0; l < 4; l++) begin
      axis_open[l] = 0;
      axis_frames[l] = 0;
    end

  function automatic void compare_axis_frame(int lane, bit user);
    taken_frame expected;
    string what;
    axis_frames[lane]++;
    what = $sformatf("lane %0d: m_axis frame %0d", lane, axis_frames[lane]);
    if (taken[lane].size() == 0) begin
      fail($sformatf("%s of %0d dwords (first %08h) was never taken by the receive buffer", what,
                     axis_words[lane].size(), (axis_words[lane].size() > 0) ? axis_words[lane][0] : 32'h0));
      return;
    end
    expected = taken[lane].pop_front();
    check(axis_protocol[lane] == expected.protocol && axis_device[lane] == expected.device,
          $sformatf("%s has protocol %0d device %0d, the buffer took protocol %0d device %0d", what,
                    axis_protocol[lane], axis_device[lane], expected.protocol, expected.device));
    check(user == expected.bad(), $sformatf("%s has tuser %0d, the buffer took it with status %0d%s", what, user,
                                           expected.status, expected.cut ? ", cut by link down" : ""));
    check(axis_words[lane].size() == expected.words.size(),
          $sformatf("%s has %0d dwords, the buffer took %0d", what, axis_words[lane].size(), expected.words.size()));
    for (int i = 0; i < axis_words[lane].size(); i++)
      if (i < expected.words.size() && axis_words[lane][i] !== expected.words[i]) begin
        fail($sformatf("%s dword %0d is %08h, the buffer took %08h", what, i, axis_words[lane][i],
                       expected.words[i]));
        break;
      end
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      int lane;
      lane = int'(m_axis_tid);
      if (!axis_open[lane]) begin
        axis_open[lane] = 1;
        axis_protocol[lane] = int'(m_axis_tdata[1:0]);
        axis_device[lane] = int'(m_axis_tdata[15:8]);
        axis_words[lane].delete();
      end else begin
        axis_words[lane].push_back(m_axis_tdata[31:0]);
        if (m_axis_tkeep[4])
          axis_words[lane].push_back(m_axis_tdata[63:32]);
      end
      if (m_axis_tlast) begin
        compare_axis_frame(lane, m_axis_tuser);
        axis_open[lane] = 0;
      end
    end
  end

  // Transmit buses stay quiet while a lane is down
  always @(posedge tx_clk) begin
    if (lane_expected_down[0] && phy_tx0_valid === 1'b1)
      fail("lane 0 transmits while its link is down");
    if (lane_expected_down[1] && phy_tx1_valid === 1'b1)
      fail("lane 1 transmits while its link is down");
    if (lane_expected_down[2] && phy_tx2_valid === 1'b1)
      fail("lane 2 transmits while its link is down");
    if (lane_expected_down[3] && phy_tx3_valid === 1'b1)
      fail("lane 3 transmits while its link is down");
  end

  // Tracker entry and remote device
  task automatic add_device(int lane, int device);
    reg_write(REG_TRK_STAGE_LO, device_sas_address(device)[31:0]);
    reg_write(REG_TRK_STAGE_HI, device_sas_address(device)[63:32]);
    reg_write(REG_TRK_CMD, {22'h0, 2'(TRK_WRITE_ADDRESS), 8'(device)});
    reg_write(REG_TRK_STAGE_LO, {27'h0, 2'd0, 2'(PROTO_SSP), 1'b1});
    reg_write(REG_TRK_STAGE_HI, 32'h0);
    reg_write(REG_TRK_CMD, {22'h0, 2'(TRK_WRITE_STATE), 8'(device)});
    `LANE_REMOTE(lane, device_present[device] = 1)
    `LANE_REMOTE(lane, device_address[device] = device_sas_address(device))
    `LANE_REMOTE(lane, device_protocol[device] = PROTO_SSP)
    `LANE_REMOTE(lane, device_rate[device] = 0)
  endtask

  // Wait for link_up, then read LANE_STATUS
  task automatic wait_link(int lane, bit up, int limit);
    bit [31:0] status;
    int waited;
    waited = 0;
    while ((link_probe[lane] === 1'b1) != up && waited < limit) begin
      cycles(1);
      waited++;
    end
    cycles(12);
    lane_read(lane, LANE_STATUS, status);
    check(status[0] == up, $sformatf("lane %0d: LANE_STATUS %08h, expected link_up %0d", lane, status, up));
    if (up)
      check(status[7:4] == 4'd1, $sformatf("lane %0d: LANE_STATUS %08h after link up, expected idle", lane, status));
  endtask

  // Bring a lane up as an SAS initiator
  task automatic lane_setup(int lane);
    `LANE_REMOTE(lane, personality = SAS_EXPANDER)
    `LANE_REMOTE(lane, rate = 0)
    `LANE_REMOTE(lane, initiator_address = lane_address(lane))
    `LANE_REMOTE(lane, remote_opens = 1)
    `LANE_REMOTE(lane, link_ready = 1)
    reg_write(lane_reg(lane, LANE_CTRL), 32'h0);
    reg_write(lane_reg(lane, LANE_SAS_LO), lane_address(lane)[31:0]);
    reg_write(lane_reg(lane, LANE_SAS_HI), lane_address(lane)[63:32]);
    add_device(lane, 16 * lane);
    reg_write(lane_reg(lane, LANE_CTRL), 32'h1);
    lane_expected_down[lane] = 0;
    wait_link(lane, 1, 4000);
    `LANE_REMOTE(lane, reset_link_state())
    `LANE_REMOTE(lane, paused = 0)
    u_host_transmit.link_down[lane] = 0;
  endtask

  // Frames from each end
  function automatic bench_frame remote_frame(int lane, int length);
    bench_frame frame;
    frame = new(lane, PROTO_SSP, 16 * lane, length, 8'h06);
    `LANE_REMOTE(lane, outgoing.push_back(frame))
    return frame;
  endfunction

  function automatic bench_frame host_frame(int lane, int length);
    bench_frame frame;
    frame = new(lane, PROTO_SSP, 16 * lane, length, 8'h10);
    u_host_transmit.send(frame);
    return frame;
  endfunction

  // Start an access right after an edge, so that the request leaves at the next one
  task automatic align_to_edge();
    @(posedge core_clk);
    #0.1;
  endtask

  // Wait for a cycle count
  task automatic wait_cycle(longint target);
    while (cycle < target)
      align_to_edge();
  endtask

  // Wait with a cycle limit
  `define WAIT_CYCLES(CONDITION, LIMIT, WHAT) \
    begin \
      int waited; \
      waited = 0; \
      while (!(CONDITION) && waited < (LIMIT)) begin \
        cycles(1); \
        waited++; \
      end \
      if (!(CONDITION)) \
        fail($sformatf("timed out after %0d cycles waiting for %s", LIMIT, WHAT)); \
    end

  // Enable write to link_up latencies
  int write_latency[4];
  int rise_latency[4];

  // Time link_up from enable writes
  task automatic calibrate(int lane);
    longint issued;
    align_to_edge();
    issued = cycle;
    reg_write(lane_reg(lane, LANE_CTRL), 32'h0);
    `WAIT_CYCLES(fall_cycle[lane] > issued, 200, $sformatf("lane %0d link_up to fall", lane))
    write_latency[lane] = int'(fall_cycle[lane] - issued);
    lane_expected_down[lane] = 1;
    `LANE_REMOTE(lane, paused = 1)
    cycles(20);
    align_to_edge();
    issued = cycle;
    lane_expected_down[lane] = 0;
    reg_write(lane_reg(lane, LANE_CTRL), 32'h1);
    `WAIT_CYCLES(rise_cycle[lane] > issued, 400, $sformatf("lane %0d link_up to rise", lane))
    rise_latency[lane] = int'(rise_cycle[lane] - issued);
    wait_link(lane, 1, 400);
    `LANE_REMOTE(lane, reset_link_state())
    `LANE_REMOTE(lane, paused = 0)
    note($sformatf("rx_drop: lane %0d link_up falls %0d cycles and rises %0d cycles after the start of the enable write",
                   lane, write_latency[lane], rise_latency[lane]));
  endtask

  // Drop variants: the grant of a word in the middle of a long frame, of a frame's last word with two beats or
  // with one, and of the last word while the host holds m_axis across the drop. The hold starts after the grant
  // of the word before the last (held), or four words before, which fills the landing buffer so that the last
  // word is granted only after the fall (full).
  localparam int VARIANTS = 5;
  localparam int MIDDLE = 0;
  localparam int LAST   = 1;
  localparam int LONE   = 2;
  localparam int HELD   = 3;
  localparam int FULL   = 4;
  localparam int FIRST_OFFSET = -2;
  localparam int LAST_OFFSET  = 8;
  localparam int REFERENCE_LEAD = 3;
  localparam int HOLD_AFTER_FALL = 16;
  localparam int NOT_REACHED = 9999;

  string variant_name[VARIANTS] = '{"middle", "last", "lone", "held", "full"};
  int variant_length[VARIANTS] = '{180, 61, 59, 61, 61};
  int variant_word[VARIANTS] = '{20, 15, 15, 15, 15};
  int variant_hold[VARIANTS] = '{0, 0, 0, 14, 11};

  // Reference to target grant gaps, learned per case
  int grant_gap[4][VARIANTS];

  // Summary totals
  int cases_run = 0;
  int frames_whole = 0;
  int frames_cut = 0;
  int frames_not_taken = 0;

  // Open a connection held by withholding DONE
  task automatic open_connection(int lane);
    bit [31:0] level;
    int credit;
    int unanswered;
    bench_frame frame;
    `LANE_REMOTE(lane, withhold_done = 1)
    frame = remote_frame(lane, 8);
    `WAIT_CYCLES(was_retired(TO_HOST, lane, frame.identity) && taken[lane].size() == 0, 3000,
                 $sformatf("lane %0d's opening frame at m_axis", lane))
    begin
      int waited;
      waited = 0;
      do begin
        cycles(1);
        waited++;
        `LANE_REMOTE_GET(lane, credit, credit_from_initiator)
        `LANE_REMOTE_GET(lane, unanswered, awaiting_ack)
      end while (!(credit == 2 && unanswered == 0) && waited < 400);
    end
    check(credit == 2 && unanswered == 0,
          $sformatf("lane %0d: remote end holds %0d RRDY credits and %0d unanswered frames after the opening frame",
                    lane, credit, unanswered));
    cycles(4);
    lane_read(lane, LANE_RX_LEVEL, level);
    check(level[8:0] == 9'(2 * RESERVATION_WORDS) && reservations[lane] == 2,
          $sformatf("lane %0d: RX_LEVEL %0d with %0d reservations counted at rxb_ and two RRDYs out, expected %0d",
                    lane, level[8:0], reservations[lane], 2 * RESERVATION_WORDS));
  endtask

  // Sort the remote's frames at link down
  task automatic freeze_remote(int lane, output string fate);
    bench_frame kept[$];
    bench_frame frame;
    fate = "";
    `LANE_REMOTE(lane, paused = 1)
    `LANE_REMOTE(lane, outgoing.delete())
    retire_all(TO_REMOTE, lane);
    u_host_transmit.link_down[lane] = 1;
    while (to_host[lane].size() > 0) begin
      frame = to_host[lane].pop_front();
      if (!taken_state[lane].exists(frame.identity)) begin
        retire(TO_HOST, lane, frame.identity);
        frames_not_taken++;
        fate = {fate, $sformatf(" %0d not taken", frame.identity)};
      end else begin
        if (taken_state[lane][frame.identity] == TAKEN_CUT) begin
          frame.may_abort = 1;
          frames_cut++;
          fate = {fate, $sformatf(" %0d cut", frame.identity)};
        end else begin
          frames_whole++;
          fate = {fate, $sformatf(" %0d whole", frame.identity)};
        end
        kept.push_back(frame);
      end
    end
    foreach (kept[i])
      to_host[lane].push_back(kept[i]);
  endtask

  // One drop case
  task automatic drop_case(int lane, int variant, int wanted, output int reached);
    bench_frame frame;
    bit delivered;
    bit [31:0] value;
    int discards;
    int drops;
    int target;
    int reference;
    longint issued;
    longint fall;
    string where;
    string fate;
    string nearby;
    string outcome;
    reached = NOT_REACHED;
    target = variant_word[variant];
    reference = target - REFERENCE_LEAD;
    where = $sformatf("lane %0d %s case %0d", lane, variant_name[variant], cases_run);
    cases_run++;

    // Start from a known connection
    lane_read(lane, LANE_TX_DISCARD, value);
    discards = int'(value[15:0]);
    lane_read(lane, LANE_STEER_DROP, value);
    drops = int'(value[15:0]);
    open_connection(lane);

    // Send the frame, and a host frame that waits behind the connection
    taken_state[lane].delete();
    grant_cycles[lane].delete();
    if (variant_hold[variant] > 0) begin
      hold_lane = lane;
      hold_grants = variant_hold[variant] + 1;
    end
    frame = remote_frame(lane, variant_length[variant]);
    void'(host_frame(lane, 20));

    // Time the enable clear from the reference grant
    `WAIT_CYCLES(grant_cycles[lane].size() > reference, 3000, $sformatf("%s: grant of word %0d", where, reference))
    if (grant_cycles[lane].size() <= reference)
      return;

    // Time a held case from where the last word's grant comes with m_axis free
    if (variant_hold[variant] > 0)
      wait_cycle(grant_cycles[lane][reference] + grant_gap[lane][LAST] + wanted - write_latency[lane]);
    else
      wait_cycle(grant_cycles[lane][reference] + grant_gap[lane][variant] + wanted - write_latency[lane]);
    issued = cycle;
    fork
      reg_write(lane_reg(lane, LANE_CTRL), 32'h0);
    join_none
    `WAIT_CYCLES(fall_cycle[lane] > issued, 200, $sformatf("%s: link_up to fall", where))
    fall = fall_cycle[lane];
    check(fall - issued == write_latency[lane], $sformatf("%s: link_up fell %0d cycles after the write started, %0d before",
                                                          where, fall - issued, write_latency[lane]));
    delivered = was_retired(TO_HOST, lane, frame.identity);
    freeze_remote(lane, fate);
    lane_expected_down[lane] = 1;
    if (delivered)
      fate = $sformatf(" %0d delivered before the drop", frame.identity);
    if (variant_hold[variant] > 0) begin
      wait_cycle(fall + HOLD_AFTER_FALL);
      hold_lane = -1;
      u_host_receive.ready_pattern = READY_ALWAYS;
    end

    // Wait for the buffer to drain
    `WAIT_CYCLES(taken[lane].size() == 0 && to_host[lane].size() == 0 && !axis_open[lane], 1000,
                 $sformatf("%s: the buffer's frames at m_axis after link down", where))

    // Measure the offset and learn the gap
    if (grant_cycles[lane].size() > target) begin
      reached = int'(fall - grant_cycles[lane][target]);
      if (variant_hold[variant] == 0)
        grant_gap[lane][variant] = int'(grant_cycles[lane][target] - grant_cycles[lane][reference]);
    end
    nearby = "";
    for (int i = 0; i < grant_cycles[lane].size(); i++)
      if (fall - grant_cycles[lane][i] >= -8 && fall - grant_cycles[lane][i] <= 12)
        nearby = {nearby, $sformatf(" %0d:%0d", i, fall - grant_cycles[lane][i])};
    if (reached == NOT_REACHED)
      outcome = $sformatf("word %0d never granted", target);
    else if (variant_hold[variant] > 0)
      outcome = $sformatf("fall at %0d from word %0d's grant with m_axis free, held grant at %0d", wanted, target,
                          reached);
    else
      outcome = $sformatf("fall at %0d from word %0d's grant (wanted %0d)", reached, target, wanted);

    // Check host credit and the discard
    `WAIT_CYCLES(u_host_transmit.credit_words[lane] == CREDIT_WORDS, 400,
                 $sformatf("%s: host transmit credit after link down", where))
    lane_read(lane, LANE_TX_LEVEL, value);
    check(value[8:0] == 0, $sformatf("%s: TX_LEVEL %0d after link down", where, value[8:0]));
    lane_read(lane, LANE_TX_DISCARD, value);
    check(int'(value[15:0]) == discards + 1,
          $sformatf("%s: TX_DISCARD went from %0d to %0d for one queued frame", where, discards, value[15:0]));
    lane_read(lane, LANE_STEER_DROP, value);
    check(int'(value[15:0]) == drops, $sformatf("%s: STEER_DROP went from %0d to %0d", where, drops, value[15:0]));

    // Check reservations
    lane_read(lane, LANE_RX_LEVEL, value);
    check(value[8:0] == 0 && reservations[lane] == 0,
          $sformatf("%s: RX_LEVEL %0d and %0d reservations after link down", where, value[8:0], reservations[lane]));

    // Bring the link back
    lane_expected_down[lane] = 0;
    reg_write(lane_reg(lane, LANE_CTRL), 32'h1);
    wait_link(lane, 1, 400);
    `LANE_REMOTE(lane, reset_link_state())
    `LANE_REMOTE(lane, paused = 0)
    u_host_transmit.link_down[lane] = 0;
    lane_read(lane, LANE_RX_LEVEL, value);
    check(value[8:0] == 0, $sformatf("%s: RX_LEVEL %0d after link up", where, value[8:0]));
    check(u_host_transmit.credit_words[lane] == CREDIT_WORDS,
          $sformatf("%s: host holds %0d credit words after link up", where, u_host_transmit.credit_words[lane]));

    note($sformatf("rx_drop: %s: %s, grants near the fall%s, frame%s", where, outcome, nearby, fate));
  endtask

  // Sweep the offsets across one word's grant
  task automatic drop_sweep(int lane, int variant);
    bit covered[int];
    int reached;
    int attempts;
    string missing;
    attempts = 0;
    for (int pass = 0; pass < 3; pass++)
      for (int wanted = FIRST_OFFSET; wanted <= LAST_OFFSET; wanted++)
        if (!covered.exists(wanted)) begin
          drop_case(lane, variant, wanted, reached);
          attempts++;

          // Stop at the first case with an error, since the lane's state after it explains nothing more
          if (error_count > 0) begin
            note($sformatf("rx_drop: stopping after lane %0d %s case %0d, which failed", lane, variant_name[variant],
                           cases_run - 1));
            finish_run();
          end
          if (variant_hold[variant] > 0)
            covered[wanted] = 1;
          else if (reached >= FIRST_OFFSET && reached <= LAST_OFFSET)
            covered[reached] = 1;
        end
    missing = "";
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      if (!covered.exists(offset))
        missing = {missing, $sformatf(" %0d", offset)};
    if (missing != "")
      fail($sformatf("lane %0d %s: offsets%s never reached in %0d cases", lane, variant_name[variant], missing,
                     attempts));
    else
      note($sformatf("rx_drop: lane %0d %s: offsets %0d to %0d reached in %0d cases", lane, variant_name[variant],
                     FIRST_OFFSET, LAST_OFFSET, attempts));
  endtask

  // Clean frames after the drops
  task automatic clean_round(int lane);
    bit [31:0] value;
    int state;
    `LANE_REMOTE(lane, withhold_done = 0)
    void'(remote_frame(lane, 100));
    void'(remote_frame(lane, 37));
    void'(host_frame(lane, 64));
    void'(host_frame(lane, 21));
    `WAIT_CYCLES(to_host[lane].size() == 0 && to_remote[lane].size() == 0 && taken[lane].size() == 0
                 && u_host_transmit.queue[lane].size() == 0 && u_host_transmit.current[lane] == null, 8000,
                 $sformatf("lane %0d: clean frames after the drops", lane))
    `WAIT_CYCLES(u_host_transmit.credit_words[lane] == CREDIT_WORDS, 400,
                 $sformatf("lane %0d: host transmit credit after the clean frames", lane))
    begin
      int waited;
      waited = 0;
      do begin
        cycles(1);
        waited++;
        `LANE_REMOTE_GET(lane, state, link_state)
      end while (state != 0 && waited < 2000);
    end
    cycles(20);
    lane_read(lane, LANE_RX_LEVEL, value);
    check(value[8:0] == 0 && reservations[lane] == 0,
          $sformatf("lane %0d: RX_LEVEL %0d and %0d reservations after the last connection closed", lane, value[8:0],
                    reservations[lane]));
    lane_read(lane, LANE_TX_LEVEL, value);
    check(value[8:0] == 0, $sformatf("lane %0d: TX_LEVEL %0d after the clean frames", lane, value[8:0]));
    note($sformatf("rx_drop: lane %0d: clean frames both ways after the drops, credit and reservations home", lane));
  endtask

  // Each lane in turn, the others down
  task automatic run_rx_drop();
    note("rx_drop: offsets count core_clk cycles from a word's grant to the first cycle with link_up 0");
    note("rx_drop: grants near the fall are listed as word:offset, and frames as whole, cut or not taken at the fall");
    for (int l = 0; l < 4; l++)
      for (int v = 0; v < VARIANTS; v++)
        grant_gap[l][v] = 8 * REFERENCE_LEAD;
    for (int l = 0; l < 4; l++)
      if (lanes_run[l]) begin
        note($sformatf("rx_drop: lane %0d up, the other three down", l));
        lane_setup(l);
        calibrate(l);
        for (int v = 0; v < VARIANTS; v++)
          drop_sweep(l, v);
        clean_round(l);

        // Leave the lane down for the next lane's turn
        reg_write(lane_reg(l, LANE_CTRL), 32'h0);
        `WAIT_CYCLES(link_probe[l] !== 1'b1, 200, $sformatf("lane %0d link_up to fall", l))
        `LANE_REMOTE(l, paused = 1)
        `LANE_REMOTE(l, link_ready = 0)
        u_host_transmit.link_down[l] = 1;
        cycles(40);
        lane_expected_down[l] = 1;
      end
  endtask

  // Link-layer runs
  `include "link_timers.svh"
  `include "link_order.svh"
  `include "link_start.svh"
  `include "link_break.svh"

  // Verdict
  task automatic finish_run();
    $display("bench: %0d drop cases, frames at the drop: %0d whole, %0d cut, %0d not taken", cases_run, frames_whole,
             frames_cut, frames_not_taken);
    $display("bench: %0d frames to the host and %0d to the remote ends checked, %0d m_axis frames against rxb_",
             frames_checked_to_host, frames_checked_to_remote,
             axis_frames[0] + axis_frames[1] + axis_frames[2] + axis_frames[3]);
    $display("bench: %0d checks, %0d errors", check_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns))
      ;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // Clocks, resets and the hold-off after core reset
  task automatic start_run();
    core_period = period_ns;
    u_core_clock.period_ns = core_period;
    u_core_clock.start_ns = 0.2;
    u_tx_clock.period_ns = 2.0 * period_ns + 0.001;
    u_tx_clock.start_ns = 0.37;
    u_rx_clock0.period_ns = 1.6675;
    u_rx_clock0.start_ns = 0.11;
    u_rx_clock1.period_ns = 1.6668;
    u_rx_clock1.start_ns = 0.53;
    u_rx_clock2.period_ns = 1.6681;
    u_rx_clock2.start_ns = 0.91;
    u_rx_clock3.period_ns = 1.6672;
    u_rx_clock3.start_ns = 1.29;
    #20;
    tx_rst_n = 1'b1;
    rx_rst_n0 = 1'b1;
    rx_rst_n1 = 1'b1;
    rx_rst_n2 = 1'b1;
    rx_rst_n3 = 1'b1;
    #3.1;
    core_rst_n = 1'b1;
    u_register.slow_until = $realtime + 280.0 * core_period;
    u_host_receive.in_reset = 0;
    u_host_transmit.in_reset = 0;
    u_register.in_reset = 0;
    cycles(2);
    begin
      bit [31:0] identity;
      reg_read(REG_ID, identity);
      check(identity == 32'h53504C01, $sformatf("ID register reads %08h", identity));
    end
  endtask

  // Run selection
  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("lanes=%h", lanes_run))
      ;
    void'($urandom(seed));
    self_check();
    u_remote0.lane = 0;
    u_remote1.lane = 1;
    u_remote2.lane = 2;
    u_remote3.lane = 3;
    $display("bench: run %s, core_clk %0.3f ns, seed %0d, lanes %b", test_name, period_ns, seed, lanes_run);
    start_run();
    lane_expected_down = 4'hF;
    if (test_name == "rx_drop")
      run_rx_drop();
    else if (test_name == "link_timers")
      run_link_timers();
    else if (test_name == "link_order")
      run_link_order();
    else if (test_name == "link_start")
      run_link_start();
    else if (test_name == "link_break")
      run_link_break();
    else
      fail($sformatf("unknown run %s", test_name));
    finish_run();
  end

endmodule
