Partition on the 54% outline
============================

The first full pass routed the partition at 52.3% of a 151.2 um core. We sized
the outline again from that routed area (11,957 um2 at 54%) to a 148.77 um
core, 150.93 um die, 22,780 um2 (specification, section Floorplan), and shared
tie cells between neighbouring loads. Both levels were then rebuilt by ``make
signoff`` in a clone of the repository with an empty HOME.

Placement
---------

Pins fit with room to spare: each half of an edge has 1,328 to 1,352 slots for
at most 670 pins. Sharing tie cells took the partition from 840 to 113 (each
keeps up to eight loads within 4 um), which are the write masks of the ten
register files, the trackers' unused data bits and 144 constant event outputs
that synthesis kept apart.

.. list-table::
   :header-rows: 1

   * - placement
     - core (um)
     - design area (um2)
     - utilization
     - setup WNS at SS (ps)
   * - first full pass (d4631b4)
     - 151.20
     - 11,465
     - 50.2%
     - +60.8
   * - new outline, one tie per pin
     - 148.77
     - 11,461
     - 51.8%
     - +94.9
   * - new outline, shared ties
     - 148.77
     - 11,430
     - 51.6% (53.8% expected routed)
     - +94.9

Clock tree
----------

The tree itself came out better than on the old outline (slow-corner flop
skew 61.6 against 83.2 ps at the placement estimate), but the long-wire
repair that follows it made it worse:

::

    STAGE tree clock slow flop sinks 6782 insertion 251.5 to 313.1 skew 61.6
    STAGE long_wires clock slow flop sinks 6782 insertion 240.1 to 352.5 skew 112.4

Global routing of that tree read 122.4 ps of skew at SS, which no hierarchy
budget of 100 ps can hold, so the run was stopped in detailed routing. The 21
latest flops were write-data input registers of pseudo-channel 0
(``u_wr_path/input_data``), 346 to 352 ps against 323 ps for the rest of
their gated tree. Their clock path had two buffers that the 60 um wire limit
had added, each about 26 ps at SS, on nets whose loads saw 31.6 and 41.8 ps of
slew without them:

::

    max_length7033/Y (BUFx3_ASAP7_75t_SL)   26.5   on clknet_1_1__leaf_clk (80.5 um, 31.6 ps)
    wire7034/Y (BUFx4f_ASAP7_75t_SL)        26.5   on ..u_pc0.u_wr_path/input_clk (88.5 um, 41.8 ps)

The limit exists for a branch net whose loads saw 195 ps of slew (sixth
route). On this tree two nets had loads over 60 ps, the root net (91.4 ps)
and ``clknet_5_24_0_clk_regs`` (97.8 ps, the same branch as in the sixth
route), and four others were buffered for length alone. The stage now keeps a
long-wire buffer only on a net whose loads saw more than 60 ps before the
repair, and takes the others out again.

.. list-table::
   :header-rows: 1

   * - placement estimate, SS
     - flops (ps)
     - skew (ps)
     - worst sink slew (ps)
   * - tree
     - 251.5 to 313.1
     - 61.6
     - 88.3
   * - every wire over 60 um buffered (6 buffers)
     - 240.1 to 352.5
     - 112.4
     - 53.4
   * - only nets over 60 ps buffered (2 buffers)
     - 240.1 to 305.4
     - 65.3
     - 53.4

At global routing the kept tree read 76.2 ps of skew at SS (85.2 ps on the old
outline), no overflow, and after repair setup +39.8 ps at SS and hold +2.0 ps
at FF with 46,646 cells (47,811 on the old outline).

Detailed route and ECO
----------------------

Detailed routing of the kept tree ended with no violations, and the flow's
extraction read setup +8.9 ps at SS and hold +3.3 ps at FF (the old outline's
route read -26.0 and -4.2 ps before its ECO), with 71.2 ps of flop skew at SS.

The ECO stage added two slew buffers and four hold cells and moved five clock
sinks to nearer leaves (21 nets to route again), then stopped in the
incremental detailed route:

::

    Completing 30% with 91 violations.
    [ERROR DRT-1231] Pin u_pc0.u_rd_path/u_completion.entry_0\[188\]$_SDFF_PN0_/SE does not have access point
    Error: eco.tcl, 243 DRT-1231

The pin's net (``net6089``, 56 pins of the scan-enable tree) was not among the
21, the flop and its neighbours stood where they had in the routed database,
and no new cell was within 20 um of it. ``pin_access`` in the same state, with
the wires kept or taken up, gave the pin its one preferred access point, and
the incremental route stopped at the same place with ``-min_access_points 4``
(``-no_pin_access`` crashed).

The same run showed a second fault. The ECO moved ``u_pc1.phy_restart``, a
flop 44 um from the long-wire buffer that drives it, to the nearest leaf of
what it took for the root tree, and that leaf clocks the clock gates, three
stages early (flop insertion 156.3 to 289.1 ps at SS after the ECO). A sink
now moves only to a leaf that clocks registers, in the tree found by tracing
its driver, and the flop went to a register leaf 26.5 um away. The
incremental route then stopped on the same scan-enable pin again, so the ECO
takes up every signal wire after its incremental global route and routes the
whole design again on the guides, which every net with pins to join still
holds. That costs about 40 minutes at 8 threads.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass (153.36 um)
     - 150.93 um outline
   * - die (um2)
     - 23,519
     - 22,780 (goal 22,800)
   * - routed utilization
     - 52.3%
     - 53.7% (window 53.0 to 55.0%)
   * - standard cells
     - 47,829 (840 tie cells)
     - 46,650 (113 tie cells)
   * - setup at SS, hold at FF (sign-off)
     - +4.1, +3.6 ps
     - +13.7, +7.0 ps
   * - flop skew at SS (flow's extraction)
     - 78.5 ps
     - 67.4 ps
   * - port skew, clock-pin slew at TT
     - 41.9, 23.1 ps
     - 31.8, 17.3 ps
   * - IR drop
     - 0.387%
     - 0.378%
   * - sign-off
     - SIGNOFF PASS, 28 pass
     - SIGNOFF PASS, 27 pass (record written, not compared)

The whole run read:

::

    PASS  goals        1 of 1 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS lrb_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable because that run's clone had no shared lock
folder beside it, and later runs compare it. The project's checks on the same
database passed: scan shift 8 of 8 chains, the floorplan check (53.7%), the
cell audit (0 off-list, SLVT 2.1%), the breakdown by function and the reset
check, each with its bad-input target failing as it must.

Top on the new partition
------------------------

The top was placed and clocked on the new partition's views (die 645.57 x
205.20 um). At the tree the four partition clock pins were 1.7 ps apart at
SS, and at global route 223.4 to 273.1 ps. The trunk's root net, from the die
centre to the first repeater of each arm, was routed from y = 157.3 up to
204.1 um, over the error-log RAM. That RAM stood 2.43 um above the partitions,
with the strip's M6 supply straps (157.96 to 158.63 um) in the trunk's row
beside it. On the old outline the same nets stayed within 159.6 to 173.3 um,
with the RAM 2.16 um above the partitions and the straps clear of the trunk.
Hold repair then faced 2,656 endpoints at -46.5 ps, and the run was stopped.
The RAMs now stand at least 4.32 um above the partitions, which makes the
strip 49.95 um and the die 207.36 um high.

With the RAMs 4.59 um up, global routing still took the root net round: from
the root buffer up the centre on M5 to y = 200 um, across on M4 and M6 at 204
to 205.8 um on the left and at 186 um on the right, and back down on M5 to the
first repeaters. No horizontal track near y = 158 um was used on either side,
not only under the RAM. The strip's M6 strap pair lies at 157.96 to 158.63 um,
right above the trunk's row (157.68 um), while on the 153.36 um partition the
same pair fell inside the partition and the first row had free M6 above it.
The partition clock pins read 239.4 to 256.9 ps at SS at global route (186 ps
at the tree), the hierarchy skew 104.2 ps at SS and 112.4 ps at FF, and hold
at FF -41.5 ps before repair, so the run was stopped again. A trunk 2.7 um above the
partitions (y = 160.11 um), between two strap pairs and 1.89 um under the
RAMs as the first row was on the 153.36 um partition, did not help. Its root
net went up the centre to y = 205.8 um on the left and across at 185 um on
the right just the same, and the partition clock pins read 225.2 to 254.4 ps
at SS (hierarchy skew 127.0 ps at SS, 110.4 ps at FF). The strap pair was not
the cause, and the trunk went back to the first row.

What keeps the root net off the horizontal layers between x = 269 and 376 um
at the bottom of the strip is not yet known. On the 153.36 um partition the
same net's guides stayed within y = 159.6 to 173.3 um. The next step is to
read the global router's capacity and usage of M4 and M6 in the gcells along
the trunk in the centre of the strip, where the top's own logic sits between
the two RAMs, and to compare it with the previous top's. Crowding alone does
not explain it: within 55 um of the die centre the placed cells fill 32.2% of
the strip's bottom 4 um and 39.0% of the next 4 um, against 26.8% and 38.0%
on the previous top. The router's heat map could not be written in a batch
session (GUI-0072).

The capacity that global routing holds back was the cause. In a session of
its own on the same tree (the trunk 2.7 um up), global routing with nothing
held back on M2 to M7 kept the root net within y = 157.3 to 160.7 um, and with
only M2 and M3 held back (0.25) and nothing on the clock layers M4 to M7,
within 157.3 to 162.4 um, with no overflow either way:

.. list-table::
   :header-rows: 1

   * - held back on M4 to M7
     - partition clock pins at SS (ps)
     - hierarchy skew at SS / FF (ps)
     - setup at SS, hold at FF before repair (ps)
   * - 0.10 (flow until now)
     - 225.2 to 254.4
     - 127.0 / 110.4
     - -135.2, -96.4 (TNS -16,032)
   * - 0.0, M2 and M3 0.25
     - 201.6 to 216.7
     - 88.8 / 78.3
     - -18.6, -20.2 (TNS -1,227)
   * - 0.0, M2 and M3 0.0
     - 192.0 to 208.8
     - 90.5 / 71.2
     - not read

The top's global route now holds nothing back on M4 to M7 (M2 and M3 keep
their 0.25). ``make`` then built the top's tree (trunk in the first row) and
global route with it, which read before repair:

::

    STAGE global corner slow setup_wns -25.3 setup_tns -61.2 hold_wns 36.1 hold_tns 0.0
    STAGE global corner fast setup_wns 201.1 setup_tns 0.0 hold_wns -1.7 hold_tns -4.8
    STAGE global clock slow clk pin u_channel0 arrival 213.1 slew 16.5
    STAGE global clock slow clk pin u_channel2 arrival 203.9 slew 15.8
    STAGE global clock slow clk hierarchy insertion 384.4 to 467.3 skew 82.9
    STAGE global clock fast clk hierarchy insertion 254.9 to 329.0 skew 74.1
    STAGE global clock worst sink slew 62.7

Against the previous top at the same point (setup -77.9 ps, FF hold -11.3 ps,
partition pins 14.3 ps apart, skew 105.0 ps at SS, sink slew 95.5 ps) this is
better on every figure, with the four partition pins 9.2 ps apart. The top
has not yet been detailed-routed or signed off on it.

.. list-table::
   :header-rows: 1

   * - top build
     - partition clock pins at SS, tree (ps)
     - at global route (ps)
     - hierarchy skew at SS / FF (ps)
     - hold at FF before repair (ps)
   * - previous partition (clean rebuild)
     - 186.5 to 188.2
     - 194.9 to 209.2
     - 105.0 / 72.1
     - -11.3 (TNS -96)
   * - new partition, RAMs 2.43 um up, trunk in the first row
     - 185.7 to 187.4
     - 223.4 to 273.1
     - 150.6 / 149.8
     - -46.5 (TNS -32,982)
   * - RAMs 4.59 um up, trunk in the first row
     - not kept
     - 239.4 to 256.9
     - 104.2 / 112.4
     - -41.5 (TNS -23,853)
   * - RAMs 4.59 um up, trunk 2.7 um up
     - 185.4 to 186.7
     - 225.2 to 254.4
     - 127.0 / 110.4
     - -96.4 (TNS -16,032)
