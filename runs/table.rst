Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C), with scan flops, clock gates, 5% derates and
the specification's uncertainty. Placement rows use ideal clocks, because no clock tree is built yet, and leave hold,
global-route overflow and DRC empty. From the clock tree on, clocks are propagated, hold is the worst slack in ps at
the fast corner, and routed rows are timed on their extraction. DRC counts the router's violations.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - design and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - lane_place_1
     - spl_lane
     - 44b8b24
     - placement
     - -158.5
     - -22,954
     -
     -
     -
     - 2,901
     - lane_place_1.rst
   * - lane_place_2
     - spl_lane
     - 6a17a6a, flow 8f09a95
     - placement
     - 0.0
     - 0
     -
     -
     -
     - 3,028
     - lane_place_1.rst
   * - quad_place_1
     - ecrins_spl
     - 6a17a6a
     - placement
     - -399.2
     - -40,454
     -
     -
     -
     - 4,939
     - quad_place_1.rst
   * - quad_place_2
     - ecrins_spl
     - 6a17a6a, flow 31c078a
     - placement
     - 0.0
     - 0
     -
     -
     -
     - 5,130
     - quad_place_1.rst
   * - quad_place_3
     - ecrins_spl
     - dad5b77, flow 2d5146d
     - placement
     - -49.7
     - -82
     -
     -
     -
     - 5,236
     - quad_place_1.rst
   * - lane_place_3
     - spl_lane
     - dad5b77, flow 2d5146d
     - placement
     - 0.0
     - 0
     -
     -
     -
     - 3,053
     - lane_place_1.rst
   * - lane_place_4
     - spl_lane
     - bab3714, flow 2c4d36d (214 rows)
     - placement
     - 0.0
     - 0
     -
     -
     -
     - 3,973
     - lane_place_1.rst
   * - quad_place_4
     - ecrins_spl
     - bab3714, flow 2c4d36d (595 rows)
     - placement
     - 0.0
     - 0
     -
     -
     -
     - 5,457
     - quad_place_1.rst
   * - lane_route_1
     - spl_lane
     - dad5b77, flow 1feb4f1
     - detailed route
     - 0.0
     - 0
     - 15.0
     - 0
     - 184
     -
     - lane_route_1.rst
   * - lane_route_2
     - spl_lane
     - bab3714, flow 2cd991b
     - GDS, whole sign-off
     - 0.0
     - 0
     - 9.9
     - 0
     - 0
     - 4,061
     - lane_route_1.rst
   * - quad_route_1
     - ecrins_spl
     - flow 5375eda (clean copy)
     - clock tree
     - -100.9
     - -5,111
     - -104.9
     -
     -
     -
     - quad_route_1.rst
   * - quad_route_3
     - ecrins_spl
     - flow 0c12dfd (clean copy)
     - GDS
     - 0.0
     - 0
     - 2.8
     - 0
     - 1
     -
     - quad_route_1.rst
   * - quad_route_5
     - ecrins_spl
     - ae9a852, flow ae9a852
     - GDS, whole sign-off
     - 0.0
     - 0
     - 9.7
     - 0
     - 0
     -
     - quad_route_1.rst
   * - lane_route_3
     - spl_lane
     - db24e7f (201 rows)
     - GDS
     - 0.0
     - 0
     - 12.8
     - 0
     - 0
     - 4,066
     - lane_route_2.rst
   * - quad_route_6
     - ecrins_spl
     - db24e7f (582 rows)
     - GDS
     - 0.0
     - 0
     - 7.2
     - 0
     - 0
     -
     - quad_route_1.rst
   * - quad_route_7
     - ecrins_spl
     - 8d048dd (582 rows)
     - GDS
     - 0.0
     - 0
     - 11.3
     - 0
     - 0
     -
     - quad_route_1.rst
   * - quad_signoff_2
     - ecrins_spl
     - 9d0ab04, empty build
     - sign-off, all but mutants
     - 0.0
     - 0
     - 10.1
     - 0
     - 0
     - 5,800
     - quad_signoff_2.rst
   * - lane_signoff_2
     - spl_lane
     - 47f03f4, clean checkout
     - whole sign-off
     - 36.6
     - 0
     - 11.5
     - 0
     - 0
     - 4,066
     - lane_signoff_2.rst
   * - lane_signoff_3
     - spl_lane
     - d8d772a, clean checkout
     - whole sign-off, SIGNOFF PASS
     - 36.6
     - 0
     - 11.5
     - 0
     - 0
     - 4,066
     - lane_signoff_3.rst
   * - quad_signoff_3
     - ecrins_spl
     - 47f03f4, clean checkout
     - whole sign-off, SIGNOFF OPEN
     - 0.0
     - 0
     - 10.1
     - 0
     - 0
     - 5,800
     - quad_signoff_3.rst
   * - lane_signoff_4
     - spl_lane
     - a38bc33, clean checkout (release_1)
     - whole sign-off, SIGNOFF PASS
     - 70.5
     - 0
     - 9.2
     - 0
     - 0
     - 4,075
     - lane_signoff_4.rst
   * - quad_signoff_4
     - ecrins_spl
     - a38bc33, clean checkout (release_1)
     - whole sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.4
     - 0
     - 0
     - 6,015
     - quad_signoff_4.rst
   * - area_1
     - spl_lane, ecrins_spl
     - f9a00ae, working build
     - finished
     - 0.0
     - 0
     - lane 10.4, quad 9.4
     - 0
     - 0
     - 3,998 lane
     - area_1.rst
   * - lane_signoff_5
     - spl_lane
     - 538c27f, clean checkout (release_2)
     - whole sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 8.7
     - 0
     - 0
     - 3,998
     - release_2.rst
   * - quad_signoff_5
     - ecrins_spl
     - 538c27f, clean checkout (release_2)
     - whole sign-off, SIGNOFF FAIL (electrical, slack, drc)
     - 0.0
     - 0
     - -0.2
     - 0
     - 0
     - 5,813
     - release_2.rst
   * - quad_signoff_6
     - ecrins_spl
     - 3e77d07, working build (candidate_1)
     - whole sign-off, SIGNOFF FAIL (drc, levels)
     - 0.0
     - 0
     - 3.7
     - 0
     - 0
     - 5,814
     - release_2.rst
   * - area_2
     - spl_lane, ecrins_spl
     - 1ec18b7 to 52f6eb5, working builds
     - finished
     - 0.0
     - 0
     - lane 11.0, quad 9.2
     - 0
     - 0
     - 3,982 lane
     - area_2.rst
   * - lane_signoff_6
     - spl_lane
     - 52f6eb5, clean checkout (release_3)
     - whole sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.4
     - 0
     - 0
     - 3,982
     - release_2.rst
   * - quad_signoff_7
     - ecrins_spl
     - 52f6eb5, clean checkout (release_3)
     - whole sign-off, SIGNOFF FAIL (levels)
     - 0.0
     - 0
     - 12.2
     - 0
     - 0
     - 5,805
     - release_2.rst
   * - quad_signoff_8
     - ecrins_spl
     - 96b804c, clean checkout (release_3)
     - whole sign-off, stopped after 18 checks passed
     -
     -
     -
     -
     -
     -
     - release_2.rst
   * - quad_signoff_9
     - ecrins_spl
     - 19f1431, clean checkout (release_3)
     - whole sign-off, lost when the machine stopped
     -
     -
     -
     -
     -
     -
     - release_2.rst
   * - lane_signoff_7
     - spl_lane
     - 022d37f, clean checkout (release_4)
     - whole sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.4
     - 0
     - 0
     - 3,982
     - release_2.rst
   * - lane_release_4
     - spl_lane
     - 022d37f, clean checkout (release_4)
     - release sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.4
     - 0
     - 0
     - 3,982
     - release_2.rst
   * - quad_signoff_10
     - ecrins_spl
     - 022d37f, clean checkout (release_4)
     - whole sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.0
     - 0
     - 0
     - 5,749
     - release_2.rst
   * - quad_release_2
     - ecrins_spl
     - 022d37f, clean checkout (release_4)
     - release sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.0
     - 0
     - 0
     - 5,749
     - release_2.rst
   * - eco_signoff_1
     - ecrins_spl_eco1
     - f5db5d0 on the release_4 build
     - whole sign-off, SIGNOFF FAIL (levels and record only)
     - 0.0
     - 0
     - 9.0
     - 0
     - 0
     - 5,749
     - eco_1.rst
   * - lane_signoff_8
     - spl_lane
     - f5db5d0 to 6c0a87b, clean checkout (release_5)
     - whole sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.4
     - 0
     - 0
     - 3,982
     - eco_1.rst
   * - lane_release_5
     - spl_lane
     - 6c0a87b, clean checkout (release_5)
     - release sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.4
     - 0
     - 0
     - 3,982
     - eco_1.rst
   * - quad_signoff_11
     - ecrins_spl
     - 6c0a87b, clean checkout (release_5)
     - whole sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.0
     - 0
     - 0
     - 5,749
     - eco_1.rst
   * - quad_release_3
     - ecrins_spl
     - 6c0a87b, clean checkout (release_5)
     - release sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.0
     - 0
     - 0
     - 5,749
     - eco_1.rst
   * - eco_signoff_2
     - ecrins_spl_eco1
     - 6c0a87b, clean checkout (release_5)
     - whole sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.0
     - 0
     - 0
     - 5,749
     - eco_1.rst
   * - eco_release_1
     - ecrins_spl_eco1
     - 6c0a87b, clean checkout (release_5)
     - release sign-off, not finished (the machine restarted with drc and mutants left)
     -
     -
     -
     -
     -
     -
     - eco_1.rst
   * - lane_signoff_9
     - spl_lane
     - 3b12af3, clean checkout (release_6)
     - whole sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.4
     - 0
     - 0
     - 3,982
     - eco_1.rst
   * - lane_release_6
     - spl_lane
     - 3b12af3, clean checkout (release_6)
     - release sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.4
     - 0
     - 0
     - 3,982
     - eco_1.rst
   * - quad_signoff_12
     - ecrins_spl
     - 3b12af3, clean checkout (release_6)
     - whole sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.0
     - 0
     - 0
     - 5,749
     - eco_1.rst
   * - quad_release_4
     - ecrins_spl
     - 3b12af3, clean checkout (release_6)
     - release sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.0
     - 0
     - 0
     - 5,749
     - eco_1.rst
   * - eco_signoff_3
     - ecrins_spl_eco1
     - 3b12af3, clean checkout (release_6)
     - whole sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.0
     - 0
     - 0
     - 5,749
     - eco_1.rst
   * - eco_release_2
     - ecrins_spl_eco1
     - 3b12af3, clean checkout (release_6)
     - release sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 9.0
     - 0
     - 0
     - 5,749
     - eco_1.rst
   * - lane_signoff_11
     - spl_lane
     - d641b1b, clean checkout (release_8)
     - whole sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 8.5
     - 0
     - 0
     - 4,003
     - dataflow_1.rst
   * - lane_release_8
     - spl_lane
     - d641b1b, clean checkout (release_8)
     - release sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 8.5
     - 0
     - 0
     - 4,003
     - dataflow_1.rst
   * - quad_signoff_14
     - ecrins_spl
     - d641b1b, clean checkout (release_8)
     - whole sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 1.5
     - 0
     - 0
     - 6,148
     - dataflow_1.rst
   * - quad_release_5
     - ecrins_spl
     - d641b1b, clean checkout (release_8)
     - release sign-off, SIGNOFF PASS
     - 0.0
     - 0
     - 1.5
     - 0
     - 0
     - 6,148
     - dataflow_1.rst

   * - lane_outline_a
     - spl_lane
     - 12e03f1's settings on b91bf44's RTL with depth 32 (outline_a)
     - final
     - +27.6 (flow)
     - 0
     - 13.4
     - 0
     - 0
     - 3,034
     - link_1.rst
   * - quad_outline_a
     - ecrins_spl
     - the same (outline_a)
     - final; sign-off slack, electrical and clocks PASS
     - 0.0
     - 0
     - 12.0
     - 0
     - 0
     - 5,665
     - link_1.rst
   * - lane_signoff_12
     - spl_lane
     - 0283f7d, release_9
     - whole sign-off, SIGNOFF FAIL (electrical, drc)
     - +74.1
     - 0
     - 14.7
     - 0
     - 1
     - 3,121
     - link_1.rst
   * - lane_signoff_13
     - spl_lane
     - 2fa7366, release_9
     - whole sign-off, SIGNOFF PASS
     - +67.4
     - 0
     - 11.4
     - 0
     - 0
     - 3,124
     - link_1.rst
   * - lane_release_9
     - spl_lane
     - 6b5e3e9 (lane of 2fa7366), release_9
     - release sign-off, SIGNOFF PASS
     - +67.4
     - 0
     - 11.4
     - 0
     - 0
     - 3,124
     - link_1.rst
   * - quad_signoff_15
     - ecrins_spl
     - 62edaf5, release_9
     - whole sign-off, stopped after lock FAIL (locked testbench changed)
     -
     -
     -
     -
     -
     -
     - link_1.rst
   * - quad_signoff_16
     - ecrins_spl
     - 6b5e3e9, release_9
     - whole sign-off, stopped after lvs FAIL (2 shorts into u_lane2, u_lane3)
     -
     -
     -
     -
     -
     -
     - link_1.rst
   * - quad_signoff_17
     - ecrins_spl
     - 74a54c8, release_9
     - whole sign-off, SIGNOFF OPEN (mutants)
     - +60.2
     - 0
     - 7.3
     - 0
     - 0
     - 6,192
     - link_1.rst
   * - quad_release_6
     - ecrins_spl
     - 0fd18df (quad of 74a54c8), release_9
     - release sign-off, SIGNOFF FAIL (mutants)
     - +60.2
     - 0
     - 7.3
     - 0
     - 0
     - 6,192
     - link_1.rst
   * - lane_signoff_14
     - spl_lane
     - 8d508e4 (lane of 2fa7366), release_9
     - whole sign-off, SIGNOFF PASS (die-area goal 5,415 um2)
     - +67.4
     - 0
     - 11.4
     - 0
     - 0
     - 3,124
     - link_1.rst
   * - quad_signoff_18
     - ecrins_spl
     - 8d508e4 (quad of 74a54c8), release_9
     - whole sign-off, SIGNOFF FAIL (levels: lane GDS streamed again)
     - +60.2
     - 0
     - 7.3
     - 0
     - 0
     - 6,192
     - link_1.rst
   * - lane_signoff_15
     - spl_lane
     - 8d508e4 (lane of 2fa7366), release_9
     - whole sign-off, SIGNOFF PASS (die-area goal 5,415 um2)
     - +67.4
     - 0
     - 11.4
     - 0
     - 0
     - 3,124
     - link_1.rst
   * - quad_signoff_19
     - ecrins_spl
     - 8d508e4 (quad of 74a54c8), release_9
     - whole sign-off, SIGNOFF OPEN (mutants; die-area goal 76,435 um2 met)
     - +60.2
     - 0
     - 7.3
     - 0
     - 0
     - 6,192
     - link_1.rst
   * - lane_signoff_16
     - spl_lane
     - d522542, trial build
     - whole sign-off, SIGNOFF FAIL (mutants 25 of 30)
     - +42.0
     - 0
     - 15.0
     - 0
     - 0
     - 3,119
     - link_2.rst
   * - quad_signoff_20
     - ecrins_spl
     - d522542, trial build
     - whole sign-off, SIGNOFF FAIL (levels, record; mutants open)
     - +35.7
     - 0
     - 11.1
     - 0
     - 0
     - 6,262
     - link_2.rst
   * - lane_signoff_17
     - spl_lane
     - d4220a4 (lane of 7fb6eb1), release_10
     - whole sign-off, SIGNOFF FAIL (a pending row with nothing under it)
     - +76.4
     - 0
     - 11.1
     - 0
     - 0
     - 3,130
     - link_2.rst
   * - lane_signoff_18
     - spl_lane
     - 7e7e97f (lane of 7fb6eb1), release_10
     - whole sign-off, SIGNOFF PASS
     - +76.4
     - 0
     - 11.1
     - 0
     - 0
     - 3,130
     - link_2.rst
   * - lane_release_10
     - spl_lane
     - e4db056 (lane of 7fb6eb1), release_10
     - release sign-off, SIGNOFF PASS
     - +76.4
     - 0
     - 11.1
     - 0
     - 0
     - 3,130
     - link_2.rst
   * - quad_signoff_21
     - ecrins_spl
     - e4db056 (quad of 7fb6eb1), release_10
     - whole sign-off, SIGNOFF FAIL (drc, 1 marker; mutants open)
     - +39.7
     - 0
     - 8.0
     - 0
     - 0
     - 6,138
     - link_2.rst
   * - quad_signoff_22
     - ecrins_spl
     - 8484686, release_10
     - whole sign-off, SIGNOFF OPEN (mutants), after the ECO stage
     - +39.7
     - 0
     - 8.0
     - 0
     - 0
     - 6,138
     - link_2.rst
   * - quad_release_7
     - ecrins_spl
     - 8484686, release_10
     - release sign-off, SIGNOFF FAIL (mutants), after the ECO stage
     - +39.7
     - 0
     - 8.0
     - 0
     - 0
     - 6,138
     - link_2.rst

Some records hold runs that are not rows of this table: quad_hold_1.rst counts the quad's hold buffers by endpoint
class on the e71baf2 build, on the rebuilt lane and on release_1, handoff_1.rst checks the hand-off views,
lane_release_1.rst and quad_release_1.rst are the release runs on release_1 (SIGNOFF PASS at both), and repeat_1.rst
compares the stage outputs of three builds and a rebuild of the quad at 746e98f with release_1 (the same layout),
and tests_1.rst runs the bench, coverage, gatesim and mutants checks with the bench at 5135da1 on those layouts.
area_1.rst follows the release 1.0 cell counts to their causes through the builds that decided each fix, area_2.rst
the buffer regions and the placer's early repairs, and release_2.rst holds the release 1.1 builds (release_2,
release_3 and release_4), their release runs (lane_release_2, lane_release_3, lane_release_4, quad_release_2) and
the before-and-after table. eco_1.rst holds ECO 1 and the release 1.2 builds (release_5 and release_6), and
dataflow_1.rst the placements of the quad arranged by data flow and the release 1.3 builds (release_7, lost with
its machine, and release_8), and link_1.rst the link-layer repairs, the depth-32 outline trials and the release 1.4
build (release_9), and link_2.rst the repairs at a BREAK, their trial build and the release 1.5 build (release_10)
with its ECO stage.
