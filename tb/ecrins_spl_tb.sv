// Quad testbench

`timescale 1ns / 1ps

module ecrins_spl_tb;
  import bench_pkg::*;

  // Register map
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_IRQ_STATUS   = 12'h004;
  localparam bit [11:0] REG_IRQ_ENABLE   = 12'h008;
  localparam bit [11:0] REG_TIMEOUT      = 12'h00C;
  localparam bit [11:0] REG_IDLE_CLOSE   = 12'h010;
  localparam bit [11:0] REG_TRK_STAGE_LO = 12'h020;
  localparam bit [11:0] REG_TRK_STAGE_HI = 12'h024;
  localparam bit [11:0] REG_TRK_CMD      = 12'h028;
  localparam bit [11:0] REG_TRK_GEN      = 12'h02C;
  localparam bit [11:0] REG_TRK_GEN_HI   = 12'h030;
  localparam bit [11:0] LANE_CTRL        = 12'h00;
  localparam bit [11:0] LANE_SAS_LO      = 12'h04;
  localparam bit [11:0] LANE_SAS_HI      = 12'h08;
  localparam bit [11:0] LANE_STATUS      = 12'h0C;
  localparam bit [11:0] LANE_FAIL        = 12'h10;
  localparam bit [11:0] LANE_FRAME_RX    = 12'h14;
  localparam bit [11:0] LANE_FRAME_TX    = 12'h18;
  localparam bit [11:0] LANE_CRC_ERR     = 12'h1C;
  localparam bit [11:0] LANE_OPEN_REJECT = 12'h20;
  localparam bit [11:0] LANE_ABORT       = 12'h24;
  localparam bit [11:0] LANE_HOLD_TX     = 12'h28;
  localparam bit [11:0] LANE_INVALID     = 12'h2C;
  localparam bit [11:0] LANE_STEER_DROP  = 12'h30;
  localparam bit [11:0] LANE_TX_DISCARD  = 12'h34;
  localparam bit [11:0] LANE_TX_LEVEL    = 12'h38;
  localparam bit [11:0] LANE_RX_LEVEL    = 12'h3C;

  // Tracker operations
  localparam int TRK_READ_ADDRESS  = 0;
  localparam int TRK_WRITE_ADDRESS = 1;
  localparam int TRK_READ_STATE    = 2;
  localparam int TRK_WRITE_STATE   = 3;

  // Remote personalities
  localparam int SAS_EXPANDER = 0;
  localparam int SATA_DRIVE   = 1;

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

  // Assert every reset with an edge before the first clock edge, so the reset synchronizers clear at once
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
  ecrins_spl dut (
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

  // Remote ends
  bench_remote u_remote0 (.rx_clock(rx_clk0), .tx_clock(tx_clk), .phy_rx_data(phy_rx0_data), .phy_rx_k(phy_rx0_k),
                          .phy_rx_valid(phy_rx0_valid), .phy_rx_ready(phy_rx0_ready), .phy_tx_data(phy_tx0_data),
                          .phy_tx_k(phy_tx0_k), .phy_tx_valid(phy_tx0_valid));
  bench_remote u_remote1 (.rx_clock(rx_clk1), .tx_clock(tx_clk), .phy_rx_data(phy_rx1_data), .phy_rx_k(phy_rx1_k),
                          .phy_rx_valid(phy_rx1_valid), .phy_rx_ready(phy_rx1_ready), .phy_tx_data(phy_tx1_data),
                          .phy_tx_k(phy_tx1_k), .phy_tx_valid(phy_tx1_valid));
  bench_remote u_remote2 (.rx_clock(rx_clk2), .tx_clock(tx_clk), .phy_rx_data(phy_rx2_data), .phy_rx_k(phy_rx2_k),
                          .phy_rx_valid(phy_rx2_valid), .phy_rx_ready(phy_rx2_ready), .phy_tx_data(phy_tx2_data),
                          .phy_tx_k(phy_tx2_k), .phy_tx_valid(phy_tx2_valid));
  bench_remote u_remote3 (.rx_clock(rx_clk3), .tx_clock(tx_clk), .phy_rx_data(phy_rx3_data), .phy_rx_k(phy_rx3_k),
                          .phy_rx_valid(phy_rx3_valid), .phy_rx_ready(phy_rx3_ready), .phy_tx_data(phy_tx3_data),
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
  `define REMOTE(L, STATEMENT) \
    case (L) \
      0: u_remote0.STATEMENT; \
      1: u_remote1.STATEMENT; \
      2: u_remote2.STATEMENT; \
      default: u_remote3.STATEMENT; \
    endcase

  `define REMOTE_GET(L, TARGET, FIELD) \
    case (L) \
      0: TARGET = u_remote0.FIELD; \
      1: TARGET = u_remote1.FIELD; \
      2: TARGET = u_remote2.FIELD; \
      default: TARGET = u_remote3.FIELD; \
    endcase

  // Lanes the bench has taken down
  bit [3:0] lane_expected_down = 4'h0;

  // Run settings
  string test_name = "workload";
  real period_ns = 0.833;
  int seed = 1;
  int trace_lane = -1;
  realtime watchdog_ns = 400000.0;
  realtime core_period;
  realtime tx_period;

  // Lane addresses and devices
  function automatic bit [63:0] lane_address(int lane);
    return 64'h5006_05B0_0000_0100 + 64'(lane);
  endfunction

  function automatic bit [63:0] device_sas_address(int device);
    return 64'h5000_C500_1234_0000 + 64'(device) * 64'h0000_0001_0000_0011;
  endfunction

  // Wait for core clock edges
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Register helpers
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

  // Write a whole tracker entry through the staging register
  task automatic tracker_write(int device, bit [63:0] address, int protocol, int rate, bit valid);
    reg_write(REG_TRK_STAGE_LO, address[31:0]);
    reg_write(REG_TRK_STAGE_HI, address[63:32]);
    reg_write(REG_TRK_CMD, {22'h0, 2'(TRK_WRITE_ADDRESS), 8'(device)});
    reg_write(REG_TRK_STAGE_LO, {27'h0, 2'(rate), 2'(protocol), valid});
    reg_write(REG_TRK_STAGE_HI, 32'h0);
    reg_write(REG_TRK_CMD, {22'h0, 2'(TRK_WRITE_STATE), 8'(device)});
  endtask

  task automatic tracker_read(int device, int operation, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    reg_write(REG_TRK_CMD, {22'h0, 2'(operation), 8'(device)});
    reg_read(REG_TRK_STAGE_LO, low);
    reg_read(REG_TRK_STAGE_HI, high);
    value = {high, low};
  endtask

  // Add a device at the tracker and behind a lane's expander
  task automatic add_device(int lane, int device, int protocol, int rate);
    tracker_write(device, device_sas_address(device), protocol, rate, 1);
    `REMOTE(lane, device_present[device] = 1)
    `REMOTE(lane, device_address[device] = device_sas_address(device))
    `REMOTE(lane, device_protocol[device] = protocol)
    `REMOTE(lane, device_rate[device] = rate)
  endtask

  // Bring a lane up with its remote end
  task automatic lane_setup(int lane, int personality, int rate);
    bit sata;
    sata = (personality == SATA_DRIVE);
    `REMOTE(lane, personality = personality)
    `REMOTE(lane, rate = rate)
    `REMOTE(lane, initiator_address = lane_address(lane))
    `REMOTE(lane, link_ready = 1)
    lane_expected_down[lane] = 0;
    reg_write(lane_reg(lane, LANE_CTRL), {28'h0, 2'(rate), sata, 1'b0});
    reg_write(lane_reg(lane, LANE_SAS_LO), lane_address(lane)[31:0]);
    reg_write(lane_reg(lane, LANE_SAS_HI), lane_address(lane)[63:32]);
    reg_write(lane_reg(lane, LANE_CTRL), {28'h0, 2'(rate), sata, 1'b1});
    begin
      bit [31:0] value;
      lane_read(lane, LANE_CTRL, value);
      check(value[3:0] == {2'(rate), sata, 1'b1}, $sformatf("lane %0d: LANE_CTRL reads %08h", lane, value));
      lane_read(lane, LANE_SAS_HI, value);
      check(value == lane_address(lane)[63:32], $sformatf("lane %0d: LANE_SAS_HI reads %08h", lane, value));
    end
  endtask

  // Wait until every listed lane reports link up
  task automatic wait_link(bit [3:0] lanes, bit up, int limit);
    bit [31:0] status;
    bit [3:0] seen_state;
    int waited;
    waited = 0;
    seen_state = 0;
    while (seen_state != lanes && waited < limit) begin
      for (int l = 0; l < 4; l++)
        if (lanes[l]) begin
          lane_read(l, LANE_STATUS, status);
          seen_state[l] = (status[0] == up);
        end
      waited += 20;
      cycles(10);
    end
    if (seen_state != lanes)
      fail($sformatf("lanes %b did not report link %s (seen %b)", lanes, up ? "up" : "down", seen_state));
  endtask

  // Host frames
  function automatic bench_frame host_frame(int lane, int protocol, int device, int length, bit close);
    bench_frame frame;
    frame = new(lane, protocol, device, length, 8'h10 + 8'(protocol));
    frame.close = close;
    u_host_transmit.send(frame);
    return frame;
  endfunction

  function automatic bench_frame remote_frame(int lane, int device, int length, int kind_byte);
    bench_frame frame;
    frame = new(lane, PROTO_SSP, device, length, kind_byte);
    `REMOTE(lane, outgoing.push_back(frame))
    return frame;
  endfunction

  // Expected failure: the frame never reaches the remote end, and the lane records it
  task automatic expect_failure(int lane, int device, int reason, int count);
    bit [31:0] value;
    lane_read(lane, LANE_FAIL, value);
    check(value[7:0] == 8'(device) && value[15:8] == 8'(reason) && value[31:16] == 16'(count),
          $sformatf("lane %0d: LANE_FAIL %08h, expected device %0d reason %02h count %0d", lane, value, device,
                    reason, count));
  endtask

  // Counter check
  task automatic expect_counter(int lane, bit [11:0] offset, int low, int high, string name);
    bit [31:0] value;
    lane_read(lane, offset, value);
    check(int'(value[15:0]) >= low && int'(value[15:0]) <= high,
          $sformatf("lane %0d: %s counter %0d, expected %0d to %0d", lane, name, value[15:0], low, high));
  endtask

  // Remaining scoreboard work
  function automatic int pending_frames();
    int total;
    total = 0;
    for (int l = 0; l < 4; l++) begin
      total += to_host[l].size() + to_remote[l].size() + u_host_transmit.queue[l].size();
      if (u_host_transmit.current[l] != null)
        total++;
    end
    total += u_remote0.outgoing.size() + u_remote1.outgoing.size() + u_remote2.outgoing.size()
             + u_remote3.outgoing.size();
    return total;
  endfunction

  task automatic wait_drain(int limit, string what);
    int waited;
    waited = 0;
    while (pending_frames() > 0 && waited < limit) begin
      cycles(50);
      waited += 50;
    end
    if (pending_frames() > 0) begin
      fail($sformatf("%s: %0d frames still pending after %0d cycles", what, pending_frames(), limit));
      for (int l = 0; l < 4; l++) begin
        int waiting;
        `REMOTE_GET(l, waiting, outgoing.size())
        $display("  lane %0d: %0d to host, %0d to remote, %0d in the host queue, %0d credit words, beat %0d of a frame, %0d at the remote end",
                 l, to_host[l].size(), to_remote[l].size(), u_host_transmit.queue[l].size(),
                 u_host_transmit.credit_words[l], (u_host_transmit.current[l] == null) ? -1 : u_host_transmit.beat_index[l],
                 waiting);
      end
    end else begin
      note($sformatf("%s: every frame checked", what));
    end
  endtask

  // Every lane's credit returned and its transmit level empty
  task automatic check_credit_home(bit [3:0] lanes);
    bit [31:0] level;
    cycles(400);
    for (int l = 0; l < 4; l++)
      if (lanes[l]) begin
        check(u_host_transmit.credit_words[l] == 256,
              $sformatf("lane %0d: host holds %0d credit words after the traffic, expected 256", l,
                        u_host_transmit.credit_words[l]));
        lane_read(l, LANE_TX_LEVEL, level);
        check(level[8:0] == 0, $sformatf("lane %0d: TX_LEVEL %0d after the traffic", l, level[8:0]));
      end
  endtask

  // Lane counters and levels against what the bench saw; exact only for runs without failures
  task automatic audit_lanes(bit [3:0] lanes, bit exact);
    bit [31:0] value;
    int sent;
    int received;
    int rejects;
    int holds;
    for (int l = 0; l < 4; l++)
      if (lanes[l]) begin
        `REMOTE_GET(l, sent, frames_sent)
        `REMOTE_GET(l, received, frames_received)
        `REMOTE_GET(l, rejects, opens_rejected)
        `REMOTE_GET(l, holds, design_holds)
        lane_read(l, LANE_RX_LEVEL, value);
        check(value[8:0] == 0, $sformatf("lane %0d: RX_LEVEL %0d after the traffic", l, value[8:0]));
        lane_read(l, LANE_STATUS, value);
        check(value[0] == 1 && (value[7:4] == 4'd1 || value[7:4] == 4'd7),
              $sformatf("lane %0d: LANE_STATUS %08h after the traffic, expected link up and idle", l, value));
        if (exact) begin
          expect_counter(l, LANE_FRAME_TX, received % 65536, received % 65536, "FRAME_TX");
          expect_counter(l, LANE_FRAME_RX, sent % 65536, sent % 65536, "FRAME_RX");
          expect_counter(l, LANE_OPEN_REJECT, rejects, rejects, "OPEN_REJECT");
          expect_counter(l, LANE_HOLD_TX, holds, holds, "HOLD_TX");
          expect_counter(l, LANE_CRC_ERR, 0, 0, "CRC_ERR");
          expect_counter(l, LANE_ABORT, 0, 0, "ABORT");
          expect_counter(l, LANE_INVALID, 0, 0, "INVALID");
          expect_counter(l, LANE_STEER_DROP, 0, 0, "STEER_DROP");
          expect_counter(l, LANE_TX_DISCARD, 0, 0, "TX_DISCARD");
          lane_read(l, LANE_FAIL, value);
          check(value == 0, $sformatf("lane %0d: LANE_FAIL %08h in a run without failures", l, value));
        end
      end
    if (exact) begin
      reg_read(REG_IRQ_STATUS, value);
      check(value[15:4] == 0, $sformatf("IRQ_STATUS %08h in a run without failures or bad frames", value));
    end
  endtask

  // Register values after core reset, an unmapped address and read-back
  task automatic check_register_defaults();
    bit [31:0] value;
    bit [11:0] addresses[$];
    bit [31:0] defaults[$];
    addresses = '{REG_ID, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_TIMEOUT, REG_IDLE_CLOSE, REG_TRK_STAGE_LO, REG_TRK_STAGE_HI,
                  REG_TRK_CMD};
    defaults = '{32'h53504C01, 32'h0, 32'h0, 32'h00001000, 32'h00000100, 32'h0, 32'h0, 32'h0};
    foreach (addresses[i]) begin
      reg_read(addresses[i], value);
      check(value == defaults[i], $sformatf("register %03h reads %08h after reset, expected %08h", addresses[i], value,
                                            defaults[i]));
    end
    // A lane down at reset may count the fall of its preset link-state chain once
    reg_read(REG_TRK_GEN, value);
    check(value[15:0] <= 1 && value[31:16] <= 1, $sformatf("TRK_GEN reads %08h after reset", value));
    reg_read(REG_TRK_GEN_HI, value);
    check(value[15:0] <= 1 && value[31:16] <= 1, $sformatf("TRK_GEN_HI reads %08h after reset", value));
    for (int l = 0; l < 4; l++)
      for (int offset = 0; offset < 64; offset += 4) begin
        reg_read(lane_reg(l, 12'(offset)), value);
        check(value == 0, $sformatf("lane %0d register %02h reads %08h after reset", l, offset, value));
      end
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    reg_read(12'hFFC, value);
    check(value == 0, $sformatf("unmapped register reads %08h", value));
    reg_write(REG_TRK_CMD, 32'h0000_02FE);
    reg_read(REG_TRK_CMD, value);
    check(value == 32'h0000_02FE, $sformatf("TRK_CMD reads %08h after a write of 000002FE", value));
    reg_write(REG_IDLE_CLOSE, 32'h0000_5A5A);
    reg_read(REG_IDLE_CLOSE, value);
    check(value[15:0] == 16'h5A5A, $sformatf("IDLE_CLOSE reads %08h after a write of 00005A5A", value));
    reg_write(REG_IDLE_CLOSE, 32'h0000_0100);
  endtask

  // Start of every run: clocks, resets and the hold-off after core reset
  task automatic start_run();
    core_period = period_ns;
    tx_period = 2.0 * period_ns + 0.001;
    u_core_clock.period_ns = core_period;
    u_core_clock.start_ns = 0.2;
    u_tx_clock.period_ns = tx_period;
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
    fork
      begin
        bit [31:0] identity;
        reg_read(REG_ID, identity);
        check(identity == 32'h53504C01, $sformatf("ID register reads %08h", identity));
      end
    join_none
    #3.1;
    core_rst_n = 1'b1;
    release_hold_off();
    cycles(2);
    while (u_register.busy)
      cycles(1);
  endtask

  // Models stop at core reset; afterwards the register port may take up to the tracker clear to answer
  task automatic release_hold_off();
    u_register.slow_until = $realtime + 280.0 * core_period;
    u_host_receive.in_reset = 0;
    u_host_transmit.in_reset = 0;
    u_register.in_reset = 0;
  endtask

  // Nothing moves on the host and register ports during core reset, once the reset has acted
  int reset_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges > 4) begin
      if (s_axis_tready === 1'b1)
        fail("s_axis_tready during core reset");
      if (m_axis_tvalid === 1'b1)
        fail("m_axis_tvalid during core reset");
      if (s_axis_credit !== 4'h0)
        fail("s_axis_credit during core reset");
      if (reg_ack === 1'b1)
        fail("reg_ack during core reset");
      if (reg_irq === 1'b1)
        fail("reg_irq during core reset");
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

  // Known values on every control output once the core is out of reset
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (^{m_axis_tvalid, s_axis_tready, s_axis_credit, reg_ack, reg_irq} === 1'bx)
        fail("unknown control output on the host or register ports");
      if (m_axis_tvalid === 1'b1 && ^{m_axis_tlast, m_axis_tid, m_axis_tuser, m_axis_tkeep} === 1'bx)
        fail("unknown m_axis sideband with tvalid");
    end
  end

  // Port timing of link_up and credit, in core_clk cycles between acknowledges, beats and pulses
  localparam int LINK_CHANGE_READ   = 7;
  localparam int DROP_CREDIT_CYCLES = 3;
  localparam int SENT_CREDIT_CYCLES = 10;

  // Wait for an edge at a chosen parity from a reference edge
  task automatic align_edge(longint reference, int parity);
    do begin
      @(posedge core_clk);
      #0.1;
    end while ((u_host_transmit.edge_count - reference) % 2 != parity);
  endtask

  // Read LANE_STATUS until a read is late enough to show the change, checking every read
  task automatic time_link_change(int lane, bit up, longint written);
    bit [31:0] status;
    longint after;
    string change;
    change = "cleared";
    if (up)
      change = "set";
    do begin
      lane_read(lane, LANE_STATUS, status);
      after = u_register.ack_edge - written;
      note($sformatf("TIMING lane %0d link_up %0d read %0d cycles after the enable write", lane, status[0], after));
      check(status[0] == ((after >= LINK_CHANGE_READ) ? up : !up),
            $sformatf("lane %0d: LANE_STATUS link_up %0d in a read acknowledged %0d cycles after enable was %s", lane,
                      status[0], after, change));
    end while (after < LINK_CHANGE_READ);
  endtask

  task automatic wait_credit(int lane, int count);
    int waited;
    waited = 0;
    while (u_host_transmit.credit_edges[lane].size() < count && waited < 2000) begin
      cycles(10);
      waited += 10;
    end
    if (u_host_transmit.credit_edges[lane].size() < count)
      fail($sformatf("lane %0d: %0d credit pulses of %0d expected", lane, u_host_transmit.credit_edges[lane].size(),
                     count));
  endtask

  task automatic clear_timing(int lane);
    u_host_transmit.word_edges[lane].delete();
    u_host_transmit.last_beat_edges[lane].delete();
    u_host_transmit.credit_edges[lane].delete();
  endtask

  // Toggle a lane's enable three times; time link_up, a dropped frame's credit and a sent word's credit
  task automatic lane_timing(int lane, int protocol, int device);
    bit [31:0] control;
    longint written;
    longint latency;
    longint phase;
    lane_read(lane, LANE_CTRL, control);
    u_host_transmit.timing[lane] = 1;
    for (int round = 0; round < 3; round++) begin
      wait_drain(20000, $sformatf("lane %0d before timing round %0d", lane, round));

      // Clear enable: link_up falls, and a frame sent now is dropped with its credit returned
      reg_write(lane_reg(lane, LANE_CTRL), {control[31:1], 1'b0});
      written = u_register.ack_edge;
      lane_lost(lane);
      cycles((round + 2) % 4);
      time_link_change(lane, 0, written);
      clear_timing(lane);
      void'(host_frame(lane, protocol, device, 6, 0));
      wait_credit(lane, 2);
      foreach (u_host_transmit.credit_edges[lane][i]) begin
        latency = u_host_transmit.credit_edges[lane][i] - u_host_transmit.word_edges[lane][i];
        note($sformatf("TIMING lane %0d round %0d dropped word %0d credit latency %0d", lane, round, i, latency));
        check(latency == DROP_CREDIT_CYCLES,
              $sformatf("lane %0d: credit pulse %0d cycles after a dropped word, expected %0d", lane, latency,
                        DROP_CREDIT_CYCLES));
      end

      // Set enable after a varied wait: link_up rises, then time one sent word's credit
      cycles(3 + round);
      reg_write(lane_reg(lane, LANE_CTRL), {control[31:1], 1'b1});
      written = u_register.ack_edge;
      cycles((round + 2) % 4);
      time_link_change(lane, 1, written);
      lane_back(lane);
      clear_timing(lane);
      align_edge(written, round % 2);
      void'(host_frame(lane, protocol, device, 2, 0));
      wait_credit(lane, 1);
      latency = u_host_transmit.credit_edges[lane][0] - u_host_transmit.last_beat_edges[lane][0];
      phase = (u_host_transmit.last_beat_edges[lane][0] - written) % 2;
      note($sformatf("TIMING lane %0d round %0d sent word credit latency %0d phase %0d", lane, round, latency, phase));
      check(latency == SENT_CREDIT_CYCLES + phase,
            $sformatf("lane %0d: credit pulse %0d cycles after the last beat of a one-word frame, %0d cycles after enable",
                      lane, latency, u_host_transmit.last_beat_edges[lane][0] - written));
    end
    u_host_transmit.timing[lane] = 0;
    clear_timing(lane);
  endtask

  // Include the runs
  `include "bench_runs.svh"

  // Link drops against host beats, and the outcomes of one drop
  localparam int DROP_TAKEN     = 0;
  localparam int DROP_DISCARDED = 1;
  localparam int DROP_STEERED   = 2;

  // Send a frame and hold the stream after the beat that starts one word, so that this beat travels alone
  task automatic send_held(int lane, int length, int word, int gap);
    int waited;
    void'(host_frame(lane, PROTO_SSP, 16 * lane, length, 0));
    waited = 0;
    while (!(u_host_transmit.current[lane] != null && u_host_transmit.beat_index[lane] == 2 * word)
           && waited < 100) begin
      cycles(1);
      #0.1;
      waited++;
    end
    u_host_transmit.valid_percent = 0;
    while (u_host_transmit.current[lane] != null && u_host_transmit.beat_index[lane] == 2 * word && waited < 200) begin
      cycles(1);
      #0.1;
      waited++;
    end
    cycles(gap);
    u_host_transmit.valid_percent = 100;
  endtask

  // Take the only live link down by clearing its enable near one word-start beat of a frame, then bring it back.
  // The link falls a fixed number of cycles after the acknowledge of the enable clear, so shifting the write
  // against the frame moves the fall across the beat one cycle at a time. The offset is the acknowledge edge
  // less the beat's handshake edge, in core_clk cycles.
  task automatic drop_case(int lane, int length, int word, int shift, string point, inout int discards,
                           inout int drops, output int offset, output int outcome);
    bit [31:0] value;
    longint written;
    int discard_rise;
    int drop_rise;
    int spent;
    int waited;
    string where;
    clear_timing(lane);
    u_host_transmit.timing[lane] = 1;
    spent = u_host_transmit.words_spent[lane];
    lane_lost(lane);

    // Start the write and the frame from one edge, delaying one of them. The stream is held after the beat, so
    // that the buffers can go idle right behind it.
    @(posedge core_clk);
    #0.1;
    fork
      begin
        if (shift > 0) begin
          cycles(shift);
          #0.1;
        end
        reg_write(lane_reg(lane, LANE_CTRL), 32'h0);
        written = u_register.ack_edge;
      end
      begin
        if (shift < 0) begin
          cycles(-shift);
          #0.1;
        end
        send_held(lane, length, word, 8);
      end
    join
    waited = 0;
    while ((u_host_transmit.queue[lane].size() > 0 || u_host_transmit.current[lane] != null) && waited < 200) begin
      cycles(1);
      waited++;
    end
    offset = (u_host_transmit.word_edges[lane].size() > word) ?
             int'(written - u_host_transmit.word_edges[lane][word]) : 9999;
    where = $sformatf("lane %0d, drop at the %s, offset %0d", lane, point, offset);
    check(u_host_transmit.current[lane] == null && u_host_transmit.word_edges[lane].size() > word,
          $sformatf("%s: the frame's beats were not all taken", where));

    // Wait for the credit, then read the counters, which leaves time for a repeated pulse to show
    spent = u_host_transmit.words_spent[lane] - spent;
    waited = 0;
    while (u_host_transmit.credit_words[lane] < 256 && waited < 200) begin
      cycles(1);
      waited++;
    end
    lane_read(lane, LANE_TX_DISCARD, value);
    discard_rise = int'(value[15:0]) - discards;
    discards = int'(value[15:0]);
    lane_read(lane, LANE_STEER_DROP, value);
    drop_rise = int'(value[15:0]) - drops;
    drops = int'(value[15:0]);

    // Check that the frame counts once, as a buffer discard or a steering drop, or not at all when the lane took it
    check(discard_rise >= 0 && drop_rise >= 0 && discard_rise + drop_rise <= 1,
          $sformatf("%s: TX_DISCARD rose by %0d and STEER_DROP by %0d for one frame", where, discard_rise, drop_rise));
    outcome = (discard_rise > 0) ? DROP_DISCARDED : (drop_rise > 0) ? DROP_STEERED : DROP_TAKEN;

    // Check that every word spent came back once
    for (int l = 0; l < 4; l++) begin
      check(u_host_transmit.credit_words[l] == 256,
            $sformatf("%s: host holds %0d credit words of lane %0d after a frame that spent %0d, expected 256",
                      where, u_host_transmit.credit_words[l], l, spent));
      // Resynchronize the host after a miscount, so that each case reports only its own
      u_host_transmit.credit_words[l] = 256;
    end

    // Bring the link back
    reg_write(lane_reg(lane, LANE_CTRL), 32'h1);
    cycles(6);
    lane_back(lane);
    u_host_transmit.timing[lane] = 0;
    clear_timing(lane);
  endtask

  // Sweep the drop across one beat on the only live lane; the fall must be seen on both sides of the beat
  task automatic drop_sweep(int lane, int length, int word, int first, int last, string point);
    int discards;
    int drops;
    int offset;
    int outcome;
    int counts[3];
    string pattern;
    bit [31:0] value;
    lane_read(lane, LANE_TX_DISCARD, value);
    discards = int'(value[15:0]);
    lane_read(lane, LANE_STEER_DROP, value);
    drops = int'(value[15:0]);
    counts = '{0, 0, 0};
    pattern = "";
    for (int shift = first; shift <= last; shift++) begin
      drop_case(lane, length, word, shift, point, discards, drops, offset, outcome);
      counts[outcome]++;
      pattern = {pattern, $sformatf(" %0d%s", offset,
                                    (outcome == DROP_DISCARDED) ? "D" : (outcome == DROP_STEERED) ? "S" : "T")};
    end
    note($sformatf("link_drop: lane %0d at the %s:%s", lane, point, pattern));
    check(counts[DROP_DISCARDED] >= 2 && counts[DROP_STEERED] >= 2,
          $sformatf("lane %0d: %0d buffer discards and %0d steering drops at the %s, too few to span the fall", lane,
                    counts[DROP_DISCARDED], counts[DROP_STEERED], point));
  endtask

  // The last live link falls around a descriptor and around a payload beat, on each lane in turn
  task automatic run_link_drop();
    for (int l = 0; l < 4; l++)
      `REMOTE(l, remote_opens = 0)
    note("link_drop: offsets count core_clk cycles from a beat to the enable clear's acknowledge");
    note("link_drop: D discarded by the transmit buffer, S dropped by the steering, T taken by the lane");
    for (int l = 0; l < 4; l++) begin
      note($sformatf("link_drop: lane %0d up, the other three down and empty", l));
      lane_setup(l, SAS_EXPANDER, 0);
      add_device(l, 16 * l, PROTO_SSP, 0);
      lane_back(l);

      // Shift the write from well ahead of the descriptor to a few cycles past the swept beat
      drop_sweep(l, 2, 0, -10, 0, "descriptor");
      drop_sweep(l, 6, 1, -8, 2, "payload beat");

      // Leave the lane down for the next lane's turn
      reg_write(lane_reg(l, LANE_CTRL), 32'h0);
      lane_lost(l);
      wait_link(4'(1 << l), 0, 400);
    end

    note("link_drop: every lane up, one clean frame each");
    for (int l = 0; l < 4; l++) begin
      reg_write(lane_reg(l, LANE_CTRL), 32'h1);
      lane_back(l);
    end
    for (int l = 0; l < 4; l++)
      void'(host_frame(l, PROTO_SSP, 16 * l, 20, 0));
    wait_drain(4000, "frames after the link drops");
    check_credit_home(4'hF);
  endtask

  // Verdict
  task automatic finish_run();
    $display("bench: %0d frames to the host and %0d to the remote ends checked, %0d aborted, %0d lost as allowed",
             frames_checked_to_host, frames_checked_to_remote, frames_aborted, frames_lost);
    $display("bench: junk dwords after CONT checked on lanes 0 to 3: %0d %0d %0d %0d", u_remote0.junk_checked,
             u_remote1.junk_checked, u_remote2.junk_checked, u_remote3.junk_checked);
    $display("bench: %0d checks, %0d errors", check_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // Each run in an initial block of its own, so that no single process holds every run
  bit run_started = 0;
  bit run_done = 0;

  `define RUN_BLOCK(NAME, TASK) \
    initial begin \
      wait (run_started); \
      if (test_name == NAME) begin \
        TASK(); \
        run_done = 1; \
      end \
    end

  `RUN_BLOCK("workload", run_workload)
  `RUN_BLOCK("sata_hold", run_sata_hold)
  `RUN_BLOCK("stp", run_stp)
  `RUN_BLOCK("smp", run_smp)
  `RUN_BLOCK("errors", run_errors)
  `RUN_BLOCK("link_updown", run_link_updown)
  `RUN_BLOCK("resets", run_resets)
  `RUN_BLOCK("stall", run_stall)
  `RUN_BLOCK("quarter_rate", run_quarter_rate)
  `RUN_BLOCK("reg_race", run_reg_race)
  `RUN_BLOCK("spread", run_spread)
  `RUN_BLOCK("link_drop", run_link_drop)

  initial begin
    wait (run_started);
    if (!(test_name inside {"workload", "sata_hold", "stp", "smp", "errors", "link_updown", "resets", "stall",
                             "quarter_rate", "reg_race", "spread", "link_drop"})) begin
      fail($sformatf("unknown run %s", test_name));
      run_done = 1;
    end
  end

  // Run selection
  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    self_check();
    u_remote0.lane = 0;
    u_remote1.lane = 1;
    u_remote2.lane = 2;
    u_remote3.lane = 3;
    if ($value$plusargs("trace=%d", trace_lane)) begin
      `REMOTE(trace_lane, trace = 1)
      u_host_transmit.trace_lane = trace_lane;
    end
    $display("bench: run %s, core_clk %0.3f ns, seed %0d", test_name, period_ns, seed);
    start_run();
    run_started = 1;
    wait (run_done);
    finish_run();
  end

endmodule
