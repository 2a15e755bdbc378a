=========================================
P4: clock tree and routing of bank_slice
=========================================

The first pass of the stages after placement ran on ``bank_slice`` at four
threads (``make final-bank_slice``). SRAM clock pins were taken off the net
before ``clock_tree_synthesis`` (BUFx12 tree, clock wires estimated on M5) and
hung on the register tree afterwards, each through its own BUFx4. The SDC was
read again with ``clock_tree_built`` set, then setup and hold were repaired at
SS and FF together.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - overflow
     - cell area (um2)
     - utilization
   * - clock tree
     - +8.8
     - +1.3
     - 
     - 5,986
     - 57.9%
   * - global route
     - +5.9
     - -0.0
     - 0 on every layer (M3 highest, 35%)
     - 6,013
     - 58.2%

Register clock arrival is 230 to 269 ps at SS (mean 242 ps), so registers on
port paths lie within 30 ps of the mean. The SRAM clock pins arrive about
100 ps after that mean (343 ps), which ``report_clock_skew`` shows as 220 ps of
skew. Hold repair added 4,083 buffers after the tree and 379 after global
routing, most of them on scan inputs within 10 ps of their limit. A hold
margin of 15 ps stopped with ``RSZ-0060`` after 2,715 buffers, so the margin
is 5 ps.

Detailed routing ran 45 minutes without finishing its first iteration and was
stopped. The likely causes are the hold buffers packed in at 58% and pin
access on M1, neither confirmed. Next: a lower hold-buffer count (the SRAM
clock arrival and the scan-input hold), and the router's report of where its
first iteration spends its time. Not run: detailed routing to the end,
antenna repair, fill, GDS, sign-off of the routed block, ``front_end``.
