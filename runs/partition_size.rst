Partition size by function
==========================

The plan estimated about 26,000 instances per partition. Synthesis gives
40,936 cells, and the routed partition on the 150.93 um outline holds 46,650
standard cells besides 3,258 taps and end caps and its 14 RAMs. The table
below, written by ``make breakdown-lrb_channel`` from that routed database,
puts every instance in one row by what it does, so that the corrected figure
of about 48,000 rests on the function.

* Three quarters of the instances come from the RTL. The 6,782 scan flops hold
  two pseudo-channels' 256-bit paths: the write path's input and transmit
  registers, the read path's decode and completion registers, the slot
  table of 64 read slots and the release queue.
* The SEC-DED logic of eight encoders and eight decoders per partition (four
  each way per pseudo-channel) is about 7,000 cells, and the in-order
  release mux another 4,200. The slot table's own logic (allocation,
  attempt counts, poison and release state for 64 slots) is the largest
  single row at 6,537.
* The flow adds 8,158 cells: 2,646 port buffers, 2,331 hold cells (about two
  per RAM input), 1,915 buffers from timing-driven placement, 975 clock tree
  cells, 178 repair buffers and 113 tie cells.
* Tie cells were 840, one per tied pin. A tie now keeps up to eight
  neighbouring loads: 80 drive the ten register files' write masks (64 pins
  each), 8 the trackers' 28 unused data bits, and 25 the 144 constant event
  outputs that synthesis kept apart in the write and read paths.

Neither the function nor the flow was changed to reach a count. The plan's
figure of 26,000 stays missed and is listed as such in the README.

.. Written by scripts/partition_breakdown.py from the partition on the 150.93 um outline (make, commit 3c722dc).

.. list-table:: lrb_channel instances by function, the partition on the 150.93 um outline (make, commit 3c722dc)
   :header-rows: 1

   * - Row
     - Instances
     - Area (um2)
     - Share
   * - **From the RTL**
     - **38506**
     - **10877.01**
     - **77.1%**
   * - scan flops, u_pc\*.u_rd_path.u_completion
     - 1596
     - 605.01
     - 3.2%
   * - scan flops, u_pc\*.u_rd_path.u_slots
     - 1342
     - 508.73
     - 2.7%
   * - scan flops, u_pc\*.u_wr_path
     - 1320
     - 500.41
     - 2.6%
   * - scan flops, u_pc\*.u_rd_path.u_decode
     - 1140
     - 432.15
     - 2.3%
   * - scan flops, u_pc\*.u_rd_path
     - 858
     - 325.25
     - 1.7%
   * - scan flops, u_pc\*.u_event_port
     - 206
     - 78.09
     - 0.4%
   * - scan flops, u_pc\*.u_wr_path.u_window
     - 204
     - 77.33
     - 0.4%
   * - scan flops, u_pc\*.u_rd_path.u_retry
     - 82
     - 31.08
     - 0.2%
   * - scan flops, lrb_channel
     - 33
     - 12.51
     - 0.1%
   * - scan flops, u_pc\*
     - 1
     - 0.38
     - 0.0%
   * - SEC-DED encoders, u_pc\*.u_wr_path
     - 2756
     - 321.81
     - 5.5%
   * - SEC-DED syndrome, u_pc\*.u_rd_path.u_decode
     - 1301
     - 194.77
     - 2.6%
   * - SEC-DED correction mux, u_pc\*.u_rd_path.u_decode
     - 2949
     - 247.06
     - 5.9%
   * - release mux, u_pc\*.u_rd_path.u_completion
     - 4206
     - 311.06
     - 8.4%
   * - logic, u_pc\*.u_rd_path.u_slots
     - 6537
     - 583.54
     - 13.1%
   * - logic, u_pc\*.u_rd_path
     - 4678
     - 358.58
     - 9.4%
   * - logic, u_pc\*.u_wr_path
     - 4131
     - 283.33
     - 8.3%
   * - logic, u_pc\*.u_wr_path.u_window
     - 1156
     - 98.55
     - 2.3%
   * - logic, u_pc\*.u_event_port
     - 1103
     - 96.42
     - 2.2%
   * - logic, u_pc\*.u_rd_path.u_retry
     - 822
     - 59.89
     - 1.6%
   * - logic, u_pc\*.u_rd_path.u_decode
     - 581
     - 50.74
     - 1.2%
   * - logic, lrb_channel
     - 97
     - 5.58
     - 0.2%
   * - logic, u_pc\*.u_rd_path.u_completion
     - 44
     - 3.38
     - 0.1%
   * - logic to output ports
     - 1333
     - 58.35
     - 2.7%
   * - clock gates
     - 16
     - 4.43
     - 0.0%
   * - RAMs
     - 14
     - 5628.56
     - 0.0%
   * - **Inserted by the flow**
     - **8158**
     - **904.21**
     - **16.3%**
   * - port buffers, outputs
     - 1354
     - 138.19
     - 2.7%
   * - port buffers, inputs
     - 1292
     - 131.99
     - 2.6%
   * - clock tree buffers and inverters
     - 975
     - 186.39
     - 2.0%
   * - hold cells
     - 2331
     - 237.90
     - 4.7%
   * - placement rebuffering
     - 1915
     - 182.40
     - 3.8%
   * - slew, load and wire repair buffers
     - 178
     - 22.39
     - 0.4%
   * - tie cells
     - 113
     - 4.94
     - 0.2%
   * - **Physical only**
     - **3258**
     - **95.00**
     - **6.5%**
   * - end caps
     - 2398
     - 69.93
     - 4.8%
   * - taps
     - 860
     - 25.08
     - 1.7%
   * - Total
     - 49922
     - 11876.22
     - 100.0%

.. list-table:: Tie cell loads by master pin, the partition on the 150.93 um outline (make, commit 3c722dc)
   :header-rows: 1

   * - Tie
     - Load master
     - Pin
     - Ties
     - Loads
     - Load row
   * - TIEHIx1_ASAP7_75t_R
     - fakeregfile_64x64
     - ``wmask_in[*]``
     - 80
     - 640
     - RAMs
   * - TIELOx1_ASAP7_75t_R
     - BUFx4_ASAP7_75t_R
     - ``A``
     - 25
     - 144
     - logic, u_pc\*.u_event_port
   * - TIELOx1_ASAP7_75t_R
     - fakeregfile_64x64
     - ``wdata_in[*]``
     - 8
     - 56
     - RAMs
