Make signoff of the mended RTL
==============================

Two RTL faults were mended at commit 5f3a469. In the write path a registered
replay now clears the write timer at the next edge too, since with a write
timeout of 1 the timer expired again before the replay's first read and the
lost write was never sent again. In the ring node no request is raised at
byte 11 while the core is seen in reset, since a write taken at byte 1 as a
128-cycle core reset started was applied after the reset. The bench runs
``write_timeout_one`` and ``reset_sweep_ring`` (one entry at both levels)
show both: on the RTL of release 1.0 they fail, on the mended RTL the whole
bench passes, 12 runs.

Both levels must be built again. The machine was new and its build folder
empty, so ``make signoff`` ran from synthesis in a fresh clone of 5f3a469 with
an empty HOME and the pinned thread counts.

Timeline
--------

.. code-block:: text

   20:56  make signoff starts (clone of 5f3a469, empty build folder)
   20:59  partition synthesis done; placement 21:07, clock tree 21:10
   21:18  global route; detailed route 21:18 to 23:02 (64 passes)
   22:42  clone moved to 8c0a060 (bench, bench lists and documents only)
   23:02  ECO stage with its whole reroute, 23:02 to 00:51
   00:53  make stopped in the partition's finish: setup -40.0 ps at SS
   00:56  new repair stage on the ECO's database (commit b150b72), stopped
          at 01:47 in its 21st route pass with the same violation
   01:47  repair stage with the cell move (commit c9695cc); routed with no
          violation at 02:32, setup -32.6 ps at SS; finish, views and
          sign-off not run in this session

The commits between 5f3a469 and 8c0a060 change ``tb/``, the bench lists in
``designs/`` and ``doc/``, none of them an input of a stage, so the move
changed nothing that the build reads; the sign-off runs read the new bench.

Partition: detailed route and ECO
---------------------------------

Global route and its repairs went as in the earlier runs, and so did the
clock tree:

.. code-block:: text

   STAGE global corner slow setup_wns -21.0 setup_tns -57.2 hold_wns 22.1
   STAGE repair corner slow setup_wns 32.0 setup_tns 0.0 hold_wns 28.4
   STAGE repair corner fast setup_wns 208.6 setup_tns 0.0 hold_wns 10.0
   STAGE repair cells 46982 slvt 2.1% hold_cells 2328 clock_cells 956

Detailed routing took 104 minutes against 42 in the run of release 1.0. It
was down to one violation by its fifth pass and kept that one through all 64:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:u_pc1.u_rd_path/_08289_ net:u_pc1.u_rd_path/_08295_
     bbox = (91.4590, 68.9130) - (91.4760, 68.9140) on Layer M1
   STAGE route corner slow setup_wns -3.3 setup_tns -3.3 hold_wns 26.8
   STAGE route corner fast setup_wns 211.7 setup_tns 0.0 hold_wns 2.0

The ECO stage repaired four slew nets, one setup endpoint and six hold
endpoints on the route's extraction, then routed every net again on its
guides (as it must since the DRT-1231 stops, `Partition on the 54% outline
<partition_outline_2.rst>`_). The reroute again ended on the same M1
violation after 64 passes, and it moved the clock wires (SS skew 66.8 to 41.3
ps, worst sink slew 93.8 to 33.1 ps) and the data wires that the repairs had
been chosen on:

.. code-block:: text

   STAGE eco corner slow setup_wns -40.0 setup_tns -52.3 hold_wns 28.0
   STAGE eco corner fast setup_wns 212.1 setup_tns 0.0 hold_wns 3.0

The worst path, read on the ECO's database and extraction:

.. code-block:: text

   u_pc1.u_wr_path/input_data[86]$_SDFF_PN0_/QN (SDFHx2)      128.7  384.8
   u_pc1.u_wr_path/_8531_/Y (XOR2x2)            slew 111.3     112.3  497.1
   u_pc1.u_wr_path/wire10029/Y (HB1xp67)   14.4 fF, slew 335.9  199.3  696.4
   ...
   u_pc1.u_wr_path/phy_tx_code[137]$_SDFF_PN0_/D                     1152.4
   slack (VIOLATED)                                                    -40.0

``wire10029`` is a long-wire buffer that the global-route repair had sized
as a hold cell; on the rerouted wire it drives 14.4 fF at 336 ps. The ECO's
repairs run before its reroute, so nothing looked at the new wires. The flow
had closed this way in the runs before only because the reroute happened to
leave the worst path short of the repaired one.

Fix: a repair stage after the ECO
---------------------------------

``flow/lrb_channel/eco_repair.tcl`` (make target ``eco-repair-lrb_channel``,
read by the finish) takes the ECO's database and extraction, repairs slew,
setup and hold once more as the ECO stage does, and routes again only the
touched nets and the nets named in the ECO route's violations, with the
DRT-1231 retries of the top's ECO stages. On this database it found two slew
nets (three buffers), three setup endpoints (two cells swapped to a faster
threshold voltage, the estimate then +8.7 ps) and three hold endpoints, and
routed 19 nets again, the two M1 nets among them. The incremental route
stayed incremental (no DRT-1231) and went from 317 violations after its first
pass to one by its fourth, the same M1 spacing, which it still held at its
21st pass, when the stage was stopped (01:47).

The violation lies on the shared edge of two abutted cells, both flipped
(MX), whose output pins meet there on M1:

.. code-block:: text

   u_pc1.u_rd_path/_21245_  MAJIxp5   91.098 to 91.476 um, y 68.85  Y -> _08289_
   u_pc1.u_rd_path/_21251_  NAND5xp2  91.476 to 91.854 um, y 68.85  Y -> _08295_

No route can clear it, so the stage now moves the rightmost cell at each such
violation two sites right before legalization (commit c9695cc). The second
run of the stage (from 01:47) moved ``_21251_``, legalized 9 cells (largest
move 1.5 um) and routed 24 nets again. Its incremental route went from 372 violations after
the first pass to none by the fourth (02:32), without a DRT-1231 stop:

.. code-block:: text

   REPAIR route: routed on try 1
   STAGE eco_repair corner slow setup_wns -32.6 setup_tns -32.6 hold_wns 27.9
   STAGE eco_repair corner fast setup_wns 212.0 setup_tns 0.0 hold_wns 5.4
   STAGE eco_repair clock slow flop sinks 6782 insertion 243.3 to 284.6 skew 41.2
   STAGE eco_repair cells 46998 slvt 2.1% hold_cells 2340 clock_cells 956

So the M1 violation is gone, but setup is not met: one endpoint at -32.6 ps,
the same path. The slew repair split the long wire with two more buffers of
the smallest buffer size, which is again the hold cell HB1xp67, and the
setup repair, which sees the new nets on wire-load models only (EST-0027),
judged the path met at +8.7 ps:

.. code-block:: text

   u_pc1.u_wr_path/_8531_/Y (XOR2x2)                   112.3  497.1
   u_pc1.u_wr_path/wire10029/Y (HB1xp67_SL)   3.6 fF    60.5  557.6
   u_pc1.u_wr_path/wire10038/Y (HB1xp67_R)    4.7 fF    87.3  645.0
   u_pc1.u_wr_path/wire10037/Y (HB1xp67_L)    6.1 fF    82.0  726.9
   u_pc1.u_wr_path/_8532_/Y (XNOR2x2)                   84.9  811.8
   ...
   slack (VIOLATED)                                                -32.6

Three delay cells in series cost 230 ps where one BUFx2 would cost about a
third of that. The next step is to keep the HB cells out of every repair but
the hold repair (they are kept out of synthesis already), so that slew and
long-wire buffering use real buffers, and to time the repaired path on
extracted wires before the route.

Delay cells kept for hold repair (commit 3fd98a0)
--------------------------------------------------

The cell list keeps BUFx2 out, so the smallest buffer that slew and long-wire
repair could find was the delay cell HB1xp67. The repair stage now keeps the
HB cells out of its slew and setup repairs and gives them back to its hold
repair, and first turns every HB cell that an earlier repair put in as a
buffer (any name but ``hold*``: 79 on this database, ``wire*`` and
``load_slew*`` from global-route and ECO repairs) into the BUFx3 of the same
threshold voltage. Run on the same ECO database (03:44 to 04:11), it repaired
one slew net and one setup endpoint, put in three hold cells, moved the same
NAND5xp2 off the M1 violation and routed 141 nets again with no violation on
the first try:

.. code-block:: text

   REPAIR delay cells used as buffers, now BUFx3: 79
   REPAIR route: routed on try 1
   STAGE eco_repair corner slow setup_wns 8.7 setup_tns 0.0 hold_wns 28.0
   STAGE eco_repair corner fast setup_wns 212.0 setup_tns 0.0 hold_wns 5.3
   STAGE eco_repair clock slow flop sinks 6782 insertion 243.3 to 284.6 skew 41.2
   STAGE eco_repair cells 46996 slvt 2.1% hold_cells 2259 clock_cells 956

Partition sign-off on that layout: IR fails
-------------------------------------------

``make signoff`` was started again in the same clone at 3fd98a0 (04:12). The
finish and views took 6 minutes; the partition's sign-off run beside the
top's build read SIGNOFF FAIL, 28 passed, failed: ir. Setup +8.7 ps at SS,
hold +5.3 ps at FF, DRC 0, LVS clean, bench 15 of 15 items, coverage 100 /
100%, mutants 96.7%, 46,996 cells, utilization 53.8%:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 0.52429 % (at most 0.4), 3.67 mV at u_pc1.u_wr_path/place5700 (142.236, 7.56)

The drop is local. Every cell on the VSS rail at y = 7.56 um right of x =
118.7 um reads the same 3.67 mV, and the clock root buffer
``clkbuf_0_u_pc1.u_wr_path/transmit_clk`` (BUFx16f) on the same rail reads
3.0 mV (0.43%). That rail is the top rail of the row just below u_pc1's
replay RAM. The core grid's M5 straps stop at the macro grid's 1.08 um halo,
which ends on that rail, and pdngen put an M2 via stack on it only from x =
36.7 to 114.4 um, so the cells at its right end were fed over up to 35 um of
M2 followpin (about 46 ohm/um). On the rail one row lower (y = 7.02 um) and
on the rail at the halo's upper edge above each macro the stacks stand at the
full 2.16 um pitch. Release 1.0 had the same grid and read 0.378%: no cell of
that strength happened to sit there.

The same gap lies under every macro: a scan of the partition's grid for row
stretches farther than 4.32 um from each M2 via stack on one of their rails
found 11 stretches (32.2 um2) in the partition, under both replay RAMs, both
replay-entry RAMs, both trackers and the lower row of return buffers, and 2 (4.7
um2) in the top. The power-grid stage of both levels now puts a hard
placement blockage on those stretches (commits ced5497 and d51b1e9; the
blockages leave out the taps and end caps that stand there, which the
placement check would otherwise count as cells out of rows), so the
partition is built again from its floorplan.

Top clock balance
-----------------

The top's build beside that sign-off run stopped in its tree stage. The
balance loop adds one BUFx4 (about 22 ps at SS) at a time ahead of the
register tree or the trunk until the registers' window is centred within 8
ps of the trunk's arrival plus the partition's mean internal latency. On the
mended RTL it stepped from 8.1 ps short to 13.6 ps over, and then delayed
the trunk and the registers in turn (registers 230 to 510 ps by step 17,
where the log ends), and the stage stopped on an empty list of arrivals:

.. code-block:: text

   balance step 8: trunk 186.9 registers 404.9 target 413.0
   balance step 9: trunk 186.9 registers 426.6 target 413.0
   balance step 10: trunk 208.3 registers 422.9 target 434.4
   ...
   balance step 17: trunk 273.6 registers 509.7 target 499.8
   Error: cts.tcl, 361 not enough arguments to math function "min"

The loop now stops at the first buffer that crosses the target and keeps it
only if it left the registers nearer (commit 1d8f3d6). Run by hand on the
same placed top, the stage then stopped with the same error, reported at the
same command: the channel branch, which comes after the loop. The branch finds its flops among the timer's registers by name, the
timer writes ``u_retry_seq.phy_rty_addr[0]$_SDFFE_PN0P_`` where the database
keeps ``u_retry_seq.phy_rty_addr\[0\]$_SDFFE_PN0P_``, and so its list of
channel registers came out empty. So the first run's error came from the
branch too, and the lines that its loop printed after step 17 were lost from
the log with the error; how far that loop went is not known. The branch now
matches by the database's names and stops with a message
if any channel flop is missing (commit 1a56672). With both fixes the stage
ran through on the views of 3fd98a0 (06:11):

.. code-block:: text

   balance step 9: trunk 186.9 registers 426.6 target 413.0
   balance: last delay buffer taken out, trunk 186.9 registers 404.9 target 413.0
   channel step 2: channel 405.0 registers 406.5
   STAGE tree clock slow clk hierarchy insertion 387.8 to 440.7 skew 52.9
   STAGE tree clock worst sink slew 55.0
   STAGE tree cells 20752 slvt 1.8% hold_cells 0 clock_cells 314

That database was made outside make for the test; the top is built by make
on the new partition.

Partition on the new grid
-------------------------

The partition was built again from its floorplan in a second clone, with the
synthesis results of the first copied into its build folder (their digests
matched, so synthesis was not run again). Its placement first stopped in the
placement check (DPL-0004 on 6 end caps and 2 taps under the new blockages;
commit d51b1e9 leaves them out); the grid stage then blocked 11 stretches
(32.2 um2), and the floorplan check passed on the placement. The clock tree,
global route and detailed route, with the CI run and a top trial beside it
(05:41 to 07:30):

.. code-block:: text

   STAGE global corner slow setup_wns -28.0 setup_tns -83.6 hold_wns 28.4
   STAGE repair corner slow setup_wns 12.3 setup_tns 0.0 hold_wns 29.1
   STAGE repair corner fast setup_wns 216.8 setup_tns 0.0 hold_wns 7.7
   STAGE repair cells 46639 slvt 2.2% hold_cells 2052 clock_cells 944
   detailed route: 21908, 4808, 3833, 203, 5, 0 violations after passes 0 to 5 (85 min)
   STAGE route corner slow setup_wns 23.1 setup_tns 0.0 hold_wns 31.1
   STAGE route corner fast setup_wns 217.5 setup_tns 0.0 hold_wns 3.1
   STAGE route clock slow flop sinks 6782 insertion 227.0 to 286.6 skew 59.6

During that route the partition's ECO was changed to route incrementally,
with the DRT-1231 retries that the top's ECO stages and the repair stage
use, whose last try routes every net again (commit 53cdc8a). The build was
let finish its route under the old makefile and then taken on by a new make
at 53cdc8a, so that the ECO stage's digest is that of the committed
makefile.

Top trial to global route
-------------------------

To find any further fault of the top's flow on the mended RTL before the new
partition is ready, the top was built by make to its global route in the
first clone, against copies of the views of the partition of 3fd98a0 given
on make's command line (so that make did not build that partition again).
These results are a trial only: the top is built again on the new
partition's views. Its stages ran through (placement to 07:07, tree to 07:25, global route
and its repairs to 07:44):

.. code-block:: text

   STAGE global corner slow setup_wns -17.5 setup_tns -17.5 hold_wns 32.6
   STAGE global corner fast setup_wns 186.9 setup_tns 0.0 hold_wns -13.4 hold_tns -1566.2
   STAGE repair corner slow setup_wns 30.5 setup_tns 0.0 hold_wns 43.2
   STAGE repair corner fast setup_wns 208.1 setup_tns 0.0 hold_wns -10.3 hold_tns -71.2
   STAGE repair clock slow clk partition sinks 4 insertion 212.3 to 224.5 skew 12.2
   STAGE repair clock slow clk hierarchy insertion 400.8 to 476.3 skew 75.5
   STAGE repair cells 23319 slvt 1.7% hold_cells 2484 clock_cells 313

Hold repair at global route stopped within its margin (RSZ-0064) with
``u_channel0/ctl_pc0_cpl_ready``, a partition input, at -10.3 ps at FF; the
same kind of pin was the thinnest hold path of release 1.0 (+1.8 ps on
``ctl_pc6_cpl_ready`` into ``u_channel3`` after the top's hold stage). The
top's detailed route, ECO, slew and hold stages were not run in the trial.

Partition ECO and repair stage on the new grid
----------------------------------------------

The ECO stage (07:30 to 08:30) repaired 5 slew nets and put in 2 hold cells,
routed its 24 touched nets incrementally on the first try (no DRT-1231; 33
minutes of detailed route against up to 1 h 45 min for the whole reroute),
and ended with setup missed at SS:

.. code-block:: text

   ECO route: routed on try 1
   STAGE eco corner slow setup_wns -69.2 setup_tns -155.8 hold_wns 30.8
   STAGE eco corner fast setup_wns 217.9 setup_tns 0.0 hold_wns 4.4
   STAGE eco clock slow flop sinks 6782 insertion 227.3 to 284.0 skew 56.7
   STAGE eco cells 46646 slvt 2.2% hold_cells 2056 clock_cells 944

Its worst path was not read in this session. The repair stage that followed
(08:30 to 09:02) found 64 HB cells used as buffers and made them BUFx3,
repaired one slew net, and routed 108 nets again on its first try:

.. code-block:: text

   REPAIR route: routed on try 1
   STAGE eco_repair corner slow setup_wns 33.6 setup_tns 0.0 hold_wns 30.6
   STAGE eco_repair corner fast setup_wns 217.0 setup_tns 0.0 hold_wns 6.2
   STAGE eco_repair cells 46650 slvt 2.2% hold_cells 1995 clock_cells 944

That points at the ECO stage's own slew repair, which still may take
HB1xp67 as a buffer (only the repair stage keeps the delay cells out), as
the cause of the -69.2 ps; the path itself was not read. The finish, the
views, the partition's sign-off and the top's build on it were not reached
in this session.

Partition finish, views and sign-off
------------------------------------

``make signoff`` was started in the second clone, brought to commit 9bf95e4
(the commits after 53cdc8a change only documents and ``runs/``), with the
same empty HOME, at 15:25 of the next session. Every partition stage through
the repair stage was up to date by its digest, so make ran only the finish
(nothing to do: its digest matched too) and the views, one corner a session
(15:25 to 15:29). Beside the top's build, the partition's sign-off run of
phase 2 (15:29 to 16:16) read:

.. code-block:: text

   FAIL  record       17 of 18 items passed
         fail setup_slack_ns: 0.034148, recorded as 0.013746 (within 0.0189)
   SIGNOFF FAIL lrb_channel (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every design check passed; the record check failed because the recorded
figures were those of release 1.0, and setup moved by more than its
tolerance. Lock was not applicable because the clone's folder had no copy of
the locked limits beside it. check-reset-x, its bad case and scan shift
through all 8 chains passed in the same branch.

With the locked limits beside the clone, the partition's whole run was made
again with ``--record`` and its own output folder (16:26 to 17:19, 4 cores,
beside the top's detailed route), on the same files:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lrb_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +34.1 ps at SS (``ctl_pc1_cpl_ready`` into the clock gate
of u_pc1's completion entry 1), hold +6.5 ps at FF (into ``wd_in[58]`` of
u_pc1's replay RAM), static IR drop 0.378% (2.65 mV), port skew 27.6 ps,
clock-pin slew 16.4 ps, 46,650 placed cells, 53.7% utilization, 0 router
violations, DRC 0, bench 15 of 15 items, coverage 100% lines and branches,
mutants 96.7% (control 100%), 104.6 mW. The figures in ``runs/signoff.csv``
for the partition are this run's. The routed picture
(``lrb_channel_route.png``) and the worst paths
(``lrb_channel_route_paths.txt``) are of this layout and this run.

The ECO's -69.2 ps is explained by the repair stage's own log: after it made
the 64 HB buffers into BUFx3, its setup repair found no violation on
estimated wires, and the routed result was +33.6 ps by the flow and +34.1 ps
by sign-off. The ECO stage's slew repair still has HB1xp67 among its
buffers; the repair stage after it corrects that, and the ECO stage itself
was left as it is, since a change to it would make this layout no longer the
one that the committed flow builds.

The partition's release run (``--release``, its own output folder, 17:29 to
18:17, 4 cores, on the same files, after the ``--record`` run had written the
figures) read SIGNOFF PASS, 29 passed, record included (18 of 18 figures
within tolerance).

Top on the signed-off partition: the detailed route stalls
----------------------------------------------------------

The top was built by the same ``make signoff`` on the new partition's views
(phase 2, 15:29 on). Synthesis, floorplan, grid (2 row stretches blocked,
under the two RAMs), pins, scan and placement ran through by 15:53. The tree
stage (15:53 to 16:07) ran through with the mended balance loop and channel
branch:

.. code-block:: text

   balance step 7: trunk 186.9 registers 381.4 target 399.7
   balance step 8: trunk 186.9 registers 403.1 target 399.7
   channel step 2: channel 404.3 registers 405.2
   STAGE tree clock slow clk partition sinks 4 insertion 187.3 to 189.0 skew 1.7
   STAGE tree clock slow clk hierarchy insertion 364.7 to 437.2 skew 72.4
   STAGE tree cells 20744 slvt 1.8% hold_cells 0 clock_cells 312

Global route and its repairs (16:07 to 16:15):

.. code-block:: text

   STAGE global corner slow setup_wns -16.9 setup_tns -54.8 hold_wns 34.5
   STAGE global corner fast setup_wns 214.4 setup_tns 0.0 hold_wns -1.2
   STAGE repair corner slow setup_wns 30.6 setup_tns 0.0 hold_wns 34.5
   STAGE repair corner fast setup_wns 227.8 setup_tns 0.0 hold_wns 10.1
   STAGE repair clock slow clk partition sinks 4 insertion 195.7 to 217.9 skew 22.2
   STAGE repair clock slow clk hierarchy insertion 373.1 to 466.1 skew 93.0
   STAGE repair clock worst sink slew 73.3
   STAGE repair cells 21560 slvt 1.9% hold_cells 729 clock_cells 312

Global routing ended with no overflow. Two figures are worse than in
release 1.0: the partition clock pins, 1.7 ps apart on the tree's estimate,
lie 22.2 ps apart on the global routes (u_channel0 and u_channel1 at 217.6
and 217.9 ps, u_channel2 and u_channel3 at 204.6 and 195.7 ps; the trial on
the earlier partition's views read 12.2 ps, release 1.0's final layout 9.6
ps), and with them the skew through the hierarchy reads 93.0 ps at SS
against the 100 ps limit (73.1 ps in release 1.0's final layout).

The detailed route started at 16:15 and converged slowly, the later passes
on one core:

.. code-block:: text

   violations after passes 0 to 5: 9563, 2441, 1729, 254, 138, 58 (pass 5 ended 18:34)
   pass 6: 70% done after 39 minutes, 58 violations, load 1.0

Release 1.0's whole detailed route of the top took 82 minutes. The report
after pass 5 lists 17 shorts, 18 end-of-line keep-outs, 14 metal spacings, 5
end-of-line spacings and 4 cut spacings, nearly all within x = 286 to 310 um
and y = 157 to 168 um. That is the lower right corner of the error-log RAM
(``u_error_log.u_log.u_macro``, mirrored, from x = 286.6 to 303.4 um and y
= 162.0 um up, with its pins on its right edge), and the 4.6 um corridor
between partition 1's top edge (y = 157.41 um) and the RAM, which the
partition clock trunk and the M6 straps also use. The nets in the
violations are long horizontal nets along the corridor that repair split
into buffered stretches (for example ``net14042``, from a buffer at x = 265
um to a retry-stage flop at x = 337 um), partition 1's controller inputs on
their way down from their port buffers at the top edge (``net1211`` and
``net1188`` into ``u_channel1/ctl_pc1_wr_data``), scan-enable and scan-in
nets of the error log's flops, and the RAM's own read data (a short between
``u_error_log.ram_rdata[2]`` and the RAM's obstruction on M4).

The placement there is not denser than before. Read on the global-route
databases, the corridor's cell area in the 20 um bin from x = 280 um is 33%
of its area (889 pins), against 39% (1,148 pins) in the trial top on the
earlier partition's views, and the bins along the whole corridor agree
between the two within a few points. So the stall is not explained by
placement density alone. Pass 6 had made no progress for over 20 minutes
(70% done, 58 violations, 19:00 to 19:21) when the run was stopped at 19:21,
together with the rest of that ``make signoff``; the top's ECO, slew and
hold stages, finish, views, its sign-off and the project checks on the
mended RTL were not reached.

The trunk's global routes show what the corridor lacks. The partition clock
trunk is a row of buffers along the corridor (root at x = 322.8 um, the left
branch at 268.9, 214.9 and 161.0 um, the right at 376.7, 430.7 and 484.6 um).
The root net's guides to the left branch went up M5 from the corridor to y =
189.2 um, along M6 over the error-log RAM, and down again (about 60 um more
wire, 66 um on M5 and 100 um on M6), while its right half stayed in the
corridor on M6. That is the failure that the floorplan's 4.32 um corridor
was made against, and it falls on the same stretch below the RAM where the
detailed route stalled.

Top floorplan: keep-outs below the RAMs, judged at global route
---------------------------------------------------------------

The partition keeps a 4 um soft blockage in front of each RAM's pin wall;
the top had none, and its placer filled the corridor below the error-log RAM
up to the pin wall. The top's floorplan now puts a soft blockage over each
RAM's corridor stretch and a 4 um strip in front of its pin wall, from the
partitions' top edge to the RAM's top (``KEEPOUT`` lines of the floorplan
log: x = 286.6 to 307.4 um for the error-log RAM, 338.2 to 350.6 um for the
retry queue). The placement, tree and global route of the top were made
again with it, on the same partition views (19:27 to 20:08):

.. code-block:: text

   corridor cells, 20 um bin from x = 280 um: 13% of its area (329 pins), was 33% (889)
   partition_clock_root_net guides: y 157.3 to 162.5 um (in the corridor), M6 91 um, M5 21 um
   STAGE repair corner slow setup_wns 14.4 setup_tns 0.0 hold_wns 39.4
   STAGE repair corner fast setup_wns 221.0 setup_tns 0.0 hold_wns 6.0
   STAGE repair clock slow clk partition sinks 4 insertion 189.3 to 204.3 skew 15.1
   STAGE repair clock slow clk hierarchy insertion 366.7 to 452.5 skew 85.8
   STAGE repair cells 21986 slvt 1.8% hold_cells 1107 clock_cells 318

The root net no longer leaves the corridor, and the partition clock pins
lie 15.1 ps apart (22.2 before), with 85.8 ps of skew through the hierarchy
at SS (93.0 before; limit 100). What is left of the spread is the layers
that global routing gave the branches: the left branch's last net runs
168 um on M4, the right's 84 um on M4 and 83 um on M6, so the pins of
u_channel0 and u_channel1 arrive at 203.8 and 204.3 ps and those of
u_channel2 and u_channel3 at 189.3 and 198.3 ps. Setup after the
global-route repair is +14.4 ps against +30.6 before.

The detailed route on this database (20:10 to 22:32, 8 threads) converged
with no violation:

.. code-block:: text

   violations after passes 0 to 6: 8717, 2358, 1563, 96, 6, 6, 0
   STAGE route corner slow setup_wns 33.1 setup_tns 0.0 hold_wns 38.4
   STAGE route corner fast setup_wns 236.2 setup_tns 0.0 hold_wns -12.8 hold_tns -1362.1
   STAGE route clock slow clk partition sinks 4 insertion 183.5 to 207.6 skew 24.1
   STAGE route clock slow clk hierarchy insertion 360.9 to 455.8 skew 94.9
   STAGE route clock worst sink slew 53.9
   STAGE route cells 21986 slvt 1.8% hold_cells 1107 clock_cells 318

Hold at FF is left to the ECO and hold stages, as in release 1.0 (-13.5 ps
there at this point). The partition clock pins came out 24.1 ps apart at SS
(u_channel0 207.6, u_channel1 200.4, u_channel2 183.5, u_channel3 192.2 ps),
and the skew through the hierarchy reads 94.9 ps at SS by the flow against
the 100 ps limit, more than at global route; release 1.0's final layout had
the pins 9.6 ps apart and 73.1 ps. The ECO, slew and hold stages, finish,
views and sign-off of the top were not run in this session.

Next candidates, not tried: keeping the trunk's nets on one layer pair, or
balancing the partition clock pins on the routed wires, for the spread that
is left (15.1 ps at global route, 24.1 ps after the detailed route).

Top: ECO, slew and hold stages, finish and sign-off
---------------------------------------------------

In the next session ``make signoff`` was started again in the second clone,
brought to commit ef785ea (documents, ``runs/`` and the top floorplan, whose
content the clone's build already held), with the same empty HOME, at 02:00.
Every partition stage, and the top's stages through the detailed route, were
up to date by digest; the run began at the top's ECO stage.

.. code-block:: text

   02:00  make signoff; phase 1 nothing to do; phase 2: the top's ECO stage
   03:47  ECO routed on the first try (1,895 nets); clock-pin slew stage,
          nothing to move, 03:49; hold stage 03:49 to 05:08 (1 hold cell)
   05:08  finish (fill, GDS) 05:08 to 05:11; views 05:12 to 05:16
   05:16  phase 3: the checks (make -j2); the top's whole sign-off run with
          --record, 8 cores, in place of the phase's own run
   06:54  the top's whole run: SIGNOFF OPEN, 28 passed with the lock compared and only the static IR drop open

The ECO stage's clock balance swaps only the Vt flavour of clock buffers on
the routed wires. The partition clock pins came in 24.1 ps apart after the
detailed route; with the leaf buffers of ``u_channel1`` (L), ``u_channel2``
and ``u_channel3`` (R) made slower they lie 11.4 ps apart, and the skew
through the hierarchy by the flow falls from 94.9 to 82.2 ps at SS:

.. code-block:: text

   BALANCE pins before: u_channel0/clk 207.6 u_channel1/clk 200.4 u_channel2/clk 183.5 u_channel3/clk 192.2
   BALANCE pins after: u_channel0/clk 207.5 u_channel1/clk 207.6 u_channel2/clk 198.5 u_channel3/clk 209.9
   BALANCE after: registers 432.4 to 447.9, partitions inside 375.9 to 458.1, through the hierarchy 82.2 ps at slow
   STAGE eco corner slow setup_wns 10.3 setup_tns 0.0 hold_wns 40.6 hold_tns 0.0
   STAGE eco corner fast setup_wns 250.0 setup_tns 0.0 hold_wns 3.2 hold_tns 0.0
   STAGE eco cells 22245 slvt 1.4% hold_cells 1366 clock_cells 318
   SLEW routed: 2191 clock pins, worst 45.7 ps at TT, 0 over 60 ps
   SLEW HOLD endpoints to mend: 2
   SLEW HOLD u_channel0/ctl_pc0_cpl_ready: hold 4.2 ps, setup 50.6 ps; no hold cell size keeps 20 ps of setup
   SLEW HOLD cells added: 1
   STAGE eco_slew_hold corner slow setup_wns 13.9 setup_tns 0.0 hold_wns 40.7 hold_tns 0.0
   STAGE eco_slew_hold corner fast setup_wns 250.4 setup_tns 0.0 hold_wns 6.2 hold_tns 0.0
   STAGE eco_slew_hold cells 22247 slvt 1.4% hold_cells 1367 clock_cells 318

The partition's sign-off run in the side branch of phase 2 stopped at once
with ``SIGNOFF ERROR: another run is using build/signoff/lrb_channel``. A
dry run, ``make -n signoff``, made two minutes earlier to list the steps,
had started that run: make executes a recipe line that names ``$(MAKE)``
even under ``-n``, and the script it called runs the sign-off command
directly. That run, the same command on the same files, ended SIGNOFF PASS
with the figures of the partition's runs above, and the dry run's script was
stopped before it reached any other step. So the ``make signoff`` itself
lists ``signoff:lrb_channel`` as a miss. Its phase 3 run of the top was
stopped at once and replaced by the same whole run with ``--record``, since
the record check would have compared the top with release 1.0's figures;
that made the side branch's IR spread checks read no power report, so they
were made again after the run's power check (below).

Sign-off of the top, whole run with ``--record`` (8 cores):

.. code-block:: text

   SIGNOFF OPEN lrb_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  ir    fail drop/VDD: 2.0699 % (at most 1.6), 14.5 mV at u_channel2 (403.785, 82.884)
               fail drop/VSS: 2.2104 % (at most 1.6), 15.5 mV at u_channel3 (565.785, 82.5)
   PASS  drc   3 of 3 items; the deck ran on 273 of the die's 1365 windows
   N/A   record  17 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns 0.017159, hold_slack_ns 0.004247, placed_cells 22247,
            wire_length_um 443031, power_mw 438.74, lines 99.5%, branches 99.5%,
            mutants 93.3% (control 95.0%), clock_slew_ps 45.7,
            port skew clk 7.1 ps (FF), ring_clk 45.6 ps (SS)

Worst paths: setup +17.2 ps at SS from ``phy_pc3_rx_valid`` into
``u_channel1``, hold +4.2 ps at FF from ``ctl_pc0_cpl_ready`` into
``u_channel0``, the endpoint that the hold stage left as it was because no
hold cell kept 20 ps of setup there (``runs/lrb_top_route_paths.txt``). The
IR row reads as on release 1.0's top, whose grid and partition power points
are the same.

The project's checks on both levels (phase 3, and the IR spread checks made
again by hand):

.. code-block:: text

   CELL AUDIT PASS: lrb_channel 46,650 standard cells, SLVT 2.2%, off-list 0;
                    lrb_top 22,247, SLVT 1.4%, off-list 0
   FLOORPLAN CHECK PASS (0 failed), both levels
   BREAKDOWN PASS; its bad case fails as it must
   SCAN SHIFT PASS lrb_channel: 8 of 8 chains; lrb_top: 35 of 35 chains
   FLAT func slow setup_wns 10.7 hold_wns 32.7; func fast setup_wns 223.8 hold_wns 6.8
   FLAT shift slow hold_wns 32.7; shift fast hold_wns 6.8; FLAT TIMING PASS
   CLOCK func slow clk insertion 370.9 to 441.5 skew 70.6
   CLOCK func fast clk insertion 237.8 to 308.0 skew 70.2
   CLOCK func typical clk insertion 292.9 to 351.2 skew 58.3
   CLOCK HIERARCHY PASS
   IR SPREAD PASS: 0.95% against 1.60% (VDD 6.68 mV, 0.95%; VSS 6.54 mV, 0.93%)
   IR SPREAD FAIL: 168.54% against 1.60% (the bad case, one bump site a rail), as it must

The skew through the hierarchy reads 70.6 ps at SS by the check, which reads
the block flat from one SPEF, against 82.2 ps by the flow's estimate at the
top, which adds each partition's internal spread to its pin's arrival.

The hand-off set passed (``HANDOFF PASS: 34 files``), and so did the bad
cases of the hand-off, port latency, flat timing, scan shift, floorplan,
breakdown and bump-source checks. The ``make signoff`` ended at 06:56:

.. code-block:: text

   MAKE SIGNOFF FAIL: signoff:lrb_channel check-clock-hierarchy-bad signoff:lrb_top check-ir-spread check-ir-spread-bad

The two sign-off steps and the IR spread checks are the collision and the
replacement told above; their runs and checks made outside the make pass or,
for the top, read SIGNOFF OPEN on the IR row alone. ``check-clock-hierarchy-bad``
failed for a reason of its own: its bad input adds 150 ps of source latency
so that the latest sinks pass 600 ps, and on this layout they reach 441.5 ps
at SS without it, so 591.5 ps with it, and the check rightly found no
insertion miss there (it did report the input's slew miss). The bad input
now adds 200 ps (``tests/cases/clock_hierarchy_late.sdc``), and the bad case
was run again on this layout (07:03):

.. code-block:: text

   CLOCK func slow MISS: clk insertion 641.5 ps at u_channel3/u_pc0.u_wr_path/input_data[186]$_SDFF_PN0_/CLK, 23215 sinks over 600 ps
   CLOCK func slow MISS: 4303 clk tree pins over the clock-path max transition of 20 ps
   CLOCK HIERARCHY FAIL
   the clock check fails on late insertion and on clock-tree slew, as it must

Not done on this layout: the top's release run (it would read SIGNOFF FAIL
on the open IR row, as release 1.0's did).
