First quad placement
====================

The quad at 6a17a6a was synthesized with the lanes as blocks (23,966 cells with the four lanes and ten SRAMs, 5,853
flops) and placed against the lane's abstract and its placed timing view. The die is 555.3 by 158.0 um, with the
lanes at x = 5.184, 143.424, 281.664 and 419.904 um and 8 um channels. The first placement had no timing repair
after stitching, and core_clk and tx_clk failed.

.. list-table:: Worst start points before the fix
   :header-rows: 1

   * - start point
     - endpoints
     - worst slack (ps)
   * - u_reg_block.cfg_rate[*]
     - 8
     - -399.2
   * - u_tx_buffer1.beat_high
     - 31
     - -327.3
   * - u_host_tx_steering.beat_last
     - 49
     - -323.6
   * - u_tracker.generation[*]
     - 20
     - -251.6
   * - u_clock_reset.u_core_reset.second_stage
     - 237
     - -179.9

The worst group was a crossing. The register block's cfg_rate reaches each lane's tx_clk synchronizer, and the
lane's timing view shows that pin against tx_clk, so the quad timed it as a synchronous core_clk to tx_clk path::

    u_lane0/cfg_rate[1] (spl_lane)       1538.8 1937.9 -399.2 (VIOLATED)

The constraints now bound that crossing with a maximum delay of one core_clk period and drop its hold check, as
inside the lane. The other paths are long wires across the die between the buffers at the lane columns and the
host stream units and tracker at the centre, and the wide fanout of the top's reset. Timing repair after stitching
buffered them: the quad met all clocks, at a cost of 10,522 repair buffers.

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - cells placed
     - core_clk WNS (ps)
     - tx_clk WNS (ps)
     - TNS (ps)
   * - quad_place_1
     - 36,315
     - -327.3
     - -399.2
     - -40,454
   * - quad_place_2
     - 36,363
     - 0.0
     - 0.0
     - 0

The placed quad has 36,363 cells, above the top's ceiling of 30,000 in the limits, most of the excess being repair
buffers and the inverter behind each flop that the kit's scan flops need. A register stage near each lane column on
the beats from the steering and on the buffers' heads would cut the buffers. The floorplan and scan check passed.
Hold, clock insertion and skew were not checked, and the early sign-off check of the quad failed only on the scan
port budgets until the configuration follows the constraints' tenth of the period.
