Integration notes
=================

These notes are for the owner of the chip level that places ``lrb_top``. The
block is not signed off yet. What stands below is what the flow builds today;
the figures come from the runs named in ``runs/index.rst`` and rest on the
RAMs' typical-only abstract views, so they are estimates.

Deliverables
------------

Every view is built from a checkout with ``make``. None is committed.

.. list-table::
   :header-rows: 1

   * - view
     - partition (``lrb_channel``)
     - top (``lrb_top``)
   * - netlist after synthesis
     - ``build/lrb_channel/synth/1_2_yosys.v``
     - ``build/lrb_top/synth/1_2_yosys.v``
   * - placed database
     - ``build/lrb_channel/place/place.odb``
     - ``build/lrb_top/place/place.odb``
   * - routed database, GDS, DEF, netlist, SPEF
     - ``build/lrb_channel/final/`` (``make final-lrb_channel``)
     - ``build/lrb_top/final/`` (``make final-lrb_top``)
   * - LEF abstract and Liberty, one file per corner
     - ``build/lrb_channel/abstract/`` (``make views-lrb_channel``)
     - ``build/lrb_top/abstract/`` (``make views-lrb_top``)
   * - constraints
     - ``constraints/lrb_channel_func.sdc``, ``_shift.sdc``
     - ``constraints/lrb_top_func.sdc``, ``_shift.sdc``
   * - cell list
     - ``scripts/dont_use.py`` writes ``build/celllist/dont_use.txt``
     - the same list

The partition's Liberty is written in one OpenROAD session per corner, from a
copy of the constraints without ``set_driving_cell``, so the fast view carries
fast delays and the clock port's driver is not counted into every arc.

Pins
----

The top is 654.48 x 207.36 um. Controller pins (``ctl_pcN_*``) lie on the top
edge and PHY pins (``phy_pcN_*``) on the bottom edge, on M3 and M5, each
directly above or below the matching pin of partition N/2, so both cross the
top in straight lines. Within an edge, pins of one pseudo-channel are grouped
and ordered by name and bit (``lsort -dictionary``), pseudo-channel 0 of each
partition in its left half. The retry lane ``phy_rty_*`` leaves at the bottom
centre through the middle channel. ``clk`` and ``rst_n`` are at the top-edge
centre. The ring pins are on the left (``ring_in_*``, ``ring_clk``,
``ring_rst_n``) and right (``ring_out_*``) edges on M4. Scan pins sit on the
edge nearer their chain: the chains of partitions 0 and 1 and chains 32 and 34
on the left, the rest on the right.

The pin order as placed is read from the placed database. Its positions are
not frozen until the top is routed.

Clock
-----

One ``clk`` root feeds the four partitions and the top. The budget is 600 ps of
insertion to every sink and 100 ps of skew through the hierarchy: 250 ps for
the top's trunk, 300 ps inside a partition and 50 ps spare. In the sixth
partition route with its fifth ECO, the partition's slow view gives 192 to
283 ps from the ``clk`` pin to its sinks. The top's H-tree
reaches the four partition pins at 203 to 208 ps at SS (the hold stage's report) and balances its own
flops and RAMs to the latency of the partition's view. Through the hierarchy
the insertion on the landed top is 383.4 to 467.5 ps at SS and the skew
84.1 ps, against 600 and 100 (``check-clock-hierarchy``,
runs/clean_rebuild_2.rst; the second top route read 363 to 485 ps and
121.9 ps, runs/top_route_2.rst).

``ring_clk`` (10 ns) is asynchronous to ``clk``. Every crossing goes through a
two-flop synchronizer or is held stable by a four-phase handshake
(specification, section Register ring node).

Power
-----

The partition's supply pins are its M6 straps. The top adds M7 straps over each
partition that cross those pins, joins them to an M8 and M9 mesh, and expects
the supply at bump sites on M9 at a pitch of 45 um or less per rail; the sites
are listed in ``build/lrb_top/pdn/bumps.txt`` and, as pad-sized feed areas,
in the top's sign-off configuration. The IR-drop budget of 2% per rail is
split 0.4% to the partition and 1.6% to the top.

The sign-off analysis at the top takes each partition as one block and puts
its power on one point of each M6 supply strap, on the partition's centre
line, which reads about twice the drop of the same power spread over the
partition. ``make check-ir-spread`` solves the top's grid with each
partition's power laid over 8 x 8 tiles by its own instance power map, and
holds that to the 1.6% share (runs/top_ir_1.rst).

Reset and link restart
----------------------

``rst_n`` must be held low for at least 128 ``clk`` cycles and ``ring_rst_n``
for at least 8 ``ring_clk`` cycles. While the core is in reset each
``phy_pcN_restart`` is high, and the far end must return to its start state
(specification, section Resets and link restart). The 128 cycles assume a link round trip of at
most 120 cycles.

Controller rule
---------------

The block does not order a read against an earlier write to the same address.
The controller must hold a read of an address until every earlier write to it
has been reported on ``ctl_pcN_wr_retired``, and a write until every earlier
read of it has completed (specification, section Same-address ordering).

Hand-off set
------------

``make handoff`` gathers what the owner of the chip level receives into
``build/handoff``. It builds nothing. Every file is taken as the flow last
wrote it, and the target fails before copying anything if an input is missing
or empty, listing each one. It also fails when a file of the partition is
newer than the top's final database, because the top is built on the
partition's views and the two levels would then not match. ``make signoff``
ends with it.

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff``
     - taken from
   * - ``lrb_channel/lrb_channel.odb``, ``.gds``, ``.v``, ``.spef``
     - ``build/lrb_channel/final/final.*`` (``make final-lrb_channel``)
   * - ``lrb_channel/lrb_channel.lef``,
       ``lrb_channel_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - ``build/lrb_channel/abstract/`` (``make views-lrb_channel``)
   * - ``lrb_channel/lrb_channel_func.sdc``, ``_shift.sdc``
     - ``constraints/``
   * - ``lrb_top/lrb_top.odb``, ``.gds``, ``.v``, ``.spef``
     - ``build/lrb_top/final/final.*`` (``make final-lrb_top``)
   * - ``lrb_top/lrb_top.lef``,
       ``lrb_top_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - ``build/lrb_top/abstract/`` (``make views-lrb_top``)
   * - ``lrb_top/lrb_top_func.sdc``, ``_shift.sdc``
     - ``constraints/``
   * - ``celllist/dont_use.py``, ``dont_use.txt``
     - ``scripts/dont_use.py`` and the list it writes,
       ``build/celllist/dont_use.txt`` (``make celllist``)
   * - ``LEVEL/LEVEL_pins_EDGE.csv``
     - written by ``scripts/pin_order.tcl`` from the copied database
   * - ``LEVEL/LEVEL_clock_latency.csv``
     - written by ``scripts/port_latency.tcl`` from the copied netlists
       and SPEF
   * - ``MANIFEST``
     - every file of the set with its size in bytes and its SHA-256

The top's GDS contains the partition's stream. One SPEF serves every corner,
since the kit has a single set of extraction rules. Each timing view is
written in a session with one corner loaded, from the constraints without
``set_driving_cell``. OpenSTA's ``write_timing_model`` gives each input's
setup and hold as one nominal figure at zero input slew, without the
constraints' 5% derates; the partition's views replace them with figures
measured on its derated paths, setup as a table over the input's slew
(0 to 120 ps) and hold at zero slew, where it is largest. The constraints source ``/opt/signoff/sdc.tcl``, which
gives the port delays their reference to the mean clock arrival at the port
registers, so the receiving flow needs that file or an equivalent procedure.
Paths through the RAMs rest on the kit's typical-only views, so every timing
figure taken from the set is an estimate.

Pin order
~~~~~~~~~

Each level gets one table per die edge with the columns ``name``, ``edge``,
``layer``, ``x_um``, ``y_um`` and ``direction``. A position is the centre of
the pin shape in um from the lower-left corner of the die. Rows run from left
to right on the top and bottom edges and from bottom to top on the left and
right edges. The script fails on a signal pin that is not placed, has more
than one shape, does not touch exactly one die edge, or stands on an edge
that should carry none.

Port clock latency
~~~~~~~~~~~~~~~~~~

For every port except the clock ports, the table gives the clock latency of
the registers behind it at the slow and fast corners, in functional mode with
propagated clocks, one sta session a corner. The top is read flat, with the
partition's netlist and SPEF at each of its four copies, by the same loading
steps as the flat timing check.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``port``, ``direction``
     - the port
   * - ``clock``, ``corner``
     - ``clk`` or ``ring_clk``, and ``slow`` or ``fast``
   * - ``register_pin``
     - clock pin of the register clocked last
   * - ``latency_ps``
     - rising clock arrival at that pin, from the clock port
   * - ``registers``, ``earliest_ps``
     - number of registers behind the port and the earliest arrival among
       them
   * - ``note``
     - a port with no clocked register, or one that also connects to
       another port without a register between

The registers of an input are the flip-flops, clock gates and RAMs whose data
pins it reaches. Those of an output are the ones whose clock pins start a path
to it. Constant arcs are traced too, so ``scan_en``, held low in this mode,
finds the scan flip-flops of both clocks and has one row for each. A latency
is the mean of the early and late arrival, so that the 5% derates cancel. A
port without a clocked register fails the target.
