Quad whole sign-off from a clean checkout
=========================================

`make signoff SIGNOFF_FLAGS=--record` in a fresh clone at 47f03f4 with an empty build folder rebuilt the quad around
the lane of lane_signoff_2 and ran its whole sign-off (build/signoff/ecrins_spl). It ended in SIGNOFF OPEN with 27
checks passed and two open, both in the pending list::

    PASS  drc          3 of 3 items passed, 5992 s
    OPEN  mutants      1 of 2 items passed, 6144 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    OPEN  levels       0 of 1 items passed, 0 s
            fail spl_lane: build/signoff/spl_lane/report.json says OPEN
    SIGNOFF OPEN ecrins_spl (not signed off): 27 passed; open: mutants, levels

Setup and hold passed in both modes at the slow and fast corners (39 items), and so did drc on 180 of the die's 896
windows (no marker beyond the rules that stock blocks break), lvs with the lanes' GDS merged in, routing, macros,
grid, static drop, electrical, clocks, sdc, crossings, equiv and rtl. The bench passed 19 of 19 runs and the netlist
simulations 22 of 22. The run recorded its figures into runs/signoff.csv.

The levels check was open only because the lane's run of that commit was OPEN on its mutants. Once the lane passed
whole at d8d772a (lane_signoff_3), the quad was rebuilt in the same clone and judged again on the groups that the
bench and the lane's run decide (build/signoff/ecrins_spl.tb)::

    PASS  bench        19 of 19 items passed, 488 s
    PASS  gatesim      22 of 22 items passed, 565 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/spl_lane: nothing fails under the pending row ecrins_spl:levels:spl_lane: remove the row

So levels passes on the lane's PASS, and its pending row was removed. The quad's layout, timing and decks were not
judged again at d8d772a, since only the bench, the documents and the sign-off configuration changed after 47f03f4.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - 0.0 ps
   * - hold slack, func, FF
     - +10.1 ps
   * - static drop
     - 13.3 mV (1.89% of the supply, limit 2%)
   * - DRC markers beyond stock rules
     - 0 (47,880 in stock rules)
   * - power at the workload, lanes included
     - 117.9 mW
   * - cells over both levels (sign-off's all_levels_cells)
     - 118,818
   * - mutants caught
     - 25 of 30 (control draw 15 of 20)
