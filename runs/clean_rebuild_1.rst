Clean rebuild of commit d4631b4 by make signoff
================================================

Question
--------

Does ``make signoff`` rebuild both levels from a clean checkout of the
current flow, with the top placed, clocked and routed against the derated
partition views, which no top route had been before, and what do the
sign-off runs and the project's own checks read on the result?

Run
---

A clone of commit d4631b4 in a folder of its own, with an empty HOME and
only the system PATH, outside CI. ``make signoff`` started at 19:42. It
built the cell list, synthesized and placed both levels, took the partition
through its clock tree, routing, ECO, finish and views, and ran its whole
sign-off; then the top's bump-site checks, its placement and its clock tree
at the make default of 4 threads. That run was stopped at 21:28, 4 minutes
into the top's clock tree, and the top was made again by ``make
signoff-lrb_top TOP_ROUTE_THREADS=8`` (the same make target that ``make
signoff`` calls, at 8 threads, so that it could end within the session);
make kept every stage already built. The remaining steps of ``make signoff``
then ran as their own make targets, with the same empty HOME, rather than a
second ``make signoff``, which would have run both sign-off runs again.

Partition
---------

Rebuilt from RTL with exactly the record's results: the routed netlist, the
abstract, the three timing views and their latency files are byte-identical
to those of the sixth route's fifth ECO that the top's landed figures use,
and the parasitics differ only in their date line (the GDS and the database
were not compared byte for byte). Whole sign-off: SIGNOFF PASS, 28 passed, the ``record``
check comparing all 18 figures with ``runs/signoff.csv`` (setup +4.1 ps,
hold +3.6 ps, 104.77 mW). ``check-reset-x``, ``check-reset-x-bad``,
``check-scan-shift-lrb_channel`` (8 of 8 chains) and ``check-scan-shift-bad``
passed; ``check-bump-sources`` and its bad-input target passed.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - note
   * - global route, after repair
     - +27.2
     - +2.9
     - 21,615
     - worst clock sink slew 95.5 ps (any corner)
   * - detailed route
     - +7.3
     - -8.9 (205.5 total)
     - 21,615
     - 0 violations
   * - ECO
     - +5.0
     - +0.5
     - 21,860
     - 35 of 78 spare hold cells removed, 2 leftovers mended, 1,134 nets routed again, 0 violations
   * - clock-pin slew stage
     - 
     - 
     - 21,860
     - 13 pins over 60 ps at TT (worst 86.0 ps, FIFO entries ``gen_fifo[0]`` entry 0 and ``gen_fifo[2]`` entry 2); two leaf buffers moved, two far flops to a sibling leaf, 5 nets; after: worst 48.1 ps, none over 60
   * - hold stage
     - +5.9
     - -4.7 (port paths left to sign-off)
     - 21,863
     - three scan paths into ``gen_fifo[0]`` entry 2, -5.0 ps, given HB1xp67 (+7.4 to +7.7 ps after routing); 24 nets, 0 violations
   * - finish
     - +5.9
     - -4.7
     - 21,863
     - the flow's own figures, both corners in one session

The flow's figures come from its own extraction with SS and FF in one
session, which reads hold on the top's input paths into the partitions
about 9 ps worse than sign-off (`Clock-pin slew and hold stages in the top's
finish <top_route_7.rst>`_).

Whole sign-off of the rebuilt top (``signoff run signoff/lrb_top.toml``, as
``make signoff-lrb_top`` runs it): SIGNOFF FAIL, 25 passed; failed: slack,
electrical, clocks, record; open: ir.

.. code-block:: text

   hold/func/FF   -0.003207 ns, phy_pc2_rx_valid to u_channel1/phy_pc0_rx_valid; 3 of 9700 endpoints miss, by 0.004177 ns in all
   hold/shift/FF  the same
   slew/func/SS   4 pins over; worst wire14151/A 0.3895 ns (at most 0.32), _10128_/Y 0.3893 ns
   slew/shift/SS  the same
   pending/slew/* nothing fails under the pending row lrb_top:clocks:slew/*: remove the row
   drop/VDD       2.1273 % (at most 1.6), 14.9 mV at u_channel2   [open: the tool row]
   drop/VSS       2.1374 % (at most 1.6), 15 mV at u_channel3     [open: the tool row]
   setup          +5.9 ps at SS; DRC, LVS, routing, crossings, function checks pass

* Hold: the three endpoints are input paths from top ports into partition
  pins, the class that the hold stage leaves to sign-off. The stage's
  session read ``phy_pc2_rx_valid`` into ``u_channel1`` at -4.6 ps, and
  sign-off -3.2 ps: the stage's premise that its session reads such paths
  about 9 ps worse than sign-off held on the landed layout (session -4.1,
  sign-off +4.0 on ``ctl_pc4_cpl_ready``) but not here. This is a weakness
  of the hold stage's rule, shown by this run; the stage is unchanged.
* Electrical: ``_10128_`` and ``_10227_`` are OAI211xp5 cells, the only
  drive of that function the cell list keeps, each driving a long net into a
  wire buffer (``wire14151``, ``wire14147``, BUFx3) at 389.5 and 364.9 ps of
  slew at SS against 320. No stage of the flow repairs slew after the ECO.
* Clocks: the clock-pin slew passes (no pin over 60 ps at TT); the failure
  is the pending row of commit d4631b4, which the next commit removed.
* Record: the figures differ from ``runs/signoff.csv``, which holds the
  landed top's; this is a different layout.
* IR: the tool row of ``signoff/pending``, the same figures as the landed
  top's (the grid is the same).

The hold misses and the slew misses are not mended: the landed top, made
from the fourth route's database, stays the one the README's figures name.

Own checks on the rebuilt top
-----------------------------

The remaining steps of ``make signoff``, each by its make target in the
clean clone, on this rebuild:

* ``check-flat-timing``: PASS in func and shift at SS and FF; func SS setup
  +4.2 ps, hold +19.8 ps; func FF hold +0.9 ps.
* ``check-clock-hierarchy``: PASS; SS 383.4 to 467.5 ps (84.1 ps of skew),
  FF 248.1 to 321.6 ps (73.4), TT 62.7 ps of skew.
* ``check-scan-shift-lrb_top``: 35 of 35 chains.
* ``audit-routed``: PASS, SLVT 1.6% (top), 2.2% (partition).
* ``check-floorplan-routed``: PASS at both levels.
* ``check-ir-spread``: PASS, 1.04% (VDD) and 1.02% (VSS). ``check-ir-spread-bad``,
  ``check-flat-timing-bad`` and ``check-clock-hierarchy-bad``: each fails
  its bad input, as it must.
* ``handoff``, ``check-handoff-bad`` and ``check-port-latency-bad``: HANDOFF PASS (30 files,
  listed in its MANIFEST); both bad-input targets fail their bad inputs, as
  they must.

The flow's own flat figure, func FF hold +0.9 ps, is thinner than the
landed top's +4.2 ps: the rebuilt top has 934 hold cells against the landed
top's 1,915.

Verdict of the rebuild, step by step as ``make signoff`` lists them: the
partition's sign-off passes, the top's fails (hold by 3.2 ps on 3 input
endpoints at FF, slew at SS on 4 pins, the stale pending row, the record),
and every project check and bad-input target passes. The run took 4 h 47 min
of wall time from the clone to the last check, with the top's stages at 8
threads and other runs sharing the machine.
