Lane whole sign-off of the release build
========================================

`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` ran in a fresh clone at a38bc33 with an empty build folder
(the release build, release_1). It rebuilt the lane from RTL to GDS and its three timing views, then ran the lane's
whole sign-off (build/signoff/spl_lane), which ended in SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 206 s
    PASS  drc          3 of 3 items passed, 1305 s
    PASS  ir           2 of 2 items passed, 1320 s
    PASS  mutants      2 of 2 items passed, 1616 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Since lane_signoff_3 the lane has a new RTL (the answer timer of an OPEN starts at the OPEN's EOAF), assertions on
its clock gate that synthesis ignores, and a flow that keeps repair off its port nets. A clean-clone run at f0eaabd
failed the electrical check on that last point (core_rst_n and tx_rst_n met a reset gate beside their buffer), and
the fix (b5ba28e) was judged by `signoff run --only electrical,slack,...` on a build of the same commit before this
run.

.. list-table::
   :header-rows: 1

   * - figure
     - lane_signoff_3
     - lane_signoff_4
   * - setup slack, SS
     - +36.6 ps
     - +70.5 ps
   * - hold slack, FF
     - +11.5 ps
     - +9.2 ps
   * - static drop
     - 0.17%
     - 0.18% (1.27 mV, limit 1%)
   * - DRC markers beyond stock rules
     - 0
     - 0 (14,148 in stock rules)
   * - mutants caught
     - 26 of 30 (control 15 of 20)
     - 27 of 30 (control 15 of 20)
   * - cells synthesized / placed
     - 23,052 / 25,453
     - 23,099 / 25,585
   * - utilisation
     - 58.0%
     - 58.1%
   * - power at the workload
     - 9.98 mW
     - 9.92 mW

Not judged by the run: antenna (the kit has no antenna rules) and levels (the lane holds no hardened block).
