Static IR drop of the partition
===============================

The whole ``signoff run`` of the second route failed ``ir`` on both rails,
against the partition's share of 0.4%:

::

    Net              : VDD
    Total power      : 1.05e-01 W
    Worstcase IR drop: 3.94e-03 V
    Percentage drop  : 0.56 %

The worst nodes were the RAMs themselves, all fourteen at 3.6 to 3.9 mV, while
the worst standard cell stood at 2.5 mV. The sign-off power puts about 6.9 mW
on each 64x64 register file, 6.0 mW on each 64x256 RAM and 3.6 mW on each
64x28 RAM, 88 mW of the 105 mW in all, so the RAMs carry most of the current
in a small area. The 64x28 RAM, the smallest, was the worst: its 5 mA enter
through seven 0.12 um M5 straps, each landing on its M4 bars and reaching the
M6 straps in two places only.

Diagnosis and fix
-----------------

We rebuilt the grid of the routed database six ways in a scratch session,
with the signal wiring left in place, and solved VDD with the power and
source points of the sign-off run. Each macro got a macro grid of its own M5
straps, tied to M4 below and to the M6 straps above:

.. list-table::
   :header-rows: 1

   * - variant
     - M5 over each RAM
     - worst VDD drop
     - global route
   * - A, as routed
     - core straps, 0.12 um at 2.16 um
     - 3.94 mV (0.56%)
     - no overflow (second route)
   * - E
     - 0.12 um at 1.08 um
     - 2.91 mV (0.42%)
     - not tried
   * - D
     - 0.312 um at 2.16 um
     - 2.83 mV (0.40%)
     - not tried
   * - G
     - D, with a second set of M6 straps over the RAMs
     - 2.80 mV (0.40%)
     - not tried
   * - B
     - 0.312 um at 1.08 um
     - 2.49 mV (0.36%); VSS 1.90 mV
     - overflow over the spine, not cleared after 33 extra iterations
   * - H
     - 0.408 um at 2.16 um
     - 2.52 mV (0.36%)
     - clean after 5 extra iterations

Variant A reproduces the sign-off figure exactly, so the scratch solve is a
fair judge of the grid. The drop sits in the M5 straps and in their vias: a
0.12 um strap meets an M6 strap with two cuts, a 0.312 um one with five.
Widening M6 (G) did nothing. In B and H the worst node moves off the RAMs to
the RAM clock buffers in the spine's channel, at 2.49 mV.

B was taken first, and the third route's global routing would not converge:
with 58% of M5 taken over the RAMs, the signals that cross the spine upright
had no room. We stopped that run and judged the variants at global routing
instead, on the second route's placement with its wires removed (the same
layers and adjustments as the flow): H cleared its overflow in 5 extra
iterations where B still had overflow after 22. H keeps the core pitch and
takes 38% of M5 over the RAMs. It is in ``flow/lrb_channel/pdn.tcl`` and,
for the top's two RAMs, ``flow/lrb_top/pdn.tcl`` from this record's commit
on. The fourth route of the partition is the first with it, and its sign-off
figure is in ``index.rst``.

Not checked here: the drop of both levels together, since the top has not
been routed with this grid.
