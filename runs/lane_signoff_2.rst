Lane whole sign-off from a clean checkout
=========================================

`make signoff SIGNOFF_FLAGS=--record` ran in a fresh clone at 47f03f4 with an empty build folder. The flow rebuilt
the lane from the RTL to GDS and its three timing views, and the lane's whole run (build/signoff/spl_lane) ended in
SIGNOFF OPEN: 25 checks passed, and the only open check is mutants, which stands in the pending list::

    OPEN  mutants      1 of 2 items passed, 3118 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN spl_lane (not signed off): 25 passed; open: mutants

Setup and hold passed in both modes at the slow and fast corners (36 items), and so did drc on 36 of the die's 84
windows (no marker beyond the rules that stock blocks break), lvs, routing, grid, static drop, electrical, clocks,
crossings, equiv and rtl. The bench passed 16 of 16 runs, the netlist simulations 22 of 22, and the control-logic
draw of the mutants 15 of 20. The figures below were recorded into runs/signoff.csv by this run.

.. list-table::
   :header-rows: 1

   * - figure
     - lane_signoff_1 (214 rows)
     - this run (201 rows)
   * - setup slack, func, SS
     - 53.5 ps
     - 36.6 ps
   * - hold slack, FF
     - 9.9 ps
     - 11.5 ps
   * - static drop
     - 0.19%
     - 0.17% (1.19 mV)
   * - utilisation
     -
     - 58.0%
   * - die area
     - 7,525.7 um2
     - 7,068.6 um2
   * - mutants caught
     - 23 of 30
     - 25 of 30

The five survivors change junk after CONT (which the interface leaves unspecified), a reset value that is read only
with its valid bit low, the STP close bit through two inversions that cancel, the protocol register's reset value,
which delays one OPEN_ACCEPT by a slot where no latency is specified, and a look-up condition that the tracker's
answers make redundant.
