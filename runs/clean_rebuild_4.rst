One uninterrupted make signoff of commit c3708e3
================================================

``make signoff`` ran once, from start to end, in a fresh clone of commit
c3708e3 with an empty HOME and the pinned thread counts (partition stages 4,
top stages 8, sign-off runs 4 and 8, the checks by make -j2). Nothing in the
clone was changed while it ran. Commit c3708e3 holds the RTL, constraints,
flow and checks of commit e62d9d9; the commits between them change only
documents, ``runs/`` and pictures. This is the deciding run of the closure:
the earlier run of the same flow (`Make signoff on the 150.93 um partition,
and flat timing on joined parasitics <clean_rebuild_3.rst>`_) was moved
between commits before its third phase.

Timeline
--------

.. code-block:: text

   00:09  synthesis starts (clean clone of c3708e3, empty HOME)
   00:25  partition global route; detailed route 00:25 to 01:07; ECO with its
          whole reroute 01:08 to 01:51; GDS 01:52; views 01:54 to 01:57
   01:57  phase 2: the top's build; beside it the partition's sign-off run,
          01:57 to 02:23: SIGNOFF PASS, 29 passed (lock and record included),
          outline goal met; check-reset-x, its bad case and scan shift 8 of 8
   02:24  top global route; detailed route 02:24 to 03:46 (0 violations)
   03:47  top ECO stage: DRT-1231 on the same scan-enable pin as in the earlier
          run, routed on the second try, 04:40
   04:41  clock-pin slew stage, nothing to move (under a minute); hold stage
          04:41 to 05:22 (7 hold cells)
   05:23  finish (fill, GDS) and views, 05:25 to 05:28
   05:28  phase 3: the top's sign-off run (8 cores) beside the checks (make -j2)
   06:18  the top's sign-off run: SIGNOFF OPEN, 29 passed, open: ir
   06:31  MAKE SIGNOFF PASS (6 h 22 min in all)

Beside the run, and reading only its files, the partition's release run (01:59
to 02:26, beside the top's placement and tree) ran in its own output folder,
and CI (``.ci/run`` in another clone of c3708e3 with an empty HOME, 03:29 to
03:47, beside the top's detailed route) ran in its own folder. The run took 6
h 22 min against the earlier run's 5 h 22 min: the partition's detailed route
took 42 minutes against 36, the top's 82 against 70, the top's ECO stage 53
against 42 and its hold stage 41 against 35, and the top's sign-off run 50
minutes against 46. Only part of that is the two runs beside it; the stages
run at fixed thread counts and their results repeat exactly, so the times
depend on the machine's load and the results do not.

Repeat of the earlier run
-------------------------

The flow's stage reports (every ``STAGE`` line, the ECO lines and the router's
violation counts) of the partition's clock tree, global and detailed route,
ECO and finish, and of the top's global and detailed route, ECO, clock-pin
slew and hold stages, are line for line those of the earlier run, and the
partition's final netlist and DEF files are byte for byte the same. So are the
top's final netlist and DEF files. The top's release run was made on this
run's files after the run had ended (below). The
layout pictures in ``runs/`` were made from those databases and were not drawn
again.

Partition
---------

.. code-block:: text

   SIGNOFF PASS lrb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: die_area_um2=22780 core_area_um2=22133 cell_area_um2=6152.7 wire_length_um=4.5256e+05
            power_mw=104.75 setup_slack_ns=0.013746 hold_slack_ns=0.007032 timed_endpoints=32516
   STAGE eco corner slow setup_wns 13.7 hold_wns 22.2
   STAGE eco corner fast setup_wns 214.1 hold_wns 4.4
   STAGE eco cells 46650 slvt 2.1% hold_cells 2380 clock_cells 969
   SCAN SHIFT PASS lrb_channel: 8 of 8 chains
   signoff run signoff/lrb_channel.toml --release -j 4: SIGNOFF PASS lrb_channel: 29 passed

The release run's mutant survivors are the two listed in the README (reset
values of ``accept_tag`` bit 2 and ``log_seq`` bit 5), and its equivalence
check notes 65 of 23,975 compare points resting on 20,000 random cycles
rather than a proof.

Top
---

The flow's stage reports of the top, as in the earlier run:

.. code-block:: text

   STAGE route corner slow setup_wns -41.9 hold_wns 39.1
   STAGE route corner fast setup_wns 238.1 hold_wns -13.5 hold_tns -492.9
   STAGE eco   ECO route: DRT-1231 at u_error_log.gen_fifo[8].u_fifo.gen_entry[3].value[6]$_DFF_P_/SE
               on try 1; routed on try 2
   STAGE eco corner slow setup_wns 14.7 hold_wns 37.8
   STAGE eco corner fast setup_wns 244.9 hold_wns 0.8
   STAGE eco clock slow clk partition sinks 4 insertion 206.3 to 215.8 skew 9.6
   STAGE eco cells 21995 slvt 1.6% hold_cells 1217 clock_cells 314
   SLEW routed: 2191 clock pins, worst 51.7 ps at TT, 0 over 60 ps
   SLEW route: no net changed, detailed route not run
   SLEW HOLD endpoints to mend: 10
   SLEW HOLD cells added: 7
   SLEW HOLD route: routed on try 1
   STAGE eco_slew_hold corner slow setup_wns 14.7 hold_wns 37.9
   STAGE eco_slew_hold corner fast setup_wns 237.4 hold_wns -2.0
   SLEW HOLD worst max at slow as sign-off reads it: 9.0 (phy_pc1_ack_seq[4] into u_channel0)
   SLEW HOLD worst min at fast as sign-off reads it: 1.8 (ctl_pc6_cpl_ready into u_channel3)
   STAGE eco_slew_hold cells 22002 slvt 1.6% hold_cells 1225 clock_cells 314

As in the earlier run, the hold stage left ``ctl_pc6_cpl_ready`` into
``u_channel3`` as it was (a hold cell at its port buffer gives setup 19.6 ps,
under the stage's 20 ps target), and that path sets the top's hold at
sign-off.

The top's whole sign-off run (``signoff run signoff/lrb_top.toml -j 8``, in
the third phase):

.. code-block:: text

   SIGNOFF OPEN lrb_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   figures: die_area_um2=1.3387e+05 cell_area_um2=2789.4 wire_length_um=4.466e+05 power_mw=439.27
            setup_slack_ns=0.0099 hold_slack_ns=0.001766
   fail drop/VDD: 2.073 % (at most 1.6), 14.5 mV at u_channel2 [open: tool: ...]
   fail drop/VSS: 2.214 % (at most 1.6), 15.5 mV at u_channel3 [open: tool: ...]

Setup +9.9 ps at SS (``phy_pc1_ack_seq[4]`` into ``u_channel0``) and hold
+1.8 ps at FF (``ctl_pc6_cpl_ready`` into ``u_channel3``), the same paths
and figures as the earlier run. The IR row is open as the tool row of
``signoff/pending`` and was tried again in this run by signoff 1.6d.

The top's release run, on this run's files in its own output folder after
the run had ended (``signoff run signoff/lrb_top.toml --release -j 8 --out
build/signoff/lrb_top.release``, empty HOME, 07:11 to 07:59 of the next
morning, nothing else running):

.. code-block:: text

   SIGNOFF FAIL lrb_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   figures: setup_slack_ns=0.0099 hold_slack_ns=0.001766 power_mw=439.27
   FAIL  ir           0 of 2 items passed, 2081 s
   fail drop/VDD: 2.073 % (at most 1.6), 14.5 mV at u_channel2 (403.785, 82.884) [open: tool: ...]
   fail drop/VSS: 2.214 % (at most 1.6), 15.5 mV at u_channel3 (565.785, 82.5) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1546 s

The release bars accept no open item, so the IR row that the whole run reads
as open fails there; every other check passes, with the whole run's figures.
This run was one more try of the IR row by signoff 1.6d; it read the same drop. The
earlier record's release run, on a byte-identical copy of these layouts, read
the same verdict.

Timing views, one corner a session
----------------------------------

The partition's timing views, which the top is built and signed off against,
are written one corner a session (``flow/lrb_channel/views.tcl``): with
several corners loaded, the fast view would carry the slow corner's
clock-to-output and hide hold misses at the top. Read from this run's views,
the first entry of the rise-delay table of two output arcs:

.. code-block:: text

   view      scan_out[3]   phy_pc1_tx_seq[6]
   slow      337.0 ps      583.5 ps
   typical   253.6 ps      408.5 ps
   fast      208.0 ps      312.6 ps

so each view carries its own corner's delays.

Worst paths: ``lrb_top_route_paths.txt`` and ``lrb_channel_route_paths.txt``
(excerpts of this run's reports; drawn from this run's reports, they are the same paths line for
line).


Project checks
--------------

All ran in the run's third phase, the bad case of each failing as it must:

.. code-block:: text

   check-flat-timing       func SS setup +6.4 hold +25.8; func FF setup +224.2 hold +8.0;
                           shift SS setup +4470.7; shift FF hold +8.0;
                           0 unannotated drivers, 0 loads missing (10,588 joined parts)
   check-clock-hierarchy   clk 381.1 to 454.2 ps at SS (skew 73.1), 242.5 to 318.9 at FF (76.4),
                           301.9 to 362.0 at TT (60.1); ring_clk skew 65.1 at SS
   check-scan-shift        lrb_channel 8 of 8 chains (phase 2), lrb_top 35 of 35
   audit-routed            0 off-list; SLVT 2.1% (partition), 1.6% (top)
   check-floorplan-routed  both levels pass; partition 53.7% routed (53.0 to 55.0% held)
   check-ir-spread         0.96% (VDD), 0.94% (VSS) against 1.6%
   handoff                 HANDOFF PASS: 34 files

Every figure equals the earlier run's.

After the run, the clone was moved to the commit of this record, which
changes only documents and ``runs/``, and ``make handoff`` wrote the set's
notes again from the new sign-off status (06:33 to 06:49, with the flat SPEF
and the latency tables made again from the set's own files): HANDOFF PASS,
34 files. After the top's release run, the clone was moved again, to the commit
that adds that run's verdict to the hand-off notes (again documents and
``runs/`` only), and ``make handoff`` made the set once more (08:07 to 08:21):
HANDOFF PASS, 34 files. CI (``.ci/run`` in a fresh clone of that commit,
empty HOME) passed beside it.


make signoff of the last commit in the same tree
-------------------------------------------------

Every commit after c3708e3 changes only documents and ``runs/``; the RTL,
constraints, flow, scripts, Makefile and ``signoff/`` are byte for byte those
of c3708e3. To show that the last commit (f2899a2) gives the same result, the
clone was moved to it and ``make signoff`` was run again in the same tree with
an empty HOME (08:44 to 10:09, 1 h 25 min). The stages decide by the content
of their inputs, so no stage was made again: both levels' build steps ended
within four seconds, and the sign-off runs, the project's checks and the
hand-off set were made again from the run's databases.

.. code-block:: text

   === final-lrb_channel (08:44:10)
   === views-lrb_channel (08:44:11)
   === final-lrb_top (08:44:12)
   === views-lrb_top (08:44:14)
   SIGNOFF PASS lrb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN lrb_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   FLAT func slow setup_wns 6.4 setup_tns 0.0 hold_wns 25.8 hold_tns 0.0
   CLOCK func slow clk sinks 29221 insertion 381.1 to 454.2 skew 73.1
   CLOCK func fast clk sinks 29221 insertion 242.5 to 318.9 skew 76.4
   CLOCK func typical clk sinks 29221 insertion 301.9 to 362.0 skew 60.1
   SCAN SHIFT PASS lrb_channel: 8 of 8 chains, build 6 s, shift 90 s, total 96 s
   SCAN SHIFT PASS lrb_top: 35 of 35 chains, build 24 s, shift 529 s, total 553 s
   IR SPREAD PASS: 0.96% against 1.60%
   HANDOFF PASS: 34 files in .../build/handoff, listed in MANIFEST
   MAKE SIGNOFF PASS

Sign-off's figures are those of the first pass: partition setup +13.7 ps at
SS, hold +7.0 ps at FF, 22,780 um2; top setup +9.9 ps, hold +1.8 ps, IR
2.073% on VDD and 2.214% on VSS (the open tool row). Every bad case failed as
it must. This run did not rebuild the stages from a clean checkout; that was
the uninterrupted run of c3708e3 above, whose inputs to every stage are the
same.
