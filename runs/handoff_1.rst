Hand-off views of the lane and quad
===================================

``make handoff`` collects the views of a finished build in ``build/handoff``, and ``make handoff-check`` holds
them against the routed layouts. Both read only the finished files of each level (final database, DEF, GDS and
SPEF, and the lane's abstract and timing views), through a content sum of those files, so they never start a
layout stage again. Every tool session runs with four threads.

========================================= ==================================================================
File                                      Contents
========================================= ==================================================================
``spl_lane.gds``, ``ecrins_spl.gds``      Layouts as the flow streamed them, the quad with its lanes merged
``spl_lane.lef``, ``ecrins_spl.lef``      Abstracts with pins, windows over the edge pins, obstructions and
                                          VDD and VSS on their layers (M5 for the lane, M7 for the quad)
``LEVEL_CORNER.lib``                      Timing models at slow, typical and fast, one session a corner,
                                          from constraints without driving cells
``LEVEL.v``, ``LEVEL_pg.v``               Final netlists without and with supply pins (the second keeps
                                          the tap cells, neither keeps the fillers)
``LEVEL.spef``                            Extracted wires; the ASAP7 rules have a single extraction corner
``LEVEL_MODE_CORNER.sdc``                 Sign-off constraints of func and shift, resolved at each corner
``SHA256SUMS``                            Sums of the files above
========================================= ==================================================================

The sign-off constraints source the sign-off command's helper and read ``MODE``. Each hand-off SDC is written
from a session that reads them with the mode set and the tree built, at one corner, so every port delay is a
number, with the ``-reference_pin`` register that the helper picked at that corner. Sign-off picks that register
for each corner on its own, so one file per corner is needed for the same slacks. The driving cells lose their
library name, so that the file reads at any corner. The quad's abstract and models are new; the lane's abstract
and models are the flow's own views, copied.

Release build
-------------

On the release build (release_1, a clean clone at a38bc33 after its `make signoff`), ``make handoff`` wrote the
28 files, ``make handoff-check`` passed all 20 checks (``HANDOFF CHECK PASS, 20 checks``: every arc of the six
models within 3 ps of the layout, both abstracts within 1 nm of their DEF, the twelve resolved SDC files with the
same worst slacks as the sign-off constraints), ``make integration-check`` passed at both corners, and ``make
check-faults`` caught each of its 9 bad inputs. The sections below record the development runs on an earlier
build, where the checks were written and first seen to fail.

What was run
------------

The build was a copy of the finished levels as they stood after the rebuild of 20 December. Its lane was
finished at 16:39 from the working tree of 16e75a3. That rebuild stopped at the quad's global-route setup gate
(-44.7 ps against -30 ps), so its quad is the final layout built at e71baf2, which was placed against earlier lane
views than those in the hand-off. The checks below compare each view with its own level's layout, which holds
for that pairing, but the folder is a development set and not a release. ``make handoff`` took 1 minute 11
seconds from empty and 7.6 seconds when nothing had changed (the content sum), and ``make handoff-check -j3``
1 minute 25 seconds. No layout stage ran.

After the check's load was corrected (working tree of f93e6dd), ``make handoff`` found every file up to date
(4.9 seconds), the three quad models were written again (24 seconds) and ``make handoff-check`` without -j
passed all 20 checks in 42 seconds, rerunning only the six model checks. The figures marked after come from
that run, those marked before from the first one.

Checks
------

``scripts/check_handoff_model.py`` compares every setup, hold and clock-to-output arc of a model, at zero input
and clock slew, with the worst path of the routed level through the same port
(``scripts/handoff_model_paths.tcl``, its SPEF, the same corner and the same SDC). Clock-to-output arcs are
derated by the SDC's 5%, as a timer applies it to a model cell, and read at the load that a timer puts on the
model's output, which is the SDC's 4 fF plus the output pin's own capacitance in the model. The tolerance is 3 ps.
``scripts/check_handoff_lef.py`` matches the pins of each abstract with the DEF's PINS by name, layer and shape,
to 1 nm. ``scripts/handoff_slacks.tcl`` times each routed level with the sign-off SDC (mode set) and with
the hand-off SDC, in separate sessions. The second session takes the file only if every line is a plain SDC
command that calls only object queries, and only if reading it gives no message. ``scripts/check_handoff_sdc.py``
then compares the worst slack of each path group and the totals, to 1 ps.

============== ========= ======== ======== ================= ================= ===========
Model          Arcs      Setup    Hold     Output late (ps)  Output early (ps) Beyond 3 ps
               compared  (ps)     (ps)     before / after    before / after    before/after
============== ========= ======== ======== ================= ================= ===========
Quad, slow     2,180     -0.97    -0.13    -7.71 / +1.42     -7.62 / -0.77     18 / 0
Quad, typical  2,180     -0.55    +0.09    -4.93 / +0.73     -5.24 / -0.62     6 / 0
Quad, fast     2,180     +0.51    -0.10    -3.70 / +0.54     -3.83 / -0.25     4 / 0
Lane, slow     1,560     -0.90    +0.13    -1.15 / +0.43     -1.39 / -0.17     0 / 0
Lane, typical  1,560     +0.50    -0.12    -0.72 / +0.31     -0.89 / -0.15     0 / 0
Lane, fast     1,560     +0.49    -0.09    -0.50 / +0.23     -0.60 / -0.12     0 / 0
============== ========= ======== ======== ================= ================= ===========

The figures are the largest differences, model less layout, and the last column counts the arcs beyond the
tolerance. Setup and hold did not change. The first run of ``make handoff-check`` failed the quad's models on clock to
output. Every arc beyond 3 ps belonged to one of five outputs whose port nets carry 1.1 to 2.7 fF of wire inside
the quad (s_axis_credit[3], and reg_rdata[4], [7], [13] and [15]), against 0.06 fF on a clean output such as
s_axis_credit[2]::

    s_axis_credit[3]: clock to output max from core_clk rise, data rise: model 692.0 ps, layout 699.7 ps

The models were right and the check was not. The model session reads the SPEF, and the model writer times each
output with the SDC loads set aside, so the port net's wire and its delay from driver to port are in the arc. It
then gives the output pin that wire as its capacitance (2.7209 fF on s_axis_credit[3]) and starts the load axis
of its tables there, so the axis is the whole net at the driver. A timer adds the pin's capacitance to the net it
drives. The check read the tables at the SDC's 4 fF alone and so left out the wire that the layout counts. The
two sessions below show it on s_axis_credit[3] at the slow corner with ``report_checks -fields {cap slew
input_pin net}``. The first is the routed quad with its SPEF, the second a one-instance wrapper of the slow model
with the same 4 fF load, derates and output delay::

       6.721   46.084   41.217  697.066 ^ output14765/Y (BUFx2_ASAP7_75t_L)
                                          s_axis_credit[3] (net)
               46.532    2.674  699.740 ^ s_axis_credit[3] (out)

       6.721   46.557  699.863  699.863 ^ u_quad/s_axis_credit[3] (ecrins_spl)
                                          credit[3] (net)
               46.557    0.000  699.863 ^ credit3 (out)

``report_net`` gives 4.000 fF of pin and 2.721 fF of wire on the routed net, and 6.721 fF of pin and no wire on the
wrapper's net.

Both drivers see 6.721 fF and the arrivals agree within 0.13 ps. Read at 4 fF, the same table gives 692.0 ps.
The check now adds each output pin's own capacitance (rise or fall, as the data edge) to the SDC load before it
reads a table, and the tolerance stays at 3 ps. The five outputs then agree within 0.7 ps at every corner
(-0.55 to +0.67 ps slow, -0.49 to +0.73 typical, -0.25 to +0.54 fast), and s_axis_credit[3] reads 699.9 ps
against 699.7. ``flow/handoff/model.tcl`` is unchanged. Its three quad models were written again with ``make -W
flow/handoff/model.tcl`` on the same build and came out byte for byte the same as before. The largest remaining
difference is scan_out[4] from tx_clk (+1.42 ps, slow).

Not compared, and listed by the check: the reset inputs, which the layout bounds with
``set_max_delay`` while the model gives them setup arcs, the lane's cfg_rate into tx_clk (also a path delay
bound), and the quad's scan_in[4] to scan_in[8], which feed the lanes' scan inputs that the func constraints set
false and which the model still constrains. The model writer warns that it leaves out exceptions with
``-through`` or ``-to``.

Both abstracts pass: the quad with 574 pins and 624 shapes on M5 and M7 (VDD and VSS on M7), the lane with 402
pins and 448 shapes on M5 (VDD and VSS on M5). All twelve SDC comparisons (two levels, two modes, three corners)
pass with a largest difference of 0.000 ps, for example:

=========================== ====================== ======================
Level, mode, corner         Setup WNS (ps)         Hold WNS (ps)
=========================== ====================== ======================
ecrins_spl func slow        -0.000                 30.642
ecrins_spl func fast        74.350                 11.115
spl_lane func slow          60.181                 38.394
spl_lane func fast          276.979                10.773
=========================== ====================== ======================

The quad's -0.000 ps is the time borrowed at its lockup latches. OpenSTA read the func slow files of both levels
with the hand-off netlists and SPEF and gave no constraint message (quad 0.000 and 30.712 ps, lane 61.248 and
38.407 ps; the difference is the timer's, not the file's).

Each check on a bad input
-------------------------

- Model: in a copy of the quad's fast model, the setup table of reg_addr[0] against core_clk was raised by 10 ps.
  The check reported ``reg_addr[0]: setup from core_clk rise, data rise: model -75.5 ps, layout -85.5 ps`` and
  failed. The typical model checked against the fast layout failed with 2,112 findings, before and after the
  load was corrected.
- Model, output load: in a copy of the quad's slow model, the capacitance of s_axis_credit[3] (and its rise and
  fall values and ranges) was set to 0, as in a model that leaves the port net's wire out. The corrected check
  failed with four findings, the first ``s_axis_credit[3]: clock to output max from core_clk rise, data rise:
  model 692.0 ps, layout 699.7 ps``.
- Abstract: in a copy of the quad's abstract, core_clk's pin was moved by 0.2 um, reg_addr[0] was put on M4 and
  VSS was deleted. The check failed with four findings (VSS in the DEF only, both ends of the moved shape, and
  the layer). ``flow/handoff/lef_supply_pins.py`` on the same copy put VSS back on M7.
- Constraints: the lane's func slow SDC with core_clk's setup uncertainty changed from 25 to 20 ps failed
  (setup WNS 60.181 against 65.181 ps). The sign-off SDC offered as a hand-off file stopped at its third line
  (``set mode func`` is no plain SDC command). The first version of the hand-off SDC, resolved once with all three
  corners loaded, failed too: the lane's tx_clk group differed by 2.449 ps at func fast, and shift typical by
  7.124 ps, which is why the files are now written per corner.

Not checked
-----------

The GDS, SPEF and netlists are copied or written, not checked: no DRC, LVS, equivalence or sign-off run was made
on the hand-off, and the netlists were only counted (the supply netlists hold the same cells plus 909 and 9,936
tap cells). The models were compared at zero slew and at one load only (the SDC's load plus the output pin's capacitance),
not over their tables. Their input pin capacitances, limits, clock tree arcs and pulse widths were not compared. The abstracts' obstructions were not
compared with the layout. Models are written for the func mode only. The hand-off was not built from the main
build, whose quad did not finish.
