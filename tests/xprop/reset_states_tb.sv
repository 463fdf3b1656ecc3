// Reset state check of the quad's control outputs

`timescale 1ns / 1ps

module reset_states_tb;

  // Clocks at their functional periods, each receive clock slightly apart
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  always #0.4165 core_clk = ~core_clk;
  always #0.8335 tx_clk = ~tx_clk;
  always #0.8334 rx_clk[0] = ~rx_clk[0];
  always #0.8336 rx_clk[1] = ~rx_clk[1];
  always #0.83385 rx_clk[2] = ~rx_clk[2];
  always #0.83405 rx_clk[3] = ~rx_clk[3];

  logic       core_rst_n;
  logic       tx_rst_n;
  logic [3:0] rx_rst_n;
  logic [3:0] phy_rx_valid;
  logic [3:0][31:0] phy_rx_data;
  logic [3:0][3:0]  phy_rx_k;
  logic [3:0] phy_rx_ready;
  logic       m_axis_tready;
  logic       s_axis_tvalid;
  logic       reg_req;
  logic       reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;

  logic [3:0][31:0] phy_tx_data;
  logic [3:0][3:0]  phy_tx_k;
  logic [3:0]       phy_tx_valid;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tid;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        s_axis_tready;
  logic [3:0]  s_axis_credit;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [8:0]  scan_out;

  // Data inputs stay unknown: each is only read while its valid or request is high
  ecrins_spl dut (
    .core_clk       (core_clk),
    .tx_clk         (tx_clk),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'bx),
    .scan_out       (scan_out),
    .phy_rx0_data   (phy_rx_data[0]),
    .phy_rx0_k      (phy_rx_k[0]),
    .phy_rx0_valid  (phy_rx_valid[0]),
    .phy_rx0_ready  (phy_rx_ready[0]),
    .phy_rx1_data   (phy_rx_data[1]),
    .phy_rx1_k      (phy_rx_k[1]),
    .phy_rx1_valid  (phy_rx_valid[1]),
    .phy_rx1_ready  (phy_rx_ready[1]),
    .phy_rx2_data   (phy_rx_data[2]),
    .phy_rx2_k      (phy_rx_k[2]),
    .phy_rx2_valid  (phy_rx_valid[2]),
    .phy_rx2_ready  (phy_rx_ready[2]),
    .phy_rx3_data   (phy_rx_data[3]),
    .phy_rx3_k      (phy_rx_k[3]),
    .phy_rx3_valid  (phy_rx_valid[3]),
    .phy_rx3_ready  (phy_rx_ready[3]),
    .phy_tx0_data   (phy_tx_data[0]),
    .phy_tx0_k      (phy_tx_k[0]),
    .phy_tx0_valid  (phy_tx_valid[0]),
    .phy_tx1_data   (phy_tx_data[1]),
    .phy_tx1_k      (phy_tx_k[1]),
    .phy_tx1_valid  (phy_tx_valid[1]),
    .phy_tx2_data   (phy_tx_data[2]),
    .phy_tx2_k      (phy_tx_k[2]),
    .phy_tx2_valid  (phy_tx_valid[2]),
    .phy_tx3_data   (phy_tx_data[3]),
    .phy_tx3_k      (phy_tx_k[3]),
    .phy_tx3_valid  (phy_tx_valid[3]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axis_tdata   (64'bx),
    .s_axis_tkeep   (8'bx),
    .s_axis_tlast   (1'bx),
    .s_axis_tdest   (2'bx),
    .s_axis_tuser   (1'bx),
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

  // Send ALIGN on every second receive cycle, with unknown data between
  for (genvar lane = 0; lane < 4; lane++) begin : remote
    always @(posedge rx_clk[lane]) begin
      phy_rx_valid[lane] <= ~phy_rx_valid[lane];
      phy_rx_data[lane] <= phy_rx_valid[lane] ? 'x : 32'h7B4A4ABC;
      phy_rx_k[lane] <= phy_rx_valid[lane] ? 'x : 4'b0001;
    end
  end

  // Control outputs, one name each
  localparam int OUTPUTS = 18;
  logic [OUTPUTS-1:0] control;
  string names [OUTPUTS] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_axis_tready",
    "s_axis_credit[0]", "s_axis_credit[1]", "s_axis_credit[2]", "s_axis_credit[3]", "reg_ack", "reg_irq",
    "phy_tx0_valid", "phy_tx1_valid", "phy_tx2_valid", "phy_tx3_valid",
    "phy_tx0_k", "phy_tx1_k", "phy_tx2_k", "phy_tx3_k"};
  assign control = {^phy_tx_k[3], ^phy_tx_k[2], ^phy_tx_k[1], ^phy_tx_k[0],
    phy_tx_valid[3], phy_tx_valid[2], phy_tx_valid[1], phy_tx_valid[0], reg_irq, reg_ack,
    s_axis_credit[3], s_axis_credit[2], s_axis_credit[1], s_axis_credit[0], s_axis_tready,
    m_axis_tuser, m_axis_tlast, m_axis_tvalid};

  // Check on every core clock while checking is on
  bit checking = 0;
  int unsigned checked = 0;
  int unsigned failures = 0;
  string phase = "power-up";
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control[i]) && failures < 20) begin
          $display("reset states: %s unknown at %.3f ns, %s", names[i], $realtime, phase);
          failures++;
        end else if ($isunknown(control[i])) begin
          failures++;
        end
      end
    end
  end

  // Write one register, holding the request until it is acknowledged
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    @(posedge core_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    for (int cycle = 0; cycle < 400 && reg_ack !== 1'b1; cycle++)
      @(posedge core_clk);
    if (reg_ack !== 1'b1) begin
      $display("reset states: no acknowledge for the write to 0x%03x, %s", address, phase);
      failures++;
    end
    reg_req <= 1'b0;
    reg_we <= 1'bx;
    reg_addr <= 'x;
    reg_wdata <= 'x;
    @(posedge core_clk);
  endtask

  // Enable every interrupt and every lane at full rate, and let the links come up
  task automatic enable_lanes();
    write_register(12'h008, 32'hFFFF);
    for (int lane = 0; lane < 4; lane++)
      write_register(12'h100 + 12'h040 * lane, 32'h1);
    repeat (100) @(posedge core_clk);
  endtask

  // Assert one reset alone off the clock edges, hold it, release it and let the design settle
  task automatic pulse_reset(input string name);
    phase = {"settling after ", name};
    checking = 0;
    #0.3;
    case (name)
      "core_rst_n": core_rst_n = 1'b0;
      "tx_rst_n": tx_rst_n = 1'b0;
      "rx_rst_n0": rx_rst_n[0] = 1'b0;
      "rx_rst_n1": rx_rst_n[1] = 1'b0;
      "rx_rst_n2": rx_rst_n[2] = 1'b0;
      "rx_rst_n3": rx_rst_n[3] = 1'b0;
    endcase
    repeat (16) @(posedge tx_clk);
    #0.2;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = '1;
    repeat (32) @(posedge tx_clk);
    phase = {"after ", name};
    checking = 1;
  endtask

  initial begin
    // Start from unknown state with every reset asserted
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = '0;
    phy_rx_valid = '0;
    phy_rx_data = 'x;
    phy_rx_k = 'x;
    phy_rx_ready = '1;
    m_axis_tready = 1'b1;
    s_axis_tvalid = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    $display("reset states: every reset from unknown state");
    pulse_reset("every reset");
    $display("reset states: enabling the lanes");
    enable_lanes();
    repeat (200) @(posedge core_clk);

    // Each reset alone, with the lanes enabled again after a core reset
    for (int step = 0; step < 6; step++) begin
      string name;
      name = step == 0 ? "core_rst_n" : step == 1 ? "tx_rst_n" : $sformatf("rx_rst_n%0d", step - 2);
      $display("reset states: %s alone", name);
      pulse_reset(name);
      if (name == "core_rst_n")
        enable_lanes();
      repeat (400) @(posedge core_clk);
    end

    if (failures)
      $display("reset states: %0d unknown control outputs in %0d checked cycles", failures, checked);
    else
      $display("reset states: no control output unknown in %0d checked cycles", checked);
    if (failures)
      $display("RESET STATES FAIL");
    else
      $display("RESET STATES PASS");
    $finish;
  end

endmodule
