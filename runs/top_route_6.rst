Derated partition views and the top's ECO against them
=======================================================

The fourth top route (``runs/top_route_4.rst``) taken again from its
detailed-routed database through the ECO stage and finish, now against
partition views whose input checks carry the constraints' derates, with the
clock balance aligned on the mean register arrival, hold cells shortened
where setup was short, and the hold repair's leftovers mended. Placement,
tree and routing are the fourth route's; the partition is the fifth ECO's,
unchanged, with its views written again. 4 threads, the make default. The
earlier ECO of the same database is ``runs/top_route_5.rst``.

Cause of the flat-timing miss
-----------------------------

The balanced ECO (``runs/top_route_5.rst``) left flat timing at func SS
setup -23.6 ps from ``phy_pc2_rx_valid`` to ``u_channel1``'s clock-gate
enable ``u_pc0.u_rd_path/u_rx_gate.u_icg/ENA``, while the top's sign-off
read +15.5 ps on the same path through the partition view. Both readings
were taken apart, item by item:

.. list-table::
   :header-rows: 1

   * - item (SS)
     - top with the view
     - flat
   * - port delay reference (mean clock arrival at the registers)
     - 435.5 ps (the top's registers; sign-off leaves the partitions out as macros)
     - 450.6 ps (every register)
   * - setup from the partition pin, relative to its clock pin
     - 64.1 ps (view, fall)
     - 89.6 ps (data 145.2, clock 122.4, gate setup 66.8)

The view's 64.1 ps is the partition's nominal figure: read alone, the
partition gave 77.0 ps on its derated paths at zero input slew, and 64.1 with
the derates set to 1.0. OpenSTA's ``write_timing_model`` leaves the SDC's
derates out of the input checks and gives one figure at zero slew (the hold
cell drives the pin with 36 ps: 90.3 ps). The hold figures were short in the
same way (93.1 ps nominal against 109.9 derated). The rest of the gap is
the reference: the top's registers were centred about 15 ps (SS) and 24 ps
(FF) before the partitions' registers, so the port budgets counted from an
earlier time in the top's sign-off than in flat timing.

Changes
-------

* ``flow/lrb_channel/views.tcl``: after ``write_timing_model``, each input's
  setup and hold are measured on the partition's derated paths, launched at
  the clock port's edge with no uncertainty: setup as a table over the
  input's slew (0, 15, 30, 60, 120 ps), hold at zero slew, where it is
  largest. Every other line of the view is the model's own (the slow view
  was compared line by line with the previous one: only the 1,292 inputs'
  setup and hold values and the new table template differ). The session
  also writes the registers' mean clock latency from the clock pin:
  154.0 ps (FF), 181.8 ps (TT), 234.3 ps (SS).
* ``flow/lrb_top/clock_balance.tcl``, step 3: the root's delay chain is
  slowed while that brings the top's registers' mean arrival (RAMs left out)
  nearer the partitions' pins plus that latency, in place of the window
  centre.
* ``flow/lrb_top/eco.tcl``: hold cells on paths with less than 20 ps of
  setup at SS are tried at each shorter size (HB3xp67 to HB1xp67) and the
  size with the most margin on both sides is kept; after ``repair_timing
  -hold``, each endpoint still short of hold gets an HB1xp67 to HB4xp67
  beside its pin (``repair_timing`` had left ``ctl_pc1_cpl_ready`` and
  ``ctl_pc0_cpl_ready`` into ``u_channel0`` short in every round).

With the new views and the previous ECO's layout unchanged, a sign-off
timing run (``--only slack``) read setup -10.5 ps at SS on the four
``phy_pcN_rx_valid`` inputs, ``scan_in[9]`` and ``ctl_pc0_wr_valid``, and
hold -8.8 ps at FF on ``ctl_pc1_cpl_ready`` and ``ctl_pc0_cpl_ready``: the
top's own timing now saw the misses that flat timing had shown.

The stage (flow figures, both corners loaded)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - note
   * - routed (fourth route)
     - -10.6
     - -23.8 (TNS -5,859)
     - derated views read
   * - clock balance
     - -27.4
     - -9.3
     - registers 381.6-472.7 became 441.2-489.5 ps; their mean 434.3 became
       451.6 ps against the partitions' 450.2 (four delay-chain buffers SL to L)
   * - spare hold cells
     - -27.4
     - -9.8
     - 62 of 324 removed
   * - short hold cells
     - -25.4
     - -9.8
     - 3 of 3 resized: two HB4xp67 to HB2xp67, one to HB3xp67
   * - setup and hold repair
     -
     -
     - 5 Vt swaps (setup, ``scan_in`` into the partitions); 168 hold cells;
       3 leftovers given HB1xp67 (``ctl_pc1_cpl_ready``, ``ctl_pc0_cpl_ready``
       into ``u_channel0``, ``phy_pc0_rx_valid`` into ``u_channel3``)
   * - routed again, extracted
     - +6.1
     - +0.3
     - 3,151 nets rerouted (1,266 of them row neighbours' nets); detailed
       routing 0 violations after 5 passes; 22,887 cells, 1,914 hold cells

The row-neighbour guard (nets of cells within 1 um of a changed cell in its
row routed again) has now been through a whole stage: no ``DRT-1231``.

Results on the final layout
---------------------------

* Whole ``signoff run`` (signoff 1.6d, figures in ``runs/signoff.csv``):
  SIGNOFF OPEN, 27 checks pass, DRC (258 rules), LVS and electrical among
  them. Timing: setup +7.1 ps at SS (``scan_in[16]`` into ``u_channel2``),
  hold +4.7 ps at FF (``ctl_pc4_cpl_ready`` into ``u_channel2``), both
  modes; worst paths in ``runs/lrb_top_route_paths.txt``. Open: ir, 2.13% on
  VDD and 2.14% on VSS (the tool row in ``signoff/pending``, unchanged), and
  clocks, 65.2 ps of clock-pin slew at TT on the same six FIFO flops.
* ``check-flat-timing``: PASS in func and shift at SS and FF. func SS setup
  +4.2 ps (was -23.6), hold +19.8 ps; func FF hold +4.2 ps. Boundary worst:
  ``ctl_*`` setup +15.6 ps, ``phy_*`` +31.9 ps at SS; ``ctl_*`` hold +22.3
  ps at FF.
* ``check-clock-hierarchy``: PASS in both modes at SS, FF and TT; SS 383.1
  to 466.1 ps, 83.0 ps of skew, the top's flops 413.3 to 459.4 ps; FF 76.9
  ps of skew.
* ``check-scan-shift-lrb_top``: 35 of 35 chains. ``audit-routed``: no
  off-list cell, SLVT 1.6% (top). ``check-floorplan-routed``: PASS.

Clock-pin slew stage (not kept)
-------------------------------

``flow/lrb_top/eco_slew.tcl``, a stage on the ECO's routed database
(``make eco-slew-lrb_top``), read at TT on its own extraction. It takes
every leaf net with a flop clock pin over its guard at TT; at 56 ps, 4 nets (the FIFO
entry with the six pins over 60 ps, two more FIFO entries at 56 to 59 ps, and
a ``u_cfg_regs`` leaf at 57.5 ps). The FIFO entry's leaf buffer stood at
(288.7, 181.4) um with its eight flops at x 284 to 318 um, y 168 to 175 um;
its net climbed to M6 at y 202 um and came back down through 18 um of M3.

.. list-table::
   :header-rows: 1

   * - version
     - change
     - watched pins after (TT)
     - all top clock pins after (TT)
   * - 1
     - each leaf buffer moved to the middle of its pins, both its nets routed again (8 nets)
     - 10.8 to 28.7 ps
     - worst 90.6 ps, 2 over 60: the FIFO entry's near pair (22 um from the
       moved buffer)
   * - 2
     - first, sinks over 15 um from their net's middle and nearer a sibling
       leaf buffer than half that go to the sibling's net (5 flops, at most
       half a net); then as version 1 (10 nets)
     - 11 to 34.9 ps
     - worst 79.2 ps, 2 over 60: two flops of register-tree leaf 43, which
       took the three ``u_cfg_regs`` flops and was routed again
   * - 3
     - as version 2 with the guard at the 60 ps limit: only the FIFO entry's
       net (its near pair to the sibling leaf, the buffer to the other six;
       3 nets), 8 threads
     - 8.7 to 9.2 ps
     - worst 59.7 ps, none over 60

Each run's detailed routing ended with 0 violations, after 7 passes for
versions 1 and 2 (45 to 55 minutes at 4 threads, most of it the router's
first two passes over the whole top) and 6 for version 3 (30 minutes at 8
threads). The figures are the stage's own, on its own extraction at TT,
which read the routed database's 65.2 ps as sign-off did (65.221).
Version 3's database was finished by ``flow/lrb_top/finish.tcl`` run by
hand and read by ``signoff run --only slack,clocks,electrical`` (not a
sign-off): clocks had no clock-pin slew over 60 ps at TT in either mode
(the tool asked for the pending row to go), electrical passed, setup +9.6 ps
at SS, and hold missed by 0.2 ps at FF on one scan path,
``u_error_log.gen_fifo[2].u_fifo.gen_entry[0].value[3]`` to ``gen_entry[3]
.value[3]/SI``: the moved leaf buffer now clocks entry 0's flops earlier.
No version's layout has been through a whole sign-off or the project's
checks, so the finish still reads the ECO's database and the figures above
stand. Next: give the stage a hold check and repair after its routing (as
the ECO's leftovers step), run it at the make default of 4 threads, wire it
into the finish and sign it off; its worst pin, 59.7 ps, leaves no margin.
