// Dual-clock frame FIFO

module spl_frame_fifo
  import spl_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter int DEPTH = FRAME_FIFO_DEPTH,
  parameter bit READ_LEADS = 1'b0,
  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   test_mode,
  input  logic                   flush_n,

  input  logic                   write_clk,
  input  logic                   write_reset_n,
  input  logic                   write_valid,
  output logic                   write_ready,
  input  logic [WIDTH-1:0]       write_data,
  output logic [LEVEL_WIDTH-1:0] write_level,

  input  logic                   read_clk,
  input  logic                   read_reset_n,
  output logic                   read_valid,
  input  logic                   read_ready,
  output logic [WIDTH-1:0]       read_data
);

  // Pointer positions run over the middle 2 x DEPTH codes of a Gray sequence
  localparam int COUNT_WIDTH = $clog2(2 * DEPTH);
  localparam logic [COUNT_WIDTH-1:0] FIRST = COUNT_WIDTH'((1 << (COUNT_WIDTH - 1)) - DEPTH);
  localparam logic [COUNT_WIDTH-1:0] LAST = COUNT_WIDTH'((1 << (COUNT_WIDTH - 1)) + DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FIRST_CODE = FIRST ^ (FIRST >> 1);
  localparam logic [COUNT_WIDTH:0] SPAN = (COUNT_WIDTH + 1)'(2 * DEPTH);

  function automatic logic [COUNT_WIDTH-1:0] following(input logic [COUNT_WIDTH-1:0] count);
    if (count == LAST) begin
      return FIRST;
    end
    return count + 1'b1;
  endfunction

  // The code crossing the clocks is XORed with the first code, so that it resets to 0
  function automatic logic [COUNT_WIDTH-1:0] crossing_code(input logic [COUNT_WIDTH-1:0] count);
    return count ^ (count >> 1) ^ FIRST_CODE;
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] count_from_code(input logic [COUNT_WIDTH-1:0] code);
    logic [COUNT_WIDTH-1:0] gray;
    logic [COUNT_WIDTH-1:0] count;
    gray = code ^ FIRST_CODE;
    for (int i = 0; i < COUNT_WIDTH; i++) begin
      count[i] = ^(gray >> i);
    end
    return count;
  endfunction

  logic write_reset_sync_n;
  logic read_reset_sync_n;
  logic write_side_reset_n;
  logic read_side_reset_n;

  logic [1:0]               write_settled;
  logic                     write_active;
  logic                     write_running;
  logic                     write_going;
  logic                     read_active_seen;
  logic                     write_accept;
  logic [COUNT_WIDTH-1:0]   write_count;
  logic [COUNT_WIDTH-1:0]   write_code;
  logic [DEPTH-1:0]         write_select;
  logic [COUNT_WIDTH-1:0]   read_code_seen;
  logic [COUNT_WIDTH-1:0]   read_count_seen;
  logic [COUNT_WIDTH:0]     difference;
  logic [LEVEL_WIDTH-1:0]   occupancy;
  logic                     full;
  logic                     room;

  logic [1:0]               read_settled;
  logic                     read_active;
  logic                     read_running;
  logic                     read_going;
  logic                     read_loaded;
  logic                     write_active_seen;
  logic                     available;
  logic                     load;
  logic [COUNT_WIDTH-1:0]   read_count;
  logic [COUNT_WIDTH-1:0]   read_code;
  logic [DEPTH-1:0]         read_select;
  logic [WIDTH-1:0]         selected;
  logic [COUNT_WIDTH-1:0]   write_code_seen;

  logic [WIDTH-1:0] storage [DEPTH];

  // Reset each side from its own reset and the flush alone
  spl_reset_sync u_write_reset_sync (
    .clk           (write_clk),
    .async_reset_n (write_reset_n & flush_n),
    .test_mode     (test_mode),
    .reset_n       (write_reset_sync_n)
  );

  spl_reset_sync u_read_reset_sync (
    .clk           (read_clk),
    .async_reset_n (read_reset_n & flush_n),
    .test_mode     (test_mode),
    .reset_n       (read_reset_sync_n)
  );

  // Announce each side to the other through a synchronizer, so that a reset on one side reaches the other
  // side's logic only at that side's clock edges
  spl_sync u_read_active_sync (
    .clk      (write_clk),
    .reset_n  (write_reset_sync_n),
    .data_in  (read_active),
    .data_out (read_active_seen)
  );

  spl_sync u_write_active_sync (
    .clk      (read_clk),
    .reset_n  (read_reset_sync_n),
    .data_in  (write_active),
    .data_out (write_active_seen)
  );

  // Count the synchronizer's two stages after a side's reset, so that the leading side judges only a fresh view
  always_ff @(posedge write_clk) begin
    if (!write_reset_sync_n) begin
      write_settled <= '0;
    end else begin
      write_settled <= {write_settled[0], 1'b1};
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_reset_sync_n) begin
      read_settled <= '0;
    end else begin
      read_settled <= {read_settled[0], 1'b1};
    end
  end

  // Restart both sides together after a reset of either. The leading side (the read side when READ_LEADS)
  // announces itself only after it has seen the other side inactive, and withdraws when the other side drops
  // out; the other side follows it. A side moves data only while both are active, from pointers held in reset
  // until then. A reset of the following side must last two edges of the leading side's clock.
  always_ff @(posedge write_clk) begin
    if (!write_reset_sync_n) begin
      write_active <= 1'b0;
      write_running <= 1'b0;
    end else begin
      write_running <= write_going;
      if (READ_LEADS) begin
        write_active <= read_active_seen;
      end else if (write_active) begin
        write_active <= ~(write_running & ~read_active_seen);
      end else begin
        write_active <= write_settled[1] & ~read_active_seen;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_reset_sync_n) begin
      read_active <= 1'b0;
      read_running <= 1'b0;
    end else begin
      read_running <= read_going;
      if (!READ_LEADS) begin
        read_active <= write_active_seen;
      end else if (read_active) begin
        read_active <= ~(read_running & ~write_active_seen);
      end else begin
        read_active <= read_settled[1] & ~write_active_seen;
      end
    end
  end

  // Hold each side's pointers and output registers in reset until both sides are active
  assign write_going = write_active & read_active_seen;
  assign read_going = read_active & write_active_seen;
  assign write_side_reset_n = write_reset_sync_n & write_going;
  assign read_side_reset_n = read_reset_sync_n & read_going;

  // Cross the pointer codes
  spl_sync #(
    .WIDTH (COUNT_WIDTH)
  ) u_read_code_sync (
    .clk      (write_clk),
    .reset_n  (write_reset_sync_n),
    .data_in  (read_code),
    .data_out (read_code_seen)
  );

  spl_sync #(
    .WIDTH (COUNT_WIDTH)
  ) u_write_code_sync (
    .clk      (read_clk),
    .reset_n  (read_reset_sync_n),
    .data_in  (write_code),
    .data_out (write_code_seen)
  );

  // Drive ready from registers of the write side alone
  assign room = write_going & ~full;
  assign write_ready = room;
  assign write_accept = write_valid & write_ready;

  // Advance the write pointer
  always_ff @(posedge write_clk) begin
    if (!write_side_reset_n) begin
      write_count <= FIRST;
      write_code <= '0;
      write_select <= DEPTH'(1);
    end else if (write_accept) begin
      write_count <= following(write_count);
      write_code <= crossing_code(following(write_count));
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  // Store into the free entry at the pointer whenever there is room, so that write_valid
  // reaches only the pointer and not the enables of every storage flop
  always_ff @(posedge write_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (room & write_select[i]) begin
        storage[i] <= write_data;
      end
    end
  end

  // Convert the read code one cycle after it arrives, then count the level
  assign difference = {1'b0, write_count} - {1'b0, read_count_seen};
  assign occupancy = LEVEL_WIDTH'(difference[COUNT_WIDTH] ? difference + SPAN : difference);

  // Judge fullness from the new level and the write made in the same cycle
  always_ff @(posedge write_clk) begin
    if (!write_side_reset_n) begin
      read_count_seen <= FIRST;
      write_level <= '0;
      full <= 1'b0;
    end else begin
      read_count_seen <= count_from_code(read_code_seen);
      write_level <= occupancy;
      full <= (occupancy == LEVEL_WIDTH'(DEPTH)) | ((occupancy == LEVEL_WIDTH'(DEPTH - 1)) & write_accept);
    end
  end

  // Load the output register whenever it is free and an entry waits
  assign available = read_code != write_code_seen;
  assign load = available & read_going & (~read_loaded | read_ready);

  // Select the entry with a one-hot pointer to keep the read multiplexer shallow
  always_ff @(posedge read_clk) begin
    if (!read_side_reset_n) begin
      read_count <= FIRST;
      read_code <= '0;
      read_select <= DEPTH'(1);
    end else if (load) begin
      read_count <= following(read_count);
      read_code <= crossing_code(following(read_count));
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < DEPTH; i++) begin
      selected = selected | (storage[i] & {WIDTH{read_select[i]}});
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_side_reset_n) begin
      read_loaded <= 1'b0;
      read_data <= '0;
    end else if (load) begin
      read_loaded <= 1'b1;
      read_data <= selected;
    end else if (read_ready) begin
      read_loaded <= 1'b0;
    end
  end

  assign read_valid = read_loaded;

endmodule
