Third route of the top
======================

The first top built end to end by ``make final-lrb_top views-lrb_top``
against one partition build: the sixth partition route with its first ECO,
whose abstract the later ECOs left unchanged. It carries the wider M8 and M9
(``runs/top_ir_1.rst``) and the channel leaves of the tree. 6 threads from
placement on.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - partition clock pins, SS (ps)
     - skew through the hierarchy, SS (ps)
     - worst sink slew (ps)
     - cells
   * - clock tree and repairs
     - +40.9
     - +9.8
     - 185.2 to 186.9
     - 98.6
     - 72.3
     - 21,076
   * - global route
     - -84.8
     - -19.2
     -
     - 125.9
     - 108.2
     - 21,076
   * - global route and repairs
     - +25.9
     - -5.5
     -
     - 125.9
     - 108.2
     - 22,248
   * - detailed route (0 violations)
     - +14.4
     - -22.6
     - 193.3 to 228.6
     - 132.2
     - 108.7
     - 22,248

The flow's hold figure is read with both corners loaded. Timed at FF alone
on the flow's extraction, the worst hold path is +1.2 ps, from
``ctl_pc3_cpl_ready`` into ``u_channel1``, whose clock pin is the latest.

The trunk was balanced at the tree (1.7 ps between the four partition clock
pins) and lost it in global routing: the left arm's first repeater drives
52.9 ps at FF, and the pins spread over 35 ps. With the partitions' own
spread of about 94 ps this puts the skew through the hierarchy over 100 ps.
The trunk's nets need a fixed route on the upper layers before the signal
nets, which is the next change to the top's flow.

Finish and sign-off
-------------------

The partition's second ECO came after this top was routed. Its abstract is
the same file, so the top's floorplan, placement and routing stand; the
finish stage (fill, database, stream with the partition's new stream,
netlist, parasitics) and the views were run again by make with the route
stage held (``make -o .../route/route.odb final-lrb_top views-lrb_top``).
A clean rebuild would also redo the top's tree against the partition's new
Liberty views, which differ by a few ps.

Whole sign-off (``signoff run --record``): 22 checks pass, among them setup
+14.7 ps, bench, coverage (99.5%), mutants (93.3%, control 95%), rtl,
equivalence, gate simulation, crossings, electrical and routing. LVS and
macros pass (their pending rows from the second top route were stale).
Open:

::

    fail hold/func/FF: -0.019828 ns (at least 0), ctl_pc2_wr_data[244] to u_channel1/ctl_pc0_wr_data[244]; 67 of 9700 endpoints miss
    fail drop/VDD: 2.1939 % (at most 1.6), 15.4 mV at u_channel2 (409.32, 82.884)
    fail rule/M4.W.3: 6312 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    fail rule/M9.W.5: 29 of 'Max. width of M9 : 2000nm'
    fail slew/func/TT: 105.3 ps (at most 60), u_ring_reset_sync.stage1$_SDFF_PN0_/CLK; 15 of 2189 pins over

The kit's deck limits M9 to 2 um, which the technology LEF does not say, so
grid B's 8 um straps must become several 2 um straps under each bump. The
spread IR check reads 1.10% (VDD) and 1.13% (VSS) on this layout.
