ECO 1: transmit buffer empty flag
=================================

Release 1.1's quad can count one transmit word twice. With lanes 0 to 2 down and empty and lane 3 up and idle,
a descriptor that the steering forwards in the cycle before lane 3's link falls reaches u_tx_buffer3 with
link_up at 0. The buffer discards it and sets credit_due and discard_due at edge k+1, while its registered empty
flag still reads 1 from cycle k. With no link up and steering_busy at 0 in cycle k+1, the buffer region's enable
clears at edge k+2 and the gate holds back edge k+3, so credit_return and discard_frame stay high for two
cycles. The steering and the register block, which run on the ungated clock, count two credits and two TX_DISCARD
counts for one word, and the host then holds 257 words of credit for a 256-word buffer. Release 1.0 has the
same fault.

Cause and fix
-------------

The enable reads the empty flags a cycle late, and the flag did not count a beat arriving in the current cycle.
The fix makes the flag count it (``eco/eco1/rtl.patch``)::

    empty <= ~beat_valid & ~frame_open & ~discarding & (words_held == 9'd0) & ...

A beat in cycle k then clears the flag at edge k+1, so the enable stays set through edge k+3, where the pulses
end. Every other signal that leaves a gated region was traced cycle by cycle (specification, Signals leaving
gated regions; review table F-2 and G-1 to G-13), and no other failing case was found.

The RTL and scripts of release 1.1 are unchanged, so ``make`` still rebuilds its database. ``make eco`` applies
the patch to a copy, synthesizes the copy (the reference for equivalence), and changes the finished quad by
script (``flow/top/eco1.tcl``, ``flow/top/eco1_finish.tcl``):

1. The script finds each empty flag's next-state gate behind the repair buffers, and tells its reset input from
   the idle terms by the one driver that all four gates share (the synchronous reset).
2. It inserts an AND2x2_ASAP7_75t_R (eco1_beat_and_L) on the gate's first idle input, whose second input takes
   the inverted beat_valid[L] from the steering's register output or its buffered copy nearest the gate. The
   scan flops have only QN, so that net already carries the inverted value.
3. With every other cell locked and the fill taken out, the new cells are legalized beside their gates, the fill
   is put back, and only the twelve touched nets lose their wires and are routed again.
4. The router cleans up patches on every net it loads (7,030 nets changed by a few patch shapes in the first
   trial). ``flow/common/splice_def.py`` therefore takes release 1.1's DEF and replaces only the twelve changed
   nets and the component list, and checks that no other net changed its connections. The router's own check
   then reads the spliced layout (``detailed_route -check_only``: 0 violations).

Release 1.1 has no spare cells, so this is a base-layer ECO: the new cells sit in filler sites.

Failing and passing lines
-------------------------

The bench run ``link_drop`` (``eco/eco1/bench.patch``, written from the interface document) drops the only live
link at offsets -8 to +2 cycles around a lone descriptor beat and around a payload beat, for each lane in turn,
and checks 256 words of credit on every lane and at most one TX_DISCARD count per frame after each case.

On release 1.1's RTL (``make eco-bench-base``)::

    eco: link_drop FAILED, see build/eco1/base_bench/logs/link_drop.log
    544.982 ns BENCH ERROR host transmit lane 0: credit returned beyond 256 words
    554.145 ns BENCH ERROR lane 0, drop at the descriptor, offset -3: TX_DISCARD rose by 2 and STEER_DROP by 0 for one frame
    554.145 ns BENCH ERROR lane 0, drop at the descriptor, offset -3: host holds 257 credit words of lane 0 after a frame that spent 1, expected 256
    1574.570 ns BENCH ERROR host transmit lane 1: credit returned beyond 256 words
    eco: 0 passed, 1 failed

Every lane fails the same way at offset -3, the first offset at which the descriptor reaches the buffer rather
than being dropped by the steering. On release_4's netlists, ``signoff run signoff/ecrins_spl_eco1.toml --only
gatesim -D synth=build/ecrins_spl/synth -D layout=build/ecrins_spl/final`` (eco1.gatesim_release, on the
release_4 build)::

    FAIL  gatesim      22 of 24 items passed, 451 s
          fail synth/test=link_drop: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 544.982 ns BENCH ERROR host transmit lane 0: credit returned beyond 256 words
          fail final/test=link_drop: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 544.982 ns BENCH ERROR host transmit lane 0: credit returned beyond 256 words

The other eleven runs pass there. On the patched RTL (``make eco-bench``)::

    eco: workload passed FIGURE host_bytes_per_cycle 7.784
    eco: link_drop passed
    eco: 12 passed, 0 failed

What changed
------------

The quad's final DEF of release_5 is the same byte for byte as the ECO of the release_4 build, and release_5's
release 1.1 quad and lane DEFs are the same as release_4's. The frozen check (whole run eco_signoff_1) gives:

.. list-table:: Changes against release 1.1's quad
   :header-rows: 1

   * - item
     - count
     - which
   * - cells added
     - 4
     - eco1_beat_and_0 to eco1_beat_and_3, AND2x2_ASAP7_75t_R, at (144.072, 70.2), (232.956, 124.2),
       (371.898, 76.68) and (498.42, 78.57) um
   * - cells rewired
     - 4
     - _48236_ (OR2x2), _48240_ (AO21x2), _48248_ and _48256_ (AO32x2), the empty flags' next-state gates
   * - cells resized, moved or removed
     - 0
     -
   * - fill
     - 14 fillers removed, 2 added and 21 changed of 1,136,711
     - in the four cells' rows; sign-off's placement check takes fill as fill
   * - nets rerouted
     - 12
     - the four new nets eco1_beat_held_0 to 3, the idle-term nets net9681, _28186_, _26256_ and _26081_, and
       the inverted beat_valid nets _06140_, net2430, net2434 and net21422, which gain the AND2 as a load
   * - masks
     - 18 drawn layers
     - GCut, Active, LIG, LISD, SDT, LVT, V0, M1, V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6 (``make eco-masks``);
       well, fin, Gate, the select and SLVT layers, V6 to V9 and M7 to M9 are the same

The new cells take the inverted beat_valid from 6.5 to 28.5 um away. Their paths have setup slack of 152.6 ps
and more at the slow corner and hold slack of 35.9 ps and more at the fast corner (flow's extraction,
``eco1_new_cells_setup.txt`` and ``eco1_new_cells_hold.txt``), so no repair was needed.

Timing before and after
-----------------------

Worst slack in sign-off, release 1.1's quad (quad_signoff_10 on release_4) against the ECO'd quad
(eco_signoff_1), in ps. The ECO's own targets allow 5 ps less:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func
     - SS
     - 19.878
     - 19.881
     - 37.908
     - 37.908
   * - func
     - TT
     - 133.869
     - 133.871
     - 22.977
     - 22.977
   * - func
     - FF
     - 191.246
     - 191.246
     - 8.988
     - 8.988
   * - shift
     - SS
     - 4456.226
     - 4456.226
     - 37.908
     - 37.908
   * - shift
     - TT
     - 4615.912
     - 4615.912
     - 22.977
     - 22.977
   * - shift
     - FF
     - 4701.569
     - 4701.569
     - 8.988
     - 8.988

Sign-off
--------

eco_signoff_1 is the ECO configuration's whole run on the release_4 build (``signoff run
signoff/ecrins_spl_eco1.toml -j 4``, 17:25 to 19:13, configuration f5db5d0). It passed 29 checks, frozen (15 of
15 items), goals (18 of 18), gatesim on the ECO'd netlists (24 of 24), equiv, rtl, drc and mutants among them.
It failed two checks that belong to that build, not to the ECO: levels, because that build had streamed the lane's
GDS again after the lane's own run, and record, because runs/signoff.csv had no row for the configuration yet.
Its power figure leaves the lanes out for the same reason as levels.

release_5 is the release 1.2 build: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` in a fresh clone at
f5db5d0 with an empty build folder (17:25), brought to 6c0a87b during the lane's whole run (the equivalence rule,
``make eco-masks`` and documents; no stage input changed). Its layouts are the same byte for byte as the
release_4 build's (lane and quad) and as eco_signoff_1's ECO. To save an hour, the recipe of ``make signoff`` was
stopped at 19:59 while the quad's whole run went on, and the ECO's whole run was started beside it by hand with
the command that the recipe holds; ``make checks`` and ``make eco-checks`` followed by hand.

release_5's runs, on one build:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - lane_signoff_8
     - ``signoff run signoff/spl_lane.toml -j 4 --record`` (from ``make signoff``)
     - SIGNOFF PASS, 27 checks; figures equal to lane_signoff_7's
   * - lane_release_5
     - ``signoff run signoff/spl_lane.toml --release -j 4 --out build/signoff/spl_lane.release``
     - SIGNOFF PASS, 28 checks, record 16 of 16
   * - quad_signoff_11
     - ``signoff run signoff/ecrins_spl.toml -j 4 --record`` (from ``make signoff``)
     - SIGNOFF PASS, 29 checks; figures equal to quad_signoff_10's
   * - eco_signoff_2
     - ``signoff run signoff/ecrins_spl_eco1.toml -j 4 --record`` (by hand, beside quad_signoff_11)
     - SIGNOFF PASS, 30 checks
   * - quad_release_3
     - ``signoff run signoff/ecrins_spl.toml --release -j 4 --out build/signoff/ecrins_spl.release``
     - SIGNOFF PASS, 30 checks, record 16 of 16
   * - eco_release_1
     - ``signoff run signoff/ecrins_spl_eco1.toml --release -j 4 --out build/signoff/ecrins_spl_eco1.release``
     - not finished: the machine restarted during the run, with drc and mutants left and every other check
       passed, and the build folder was lost

eco_signoff_2's lines for the ECO::

    PASS  frozen       15 of 15 items passed, 396 s
    PASS  gatesim      24 of 24 items passed, 2249 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        18 of 18 items passed, 0 s
    SIGNOFF PASS ecrins_spl_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Its rtl check proves 264 of 264 outputs and 6,591 of 6,591 registers' next states equal to the patched RTL, and
equiv the same against the patched RTL's synthesis. Mutants drawn from the patched RTL: 27 of 30 (survivors 11,
18 and 31) and 18 of 20 in control logic (92 and 98), the survivors of release 1.1. Coverage 98.6% of lines and
98.0% of branches. The goals hold the ECO to 4 cells added, none removed or moved, 12 nets rerouted, and setup and
hold within 5 ps of release 1.1's at every mode and corner. Power at the workload is 117.95 mW with the lanes and
SRAMs, and the static drop 1.62%, as in release 1.1.

The project's own checks on the same build: ``make checks`` (release 1.1's quad) and ``make eco-checks`` pass.
``make eco-checks`` proves the ECO'd netlist equal to the patched RTL (``No difference was found``, ``EQUIVALENT
(exit 0)``), shifts every chain (9 chains, 30,532 flops), finds no control output unknown after any reset on the
patched RTL and its synthesis, meets all 20 clock targets with release 1.1's figures (core_clk insertion 406.1
ps, skew 90.8 ps), and reads flat timing of +19.9 ps setup and +8.9 ps hold. ``make handoff``, ``make
handoff-check`` (22 checks, the hand-off timing of the ECO'd quad among them), ``make integration-check`` and
``make check-faults`` (10 checks, each failing on its bad input) pass. ``make eco-masks`` gives the 18 layers
above, as on the release_4 build.

release_6
---------

release_5's build folder was lost with the restart, so release_6 repeats every step of release 1.2 on one build:
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` in a fresh clone at 3b12af3 with an empty build folder
(22:17). Synthesis and every layout stage of the lane, the quad and the ECO finished by 22:25. The quad's final
DEF is the same byte for byte as release_4's (SHA-256 80524061782120e3 and on), and the runs' figures equal
release_5's. Once the lane's whole run had passed (22:48), the recipe was stopped while the quad's whole run
went on, and the other runs were started by hand with the recipe's commands. The ECO's whole run and release run,
first started beside the quad's two runs, were stopped by the kernel's out-of-memory handler at 22:53 and 23:12,
with four runs of the quad's size on 47 GB; they gave no verdict, and were run again two at a time once the
quad's runs had ended (23:35).

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - lane_signoff_9
     - ``signoff run signoff/spl_lane.toml -j 4 --record`` (from ``make signoff``, 22:25 to 22:48)
     - SIGNOFF PASS, 27 checks
   * - lane_release_6
     - ``signoff run signoff/spl_lane.toml --release -j 4 --out build/signoff/spl_lane.release`` (22:21 to
       22:44)
     - SIGNOFF PASS, 28 checks, record 16 of 16
   * - quad_signoff_12
     - ``signoff run signoff/ecrins_spl.toml -j 4 --record`` (from ``make signoff``, 22:48 to 23:35)
     - SIGNOFF PASS, 29 checks
   * - quad_release_4
     - ``signoff run signoff/ecrins_spl.toml --release -j 4 --out build/signoff/ecrins_spl.release`` (22:49 to
       23:35)
     - SIGNOFF PASS, 30 checks, record 16 of 16
   * - eco_signoff_3
     - ``signoff run signoff/ecrins_spl_eco1.toml -j 4 --record`` (23:36 to 00:19)
     - SIGNOFF PASS, 30 checks
   * - eco_release_2
     - ``signoff run signoff/ecrins_spl_eco1.toml --release -j 4 --out build/signoff/ecrins_spl_eco1.release``
       (23:36 to 00:19)
     - SIGNOFF PASS, 31 checks, record 16 of 16

The whole runs wrote the same figures to runs/signoff.csv as release_5's, so the file did not change. The ECO's
lines in eco_release_2::

    PASS  frozen       15 of 15 items passed, 197 s
    PASS  rtl          6 of 6 items passed, 271 s
    PASS  gatesim      24 of 24 items passed, 1259 s
    PASS  drc          3 of 3 items passed, 2472 s
    PASS  mutants      2 of 2 items passed, 2602 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ecrins_spl_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Its figures: setup 0.019881 ns and hold 0.008988 ns, cell area 5,749.1 um2, power 117.95 mW, 26,318 cells
synthesized from the patched RTL, workload 7.784 bytes per cycle; mutants 27 of 30 (survivors 11, 18 and 31) and
18 of 20 in control logic (92 and 98); coverage 98.6% of lines and 98.0% of branches; rtl 264 of 264 outputs and
6,591 of 6,591 registers' next states proved equal to the patched RTL.

The project's checks followed on the same build (00:20 to 00:34): ``make checks`` and ``make eco-checks`` pass
(``EQUIVALENT (exit 0)`` for the ECO'd netlist against the patched RTL; 9 chains and 30,532 flops shifted;
reset states on the RTL and the netlists; 20 of 20 clock targets with core_clk insertion 406.1 ps and skew 90.8
ps; flat timing +19.9 ps setup and +8.9 ps hold), ``make handoff`` (28 files), ``make handoff-check`` (``HANDOFF
CHECK PASS, 22 checks``, the quad's hand-off timing 14.595 ps setup and 8.899 ps hold at worst), ``make
integration-check`` (the figures of release_5), ``make check-faults`` (``CHECK FAULTS PASS, 10 checks failed on
their bad inputs``) and ``make eco-masks`` (18 of 35 layers changed, the same as above).

Not checked
-----------

- ``link_drop`` drops a link only by clearing the lane's enable, on one live SAS lane at full rate with SSP
  frames and an 8-cycle gap in the host stream, and counts TX_DISCARD as at most one per frame, because the ports
  do not tell a discarded frame from a sent one. The payload-beat sweep does not fail on release 1.1.
- No run targets the receive buffer's head and reservation terms of its empty flag (review table G-1 and G-2).
- The equivalence of the ECO'd quad ties the lanes' scan inputs low, as the RTL does. That a lane reads none of
  them with scan_en at 0 is proved on the placed lane only.
- The splice keeps every untouched net's wiring from release 1.1. The router's check of the spliced layout and
  sign-off's routing, drc and lvs checks passed on it; no separate check compares the untouched wiring shape by
  shape, beyond the frozen check's layers V6 to V9 and M7 to M9 and ``make eco-masks``.
