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

The quad's release run was started on the same build at the same time, with its own output folder so that the
whole run's report stayed in place, and had not ended when this record was written.
