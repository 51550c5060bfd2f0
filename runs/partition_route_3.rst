Third to fifth routes of the partition
======================================

Three runs followed the second route, each from the power grid on (scripts
of the commits named), at 4 threads to placement and 8 from the clock tree.

Run 3: grid B, stopped in global routing
----------------------------------------

The first grid fix of ``partition_ir_1.rst`` (0.312 um M5 straps at half the
core pitch over every RAM) placed and built its tree as before (+13.3 ps at
placement, flops 252 to 296 ps and RAMs 289 to 305 ps at the slow corner), but
global routing did not converge:

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 33/100

The straps took 58% of M5 over the RAMs, and the signals that cross the spine
upright had nowhere else to go. The run was stopped, and the grid variants
were judged at global routing instead (grid H chosen).

Run 4: grid H, stopped before detailed routing
----------------------------------------------

With grid H global routing cleared its overflow in 7 extra iterations, and
the tree held: flops 257 to 300 ps and RAMs 250 to 306 ps at the slow corner
(56 ps through both), worst sink slew 43.5 ps. Before detailed routing began,
the RTL change of commit 51696fa (packed slot state, for the sign-off rtl
check) changed the netlist, so the run was stopped.

Run 5: grid H, RTL of 51696fa
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - flops, SS (ps)
     - RAMs, SS (ps)
     - worst sink slew (ps)
     - cells
   * - placement
     - +60.8
     - not repaired
     -
     -
     -
     - 50% utilization
   * - clock tree and repairs
     - +3.3
     - +6.8
     - 250 to 334
     - 268 to 331
     - 102.7
     - 47,619
   * - global route and repairs
     - +30.1
     - +10.0
     - 273 to 377
     - 273 to 322
     - 201.5
     - 48,004

This tree came out worse than those of runs 3 and 4 on the same scripts. The
late end is 26 flops of the PHY band of pseudo-channel 1 (``phy_rdreq_*``),
under four leaf buffers fed by one branch net, ``clknet_5_24_0_clk_regs``.
Its driver stands at (99.1, 84.8) um, beside the spine, and its loads at y =
8 to 55 um, so the net runs 77 um down the spine's flank and reaches its
loads at 103 ps of slew; one flop hangs on it directly. The figures after
detailed routing are in ``index.rst``.
