Integration notes
=================

The block ``lrb_top`` is the link-ECC write-replay and read-retry buffer of
four HBM4 channels (eight pseudo-channels), clocked at 1.06 GHz (943 ps). The
chip places 64 copies between its memory controllers and PHYs. Each copy is
645.57 x 207.36 um and holds four instances of the hardened partition
``lrb_channel``, 150.93 um square, in a row along the bottom (PHY) edge with
11.07 um channels between them. The top's own logic, its two RAMs and the
controller port buffers fill a strip 49.95 um deep along the top (controller)
edge (specification, section Floorplan).

The block is not signed off (section `Open items`_). The figures of both
levels and through the hierarchy are from the layouts that ``make signoff``
of commit ef785ea builds from the mended RTL, made in one clone whose build
folder carried the stages over several sessions (run record "Make signoff
of the mended RTL").
Figures that rest on the RAMs' abstract views are marked as estimates. The kit
gives the RAMs a typical view only, which every corner loads, with their arcs
derated by 10%, and the IR analysis takes each RAM at the power that the
specification gives it (section Memories).

Placement and pins
------------------

The partitions stand in R0 in name order, ``u_channel0`` on the left, with
their lower-left corners at x = 4.32 + 162C um and y = 6.48 um for
partition C. Partition C carries the top's pseudo-channels 2C and 2C+1 as its
own pseudo-channels 0 and 1. Every copy has the same pin order, and the
partition pitch of 162 um (75 M5 strap pitches) keeps every copy's pins and
straps on one grid. The LEF abstract of each level blocks every routing layer
that the level uses, so the chip routes nothing over the block. At the top
that is M1 to M9, since signals use M1 to M7 and the power mesh M8 and M9.

Top (``lrb_top``)
~~~~~~~~~~~~~~~~~

The top has 10,013 signal ports. A controller pin stands on the top edge at
exactly the x and layer of the partition pin that it feeds, and a PHY pin on
the bottom edge straight below its partition pin, so each crosses the top in
a straight line and the top's edges repeat the partition's order once per
partition.

.. list-table::
   :header-rows: 1
   :widths: 12 38 12 38

   * - edge
     - ports
     - layer
     - position
   * - top
     - ``ctl_pcN_*`` (4,656 pins), ``clk``, ``rst_n``
     - M3, M5
     - Controller pins above their partition pins. ``rst_n`` and ``clk``
       (in that order from the left) at the die centre above the middle
       channel, on M5.
   * - bottom
     - ``phy_pcN_*`` (5,232 pins), retry lane ``phy_rty_*`` (32 pins)
     - M3, M5
     - PHY pins below their partition pins. The retry lane spread over the
       middle channel, between partitions 1 and 2, in name order from the
       left.
   * - left
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``scan_en``, then
       ``scan_in`` and ``scan_out`` of chains 0 to 15, 32 and 34 in pairs
       (48 pins)
     - M4
     - In the strip above the partitions, in the listed order from the top
       down.
   * - right
     - ``ring_out_*``, then ``scan_in`` and ``scan_out`` of chains 16 to 31
       and 33 in pairs (43 pins)
     - M4
     - In the strip, from the top down.

Partition (``lrb_channel``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition has 2,647 signal ports on its top and bottom edges and none on
the left and right. The pins use M3 and M5 in alternating two-track slots,
the M5 slots 48 nm clear of the M5 supply straps, because one layer has too
few free tracks for an edge. Each half of an edge carries one pseudo-channel,
pseudo-channel 0 on the left and 1 on the right as its mirror image, and its
pins are spread evenly over that half's slots.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - edge
     - ports
     - order, pseudo-channel 0 from the left corner and 1 from the right
       corner towards the centre
   * - bottom
     - PHY, 1,308 pins
     - ``phy_pcP_tx_*``, ``rdreq_*``, ``restart``, ``ack_*``, ``rx_*``
   * - top
     - controller and top, 1,339 pins
     - ``ctl_pcP_wr_*``, ``rd_*``, ``cpl_*``, then ``rty_pcP_*`` and
       ``log_pcP_*``. The centre holds, from left to right,
       ``cfg_wr_timeout``, ``scan_in``, ``rst_n``, ``clk``, ``scan_en``,
       ``scan_out`` and ``cfg_rd_timeout``.

Within a group the names run in dictionary order, so bit 0 of a bus stands
nearest the outer corner in both halves. The ``rty_``, ``log_``, ``cfg_``,
scan, ``clk`` and ``rst_n`` pins of the partitions are wired inside the top
and are not ports of ``lrb_top``.

Pin tables
~~~~~~~~~~

The hand-off set has one table per level and die edge,
``lrb_channel_pins_top.csv`` and ``_bottom.csv``, and
``lrb_top_pins_top.csv``, ``_bottom.csv``, ``_left.csv`` and ``_right.csv``.
They are read from the databases in the set, so they are the pin order as
built. The columns are ``name``, ``edge``, ``layer``, ``x_um``, ``y_um`` and
``direction``, then ``pseudo_channel`` in the partition and ``partition`` and
``pseudo_channel`` at the top.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - column
     - content
   * - ``name``, ``direction``
     - port bit and its direction
   * - ``edge``, ``layer``
     - die edge and pin layer
   * - ``x_um``, ``y_um``
     - centre of the pin shape, in um from the lower-left corner of the die
   * - ``partition`` (``lrb_top`` only)
     - ``u_channelC``, the partition that serves the port, or ``shared``
   * - ``pseudo_channel``
     - N for a port named ``*_pcN_*`` (0 or 1 in the partition, 0 to 7 at the
       top), or ``shared`` for the clock, reset, scan and configuration
       ports and, at the top, the ring ports and the retry lane

Rows run from left to right on the top and bottom edges and from bottom to
top on the left and right edges. The script fails on a signal pin that is
not placed, has more than one shape, does not touch exactly one die edge,
stands on an edge that should carry none, or matches no pseudo-channel rule.

Clock
-----

The block is built to share one ``clk`` root with the chip's PHYs and
controllers. Inside the block, the top's balanced trunk along the strip
reaches each partition's ``clk`` pin, and the top's own flops and RAMs are
balanced to the partitions' internal latency. The targets, through the
hierarchy from the ``clk`` pin of ``lrb_top``, are at most 600 ps insertion to
every sink, RAMs included, and at most 100 ps skew.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ``clk`` insertion and skew
     - budget or limit
     - final layouts
   * - top trunk to each partition pin, at SS (top alone)
     - 250 ps
     - 198.4 to 209.8 ps
   * - partition, pin to every sink, at SS (partition alone)
     - 300 ps
     - 218.0 to 283.3 ps
   * - spare
     - 50 ps
     -
   * - insertion through the hierarchy at SS
     - 600 ps
     - 370.9 to 441.5 ps
   * - insertion through the hierarchy at FF
     - 600 ps
     - 237.8 to 308.0 ps
   * - insertion through the hierarchy at TT
     - 600 ps
     - 292.9 to 351.2 ps
   * - skew through the hierarchy at SS, FF and TT
     - 100 ps
     - 70.6, 70.2 and 58.3 ps

The measured figures are from the final layouts (run record "Make signoff
of the mended RTL"). The first
two rows are read on each level by itself, so they do not add up to the
figures through the hierarchy. Those come from ``check-clock-hierarchy``,
which reads the block flat from one SPEF in which each net that crosses a
partition pin is one network. All include the RAM clock pins, whose load
comes from the typical-only view, so they are estimates. On the top alone at
SS, the clock reaches the top's own flops at 432.4 to 447.8 ps and its two
RAMs at 436.5 to 444.5 ps. ``ring_clk`` reaches the ring node with 63.8 ps of
skew at SS through ``check-clock-hierarchy``.

Port latency and balance
~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets (380 ps outside the block for the controller, 425 ps for the
PHY and 5.0 ns for the ring) count from the mean clock arrival at the block's
registers at each corner. In the partition that mean is 219.1 ps from its
``clk`` pin at SS, 145.0 ps at FF and 170.7 ps at TT. The constraints take
the register nearest the mean as their reference (``at_mean_arrival``), and
sign-off holds the registers on port paths within 5% of the period of it,
47 ps on ``clk`` and 500 ps on ``ring_clk``. In the sign-off runs of the
final layouts they lie within 27.6 ps in the partition, and within 7.1 ps on
``clk`` and 45.6 ps on ``ring_clk`` at the top. So the budgets hold as
written only when the controller's and the PHY's interface registers are
clocked at the same time as the block's port registers.

The table ``lrb_top_clock_latency.csv`` in the hand-off set gives, for every
port but the clock ports, the rising clock arrival at the registers behind it
from the block's clock pin, at SS, FF and TT (``corner`` reads ``slow``,
``fast`` or ``typical``). It is read flat, with the partition's netlist at
each of its four copies and the parasitics of both levels joined at the
partition pins into one SPEF, as flat timing reads them.
``lrb_channel_clock_latency.csv`` gives the same for the partition alone.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - column
     - content
   * - ``port``, ``direction``
     - the port bit
   * - ``clock``, ``corner``
     - ``clk`` or ``ring_clk``, and ``slow``, ``fast`` or ``typical``
   * - ``register_pin``, ``latency_ps``
     - clock pin of the register behind the port that is clocked last, and
       its arrival
   * - ``registers``, ``earliest_ps``
     - number of registers behind the port, and the earliest arrival among
       them
   * - ``note``
     - a port with no clocked register, or one that also reaches another
       port without a register between

An arrival is the mean of the early and late arrival, so the 5% derates
cancel. The registers of an input are the flops, clock gates and RAMs whose
data pins it reaches, and those of an output the ones whose clock pins start
a path to it. ``scan_en`` finds the scan flops of both clocks and has a row
for each. A port without a clocked register fails the table.

We expect the chip's tree to be balanced as follows:

* Deliver ``clk`` to every copy's ``clk`` pin at one arrival.
* Clock each controller and PHY register that faces a port at that arrival
  plus the port's latency, using the range from ``earliest_ps`` to
  ``latency_ps`` where a port has several registers. The TT rows give the
  nominal target.
* Check the match again with the SS and FF rows, because the block's tree and
  the chip's own branches do not scale alike between corners.

Any offset comes out of the port budgets. A controller or PHY register
clocked later than the block's by some time takes that time from the setup
budget of the block's inputs and from the hold of its outputs, whose minimum
external delay is 0. One clocked earlier takes it from the setup budget of
the outputs and from the hold of the inputs. The ``ring_clk`` rows serve the
same purpose between neighbouring blocks on the ring and its master. The
latency tables rest on the typical-only RAM views at every corner, so they are
estimates.

Ring clock
~~~~~~~~~~

``ring_clk`` (10 ns) is asynchronous to ``clk`` and reaches only the ring
node. Every crossing goes through a two-flop synchronizer or is held stable
by a four-phase handshake (specification, section Register ring node).

Power and IR drop
-----------------

The limit of 2% static IR drop per rail is shared between the levels, since
their drops add: 0.4% in the partition and 1.6% at the top. The top's
analysis feeds its grid only at the bump sites, held at the nominal supply,
and the partition's at its M6 supply pins, so the two shares add up to the
drop from the bump sites to the cells.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M5
     - partition and top straps
     - 0.12
     - 2.16
   * - M6
     - straps, the partition's supply pins
     - 0.288
     - 4.32
   * - M7
     - top straps landing on the partitions' M6 pins
     - 0.544
     - 4.32
   * - M8
     - top mesh, VDD and VSS 3.0 um apart
     - 2.0
     - 6.0
   * - M9
     - top mesh and supply pins, VDD and VSS alternating 4.5 um apart
     - 2.0
     - 9.0 per net

The top's supply pins are its M9 straps. The mesh is fed at bump sites on
them, each a 16 um pad over two M9 straps of its net, 9 um apart. The sites
of each rail form a grid of 45 um in both directions, and the VDD grid stands
22.5 um to the right of the VSS grid. The rows are at y = 22.5, 67.5, 112.5
and 157.5 um, with a fifth row 10 um below the top edge, pulled in to keep its
pads on the die. That is 145 sites, 70 VDD and 75 VSS (specification, section
Power grid and IR drop).

The grid script writes the sites to ``build/lrb_top/pdn/bumps.txt`` (net,
layer and pad centre in um). The top's sign-off configuration holds them in
its ``[power]`` section as ``sources.VDD`` and ``sources.VSS``, ten feed
points a site (five points 4 um apart along each of the two straps), and
``make check-bump-sources`` fails when the two differ.

The chip must put a bump, or a supply connection of its own, on every site of
every copy, so that each rail is fed every 45 um or closer. The 1.6% share
was shown only for these sites, so another bump pattern needs the top's IR
analysis run again with its own sites.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - static IR drop
     - share
     - final layouts (estimate)
   * - partition, sign-off, worst rail
     - 0.4%
     - 0.378%
   * - top, sign-off
     - 1.6%
     - 2.07% (VDD) and 2.21% (VSS), open as a tool limit
   * - top, partition power spread (``check-ir-spread``)
     - 1.6%
     - 0.95% (VDD) and 0.93% (VSS)

The sign-off analysis at the top takes each partition as one block and puts
its power on one point of each M6 supply strap, on the partition's centre
line, which reads about twice the drop of the same power spread over the
partition, worst at the centres of partitions 2 and 3. ``make
check-ir-spread`` solves the top's grid with each partition's power laid over
8 x 8 tiles by its own instance power map, and holds that to the 1.6% share
(run record "Static IR drop of the top"). The figures are from the run record
"Make signoff of the mended RTL". All three take the RAMs at
the specification's powers, 17.2 mW per partition and 3.5 mW at the top, so
they are estimates.

Resets and link restart
-----------------------

Both resets are active low and asynchronous at the pins, and each enters
through a two-flop synchronizer in its own domain. Every flop resets
synchronously, so each clock must run while its reset is low.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - reset
     - clock
     - minimum length
     - resets
   * - ``rst_n``
     - ``clk``
     - 128 ``clk`` cycles
     - the partitions and the top's core logic
   * - ``ring_rst_n``
     - ``ring_clk``
     - 8 ``ring_clk`` cycles
     - the ring node only

The two resets may be asserted alone or together and released in either
order (specification, section Both resets). The 128 cycles assume that the
link's down delay, the far end's reaction and the up delay add up to at most
120 cycles. A longer link needs ``rst_n`` held for that sum plus 8 cycles
(specification, section Minimum lengths).

The interface specification, section Reset values and timing, gives the
order. Counting ``clk`` edges at which ``rst_n`` is sampled low, the retry
lane ``phy_rty_*`` takes its reset values at the second and the partitions'
``ctl_pcN_*`` and ``phy_pcN_*`` outputs at the third. With e the first edge
at which ``rst_n`` is sampled high, the top's logic leaves reset at e + 2 and
the partitions at e + 3. Ready outputs and ``phy_pcN_restart`` change at
e + 3, so the first write or read can transfer at e + 4, and inputs sampled
from e + 3 on are taken. The ring node leaves reset at the third ``ring_clk``
edge after ``ring_rst_n`` rises, and register accesses are refused until both
resets are released and the core's reset state has crossed to the ring, at
most four ``ring_clk`` cycles after the later release.

A core reset discards every unacknowledged write, outstanding read and held
completion without a completion. The far end may already have applied some
of those writes, so each of their addresses holds its old or its new value.
A ring reset alone leaves traffic, configuration, log and counters as they
are.

``phy_pcN_restart`` resets to 1, is high while its partition is in reset, and
falls at the first edge out of reset (interface specification, section PHY,
per pseudo-channel), so it is high for one cycle more than ``rst_n`` is low
(130 cycles for 129).
While it is high the PHY's far end must set its expected write sequence number
to 0, drop every outstanding read, drop any write, read command or retry
command that reaches it, and send nothing. Both sequence numbers of the
pseudo-channel start again at 0 when it falls (specification, section Resets
and link restart).

Controller and PHY rules
------------------------

The block does not order a read against a write to the same address, because
a replayed write can reach memory after a later read. The controller must
hold a read of an address until every earlier write to it has retired, and a
write until every earlier read of it has completed on ``ctl_pcN_cpl``
(specification, section Same-address ordering).

``ctl_pcN_wr_retired[6:0]`` gives in every cycle, whatever the valid signals
are, the number of writes retired at the previous edge (0 to 64), as the
interface specification, section Controller, per pseudo-channel, states.
Writes retire in acceptance order, and the sum over time equals the writes
acknowledged by the far end. A controller therefore needs only a count of the
writes it has had accepted on ``ctl_pcN_wr`` and a running sum of
``ctl_pcN_wr_retired`` for each pseudo-channel. Write k, counted from 1 after
reset, has retired once the sum reaches k.

The PHY's far end must behave as the specification, section Far end, states.
For integration the points that most often matter are these:

* It answers every read command on ``phy_pcN_rdreq`` and every retry command
  on ``phy_rty`` with one codeword on ``phy_pcN_rx``, where ``phy_rty_pc``
  names N, carrying the read's sequence number.
* It answers a retry command no sooner than 4 cycles after ``phy_rty_valid``.
* It answers a duplicate write codeword with an ACK of the last sequence
  number received in order.
* Full rate at ``IN_FLIGHT`` = 64 needs a write round trip of at most 61
  cycles and a read round trip of at most 58 (specification, section Sizes
  and margins). Longer links run below full rate and lose nothing.

The CONTROL register sets the write and read timeouts (512 and 1024 ``clk``
cycles after reset), and both may change only while the block is idle
(interface specification, section Registers). The write timeout should exceed
the link round trip plus ``IN_FLIGHT``. A shorter one causes needless replays
but no error. The read timeout must exceed the read round trip plus the retry
lane's delay, because with a shorter one every attempt of a read can time out,
and a read of a healthy link then completes poisoned.

Register ring
-------------

The 64 blocks share one register ring on ``ring_clk``, 8 bits wide with a
frame-valid signal. Each block's ``ring_out_valid`` and ``ring_out_data``
drive the next block's ``ring_in_valid`` and ``ring_in_data``. The master
drives the first block's inputs and takes the last block's outputs. The
inputs are on the left edge and the outputs on the right, so blocks in a row
chain with short wires. Both ends of every hop are flops on ``ring_clk``, and
each block's constraints leave 5.0 ns outside it on each side, so the chip
times each hop from one block's output register to the next block's input
register on ``ring_clk``. Every block on the ring therefore takes the same
``ring_clk``.

A frame is 12 bytes on consecutive cycles, and frames are separated by at
least one idle cycle (interface specification, section Frames). Every block
passes every byte on two ``ring_clk`` cycles later, and writes the hop count
in byte 0 minus one (modulo 256). A block acts on a frame whose hop count
arrives as 0, so the master reaches the first block after it with hop count
0 and the block k places further on with hop count k (0 to 63 on a ring of
64). The blocks are identical and need no node number. A no-operation frame
sent with hop count h returns with h - 64, which is how the master counts the
blocks. A frame takes 128 ``ring_clk`` cycles through 64 blocks, plus the
master's own stages.

The acting block writes the done and error bits of byte 1 and, for a read-data
collect, bytes 4 to 11. Between two access frames to one block the master must
leave at least 16 ``ring_clk`` cycles from byte 11 of the first to byte 1 of
the second. After a ring reset a block neither parses nor forwards until it
has seen one idle cycle, so a frame cut by the reset reaches no block
downstream. The frame format and the registers are given in the interface
specification, section Register ring.

Scan
----

The block is full scan with clock gating. Shift runs at 100 MHz (10 ns) on
both clocks, with 5.0 ns in and out at every port. ``scan_en`` drives the
scan enable of every scan flop and the test enable of every clock gate. It is
held at 0 in functional mode and at 1 in shift, and it must reach all 64
copies.

.. list-table::
   :header-rows: 1
   :widths: 25 30 15 30

   * - ``lrb_top`` chains
     - logic
     - clock
     - pins
   * - 8C to 8C + 7
     - partition C, its chains 0 to 7
     - ``clk``
     - chains 0 to 15 left, 16 to 31 right
   * - 32 and 33
     - the top's core logic
     - ``clk``
     - 32 left, 33 right
   * - 34
     - the ring node
     - ``ring_clk``
     - left

A partition has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]`` at the
centre of its top edge. The flops are stitched by location after placement,
and the chain lists are written to ``build/lrb_channel/place/scan_chains.txt``
and ``build/lrb_top/place/scan_chains.txt``. The specification, section Scan,
gives their lengths, 847 or 848 flops in a partition chain, 1,017 and 1,018
in the top's core chains and 154 in the ring chain.

The chains invert, because the kit's scan flop has only a QN output. A chain
with an odd number of flops returns the complement of the pattern shifted in.
No chain crosses clock domains and none has a lockup latch, since the cell
list bars plain latches. A chip that joins chains of several copies must keep
each joined chain on one clock.

Views and hand-off set
----------------------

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

``make handoff`` gathers what the owner of the chip level receives into
``build/handoff``. It builds no layout. Every file is taken as the flow last
wrote it, and the target fails before copying anything if an input is missing
or empty, listing each one. It also fails when a file of the partition is
newer than the top's final database, because the top is built on the
partition's views. ``make signoff`` ends with it.

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff``
     - content and source
   * - ``LEVEL/LEVEL.odb``, ``.gds``, ``.v``, ``.spef``
     - routed database, GDS, netlist and parasitics, from
       ``build/LEVEL/final/``
   * - ``LEVEL/LEVEL.lef``, ``LEVEL_slow.lib``, ``_fast.lib``,
       ``_typical.lib``
     - LEF abstract and the timing views at SS, FF and TT, from
       ``build/LEVEL/abstract/``
   * - ``LEVEL/LEVEL_func.sdc``, ``_shift.sdc``
     - constraints of both modes, from ``constraints/``
   * - ``LEVEL/LEVEL_pins_EDGE.csv``
     - pin tables (section `Pin tables`_), written by
       ``scripts/pin_order.tcl`` from the copied database
   * - ``LEVEL/LEVEL_clock_latency.csv``
     - port clock latency at SS, FF and TT (section `Port latency and
       balance`_), written by ``scripts/port_latency.tcl`` from the copied
       netlists and SPEF, one sta session a corner
   * - ``LEVEL/LEVEL_cell_audit.rpt``
     - audit of the copied netlist against the cell list: standard cells by
       Vt, the SLVT share against the 35% cap, and off-list instances
   * - ``celllist/dont_use.py``, ``dont_use.txt``, ``cells.txt``
     - the script that derives the cell list, the list as don't-use cells,
       and every cell of the loaded libraries
   * - ``README.rst``
     - notes of the set, written by ``scripts/handoff_notes.py``: its files,
       the audit and latency ranges read from the set, its estimates, and the
       sign-off status kept in ``doc/handoff_notes.rst``
   * - ``MANIFEST``
     - every file of the set with its size in bytes and its SHA-256

LEVEL is ``lrb_channel`` or ``lrb_top``. The top's GDS contains the
partition's stream, and the RAM cells are empty because the kit's RAMs have no
layout. The RAMs' own LEF, Liberty and models come with the kit and are not
in the set. One SPEF serves every corner, since the kit has a single set of
extraction rules.

Each timing view is written in a session with one corner loaded, from the
constraints without ``set_driving_cell``, so the fast view carries fast
delays and the clock port's driver is not counted into every arc. OpenSTA's
``write_timing_model`` gives each input's setup and hold as one nominal
figure at zero input slew, without the constraints' 5% derates. The
partition's views replace these with figures measured on its derated paths,
setup as a table over the input's slew (0 to 120 ps) and hold at zero slew,
where it is largest. The top's views carry the model's figures as written.
The constraints source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so
the receiving flow needs that file or an equivalent procedure.

These parts of the set rest on the RAMs' abstract views and are estimates:

* every timing arc of the Liberty views whose path starts or ends at a RAM
* the clock latency tables
* the IR-drop figures by which the power grid was judged

The pin tables, the cell audit, the LEF abstracts and the GDS do not depend
on them.

Open items
----------

The partition reads SIGNOFF PASS in its whole sign-off run, with 28 checks
passing and the lock compared, and in its release run, 29 passing. The top
reads SIGNOFF OPEN, with 28 checks passing and only its static IR drop open in
its whole run; its release run was not made on this layout and would read
SIGNOFF FAIL on the open IR row, since the release bars accept no open item.
Its detailed route has no violation, DRC reads no violation on the 273 windows
that it ran on, and LVS is clean. The project's own checks pass on both final
layouts: scan shift through every chain, the cell audit (0 off-list cells),
the floorplan check, the breakdown by function, the reset check, flat timing
and the clock through the hierarchy, ``check-ir-spread`` and the checks of the
hand-off set. All of these are from the run record "Make signoff of the mended
RTL". Timing crosses the typical-only RAM views, so it is an estimate.

* The top's IR drop by sign-off is 2.07% on VDD and 2.21% on VSS against its
  1.6% share, at the centres of partitions 2 and 3. The analysis puts each
  partition's power on one point of each M6 supply strap, and the same grid
  with that power spread over the partition reads 0.95% (VDD) and 0.93% (VSS)
  (``check-ir-spread``). The item stays open in ``signoff/pending`` as a
  limit of the tool.
* Timing margins at the top are thin. Sign-off reads setup +17.2 ps at SS
  (``phy_pc3_rx_valid`` into ``u_channel1``) and hold +4.2 ps at FF
  (``ctl_pc0_cpl_ready`` into ``u_channel0``). The hold stage left that path
  as it was, because no hold cell size kept its 20 ps setup target there.
  Flat timing through the hierarchy reads setup +10.7 ps at SS and hold
  +6.8 ps at FF in functional mode. The partition's own sign-off reads setup
  +34.1 ps and hold +6.5 ps.
* The top's hold stage chooses its cells on an extraction without via
  resistance, and only its closing report counts the kit's via resistances.
  On the two layouts probed, both tops on the earlier 153.36 um partition,
  via resistance moved the port paths' hold by under 0.5 ps.
* A few mutants survive, each with no difference visible at a port, and the
  retry queue's full-queue hold is never exercised from the ports, since the
  queue never holds more than two requests.
* The partition holds 46,650 standard cells against the plan's estimate of
  26,000 instances (run record "Partition size by function").
* The incremental detailed route of an ECO stage can stop with DRT-1231 on a
  pin that the stage did not touch. The partition's ECO therefore routes
  every signal net again on its guides. The top's ECO stages take up the
  wires near the named pin and run the router again, which then routes the
  whole design. In the run record "Top on the 150.93 um partition: a make
  signoff of commit 398fbe2" that took 37 minutes, against about 27 for a
  route that stays incremental. The cause inside the router is not known.
