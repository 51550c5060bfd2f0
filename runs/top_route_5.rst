Clock balance on the routed top
===============================

The fourth top route (``runs/top_route_4.rst``) taken again from its
detailed-routed database through a new ECO stage: the clock tree balanced on
the extracted wires by Vt swaps, spare hold cells removed, then the usual
setup and hold repair, incremental routing of the touched nets, fill and
GDS. Placement, tree and routing are the fourth route's (second partition
ECO's views); the ECO and finish use the fifth partition ECO's views and
stream. 4 threads, the make default.

The fourth route's own checks, every corner
-------------------------------------------

The flat-timing and clock-hierarchy targets used to stop at the first corner
that missed. Run with ``make -k`` on the fourth route's final layout (the
``signoff`` target now passes ``-k`` to each step):

.. list-table::
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - func TT
     - shift SS
     - shift FF
   * - skew through the hierarchy (limit 100 ps)
     - 108.8 FAIL
     - 95.4 pass
     - 94.4 pass
     - 108.8 FAIL
     - 95.4 pass
   * - flat timing
     - setup -32.3 FAIL (``ctl_*``), -31.8 (``phy_*``)
     - pass
     - not run
     - pass
     - pass

Diagnosis
---------

* Partition clock pins, SS, routed: 185.8 (``u_channel1``), 188.9
  (``u_channel3``), 198.4 (``u_channel2``), 205.7 ps (``u_channel0``), against
  186.5 to 188.2 ps at the tree. Each branch buffer drives its two leaf
  buffers over 82 um. The half to ``u_channel0`` was routed on M4 with a jog
  to M3 every 10 to 20 um, the half to ``u_channel1`` straight on M6: 101.7
  against 61.4 ps of slew at the leaf buffers.
* The top's registers, SS: 357 to 443 ps in the clock check (391 to 450 on
  estimated wires at the tree), most of them 360 to 395, so their mean sat
  about 40 ps before the partitions' registers. The earliest are
  ``u_error_log``'s FIFO entries behind their clock gates (the tree
  builder's gated branches have fewer levels); the latest are
  ``u_cfg_regs``' CORRECTED counters, on a leaf fed through a repair buffer
  with 15 loads.
* Flat setup: the misses are controller and PHY inputs into the partitions'
  clock-gate enables, whose clock is about 110 ps before the registers'. A
  hold cell of 102 to 146 ps sits on each (inserted while the registers were
  early). The top's own timing with the partition views read this class of
  path 30 to 35 ps better than flat timing.

The balance
-----------

``flow/lrb_top/clock_balance.tcl``, sourced by the ECO stage on the routed
wires at SS. A buffer's three Vt flavours share one layout apart from the
implant (the kit's LEFs differ only in the VT obstruction layer), so a swap
moves no cell and no wire. Every swap is measured and undone if it moves the
latest register or raises a clock pin's slew past the guard.

1. Partition pins: each pin's own leaf buffer takes the flavour that brings
   it nearest the latest pin.
2. Register spread: the earliest register's buffers are slowed one flavour
   at a time, the one nearest the root first, while none of that buffer's
   registers would become the latest.
3. Centre: the root's delay chain is slowed while that brings the registers'
   window nearer the centre of the partitions' (from the partition views'
   clock tree paths).

In the stage on the fourth route's database (flow figures, SS, late
arrivals): pins 185.8 to 205.7 became 202.8 to 205.7 ps (``u_channel1`` and
``u_channel3`` leaves RVT, ``u_channel2`` LVT); registers 381.6 to 472.7
became 423.9 to 472.3 ps after 84 one-flavour steps, none undone; step 3 made no swap, the window
already lying within a few ps of the target centre.

Variants tried on the way
-------------------------

* **Split and upsize (not kept).** The first version also split each leaf
  net whose farthest flop read over 52 ps of slew (8 nets) and upsized the
  latest registers' leaf buffers. The ECO routed those clock nets again, and
  two came back with detours: a split FIFO leaf's five flops read 160.4 ps
  of slew at SS (26.7 fF on a net of 5 flops; 52 ps before), and an upsized
  ``u_cfg_regs`` leaf 66.5 ps (39.5 before). On that layout the clock check
  at func SS read 84.5 ps through the hierarchy (pass), and flat timing
  func SS failed: setup -31.0 ps through ``phy_*``, -20.2 through
  ``ctl_*``, hold -20.8 ps on the detoured FIFO net. The balance now adds,
  moves and resizes nothing.
* **Vt swaps only (database lost).** Flow figures after its detailed routing
  and extraction: setup +13.6 ps at SS, hold -4.1 ps at FF (both corners
  loaded), registers 424.0 to 472.0 ps at SS, partition pins 202.9 to
  207.2 ps at SS and 135.1 to 147.8 ps at FF. The stage's script was edited
  while the run was reading it (OpenROAD reads its script as it goes), the
  stage failed on its last lines, and make removed its database. Not
  rerun, since the next variant supersedes it.
* **Hold cells removed under a started incremental route.** ``remove_buffers``
  stopped at once with ``GRT-0703`` (no segment connects to the pin
  position). The removals now come before ``global_route
  -start_incremental``.

Spare hold cells
----------------

After the balance, each hold cell on a path with less than 100 ps of setup
slack is removed where its path keeps at least 12 ps of hold at FF without
it. On the fourth route's database: 110 of 117 removed; flow figures before
and after the removals: setup +15.7 ps at SS, hold -3.3 ps at FF (an input of
``u_channel0``, ``ctl_pc1_cpl_ready``, which the hold repair has not mended in
any round). The hold repair then inserted 88 cells (196 endpoints within its
10 ps margin) and 478 nets were routed again.

Result: the ECO with balance and spare hold cells removed
---------------------------------------------------------

Scripts of commit 558fcc0 (the row-neighbour rerouting of the next commit
was not in it). Detailed routing ended with no violation and no net without
wire. Flow figures on the extracted wires (both corners loaded):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - partition clock pins, SS / FF (ps)
     - top registers, SS (ps)
     - cells
   * - routed (fourth route, before the ECO)
     - -10.6
     - -14.1
     - 185.8 to 205.7 / not read
     - 381.6 to 472.7
     - 22,020
   * - ECO routed and extracted
     - +14.3
     - -3.2
     - 202.8 to 205.7 / 135.0 to 146.4
     - 424.7 to 472.6
     - 22,101 (1,128 hold cells)
   * - final (fill, GDS)
     - +22.2
     - -7.2
     - as above
     - as above
     - 22,101

The hold figure is the flow's, with both corners in one session; the whole
sign-off below reads each corner alone.

The project's own checks on the final layouts (fifth partition ECO and
this top), every mode and corner (``make -k``):

.. list-table::
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - func TT
     - shift SS
     - shift FF
   * - skew through the hierarchy (limit 100 ps)
     - 83.0 pass (insertion 383.1 to 466.1)
     - 80.8 pass
     - 69.2 pass
     - 83.0 pass
     - 80.8 pass
   * - flat timing
     - setup -23.6 FAIL (``phy_*``), -21.0 (``ctl_*``); TNS -118.5
     - pass
     - not run
     - pass
     - pass

Skew through the hierarchy passes in every mode and corner (108.8 ps at SS
before). Flat timing still misses func SS setup on the same class of path:
``phy_pc2_rx_valid`` into ``u_channel1``'s read-path clock gate, behind a
102 ps hold cell (``hold15045``) that this ECO's own hold repair put back,
since the top's timing with the partition views asks for hold on that
input at FF. The two readings of these paths, flat and by the views,
differ by 30 to 35 ps; until that is traced, the hold repair on the
controller and PHY inputs would need that much setup margin.

Whole sign-off
--------------

``signoff run --record`` (signoff 1.6d) on this final layout: SIGNOFF OPEN,
27 checks pass, among them setup +15.5 ps at SS (+2.5 on the fourth route),
hold +0.9 ps at FF (+4.5), electrical, DRC, LVS and levels; 14 of the 16
clock items pass. Open, both on their pending rows, unchanged by this ECO:

::

    fail slew/func/TT: 64.952 ps (at most 60), u_error_log.gen_fifo[2].u_fifo.gen_entry[0].value[4]$_DFF_P_/CLK; 6 of 2189 pins over
    fail drop/VDD: 2.1274 % (at most 1.6), 14.9 mV at u_channel2 (409.32, 82.884)
    fail drop/VSS: 2.1374 % (at most 1.6), 15 mV at u_channel3 (573.48, 82.5)

The six FIFO clock pins hang on a leaf whose net the balance does not
touch; splitting it in the ECO gave the detour above, so it waits for the
next tree build. The hold margin at FF is thin (0.9 ps).
