ECO 1
=====

ECO 1 mended the transmit buffer's empty flag on release 1.1's finished quad by script, without a new layout
(run record ECO 1: transmit buffer empty flag). Release 1.2 and later carry the same fix in their RTL, so no build
of this checkout needs the ECO, and nothing here is included by the Makefile or run by CI.

The files run at commit 11baac4, where each stands at the path that it has below this folder (``flow/eco.mk``
included by the Makefile, with ``make eco``, ``make eco-checks`` and ``make eco-masks``), on the release 1.1 database that commit
022d37f builds. They are kept unchanged from that commit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``rtl.patch``, ``bench.patch``
     - the RTL fix, and the testbench run that fails before it
   * - ``flow/eco.mk``
     - the ECO's make rules: patched copy, its synthesis, the scripted stage and its sign-off
   * - ``flow/top/eco1.tcl``, ``flow/top/eco1_finish.tcl``
     - the change to the finished quad and its finishing stage
   * - ``flow/common/splice_def.py``, ``scripts/mask_changes.py``
     - the DEF splice and the comparison of the masks before and after
   * - ``signoff/ecrins_spl_eco1.toml``, ``designs/ecrins_spl_eco1.json``
     - the ECO's sign-off configuration with its frozen table, and its design description
