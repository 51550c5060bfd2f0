Make signoff of commit c143585 from an empty build folder
=========================================================

On two other machines, ``make signoff`` of commit c143585 from a clean
checkout stopped in the partition's repair stage (the stage after the ECO),
right after that stage had moved ``u_pc0.u_rd_path/_16311_`` (NAND2xp5, R)
and ``clkbuf_0_u_pc0.u_rd_path\/u_completion.g_entry\[1\].u_gate.gated_clk``
(BUFx16f, SL) two sites off violations that the ECO's route had left. No
partition final database was written, and every later step failed for want
of it. This record is of the same build on this machine, and of probes of
the repair stage.

The machine was new: its build folder and caches were empty. A clone of
c143585 was made under /var/cache with an empty HOME, and built with the
pinned thread counts of ``make signoff`` (8 for the routing stages, 4 for
placement, 2 for synthesis).

Partition build
---------------

``make -k final-lrb_channel`` then ``make -k views-lrb_channel``, the steps
of phase 1 of ``make signoff``:

.. code-block:: text

   14:49  start; synthesis done 14:59, floorplan 15:00, placement 15:04,
          clock tree 15:06, global route and its repairs 15:12
   15:12  detailed route to 15:58: 21908, 4808, 3833, 203, 5, 0 violations
   15:59  ECO stage to 16:20: 24 nets routed again on the first try,
          443, 120, 118, 4, 4, 0 violations; the router's report is empty
   16:24  repair stage to 16:46: 108 nets routed again on the first try,
          412, 95, 91, 12, 12, 0 violations; no cell moved
   16:47  finish; views to 16:51 (RC 0 for both make steps)

Every stage figure equals that of the layout recorded in
``clean_rebuild_5.rst``:

.. code-block:: text

   STAGE repair corner slow setup_wns 12.3 setup_tns 0.0 hold_wns 29.1
   STAGE repair cells 46639 slvt 2.2% hold_cells 2052 clock_cells 944
   STAGE route corner slow setup_wns 23.1 setup_tns 0.0 hold_wns 31.1
   STAGE route corner fast setup_wns 217.5 setup_tns 0.0 hold_wns 3.1
   STAGE eco corner slow setup_wns -69.2 setup_tns -155.8 hold_wns 30.8
   STAGE eco cells 46646 slvt 2.2% hold_cells 2056 clock_cells 944
   STAGE final corner slow setup_wns 33.6 setup_tns 0.0 hold_wns 30.6
   STAGE final corner fast setup_wns 217.0 setup_tns 0.0 hold_wns 6.2
   STAGE final cells 46650 slvt 2.2% hold_cells 1995 clock_cells 944

So on this machine the ECO's route left no violation in the partition, and
the failure seen on the other two machines did not occur. Their layouts
must differ from this machine's by the ECO stage at the latest; where and
why is not known, since only the excerpt of their output quoted above was
read.

Partition sign-off
------------------

``make signoff`` was then started in the same clone (16:54), with the
script of the commit after c143585 that stops later phases when a level
fails to build (identical behaviour when nothing fails). Phase 1 found
every partition stage up to date. Its side branch of phase 2:

.. code-block:: text

   signoff:lrb_channel (16:54 to 17:25, 4 cores)
     SIGNOFF PASS lrb_channel: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults  (lock and record compared)
     setup +34.1 ps SS, hold +6.5 ps FF, IR 0.378%, power 104.6 mW,
     wire 447,142 um, DRC 0, LVS clean, coverage 100/100%, mutants 96.7/100%
   check-reset-x, check-reset-x-bad: pass, and the bad case fails as it must
   check-scan-shift-lrb_channel: SCAN SHIFT PASS, 8 of 8 chains

The record check compared every figure of ``runs/signoff.csv`` for the
partition and passed (18 of 18).

Probes of the repair stage
--------------------------

The repair stage's log tail, which make prints when a stage fails (30
lines), held the two moves. Within 30 lines after the moves the old script
runs only the legalizer, the placement check and the loop that reads the
nets of the router's report, so the stop lay in one of these. Probes ran the
stage on this machine's ECO database (4 threads) with a made-up router
report of two violations that name ``u_pc0.u_rd_path/_12910_`` (the
NAND2xp5's output), the clock root buffer's nets and
``u_pc0.u_rd_path/net7517``, and with one line added to the script after the
slew repair that takes out the buffer ``u_pc0.u_rd_path/wire7526``, whose
output net is ``net7517`` (as setup repair's unbuffering may do):

.. code-block:: text

   script of c143585, buffer taken out:
     REPAIR moved u_pc0.u_rd_path/_16311_ (NAND2xp5_ASAP7_75t_R) two sites right ...
     REPAIR moved clkbuf_0_u_pc0.u_rd_path\/u_completion.g_entry\[1\]... (BUFx16f_ASAP7_75t_SL) ...
     (legalizer output)
     Error: eco_repair.tcl, 207 the ECO's violation names net
       u_pc0.u_rd_path/net7517, which is not in the design
   script of c143585, buffer taken out and the first legalization made to fail:
     (the two moves)
     Error: eco_repair.tcl, 173 PROBE forced legalization failure
   script of 334648f, both:
     (the two moves)
     REPAIR legalization with the moved cells failed (PROBE forced
       legalization failure); 2 cells put back
     REPAIR net in a violation of the ECO's route, removed by this stage's
       repairs: u_pc0.u_rd_path/net7517
     REPAIR nets rerouted: 109
     (detailed route started; the probe was stopped there)

The first shows the same shape of log tail as the failing runs. The probe
lines are not part of the flow. A third run of the same made-up report
without the removed buffer (6 threads) moved the same two cells and routed
to 0 violations on its first try (setup +33.7 ps at SS, hold +6.2 ps at FF
by the flow).

With the repair stage of commit 334648f, the stage run on this machine's
ECO database (8 threads, 17:35 to 18:01) wrote a database byte-identical to
the one of c143585 (sha256 719075c8...); its SPEF differs only as written
again. The finish stage's digest reads the database, not the SPEF, so no
later stage is built again for this change.

The partition's ECO stage was also run again from this build's routed
database (the ECO stage's input) at 6 and at 4 threads in place of the
pinned 8, to see whether the thread count alone can leave the violations
that the other machines' ECO route left (00:03 to 01:32 of the next day):

.. code-block:: text

   ECO stage, 6 threads: routed on try 1, 443, 120, 118, 4, 4, 0 violations
   ECO stage, 4 threads: routed on try 1, 443, 120, 118, 4, 4, 0 violations
   eco.odb at 4, 6 and 8 threads: byte-identical (sha256 76282198...)
   repair stage after each (same thread count): 108 nets routed again on
     the first try, 0 violations, setup +33.6 / hold +6.2 ps by the flow,
     46,650 cells; eco_repair.odb at 4, 6 and 8 threads byte-identical
     (sha256 719075c8...)

So the thread count does not explain the other machines' layouts either.
Since this machine's stages repeat the earlier machine's figures exactly,
their difference may lie in something that this machine shares with the
earlier one and theirs do not (the processor or a tool build, for
example); that was not seen.

Top build
---------

Phase 2 of the same ``make signoff`` built the top against these views:
synthesis 16:54, placement 17:08, clock tree 17:16, global route and its
repairs 17:22, with the figures of the earlier layout (setup +14.4 ps at SS
after repair, 21,986 cells, 1,107 hold cells, partition clock pins 15.1 ps
apart at SS). Its detailed route ran from 17:23 to 18:26 and reached 0
violations after 7 passes, with the earlier layout's figures again:

.. code-block:: text

   STAGE route corner slow setup_wns 33.1 setup_tns 0.0 hold_wns 38.4
   STAGE route corner fast setup_wns 236.2 setup_tns 0.0 hold_wns -12.8 hold_tns -1362.1

The top's ECO stage (18:27 to 19:13) balanced the clock as before and
routed on its first try, again with the earlier layout's figures:

.. code-block:: text

   ECO route: routed on try 1
   STAGE eco corner slow setup_wns 10.3 setup_tns 0.0 hold_wns 40.6
   STAGE eco corner fast setup_wns 250.0 setup_tns 0.0 hold_wns 3.2
   STAGE eco clock slow clk partition sinks 4 insertion 198.4 to 209.8 skew 11.4
   STAGE eco clock slow clk hierarchy insertion 375.9 to 458.0 skew 82.2
   STAGE eco cells 22245 slvt 1.4% hold_cells 1366 clock_cells 318

The slew stage (19:12) found the 2,191 clock pins at 45.7 ps at worst at
TT and had nothing to move, as before. The hold stage (19:12 to 19:48) added
1 cell and left ``u_channel0/ctl_pc0_cpl_ready`` at 3.9 ps by the flow, as
before (no hold cell size keeps 20 ps of setup there):

.. code-block:: text

   STAGE eco_slew_hold corner slow setup_wns 13.9 setup_tns 0.0 hold_wns 40.7
   STAGE eco_slew_hold corner fast setup_wns 250.4 setup_tns 0.0 hold_wns 6.2
   STAGE eco_slew_hold cells 22247 slvt 1.4% hold_cells 1367 clock_cells 318

Finish and views ended at 19:54, and phase 3 started. What it had read by
20:21, when this was recorded:

.. code-block:: text

   check-bump-sources PASS; its bad case fails as it must
   audit-routed: CELL AUDIT PASS
   check-floorplan-routed: FLOORPLAN CHECK PASS at both levels
   breakdown-lrb_channel: BREAKDOWN PASS; its bad case fails as it must
   check-scan-shift-lrb_top: SCAN SHIFT PASS, 35 of 35 chains; the bad case fails as it must
   check-flat-timing: FLAT TIMING PASS (four runs); check-flat-timing-bad running
   signoff:lrb_top (side branch): lock, design, size, structure, equiv, bench,
     placement, crossings, grid, rtl, coverage, gatesim, power, parasitics,
     slack, electrical, corners and lvs passed; the rest running

That make was stopped by the end of the working session after the top's
sign-off run had ended (20:39, SIGNOFF OPEN, the same figures as below) and
while the IR spread checks ran; its own verdict was not printed.

The whole make signoff, taken up
--------------------------------

In the same clone and build folder, with an empty HOME, ``make signoff`` was
started again at 21:37 with commit 334648f's scripts. Phase 1 ran the
partition's repair stage once more (its script had changed; 21:37 to 22:04,
no cell moved) and wrote a database byte-identical to the earlier one
(sha256 719075c8...), so no later stage was built again. That make was then
stopped by its own process id, since commit 9469772 changed how ``make
signoff`` reads a sign-off run's verdict, and ``make signoff`` of 9469772
was started at 22:05. It found every stage of both levels up to date and ran
phases 2 and 3 through to their end at 23:42, uninterrupted:

.. code-block:: text

   === final-lrb_channel (22:05:23), views-lrb_channel, final-lrb_top,
       views-lrb_top: up to date
   signoff:lrb_channel (22:05 to 22:35, 4 cores)
     SIGNOFF PASS lrb_channel: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults (lock 2 of 2, record 18 of 18)
     setup +34.1 ps, hold +6.5 ps, IR 0.378%, 104.6 mW, 46,650 cells,
     wire 447,142 um
   check-reset-x, check-reset-x-bad, check-scan-shift-lrb_channel (8 of 8): pass
   signoff:lrb_top (22:37 to 23:28, 8 cores)
     SIGNOFF OPEN lrb_top (not signed off): 29 passed; open: ir; not
     applicable: frozen, antenna, rebuilt, faults
     setup +17.2 ps SS, hold +4.2 ps FF, clock skew 63.8 ps, 438.7 mW,
     22,247 cells, wire 443,031 um; slack 36 of 36, clocks 16 of 16,
     levels 1 of 1
     OPEN ir drop/VDD: 2.0699 % (at most 1.6), 14.5 mV at u_channel2
     OPEN ir drop/VSS: 2.2104 % (at most 1.6), 15.5 mV at u_channel3
   check-ir-spread: IR SPREAD PASS, VDD 0.95%, VSS 0.93% against 1.60%;
     its bad case fails as it must (168.54%)
   check-bump-sources and bad case, audit-routed, check-floorplan-routed,
   breakdown-lrb_channel and bad case, check-scan-shift-lrb_top (35 of 35)
   and bad case, check-flat-timing (four runs) and bad case,
   check-clock-hierarchy and bad case, handoff (pin order of both levels),
   check-handoff-bad, check-port-latency-bad: pass, each bad case failing
   as it must
   MAKE SIGNOFF OPEN: signoff:lrb_top(open)

The top's IR drop is the only miss, and it stands on the pending list as a
limit of the tool (signoff 1.6d, tried again in this run). So every stage
of both levels was built from an empty build folder on this machine, and
the last ``make signoff`` over that folder ran both sign-off runs and every
check of the project to their end: the partition is signed off, the top is
not (SIGNOFF OPEN on its IR row). The figures equal those of the layout in
``clean_rebuild_5.rst``.
