Quad release run
================

`signoff run signoff/ecrins_spl.toml --release -j 8 --out build/signoff/ecrins_spl.release` ran on the release
build (release_1, the clean clone at a38bc33, after its `make signoff`), from 22:33 to 23:28 with nothing else
beside it but a rebuild of the quad's layout at four threads in another build folder (22:35 to 22:43,
runs/repeat_1), and with the
runs/signoff.csv that lane_signoff_4 and quad_signoff_4 had recorded. A release run applies the release bars:
every check runs, nothing may be open, the mutants bars are in percent, extra benches do not count, and the record
check compares the main figures with runs/signoff.csv. Its levels check read the lane's release run
(build/signoff/spl_lane.release, lane_release_1). It ended in SIGNOFF PASS::

    PASS  slack        39 of 39 items passed, 1356 s
    PASS  ir           2 of 2 items passed, 2118 s
    PASS  routing      6 of 6 items passed, 2729 s
    PASS  mutants      2 of 2 items passed, 3168 s
    PASS  drc          3 of 3 items passed, 3285 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ecrins_spl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of the run (the same as quad_signoff_4 within the record's tolerances): setup slack 0 ps, hold slack
+9.4 ps, power 118.05 mW with the lanes, cell area 6,014.8 um2, die area 87,265 um2, 31,399 timed endpoints, 14
exceptions over 134 endpoints, host bandwidth 7.784 bytes a cycle. DRC: 0 markers in judged rules on the 180 of
896 windows that the deck drew, and 46,467 in 16 rules that stock blocks break too. Mutants: 27 of 30 caught (90%
against 85%), control 15 of 20 (75% against 70%); one other mutant was proved equivalent and one set aside by
rule, and 23 were set aside and redrawn (RAM idle pins, unused reads, word order or scan mode).

Surviving mutants (the same draw as quad_signoff_4):

- all 11: u_lane3's link-state clock gate enable held at 1 (review table M-2);
- all 18: u_lane2's link_delay reset constant, bit 0 inverted (M-4);
- all 31: the buffer region's clock gate enable held at 1 (M-3);
- control 91: u_lane0's transmit FIFO full flag loses its write_accept term;
- control 92: u_lane0's receive FIFO load term write_active_seen held at 1;
- control 94: the host receive arbiter's beat_final takes head_second held at 1;
- control 98: u_lane2's frame assembly 'older' condition 'held != 0' held at 1;
- control 102: u_lane2's transmit path applies a head's connection rate in every cycle.

The five control survivors are listed in the review table's findings after RTL freeze; no test for them had been
written when this run was made. tests_1 gives those that followed.
