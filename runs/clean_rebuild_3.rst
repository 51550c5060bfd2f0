Make signoff on the 150.93 um partition, and flat timing on joined parasitics
==============================================================================

``make signoff`` rebuilt both levels in a clean clone with an empty HOME,
from synthesis to the hand-off set. It started at commit 6601004. The top's
flat-timing check, run ahead on a copy of the same layouts, showed that the
check itself lost part of every net crossing a partition pin; the fix
(be8f567, and e62d9d9 for the hand-off's latency tables, which load the
design the same way) changes only files that the run's third phase reads,
so the clone was moved to be8f567 at 20:50 and to e62d9d9 at 21:22, while
the top was routing, before that phase began. The stages and both sign-off
runs read the files of 6601004, but for the IR row's wording in
``signoff/pending``, which the top's run reads as e62d9d9 words it; the
checks are those of e62d9d9. It is not the one uninterrupted run of a single commit that closure asks for.

Flat timing through the hierarchy read a hold miss that was the check's own
---------------------------------------------------------------------------

The top was finished on the 150.93 um partition in the clone of the make
signoff of commit 398fbe2 (`Top on the 150.93 um partition: a make signoff
of commit 398fbe2 <top_route_8.rst>`_), with the slew stage of commit
6601004, which leaves the routed database as it is when no net changes.
Its sign-off run read SIGNOFF OPEN with 29 checks passing and only the IR
row open (setup +9.9 ps at SS, hold +1.8 ps at FF). ``check-flat-timing``
on that layout then failed in func at FF:

.. code-block:: text

   FLAT func fast MISS: hold slack -6.4 ps through phy_*
   phy_pc6_ack_seq[7] to u_channel3/u_pc0.u_wr_path/ack_seq[7]

The path showed the top's port buffer ``input4307`` driving 0.4 fF, and
the partition's input buffer ``input655`` 17.2 ps after it. In the
partition's own parasitics the port net of ``phy_pc0_ack_seq[7]`` is
17.6 fF of wire (it runs from the pin on the bottom edge to an input buffer
placed far inside), and in the partition's own session that buffer's output
comes 51.8 ps after the port. The check read the top's parasitics and each
partition's side by side (``read_spef`` and ``read_spef -path``); OpenSTA
keeps a net's network by its driver, so the part of every crossing net on
the far side of the partition pin, wire and loads, was never counted. The
annotation report listed those 10,592 loads as partly annotated, and the
check had left them out as "joined at the pin". So every flat-timing figure
before this one lacked the partition side of the nets into partitions and
the top side of the nets out of them.

Fix: ``scripts/flat_spef.py`` writes one SPEF of the flat design, in which
each net that crosses a partition pin is one network (the partition's part
joins the top's at the pin, with its loads, drivers and coupling
capacitances), and every other partition net stands under its instance's
path. ``check-flat-timing`` and ``check-clock-hierarchy`` read that file,
and every load missing from its driver's network is now a miss on either
side of a pin. ``check-flat-timing-bad`` shows the check failing on the
port nets left apart as before (``--leave-apart``: 10,592 loads without
parasitics) as well as on a missing file and on the tightened SDC.

On the same layout, with the joined file (0 unannotated drivers, 0 loads
missing):

.. code-block:: text

   FLAT func slow   setup_wns 6.4   hold_wns 25.8
   FLAT func fast   setup_wns 224.2 hold_wns 8.0
   FLAT shift slow  setup_wns 4470.7 hold_wns 25.8
   FLAT shift fast  setup_wns 4666.5 hold_wns 8.0
   CLOCK func slow  clk sinks 29221 insertion 381.1 to 454.2 skew 73.1
   CLOCK func fast  clk sinks 29221 insertion 242.5 to 318.9 skew 76.4
   CLOCK func typical clk sinks 29221 insertion 301.9 to 362.0 skew 60.1

The run of the final layouts
----------------------------

.. code-block:: text

   18:28  synthesis starts (clean clone of 6601004, empty HOME)
   18:40  partition global route; detailed route 18:41 to 19:17; ECO with its
          whole reroute 19:17 to 19:58; views 20:02
   20:02  phase 2: the top's build; beside it the partition's sign-off run,
          20:02 to 20:24: SIGNOFF PASS, 29 passed (lock and record included),
          outline goal met; check-reset-x, its bad case and scan shift 8 of 8
   20:22  top global route; detailed route 20:23 to 21:32 (0 violations)
   20:50  clone moved to be8f567; 21:22 to e62d9d9
   21:32  top ECO stage: DRT-1231 on the same pin as in the 398fbe2 clone,
          routed on the second try, 22:14
   22:14  clock-pin slew stage, nothing to move (1 min); hold stage 22:15 to 22:50
   22:51  finish (fill, GDS) and views, 22:54
   22:54  phase 3: the top's sign-off run (8 cores) beside the checks (make -j2)
   23:40  the top's sign-off run: SIGNOFF OPEN, 29 passed, open: ir
   23:50  MAKE SIGNOFF PASS (5 h 22 min in all)

The partition's stage logs (placement, clock tree, global and detailed
route) are line for line those of the 398fbe2 build, whose sign-off figures
it repeats: setup +13.7 ps at SS, hold +7.0 ps at FF, port skew 31.8 ps,
clock-pin slew 17.3 ps at TT, IR 0.378%, 46,650 standard cells on
22,780 um2 (53.7% routed).

The top's stages repeat those of the 398fbe2 clone line for line up to the
ECO stage, with the same DRT-1231 on the same scan-enable pin and the same
second try (`Top on the 150.93 um partition: a make signoff of commit 398fbe2
<top_route_8.rst>`_). The flow's extraction after each stage (both corners
in one session):

.. code-block:: text

   STAGE route corner slow setup_wns -41.9 hold_wns 39.1
   STAGE route corner fast setup_wns 238.1 hold_wns -13.5 hold_tns -492.9
   STAGE route clock slow clk hierarchy insertion 379.7 to 464.9 skew 85.2
   STAGE eco   ECO route: routed on try 2
   STAGE eco corner slow setup_wns 14.7 hold_wns 37.8
   STAGE eco corner fast setup_wns 244.9 hold_wns 0.8
   STAGE eco clock slow clk partition sinks 4 insertion 206.3 to 215.8 skew 9.6
   STAGE eco cells 21995 slvt 1.6% hold_cells 1217 clock_cells 314
   SLEW routed: 2191 clock pins, worst 51.7 ps at TT, 0 over 60 ps
   SLEW leaf buffers to move: 0
   SLEW route: no net changed, detailed route not run
   SLEW HOLD cells added: 7
   SLEW HOLD route: routed on try 1
   STAGE eco_slew_hold corner slow setup_wns 14.7 hold_wns 37.9
   STAGE eco_slew_hold corner fast setup_wns 237.4 hold_wns -2.0
   SLEW HOLD worst max at slow as sign-off reads it: 9.0 (phy_pc1_ack_seq[4] into u_channel0)
   SLEW HOLD worst min at fast as sign-off reads it: 1.8 (ctl_pc6_cpl_ready into u_channel3)
   STAGE eco_slew_hold cells 22002 slvt 1.6% hold_cells 1225 clock_cells 314

The clock-pin slew stage found nothing over the limit and, since commit
6601004, passes the ECO stage's routed database on unchanged. Before that
commit it ran a detailed route of the unchanged layout, which in the 398fbe2
clone opened 216 M1 and M2 spacing violations in its first pass and held them
for three passes of 12, 12 and 3 minutes each.

The hold stage mends every endpoint under its 5 ps target as sign-off reads
it (the port budgets' reference register moved to the one that a one-corner
session picks). Of the ten it found, seven got a hold cell, one had its port
buffer made a hold cell (HB2), and two were left as they were, because no
hold cell kept the stage's 20 ps setup target: ``ctl_pc6_cpl_ready`` into
``u_channel3`` (a hold cell at its port buffer gave setup 19.6 ps and hold
11.9 ps) and ``ctl_pc3_cpl_ready`` into ``u_channel1``. The first sets the
top's hold at sign-off, +1.8 ps at FF.

Top sign-off and the project's checks
-------------------------------------

The top's whole sign-off run (``signoff run signoff/lrb_top.toml -j 8``, in
the third phase):

.. code-block:: text

   SIGNOFF OPEN lrb_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   slack   setup/func/SS +9.9 ps   phy_pc1_ack_seq[4] to u_channel0/phy_pc1_ack_seq[4]
           hold/func/FF  +1.8 ps   ctl_pc6_cpl_ready to u_channel3/ctl_pc0_cpl_ready
   clocks  port skew 5.3 ps on clk (47.15 allowed), 49.0 ps on ring_clk (500); clock-pin slew 51.7 ps at TT, 0 of 2,189 pins over 60
   ir      2.073% on VDD, 2.214% on VSS at u_channel2 and u_channel3 (1.6% allowed; open, tool row)
   drc     0 (258 rules), lvs clean, routing 0 violations, 0 opens of 32,507 signal nets
   figures 22,002 cells, 2,789.4 um2 of cells, 446,598 um of wire, 439.3 mW

Worst paths: ``lrb_top_route_paths.txt`` and ``lrb_channel_route_paths.txt``
(excerpts of the runs' reports). The top's worst setup path is a PHY input
into partition 0 through its port buffer; its worst hold path the completion
ready of pseudo-channel 6 into partition 3, left by the hold stage as said
above.

The project's checks, on the joined parasitics where they time through the
hierarchy:

.. code-block:: text

   check-flat-timing       func SS setup +6.4 hold +25.8; func FF setup +224.2 hold +8.0;
                           shift SS setup +4470.7; shift FF hold +8.0; 0 loads missing
   check-clock-hierarchy   clk 381.1 to 454.2 ps at SS (skew 73.1), 242.5 to 318.9 at FF (76.4),
                           301.9 to 362.0 at TT (60.1); ring_clk skew 65.1 at SS
   check-scan-shift        lrb_channel 8 of 8 chains, lrb_top 35 of 35
   audit-routed            0 off-list; SLVT 2.1% (partition), 1.6% (top)
   check-floorplan-routed  both levels pass; partition 53.7% routed; channels 11.07 um
   check-ir-spread         0.96% (VDD), 0.94% (VSS) against 1.6%
   handoff                 HANDOFF PASS: 34 files; pin orders, audits, latency tables at SS, FF, TT

All of them ran in the run's third phase and read the same figures as on
the copy. Each check's bad case failed as it must (flat timing now also on the port
nets left apart: 10,592 loads without parasitics).


Release runs
------------

The release bars were run on the copy of the same layouts in the clone of
the make signoff of commit 398fbe2 (the partition there is the 398fbe2
build, the top was finished there with the stages of 6601004):

.. code-block:: text

   signoff run signoff/lrb_channel.toml --release -j 4   SIGNOFF PASS lrb_channel: 29 passed
   signoff run signoff/lrb_top.toml --release -j 4       SIGNOFF FAIL lrb_top (not signed off): 29 passed;
                                                         failed: ir; not applicable: frozen, antenna, rebuilt, faults

The release bars accept no open item, so the top's IR row, open as a limit
of the tool, fails its release run; every other check passes, the record
(19 figures) and the goals included, and the deck ran on 273 of the die's
1,365 windows with no violation. The copy's netlists and DEF files of both levels
are byte for byte those of this run, and the layout pictures made from the
two databases are the same files.
