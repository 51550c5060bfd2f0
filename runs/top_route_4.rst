Fourth route of the top
=======================

Built by make from the grid stage on (scripts of this record's commit),
against the sixth partition route: placement, tree and routing with the
second ECO's views (the abstract is the same file in every ECO), the top's
ECO and finish with the fifth ECO's views and stream. 4 threads from
placement on, the make default.

What changed, and why
---------------------

* Grid: the deck limits M9 to 2 um (M9.W.5, 29 markers on the third route's
  8 um straps). M9 is now a mesh of 2 um straps, VDD and VSS alternating
  every 4.5 um, so that each net has 2 um in every 9 um (22% of the layer,
  against 18% with 8 um in every 45 um), and a bump's pad covers two straps
  of its net. Four 2 um straps 1.2 um apart in place of each 8 um one were
  tried first: pdngen laid only every other strap of each group, with one
  call of ``add_pdn_stripe`` for each strap or with ``-nets``, and the grid
  stage now stops when a bump site lacks its straps. The bump sites are the
  same 145 points; the sign-off feed areas are two columns of five points,
  one column on each strap.
* Trunk: the third route's left arm was routed 40 um up and over the top's
  larger RAM, which stands 2.16 um above the partitions left of the centre,
  and its partition clock pins spread from 1.7 ps at the tree to 35 ps. A
  global route of the third route's tree (``global_route`` as in the flow, 2
  threads) with the trunk moved from 4 um above the partitions to their
  first row read the four pins at 205.1, 214.5, 217.0 and 217.5 ps at SS,
  against 205.9, 214.8, 234.8 and 227.9 as built: a spread of 12 ps in place
  of 29. The trunk now stands in that row.
* A balance step after global routing was tried on the same database and
  dropped: a BUFx4 ahead of the earliest pin's leaf buffer adds about 26 ps
  at SS, twice the spread, and four steps left the pins at 230 to 239 ps,
  all later and no closer.
* Clock nets are split at 60 um right after the tree (the partition's
  setting), before the trunk, the channel branch and the RAM buffers are
  added. The third route's ring-clock synchronizer at the die's left edge
  hung on one 200 um net, split only at 100 um by the global route's repair
  (105.3 ps of clock-pin slew at TT against 60).
* ECO stage after detailed routing (``flow/lrb_top/eco.tcl``): setup and
  hold repair on the extracted wires with the final partition views, only
  the touched nets rerouted, and the stage stops on a net left without wire.
* Finish: the RAM supply vias' M4 pads as in the partition (none at the top
  needed it).

Figures by stage
----------------

Flow figures, both corners loaded.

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
     - +41.5
     - +10.0
     - 186.5 to 188.2
     - 92.4
     - 54.4
     - 21,151
   * - global route
     - -53.8
     - -26.3
     - 195.5 to 211.4
     - 107.4
     - 71.1
     - 21,151
   * - global route and repairs
     - +30.1
     - -1.0
     - 195.5 to 211.4
     - 107.4
     - 71.1
     - 22,020
   * - detailed route (0 violations)
     - -10.6
     - -14.1
     - 185.8 to 205.7
     - 110.6
     - 67.4
     - 22,020

The trunk kept its spread closer than the third route's (20 ps against 35),
but the top's own register tree spread from 58.8 ps at the tree to 94.6 ps
at global routing and 91.1 ps routed, and the skew through the hierarchy at
SS stays over 100 ps in the flow's reading. A flop of
``u_cfg_regs`` at (286.3, 189.5) um, the latest, hangs on a leaf buffer 23
um away behind a repair buffer; the register tree's balance on the routed
wires is the next thing to work on.

Global routing had no overflow. The ECO stage on the routed database, with
the fifth partition ECO's views, inserted 241 hold buffers (``RSZ-0064``:
not every hold check within its 10 ps margin) and rerouted 1,467 nets; its
detailed routing ended with no violation and no net without wire. Flow
figures after it: setup +10.4 ps at SS, hold -2.2 ps at FF on one endpoint
(both corners loaded), 22,751 cells (1,778 hold cells, SLVT 1.8%). The
finish stage swapped 1,232 of the top's own RAM supply vias for odd M4 pads
as well.

Own checks on the final layouts (fifth partition ECO and this route):

* ``check-flat-timing``: FAIL, func SS setup -32.3 ps (TNS -213.6 ps)
  through ``ctl_*`` and -31.8 ps through ``phy_*``; the worst path runs
  from ``u_channel0`` (the latest partition clock pin, 205.8 ps) through a
  partition output buffer into ``u_retry_seq``. The target stops at the
  first corner that misses, so func FF and the shift mode were not run.
* ``check-clock-hierarchy``: FAIL, 108.8 ps of skew at SS (insertion 357.3
  to 466.2 ps), from a top FIFO flop to ``u_channel0``'s write-path input
  flops; the worst tree slew is 101.7 ps at ``partition_clock_u_channel0/A``,
  the end of the branch buffer's 82 um net. The other corners were not run.
* ``audit-routed`` PASS (0 off-list cells; SLVT 2.2% and 1.8%),
  ``check-floorplan-routed`` PASS, scan shift PASS at both levels,
  ``check-bump-sources`` PASS; each bad-input target failed as it must.

Whole sign-off
--------------

``signoff run --record`` (signoff 1.6d) on the final layout: 25 checks
pass, among them setup +2.5 ps at SS, hold +4.5 ps at FF, electrical, DRC
(0 markers on 278 of 1,386 windows: the M4.W.3 and M9.W.5 markers are
gone), LVS, levels (the partition's PASS), coverage 99.5% and mutants 93.3%
(control 95%). The first run failed only on the pending rows of hold and
DRC, which nothing failed under any more; they were removed and the run
repeated: SIGNOFF OPEN, 27 checks pass. Open:

::

    fail slew/func/TT: 64.952 ps (at most 60), u_error_log.gen_fifo[2].u_fifo.gen_entry[0].value[4]$_DFF_P_/CLK; 6 of 2189 pins over
    fail drop/VDD: 2.1276 % (at most 1.6), 14.9 mV at u_channel2 (409.32, 82.884)
    fail drop/VSS: 2.1374 % (at most 1.6), 15 mV at u_channel3 (573.48, 82.5)

The spread IR check reads 1.04% (VDD) and 1.02% (VSS) on this layout,
against 1.10% and 1.13% with the third route's 8 um M9 straps.

