First lane placement
====================

The lane at 44b8b24 was synthesized (15,307 cells, 4,199 flops) and taken through the floorplan, scan swap, power
grid, global placement, stitching and legal placement, 16,836 cells in the 130 by 55 um core (40.9%). core_clk
failed by 158.5 ps with 954 failing endpoints. tx_clk and rx_clk met.

Every failing path started at a lane input on core_clk, which the constraints give 400 ps of the 833 ps cycle
outside the lane. No path between two registers failed.

.. list-table:: Failing endpoints by start point
   :header-rows: 1

   * - start point
     - endpoints
     - worst slack (ps)
   * - cfg_rate[*]
     - 851
     - -47.8
   * - aff_addr[*]
     - 60
     - -136.5
   * - cfg_sata
     - 39
     - -34.0
   * - cfg_sas_addr[*]
     - 2
     - -158.5
   * - cfg_timeout[*]
     - 1
     - -97.0
   * - cfg_idle_close[*]
     - 1
     - -40.3

The worst path ran from cfg_sas_addr[4] through 22 gates of the address comparison of the OPEN decoder::

    400.0  400.0 v input external delay
      2.7  402.7 v cfg_sas_addr[4] (in)
     ...
     21.4  938.3 ^ _26547_/Y (AO21x1_ASAP7_75t_L)
           779.8   data required time
          -158.5   slack (VIOLATED)

The fix was in the RTL: every north input of the lane is now registered at the boundary before it fans out. The
configuration inputs are static per connection, so the extra stage costs nothing, and the tracker's answer keeps
its bits aligned because they are registered together. With that change (6a17a6a) and timing repair added to the
placement stage, the lane met all three clocks.

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - cells placed
     - utilisation
     - core_clk WNS (ps)
     - core_clk TNS (ps)
   * - lane_place_1
     - 16,836
     - 40.9%
     - -158.5
     - -22,954
   * - lane_place_2
     - 17,338
     - 42.6%
     - 0.0
     - 0

Both placements passed the floorplan and scan check, the equivalence check of the placed netlist against the RTL
and the early sign-off checks of the constraints. Hold, clock insertion and skew were not checked, because no
clock tree is built at this stage.

At FRAME_FIFO_DEPTH 48 the lane synthesized to 23,016 cells and filled 56.5% of the 130 by 55 um core at placement,
before the clock tree and hold repair, so the core grew to 214 rows (130.032 by 57.78 um). At bab3714 it places 24,696
cells at 53.3%, with all three clocks met, and the early sign-off checks of placement, constraints and exceptions
pass. The first detailed routing shorted pins to the M5 straps at the north edge, because the pins were placed before
the grid. The floorplan now keeps each strap pair and 0.2 um beside it free of pins, and the floorplan check fails on
any signal pin within 0.1 um of a strap.
