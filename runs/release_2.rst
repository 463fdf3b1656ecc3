Release 1.1 build
=================

Release 1.1 is release_4, the fourth build of this record, made in a fresh clone at 022d37f with an empty build
folder. Its first build, release_2, signed the lane off but not the quad, and release_3 carried the fixes that
followed it until the machine that ran it stopped during the quad's sign-off run. The fixes are told below in
order.

release_3
---------

release_3 began as a fresh clone at 1ec18b7 with an empty build folder. Each fix was then pulled into the same
clone, and only the stages whose inputs changed were made again: at 52f6eb5 the lane from its scan stage and the
quad from its floorplan, at 3a793b3 the quad from its tree stage, and at 96b804c and 19f1431 the quad from its
route stage. Its layouts are those of 19f1431. A second fresh clone built both levels at 96b804c, and then its
quad again at 19f1431: the final DEF, netlists, SPEF and the lane's views of both levels were the same byte for
byte as release_3's, and the GDS files differed only in their time stamps.

Lane. lane_signoff_6, ``signoff run signoff/spl_lane.toml -j 8 --record`` (10:04 to 10:42), gave SIGNOFF PASS
with 27 checks, and lane_release_3, ``signoff run signoff/spl_lane.toml --release -j 6 --out
build/signoff/spl_lane.release`` after it, SIGNOFF PASS with 28 checks and the record's 16 figures within their
tolerances::

    PASS  mutants      2 of 2 items passed, 1770 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    PASS  mutants      2 of 2 items passed, 2278 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS spl_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The lane's worst setup is +93.0 ps, from u_link_layer.u_open_decode.source[3] into source_low_at_least at the
slow corner in func mode, and its worst hold +9.4 ps at the fast corner in shift mode. Mutants: 27 of 30
(survivors 11, 17 and 24), control logic 17 of 20 (98, 107 and 109), as in release_2.

Quad. The quad took four builds in release_3:

- 52f6eb5. quad_signoff_7 (10:11 to 11:09) passed 28 checks and failed levels, because it had started before
  the lane's run had finished, so no lane run had yet judged the lane's GDS; the same run passed drc. `make
  checks` then missed one clock target: core_clk skew 108.5 ps (limit 100 ps), with u_rx_buffer3's SRAM clock at
  298.9 ps and the latest sink at 407.4 ps. Three SRAMs had kept their moved clock feeds with placement
  estimates 63 to 72 ps ahead of the gated leaves, and their routed clocks came 25 to 42 ps earlier than
  estimated. Fix 3a793b3 holds a moved SRAM clock to 45 ps ahead of the gated leaves.
- 3a793b3. The skew came to 91.1 ps, but the quad finished 2.8 ps short of setup in the flow's own timing, on
  reg_wdata[31] into u_reg_block.request_data[31], whose input the tree stage had padded for hold with eight
  buffers. Fix 96b804c repairs setup on the extracted routes in the route stage.
- 96b804c. quad_signoff_8 was stopped after 18 checks had passed, slack among them, when one-corner timing of
  the final wires, which counts the port budgets from a register chosen on the extracted tree, read -1.6 ps on
  reg_wdata[26] where the flow read +13.8 ps: the flow had chosen the register on estimated wires. Fix 19f1431
  extracts and reads the constraints again before the repair on the extracted routes and before the finish
  stage's report.
- 19f1431. The flow's worst setup is +16.3 ps (+14.7 ps at the slow corner alone), hold +8.9 ps, and `make
  checks` passed. quad_signoff_9, its whole run, had passed its first checks when the machine that ran it
  stopped; its build folder was lost with the machine, so no figure of that run stands.

release_4
---------

release_4 is ``make lane-finish lane-views top-finish`` in a fresh clone at 022d37f with an empty build folder
(12:38 to 13:00), with the sign-off runs and the project's checks on the same build after it. 022d37f changes
only the counting script after 19f1431, and the quad's final DEF is the same byte for byte as release_3's (SHA-256
80524061782120e3 and on).

Lane. lane_signoff_7, ``signoff run signoff/spl_lane.toml -j 8 --record`` (12:49 to 13:14), gave SIGNOFF PASS
with 27 checks, and lane_release_4, ``signoff run signoff/spl_lane.toml --release -j 6 --out
build/signoff/spl_lane.release`` (13:28 to 14:07), SIGNOFF PASS with 28 checks and the record's 16 figures within
their tolerances::

    PASS  mutants      2 of 2 items passed, 1535 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 2030 s
    PASS  mutants      2 of 2 items passed, 2347 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS spl_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The lane's figures equal lane_signoff_6's: setup +93.0 ps (u_link_layer.u_open_decode.source[3] into
source_low_at_least, slow corner, func mode), hold +9.4 ps (fast corner, shift mode), 3,981.6 um2 of cells, 10.11
mW. Mutants: 27 of 30 (survivors 11, 17 and 24), control logic 17 of 20 (98, 107 and 109).

Quad. quad_signoff_10, ``signoff run signoff/ecrins_spl.toml -j 8 --record`` (13:28 to 14:25), started after the
lane's whole run had ended and gave SIGNOFF PASS with 29 checks::

    PASS  slack        39 of 39 items passed, 1658 s
    PASS  power        8 of 8 items passed, 1744 s
    PASS  ir           2 of 2 items passed, 2404 s
    PASS  mutants      2 of 2 items passed, 2933 s
    PASS  drc          3 of 3 items passed, 3396 s
            note: the deck ran on 180 of the die's 896 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ecrins_spl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup is +19.9 ps at the slow corner in func mode, from reg_wdata[18] into
u_reg_block.request_data[18] within the register port's budget, and its worst hold +9.0 ps at the fast corner,
from u_rx_buffer3.assembly[107] into its SRAM. Between flops, flat timing in ``make checks`` reads +19.9 ps, from
u_clock_reset.u_core_reset.second_stage into u_reg_block.lane_idle_close[62]. Cell area is 5,748.7 um2, routed
wire 508.9 mm, and power 117.95 mW with four lanes and ten SRAMs. The static drop is 1.33% on VDD and 1.62% on
VSS. Mutants: 27 of 30 (11, 18 and 31 survive), control logic 18 of 20 (92 and 98), as in quad_signoff_6.

Sign-off's DRC judged no marker at either level. The markers of the stock classes that it leaves unjudged, in
its sampled windows (lane 36 of 78, quad 180 of 896), were 15,505 at the lane (9,028 V2.M3.AUX.2, 2,939 M1.S.2,
2,881 LIG.S.4-5 and 657 in nine other rules) and 46,286 at the quad (21,078 V2.M3.AUX.2, 10,220 V5.M6.AUX.2,
6,247 M1.S.2, 5,437 LIG.S.4-5, 1,693 M4.S.5 and 1,611 in ten other rules). The router left no violation at
either level.

quad_release_2, ``signoff run signoff/ecrins_spl.toml --release -j 8 --out build/signoff/ecrins_spl.release``
(14:28 to 15:16) on the same build after the whole run, gave SIGNOFF PASS with 30 checks and the record's 16
figures within their tolerances::

    PASS  drc          3 of 3 items passed, 2806 s
    PASS  mutants      2 of 2 items passed, 2876 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ecrins_spl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutant survivors are the same as in the whole run.

Checks on the same build. ``make checks`` passed (13:00 to 13:15): scan shift through all nine chains and
30,532 flops, four-state reset on RTL and netlists, 20 of 20 clock targets, and flat timing in both modes at both
corners (func: setup +19.9 ps slow, hold +8.9 ps fast). ``make handoff``, ``make handoff-check`` (HANDOFF CHECK
PASS, 20 checks), ``make integration-check`` (receive and transmit budgets met at both corners) and ``make
check-faults`` (9 checks each failed on its bad input) passed after it. The lane's GDS was the same file before
and after these targets, so the quad's levels check judged the GDS that the lane's runs had judged.

Before and after
----------------

release_1 is the release 1.0 build at a38bc33; after is release_4. Cells are counted on the finished DEFs by
``scripts/cell_kinds.py``, taps and fill left out, and hold buffers by class with ``make hold-classes``.

.. list-table:: Synthesized cells (``scripts/size_breakdown.py``; unit tables in the specification, Sizing)
   :header-rows: 1

   * - level
     - flops
     - output inverters, synthesized
     - output inverters after the scan stage
     - cells after the scan stage
   * - spl_lane
     - 6,013
     - 5,524
     - 1,438
     - 19,101 (23,099 synthesized)
   * - ecrins_spl
     - 6,591
     - 5,896
     - 5,567
     - 26,366 (26,653 synthesized)

.. list-table:: Placed cells by kind
   :header-rows: 1

   * - kind
     - lane, release_1
     - lane, release_4
     - quad, release_1
     - quad, release_4
   * - registers
     - 6,013
     - 6,013
     - 6,610
     - 6,610
   * - logic
     - 10,910
     - 10,911
     - 12,785
     - 12,761
   * - inverters
     - 6,101
     - 2,178
     - 7,400
     - 7,127
   * - repair buffers
     - 1,259
     - 960
     - 11,594
     - 11,458
   * - hold buffers
     - 618
     - 90
     - 4,719
     - 3,152
   * - port buffers, clock tree and others
     - 684
     - 702
     - 1,027
     - 998
   * - cells without taps
     - 25,585
     - 20,854
     - 44,135
     - 42,106
   * - taps
     - 909
     - 909
     - 9,936
     - 9,935

Over all levels (four lanes and the quad) the count goes from 146,475 to 125,522, 478 under the target of
126,000.

.. list-table:: Hold buffers by class, at the tree stage and finished
   :header-rows: 1

   * - class
     - lane, release_1
     - lane, release_4
     - quad, release_1
     - quad, release_4
   * - SRAM inputs
     - 0
     - 0
     - 1,743
     - 1,129, 1,328
   * - lane pins (phy_rx)
     - 0
     - 0
     - 752
     - 620, 620
   * - scan
     - 122
     - 13, 15
     - 1,568
     - 119, 174
   * - other (lane: north and phy_rx inputs; quad: host and register inputs, lane outputs)
     - 496
     - 75, 75
     - 656
     - 595, 1,030
   * - total
     - 618
     - 88, 90
     - 4,719
     - 2,463, 3,152

.. list-table:: Area, outline, timing and power
   :header-rows: 1

   * - figure
     - lane, release_1
     - lane, release_4
     - quad, release_1
     - quad, release_4
   * - die
     - 130.248 x 54.27 um, 7,068.6 um2
     - 129.384 x 54.27 um, 7,021.7 um2
     - 555.336 x 157.14 um, 87,265.5 um2
     - 551.88 x 157.14 um, 86,722.4 um2
   * - cell area (sign-off)
     - 4,074.6 um2
     - 3,981.6 um2
     - 6,014.8 um2
     - 5,748.7 um2
   * - utilisation (sign-off)
     - 58.1%
     - 57.2%
     - 54.1%
     - 53.9%
   * - routed wire
     - 119.8 mm
     - 119.8 mm
     - 526.0 mm
     - 508.9 mm
   * - placed half-perimeter (``make long-buses``)
     -
     -
     - 744.9 mm, 1,209 nets of 100 um or more
     - 753.7 mm, 1,247 nets of 100 um or more
   * - worst setup, hold (sign-off)
     - +70.5, +9.2 ps
     - +93.0, +9.4 ps
     - 0.0 (lockup latch), +9.4 ps; +5.9 ps between flops
     - +19.9 ps (+19.9 ps between flops, flat), +9.0 ps
   * - power at the workload (TT)
     - 9.92 mW
     - 10.11 mW
     - 118.05 mW with four lanes and ten SRAMs (19.20 mW of its own cells)
     - 117.95 mW with four lanes and ten SRAMs (18.2 mW of its own cells)
   * - static IR drop
     - 0.18%
     - 0.19%
     - 1.37%
     - 1.62%

The lane's power rose by 0.19 mW from release_1 (9.92 to 10.11 mW), as it had in release_2 (10.11 mW), and the
quad's worst static drop rose from 1.37% (9.58 mV) to 1.62% (11.4 mV on VSS, 1.33% on VDD), against its limit of
2%. No run separates the causes of either.

First build, release_2
----------------------

release_2 is `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` in a fresh clone at 538c27f with an empty build
folder (05:08 to 07:12), followed by the lane's release run on the same build. The lane is signed off there. The
quad's whole run failed on three items, whose fixes (fb2eed5, ad15307) moved the core_clk skew over its limit in a
rebuild, and a third fix (3e77d07) brought it back. The quad at 3e77d07 was then built in a working build from the
same lane and the same placed stages (candidate_1), and its whole run is quad_signoff_6.

Lane of release_2
~~~~~~~~~~~~~~~~~

The lane's stages are the same at 538c27f and 3e77d07 (the lane's clock tree stage read a changed scan order
script at 3e77d07 and wrote the same database byte for byte), so its runs stand for both.

lane_signoff_5, `signoff run signoff/spl_lane.toml -j 8 --record` on release_2::

    PASS  mutants      2 of 2 items passed, 1784 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

lane_release_2, `signoff run signoff/spl_lane.toml --release -j 6 --out build/signoff/spl_lane.release` on the
same build after it::

    PASS  mutants      2 of 2 items passed, 2747 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS spl_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Mutants: 27 of 30 (survivors 11, 17 and 24), control logic 17 of 20 (98, 107 and 109), as in tests_1.

Quad of release_2 and candidate_1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

quad_signoff_5, `signoff run signoff/ecrins_spl.toml -j 8 --record` on release_2, ended in SIGNOFF FAIL with 26
checks passed::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 9 pins over; worst u_tx_buffer1.rewrite_record[10]$_DFF_P_/D 1.762 ns (at most 0.32)
    FAIL  slack        37 of 39 items passed
            fail hold/func/FF: -0.000243 ns (at least 0), scan_in[1] to u_rx_buffer2.head_data[57]$_DFFE_PP_/SI
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (337.22, 105.70)

- Slew. One TIELO fed 53 constant loads across the die (the tracker's state SRAM write data, the lanes'
  lane_id pins, four constant flop inputs). Placement repair found no room for buffers behind it (RSZ-9917)
  and left them sharing one tie. Fix fb2eed5: repair_tie_fanout after global placement gives each load its own
  tie cell (59).
- Hold. The order by leaf had put each chain's first flop on its latest leaf, 43 ps after the mean arrival from
  which the scan input's least delay counts, and sign-off's per-corner reference found 0.2 ps missing where the
  flow's own timing saw none. Fix ad15307: at the quad, the run behind a scan input starts on its earliest leaf.
- DRC. One via-on-M1 marker in a routed cell pin in 180 of the quad's 896 windows, with no marker of the
  router. No fix was made for it alone; the rebuilt quad routes differently.

The rebuild at ad15307 then missed a clock target: core_clk skew 116.1 ps against 100 ps (`make checks`), because
the SRAM clock feed moved one level up had put u_rx_buffer2's SRAM at 285.1 ps. Fix 3e77d07 takes such a move
back where the SRAM would come more than 75 ps ahead of the gated tree's leaves. At the same fix measured against
each SRAM's own tree the skew was 104.9 ps, which is why the gated tree is the mark.

quad_signoff_6, `signoff run signoff/ecrins_spl.toml -j 8 --record` on candidate_1 (08:16 to 09:13), ended in
SIGNOFF FAIL with 27 checks passed::

    FAIL  drc          3 of 4 items passed, 3366 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (219.21, 93.28)
    PASS  mutants      2 of 2 items passed, 3372 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail spl_lane: no run of its own has judged this GDS; see 'signoff help levels'

The marker sits beside rebuffer583 and u_rx_buffer2.head_data[110] in the buffer band, in one of the 180 windows
drawn, where the router left no violation; release_2's quad had one marker of the same rule at another place. No
fix is made yet. The levels failure is of the working build: its `make checks` streamed the lane's GDS again
after the lane's run had judged it (the same layout with new time stamps), and the same run's power check then
left the lanes' power out. Mutants: 27 of 30 (11, 18, 31 survive), control logic 18 of 20 (92, 98), as in
tests_1. `make checks`, `make handoff-check` (20 checks), `make integration-check` and `make check-faults` (9
cases) pass on candidate_1.
