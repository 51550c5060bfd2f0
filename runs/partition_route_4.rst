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
