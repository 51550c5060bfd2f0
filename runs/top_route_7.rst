Clock-pin slew and hold stages in the top's finish
==================================================

Commit d4631b4, on the fourth top route's database through the ECO of commit
8487e29 (`Derated partition views and the top's ECO against them
<top_route_6.rst>`_), with the fifth partition ECO's stream and views.

Question
--------

The ECO's layout had one open miss of its own: 65.2 ps of clock-pin slew at TT
(limit 60) on six flops of one ``u_error_log`` FIFO entry. Version 3 of the
slew stage (``flow/lrb_top/eco_slew.tcl``) cured it, but a partial signoff run
on its layout read hold -0.2 ps at FF on one scan path from the moved leaf's
flops. Can the slew stage and a hold step after it join the finish, and does
the result pass a whole sign-off?

Change
------

* ``flow/route_top.mk``: the finish now reads ``route/eco_slew_hold.odb``.
  Two stages run after the ECO, both pinned at 8 threads
  (``TOP_SLEW_THREADS``): ``eco-slew-lrb_top`` (the slew stage, unchanged
  but for its comments) and ``eco-slew-hold-lrb_top``.
* ``flow/lrb_top/eco_slew_hold.tcl``: reads the slew stage's database and
  extraction with SS and FF loaded (``scan_en`` free, so shift paths are
  timed). Each endpoint under 0 ps of hold at FF gets a hold cell beside its
  pin, sized from HB1xp67 up until hold reaches 5 ps with 20 ps of setup
  kept. Paths from a top input port into a partition's input pin are left to
  sign-off: the slew stage moves neither their launch (the port's budget) nor
  their capture clock (the partition's clock pin), and this session reads them
  about 9 ps worse than sign-off. The new cell is legalized with all others
  locked; its nets and the signal nets of its row neighbours are routed again
  (the ECO's guard against DRT-1231).

Slew stage
----------

Run by make at 8 threads from the ECO's database, it wrote a database
byte-identical to version 3's: the FIFO entry's leaf buffer moved from
(288.7, 181.4) to (309.3, 176.3) um, two far flops to the sibling leaf, 3 nets
routed again, 0 violations after detailed routing; the stage's own reading at
TT: worst clock pin 59.7 ps, none over 60, the six flops 8.7 to 9.2 ps.

Hold stage
----------

The stage's session on the slew stage's extraction (``eco_slew_hold.log``):

.. code-block:: text

   STAGE eco_slew corner slow setup_wns 16.5 setup_tns 0.0 hold_wns 20.4 hold_tns 0.0
   STAGE eco_slew corner fast setup_wns 240.1 setup_tns 0.0 hold_wns -4.1 hold_tns -11.5
   SLEW HOLD left to sign-off: u_channel2/ctl_pc0_cpl_ready from port ctl_pc4_cpl_ready, -4.1 ps at FF here
   SLEW HOLD left to sign-off: u_channel1/phy_pc0_rx_valid from port phy_pc2_rx_valid, -2.9 ps at FF here
   SLEW HOLD left to sign-off: u_channel2/ctl_pc1_cpl_ready from port ctl_pc5_cpl_ready, -2.6 ps at FF here
   SLEW HOLD left to sign-off: u_channel1/ctl_pc1_cpl_ready from port ctl_pc3_cpl_ready, -1.8 ps at FF here
   SLEW HOLD u_error_log.gen_fifo[2].u_fifo.gen_entry[3].value[3]$_DFF_P_/SI: hold -0.2 ps, setup 783.6 ps;
     HB1xp67_ASAP7_75t_R on slew_hold_015880, setup 753.0 ps, hold 11.2 ps
   SLEW HOLD nets rerouted: 6   (4 of row neighbours)
   STAGE eco_slew_hold corner fast setup_wns 240.5 setup_tns 0.0 hold_wns -3.7 hold_tns -9.8
   SLEW HOLD after ...gen_entry[3].value[3]$_DFF_P_/SI: setup 749.2 ps, hold 12.5 ps

A first version, run by hand up to legalization on the same database, took
every endpoint under 0 ps: it put HB1xp67 cells on the four port paths as
well, and cut setup on ``u_channel2/ctl_pc0_cpl_ready``
from 80.1 to 11.2 ps in this session, where sign-off had read those paths'
hold at +4.7 ps; hence the rule for port paths into partitions. The scan path
reads alike in the session and in sign-off (-0.2 and -0.18 ps). Detailed
routing ended with 0 violations; with the partition's detailed routing of a
clean rebuild sharing the machine, the stage took 30 minutes.

Whole sign-off
--------------

The finish, the top's views and ``signoff run signoff/lrb_top.toml -j 8
--record`` on the result. First run: SIGNOFF FAIL, 27 passed, ``ir`` open;
``clocks`` failed only on its pending row, since nothing failed under it
any more:

.. code-block:: text

   slew/func/TT   59.658 ps (at most 60), u_error_log.gen_fifo[0].u_fifo.gen_entry[0].value[2]$_DFF_P_/CLK; 0 of 2189 pins over
   pending/slew/* nothing fails under the pending row lrb_top:clocks:slew/*: remove the row
   setup/func/SS  0.010037 ns, scan_in[16] to u_channel2/scan_in[0]
   hold/func/FF   0.003996 ns, ctl_pc4_cpl_ready to u_channel2/ctl_pc0_cpl_ready
   hold/func/SS   0.020363 ns, u_retry_seq.poison_event_seq[0] to ...gen_fifo[2].u_fifo.gen_entry[1].value[5]/SI
   ir drop/VDD    2.1276 % (at most 1.6), 14.9 mV at u_channel2
   ir drop/VSS    2.1374 % (at most 1.6), 15 mV at u_channel3

DRC (the deck on 278 windows), LVS, electrical, crossings and the
function checks passed. The row was removed from ``signoff/pending`` and the
whole run made again on the same layout: SIGNOFF OPEN, 28 passed, ``ir``
open (the tool row), with the same figures (setup +10.0 ps, hold +4.0 ps,
clock-pin slew 59.658 ps, IR 2.1276% / 2.1374%). ``runs/signoff.csv`` and
``runs/lrb_top_route_paths.txt`` come from that run.

Hold at FF moved from +4.7 to +4.0 ps on the same port path: its data
arrives 0.7 ps earlier, because the input's external delay counts from the
top's registers' clock (0.2401 ns, was 0.2408), and the moved leaf's six
flops now clock earlier. Setup at SS moved from +7.1 to +10.0 ps.

Own checks on the finished layout
---------------------------------

* ``check-flat-timing``: PASS in func and shift at SS and FF; func SS setup
  +4.2 ps, hold +19.8 ps; func FF hold +4.2 ps.
* ``check-clock-hierarchy``: PASS; SS 383.1 to 466.1 ps (83.0 ps of skew),
  FF 243.9 to 320.7 ps (76.8), TT 62.6 ps of skew, both modes.
* ``check-scan-shift-lrb_top``: 35 of 35 chains.
* ``audit-routed``: no off-list cell; SLVT 1.6% (top), 2.2% (partition).
* ``check-floorplan-routed``: PASS. ``check-ir-spread``: 1.04% (VDD),
  1.02% (VSS).

Open
----

* The worst clock pin, 59.658 ps at TT, is on an entry the stage did not
  touch (``gen_fifo[0]``), 0.3 ps under the limit; the stage's guard is the
  limit itself.
* Hold at FF +4.0 ps and setup at SS +10.0 ps by sign-off; flat +4.2 / +4.2.
* IR: the tool row stands (2.13% / 2.14%, read again on this layout).
