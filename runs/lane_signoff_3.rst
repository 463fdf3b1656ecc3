Lane whole sign-off with the second round of bench checks
=========================================================

The lane was rebuilt in a fresh clone at d8d772a with an empty build folder (`make lane-finish lane-views`), and its
whole run passed::

    PASS  drc          3 of 3 items passed, 2365 s
    PASS  mutants      2 of 2 items passed, 2825 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS spl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The layout is the same as in lane_signoff_2, and so are its figures (setup +36.6 ps, hold +11.5 ps, static drop
0.17%, utilisation 58.0%), which the record check held to runs/signoff.csv. What changed is the bench: 09c1352
accepts a target's SSP OPEN as lane 0's first connection at a TIMEOUT of 3, a bound the specification now states,
and so catches a protocol register that resets to SMP. Mutants went from 25 to 26 of 30 (control draw 15 of 20).

The four survivors are junk after CONT (unspecified at the interface), a reset value of the receive input register
that is read only with its valid bit low, the STP close bit through two inversions that cancel, and a look-up
condition that the tracker's answers make redundant.
