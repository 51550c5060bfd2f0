Static IR drop of the top
=========================

The whole sign-off of the second top route read 3.72% on VDD and 4.02% on VSS
against the top's share of 1.6%, worst at the centres of partitions 2 and 3:

::

    u_channel2,VDD,M1,409.3200,82.8840,0.673955
    u_channel3,VDD,M1,573.4800,82.8840,0.685144

Cause
-----

The sign-off analysis takes each partition as one block drawing its own run's
105 mW, and its current file shows where that power enters the top's grid.
Every one of the partition's 35 M6 supply straps takes its share at one
point on the partition's centre line, and carries it sideways to the nearest
V6 crossing:

::

    M6,573.4800,31.0440,M6,574.5600,31.0440,4.988e-03
    M6,574.5600,31.0440,M7,574.5600,30.7800,4.394e-03

So about 4.4 mA a strap goes up through one 6-cut V6 array beside the line,
and one M7 strap gathers the partition's 150 mA. Spread over the 35 x 35 M6
and M7 crossings of a partition, each would carry about 0.12 mA. Top cells
more than 30 um from those lines read at most 0.74% (VDD) and 0.98% (VSS).

Own check
---------

``scripts/ir_spread.tcl`` solves the same grid with the partition cut into
8 x 8 tiles, each a block holding the partition's M6 straps inside it and the
power of the partition's instances under it, from the partition's final DEF
and its sign-off power report (``scripts/ir_tiles.py``, RAM power shared by
area). Resistances are the kit's per-length figures scaled to ohms a square at
minimum width, M8 and M9 taken as M7. With a single tile it reproduces the
sign-off figures, which checks the model:

.. list-table::
   :header-rows: 1

   * - second top route, final layout
     - VDD
     - VSS
   * - sign-off ir
     - 3.72%
     - 4.02%
   * - own check, 1 tile
     - 3.65%
     - 4.03%
   * - own check, 8 x 8 tiles
     - 2.01%
     - 2.13%

Spread, the drop is still over 1.6%, so the grid itself was too thin.

Grid variants
-------------

Judged on the power grid stage of the top (partition power in 8 x 8 tiles, no
top cell power, which added 0.1 to 0.15 points above):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - A: M8 1.6 um at 10.8 um, M9 1.6 um (second top route)
     - 1.99%
     - 1.96%
   * - B: M8 2.0 um at 6.0 um, M9 8.0 um
     - 1.10%
     - 1.13%
   * - C: M8 2.0 um at 6.0 um, M9 14.0 um
     - 0.98%
     - 0.97%
   * - B, one tile, as the sign-off analysis sees it
     - 2.28%
     - 2.27%

M8 and M9 carry no signals at the top, and 2 um is M8's maximum width, so
grid B went into ``flow/lrb_top/pdn.tcl``. C gains little more. The bump
sites stay at 45 um a rail. The sign-off ir check will still read about
2.3% with grid B, nearly all of it in the M6 and V6 beside each partition's
centre line where the analysis puts the partition's current, so it stays
open as a tool limit, and ``make check-ir-spread`` stands in for it.
