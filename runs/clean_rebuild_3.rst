Make signoff on the 150.93 um partition, and flat timing on joined parasitics
==============================================================================

Flat timing through the hierarchy read a hold miss that was the check's own
---------------------------------------------------------------------------

The top was finished on the 150.93 um partition in the clone of the make
signoff of commit 398fbe2 (`Top on the 150.93 um partition: a make signoff
of commit 398fbe2 <top_route_8.rst>`_), with the slew stage of commit
6601004, which leaves the routed database as it is when no net changes.
Its sign-off run read SIGNOFF OPEN with 29 checks passing and only the IR
row open (setup +9.9 ps at SS, hold +1.8 ps at FF). ``check-flat-timing``
on that layout then failed in func at FF:

.. code-block:: text

   FLAT func fast MISS: hold slack -6.4 ps through phy_*
   phy_pc6_ack_seq[7] to u_channel3/u_pc0.u_wr_path/ack_seq[7]

The path showed the top's port buffer ``input4307`` driving 0.4 fF, and
the partition's input buffer ``input655`` 17.2 ps after it. In the
partition's own parasitics the port net of ``phy_pc0_ack_seq[7]`` is
17.6 fF of wire (it runs from the pin on the bottom edge to an input buffer
placed far inside), and in the partition's own session that buffer's output
comes 51.8 ps after the port. The check read the top's parasitics and each
partition's side by side (``read_spef`` and ``read_spef -path``); OpenSTA
keeps a net's network by its driver, so the part of every crossing net on
the far side of the partition pin, wire and loads, was never counted. The
annotation report listed those 10,592 loads as partly annotated, and the
check had left them out as "joined at the pin". So every flat-timing figure
before this one lacked the partition side of the nets into partitions and
the top side of the nets out of them.

Fix: ``scripts/flat_spef.py`` writes one SPEF of the flat design, in which
each net that crosses a partition pin is one network (the partition's part
joins the top's at the pin, with its loads, drivers and coupling
capacitances), and every other partition net stands under its instance's
path. ``check-flat-timing`` and ``check-clock-hierarchy`` read that file,
and every load missing from its driver's network is now a miss on either
side of a pin. ``check-flat-timing-bad`` shows the check failing on the
port nets left apart as before (``--leave-apart``: 10,592 loads without
parasitics) as well as on a missing file and on the tightened SDC.

On the same layout, with the joined file (0 unannotated drivers, 0 loads
missing):

.. code-block:: text

   FLAT func slow   setup_wns 6.4   hold_wns 25.8
   FLAT func fast   setup_wns 224.2 hold_wns 8.0
   FLAT shift slow  setup_wns 4470.7 hold_wns 25.8
   FLAT shift fast  setup_wns 4666.5 hold_wns 8.0
   CLOCK func slow  clk sinks 29221 insertion 381.1 to 454.2 skew 73.1
   CLOCK func fast  clk sinks 29221 insertion 242.5 to 318.9 skew 76.4
   CLOCK func typical clk sinks 29221 insertion 301.9 to 362.0 skew 60.1

The make signoff of the final commit follows below.
