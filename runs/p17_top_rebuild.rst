=================================================================
P17: the top rebuilt on the present views, and where its tree slips
=================================================================

Run P17 rebuilds the top from its floorplan on the partitions' views as
``flow/views.tcl`` now writes them (commit ``29b28fd``, the views of
doc/integration.rst, Writing the views), with the two-round ECO of commit
``0b1a914``. The top of P16 had been built on the views of release 1.0.

Partitions and views
--------------------

The partitions' SDCs changed in their views mode only, so every partition
stage reran (``make NUM_THREADS=8 final-front_end``, then ``final-bank_slice``,
83 and 22 minutes). Both gave final databases identical in content to those
of run P13 (``6_final.odb`` content stamps ``8bd8fdb8`` for ``front_end`` and
``1bc0ce5f`` for ``bank_slice``, before and after), so the partitions'
sign-off of P13 stands for them unchanged. Their views were written from
those databases with the Makefile's view command, one session a corner, and
equal byte for byte the views that the flat-compare figures of P16 were
taken on. The top's make was run with ``-o`` on the partition views and GDS
while the partitions reran, so that it did not wait for them.

The top
-------

Placement and the clock tree ran in 6 and 7 minutes. The tree stage's own
report (placement estimate) gave setup +19.6 ps at SS and hold +4.2 ps at
FF. The route stage then failed in the incremental global route after its
repair, 2 h 33 min after the tree::

   [INFO RSZ-0046] Found 871 endpoints with hold violations.
   ... -105.353 | -38652.660 | u_mem_slice.g_request[2].entry_above[104]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 916 hold buffers.
   [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 11%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first global route had converged to no overflow after 33 extra rounds.
After 916 hold buffers, eight tiles of the north strip above ``u_front_end``
(x 77 to 104 um, y 209.8 to 215.5 um) kept one track of overflow each, on
the ``mem_req`` output nets and ``u_mem_slice``'s nets. The hold misses
that the buffers answer did not exist after the tree: they are a clock
skew that appears only once the clock nets are routed.

Cause: the trunk's hops across the banks
----------------------------------------

``make clock-estimate-lab_top`` (new, scripts/clock_estimate.tcl and
scripts/clock_estimate.py; a measurement with no verdict) times the tree
stage's database at SS twice: under the placement estimate that the tree
is balanced on, and after a global route of the whole design. On P17's
``4_1_cts.odb``:

.. list-table:: arrival at SS, placement estimate and global route (ps)
   :header-rows: 1

   * - pin
     - placement
     - global route
     - difference
   * - ``trunk_core_clk_12`` (208.6, 4.6), south strip east of the port
     - 70.9
     - 70.8
     - -0.1
   * - ``trunk_core_clk_2`` (143.7, 4.3), south strip west of the port
     - 70.2
     - 87.9
     - +17.6
   * - ``trunk_core_clk_18`` (175.3, 108.3), spine, 104 um above the port
     - 85.6
     - 139.9
     - +54.4
   * - ``trunk_core_clk_33`` (175.3, 213.0), north strip
     - 160.5
     - 290.6
     - +130.1
   * - ``trunk_core_clk_32`` (375.4, 4.3), end of the east column
     - 441.1
     - 532.3
     - +91.2
   * - ``u_front_end/core_clk``
     - 368.0
     - 402.5
     - +34.5
   * - ``u_bank0/core_clk`` to ``u_bank3/core_clk``
     - 469.7 to 476.0
     - 551.4 to 565.6
     - +81.8 to +89.5
   * - ``u_rx_phy/word_clk``, ``u_tx_phy/word_clk``
     - 405.4, 338.4
     - 411.4, 344.6
     - +5.9, +6.2
   * - ``u_mem_slice`` registers (695)
     - 697.2 (mean)
     - 820.7
     - +41.9 to +171.9
   * - ``u_rx_fifo`` registers (4,168)
     - 413.7
     - 423.9
     - +5.0 to +41.9

The rx_clk and tx_clk trunks, which climb their columns beside the PHYs,
add 2 to 6 ps on the global route. The core_clk trunk climbs from the south
strip to the spine and on to the north strip at the port's x (175.3 um),
straight across ``u_bank2`` (y 7.6 to 98.3 um) and ``u_bank0`` (y 118.8 to
209.5 um). No trunk buffer can stand there, so each is one unbuffered hop
of about 104 um over a partition, where the top has only M7, and M7 is
more than half power straps. Those two hops take 54.4 and 76 ps more on the
global route than on the estimate; everything above them, the spine, the
north strip, the reorder column and the banks' clock pins, inherits it,
while the front_end column and the south strip west of the port take only
the 17.6 to 34.5 ps of the port node's shared net. The tree's balance at
placement is thus 35 to 172 ps off once routed: setup and hold both break
on every path between the two halves of the trunk, and the hold repair on
the global route's parasitics crowds the north strip until it overflows.

This is the same slip that P12 to P16 showed as port-register skew, hold
misses at ``u_mem_slice`` and the clock report's partitions 74.5 to 137.2
ps late.

Fix
---

The fix moves the core_clk trunk's climbs into the plain
channel between the bank columns (x = 240.2 um, between ``u_bank2`` and
``u_bank3`` and between ``u_bank0`` and ``u_bank1``): the spine and the
north strip are now reached through a channel that the top routes on every
layer. The change is in ``flow/clock_trunk.tcl`` (the ``channel`` line) and
the branches of ``flow/levels/lab_top.tcl``. It reruns the top from
synthesis (run P18, runs/p18_channel_trunk.rst).

The fix was measured before the rerun: the tree stage (``flow/cts.tcl``,
4 threads, in a scratch folder) on P17's placed top with the new branches,
then the same clock estimate on its database:

.. list-table:: arrival at SS with the trunk in the channel (ps)
   :header-rows: 1

   * - pin
     - placement
     - global route
     - difference
   * - ``trunk_core_clk_18`` (240.2, 108.5), spine, reached in the channel
     - 153.3
     - 158.2
     - +4.9
   * - ``trunk_core_clk_32`` (240.2, 213.0), north strip
     - 226.4
     - 232.7
     - +6.3
   * - trunk buffers, all 42
     - 3.2 to 442.1
     -
     - +0.0 to +24.7
   * - ``u_front_end/core_clk``; the four banks
     - 380.8; 454.3 to 477.3
     - 390.1; 464.8 to 490.2
     - +9.3; +10.4 to +13.1
   * - reorder SRAM clock pins
     - 694.1 to 709.6
     - 712.7 to 730.5
     - +18.5 to +21.0
   * - ``u_mem_slice`` registers (695)
     - 699.5 (mean)
     - 719.4
     - +15.5 to +31.8
   * - all register clock pins (10,130)
     - 571.1 (mean)
     - 586.1
     - +4.5 to +31.8

What is left grows with the trunk's length (about 3 ps for each 100 um of
trunk), which is the placement estimate's clock wire against the global
route's layers, and no longer a jump at a partition. The tree stage's own
report on that database gave setup +22.4 ps at SS and hold +4.3 ps at FF.

Not done in P17
---------------

P17 has no routed top, so no sign-off, flat timing or clock report was run
on it, and the two-round ECO of commit ``0b1a914`` has not yet run on any
database. The partitions were not signed off again, since their final
databases are those of P13 in content.
