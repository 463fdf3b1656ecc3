Bench checks for the control-logic survivors
============================================

The release runs left five of the 20 control-logic mutants alive at each level (lane_release_1,
quad_release_1). Each was worked through at the ports from the mutant simulation of the release run (its
mutated design with the bench rebuilt around it, one mutant a run). Six got a rule in the interface document and
a check or stimulus in the bench, and four change only values that no port shows (review table, M-7 to M-16):

- lane 90, transmit rate taken during a frame's end slots: the remote end now checks the fill until the lane's
  own CLOSE or BREAK (8ff4507), caught by test=errors;
- lane 106, a CONT run's closing copy clears the run: the drive lifts HOLD for one slot and no SATA primitive
  may go out three times in a row (eba43b3), caught by test=sata_hold;
- quad 91, the transmit FIFO's full flag low for its filling write: replies queue behind a long frame at an
  eighth of the rate (20a8847), caught by test=workload's scoreboard;
- quad 94, the receive arbiter changing lanes inside a buffer word: checked on every m_axis beat (7e3e950),
  caught by test=workload;
- quad 102, the connection rate following the FIFO head in every slot: a quarter-rate frame cut by BREAK, with
  the fill checked until the lane's own BREAK (20a8847), caught by test=workload;
- lane 98, lane 107, lane 109, quad 92 and quad 98 are not visible at the ports (arguments in the review table).

tests_1 is `signoff run CONFIG --only bench,coverage,gatesim,mutants -j 7` at both levels at 5135da1, side by side,
in the working build, whose layouts and netlists are the release build's (runs/repeat_1)::

    spl_lane    PASS  bench        16 of 16 items passed, 191 s
                PASS  coverage     3 of 3 items passed, 195 s
                PASS  gatesim      22 of 22 items passed, 650 s
                PASS  mutants      2 of 2 items passed, 944 s
    ecrins_spl  PASS  bench        19 of 19 items passed, 230 s
                PASS  coverage     3 of 3 items passed, 258 s
                PASS  gatesim      22 of 22 items passed, 592 s
                PASS  mutants      2 of 2 items passed, 1016 s

.. list-table::
   :header-rows: 1

   * - figure
     - release_1 (bench at a38bc33)
     - tests_1 (bench at 5135da1)
   * - lane mutants caught, all / control
     - 27 of 30 / 15 of 20
     - 27 of 30 / 17 of 20
   * - quad mutants caught, all / control
     - 27 of 30 / 15 of 20
     - 27 of 30 / 18 of 20
   * - host bandwidth at the workload
     - 7.784 bytes a cycle
     - 7.784 bytes a cycle
   * - bench walltime, eleven runs
     - 39.4 s
     - 38.1 s alone (bench_quiet, 00:59); 40.2 s (quad) and 40.4 s (lane) side by side

The lane's survivors are now 11, 17 and 24 of the first draw (lane_signoff_3) and 98, 107 and 109 of the control
draw; the quad's are 11, 18 and 31 (M-2 to M-4) and 92 and 98. The mutants check draws from the RTL's
expression text, so both draws are the release runs' draws. Each new check was seen to fail on its mutant,
with the bench rebuilt around the release run's mutated design, and all runs pass without a mutant. The case of
M-10 with core_clk stopped during reset was not run, because the bench clocks never stop. With the two levels' runs
side by side the eleven runs took 40.2 s and 40.4 s, and the sign-off command noted at the lane that over 40 s
slows gatesim and mutants; alone they took 38.1 s, against 39.4 s in the release run.

`make bench-four-state` (the eleven runs in the four-state simulator) passed all eleven at d6ae86b, 01:25.
