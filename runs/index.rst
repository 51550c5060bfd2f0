Runs
====

One row per run that reached a stage worth recording. Timing is at the slow
corner (setup) and the fast corner (hold), 943 ps, 30/10 ps uncertainty and 5%
OCV, with the RAMs' typical-only views derated 10%, so every figure that
crosses a RAM is an estimate. Placement and earlier stages use estimated
wires; routed rows use extracted parasitics from the flow's own extraction,
not the sign-off command's.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area
   * - synthesis variants
     - lrb_channel
     - c6c4ac5
     - synthesis
     - +30 (chosen)
     - 0
     - n/a
     - n/a
     - n/a
     - 37,314 to 46,290
     - see record
   * - IN_FLIGHT 48 against 64
     - lrb_channel
     - 0dac85a
     - synthesis
     - not timed
     -
     -
     -
     -
     - 42,069 / 39,272
     - 10,570 / 10,407 um2
   * - first placement, 139.32 um
     - lrb_channel
     - 231a5a2 scripts, earlier outline (*)
     - placement
     - not recorded
     -
     -
     -
     -
     - about 42,000
     - 60.4% utilization
   * - placement, 153.36 um
     - lrb_channel
     - 231a5a2 scripts (*)
     - placement
     - +37.9
     - 0
     - not repaired
     - n/a
     - n/a
     - 41,968
     - 49.9% utilization
   * - placement
     - lrb_top
     - 231a5a2 scripts (*)
     - placement
     - +63
     - 0
     - not repaired
     - n/a
     - n/a
     - about 10,000 port buffers plus 9,429
     - 654.48 x 207.36 um
   * - first route
     - lrb_channel
     - 54dce1e scripts (*)
     - detailed route, fill, GDS, views
     - -24.9
     - -82.3
     - +2.7
     - 0
     - 0
     - 45,301 (2,279 hold cells, SLVT 2.2%)
     - 153.36 um square

   * - placement, current RTL
     - lrb_channel
     - 32fabcc
     - placement
     - +18.0
     - 0
     - not repaired
     - n/a
     - n/a
     - 44,992
     - 51% (design area 11,580 um2)
   * - placement, current RTL
     - lrb_top
     - 18f87f3
     - placement
     - +50.9
     - 0
     - not repaired
     - n/a
     - n/a
     - 9,429 logic cells plus port buffers
     - 654.48 x 207.36 um
   * - second route
     - lrb_channel
     - RTL of 2ae7bf7, scripts of 54dce1e
     - detailed route, fill, GDS, views
     - +7.9
     - 0
     - +2.2
     - 0
     - 0
     - 49,205 (3,058 hold cells, SLVT 2.1%)
     - 153.36 um square; skew 105 ps, 119 slew misses

   * - third route (grid B)
     - lrb_channel
     - e1bb989 scripts, RTL of 97e3ab9
     - global route, stopped
     - +16.3 at the tree
     - 0
     - +9.0 at the tree
     - not cleared after 33 extra iterations
     - n/a
     - 48,471
     - 51%
   * - fourth route (grid H)
     - lrb_channel
     - e1bb989 scripts, RTL of 97e3ab9
     - global route, stopped for an RTL change
     - -23.1 before repair
     - -75.5
     - +0.3
     - 0 (7 extra iterations)
     - n/a
     - 47,280
     - 51%
   * - fifth route and ECO
     - lrb_channel
     - 51696fa RTL, 91388b4 scripts
     - ECO, fill, GDS, views, whole sign-off
     - +3.9 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 48,010 (2,943 hold cells, SLVT 2.1%)
     - 52.4%; IR 0.389%; skew 98 ps
   * - second top route
     - lrb_top
     - 591258e scripts, placed against the second route's partition views
     - detailed route; finished with the fifth route's views and stream; whole sign-off
     - +5.8 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 6,270 M4.W.3 (sign-off)
     - 21,475 plus four partitions (SLVT 1.9%)
     - 654.48 x 207.36 um; IR 4.02%
   * - sixth partition route
     - lrb_channel
     - 51696fa RTL, 91880fe scripts
     - ECO, fill, GDS, views, whole sign-off
     - +6.5 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0
     - 47,826 (2,780 hold cells, SLVT 2.2%)
     - 52.3%; port skew 48.4 ps, clock slew 66 ps (over)
   * - sixth route, second ECO
     - lrb_channel
     - cdcb445 scripts
     - ECO, fill, GDS, views, whole sign-off
     - +6.5 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 47,825 (SLVT 2.2%)
     - 52.3%; IR 0.387%; port skew 42.0 ps; FF slew 324.9 ps on one net
   * - sixth route, third ECO (not kept)
     - lrb_channel
     - slew margin 10 on cdcb445
     - ECO, fill, GDS, part of a sign-off run
     - not read
     - not read
     - not read
     - 0
     - 0
     - 47,829
     - one open net (LVS)
   * - third top route
     - lrb_top
     - fb19766 and d7e1353 scripts, sixth partition route's views
     - detailed route, fill, GDS with the second ECO's stream, views, whole sign-off
     - +14.7 (sign-off)
     - 0
     - -19.8 (sign-off, 67 endpoints)
     - 0
     - 6,312 M4.W.3, 29 M9.W.5 (sign-off)
     - 22,248 plus four partitions (SLVT 1.7%)
     - 654.48 x 207.36 um; IR 2.20% by sign-off, 1.13% spread
   * - sixth route, fourth ECO (not kept)
     - lrb_channel
     - pins of touched nets connected again, on 2971d2e
     - ECO (one net without guide, open)
     - +4.7 (flow)
     - 0
     - +3.0 (flow)
     - 0
     - 0
     - 47,829
     - ``net10039`` unrouted
   * - sixth route, fifth ECO
     - lrb_channel
     - 03fe227 scripts
     - ECO, fill, GDS, views, whole sign-off: SIGNOFF PASS
     - +4.1 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 47,829 (SLVT 2.2%)
     - 52.3%; IR 0.387%; port skew 41.9 ps; clock-pin slew 23.1 ps
   * - clean rebuild, ``make signoff``
     - lrb_channel
     - 2971d2e, clean checkout
     - RTL to GDS, views, whole sign-off (SIGNOFF OPEN, the recorded FF slew row)
     - +6.5 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 47,825
     - same figures as the sixth route's second ECO
   * - fourth top route
     - lrb_top
     - e353d84 scripts, sixth partition route's views (second ECO to routing, fifth ECO from the top's ECO on)
     - detailed route, ECO, fill, GDS with the fifth ECO's stream, views, whole sign-off
     - +2.5 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0 on 278 of 1,386 windows (sign-off)
     - 22,751 plus four partitions (SLVT 1.8%)
     - 654.48 x 207.36 um; IR 2.14% by sign-off, 1.04% spread; clock-pin slew 65.0 ps on 6 pins
   * - clean rebuild, ``make signoff``
     - lrb_top
     - 2971d2e, clean checkout, 4 threads
     - RTL to GDS, views, whole sign-off (SIGNOFF FAIL)
     - +22.6 (sign-off)
     - 0
     - -34.5 (sign-off, 551 endpoints)
     - 0
     - 6,312 M4.W.3, 29 M9.W.5 (sign-off)
     - not read
     - electrical: 357 ps of slew at SS on 21 pins
   * - clean rebuild, ``make signoff``
     - lrb_channel
     - cf06245, clean checkout
     - RTL to GDS, views, whole sign-off (SIGNOFF PASS, 28 checks)
     - +4.1 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 47,829
     - same figures as the sixth route's fifth ECO
   * - clean rebuild, ``make signoff``
     - lrb_top
     - cf06245, clean checkout, 4 threads
     - detailed route; the ECO stage stopped with DRT-1231 (a flop's SE pin without an access point)
     - -1.7 (flow, routed)
     - -1.7
     - -11.3 (flow, routed)
     - 0
     - not reached
     - not read
     - run stopped by hand once later steps began to rebuild the failed ECO
   * - fourth top route, balanced ECO
     - lrb_top
     - 558fcc0 ECO and finish on the fourth route's database, fifth partition ECO's views
     - ECO (clock balance, spare hold cells, repair), fill, GDS, views, whole sign-off
     - +15.5 (sign-off)
     - 0
     - +0.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 22,101 plus four partitions (SLVT 1.6%)
     - skew through the hierarchy 83.0 ps at SS (pass); flat func SS setup -23.6; clock-pin slew 65.0 ps on 6 pins; IR 2.14% by sign-off
   * - fourth top route, ECO against derated views
     - lrb_top
     - 8487e29 ECO and finish on the fourth route's database, fifth partition ECO's views written by 8487e29
     - ECO (balance on the mean, spare and short hold cells, repair, leftovers), fill, GDS, views, whole sign-off
     - +7.1 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 22,887 plus four partitions (SLVT 1.6%)
     - flat timing passes (func SS setup +4.2, func FF hold +4.2); skew through the hierarchy 83.0 ps at SS; clock-pin slew 65.2 ps on 6 pins; IR 2.14% by sign-off
   * - fourth top route, clock-pin slew and hold stages
     - lrb_top
     - d4631b4 slew and hold stages and finish on the ECO of 8487e29, fifth partition ECO's views
     - slew stage (one leaf buffer moved, 3 nets), hold stage (1 hold cell, 6 nets), fill, GDS, views, whole sign-off
     - +10.0 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 22,888 plus four partitions (SLVT 1.6%)
     - clock-pin slew 59.7 ps at TT, none over 60; flat timing passes (func SS setup +4.2, func FF hold +4.2); skew through the hierarchy 83.0 ps at SS; IR 2.13%/2.14% by sign-off
   * - clean rebuild, ``make signoff``
     - lrb_channel
     - d4631b4, clean checkout
     - RTL to GDS, views, whole sign-off (SIGNOFF PASS, 28 checks, record matched)
     - +4.1 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 47,829
     - netlist, views and parasitics identical to the sixth route's fifth ECO
   * - clean rebuild, ``make signoff``
     - lrb_top
     - d4631b4, clean checkout, top stages at 8 threads
     - RTL to GDS against the derated views, ECO, slew and hold stages, views, whole sign-off (SIGNOFF FAIL)
     - +5.9 (sign-off)
     - 0
     - -3.2 (sign-off, 3 input endpoints)
     - 0
     - 0 (sign-off)
     - 21,863 plus four partitions (SLVT 1.6%)
     - electrical: 389.5 ps of slew at SS on 4 pins; clock-pin slew passes; every project check passes (flat func FF hold +0.9)
   * - clean rebuild, hold stage reading ports as sign-off (first version, stopped)
     - lrb_top
     - hold stage extracting in its own session before the reroute, on d4631b4's clean rebuild and on the landed top
     - hold stage's detailed route
     - not reached
     -
     -
     - not read
     - over 1.09 million in the first iteration; ``checkConnectivity break`` on the rebuild
     - 
     - both runs stopped; the stage reads the slew stage's extraction since
   * - clean rebuild, hold stage of d7b2a60
     - lrb_top
     - d7b2a60 hold stage, finish and views on the clean rebuild of d4631b4
     - hold stage (7 hold cells, 2 slew buffers, 94 nets), fill, GDS, views, whole sign-off (28 pass; record failed, ir open)
     - +16.7 (sign-off)
     - 0
     - +1.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 21,869 plus four partitions (SLVT 1.6%)
     - electrical passes; every project check passes (flat func FF hold +1.6)
   * - clean rebuild, hold stage of 67e7151 (stopped)
     - lrb_top
     - 67e7151 hold stage (picks under 5 ps) on the clean rebuild of d4631b4
     - hold stage's detailed route
     - not reached
     -
     -
     - not read
     - not reached
     - 
     - stopped: HB1xp67 on ``u_channel0/ctl_pc0_cpl_ready`` (hold +3.0) read setup 73.8 to 4.8 ps
   * - clean rebuild, hold stage of f636997
     - lrb_top
     - f636997 hold stage, finish and views on the clean rebuild of d4631b4, top stages at 8 threads
     - hold stage (13 hold cells, 2 slew buffers, 144 nets), fill, GDS, views, whole sign-off with --record (28 pass, ir open)
     - +17.4 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 21,875 plus four partitions (SLVT 1.6%)
     - SIGNOFF OPEN, only the ir tool row; clock-pin slew 48.2 ps at TT; flat timing passes (func SS setup +4.2, func FF hold +4.2); skew through the hierarchy 84.1 ps at SS; IR 2.13%/2.14% by sign-off, 1.04% spread
   * - clean rebuild, hold stage of 0e70f4c (landed top)
     - lrb_top
     - 0e70f4c hold stage, finish and views on the clean rebuild of d4631b4, top stages at 8 threads
     - hold stage (13 hold cells, one port buffer made HB1xp67, 2 slew buffers, 150 nets), fill, GDS, views, whole sign-off with --record (28 pass, ir open)
     - +16.8 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 21,875 plus four partitions (945 hold cells, SLVT 1.6%)
     - SIGNOFF OPEN, only the ir tool row; clock-pin slew 48.2 ps at TT; flat timing passes (func SS setup +4.2, func FF hold +4.2); skew through the hierarchy 84.1 ps at SS; IR 2.13%/2.14% by sign-off, 1.04% spread
   * - 150.93 um outline, every long clock wire buffered (stopped)
     - lrb_channel
     - 06c902f to a283faa, make in a clone
     - global route; detailed route stopped
     - -58.9 (global, before repair)
     - -192.4
     - +1.4
     - 0
     - not reached
     - 46,290
     - flop skew at SS 122.4 ps at global route: four long-wire buffers on nets whose loads saw under 60 ps put 21 write-data registers 40 ps late
   * - 150.93 um outline, incremental ECO route (stopped twice)
     - lrb_channel
     - 04a1432 and 25c3219
     - detailed route (0 violations); ECO's incremental route
     - +8.9 (routed)
     - 0
     - +3.3 (routed)
     - 0
     - DRT-1231 stop
     - 46,646
     - ECO stopped on an untouched scan-enable pin without an access point, with either set of ECO changes; the first set also moved a flop to a clock-gate leaf (67 ps early)
   * - 150.93 um outline, ECO with a whole reroute
     - lrb_channel
     - 3c722dc, make in a clone
     - ECO, fill, GDS, views, whole sign-off with --record (SIGNOFF PASS, 27 pass, goal met)
     - +13.7 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0 (sign-off, 52 of 256 windows)
     - 46,650 (2,331 hold cells, 113 tie cells, SLVT 2.1%)
     - die 22,780 um2 (goal 22,800); routed utilization 53.7%; port skew 31.8 ps; clock-pin slew 17.3 ps at TT; IR 0.378%; coverage 100/100; mutants 96.7%; scan shift 8 of 8; audit 0 off-list
   * - top on the 150.93 um partition, strip 47.79 um (stopped)
     - lrb_top
     - 3c722dc, make in a clone
     - global route and its repair; stopped
     - -144.3 (global, before repair)
     - -2,909.7
     - -46.5 (2,656 endpoints at repair)
     - 0
     - not reached
     - 21,818
     - partition clock pins 223.4 to 273.1 ps at SS (1.7 ps apart at the tree): the trunk's root net routed 46 um up over the log RAM, whose bottom stood 2.43 um above the partitions
   * - top on the 150.93 um partition, RAMs 4.59 um up (stopped)
     - lrb_top
     - d67d52b, make in a clone
     - global route; stopped
     - -36.6 (global, before repair)
     - -95.2
     - -41.5
     - 0
     - not reached
     - 
     - partition clock pins 239.4 to 256.9 ps at SS; hierarchy skew 104.2 ps at SS, 112.4 ps at FF; the trunk's root net still routed up to the die's top edge
   * - top on the 150.93 um partition, trunk 2.7 um up (stopped, reverted)
     - lrb_top
     - ff50d51, make in a clone
     - global route; stopped
     - -135.2 (global, before repair)
     - -352.7
     - -96.4
     - 0
     - not reached
     - 
     - partition clock pins 225.2 to 254.4 ps at SS; hierarchy skew 127.0 ps at SS; root net routed as before
   * - top on the 150.93 um partition, nothing held back on M4 to M7 (global route in a session of its own)
     - lrb_top
     - ff50d51 tree, route settings of the next commit
     - global route
     - -18.6 (global, before repair)
     - -33.7
     - -20.2
     - 0
     - not reached
     - 
     - partition clock pins 201.6 to 216.7 ps at SS; hierarchy skew 88.8 ps at SS, 78.3 ps at FF; root net within y = 157.3 to 162.4 um
   * - top on the 150.93 um partition, flow of 4a97ee8
     - lrb_top
     - 4a97ee8, make in a clone
     - global route (continuing)
     - -25.3 (global, before repair)
     - -61.2
     - -1.7
     - 0
     - not reached
     - 
     - partition clock pins 203.9 to 213.1 ps at SS; hierarchy skew 82.9 ps at SS, 74.1 ps at FF; worst sink slew 62.7 ps
   * - make signoff in a clean clone: partition
     - lrb_channel
     - 398fbe2, clean clone, empty HOME
     - whole sign-off (SIGNOFF PASS, 29 pass, lock and record included) and release run (SIGNOFF PASS, 29 pass)
     - +13.7 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 46,650
     - the flow's stage reports and the sign-off figures equal the 3c722dc build's; check-reset-x, scan shift 8 of 8 pass
   * - make signoff in a clean clone: top
     - lrb_top
     - 398fbe2, then 21e2c4e and fec3834 from the first ECO stage
     - first ECO stage, routed on the router's second try after DRT-1231; the next stage stopped with the session
     - +14.7 (ECO; -41.9 routed, on one clock-gating check)
     - 0
     - +0.8 (ECO; -13.5 routed)
     - 0
     - 0 (ECO's detailed route)
     - 21,995 (1,217 hold cells, SLVT 1.6%)
     - flow's extraction, both corners in one session; partition clock pins 206.3 to 215.8 ps at SS; hierarchy skew 83.2 ps at SS, 71.0 ps at FF; worst sink slew 54.3 ps
   * - make signoff of the final layouts: partition
     - lrb_channel
     - 6601004, clean clone, empty HOME
     - whole sign-off (SIGNOFF PASS, 29 pass, goal met); release run of the same layout SIGNOFF PASS, 29 pass
     - +13.7 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 46,650 (2,331 hold cells, SLVT 2.1%)
     - stage logs equal the 398fbe2 build's line for line; check-reset-x and scan shift 8 of 8 pass
   * - make signoff of the final layouts: top
     - lrb_top
     - 6601004 stages, e62d9d9 checks (clone moved before the third phase)
     - slew stage with nothing to move, hold stage (7 hold cells), fill, GDS, views, whole sign-off (SIGNOFF OPEN, 29 pass, ir open) and the checks of the third phase
     - +9.9 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0 (sign-off, 258 rules)
     - 22,002 (1,225 hold cells, SLVT 1.6%)
     - IR 2.07%/2.21% by sign-off, 0.96%/0.94% spread; clock-pin slew 51.7 ps at TT; flat func SS setup +6.4, func FF hold +8.0 on joined parasitics; skew through the hierarchy 73.1 ps at SS
   * - uninterrupted make signoff of commit c3708e3: partition
     - lrb_channel
     - c3708e3, clean clone, empty HOME, nothing changed during the run
     - whole sign-off (SIGNOFF PASS, 29 pass, goal met); release run of this layout SIGNOFF PASS, 29 pass
     - +13.7 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 46,650 (2,331 hold cells, SLVT 2.1%)
     - stage reports equal the previous run's line for line, netlist and DEF byte for byte; check-reset-x and scan shift 8 of 8 pass
   * - uninterrupted make signoff of commit c3708e3: top
     - lrb_top
     - c3708e3, clean clone, empty HOME, nothing changed during the run
     - whole build from synthesis (ECO routed on the second try after DRT-1231, slew stage with nothing to move, hold stage with 7 hold cells), GDS, views, whole sign-off (SIGNOFF OPEN, 29 pass, ir open), the checks of the third phase and the hand-off set; MAKE SIGNOFF PASS in 6 h 22 min; release run of this layout after the run SIGNOFF FAIL, 29 pass, failed: ir (the open tool row)
     - +9.9 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0 (sign-off, 258 rules)
     - 22,002 (1,225 hold cells, SLVT 1.6%)
     - every figure equals the previous run's; netlist and DEF byte for byte the same; IR 2.07%/2.21% by sign-off, 0.96%/0.94% spread; flat func SS setup +6.4, func FF hold +8.0; skew through the hierarchy 73.1 ps at SS
   * - make signoff of the last commit in the run's tree
     - both
     - f2899a2 (documents and runs/ changed since c3708e3), same clone, empty HOME
     - no stage made again (inputs unchanged by content); both sign-off runs (lrb_channel SIGNOFF PASS, 29 pass; lrb_top SIGNOFF OPEN, 29 pass, ir open), every project check and the hand-off set made again; MAKE SIGNOFF PASS in 1 h 25 min
     - +13.7 / +9.9 (sign-off)
     - 0
     - +7.0 / +1.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 46,650 / 22,002
     - every figure equals the uninterrupted run's; IR 2.073%/2.214% by sign-off, 0.96%/0.94% spread; HANDOFF PASS, 34 files
   * - make signoff of the mended RTL: partition route and ECO (stopped)
     - lrb_channel
     - 5f3a469, then 8c0a060 (bench and documents), clean clone, empty HOME, empty build folder
     - detailed route (64 passes, one M1 spacing violation left) and ECO with its whole reroute (the same violation); stopped in the finish
     - -40.0 (flow)
     - -52.3
     - +3.0 (flow)
     - 0
     - 1 (router)
     - 46,992 (2,335 hold cells, SLVT 2.1%)
     - a hold-cell-sized long-wire buffer drove 14.4 fF at 336 ps after the reroute; route stage -3.3 / +2.0
   * - make signoff of the mended RTL: repair stage after the ECO
     - lrb_channel
     - b150b72 (repair stage), same clone
     - repair stage after the ECO with the cell move (c9695cc): routed, 0 violations; the first run of the stage (b150b72, nets only) was stopped at pass 21 with the same violation
     - -32.6 (flow)
     - -32.6
     - +5.4 (flow)
     - 0
     - 0 (router)
     - 46,998 (2,340 hold cells, SLVT 2.1%)
     - three HB1xp67 hold cells in series as slew and long-wire buffers on the worst path; finish, views and sign-off not run
   * - make signoff of the mended RTL: repair stage without delay cells as buffers, partition sign-off
     - lrb_channel
     - 3fd98a0, same clone
     - repair stage again on the ECO's database (79 HB cells used as buffers made BUFx3; routed on the first try), finish, views, whole sign-off: SIGNOFF FAIL, 28 pass, failed: ir
     - +8.7 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 46,996 (2,259 hold cells, SLVT 2.1%)
     - VSS drop 0.524% against 0.4% in the row under u_pc1's replay RAM, whose top rail had no via stack across the RAM's width; the top's tree stage stopped in its clock balance loop
   * - partition on the new grid (rows without a via stack blocked)
     - lrb_channel
     - ced5497 and d51b1e9 (grid), 53cdc8a (incremental ECO route), second clone, empty HOME, synthesis copied
     - placement, tree, global and detailed route (0 violations after 6 passes), ECO routed incrementally on the first try, repair stage (64 HB buffers made BUFx3) routed on the first try; finish, views and sign-off not run
     - +33.6 repair stage (-69.2 ECO, +23.1 route; flow)
     - 0 (repair stage)
     - +6.2 repair stage (flow)
     - 0
     - 0 (router)
     - 46,650 (1,995 hold cells, SLVT 2.2%)
     - 11 row stretches (32.2 um2) blocked; ECO's worst path not yet read
   * - partition finish, views and sign-off (make signoff of 9bf95e4, second clone)
     - lrb_channel
     - 9bf95e4 (stages up to date by digest from the row above), empty HOME
     - views; whole run in phase 2: SIGNOFF FAIL on record alone (figures of release 1.0), lock not applicable; whole run with --record, locked limits beside the clone: SIGNOFF PASS, 28 passed
     - +34.1 (sign-off)
     - 0
     - +6.5 (sign-off, FF)
     - 0
     - 0
     - 46,650 (53.7% utilization)
     - IR 0.378%; port skew 27.6 ps; mutants 96.7%
   * - top on the signed-off partition (same make signoff of 9bf95e4)
     - lrb_top
     - 9bf95e4, second clone, empty HOME
     - placement, tree, global route and repairs (no overflow); detailed route 9563 to 58 violations in passes 0 to 5 (16:15 to 18:34), pass 6 stalled on one core and stopped at 19:21; ECO, slew and hold stages, finish, views and sign-off not reached
     - +30.6 (flow, global route)
     - 0
     - +10.1 (flow, global route, FF)
     - 0
     - 58 (router, pass 5)
     - 21,560 (729 hold cells, SLVT 1.9%)
     - violations at the error-log RAM's pin corner over partition 1; partition clock pins 22.2 ps apart, hierarchy skew 93.0 ps at SS (global route)
   * - top with soft keep-outs below and in front of its RAMs, to global route
     - lrb_top
     - 9bf95e4 with the keep-outs of the top floorplan (landed with this record), same clone and partition views
     - placement, tree, global route and repairs (no overflow); detailed route 0 violations after 7 passes (20:10 to 22:32); ECO, slew and hold stages, finish, views and sign-off not run
     - +33.1 (flow, detailed route; +14.4 at global route)
     - 0
     - -12.8 (flow, detailed route, FF, before the hold stages)
     - 0
     - 0 (router)
     - 21,986 (1,107 hold cells, SLVT 1.8%)
     - trunk root net stays in the corridor; partition clock pins 15.1 ps apart at global route and 24.1 ps after detailed route, hierarchy skew 94.9 ps at SS by the flow
   * - top ECO, slew and hold stages, finish, views and sign-off (make signoff of ef785ea, second clone)
     - lrb_top
     - ef785ea (stages through detailed route up to date by digest from the row above), empty HOME
     - ECO with clock balance (partition clock pins 24.1 to 11.4 ps apart), routed on the first try; slew stage nothing to move; hold stage 1 cell; finish, views; whole run with --record: SIGNOFF OPEN, 28 passed, open: ir (tool limit); project checks pass; release run not made
     - +17.2 (sign-off; +13.9 flow)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 22,247 (1,367 hold cells, SLVT 1.4%)
     - hierarchy skew 70.6 ps at SS (check-clock-hierarchy); flat func SS setup +10.7, FF hold +6.8 ps; IR 2.07/2.21% (open), 0.95/0.93% spread; port skew clk 7.1, ring_clk 45.6 ps
   * - make signoff of c143585 from an empty build folder, new machine
     - lrb_channel
     - c143585 (make_signoff.sh of 334648f for the make signoff), empty HOME, empty build folder
     - synthesis to views (14:49 to 16:51); ECO route and repair-stage route 0 violations on the first try, no cell moved; whole sign-off run in phase 2: SIGNOFF PASS, 29 passed, lock and record compared
     - +34.1 (sign-off; +33.6 flow)
     - 0
     - +6.5 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 46,650 (1,995 hold cells, SLVT 2.2%)
     - every stage figure equal to the layout of clean_rebuild_5.rst; repair stage of 334648f writes a byte-identical database
   * - top of the same make signoff
     - lrb_top
     - same clone and make signoff
     - synthesis, placement, tree, global route and its repairs (16:54 to 17:22); detailed route 17:23 to 18:26, 0 violations after 7 passes; ECO stage 18:27 to 19:13 (partition clock pins 11.4 ps apart, routed on the first try, setup +10.3, hold +3.2 by the flow); slew stage nothing to move (clock pins 45.7 ps at TT); hold stage 1 cell; finish and views; phase 3 checks read so far pass, top sign-off run not ended when recorded
     - +13.9 (flow, hold stage; +33.1 detailed route)
     - 0
     - +6.2 (flow, FF, hold stage; -12.8 after detailed route)
     - 0
     - n/a
     - 22,247 (1,367 hold cells, SLVT 1.4%)
     - same figures as the earlier top at every stage; partition clock pins 15.1 ps apart at SS at global route
   * - the same make signoff taken up: phases 2 and 3 uninterrupted
     - both
     - 9469772 (verdict read from each run's report), same clone and build folder, empty HOME
     - every stage up to date (the partition's repair stage ran once more under 334648f's script, byte-identical database); partition run SIGNOFF PASS, 29 passed, record 18 of 18; top run SIGNOFF OPEN, 29 passed, open: ir (tool limit); every project check and bad case as it must be; MAKE SIGNOFF OPEN: signoff:lrb_top(open) (22:05 to 23:42)
     - +34.1 / +17.2 (sign-off, SS)
     - 0
     - +6.5 / +4.2 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 46,650 / 22,247
     - top IR 2.07/2.21% (open), 0.95/0.93% spread; partition IR 0.378%; top clock skew 63.8 ps
   * - top trial to global route on the partition views of 3fd98a0
     - lrb_top
     - 5110cda flow, first clone, views given on make's command line
     - placement, tree (balance and channel branch mended), global route and its repairs; a trial only
     - +30.5 (flow)
     - 0
     - -10.3 (flow, FF)
     - 0
     - n/a
     - 23,319 (2,484 hold cells, SLVT 1.7%)
     - partition clock pins 12.2 ps apart at SS; hold left at u_channel0/ctl_pc0_cpl_ready

(*) These runs used netlists synthesized from the working tree at 04:51 and
04:52 of the day, before the read path of commit 0dac85a and the replay fix of
bea9502 were committed, so they are not reproducible from a commit. The rows
without a mark rebuild from their commit.

Records:

* `Synthesis settings <synthesis_settings.rst>`_
* `IN_FLIGHT sizing <in_flight_sizing.rst>`_
* `Partition outline <partition_outline.rst>`_
* `First route of the partition <partition_route_1.rst>`_
* `Top placement <top_placement.rst>`_
* `Second route of the partition <partition_route_2.rst>`_
* `First clock tree of the top <top_tree_1.rst>`_
* `Static IR drop of the partition <partition_ir_1.rst>`_
* `Third to fifth routes of the partition <partition_route_3.rst>`_
* `Second route of the top <top_route_2.rst>`_
* `Static IR drop of the top <top_ir_1.rst>`_
* `Sixth route of the partition <partition_route_4.rst>`_
* `Third route of the top <top_route_3.rst>`_
* `Fourth route of the top <top_route_4.rst>`_
* `Clock balance on the routed top <top_route_5.rst>`_
* `Derated partition views and the top's ECO against them <top_route_6.rst>`_
* `Clock-pin slew and hold stages in the top's finish <top_route_7.rst>`_
* `Clean rebuild of commit d4631b4 by make signoff <clean_rebuild_1.rst>`_
* `Hold stage read as sign-off reads it: the clean rebuild with only the IR row open <clean_rebuild_2.rst>`_
* `Partition on the 54% outline <partition_outline_2.rst>`_
* `Partition size by function <partition_size.rst>`_
* `Top on the 150.93 um partition: a make signoff of commit 398fbe2 <top_route_8.rst>`_
* `Make signoff on the 150.93 um partition, and flat timing on joined parasitics <clean_rebuild_3.rst>`_
* `One uninterrupted make signoff of commit c3708e3 <clean_rebuild_4.rst>`_
* `Make signoff of the mended RTL <clean_rebuild_5.rst>`_
* `Make signoff of commit c143585 from an empty build folder <clean_rebuild_6.rst>`_
* Worst paths at placement: ``lrb_channel_place_paths.txt``, ``lrb_top_place_paths.txt``; routed worst paths of the final layouts: ``lrb_channel_route_paths.txt``, ``lrb_top_route_paths.txt``
