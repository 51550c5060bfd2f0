Hold stage read as sign-off reads it: the clean rebuild with only the IR row open
=================================================================================

Question
--------

The clean rebuild of commit d4631b4 (`Clean rebuild of commit d4631b4 by
make signoff <clean_rebuild_1.rst>`_) failed the top's sign-off on hold at
FF on three input paths into partition pins, which the hold stage after the
clock-pin slew stage had left to sign-off, and on slew at SS on two nets.
Why does the stage's session read those input paths differently from
sign-off, and does the rebuilt top sign off once the stage reads them as
sign-off does and repairs slew?

Diagnosis
---------

Two differences were measured on both final layouts (the landed top of
commit 9e88da2 and the rebuild), each in an OpenROAD session of its own
with SS and FF loaded as the stage loads them:

* Via resistance. The kit's technology LEF gives the cut layers no
  resistance, so the flow's extraction counts none; sign-off sets the kit's
  (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8)
  before it extracts. With them, the session read hold at FF of -3.65 ps
  (landed, ``ctl_pc4_cpl_ready`` into ``u_channel2``) and -4.66 ps
  (rebuild, ``phy_pc2_rx_valid`` into ``u_channel1``), within 0.5 ps of the
  stage's own readings without them.
* The port budget's reference register. The SDC counts port delays from
  the register nearest the mean clock arrival at every corner loaded
  (``at_mean_arrival``). The stage loads SS and FF together; sign-off loads
  one corner a session and so picks the register nearest that corner's
  mean. On the landed top the session's reference
  (``u_error_log.arrival_seq[48]``) has its early clock at FF at 232.4 ps
  and sign-off's (``u_error_log.gen_fifo[2].u_fifo.gen_entry[3].value[3]``)
  at 240.1 ps; on the rebuild 242.1 ps (``u_cfg_regs.arrival_corrected[21]``)
  against 243.6 ps (``u_retry_seq.request_ready[2]``), as sign-off's
  hold reports print them. Every input path's launch moves by that much:
  -3.65 + 7.7 = +4.05 ps (sign-off +4.0) and -4.66 + 1.5 = -3.16 ps
  (sign-off -3.2).

So the stage's old premise (its session reads such paths about 9 ps worse
than sign-off) held only by chance of where the two reference registers
fell.

Change (commit d7b2a60)
-----------------------

``flow/lrb_top/eco_slew_hold.tcl``:

* For each clock, corner and side, the stage measures the shift between
  its own reference register and the one that a one-corner session picks,
  with the SDC helper's own arrival measure, and moves every path that
  starts or ends at a port by it. The input paths into partitions are then
  mended like any other endpoint.
* Each net over its slew limit at SS gets a BUFx4f at its driver, which
  then drives only that buffer.
* Its closing extraction, after the database is written, counts the kit's
  via resistances, and puts the database's values back.

A first version also extracted in the stage's session before its changes.
On both layouts the incremental detailed route's first iteration then
climbed past 1.09 million violations (144 on the earlier stage's run), and
the rebuild's run ended with ``checkConnectivity break, net
ctl_pc0_rd_addr[12]``. Both runs were stopped; the stage now reads the slew
stage's extraction for its choices.

Run 1: commit d7b2a60 on the clean clone
----------------------------------------

The clean clone of commit d4631b4 (`Clean rebuild of commit d4631b4 by make
signoff <clean_rebuild_1.rst>`_) was moved to commit d7b2a60, and ``make
signoff-lrb_top TOP_ROUTE_THREADS=8`` ran with an empty HOME. Make found
every input of the earlier stages unchanged and began at the hold stage.

Hold stage (as sign-off reads the picks; shift at FF +1.4 ps on the early
side):

.. code-block:: text

   SLEW HOLD short: ...gen_fifo[0]...gen_entry[2].value[0] SI   -5.0 ps   HB1xp67 -> +7.6 after routing
   SLEW HOLD short: ...gen_fifo[0]...gen_entry[2].value[16] SI  -5.0 ps   HB1xp67 -> +7.4
   SLEW HOLD short: ...gen_fifo[0]...gen_entry[2].value[4] SI   -4.8 ps   HB1xp67 -> +7.7
   SLEW HOLD short: u_channel1/phy_pc0_rx_valid                -3.2 ps   HB1xp67 -> +10.3, setup 91.5 -> 56.8
   SLEW HOLD short: u_channel1/ctl_pc1_cpl_ready               -0.7 ps   HB1xp67 -> +19.2, setup 85.4 -> 25.1
   SLEW HOLD short: u_channel0/ctl_pc0_wr_data[162]            -0.1 ps   HB1xp67 -> +15.5, setup 246.1 -> 198.5
   SLEW HOLD short: ...gen_fifo[0]...gen_entry[3].value[15] SI  +0.9 ps   HB1xp67 -> +14.1
   SLEW over the limit at SS: wire14151/A 389.52 ps, _10128_/Y 389.35 (net _05926_)   BUFx4f at _10128_
   SLEW over the limit at SS: wire14147/A 365.13 ps, _10227_/Y 364.94 (net _06020_)   BUFx4f at _10227_
   94 nets routed again (76 of row neighbours); violations 450, 186, 146, 6, 0
   worst setup at SS as sign-off reads it +15.7 ps (scan_in[14] to u_channel1/scan_in[6])
   worst hold at FF as sign-off reads it +1.6 ps (gen_fifo[0] entry 0 value[3] QN to entry 1 value[0] SI)

The buffer at ``_10227_`` sits on what had been the worst setup path
(``u_cfg_regs.access_rdata[14]``, +5.9 ps by sign-off before).

Whole sign-off (``signoff run signoff/lrb_top.toml`` as ``make
signoff-lrb_top`` runs it): 28 passed; failed: record; open: ir.

.. code-block:: text

   slack        36 of 36: setup +16.7 ps at SS, hold +1.6 ps at FF
   electrical   13 of 13
   clocks       16 of 16
   drc, lvs, routing, crossings, function checks pass
   record       cell_area_um2 2770.5, recorded as 2872.7 (the landed top's)
   drop/VDD     2.1273 % (at most 1.6)   [open: the tool row]
   drop/VSS     2.1374 % (at most 1.6)   [open: the tool row]

Project checks on it, each by its make target with an empty HOME: flat
timing passes (func SS setup +4.2 ps, func FF hold +1.6 ps, shift FF hold
+1.6 ps); clock through the hierarchy passes (clk at SS 383.4 to 467.5 ps,
skew 84.1; FF 248.1 to 321.6, skew 73.4; TT skew 62.7); scan shift 35 of 35
chains; cell audit (SLVT 1.6%); floorplan; IR spread 1.04% and 1.02%; the
hand-off set; and every bad-input target fails as it should.

The hold margin, +1.6 ps, is the FIFO scan path the stage had not picked:
it picked only endpoints under 1 ps.

Runs 2 and 3: commits 67e7151 and f636997
------------------------------------------

Commit 67e7151 made the stage pick every endpoint under its 5 ps hold
target. On the same clean clone it picked 14 endpoints; the sizing loop kept
HB1xp67 on ``u_channel0/ctl_pc0_cpl_ready``, which met hold at +3.0 ps,
though every size left its setup short of the 20 ps target (HB1xp67 73.8 to
4.8 ps, HB2xp67 -21.6, HB3xp67 -51.7, HB4xp67 -84.1, in the stage's session).
The run was stopped in its detailed route. Commit f636997 leaves an
endpoint that meets hold as it was when no size keeps the setup target: the
cell is taken out and the pin goes back to its net.

Run 3 (commit f636997, ``make final-lrb_top views-lrb_top
TOP_ROUTE_THREADS=8`` on the clean clone, empty HOME; make began again at
the hold stage):

.. code-block:: text

   SLEW HOLD endpoints to mend: 14; 13 hold cells (HB1xp67), 2 slew buffers (BUFx4f)
   SLEW HOLD u_channel0/ctl_pc0_cpl_ready: hold 3.0 ps, setup 73.8 ps; left as it was, no size keeps 20 ps of setup
   the seven endpoints of run 1 as there; and
   u_channel1/ctl_pc1_wr_valid   +2.5 -> +24.0 ps, setup 139.0 -> 100.2
   u_channel2/phy_pc0_rx_valid   +3.5 -> +16.8 ps, setup  88.3 ->  54.3
   u_channel2/ctl_pc1_cpl_ready  +3.9 -> +22.5 ps, setup  86.4 ->  30.2
   three FIFO scan paths         +1.7 to +3.8 -> +14.2 to +16.3 ps
   144 nets routed again (114 of row neighbours); violations 611, 181, 178, 6, 0
   worst setup at SS as sign-off reads it +15.7 ps; worst hold at FF +2.8 ps (ctl_pc0_cpl_ready into u_channel0)

Whole sign-off with ``--record`` (``signoff run signoff/lrb_top.toml -j 8
--out build/signoff/lrb_top --record``, empty HOME): SIGNOFF OPEN, 28
passed; open: ir (the tool row); not applicable: frozen, antenna, rebuilt,
faults, record (its 17 figures written to ``runs/signoff.csv``, since
replaced by run 4's).

.. code-block:: text

   setup/func/SS    +17.4 ps   scan_in[14] to u_channel1/scan_in[6]
   hold/func/FF     +2.9 ps    ctl_pc0_cpl_ready to u_channel0/ctl_pc0_cpl_ready
   slew/func/SS     0 pins over; worst 286.2 ps (at most 320)
   clock-pin slew   48.2 ps at TT (at most 60), gen_fifo[0] entry 2 value[4]; 0 of 2,189 pins over
   port skew        5.7 ps at SS, 7.6 at TT, 11.7 at FF (at most 47.15)
   drc              pass on 278 of 1,386 windows; lvs, routing, macros, grid, crossings, function checks pass
   drop/VDD         2.1273 % (at most 1.6)   [open: the tool row]
   drop/VSS         2.1374 % (at most 1.6)   [open: the tool row]
   cells 21,875 (944 hold cells, SLVT 1.6%); cell area 2,770.8 um2; wire 441,671 um; 439.4 mW

Project checks on the same layout, each by its make target with an empty
HOME (``check-flat-timing`` and ``check-clock-hierarchy`` by ``make -j2``,
the rest one after another, beside the sign-off run), all passed:

.. code-block:: text

   flat timing      func SS setup +4.2, hold +19.8; func FF hold +4.2; shift FF hold +4.2 ps
   clock hierarchy  clk SS 383.4 to 467.5 ps, skew 84.1; FF 248.1 to 321.6, skew 73.4; TT skew 62.7
   scan shift       35 of 35 chains
   cell audit       0 off-list; SLVT 2.2% (partition), 1.6% (top)
   floorplan        partition 52.3% (limit 54%); channels 10.8 um (limit 12)
   IR spread        1.04% VDD, 1.02% VSS (limit 1.6%)
   hand-off set     built; check-handoff-bad, check-port-latency-bad,
                    check-flat-timing-bad, check-clock-hierarchy-bad and
                    check-ir-spread-bad each failed on their bad input, as they should

Run 4: commit 0e70f4c
---------------------

Run 3's hold margin, +2.9 ps, is ``ctl_pc0_cpl_ready`` into ``u_channel0``,
left as it was. Its driver is the port's input buffer (``input1``, BUFx4),
which drives that pin alone. In a session of its own on run 3's hold stage
database, HB1xp67 in that buffer's place read hold +1.5 to +6.7 ps and setup
78.3 to 47.0 ps (this session's reference; BUFx3 and the LVT BUFx4 read
hold -4.0 and -2.8 ps). Commit 0e70f4c lets the stage turn such a buffer
into the hold cell, the first HB size that meets both targets; every HB
size is no wider than BUFx4, so the cell stays where it stands.

``make final-lrb_top views-lrb_top`` on the clean clone (empty HOME) began
again at the hold stage:

.. code-block:: text

   the 13 hold cells and 2 slew buffers of run 3, and
   SLEW HOLD u_channel0/ctl_pc0_cpl_ready: driver input1 from BUFx4_ASAP7_75t_R to HB1xp67_ASAP7_75t_R,
     setup 46.3 ps, hold 7.5 ps; after routing setup 42.6 ps, hold 8.1 ps
   150 nets routed again (118 of row neighbours); violations 611, 181, 169, 6, 0
   worst setup at SS as sign-off reads it +15.7 ps; worst hold at FF +5.2 ps
     (ctl_pc3_wr_data[230] into u_channel1)

Whole sign-off with ``--record`` (``signoff run signoff/lrb_top.toml -j 8
--out build/signoff/lrb_top --record``, empty HOME): SIGNOFF OPEN, 28
passed; open: ir (the tool row); not applicable: frozen, antenna, rebuilt,
faults, record (its 17 figures written to ``runs/signoff.csv``).

.. code-block:: text

   setup/func/SS    +16.8 ps   scan_in[14] to u_channel1/scan_in[6]
   hold/func/FF     +5.3 ps    ctl_pc3_wr_data[230] to u_channel1/ctl_pc1_wr_data[230]
   slew/func/SS     0 pins over; worst 286.2 ps (at most 320)
   clock-pin slew   48.2 ps at TT (at most 60); 0 of 2,189 pins over
   port skew        5.7 ps at SS, 7.6 at TT, 11.7 at FF (at most 47.15)
   drc              pass on 278 of 1,386 windows; lvs, routing, macros, grid, crossings, function checks pass
   drop/VDD         2.1273 % (at most 1.6)   [open: the tool row]
   drop/VSS         2.1374 % (at most 1.6)   [open: the tool row]
   cells 21,875 (945 hold cells, SLVT 1.6%); cell area 2,770.8 um2; wire 441,672 um; 439.4 mW

Project checks on the same layout, by their make targets with an empty HOME
beside the sign-off run, as for run 3: flat timing (func SS setup +4.2, hold
+19.8; func FF hold +4.2; shift FF hold +4.2 ps), clock hierarchy (the same
figures as run 3: the stage touches no clock net), scan shift 35 of 35
chains, cell audit (SLVT 1.6%), floorplan and the hand-off set passed, and
every bad-input target saw its check fail on the bad input. ``check-ir-spread`` failed once, as it should on an
unparsed line: it read sign-off's instance power file while that run was
still writing it (``unparsed line ... FILLER_722_1832 FILLER_ASAP7_75t_R
0.0 0.``); run again after the run's power check had ended, it passed
(1.04% VDD, 1.02% VSS).

Run 4's layout is the landed top. It rebuilds from committed files: the
partition and every top stage before the hold stage come from ``make
signoff`` on a clean checkout of commit d4631b4 (`Clean rebuild of commit
d4631b4 by make signoff <clean_rebuild_1.rst>`_), whose inputs the later
commits leave unchanged, and make built the hold stage, finish and views
again at commit 0e70f4c. The top's clock tree, routes and ECO ran at 8
threads, which is now the default of ``TOP_ROUTE_THREADS``. A whole ``make
signoff`` from a clean checkout of the last commit has not been run (4 h 47
min last time).

Open after these runs:

* The top's hold margin at FF is +5.3 ps by sign-off, setup +16.8 ps at SS.
* The top's IR drop by sign-off: the tool row of ``signoff/pending``.
