Sign-off status
---------------

The block is not signed off. Both levels were built from the mended RTL by
``make signoff`` of commit ef785ea, in one clone with an empty HOME whose
build folder carried the stages over several sessions, on the 150.93 um
partition (run record "Make signoff of the mended RTL"). The partition
``lrb_channel`` reads SIGNOFF PASS in its whole sign-off run, with 28 checks
passing and the lock compared, and in its release run. The top ``lrb_top``
reads SIGNOFF OPEN, with 28 checks passing and only its static IR drop open in
its whole run; its release run was not made on this layout and would read
SIGNOFF FAIL on the open IR row, since the release bars accept no open item.
The project's own checks pass on both layouts: flat timing and the clock
through the hierarchy, scan shift through every chain, the cell audit, the
floorplan check, the breakdown by function, the reset check and the checks of
this set.

These items are open:

* The top's static IR drop by sign-off is 2.07% on VDD and 2.21% on VSS
  against its 1.6% share, at the centres of partitions 2 and 3. The analysis
  puts each partition's power on one point of each of its M6 supply straps.
  With the same power spread over each partition in 8 x 8 tiles, the grid
  reads 0.95% (VDD) and 0.93% (VSS) (``check-ir-spread``). The item stands in
  ``signoff/pending`` as a limit of the tool.
* The top's timing margins are thin. Sign-off reads setup +17.2 ps at SS and
  hold +4.2 ps at FF, and flat timing through the hierarchy reads setup
  +10.7 ps at SS and hold +6.8 ps at FF in functional mode. The hold stage
  left the +4.2 ps path (``ctl_pc0_cpl_ready`` into ``u_channel0``) as it
  was, because no hold cell size kept its 20 ps setup target there.
* The top's hold stage chooses its cells on an extraction without via
  resistance. On the two earlier layouts probed, via resistance moved the port
  paths' hold by under 0.5 ps.
* A few mutants survive, each with no difference visible at a port, and the
  retry queue's full-queue hold is never exercised from the ports.
* The partition holds 46,650 standard cells against the plan's estimate of
  26,000 instances.
* The incremental detailed route of an ECO stage can stop with DRT-1231 on a
  pin that the stage did not touch, and the stage then routes the whole
  design again. The cause inside the router is not known.
