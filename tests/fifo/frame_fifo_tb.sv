// Frame FIFO unit test

`timescale 1ns / 1ps

module frame_fifo_check #(
  parameter int DEPTH = 32,
  parameter real WRITE_PERIOD = 1.667,
  parameter real READ_PERIOD = 0.833
) (
  output logic finished,
  output int   errors
);

  localparam int ITEMS = 1800;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_reset_n = 1'b0;
  logic read_reset_n = 1'b0;
  logic flush_n = 1'b1;
  logic write_valid = 1'b0;
  logic write_ready;
  logic [31:0] write_data = 32'h0;
  logic [$clog2(DEPTH + 1)-1:0] write_level;
  logic read_valid;
  logic read_ready = 1'b0;
  logic [31:0] read_data;

  spl_frame_fifo #(
    .WIDTH (32),
    .DEPTH (DEPTH)
  ) dut (
    .test_mode     (1'b0),
    .flush_n       (flush_n),
    .write_clk     (write_clk),
    .write_reset_n (write_reset_n),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_data    (write_data),
    .write_level   (write_level),
    .read_clk      (read_clk),
    .read_reset_n  (read_reset_n),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_data     (read_data)
  );

  // Unrelated clocks
  always #(WRITE_PERIOD / 2.0) write_clk = ~write_clk;
  always #(READ_PERIOD / 2.0) read_clk = ~read_clk;

  int epoch = 0;
  int written = 0;
  int read_count = 0;
  int expected_epoch = 0;
  int expected_sequence = 0;
  bit stale_allowed = 0;
  bit writing = 0;
  int write_percent = 80;
  int read_percent = 80;

  task automatic fail(string text);
    errors++;
    if (errors <= 10)
      $display("frame FIFO depth %0d: %s", DEPTH, text);
  endtask

  // Count the bits that differ between two pointer codes
  function automatic int bits_changed(logic [31:0] old_code, logic [31:0] new_code);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(old_code[i] ^ new_code[i]);
    return count;
  endfunction

  // Every step of a crossing pointer code changes one bit
  logic [31:0] last_write_code = 32'h0;
  logic [31:0] last_read_code = 32'h0;
  int write_steps = 0;
  int read_steps = 0;

  always @(posedge write_clk) begin
    if (dut.write_side_reset_n && 32'(dut.write_code) != last_write_code) begin
      if (bits_changed(last_write_code, 32'(dut.write_code)) != 1)
        fail($sformatf("write pointer code stepped from %h to %h", last_write_code, dut.write_code));
      write_steps++;
    end
    last_write_code = 32'(dut.write_code);
  end

  always @(posedge read_clk) begin
    if (dut.read_side_reset_n && 32'(dut.read_code) != last_read_code) begin
      if (bits_changed(last_read_code, 32'(dut.read_code)) != 1)
        fail($sformatf("read pointer code stepped from %h to %h", last_read_code, dut.read_code));
      read_steps++;
    end
    last_read_code = 32'(dut.read_code);
  end

  // Writer: items carry the epoch and a sequence number
  bit drop_pending = 0;

  // A write taken while a reset is pending belongs to the old epoch, because ready falls only at an edge
  always @(posedge write_clk) begin
    if (write_valid && write_ready && !drop_pending)
      written++;
    if (drop_pending) begin
      write_valid <= 1'b0;
    end else if (writing && written < ITEMS * (epoch + 1) && !(write_valid && !write_ready)) begin
      if ($urandom_range(99) < write_percent) begin
        write_valid <= 1'b1;
        write_data <= {8'(epoch), 24'(written - ITEMS * epoch)};
      end else begin
        write_valid <= 1'b0;
      end
    end else if (!(write_valid && !write_ready)) begin
      write_valid <= 1'b0;
    end
  end

  // Reader: order within an epoch, and nothing of an old epoch once a reset has passed
  always @(posedge read_clk) begin
    if (read_valid && read_ready) begin
      if (int'(read_data[31:24]) != expected_epoch) begin
        if (!(stale_allowed && int'(read_data[31:24]) == expected_epoch - 1))
          fail($sformatf("item %h read, epoch %0d expected", read_data, expected_epoch));
      end else if (int'(read_data[23:0]) != expected_sequence) begin
        fail($sformatf("item %h read, sequence %0d expected", read_data, expected_sequence));
        expected_sequence = int'(read_data[23:0]) + 1;
      end else begin
        expected_sequence++;
      end
      read_count++;
    end
    read_ready <= ($urandom_range(99) < read_percent);
  end

  // Reset one side, or the flush, in mid-traffic
  task automatic reset_in_traffic(int which);
    writing = 0;
    @(posedge write_clk);
    #0.1;
    case (which)
      0: write_reset_n = 1'b0;
      1: read_reset_n = 1'b0;
      default: flush_n = 1'b0;
    endcase
    drop_pending = 1;
    stale_allowed = 1;
    epoch++;
    written = ITEMS * epoch;
    expected_epoch = epoch;
    expected_sequence = 0;
    repeat (6) @(posedge read_clk);
    repeat (2) @(posedge write_clk);
    drop_pending = 0;
    stale_allowed = 0;
    write_reset_n = 1'b1;
    read_reset_n = 1'b1;
    flush_n = 1'b1;
    writing = 1;
  endtask

  initial begin
    finished = 0;
    errors = 0;
    #7.3;
    write_reset_n = 1'b1;
    read_reset_n = 1'b1;
    writing = 1;
    for (int phase = 0; phase < 4; phase++) begin
      write_percent = (phase == 1) ? 100 : (phase == 2) ? 30 : 80;
      read_percent = (phase == 1) ? 30 : (phase == 2) ? 100 : 80;
      wait (written >= ITEMS * (epoch + 1) - ITEMS / 2);
      if (phase < 3)
        reset_in_traffic(phase);
    end
    wait (written >= ITEMS * (epoch + 1));
    repeat (DEPTH * 8) @(posedge read_clk);
    repeat (DEPTH * 8) @(posedge write_clk);
    if (expected_sequence != ITEMS)
      fail($sformatf("the last epoch delivered %0d of %0d items", expected_sequence, ITEMS));
    if (write_steps < ITEMS || read_steps < ITEMS)
      fail($sformatf("only %0d write and %0d read pointer steps seen", write_steps, read_steps));
    $display("frame FIFO depth %0d, write %0.3f ns, read %0.3f ns: %0d items read, %0d errors", DEPTH, WRITE_PERIOD,
             READ_PERIOD, read_count, errors);
    finished = 1;
  end

endmodule

module frame_fifo_tb;

  localparam int COUNT = 13;

  logic [COUNT-1:0] finished;
  int errors [COUNT];

  // Every even depth from 24 to 48, half with the faster clock writing
  for (genvar i = 0; i < COUNT; i++) begin : depth
    frame_fifo_check #(
      .DEPTH        (24 + 2 * i),
      .WRITE_PERIOD ((i % 2 == 0) ? 1.667 + 0.0131 * i : 0.833 + 0.0071 * i),
      .READ_PERIOD  ((i % 2 == 0) ? 0.833 + 0.0093 * i : 1.667 + 0.0157 * i)
    ) u_check (
      .finished (finished[i]),
      .errors   (errors[i])
    );
  end

  initial begin
    #400000;
    $display("FIFO FAIL: depths not finished %b", ~finished);
    $finish;
  end

  initial begin
    int total;
    wait (&finished);
    total = 0;
    for (int i = 0; i < COUNT; i++)
      total += errors[i];
    if (total == 0)
      $display("FIFO PASS");
    else
      $display("FIFO FAIL: %0d errors", total);
    $finish;
  end

endmodule
