Sixth route of the partition
============================

The fifth route's whole sign-off failed only its clock items:

::

    clocks:slew/*       191 ps at TT against 60 ps, u_pc1.u_rd_path/phy_rdreq_addr[18]
    clocks:port_skew/*  81.4 ps at SS against 47 ps, 22 of 2,636 port registers

Both came from one branch net of the tree, ``clknet_5_24_0_clk_regs``. Its
driver stands beside the spine at (99.1, 84.8) um, and its loads (four leaf
buffers and one flop) in the PHY band of pseudo-channel 1 at y = 8 to 55 um,
so the net ran 77 um down the spine's flank. The tree builder places branch
buffers by the H-tree's geometry and not by where their loads ended up.

Fix
---

A limit on unbuffered clock wire, applied after the tree is built and the
RAMs are hung on it, ahead of timing repair (``repair_clock_nets
-max_wire_length``). It was judged on the fifth route's placement, with
placement parasitics at the slow corner:

.. list-table::
   :header-rows: 1

   * - limit
     - flops, earliest to latest (ps)
     - mean (ps)
     - PHY band of pc1 (ps)
     - worst sink slew (ps)
     - RAMs (ps)
   * - none (fifth route)
     - 250.3 to 333.5
     - 275.6
     - 291.8 to 333.5
     - 102.7
     - 267.6 to 330.8
   * - 50 um
     - 266.5 to 362.1
     - 301.1
     - 307.1 to 362.1
     - 52.1
     - 283.4 to 363.9
   * - 60 um
     - 257.7 to 325.9
     - 285.8
     - 270.7 to 321.4
     - 56.2
     - 253.0 to 326.6
   * - 75 um
     - 250.0 to 339.4
     - 275.4
     - 291.3 to 339.4
     - 70.1
     - 267.0 to 335.7

At 50 um sound branches were buffered as well and the whole tree grew later;
at 75 um the long branch was left alone. 60 um went into
``flow/lrb_channel/cts.tcl``.

Run
---

From the fifth route's placement (same netlist and grid), 8 threads from the
clock tree on:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - flops, SS (ps)
     - worst sink slew (ps)
     - cells
   * - clock tree and repairs (fifth route)
     - +3.3
     - +6.8
     - 250 to 334
     - 102.7
     - 47,619
   * - clock tree and repairs
     - +16.2
     - +9.8
     - 258 to 326
     - 56.2
     - 47,358
   * - global route and repairs (fifth route)
     - +30.1
     - +10.0
     - 273 to 377
     - 201.5
     - 48,004
   * - global route and repairs
     - +30.6
     - -1.2
     - 263 to 348
     - 74.2
     - 47,811
   * - detailed route
     - -26.0
     - -4.2
     - 239 to 325
     - 73.6
     - 47,811
   * - ECO (repairs on extracted wires)
     - +6.5
     - +3.0
     -
     - 73.6
     - 47,825

Whole sign-off of the ECO'd layout (``signoff run --record``): 25 checks
pass, among them setup +6.5 ps, hold +4.7 ps at FF, IR drop 0.387%, DRC,
LVS, equivalence, crossings, coverage and mutants (90%, control 100%). The
tree's failures shrank to one register and one pin, and a new one appeared:

::

    fail port_skew/func/SS/clk: 0.048378 ns (at most 0.04715), u_pc0.u_wr_path/input_data[14]$_SDFF_PN0_/CLK at 0.3021, mean 0.2537; 1 of 2636 port registers over
    fail slew/func/TT: 65.998 ps (at most 60), u_pc1.u_rd_path/phy_rdreq_addr[18]$_SDFF_PN0_/CLK; 1 of 6782 pins over
    fail slew/func/FF: 20 pins over; worst u_pc1.u_wr_path/_7673_/A 0.3249 ns (at most 0.32)

The first register sat 38 um from its leaf buffer, whose other loads were
together near it; placement had moved it after the tree. The second was still
hung on a branch net, now that of the long-wire repeater, 57 um from it. The
FF slew misses are the loads of one 96-load net in the write path.

Second ECO
----------

``flow/lrb_channel/eco.tcl`` now moves every flop that stands more than
20 um from its driver, or on a net that also drives clock buffers, to the
nearest leaf net of its own gated or free tree, and runs ``repair_design`` on
the extracted wires before the timing repairs (under incremental global
routing it stopped with RSZ-0074). It moved three flops (38, 21 and 57 um to
8, 8 and 4 um from their new leaf buffers) and repaired the one slew net. The
flow read the same setup and hold as before (+6.5 and +3.0 ps), and the worst
sink slew fell from 73.6 to 32.2 ps. The abstract is unchanged, so the top's
floorplan did not move; its Liberty views differ by a few ps.

Whole sign-off of the second ECO (``signoff run --record``): 26 checks pass,
the clock items among them (port skew and clock-pin slew within their
limits), and one fails:

::

    fail slew/func/FF: 20 pins over; worst u_pc1.u_wr_path/_7673_/A 0.3249 ns (at most 0.32)

``repair_design`` had found one slew miss on the flow's own extraction, not
this net (a BUFx10 driving 96 NOR and AOI inputs, ``u_pc1.u_wr_path/net4751``),
which the flow reads under the limit.

Third ECO, not kept
-------------------

With ``repair_design -slew_margin 10`` the ECO found four slew misses and
fixed the FF slew, but sign-off then found an open net:

::

    fail opens: 1 of 50332 nets open: net10039 (wire10048/Y on M1 at 115.409 10.566 um does not reach u_pc1.u_wr_path/phy_tx_code[153]$_SDFF_PN0_/D)

The first reading was that the repair's nets are not marked for the router;
the fourth ECO showed that marking them is not enough (below).

Fourth and fifth ECO
--------------------

Same routed database (sixth route), ``repair_design -slew_margin 10``, 8
threads. The fourth ECO connected every pin of each touched net again after
``global_route -start_incremental``, and compared the pins of every net
before and after the repairs. ``net10039`` (``wire10048/Y`` to
``u_pc1.u_wr_path/phy_tx_code[153]/D``, both made by the slew repair) still
had no guide and stayed open (``ODB-0232 Net net10039 is not routed``). In a
scratch session on that database, connecting its pins again under an
incremental route gave no guide either, while a full ``global_route`` gave
12, and a copy of the net made after ``-start_incremental`` got 12: the
incremental router knows only the nets that existed when it started.

The fifth ECO (``flow/lrb_channel/eco.tcl``) makes each net of the slew
repair again after the incremental route starts (4 nets), and the stage now
fails if any net with pins is left without a wire. It routed with no
violation and no open net: 47,829 cells, flow setup +4.1 ps at SS, hold
+3.0 ps at FF, worst clock-sink slew 32.2 ps, port-register skew as before.

The finish stage now also gives the grid's V4 arrays onto the RAMs' M4
supply pins an M4 pad one minimum width shorter (72 nm in place of 96 nm,
which the deck's M4.W.3 forbids as an even multiple of the minimum): the
top's sign-off sampled those vias inside the partitions (6,312 markers),
the partition's own run had not sampled them. 5,440 vias in two via
definitions; no wire moves, and the abstract is unchanged.

Whole sign-off of the fifth ECO (``signoff run --record``, signoff 1.6d):
27 checks pass, electrical among them, and the verdict is SIGNOFF PASS
(a first run failed only on the FF slew row left in the pending list, which
was then removed). Setup +4.1 ps at SS, hold +3.6 ps at FF, 104.8 mW,
456,443 um of wire; DRC ran on 52 of 256 windows.

Clean rebuild
-------------

``make signoff`` on a clean checkout of 2971d2e (the second ECO's scripts),
with an empty HOME, rebuilt the partition from its RTL: synthesis,
placement, tree, routing, the second ECO, GDS and views, 8 threads for
routing. Its whole sign-off read the same figures as this record's second
ECO (setup +6.5 ps, hold +5.1 ps, 456,420 um of wire, the 324.9 ps FF slew
under its pending row): SIGNOFF OPEN. That sign-off step had been stopped
once by a mistaken kill and was run again alone with ``make
signoff-lrb_channel`` in the same checkout.
