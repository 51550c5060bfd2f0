Top on the 150.93 um partition: a make signoff of commit 398fbe2
===================================================================

``make signoff`` ran in a clean clone of commit 398fbe2 with an empty HOME,
in the three phases that commit introduced (the partition's build; the top's
build beside the partition's sign-off run; the top's sign-off run beside the
checks). It was stopped in the top's first ECO stage, while a setup
path of the top's detailed route was read, and the top was then continued
by ``make final-lrb_top views-lrb_top`` in the same clone. So this is not
the one uninterrupted run of the closure; it shows what the flow of commit
398fbe2 gives, and which stage times a whole run needs.

Partition, rebuilt from the clean clone
---------------------------------------

The partition repeated the earlier build of commit 3c722dc exactly: the flow's
stage reports of detailed route and ECO are line for line the same, the
layout picture is byte for byte the same, and the sign-off figures are equal.

.. code-block:: text

   12:14  synthesis starts (clean clone, empty HOME)
   14:08  partition views written (ECO about 40 min, with its full reroute)
   14:10  phase 2: the top's build and, beside it, the partition's sign-off run (4 cores)
   14:38  partition: SIGNOFF PASS, 29 passed (lock and record included); not
          applicable: frozen, antenna, rebuilt, levels, faults
          check-reset-x, check-reset-x-bad and check-scan-shift-lrb_channel (8 of 8) pass

The release run on the same layout (``signoff run signoff/lrb_channel.toml
--release -j 4 --out build/signoff/lrb_channel_release``) read SIGNOFF PASS,
29 passed, the record's 18 figures matched.

Top: placement to detailed route
--------------------------------

Floorplan to global route took 25 minutes (14:10 to 14:35) beside the
partition's sign-off run, as long as the top alone had taken before. The
global route read the same lines as the earlier build in another clone
(partition clock pins 203.9 to 213.1 ps at SS, hierarchy skew 82.9 ps at SS;
after repair setup +30.2 ps at SS, hold -1.7 ps at FF), and its detailed
route wrote the same parasitics, so the top's stages repeat too.

Detailed routing ended with no violation, and took 76 minutes, against 42
minutes for the previous top alone, because the partition's release run ran
beside it for 43 of them.
The flow's extraction after it:

.. code-block:: text

   STAGE route corner slow setup_wns -41.9 setup_tns -41.9 hold_wns 39.1
   STAGE route corner fast setup_wns 238.1 hold_wns -13.5 hold_tns -492.9
   STAGE route clock slow clk partition sinks 4 insertion 199.2 to 210.7 skew 11.5
   STAGE route clock slow clk hierarchy insertion 379.7 to 464.9 skew 85.2
   STAGE route clock fast clk hierarchy insertion 245.0 to 329.9 skew 84.9
   STAGE route clock worst sink slew 54.3
   STAGE route cells 21580 slvt 1.8% hold_cells 802 clock_cells 314

The one setup miss is a clock-gating check at a top-level clock gate, whose
enable is the last of a chain of eight cells across the strip, with a
NAND2xp5 at its end driving 8.3 fF:

.. code-block:: text

   u_retry_seq.request_ready[0] (SDFHx2, clock 435.2 ps)
     ... place12360 BUFx10, wire13099 BUFx5
     _15785_/Y NAND2xp5    8.3 fF   slew 201.2 ps   delay 136.7 ps   1173.9
     u_retry_seq.gen_stage[0].u_stage_gate.u_icg/ENA (ICGx2, clock 290.3 ps)
     library setup time -90.6 ps                        slack -41.9 ps

The ECO stage's setup repair (``repair_timing -setup -setup_margin 5``)
resized one cell and read +14.6 ps. Its hold repair inserted 523 hold cells
(RSZ-0064 left 5.6 ps at ``u_channel3/phy_pc1_rx_valid``) and three
leftovers got a hold cell each; the clock balance had first taken 168 of 208
spare hold cells out.

The stage's incremental detailed route then stopped 37 seconds in:

.. code-block:: text

   Completing 10% with 0 violations.
   [ERROR DRT-1231] Pin u_error_log.gen_fifo\[8\].u_fifo.gen_entry\[3\].value\[6\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 366 DRT-1231

It is the fault that the partition's ECO met twice on the new outline
(`Partition on the 54% outline <partition_outline_2.rst>`_): a scan-enable
pin of a net that the stage had not touched. The partition's ECO routes every
signal net again on its guides, which costs about 40 minutes there and would
cost about as much as the top's detailed route in each of its three ECO
stages. Commits 21e2c4e and fec3834 give the three stages one routine
(``flow/lrb_top/eco_route.tcl``): on DRT-1231 it takes up the wires of the
named cell's signal nets and runs the router again in the same session; on
the same pin again, the wires of every signal net of cells within 2 um; on
the third miss, every signal wire, for a route on the guides alone. Any
other error stops the stage. The first version looked the cell up by the
name without the escapes, which the database does not hold, and stopped
there; the second finds it.

With it, the ECO stage's first try stopped on the same pin, and the second
try, with the four signal nets of that flop taken up, went on past the point
where the first had stopped:

.. code-block:: text

   ECO route: DRT-1231 at u_error_log.gen_fifo\[8\]...value\[6\]$_DFF_P_/SE on try 1; wires of 4 nets of its cell taken up
       Completing 10% with 0 violations.
       Completing 20% with 357 violations.

The second try read pin access for every one of the 30,998 instances and all
216,852 guides, so after the error the router works on the whole design, not
incrementally: 2,859 violations after its first iteration, none after its
last, 37 minutes (a route that stays incremental takes about 27 minutes in
this stage). Full pin access gave every standard-cell pin an access point
(``#stdCellPinNoAp = 0``), so the fault lies in the incremental pin access;
its cause inside the router is still not known. The ECO stage took 49 minutes
in all (16:41 to 17:30) and its extraction read:

.. code-block:: text

   ECO route: routed on try 2
   STAGE eco corner slow setup_wns 14.7 setup_tns 0.0 hold_wns 37.8
   STAGE eco corner fast setup_wns 244.9 hold_wns 0.8 hold_tns 0.0
   STAGE eco clock slow clk partition sinks 4 insertion 206.3 to 215.8 skew 9.6
   STAGE eco clock slow clk hierarchy insertion 386.8 to 470.1 skew 83.2
   STAGE eco clock fast clk hierarchy insertion 258.8 to 329.8 skew 71.0
   STAGE eco clock worst sink slew 54.3
   STAGE eco cells 21995 slvt 1.6% hold_cells 1217 clock_cells 314

These are the flow's figures with both corners in one session, before the
clock-pin slew and hold stages; the top has not yet been finished or signed
off on the new partition. The clock-pin slew stage started next and was
stopped with the session.

Stage times for the whole run
-----------------------------

From this run, a whole ``make signoff`` needs about 1 h 55 min for the
partition (synthesis to views), 25 min for the top's floorplan to global
route, 42 min for its detailed route when nothing runs beside it, about
30 min for each of the three ECO stages whose route stays incremental (49
when it is tried again), and about 45 min for the top's sign-off run, with
the partition's sign-off run and the checks beside the top's stages: about
5 h 40 min in all.
