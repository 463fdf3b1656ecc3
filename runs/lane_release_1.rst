Lane release run
================

`signoff run signoff/spl_lane.toml --release -j 6 --out build/signoff/spl_lane.release` ran on the release build
(release_1, the clean clone at a38bc33, after its `make signoff`), with the runs/signoff.csv that lane_signoff_4
and quad_signoff_4 had just recorded. A release run applies the release bars: every check runs and nothing may be
open, and the record check compares the main figures with runs/signoff.csv. It ended in SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 2159 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS spl_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Surviving mutants: all 11 (a reset constant of the receive input register, bit 15), all 17 (fis_close's value
inverted), all 24 (the tracker look-up condition of discard_host held at 0), and in control logic 90 (the
transmit path's apply_rate case match held at 1), 98 (the primitive decoder's out_valid held at 1 as the
condition of its data branch), 106 (end_run held at 0 where cont_sent clears), 107 (the receive FIFO's read reset
held inactive in the transmit FIFO's combined reset) and 109 (the OPEN decoder's reset held inactive for
release_due). The three of the first draw are described in lane_signoff_3; no test had been written for the five
control survivors when this run was made. tests_1 gives those that followed.

The quad's release run on the same build ended in SIGNOFF PASS with 30 checks (quad_release_1).
