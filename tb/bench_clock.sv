// Bench clock source

`timescale 1ns / 1ps

module bench_clock (
  output logic clock
);

  // Period, start offset and centre-spread depth, set by the bench before time 0 ends
  realtime period_ns = 1.667;
  realtime start_ns = 0.2;
  real spread = 0.0;
  realtime spread_cycle_ns = 4000.0;

  realtime edge_time;
  realtime half;
  real phase;
  real triangle;
  longint cycles = 0;

  // Produce edges from an accumulated ideal time, so rounding to the picosecond never drifts
  initial begin
    clock = 1'b0;
    #0;
    edge_time = start_ns;
    #(start_ns);
    forever begin
      phase = (edge_time / spread_cycle_ns) - $floor(edge_time / spread_cycle_ns);
      triangle = (phase < 0.5) ? (4.0 * phase - 1.0) : (3.0 - 4.0 * phase);
      half = period_ns * (1.0 + spread * triangle) / 2.0;
      clock = 1'b1;
      cycles++;
      edge_time = edge_time + half;
      #(edge_time - $realtime);
      clock = 1'b0;
      edge_time = edge_time + half;
      #(edge_time - $realtime);
    end
  end

endmodule
