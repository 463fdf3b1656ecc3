// Dual-clock frame FIFO

module spl_frame_fifo
  import spl_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter int DEPTH = FRAME_FIFO_DEPTH,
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

  logic combined_reset_n;
  logic write_side_reset_n;
  logic read_side_reset_n;
  logic write_handshake_reset_n;
  logic read_handshake_reset_n;

  logic                     write_active;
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

  logic                     read_active;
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

  // Reset both sides together whichever reset is asserted
  assign combined_reset_n = write_reset_n & read_reset_n & flush_n;

  spl_reset_sync u_write_reset_sync (
    .clk           (write_clk),
    .async_reset_n (combined_reset_n),
    .test_mode     (test_mode),
    .reset_n       (write_side_reset_n)
  );

  spl_reset_sync u_read_reset_sync (
    .clk           (read_clk),
    .async_reset_n (combined_reset_n),
    .test_mode     (test_mode),
    .reset_n       (read_side_reset_n)
  );

  // Gate the handshakes from copies of the synchronizers, so that the reset trees stay off those paths
  spl_reset_sync u_write_handshake_reset_sync (
    .clk           (write_clk),
    .async_reset_n (combined_reset_n),
    .test_mode     (test_mode),
    .reset_n       (write_handshake_reset_n)
  );

  spl_reset_sync u_read_handshake_reset_sync (
    .clk           (read_clk),
    .async_reset_n (combined_reset_n),
    .test_mode     (test_mode),
    .reset_n       (read_handshake_reset_n)
  );

  // Announce each side out of reset to the other
  always_ff @(posedge write_clk) begin
    if (!write_side_reset_n) begin
      write_active <= 1'b0;
    end else begin
      write_active <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_side_reset_n) begin
      read_active <= 1'b0;
    end else begin
      read_active <= 1'b1;
    end
  end

  spl_sync u_read_active_sync (
    .clk      (write_clk),
    .reset_n  (write_side_reset_n),
    .data_in  (read_active),
    .data_out (read_active_seen)
  );

  spl_sync u_write_active_sync (
    .clk      (read_clk),
    .reset_n  (read_side_reset_n),
    .data_in  (write_active),
    .data_out (write_active_seen)
  );

  // Cross the pointer codes
  spl_sync #(
    .WIDTH (COUNT_WIDTH)
  ) u_read_code_sync (
    .clk      (write_clk),
    .reset_n  (write_side_reset_n),
    .data_in  (read_code),
    .data_out (read_code_seen)
  );

  spl_sync #(
    .WIDTH (COUNT_WIDTH)
  ) u_write_code_sync (
    .clk      (read_clk),
    .reset_n  (read_side_reset_n),
    .data_in  (write_code),
    .data_out (write_code_seen)
  );

  // Drop ready with the reset itself, which asserts ahead of the next edge
  assign room = write_active & read_active_seen & ~full;
  assign write_ready = write_handshake_reset_n & room;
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
  assign load = available & read_active & write_active_seen & (~read_loaded | read_ready);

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

  // Withdraw the entry as soon as the reset asserts
  assign read_valid = read_loaded & read_handshake_reset_n;

endmodule
