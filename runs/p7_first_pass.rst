=====================================
P7: first pass of every level to GDS
=====================================

``make signoff`` ran from a clean clone of the repository with an empty build
folder, at ``SIGNOFF_THREADS=4`` (detailed routing at eight). It stopped
twice on faults of the flow, each fixed in a commit of its own, after which
the run went on in the same build folder, where every stage whose inputs had
not changed was kept by its content stamp:

.. list-table::
   :header-rows: 1

   * - commit
     - what ran
     - where it stopped
   * - ``f5794e2``
     - both partitions from RTL to detailed routing
     - fill of ``bank_slice``: ``DPL-0050`` (no fillers for LVTN), because
       only RVT fillers were named
   * - ``527bf7b``
     - fill and GDS of both partitions, the sign-off command at both
     - floorplan of ``lab_top``: its SDC named
       ``u_front_end/alloc_status[7:2]``, which the narrowed port no longer
       has
   * - ``3aba67b``
     - ``lab_top`` from synthesis to GDS (``make final-lab_top``), then
       ``make signoff`` again
     - see below

Both partitions routed with no violation after the router's repair passes
and no antenna fault (ASAP7 has no antenna rules). Sign-off of the
partitions:

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank_slice``
     - ``front_end``
   * - verdict
     - FAIL (25 checks pass)
     - FAIL (25 checks pass)
   * - failed checks
     - ``ir``, ``electrical``, ``record``
     - ``slack``, ``ir``, ``record``
   * - setup WNS at SS, func (ps)
     - +13.4
     - -11.4 (2 of 19,619 endpoints)
   * - hold WNS at FF (ps)
     - +4.8
     - -2.4 (2 endpoints, both modes)
   * - clock latency, skew (ps)
     - 242, 27
     - 325, 73
   * - static IR drop, VDD
     - 0.333% (2.33 mV) at an SRAM
     - 1.091% (7.64 mV) at a two-port macro
   * - power (mW)
     - 25.0
     - 22.8
   * - placed cells
     - 13,416
     - 27,795
   * - wire length (um)
     - 157,330
     - 276,797

The causes, and what followed in later commits (not yet in a full pass):

- ``electrical`` (``bank_slice``): ``scan_out`` was driven straight from the
  chain's last flop. Scan stitching now puts a ``BUFx4`` before every scan
  output (``f121f39``, supplies joined in ``6f16e70``). A rebuilt
  ``bank_slice`` then passed ``electrical``.
- ``ir``: the macros' M4 supply pins were joined only where the core's M5
  straps (5.4 um pitch) cross them, two or three per rail over a macro. The
  macro grid now has M5 straps at 1.8 um (``86b8e95``). The rebuilt
  ``bank_slice`` then passed ``ir``; ``front_end`` has not been rebuilt.
- ``slack`` (``front_end``): two input ports (``cmd_data[75]``,
  ``cmd_data[135]``) carry five hold buffers each for the FF corner, and
  miss setup at SS by 11.4 ps, and ``window_base[7]`` misses hold by
  2.4 ps. The new ECO stage (``a5c83d7``) repairs on extracted parasitics
  after routing and routes the block again along its guides.
- ``record``: ``runs/signoff.csv`` held no row. It is written by
  ``SIGNOFF_RECORD=1 make signoff``.

The top
-------

The top's global route overflowed. After three extra passes the global
router reported (copy of the top's clock-tree database, same settings as the
flow)::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        782295   255763     32.69%       5 /  1 /  9839
   M4        770759   228128     29.60%       8 /  1 / 18504
   Total    4269075   965109     22.61%      18 / 10 / 39909

Nearly all of the overflow lay over ``front_end`` and ``u_bank0``, where the
partitions block M1 to M6 and the top has only M7, which runs north to south.
The nets were ``phy_rx_data`` and the gated clocks of ``rx_fifo``: its cells
(1,520 um2) did not fit the 12 um RX column at the placement density, and
the placer put FIFO flops east of ``front_end``. The flow's own run of the
same stage was stopped after 36 minutes of extra passes.

The RX column is now 24 um wide, which makes the die 437.18 um wide. A region
that held ``rx_fifo`` in the column was tried and dropped: the scan swap
renames the flops, so only 18 cells were left in the region's group, and
global placement diverged at once (``GPL-0304``). Global placement of the
top in routability mode read overflow in 62% of its tiles (all over the
partitions) and inflated cells until it diverged (seen in CI at
``6f16e70``); without that mode it converged at 0.10 overflow in 388
iterations. The top's flow was started again on the wider floorplan at
``f6d0e52``, with the partitions of this run kept (``make -o`` on their
views and GDS, since their scripts' changes since ``3aba67b`` touch only the
top).

Not run in P7: sign-off of the top, flat timing, the clock report, scan
shift and the four-state run on the final netlists, and the PHY keep-out
check on the routed top.
