// Register block

module spl_reg_block (
  input  logic              clk,
  input  logic              reset_n,

  // Register port
  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              reg_irq,

  // Tracker
  input  logic              tracker_ready,
  output logic              command_valid,
  output logic [1:0]        command_operation,
  output logic [7:0]        command_device,
  output logic [63:0]       command_data,
  input  logic              command_done,
  input  logic [63:0]       command_read_data,
  input  logic [3:0][15:0]  generation,

  // Lane configuration
  output logic [3:0]        cfg_enable,
  output logic [3:0]        cfg_sata,
  output logic [3:0][1:0]   cfg_rate,
  output logic [3:0][63:0]  cfg_sas_addr,
  output logic [3:0][23:0]  cfg_timeout,
  output logic [3:0][15:0]  cfg_idle_close,

  // Lane status and events
  input  logic [3:0]        link_up,
  input  logic [3:0][3:0]   sts_state,
  input  logic [3:0]        sts_frame_rx,
  input  logic [3:0]        sts_frame_tx,
  input  logic [3:0]        sts_crc_err,
  input  logic [3:0]        sts_open_reject,
  input  logic [3:0]        sts_abort,
  input  logic [3:0]        sts_hold_tx,
  input  logic [3:0]        sts_invalid,
  input  logic [3:0]        sts_fail,
  input  logic [3:0][7:0]   sts_fail_reason,
  input  logic [3:0][7:0]   sts_fail_dev,
  input  logic [3:0]        bad_frame,

  // Buffers and steering
  input  logic [3:0]        steer_drop,
  input  logic [3:0]        tx_discard,
  input  logic [3:0][8:0]   tx_level,
  input  logic [3:0][8:0]   rx_level
);

  localparam logic [31:0] BLOCK_ID = 32'h53504C01;

  // Global register addresses
  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_IRQ_STATUS   = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE   = 12'h008;
  localparam logic [11:0] ADDRESS_TIMEOUT      = 12'h00C;
  localparam logic [11:0] ADDRESS_IDLE_CLOSE   = 12'h010;
  localparam logic [11:0] ADDRESS_TRK_STAGE_LO = 12'h020;
  localparam logic [11:0] ADDRESS_TRK_STAGE_HI = 12'h024;
  localparam logic [11:0] ADDRESS_TRK_CMD      = 12'h028;
  localparam logic [11:0] ADDRESS_TRK_GEN      = 12'h02C;
  localparam logic [11:0] ADDRESS_TRK_GEN_HI   = 12'h030;

  // Lane register offsets, in words
  localparam logic [3:0] OFFSET_LANE_CTRL   = 4'h0;
  localparam logic [3:0] OFFSET_LANE_SAS_LO = 4'h1;
  localparam logic [3:0] OFFSET_LANE_SAS_HI = 4'h2;
  localparam logic [3:0] OFFSET_LANE_STATUS = 4'h3;
  localparam logic [3:0] OFFSET_LANE_FAIL   = 4'h4;
  localparam logic [3:0] OFFSET_FRAME_RX    = 4'h5;
  localparam logic [3:0] OFFSET_TX_LEVEL    = 4'hE;
  localparam logic [3:0] OFFSET_RX_LEVEL    = 4'hF;

  // Counters per lane, in offset order from FRAME_RX
  localparam int COUNTER_COUNT = 9;

  // Capture the receive buffers' levels, which come from the clusters
  logic [3:0][8:0] rx_level_taken;

  always_ff @(posedge clk) begin
    rx_level_taken <= rx_level;
  end

  // Register the port
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_we;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // Sequence one access at a time
  logic access_done;
  logic start;
  logic global_access;
  logic lane_access;
  logic [1:0] access_lane;
  logic [3:0] access_offset;
  logic command_write;
  logic plain_write;

  assign start = request && !access_done && !reg_ack && !command_valid && tracker_ready;
  assign global_access = request_address[11:8] == 4'h0;
  assign lane_access = request_address[11:8] == 4'h1;
  assign access_lane = request_address[7:6];
  assign access_offset = request_address[5:2];
  assign command_write = start && request_write && request_address == ADDRESS_TRK_CMD;
  assign plain_write = start && request_write && request_address != ADDRESS_TRK_CMD;

  // Hold the access done until the request drops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_done <= 1'b0;
    end else if (!request) begin
      access_done <= 1'b0;
    end else if (reg_ack) begin
      access_done <= 1'b1;
    end
  end

  // Tracker command
  logic [9:0]  command_register;
  logic [63:0] staging;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_register <= 10'd0;
    end else if (command_write) begin
      command_valid <= 1'b1;
      command_register <= request_data[9:0];
    end else if (command_done) begin
      command_valid <= 1'b0;
    end
  end

  assign command_device = command_register[7:0];
  assign command_operation = command_register[9:8];
  assign command_data = staging;

  // Staging register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staging <= 64'd0;
    end else if (command_done && !command_operation[0]) begin
      staging <= command_read_data;
    end else if (plain_write && request_address == ADDRESS_TRK_STAGE_LO) begin
      staging[31:0] <= request_data;
    end else if (plain_write && request_address == ADDRESS_TRK_STAGE_HI) begin
      staging[63:32] <= request_data;
    end
  end

  // Global configuration
  logic [15:0] irq_enable;
  logic [23:0] timeout;
  logic [15:0] idle_close;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_enable <= 16'd0;
      timeout <= 24'h001000;
      idle_close <= 16'h0100;
    end else if (plain_write) begin
      if (request_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= request_data[15:0];
      end
      if (request_address == ADDRESS_TIMEOUT) begin
        timeout <= request_data[23:0];
      end
      if (request_address == ADDRESS_IDLE_CLOSE) begin
        idle_close <= request_data[15:0];
      end
    end
  end

  // Lane configuration
  logic [3:0] lane_write;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_write[lane] = plain_write && lane_access && access_lane == 2'(lane);
    end
  end

  logic [3:0][3:0]  lane_control;
  logic [3:0][63:0] lane_sas_address;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!reset_n) begin
        lane_control[lane] <= 4'd0;
        lane_sas_address[lane] <= 64'd0;
      end else if (lane_write[lane]) begin
        if (access_offset == OFFSET_LANE_CTRL) begin
          lane_control[lane] <= request_data[3:0];
        end
        if (access_offset == OFFSET_LANE_SAS_LO) begin
          lane_sas_address[lane][31:0] <= request_data;
        end
        if (access_offset == OFFSET_LANE_SAS_HI) begin
          lane_sas_address[lane][63:32] <= request_data;
        end
      end
    end
  end

  // Copy the configuration into registers beside each lane, which take the cross-die wire a whole cycle
  logic [3:0][23:0] lane_timeout;
  logic [3:0][15:0] lane_idle_close;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!reset_n) begin
        cfg_enable[lane] <= 1'b0;
        cfg_sata[lane] <= 1'b0;
        cfg_rate[lane] <= 2'd0;
        cfg_sas_addr[lane] <= 64'd0;
        lane_timeout[lane] <= 24'h001000;
        lane_idle_close[lane] <= 16'h0100;
      end else begin
        cfg_enable[lane] <= lane_control[lane][0];
        cfg_sata[lane] <= lane_control[lane][1];
        cfg_rate[lane] <= lane_control[lane][3:2];
        cfg_sas_addr[lane] <= lane_sas_address[lane];
        lane_timeout[lane] <= timeout;
        lane_idle_close[lane] <= idle_close;
      end
    end
  end

  assign cfg_timeout = lane_timeout;
  assign cfg_idle_close = lane_idle_close;

  // Register lane events at the boundary
  logic [3:0]      link_up_sampled;
  logic [3:0]      link_up_previous;
  logic [3:0][3:0] lane_state;
  logic [3:0][COUNTER_COUNT-1:0] counter_event;
  logic [3:0]      fail_event;
  logic [3:0][7:0] fail_reason;
  logic [3:0][7:0] fail_device;
  logic [3:0]      bad_frame_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_up_sampled <= 4'hF;
      link_up_previous <= 4'hF;
      counter_event <= '0;
      fail_event <= 4'd0;
      bad_frame_event <= 4'd0;
    end else begin
      link_up_sampled <= link_up;
      link_up_previous <= link_up_sampled;
      for (int lane = 0; lane < 4; lane++) begin
        counter_event[lane] <= {tx_discard[lane], steer_drop[lane], sts_invalid[lane], sts_hold_tx[lane],
                                sts_abort[lane], sts_open_reject[lane], sts_crc_err[lane], sts_frame_tx[lane],
                                sts_frame_rx[lane]};
      end
      fail_event <= sts_fail;
      bad_frame_event <= bad_frame;
    end
  end

  always_ff @(posedge clk) begin
    lane_state <= sts_state;
    fail_reason <= sts_fail_reason;
    fail_device <= sts_fail_dev;
  end

  // Count lane events, saturating; a clear wins over the count of the same cycle's event
  logic [3:0][COUNTER_COUNT-1:0][15:0] counter;
  logic [3:0][COUNTER_COUNT-1:0]       counter_clear;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < COUNTER_COUNT; index++) begin
        counter_clear[lane][index] = lane_write[lane] && access_offset == OFFSET_FRAME_RX + 4'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < COUNTER_COUNT; index++) begin
        if (!reset_n) begin
          counter[lane][index] <= 16'd0;
        end else if (counter_clear[lane][index]) begin
          counter[lane][index] <= {15'd0, counter_event[lane][index]};
        end else if (counter_event[lane][index] && counter[lane][index] != 16'hFFFF) begin
          counter[lane][index] <= counter[lane][index] + 16'd1;
        end
      end
    end
  end

  // Record the latest failure
  logic [3:0][31:0] lane_fail;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!reset_n) begin
        lane_fail[lane] <= 32'd0;
      end else if (lane_write[lane] && access_offset == OFFSET_LANE_FAIL) begin
        lane_fail[lane] <= fail_event[lane] ? {16'd1, fail_reason[lane], fail_device[lane]} : 32'd0;
      end else if (fail_event[lane]) begin
        lane_fail[lane][15:0] <= {fail_reason[lane], fail_device[lane]};
        if (lane_fail[lane][31:16] != 16'hFFFF) begin
          lane_fail[lane][31:16] <= lane_fail[lane][31:16] + 16'd1;
        end
      end
    end
  end

  // Collect interrupt events; a write of 1 clears a bit unless its event comes in the same cycle
  logic [15:0] irq_status;
  logic [15:0] irq_event;
  logic [15:0] irq_clear;
  logic [3:0]  discard_or_drop;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      discard_or_drop[lane] = counter_event[lane][7] || counter_event[lane][8];
    end
  end

  // Ignore events until the tracker clear ends, so that the lanes' link_up falls after reset set nothing
  assign irq_event = tracker_ready ? {discard_or_drop, bad_frame_event, fail_event, link_up_sampled ^ link_up_previous} : 16'd0;
  assign irq_clear = (plain_write && request_address == ADDRESS_IRQ_STATUS) ? request_data[15:0] : 16'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= 16'd0;
      reg_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      reg_irq <= |(irq_status & irq_enable);
    end
  end

  // Select read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (global_access) begin
      case (request_address)
        ADDRESS_ID:           read_value = BLOCK_ID;
        ADDRESS_IRQ_STATUS:   read_value = {16'd0, irq_status};
        ADDRESS_IRQ_ENABLE:   read_value = {16'd0, irq_enable};
        ADDRESS_TIMEOUT:      read_value = {8'd0, timeout};
        ADDRESS_IDLE_CLOSE:   read_value = {16'd0, idle_close};
        ADDRESS_TRK_STAGE_LO: read_value = staging[31:0];
        ADDRESS_TRK_STAGE_HI: read_value = staging[63:32];
        ADDRESS_TRK_CMD:      read_value = {22'd0, command_register};
        ADDRESS_TRK_GEN:      read_value = {generation[1], generation[0]};
        ADDRESS_TRK_GEN_HI:   read_value = {generation[3], generation[2]};
        default:              read_value = 32'd0;
      endcase
    end else if (lane_access) begin
      case (access_offset)
        OFFSET_LANE_CTRL:   read_value = {28'd0, lane_control[access_lane]};
        OFFSET_LANE_SAS_LO: read_value = lane_sas_address[access_lane][31:0];
        OFFSET_LANE_SAS_HI: read_value = lane_sas_address[access_lane][63:32];
        OFFSET_LANE_STATUS: read_value = {24'd0, lane_state[access_lane], 3'd0, link_up_sampled[access_lane]};
        OFFSET_LANE_FAIL:   read_value = lane_fail[access_lane];
        OFFSET_TX_LEVEL:    read_value = {23'd0, tx_level[access_lane]};
        OFFSET_RX_LEVEL:    read_value = {23'd0, rx_level_taken[access_lane]};
        default:            read_value = {16'd0, counter[access_lane][access_offset - OFFSET_FRAME_RX]};
      endcase
    end
  end

  // Answer the access
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= (start && !command_write) || (command_valid && command_done);
      if (start && !request_write) begin
        reg_rdata <= read_value;
      end else if (start || command_done) begin
        reg_rdata <= 32'd0;
      end
    end
  end

endmodule
