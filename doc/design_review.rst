=============
Design review
=============

The plan was reviewed before design work began, against the requirements
alone, by reviewers who had no part in it. Each finding came with a failing
case, and the plan was changed as the fix column says. Rows R1 to R12 are the
plan's review, and rows A to D a second review of the plan. Row E was found
while the top level was designed. Rows G1 to G5 are a review of the outline
change that sized the partition from the routed area of the first full pass.

The state column names the run that shows each row's standing. Both levels
were built from the mended RTL by ``make signoff`` of commit ef785ea on the
150.93 um outline (run record "Make signoff of the mended RTL"). "Both whole
runs" are its two sign-off runs, the partition's (SIGNOFF PASS) and the top's
(SIGNOFF OPEN, with 28 checks passing and only its static IR drop open). The
project's own checks that a state names, ``make model`` aside, ran in the same
``make signoff``; the IR spread checks ran again after its top sign-off run,
whose power report they read.

.. list-table::
   :header-rows: 1
   :widths: 4 25 7 23 20 21

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - state
   * - R1
     - With writes 100 to 139 outstanding, a corrupted 100 draws NAK 99. A
       window compare over [O, O+U-1] ignores it, so only the timer recovers
       after the window fills, and letting it in wraps the thermometer to 64
       entries and retires unsent writes.
     - serious
     - Retire count d = (S - O + 1) mod 256, d = 0 legal, only d > U out of
       window. A repeated NAK restarts the replay (specification, section
       Replay).
     - ``make model`` (link model, write runs). Bench run test=ack_nak (NAK of
       the first codeword after an ACK, NAK after idle, repeated ACK on an idle
       link, ACK 255 then 0). Bench run test=model (repeated NAK during a
       replay).
     - passes: ``make model`` (every run and cover point), test=ack_nak and
       test=model in both whole runs.
   * - R2
     - A slot's queued retry and a later head timeout both fail, so the count
       reaches four after two real failures. The poison decision then lands on
       the slot after a clean return has freed it and read R+64 has reused it.
     - serious
     - One attempt outstanding per slot, an issue notice from the top, a head
       timer that runs only in wait, and sequence-number checks on returns,
       notices and decisions, dropped and logged on mismatch.
     - ``make model`` (link model, run link_reads). Bench run test=error_burst
       (many failures at once, timeouts racing late returns, repeated failures
       up to poison). The retry queue itself never fills from the ports (row
       E), so no run holds it full.
     - passes: ``make model`` and test=error_burst in both whole runs.
   * - R3
     - The release either reads the return buffer every other cycle (half
       rate), or reads ahead and, when ``cpl_ready`` drops, a retry read of the
       tracker hands another slot's tag to the head's data.
     - serious
     - A completion queue with launch limited by queued plus in-flight
       completions, and tracker reads captured by their own user. Row D
       enlarges the queue to three.
     - Bench run test=backpressure (random ``cpl_ready`` with read failures,
       every tag and word checked). Bench run test=workload.
     - passes: test=backpressure and test=workload (2.1718 Tb/s read) in both
       whole runs.
   * - R4
     - About 190 mW in 572 x 190 um puts the top's drop at 1.4 to 1.9% against
       a 1.5% share, and the partition's M6 supply pins meet the top's
       horizontal M8 mesh only by chance.
     - serious
     - Split 0.4% partition and 1.6% top. Bump sites at 45 um or less per rail.
       M7 straps at the top cross each partition's M6 pins.
     - signoff ir at both levels, with ``check-ir-spread`` standing in at the
       top. signoff grid at the top. ``check-bump-sources`` (the top's feed
       points are the bump sites of the integration notes).
     - open: signoff ir of the top reads 2.07% (VDD) and 2.21% (VSS), a tool
       row in signoff/pending. ``check-ir-spread`` passes at 0.95% (VDD) and
       0.93% (VSS).
       The partition's ir (0.378%), the top's grid and ``check-bump-sources``
       pass.
   * - R5
     - RAM hold at FF falls 18 to 35 ps short on about 1,400 inputs per
       partition. Clocking the RAMs early to cover it costs 31 to 60 ps at SS,
       leaving 40 to 69 ps of skew for all flops.
     - serious
     - RAM clocks balanced with the flops, and hold met by hold cells (1,400 to
       2,800 per partition) in the instance and area budgets. Hold cells stay
       on the cell list.
     - ``check-clock-hierarchy`` (insertion and skew to every sink, RAMs
       included). Hold at FF in signoff slack. ``audit-routed`` (cell list).
       Hold-cell counts of the partition routes in the runs table.
     - passes: ``check-clock-hierarchy`` (70.6 ps of skew at SS), hold at FF
       +6.5 ps (partition) and +4.2 ps (top), ``audit-routed`` 0 off-list. The
       partition routes used 2,279 to 3,058 hold cells, over the 2,800 budget
       on the second and fifth routes, and 1,995 in the final partition.
   * - R6
     - An outline sized to 54% at synthesis (132 um square) routes at 56 to 60%
       once scan, tree, hold and repair cells are added.
     - minor
     - Outline sized for the routed area. The first cut of 139 um square
       placed at 60%, so the outline was sized again from that placement to
       153.36 um square, which routed at 52.3%, and then from that routed area
       to 150.93 um square (22,780 um2).
     - ``check-floorplan-routed`` (utilization of the routed partition, held
       to 53.0 to 55.0%).
     - passes: 53.7% on the partition routed on the 150.93 um outline.
   * - R7
     - About 1,330 pins on a 132 um edge against about 1,280 free M5 slots at
       two-track spacing.
     - minor
     - Pins on M3 and M5 on the top and bottom edges, mirrored at the top.
     - ``check-floorplan-lrb_channel`` and ``check-floorplan-routed`` (pin
       sides and layers). ``make ci`` (placement of the partition and early
       sign-off).
     - passes: ``check-floorplan-routed`` at both levels.
   * - R8
     - Partition and top halves of 471.5 ps each fill the whole period and
       leave nothing for uncertainty, OCV and skew in flat timing.
     - minor
     - 400 ps each side, leaving 143 ps.
     - ``check-flat-timing`` (flat timing through the hierarchy).
     - passes: ``check-flat-timing`` on joined parasitics, in func and shift
       at SS and FF (func SS setup +10.7 ps, func FF hold +6.8 ps).
   * - R9
     - The full-rate bounds left out the write pass and the read loop. With
       p = 2 a 62-cycle round trip gives 2.10 Tb/s, and a read slot is held for
       the round trip plus several edges.
     - minor
     - Writes RTT <= ``IN_FLIGHT`` - 2 - p with p = 1. Reads RTT_r <=
       ``IN_FLIGHT`` - 6, which sets the floor of ``IN_FLIGHT`` (specification,
       section Sizes and margins).
     - Bench run test=workload at a round trip of 57 cycles. Bench run
       test=backpressure, whose second phase runs at a round trip of 90 cycles
       and shows reduced rate and no loss.
     - passes: test=workload and test=backpressure in both whole runs.
   * - R10
     - 2048 bits at 943 ps is 2.1718 Tb/s. A window that counts the fill needs
       over 56,000 cycles to print 2.17, and a clock rounded to 944 ps never
       does.
     - minor
     - Beats counted over the steady window at exactly the bench period (471
       and 472 ps halves), with the cycle count printed.
     - Bench run test=workload.
     - passes: test=workload in both whole runs (2.1718 Tb/s each way).
   * - R11
     - Two pseudo-channels share one event port and four partitions one RAM
       write, so simultaneous events are lost while the drop count, kept only
       for a full log, misses them.
     - minor
     - Event holding registers per type, a FIFO per source merged round robin,
       and every lost event counted.
     - Bench run test=error_burst reading the log and lost count over the ring.
     - passes: test=error_burst in both whole runs.
   * - R12
     - A register behind a clock gate gets no edge during reset, since valid is
       low, so control outputs such as ``cpl_poison`` stay unknown.
     - minor
     - Gate enable is valid or reset.
     - ``check-reset-x`` (four-state reset simulation, Icarus), which
       ``check-reset-x-bad`` shows failing on a lost reset. Lost-reset mutants
       in signoff mutants.
     - passes: ``check-reset-x`` and ``check-reset-x-bad``, and signoff mutants
       at both levels. Two reset-value mutants of the partition that reach no
       port survive, listed as open.
   * - A
     - Write W to address A is replayed after a NAK. The controller's later
       read of A reaches memory before the replayed W and returns stale data.
     - serious
     - The block does not order one address. ``ctl_pcP_wr_retired`` reports
       retired writes, and the controller holds a read of A until earlier
       writes to A retire, and a write to A until earlier reads of A complete.
     - Bench runs test=ack_nak and test=error_burst, whose controller model
       obeys the rule and whose memory check depends on it.
     - passes: test=ack_nak and test=error_burst in both whole runs.
   * - B
     - A core reset restarts the sequence numbers at 0, while the far end still
       expects the old next number and answers old reads. The new writes are
       discarded and stale returns are taken.
     - serious
     - Link restart on ``phy_pcP_restart``, high in reset, which clears the far
       end. ``rst_n`` lasts at least 128 cycles to cover the round trip.
     - Bench runs test=reset_core and test=reset_both (core reset alone and
       with the ring reset, in mid-traffic, at the minimum length).
     - passes: test=reset_core and test=reset_both in both whole runs.
   * - C
     - Identical ring nodes with no node number cannot tell which frames are
       theirs, so every node would act on every frame.
     - serious
     - Hop-count addressing. Each node decrements byte 0 and acts on a frame
       that arrives with hop count 0.
     - Bench run test=registers with the bench's own nodes before and after the
       block, three in all (enumeration, access to each node).
     - passes: test=registers in both whole runs.
   * - D
     - With two completion entries the launch check still counts the
       completion register and the read in flight, so the release skips every
       third cycle and reads reach two thirds of full rate.
     - serious
     - Three-entry completion queue.
     - Bench runs test=workload (read throughput) and test=backpressure.
     - passes: test=workload (2.1718 Tb/s read) and test=backpressure in both
       whole runs.
   * - E
     - The retry queue pushes and pops one request a cycle and the retry lane
       has no ready, so it never holds more than two requests, and 126 of its
       128 entries are never used.
     - minor
     - None. The requirements fix the 128x64 queue. Its ready rule (at most
       120 queued) is kept as the overflow guarantee and cannot be reached
       from the ports.
     - Bench run test=error_burst (retry requests from every pseudo-channel at
       once, nothing lost).
     - closed without a fix: test=error_burst passes in both whole runs. The
       full-queue hold is never exercised from the ports, listed as open.

Review of the changed plan
==========================

The changed plan, with the fixes of rows A to E, was reviewed in the same way
against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 25 7 23 20 21

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - state
   * - F1
     - The ring reset ends in the middle of back-to-back frames. The node
       starts counting at a byte inside a frame, and since its output was low
       during the reset, every node downstream is misaligned too.
     - serious
     - Frames are separated by at least one idle cycle (one frame every 13
       cycles at most). After a ring reset the node neither parses nor
       forwards until it has seen an idle cycle, so the fragment is dropped.
     - Bench run test=reset_ring (two ring resets at random points of
       back-to-back register reads in traffic, with the ring monitor checking
       every frame that the node forwards once an idle cycle has passed).
     - open: test=reset_ring passes in both whole runs, but its release falls
       inside a frame only where a random reset lands. No run releases the ring
       reset at each byte of a frame.
   * - F2
     - A log read held up by event writes completes after a short ring reset
       and acknowledges the next request, which then collects the old read's
       result.
     - serious
     - The core abandons any access whose synchronized request fell while it
       ran, without an acknowledge, and only then takes a new request.
     - Bench run test=reset_ring. A LOG_ENTRY read is held off by a flood of
       log events and cut by an 8-cycle ring reset, then a CONTROL read, a
       CONTROL write or a collect goes in the first frame the ring allows, at
       three flood timings.
     - passes: test=reset_ring in both whole runs.
   * - F3
     - A core reset clears the read-result register while the ring side is
       capturing it, so the holding register can take a mix of old data and
       zeros.
     - serious
     - The result data register has no reset, and the ring side keeps a
       result only if the core-ready level is still high two edges after the
       capture.
     - Bench run test=reset_both (core reset at six points across a CONTROL
       read).
     - passes: test=reset_both in both whole runs.
   * - F4
     - A write or read frame gets bit 7 and the core reset then drops the
       access, so the master believes a write was made.
     - serious
     - Bit 7 is specified as "the node took the frame". The window in which an
       access can be taken and lost is stated, a lost read collects as an
       error result and a lost write is not applied.
     - Bench runs test=reset_core, test=reset_both and test=random, which
       between them start a core reset at each of the 48 clk cycles after a
       CONTROL write. test=reset_both also cuts CONTROL reads, and
       test=reset_core sends a ring write during a core reset.
     - passes: test=reset_core, test=reset_both and test=random in both whole
       runs.
   * - F5
     - Frames sent back to back to one node find it busy, since an access
       takes about nine ring cycles after its last byte.
     - minor
     - At least 16 ring cycles from byte 11 of an access frame to byte 1 of
       the next to the same node, and a refused frame gets bit 6.
     - Bench run test=registers (accesses sent as soon as the previous reply
       returns, refused frames retried, and streamed reads).
     - passes: test=registers in both whole runs.
   * - F6
     - The read bound rests on a ready rule and a slot-free edge that the plan
       did not state, so the bound could not be checked.
     - serious
     - The read ready reserves a slot like the write ready, and the slot-free
       edge follows the read RTL. The bound is derived from both in the
       specification, section Sizes and margins.
     - Bench run test=workload at a round trip of 57 cycles, within the read
       bound of 58.
     - passes: test=workload in both whole runs (2.1718 Tb/s read).
   * - F7
     - The write ready's credit clause did not exclude a replay that is about
       to start, so a write could be promised an entry during a replay.
     - minor
     - The clause includes "no replay starting or running".
     - Bench run test=model (a write held valid while the first write is
       corrupted, so that a replay starts with a write waiting). Bench run
       test=ack_nak (NAKs of the oldest entry in a full-rate stream).
     - passes: test=model and test=ack_nak in both whole runs.
   * - F8
     - The log invariant (entries plus lost equal events since the clear)
       fails for events raised just before a clear that land after it.
     - minor
     - An event belongs to the side of the clear on which it is written or
       counted, and the invariant is stated that way.
     - Bench run test=registers (LOG_CLEAR during an event flood, entries after
       the clear checked).
     - passes: test=registers in both whole runs.
   * - F9
     - The 128-cycle minimum reset holds only for a link whose delays and
       far-end reaction are bounded, which the plan did not say.
     - minor
     - The minimum holds for down delay, far-end reaction and up delay adding
       up to 120 cycles. A longer link needs that sum plus 8.
     - Bench run test=reset_core at the minimum length (128 cycles) and the
       bench's link delay.
     - passes: test=reset_core in both whole runs.
   * - F10
     - After both resets the core-ready level can reach the ring side four
       ring cycles after the later release, not three.
     - minor
     - Four is stated.
     - Bench run test=reset_both (both resets, access right after the release).
     - passes: test=reset_both in both whole runs.
   * - F11
     - A single column of four return-buffer RAMs with halos fills the height
       between the top and bottom bands and leaves no room for routing above
       or below it.
     - minor
     - Each half's four return-buffer RAMs are placed two by two near the
       centre, with a 16.2 um channel for the inner pair's pins.
     - ``check-floorplan-lrb_channel`` and ``check-floorplan-routed`` (macro
       placement and keep-outs).
     - passes: ``check-floorplan-routed`` on the partition.
   * - F12
     - The partition's ``rst_n`` fans out to about 6,500 flops straight from
       the port, with no budget, and misses timing after placement.
     - minor
     - The partition registers ``rst_n`` once at its boundary, timed like the
       ``rty_`` paths. Reset edges are recounted in the specification.
     - signoff timing of the partition (``rst_n`` budgeted with the ``rty_``
       ports). ``check-reset-x``.
     - passes: the partition's whole run (SIGNOFF PASS, setup +34.1 ps, hold
       +6.5 ps) and ``check-reset-x``.
   * - G1
     - On the 150.93 um outline the tracker's top edge is 8.45 um from the
       partition's top edge, inside the 8.64 um band the specification gave.
     - minor
     - The band is the floorplan script's 8 um, which rounds to 8.64 um at the
       bottom on the 2.16 um macro grid and leaves 8.45 um above the trackers.
       The specification states both.
     - ``check-floorplan-lrb_channel`` and ``check-floorplan-routed`` (macro
       bands, at least 8 um).
     - passes on the partition placed and routed on the 150.93 um outline.
   * - G2
     - The top's two RAMs cover about 21 um in from partition 1's right corner
       and partition 2's left corner, so the controller pins there cannot
       reach the partition pins in a straight line on M3 and M4.
     - minor
     - None in the floorplan. Those nets route over the RAMs on M5 to M7, and
       the specification says so.
     - The top's detailed route (0 violations). signoff routing and signoff
       timing of the top.
     - passes: the top's detailed route has 0 violations, and signoff
       routing and signoff timing of the top pass (setup +17.2 ps at SS, hold
       +4.2 ps at FF).
   * - G3
     - The ``rty_``, ``log_`` and ``cfg_`` budget leaves 143 ps, so 30 ps of
       uncertainty, 30 ps of OCV on the unshared clock and a capture clock
       100 ps early would miss by 17 ps.
     - minor
     - None in the budget. The skew between a partition's port registers and
       the top's registers that capture them is far below the 100 ps allowed
       through the hierarchy, and these paths are timed flat with the real
       clocks.
     - ``check-flat-timing`` (the ``rty_``, ``log_`` and ``cfg_`` paths timed
       flat).
     - passes: ``check-flat-timing`` on joined parasitics. At SS the
       ``rty_`` paths read setup +234.7 ps, the ``log_`` paths +343.3 ps and
       the ``cfg_`` paths +81.4 ps; at FF their hold is +27.1, +49.5 and
       +96.5 ps.
   * - G4
     - The outline table paired a 49.9% placed figure from an earlier
       placement with the first full pass's 52.3% routed, which implies
       2.5 points of growth where the text derives 2.2.
     - minor
     - The first full pass placed at 50.2% (11,465 um2), which the table now
       gives.
     - ``check-floorplan-routed`` (routed utilization 53.0 to 55.0%), which
       ``check-floorplan-large`` shows failing on the 153.36 um outline.
     - passes: placed at 51.6% (53.8% expected), routed at 53.7%.
   * - G5
     - The specification reserved room for about five hold cells per RAM
       input, 6,900 cells in all, which alone would move the routed
       utilization by 2.3 points.
     - minor
     - Routes of the current RTL used 2,279 to 3,058 hold cells (2,331 on the
       150.93 um outline), about two per RAM input, and the specification says
       so.
     - ``breakdown-lrb_channel`` (instances by function) and
       ``check-floorplan-routed`` on the routed partition.
     - passes: 1,995 hold cells, 53.7% routed.
