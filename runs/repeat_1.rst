Repeatability of the layout stages
==================================

The quad's global placement had been listed as not repeatable: the build folder of the working tree held a
4_global placement that differed from the one of a clean clone whose stage input sums were identical. This record
compares the stage outputs of three builds and finds the cause in the stage dependencies, not in the placer.

Builds compared (all with four threads a stage and the same installed place-and-route version):

- rel3: a fresh clone at b5ba28e with an empty build folder, `make signoff`, 19:08 to 19:13, where the quad's
  route stage stopped at its gate (setup -34.6 ps at global route);
- release_1: a fresh clone at a38bc33, `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`, 19:36 to 21:22;
- work: the working tree's build folder, whose quad stages 2_scan to 5_place were made at 16:41, before b5ba28e
  changed the lane's layout at 18:45, and whose lane was rebuilt at 18:39.

MD5 of the stage outputs (first eight digits)::

    output                          rel3      release_1  work (16:41)  work (rebuilt at 746e98f)
    spl_lane 4_global DEF           6641ff29  6641ff29   6641ff29      -
    spl_lane 5_place DEF            d51374a6  d51374a6   d51374a6      -
    spl_lane final DEF              731d6373  731d6373   731d6373      -
    spl_lane_slow.lib (view)        ab0ec471  ab0ec471   ab0ec471      -
    ecrins_spl 3_power DEF          e469edd7  e469edd7   e469edd7      e469edd7
    ecrins_spl 4_global DEF         f06f8dd6  f06f8dd6   a81dfc7c      f06f8dd6
    ecrins_spl 5_place DEF          3084e14e  88023ea4   1dd7adc1      88023ea4
    ecrins_spl 6_cts odb            -         b2274505   -             b2274505
    ecrins_spl 7_route odb          -         6e8bc04b   -             6e8bc04b
    ecrins_spl final DEF            -         2279977e   -             2279977e
    ecrins_spl final netlist        -         efbd1ba0   -             efbd1ba0

(rel3's 5_place differs from release_1's because a38bc33 changed the quad's placement repair; rel3 stopped at
its route gate.)

Cause: the quad's stages read the lane's timing model (timing-driven global placement and every timing repair),
but from 2_scan on their input sums named only the previous stage's database, and the database does not hold the
model. When the lane was rebuilt, only 1_floorplan (which listed the lane views) ran again; its database came out
the same, so 2_scan to 5_place kept the placement made at 16:41 with the lane model of that time. Their logs
differ from the first timing-driven step on (repair area 1029.173 um2 at 16:41 against 1029.202 um2 in both
clean builds).

Fix: every layout stage now counts its blocks' timing models and abstracts among its inputs (d6795f0, 746e98f).
With it, `make top-finish` in the working tree's build folder redid the quad from 1_floorplan and reproduced the
release build's quad byte for byte, placement, tree, routes and final netlist included (the column on the right,
22:35 to 22:43). The two quad GDS streams hold the same 18,033,348 records and differ only in the time stamps of
the library header and of 207 structure headers. The lane's stages come out the same in all three builds. The
release layouts are therefore reproduced by a rebuild of the same commit; no evidence is left of a placer that
does not repeat.
