==========================================================
P5: scan order, SRAM clock pins and the bank_slice tree
==========================================================

Run P4 left ``bank_slice`` with 4,083 hold buffers after the clock tree and
SRAM clock pins about 100 ps after the register mean. Classifying the hold
buffers by the pin that each chain of them ends on gave:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold buffers
   * - scan input (``SDFHx1/SI``)
     - 3,161
   * - data input (``SDFHx1/D``)
     - 738
   * - other cells
     - 184

The chains were stitched by location alone, so neighbours in a chain often
sat behind different clock gates. Each gated branch is a tree of three
``BUFx12`` levels, and two such branches differ by up to 25 ps at FF, while
a shift path (``QN`` to ``SI``, about 30 ps) has only the hold time and the
8 ps uncertainty to spare. One such path from the report::

   133.67 ^ u_queue.entries[297]$_DFF_P_/CLK   (slot[1] branch)
   159.21 ^ u_queue.entries[628]$_DFF_P_/CLK   (slot[3] branch)
    -0.04   slack (VIOLATED)

Scan stitching now forms each chain from runs of flops that share one clock
net (a clock gate's output or the root), each run in bands of 10 um, taken
nearest first from the scan input. The tree builder had also delayed the
SRAM clock pins: each SRAM sat behind a ``BUFx4`` at its pin fed from a
branch well above the leaves (70 ps late at FF), and hung on a register leaf
directly it was 150 ps late, because its clock pin carries about 50 fF. Each
SRAM and PHY clock pin now gets a ``BUFx12`` of its own beside the tree
buffer of the lowest net that clocks the pin no later than the register mean,
and delay buffers in series while it is still early.

.. list-table::
   :header-rows: 1

   * - figure (``bank_slice``, after the clock tree)
     - P4
     - P5
   * - hold buffers inserted
     - 4,083
     - 959
   * - hold buffers on scan inputs
     - 3,161
     - 0
   * - register clock arrival at SS (min, mean, max, ps)
     - 230, 242, 269
     - 232.4, 241.3, 255.9
   * - SRAM clock pins against the register mean at SS
     - about +100 ps
     - +5.4 to +13.5 ps
   * - setup WNS at SS, hold WNS at FF (ps)
     - +8.8, +1.3
     - +15.2, +2.0
   * - utilization
     - 57.9%
     - 55.8%

The figures come from ``reports/cts.txt`` and from ``make
clock-report-bank_slice`` (``clock_SS.txt``: CLOCK PASS at SS and FF). The
remaining hold buffers sit mostly on the registered input ports, whose
minimum input delay is zero, and on SRAM inputs, whose model asks 50 ps of
hold.
