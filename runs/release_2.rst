Release 1.1 build
=================

release_2 is `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` in a fresh clone at 538c27f with an empty build
folder (05:08 to 07:12), followed by the lane's release run on the same build. The lane is signed off there. The
quad's whole run failed on three items, whose fixes (fb2eed5, ad15307) moved the core_clk skew over its limit in a
rebuild, and a third fix (3e77d07) brought it back. The quad at 3e77d07 was then built in a working build from the
same lane and the same placed stages (candidate_1), and its whole run is quad_signoff_6. Release 1.1 is therefore
not yet made: the quad's release run, and a clean-clone build at the final commit, are still to come.

Lane
----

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

Quad
----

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

Before and after
----------------

release_1 is the release 1.0 build at a38bc33; after is release_2's lane and candidate_1's quad (3e77d07). Cells
are counted on the finished DEFs by ``scripts/cell_kinds.py``, taps and fill left out, and hold buffers by class
with ``make hold-classes``.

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
     - lane, after
     - quad, release_1
     - quad, after
   * - registers
     - 6,013
     - 6,013
     - 6,610
     - 6,610
   * - logic
     - 10,910
     - 10,909
     - 12,785
     - 12,766
   * - inverters
     - 6,101
     - 2,027
     - 7,400
     - 7,115
   * - repair buffers
     - 1,259
     - 1,451
     - 11,594
     - 10,827
   * - hold buffers
     - 618
     - 88
     - 4,719
     - 3,289
   * - port buffers and clock tree
     - 682
     - 687
     - 1,025
     - 994
   * - cells without taps
     - 25,585
     - 21,177
     - 44,135
     - 41,603
   * - taps
     - 909
     - 909
     - 9,936
     - 9,935

Over all levels (four lanes and the quad) the count goes from 146,475 to 126,311.

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - class
     - lane, release_1
     - lane, after
     - quad, release_1
     - quad, after
   * - SRAM inputs
     - 0
     - 0
     - 1,743
     - 1,520
   * - lane pins (phy_rx)
     - 0
     - 0
     - 752
     - 620
   * - scan
     - 122
     - 14
     - 1,568
     - 127
   * - other (lane: north and phy_rx inputs; quad: host and register inputs, lane outputs)
     - 496
     - 74
     - 656
     - 1,022

.. list-table:: Area, outline, timing and power
   :header-rows: 1

   * - figure
     - lane, release_1
     - lane, after
     - quad, release_1
     - quad, after
   * - die
     - 130.248 x 54.27 um, 7,068.6 um2
     - 129.384 x 54.27 um, 7,021.7 um2
     - 555.336 x 157.14 um, 87,265.5 um2
     - 551.88 x 157.14 um, 86,722.4 um2
   * - cell area (sign-off)
     - 4,074.6 um2
     - 3,998.0 um2
     - 6,014.8 um2
     - 5,813.6 um2
   * - utilisation (sign-off)
     - 58.1%
     - 57.4%
     - 54.1%
     - 54.0%
   * - routed wire
     - 119.8 mm
     - 120.9 mm
     - 526.0 mm
     - 520.9 mm
   * - placed half-perimeter (``make long-buses``)
     -
     -
     - 744.9 mm, 1,209 nets of 100 um or more
     - 763.0 mm, 1,211
   * - worst setup, hold (sign-off)
     - +70.5, +9.2 ps
     - +58.2, +8.7 ps
     - 0.0 (lockup latch), +9.4 ps; +5.9 ps between flops
     - +36.4 (reg_wdata into u_reg_block.request_data), +3.7 ps; +35.2 ps between flops in the flow's timing
   * - power at the workload (TT)
     - 9.92 mW
     - 10.11 mW
     - 118.05 mW with four lanes and ten SRAMs (19.20 mW of its own cells)
     - 117.90 mW with four lanes at 10.11 mW and ten SRAMs (18.12 mW of its own cells); the run's own figure,
       77.48 mW, left the lanes out (see below)
   * - static IR drop
     - 0.18%
     - 0.21%
     - 1.37%
     - 1.41%

The lane's power rose by 0.19 mW, of which 0.11 mW is combinational, 0.04 mW sequential and 0.04 mW in the clock
tree (lane_signoff_5 against lane_signoff_4). No run separates the causes.

The path that limits the lane in lane_signoff_5 is u_link_layer.u_open_decode.source[3] to
u_link_layer.u_open_decode.source_low_at_least, +58.2 ps at the slow corner in func mode. The quad's in
quad_signoff_6 is reg_wdata[5] into u_reg_block.request_data[5], +36.4 ps; between registers the flow's own
timing of candidate_1 gives +35.2 ps from lane 3's registered credit into u_tx_buffer3.credit_due.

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
