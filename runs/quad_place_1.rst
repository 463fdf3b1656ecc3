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
   * - quad_place_3 (dad5b77)
     - 37,144
     - -49.7
     - 0.0
     - -82

The placed quad has 36,363 cells. The size check counts the synthesized netlist (23,966 cells), which stays under
the top's 30,000, but the placed count shows where the wires are long. Of the 12,646 buffers in a later placement
(dad5b77, 37,144 cells), tracing each buffer back to the first cell that is not a buffer, and forward to its loads,
gives these sources.

.. list-table:: Repair buffers by what they carry, placement at dad5b77
   :header-rows: 1

   * - nets
     - buffers
   * - tracker answer and lane configuration to the four lanes (aff_addr, cfg_sas_addr, cfg_timeout, cfg_idle_close)
     - 1,964 by load
   * - register block outputs
     - 933 by source
   * - receive buffer SRAM read data of lanes 0 and 3, the outer columns, to the arbiter
     - 1,271 by source
   * - scan_en tree
     - 686
   * - other receive and transmit buffer logic
     - 1,524 by source
   * - gates of the flattened top whose unit is no longer named
     - about 6,200 by source

Most of them buffer 64-bit buses that run from the centre of the die to all four lanes, or from the outer columns to
the centre, up to 280 um at SS. A register stage beside each lane column on the tracker answer and the
configuration, and one beside each receive buffer before the arbiter, would give those wires a whole cycle, so
that repair would buffer them for slew alone. The floorplan and scan check passed.
At dad5b77 two endpoints fail, both on the register port's read data: reg_rdata[31] leaves its flop through an
inverter of the smallest drive on a long wire to the north pins (-49.7 ps against the port budget), which repair did
not resize. Hold, clock insertion and skew were not checked, and the early sign-off check of the quad failed only on the scan
port budgets until the configuration follows the constraints' tenth of the period.
