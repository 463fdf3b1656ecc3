// STP affiliation tracker

module spl_aff_tracker (
  input  logic              clk,
  input  logic              reset_n,

  // Lanes
  input  logic [3:0]        link_up,
  input  logic [3:0]        aff_req,
  input  logic [3:0][1:0]   aff_op,
  input  logic [3:0][7:0]   aff_dev,
  output logic [3:0]        aff_ack,
  output logic [3:0]        aff_grant,
  output logic [3:0][63:0]  aff_addr,
  output logic [3:0][1:0]   aff_rate,

  // Register block
  input  logic              command_valid,
  input  logic [1:0]        command_operation,
  input  logic [7:0]        command_device,
  input  logic [63:0]       command_data,
  output logic              command_done,
  output logic [63:0]       command_read_data,
  output logic [3:0][15:0]  generation,
  output logic              ready
);

  // Operations inside the pipeline
  localparam logic [2:0] OPERATION_LOOKUP        = 3'd0;
  localparam logic [2:0] OPERATION_CLAIM         = 3'd1;
  localparam logic [2:0] OPERATION_RELEASE       = 3'd2;
  localparam logic [2:0] OPERATION_SWEEP         = 3'd3;
  localparam logic [2:0] OPERATION_READ_ADDRESS  = 3'd4;
  localparam logic [2:0] OPERATION_WRITE_ADDRESS = 3'd5;
  localparam logic [2:0] OPERATION_READ_STATE    = 3'd6;
  localparam logic [2:0] OPERATION_WRITE_STATE   = 3'd7;

  // Requesters in round-robin order
  localparam int SOURCE_COUNT = 6;
  localparam logic [2:0] SOURCE_REGISTER = 3'd4;
  localparam logic [2:0] SOURCE_SWEEP    = 3'd5;

  function automatic logic writes(input logic [2:0] operation);
    writes = operation == OPERATION_CLAIM
          || operation == OPERATION_RELEASE
          || operation == OPERATION_SWEEP
          || operation == OPERATION_WRITE_ADDRESS
          || operation == OPERATION_WRITE_STATE;
  endfunction

  // Clear state after reset
  logic       clearing;
  logic [7:0] clear_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_index <= 8'd0;
      ready <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hFF) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // Register lane requests at the boundary
  logic [3:0]      request_lane;
  logic [3:0][2:0] request_operation;
  logic [3:0][7:0] request_device;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_lane <= 4'd0;
    end else begin
      request_lane <= aff_req;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      request_operation[lane] <= (aff_op[lane] == 2'd1) ? OPERATION_CLAIM
                               : (aff_op[lane] == 2'd2) ? OPERATION_RELEASE
                               : OPERATION_LOOKUP;
      request_device[lane] <= aff_dev[lane];
    end
  end

  // Detect link_up falls
  logic [3:0] link_up_sampled;
  logic [3:0] link_up_previous;
  logic [3:0] link_fall;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_up_sampled <= 4'hF;
      link_up_previous <= 4'hF;
    end else begin
      link_up_sampled <= link_up;
      link_up_previous <= link_up_sampled;
    end
  end

  assign link_fall = link_up_previous & ~link_up_sampled;

  // Advance generation counts
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!reset_n) begin
        generation[lane] <= 16'd0;
      end else if (link_fall[lane]) begin
        generation[lane] <= generation[lane] + 16'd1;
      end
    end
  end

  // Pipeline registers
  logic                read_valid;
  logic [2:0]          read_source;
  logic [2:0]          read_operation;
  logic [7:0]          read_device;
  logic                read_cancel;
  logic                capture_valid;
  logic [2:0]          capture_source;
  logic [2:0]          capture_operation;
  logic [7:0]          capture_device;
  logic                capture_cancel;
  logic                modify_valid;
  logic [2:0]          modify_source;
  logic [2:0]          modify_operation;
  logic [7:0]          modify_device;
  logic                modify_cancel;
  logic [23:0]         modify_state;
  logic [63:0]         modify_address;
  logic                write_valid;
  logic                write_to_address;
  logic [7:0]          write_device;
  logic [23:0]         write_state;

  // Collect requests
  logic [3:0]          lane_taken;
  logic                register_taken;
  logic [8:0]          sweep_remaining;
  logic [7:0]          sweep_pointer;
  logic [SOURCE_COUNT-1:0]      requesting;
  logic [SOURCE_COUNT-1:0][2:0] source_operation;
  logic [SOURCE_COUNT-1:0][7:0] source_device;

  assign requesting[3:0] = request_lane & ~lane_taken;
  assign requesting[4] = command_valid & ~register_taken;
  assign requesting[5] = sweep_remaining != 9'd0;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      source_operation[lane] = request_operation[lane];
      source_device[lane] = request_device[lane];
    end
    source_operation[4] = {1'b1, command_operation};
    source_device[4] = command_device;
    source_operation[5] = OPERATION_SWEEP;
    source_device[5] = sweep_pointer;
  end

  // Find stalls per requester in parallel with the pick
  logic [SOURCE_COUNT-1:0] source_hazard;
  logic                    port_busy;

  always_comb begin
    for (int source = 0; source < SOURCE_COUNT; source++) begin
      source_hazard[source] = (read_valid && writes(read_operation) && read_device == source_device[source])
                           || (capture_valid && writes(capture_operation) && capture_device == source_device[source]);
    end
  end

  assign port_busy = modify_valid && writes(modify_operation);

  // Pick the first requester from the priority pointer
  logic [2:0]              priority_pointer;
  logic [SOURCE_COUNT-1:0] chosen;
  logic [2:0]              chosen_source;
  logic                    found;
  logic [2:0]              index;

  always_comb begin
    chosen = '0;
    chosen_source = 3'd0;
    found = 1'b0;
    index = 3'd0;
    for (int offset = 0; offset < SOURCE_COUNT; offset++) begin
      index = 3'((int'(priority_pointer) + offset) % SOURCE_COUNT);
      if (!found && requesting[index]) begin
        found = 1'b1;
        chosen[index] = 1'b1;
        chosen_source = index;
      end
    end
  end

  // Issue unless the chosen request must wait
  logic       issue;
  logic [2:0] issue_operation;
  logic [7:0] issue_device;

  assign issue = ready && found && !port_busy && !(|(chosen & source_hazard));

  always_comb begin
    issue_operation = 3'd0;
    issue_device = 8'd0;
    for (int source = 0; source < SOURCE_COUNT; source++) begin
      if (chosen[source]) begin
        issue_operation = source_operation[source];
        issue_device = source_device[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_pointer <= 3'd0;
    end else if (issue) begin
      priority_pointer <= (chosen_source == 3'd5) ? 3'd0 : chosen_source + 3'd1;
    end
  end

  // Sweep after every fall
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_remaining <= 9'd0;
      sweep_pointer <= 8'd0;
    end else if (|link_fall) begin
      sweep_remaining <= 9'd256;
      if (issue && chosen[SOURCE_SWEEP]) begin
        sweep_pointer <= sweep_pointer + 8'd1;
      end
    end else if (issue && chosen[SOURCE_SWEEP]) begin
      sweep_remaining <= sweep_remaining - 9'd1;
      sweep_pointer <= sweep_pointer + 8'd1;
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_source <= chosen_source;
      read_operation <= issue_operation;
      read_device <= issue_device;
      read_cancel <= !chosen_source[2] && link_fall[chosen_source[1:0]];
    end
  end

  // Capture stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      capture_source <= read_source;
      capture_operation <= read_operation;
      capture_device <= read_device;
      capture_cancel <= read_cancel || (!read_source[2] && link_fall[read_source[1:0]]);
    end
  end

  // SRAMs
  logic        state_enable;
  logic        state_write_enable;
  logic [7:0]  state_address;
  logic [63:0] state_write_data;
  // Bits 63:24 of a state word are always written 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] state_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        address_enable;
  logic        address_write_enable;
  logic [7:0]  address_address;
  logic [63:0] address_read_data;

  assign state_enable = clearing || read_valid || (write_valid && !write_to_address);
  assign state_write_enable = clearing || (write_valid && !write_to_address);
  assign state_address = clearing ? clear_index : write_valid ? write_device : read_device;
  assign state_write_data = clearing ? 64'd0 : {40'd0, write_state};

  assign address_enable = read_valid || (write_valid && write_to_address);
  assign address_write_enable = write_valid && write_to_address;
  assign address_address = write_valid ? write_device : read_device;

  // Acceptance holds off a read in the cycle of a write, because each SRAM has a single port
  read_write_exclusive: assert property (@(posedge clk) disable iff (!reset_n) !(read_valid && write_valid));

  // The register port holds the staging register until command_done, so the address word is written from it
  spl_sram_256x64 u_state_sram (
    .clk          (clk),
    .enable       (state_enable),
    .write_enable (state_write_enable),
    .address      (state_address),
    .write_data   (state_write_data),
    .read_data    (state_read_data)
  );

  spl_sram_256x64 u_address_sram (
    .clk          (clk),
    .enable       (address_enable),
    .write_enable (address_write_enable),
    .address      (address_address),
    .write_data   (command_data),
    .read_data    (address_read_data)
  );

  // Modify stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      modify_source <= capture_source;
      modify_operation <= capture_operation;
      modify_device <= capture_device;
      modify_cancel <= capture_cancel || (!capture_source[2] && link_fall[capture_source[1:0]]);
      modify_state <= state_read_data[23:0];
      modify_address <= address_read_data;
    end
  end

  // Decide the operation
  logic        entry_valid;
  logic        entry_affiliated;
  logic [1:0]  entry_owner;
  logic [15:0] entry_generation;
  logic        entry_current;
  logic [1:0]  modify_lane;
  logic        modify_from_lane;
  logic        modify_cancelled;
  logic        own_affiliation;
  logic        grant;
  logic [23:0] effective_state;
  logic [23:0] updated_state;

  assign entry_valid = modify_state[0];
  assign entry_affiliated = modify_state[5];
  assign entry_owner = modify_state[7:6];
  assign entry_generation = modify_state[23:8];
  // Compare with every lane's count in parallel, then select the owner's
  logic [3:0]  generation_match;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      generation_match[lane] = entry_generation == generation[lane];
    end
  end

  assign entry_current = entry_affiliated && generation_match[entry_owner];
  assign modify_lane = modify_source[1:0];
  assign modify_from_lane = !modify_source[2];
  assign modify_cancelled = modify_from_lane && (modify_cancel || link_fall[modify_lane]);
  assign own_affiliation = entry_current && entry_owner == modify_lane;
  assign effective_state = entry_current ? modify_state[23:0] : {19'd0, modify_state[4:0]};

  always_comb begin
    grant = 1'b0;
    updated_state = effective_state;
    case (modify_operation)
      OPERATION_LOOKUP: begin
        grant = entry_valid;
      end
      OPERATION_CLAIM: begin
        grant = entry_valid && (!entry_current || entry_owner == modify_lane);
        if (grant) begin
          updated_state = {generation[modify_lane], modify_lane, 1'b1, modify_state[4:0]};
        end
      end
      OPERATION_RELEASE: begin
        grant = own_affiliation;
        if (grant) begin
          updated_state = {19'd0, modify_state[4:0]};
        end
      end
      OPERATION_WRITE_STATE: begin
        updated_state = {effective_state[23:5], command_data[4:0]};
      end
      default: begin
      end
    endcase
  end

  // Write stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= modify_valid && writes(modify_operation) && !modify_cancelled;
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid) begin
      write_to_address <= modify_operation == OPERATION_WRITE_ADDRESS;
      write_device <= modify_device;
      write_state <= updated_state;
    end
  end

  // Answer the requester
  logic [3:0]  response_ack;
  logic        response_grant;
  logic [1:0]  response_rate;
  logic [63:0] response_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_ack <= 4'd0;
      command_done <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        response_ack[lane] <= modify_valid && modify_from_lane && modify_lane == 2'(lane) && !modify_cancelled;
      end
      command_done <= modify_valid && modify_source == SOURCE_REGISTER;
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid) begin
      response_grant <= grant;
      response_rate <= modify_state[4:3];
      if (modify_operation == OPERATION_READ_STATE) begin
        response_data <= {40'd0, effective_state};
      end else if (modify_operation == OPERATION_READ_ADDRESS || entry_valid) begin
        response_data <= modify_address;
      end else begin
        response_data <= 64'd0;
      end
    end
  end

  assign command_read_data = response_data;

  // Copy each lane's answer into registers beside that lane, which take the cross-die wire a whole cycle.
  // An answer whose lane's link_up falls on the way is dropped, so it can never meet a new request.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!reset_n) begin
        aff_ack[lane] <= 1'b0;
        aff_grant[lane] <= 1'b0;
      end else begin
        aff_ack[lane] <= response_ack[lane] && !link_fall[lane];
        aff_grant[lane] <= response_grant;
      end
      aff_addr[lane] <= response_data;
      aff_rate[lane] <= response_rate;
    end
  end

  // Release requesters one cycle after their answer
  logic [3:0] answered;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answered <= 4'd0;
    end else begin
      answered <= aff_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_taken <= 4'd0;
      register_taken <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (issue && chosen[lane]) begin
          lane_taken[lane] <= 1'b1;
        end else if (answered[lane] || (response_ack[lane] && link_fall[lane])
                     || (modify_valid && modify_cancelled && modify_lane == 2'(lane))) begin
          lane_taken[lane] <= 1'b0;
        end
      end
      if (issue && chosen[SOURCE_REGISTER]) begin
        register_taken <= 1'b1;
      end else if (command_done) begin
        register_taken <= 1'b0;
      end
    end
  end

endmodule
