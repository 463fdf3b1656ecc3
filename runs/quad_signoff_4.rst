Quad whole sign-off of the release build
========================================

`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` in a fresh clone at a38bc33 with an empty build folder (the
release build, release_1) rebuilt the quad around the lane of lane_signoff_4, ran the lane's whole sign-off to
SIGNOFF PASS, and then the quad's (build/signoff/ecrins_spl), which ended in SIGNOFF PASS with 29 checks passed::

    PASS  slack        39 of 39 items passed, 1060 s
    PASS  ir           2 of 2 items passed, 2041 s
    PASS  drc          3 of 3 items passed, 3187 s
    PASS  mutants      2 of 2 items passed, 3255 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ecrins_spl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run recorded its figures, and the lane's, into runs/signoff.csv. `make checks` then passed on the same build
(scan shift through all chains, four-state reset on RTL and netlists, 20 of 20 clock targets, flat timing), and
`make signoff` ended without error after 106 minutes (19:36 to 21:22 on 15 cores, with other runs beside it).

Two earlier clean-clone runs of this work stopped before a verdict. At f0eaabd the lane's electrical check failed,
because setup repair had left a reset gate on core_rst_n and tx_rst_n beside their new buffer (fixed in b5ba28e by
holding repair off the port nets). At b5ba28e the quad's route stage stopped at its own gate, setup -34.6 ps at
global route, on paths from the host transmit steering's beat_last into the four transmit buffers. The same inputs
had given a placement that closed in another build (the quad's global placement was not repeatable), so the
placement and tree repair now keep a 40 ps margin at a higher area price (a38bc33). That change was judged on the
failing placement first: it routed to +9.1 ps between flops in the flow's timing.

The setup slack of 0.0 ps is the lockup latch u_lane0_lockup_3, which borrows time on the path from
u_rx_buffer3.sram_address[6] and passes it only to u_lane0/scan_in, a false path in func mode. The worst path
between flops is u_host_tx_steering.beat_last to u_tx_buffer3.words_unread[8], at +5.9 ps (func, SS).

.. list-table::
   :header-rows: 1

   * - figure
     - quad_signoff_3
     - quad_signoff_4
   * - setup slack, func, SS
     - 0.0 ps
     - 0.0 ps (+5.9 ps between flops)
   * - hold slack, func, FF
     - +10.1 ps
     - +9.4 ps
   * - static drop
     - 1.89%
     - 1.37% (9.58 mV, limit 2%)
   * - DRC markers beyond stock rules
     - 0 (47,880 in stock rules)
     - 0 (46,467 in stock rules)
   * - power at the workload, lanes included
     - 117.9 mW
     - 118.0 mW
   * - cells of the top's own, synthesized / placed
     - 26,653 / 42,828
     - 26,653 / 44,135
   * - hold buffers
     - 4,354
     - 4,719
   * - cells over both levels (all_levels_cells)
     - 118,818
     - 119,006
   * - mutants caught
     - 25 of 30 (control 15 of 20)
     - 27 of 30 (control 15 of 20)

The three surviving mutants are the clock gate enables of u_lane3 and of the buffer region held at 1, and the
link-state preset of u_lane2 (review table, M-2 to M-4). Not judged by the run: antenna (the kit has no antenna
rules) and faults (none listed).

Note added later: the placement that closed in another build had been made with an older lane timing model,
which the quad's placement stages did not count among their inputs. With the lane's model of this build, the
quad's global placement repeats byte for byte (run record Repeatability of the layout stages).
