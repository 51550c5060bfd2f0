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
