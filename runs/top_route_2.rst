Second route of the top
=======================

The top was placed, given its tree and routed with the scripts of commit
591258e (RAMs 39 um apart, 0.10 held back on M4 to M7, nets split at 100 um)
against the second partition route's abstract and timing views, which were
the only routed views when it started. Its fill, GDS, SPEF and views were
then written with the fifth partition route's views and stream, by running
``flow/lrb_top/finish.tcl`` and ``views.tcl`` by hand outside make's
digests. It is therefore not what ``make signoff`` builds: a top placed
against the fifth route's views was started with ``make final-lrb_top`` and
stopped in detailed routing for lack of time. Its global route read setup
+30.1 ps, hold -7.8 ps at FF and 586 ps of insertion through the hierarchy at
SS, so it would not have closed as it stood.

Flow figures
------------

::

   STAGE repair corner slow setup_wns -90.9   (first try: scan_in[17], 830 ps of slew into partition 2)
   STAGE repair corner slow setup_wns 3.9     (nets split at 100 um)
   STAGE route  corner slow setup_wns 5.8 setup_tns 0.0 hold_wns 37.6 hold_tns 0.0
   STAGE final  corner fast setup_wns 226.8 setup_tns 0.0 hold_wns 5.3 hold_tns 0.0
   STAGE final  clock slow clk hierarchy insertion 384.9 to 509.5 skew 124.7

Global routing had no overflow, and the two gated clock nets of the log's
FIFOs, at 3 ns of slew in the first route, now read 153 ps at worst.
Detailed routing ended with 0 violations after 20 iterations.

Whole sign-off run
------------------

``signoff run signoff/lrb_top.toml --record``: 22 checks pass, among them
bench, coverage (99.5% of lines and branches), mutants (93.3% and 95%), rtl,
equiv, gatesim, slack (setup +5.8 ps at SS, hold +6.8 ps at FF, with the
partitions timed by their views), electrical, routing, grid and power (440
mW). It fails:

::

   FAIL  crossings    fail unlisted/func: 121 crossings with no [[crossing]] entry
   FAIL  ir           fail drop/VSS: 4.0197 % (at most 1.6), 28.1 mV at u_channel3 (573.48, 82.5)
   FAIL  macros       fail lef/lrb_channel: 2621 differences from the LEF that the layout was made with
   FAIL  drc          fail rule/M4.W.3: 6270 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (333.82, 15.17)
   FAIL  lvs          fail shorts: 68 shorts; fail opens: 6108 of 31982 nets open
   FAIL  clocks       fail slew/func/TT: 141.45 ps (at most 60), u_retry_seq.phy_rty_addr[17]$_SDFFE_PN0P_/CLK; 41 of 2189 pins over
   FAIL  levels       fail lrb_channel: build/signoff/lrb_channel/report.json says FAIL

Crossings failed because the configuration named none; the entries were
added from the specification's handshake, and ``--only crossings`` then
passed 8 of 8. The macros and LVS failures follow at least in part from
routing against one partition abstract and finishing against another; which
of the shorts and opens remain on a consistent build is not known. The drop
sits at the centres of the partitions, so the top's grid over them, not the
bump pitch, is the next thing to widen. The M4 width markers lie at the foot
of the middle channel and have not been traced to their nets yet.

Project checks on this top and the fifth partition route: flat timing
passes in func and shift at SS and FF (worst setup +4.0 ps at SS, worst hold
+0.7 ps at FF, on a PHY input); the clock check fails on skew through the
hierarchy (121.9 ps at SS, 114.3 ps at FF; insertion 362.6 to 484.5 ps at
SS), set by the partition's late PHY-band cluster, and make stopped there,
so its TT and shift sessions were not run; scan shift passes 35 of 35 chains; the cell audit passes
(SLVT 1.9%, no off-list cells); the floorplan targets pass (channels
10.8 um).
