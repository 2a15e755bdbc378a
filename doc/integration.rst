=====================
LAB integration notes
=====================

LAB is delivered as the hard block ``lab_top``, 437.184 x 217.080 um, with
the RX PHY inside its west edge and the TX PHY inside its east edge. Commands
enter from the RX PHY, responses leave through the TX PHY, the DRAM
controller sits against the north edge, and the register port, the core and
management clocks, their resets and the scan pins are on the south edge. The
block routes signals on M1 to M7 and carries its power on M8 and M9. The
behaviour at the ports is specified in *LAB interface*, and the floorplan and
budgets are derived in *LAB implementation plan and specification*.

Release 1.4 gives SIGNOFF PASS at every level in run P32, which built
every level from the RTL in an empty build folder, and every one of the
project's own checks passes. The delivered databases are the final routed
databases of P32, and the views listed under Hand-off views were built
from them by ``make handoff``.

Outline and layers
==================

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 437.184 x 217.080 um, origin at the lower-left corner
   * - core
     - inset 1.08 um on every side
   * - signal routing
     - M1 to M7, with M8 and M9 for power only
   * - signal pins
     - M4 on the west and east edges, M5 on the north and south edges,
       0.024 um wide and 0.084 um deep, at least 0.096 um apart
   * - supply pins
     - ``VDD`` and ``VSS`` on M9 straps (see Power)

Ports
=====

Pins are placed by the floorplan script within a region of each edge, given
as a share of the edge's length. The region is the rule and stays fixed if
the netlist changes. The position of each pin inside its region comes from
the pin placer. The column "placed" gives the span that the pins occupy in the
placed top built from commit 02f9592. The figures of record for a delivered
run are those of its hand-off LEF (``lab_top.lef``). Coordinates are in um
from the lower-left corner of the die.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge, layer
     - region
     - placed
   * - RX clock and reset
     - ``rx_clk``, ``rx_rst_n``
     - west, M4
     - y = 2.171 to 26.050
     - y = 25.884, 25.980
   * - TX clock and reset
     - ``tx_clk``, ``tx_rst_n``
     - east, M4
     - y = 2.171 to 26.050
     - y = 25.884, 25.980
   * - external requests
     - ``mem_req_valid``, ``mem_req_write``, ``mem_req_addr[31:0]``,
       ``mem_req_be[15:0]``, ``mem_req_wdata[127:0]``, ``mem_req_id[6:0]``,
       ``mem_req_ready`` (186 pins)
     - north, M5
     - x = 54.648 to 98.366
     - x = 80.604 to 98.364
   * - external responses
     - ``mem_rsp_valid``, ``mem_rsp_id[6:0]``, ``mem_rsp_rdata[127:0]``,
       ``mem_rsp_error``, ``mem_rsp_ready`` (138 pins)
     - north, M5
     - x = 371.606 to 395.652
     - x = 371.676 to 384.828
   * - register port and its clock
     - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, ``reg_error``, ``mgmt_clk``,
       ``mgmt_rst_n``
     - south, M5
     - x = 52.462 to 174.874
     - x = 52.476 to 174.780
   * - core clock, reset and test
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[8:0]``, ``scan_out[8:0]``
     - south, M5
     - x = 174.874 to 262.310
     - x = 174.876 to 262.236

In the placed top the single pins of the south edge lie at these positions:

.. list-table::
   :header-rows: 1

   * - pin
     - x
   * - ``mgmt_clk``
     - 168.444
   * - ``mgmt_rst_n``
     - 174.780
   * - ``core_clk``
     - 175.260
   * - ``scan_en``
     - 175.356
   * - ``test_mode``
     - 218.364
   * - ``core_rst_n``
     - 218.844

The scan pins are listed under Scan. The DRAM controller's request pins
should face x = 54.6 to 98.4 and its response pins x = 371.6 to 395.7 on
the north edge.

PHY macros
==========

The block contains one ``serdes_rx_phy`` (``u_rx_phy``) and one
``serdes_tx_phy`` (``u_tx_phy``), each 30 x 150 um and supplied by the SerDes
team. Both are placed in orientation R0 at y = 33.504, the RX PHY at
x = 1.08 and the TX PHY at x = 406.08, so that each is centred on the core
height. The block passes their lanes through its west and east edges as
ports and does nothing else with them. The lane wiring beyond the block, the
bumps, ESD protection, termination and the PHYs' analog supply are chip
integration's. The views of the macros model their core-side pins, their
lane pins and their core supply.

.. list-table::
   :header-rows: 1

   * - macro pin
     - dir (macro)
     - width
     - layer and position
     - connection
   * - ``u_rx_phy/word_clk``
     - in
     - 1
     - M4, east edge of the RX PHY
     - the block's ``rx_clk`` tree
   * - ``u_rx_phy/rx_data``, ``u_rx_phy/rx_valid``
     - out
     - 256, 1
     - M4, east edge of the RX PHY, every 0.528 um
     - ``rx_fifo`` inside the block
   * - ``u_rx_phy/rx_pause``
     - in
     - 1
     - M4, east edge of the RX PHY
     - ``rx_fifo`` inside the block
   * - ``u_tx_phy/word_clk``
     - in
     - 1
     - M4, west edge of the TX PHY
     - the block's ``tx_clk`` tree
   * - ``u_tx_phy/tx_data``, ``u_tx_phy/tx_valid``
     - in
     - 256, 1
     - M4, west edge of the TX PHY, every 0.528 um
     - ``tx_fifo`` inside the block
   * - ``VDD``, ``VSS`` of either PHY
     - supply
     - 1
     - M8 and M9 bars (see Power)
     - the block's M8 and M9 straps that lie on the bars

The macros delivered must match the views that the project writes:

.. list-table::
   :header-rows: 1

   * - macro
     - requirement on the delivered macro
   * - ``serdes_rx_phy``
     - launches ``rx_data[255:0]`` and ``rx_valid`` 150 ps after its
       ``word_clk`` pin rises at every corner, samples ``rx_pause`` at that
       pin with 60 ps setup and 20 ps hold, and launches no word more than
       four word cycles after it samples ``rx_pause`` high
   * - ``serdes_tx_phy``
     - captures ``tx_data[255:0]`` and ``tx_valid`` at its ``word_clk`` pin
       with 90 ps setup and 20 ps hold, and takes a word in every cycle with
       ``tx_valid`` high
   * - both
     - core supply pins on M8 and M9 only, obstructions on M1 to M7 over
       the whole macro, no scan chain, and 40 mW each from the core supply
   * - both
     - 12 lane pairs at 25.78125 Gb/s on M4 pins of the outer edge at the
       positions of the LEF written by ``views/generate_phy_views.tcl``

The views (``views/serdes_*.lef`` and ``views/serdes_*_{ss,tt,ff}.lib``) are
written by ``views/generate_phy_views.tcl``. The three Liberty corners carry
the same figures, so the block derates the PHYs as typical-only views.

Lanes
-----

Each lane port of ``lab_top`` is one M4 stub, 1.08 um long, from the die
edge to the PHY pin at the same height. The stub has no buffer and no other
load.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - pins
     - needs beyond the block
   * - ``rx_lane_p[11:0]``, ``rx_lane_n[11:0]``
     - west
     - M4, ``p`` and ``n`` of a lane 0.528 um apart, lanes 3.984 um apart,
       lane 0 lowest
     - routed as 12 differential pairs, the two wires of a pair matched in
       length, to the receive bumps
   * - ``tx_lane_p[11:0]``, ``tx_lane_n[11:0]``
     - east
     - as the RX lanes
     - as the RX lanes, to the transmit bumps

The lane rate of 25.78125 Gb/s is an assumption of this block, derived in the
plan from the command rate with Interlaken's overhead. The SerDes team's PHYs
must meet it, or the block's sustained rate falls short at the lanes.

The lane ports have no timing arcs. Static timing of the block's SDC at the
chip level reports the 24 RX lane ports as inputs without an input delay
and the 24 TX lane ports as unconstrained endpoints. The flow's check of
unconstrained endpoints (``flow/ci_checks.tcl``) exempts exactly these 48
ports by name, and chip integration should do the same.

The PHYs' analog supply is not in the macros' views and has no pin on
``lab_top``. Only core supply straps may cross a PHY, so the delivered PHY
views must bring the analog supply to pins that chip integration can reach.
This is an open point for the SerDes team's views.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock port
     - frequency
     - edge
     - source
     - drives
   * - ``core_clk``
     - 900 MHz (1,111 ps)
     - south
     - chip core clock
     - the top's core registers and the ``core_clk`` pin of every partition
   * - ``rx_clk``
     - 875 MHz (1,142 ps)
     - west
     - the RX word clock
     - ``rx_fifo`` write side and ``u_rx_phy/word_clk``
   * - ``tx_clk``
     - 875 MHz (1,142 ps)
     - east
     - the TX word clock
     - ``tx_fifo`` read side and ``u_tx_phy/word_clk``
   * - ``mgmt_clk``
     - 100 MHz (10 ns)
     - south
     - management clock
     - ``reg_port``

The four clocks are mutually asynchronous, and the block needs no phase
relation between them. In ``shift`` mode the tester drives every clock port
at 100 MHz.

Insertion delay
---------------

The insertion delay of a clock port is the mean arrival of the registers
behind it, measured on the final database with extracted parasitics and one
corner loaded at a time. Each partition's figure stands in its view
(``PARTITION_CORNER_insertion.txt``), and the top's tree places the
partition's clock pin so that the partition's registers meet the top's own
register mean. In run P32 the partitions' registers come -1.4 to +1.4 ps
about that mean at SS and -4.8 to -0.7 ps at FF. The partition figures
below are those of the final databases of run P32, which equal those of
release 1.0.

.. list-table::
   :header-rows: 1

   * - level, clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``bank_slice``, ``core_clk``
     - 216.0
     - 160.1
     - 128.6
   * - ``front_end``, ``core_clk``
     - 305.0
     - 231.3
     - 188.9

The insertion delays of ``lab_top`` at its four clock ports are given by the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin in
the hand-off Liberty (``lab_top_ss.lib``, ``lab_top_tt.lib``,
``lab_top_ff.lib``). The figures below are those arcs as written from the
final database of run P32, the smaller of rise and fall for the minimum and
the larger for the maximum. The core_clk register mean
(``lab_top_CORNER_insertion.txt``) is 661.7 ps at SS, 495.0 ps at TT and
397.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - clock port
     - SS min to max (ps)
     - TT min to max (ps)
     - FF min to max (ps)
   * - ``core_clk``
     - 629.6 to 798.3
     - 469.5 to 551.3
     - 374.7 to 438.0
   * - ``rx_clk``
     - 388.5 to 511.1
     - 291.2 to 368.0
     - 234.8 to 297.7
   * - ``tx_clk``
     - 325.5 to 418.3
     - 245.4 to 289.2
     - 199.0 to 221.0
   * - ``mgmt_clk``
     - 125.4 to 148.6
     - 93.5 to 109.5
     - 74.7 to 86.9

The largest maximum of each clock is a fall arc. The rise arcs reach 688.9
ps for ``core_clk`` and 451.1 ps for ``rx_clk`` at SS.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset port
     - domain
     - edge
     - synchronizer
   * - ``core_rst_n``
     - ``core_clk``, and every partition through its ``rst_n`` pin
     - south
     - ``u_core_reset_sync``
   * - ``rx_rst_n``
     - ``rx_clk``
     - west
     - ``u_rx_reset_sync``
   * - ``tx_rst_n``
     - ``tx_clk``
     - east
     - ``u_tx_reset_sync``
   * - ``mgmt_rst_n``
     - ``mgmt_clk``
     - south
     - ``u_mgmt_reset_sync``

Every reset is active low, asserted asynchronously, and released through two
flops of its own clock, so a domain leaves reset at the second edge of its
clock after the port rises. The clock must run for the release to take
effect. The partitions' ``rst_n`` pins are driven by the top from its
synchronized core reset, on a net of their own, and are not ports of the
block.

The block needs no order between the four resets. Each may be asserted alone,
at any time and for any length, and the others keep running. The effect of
each is given in *LAB interface*. Chip integration must keep these rules:

1. At power-up, hold all four resets low until every clock runs.
2. Reset the DRAM controller with ``core_rst_n``, so that it never answers a
   read issued before a core reset with an id that a later read has reused.
3. After a core reset, write ``WINDOW_BASE`` before sending commands. It may
   change only while no command is in flight.
4. Send commands only after ``rx_pause`` has fallen. It falls within 20
   ``rx_clk`` cycles after the later of the rx and core domains leaves
   reset.

In ``shift`` and capture, ``test_mode`` is high and holds every synchronized
reset inactive.

Port budgets
============

Budgets count from the mean clock arrival at the registers of the port's
clock. The SDC of each level states them against the clock pin of the
register nearest that mean (``-reference_pin``).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block (max, each way)
     - left inside after 35 ps of setup uncertainty
   * - ``mem_req_*``, ``mem_rsp_*``
     - ``core_clk``
     - 500 ps
     - 576 ps, to and from the ``mem_slice`` registers
   * - ``reg_*``
     - ``mgmt_clk``
     - 4 ns
     - 5,965 ps
   * - ``scan_in[i]``, ``scan_out[i]``
     - the clock of chain i
     - 4 ns in ``shift``, 500 ps in ``func``
     - 5,965 ps in ``shift``
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - 0 ps, constant in each mode
     - a 10 ns bound in the flow
   * - resets
     - none
     - asynchronous
     - a 1,111 ps bound to the gated handshake outputs, no hold check

Every min input and output delay is zero. Each output has a load of 10 fF,
and each input is driven by a ``BUFx4_ASAP7_75t_R``. The block sets the
kit's 320 ps slew limit on every net.

Partition ports
---------------

Every partition port is registered inside its partition, so each crossing of
a partition edge is one register-to-register path through the top's wiring.
The 1,111 ps core period is shared as follows:

.. list-table::
   :header-rows: 1

   * - share
     - ps
   * - partition, input port to first register, setup included
     - 250
   * - partition, clock pin to output port
     - 250
   * - top wiring between the two
     - 575
   * - setup uncertainty
     - 35

Each partition's SDC sets 861 ps max (1,111 less its 250 ps) and 0 ps min on
every input and output but ``scan_en``, which has 0 ps each way. Where a top
register (a spine tap or ``mem_slice``) ends or starts a path, the top owns
that partition's share. The pins of the partitions face each other as
follows:

.. list-table::
   :header-rows: 1

   * - partition
     - edge
     - pins
   * - ``bank_slice``
     - south, toward the spine (north for the mirrored ``u_bank2`` and
       ``u_bank3``)
     - ``req_*`` and ``slot_mine`` in the west part, ``core_clk``,
       ``rst_n`` and ``scan_*`` in the middle, ``ret_*``, ``credit`` and
       ``free_*`` in the east part
   * - ``front_end``
     - west
     - ``cmd_valid``, ``cmd_data``, ``cmd_credit``
   * - ``front_end``
     - north
     - ``mreq_*``, ``mem_credit``
   * - ``front_end``
     - east
     - ``req_*``, ``fwd_*``, ``alloc_*``, ``rob_credit``, ``bank_credit``,
       ``bank_free_*``
   * - ``front_end``
     - south
     - ``core_clk``, ``rst_n``, ``scan_*``, ``window_base``, ``cmd_error``

Partition pins are on M4 and M5, and their supply pins are the M6 straps.

DRAM controller
===============

The north port runs on ``core_clk`` with 500 ps outside the block each way.
The controller must:

* perform requests to one address in the order in which it accepted them
  (requests to different addresses may be performed in any order);
* answer every read exactly once, with the id of the request, and answer no
  write;
* hold ``mem_rsp_valid`` and the response fields from the edge at which it
  raises valid until the block takes the response;
* be reset with ``core_rst_n``.

The block issues at most 128 reads awaiting data at a time, each with a
distinct 7-bit id, and may hold ``mem_rsp_ready`` low for several cycles when
its return path is busy.

The register port runs on ``mgmt_clk`` with 4 ns outside the block each way.

Scan
====

The block is full scan with nine chains, each inside one clock domain, so no
chain needs a lockup latch. The PHYs join no chain, and neither do the first
stage of each synchronizer and the reset synchronizers. Chains 4 to 8 are
the partitions' own chains, stitched to the top's ports. The scan flops
(``SDFHx*``) have only an inverted output, so every flop inverts the data
shifted through it, and a chain of odd length returns its input inverted.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
     - flops
     - ``scan_in`` x
     - ``scan_out`` x
   * - 0
     - ``rx_clk``
     - ``rx_clk`` flops of the top
     - 4,154
     - 175.452
     - 218.556
   * - 1
     - ``tx_clk``
     - ``tx_clk`` flops of the top
     - 196
     - 175.548
     - 218.748
   * - 2
     - ``mgmt_clk``
     - ``mgmt_clk`` flops of the top
     - 74
     - 175.644
     - 218.652
   * - 3
     - ``core_clk``
     - ``core_clk`` flops of the top
     - 5,681
     - 175.740
     - 218.460
   * - 4
     - ``core_clk``
     - ``u_front_end``
     - 9,667
     - 175.164
     - 174.876
   * - 5
     - ``core_clk``
     - ``u_bank0``
     - 5,217
     - 174.972
     - 178.524
   * - 6
     - ``core_clk``
     - ``u_bank1``
     - 5,217
     - 261.948
     - 262.140
   * - 7
     - ``core_clk``
     - ``u_bank2``
     - 5,217
     - 175.068
     - 178.620
   * - 8
     - ``core_clk``
     - ``u_bank3``
     - 5,217
     - 262.236
     - 262.044

Every scan pin is on M5 at the south edge (y = 0). The lengths and positions
are those of the placed top and partitions of commit 02f9592. The flow writes
the chains of each level to ``build/LEVEL/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional (``func``)
     - 0
     - 0
     - as in the clock table
   * - shift (``shift``)
     - 1
     - 1
     - every clock port at 100 MHz from the tester
   * - capture
     - 1
     - 0
     - as for shift

``test_mode`` holds every synchronized reset inactive, and ``scan_en`` also
drives the test pin of every clock gate.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``. Its top grid ends
in M8 horizontal and M9 vertical straps, which must be fed at the bump
positions below. The static IR drop is limited to 2% of the supply on each
rail, from the bump to any cell, and is shared between the levels because
their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - IR share per rail
   * - ``lab_top`` (bump to a partition's M6 pin, and to every top cell,
       SRAM and PHY)
     - 1.7%
   * - ``front_end``, ``bank_slice`` (M6 pin to any cell)
     - 0.3%

The check uses the macro power of the requirements: 3 mW for each 256x64
SRAM, 2 mW for each two-port macro and 40 mW for each PHY (about 57 mA per
rail at 0.7 V).

Bump positions
--------------

Each rail's columns start on the RX PHY's own M9 straps, VDD on its westmost
and VSS on its eastmost, and divide the 405 um between the two PHYs' west
edges into eleven steps of 36.818 um, so that the same columns fall on the
TX PHY's straps. Each position is then moved onto the nearest M9 strap of its
rail that lies wholly under a 16 um pad. Rows are 40 um apart from
y = 28.5 um, which centres them on the die and puts one on the PHYs' centre
line. ``make power-sources`` applies this rule to the built grid, fails on a
position with no such strap, and writes ``signoff/lab_top.power.toml``, from
which this table is taken.

A pad lands on every M9 strap of its rail that lies wholly under it, over
the pad's full 16 um height. The IR check therefore feeds each such strap at
points 2 um apart along those 16 um (about 17 points a bump, 1,003 for VDD
and 1,016 for VSS), not at the pad's centre alone. A single point a bump
concentrates the bump's current in one node of a 1.6 um strap and reads
1.720% on the routed top of run P19, against 1.399% with the pad's points.

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - count
   * - ``VDD``
     - 4.880, 46.130, 79.880, 109.880, 151.130, 184.880, 226.130, 259.880,
       301.130, 334.880, 376.130, 409.880
     - 28.5, 68.5, 108.5, 148.5, 188.5
     - 60
   * - ``VSS``
     - 27.380, 68.630, 102.380, 132.380, 173.630, 207.380, 248.630,
       282.380, 323.630, 357.380, 398.630, 432.380
     - 28.5, 68.5, 108.5, 148.5, 188.5
     - 60

Three positions of each rail lie on the straps over each PHY: ``VDD`` at
x = 4.880 and ``VSS`` at x = 27.380 over the RX PHY, ``VDD`` at x = 409.880
and ``VSS`` at x = 432.380 over the TX PHY, all at y = 68.5, 108.5 and
148.5. Each carries about 19 mA of its PHY's 57 mA per rail. If the outline
changes, the same rule is kept and the positions move with it.

Grid
----

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - straps
   * - all
     - M1, M2
     - rails on every row, 0.018 um
   * - ``bank_slice``
     - M5, M6
     - 0.12 um vertical and 0.288 um horizontal at 5.4 um, the M6 straps
       being the supply pins
   * - ``front_end``
     - M5, M6
     - as ``bank_slice`` at 2.7 um
   * - partitions and ``lab_top``
     - M5 over SRAMs
     - at 1.8 um over the SRAMs' M4 pins, 0.216 um wide in ``front_end``
       and ``lab_top`` and 0.12 um in ``bank_slice``
   * - ``lab_top``
     - M5, M6
     - 0.12 um at 2.7 um and 0.288 um at 5.4 um in the top's own regions
   * - ``lab_top``
     - M7
     - 0.544 um vertical at 2.7 um over everything, landing on every
       partition's M6 pins, stopping at the PHYs
   * - ``lab_top``
     - M8
     - 1.6 um horizontal pairs on the PHYs' M8 bars (20 um pitch), and a
       second 2.0 um pair between them
   * - ``lab_top``
     - M9
     - 1.6 um vertical pairs on the PHYs' M9 bars (15 um pitch), and a
       second 1.4 um pair midway, which are the block's supply pins

The PHYs' supply bars, in block coordinates:

.. list-table::
   :header-rows: 1

   * - macro
     - ``VDD`` on M9 (x)
     - ``VSS`` on M9 (x)
     - ``VDD`` on M8 (y)
     - ``VSS`` on M8 (y)
   * - ``u_rx_phy``
     - 4.08 to 5.68, 19.08 to 20.68
     - 11.58 to 13.18, 26.58 to 28.18
     - 37.704 + 20 k to 39.304 + 20 k, k = 0 to 7
     - 47.704 + 20 k to 49.304 + 20 k, k = 0 to 7
   * - ``u_tx_phy``
     - 409.08 to 410.68, 424.08 to 425.68
     - 416.58 to 418.18, 431.58 to 433.18
     - as ``u_rx_phy``
     - as ``u_rx_phy``

Keep-outs and the strap rule
============================

Cells keep 6 um clear of each PHY, which the floorplan sets as a hard
placement blockage, and no signal is routed over a PHY, whose abstract
obstructs M1 to M7 over the whole macro. Only the M8 and M9 straps that lie
on a PHY's own supply bars cross it. Channels between partitions are 4.32 um
against a limit of 12 um. ``make check-routed`` checks the keep-outs and the
strap rule on the routed top, and passes on the routed tops of runs P8 and
P9.

Estimates
=========

The SRAM macros (``fakeram_256x64``, ``fakeregfile_64x64``,
``fakeregfile_128x64``) have only a typical view, and the PHY views carry one
set of figures at every corner. Both are derated by 10% early and late in
every level's SDC. These figures rest on them and are estimates:

* setup and hold of every path that starts or ends at an SRAM or a PHY pin,
  at every corner, in the levels and in flat timing;
* the clock arrival at the SRAM and PHY clock pins, which the tree places on
  the register mean;
* the timing of ``lab_top``'s Liberty wherever a path crosses the reorder
  buffer's macros or a PHY;
* the static IR drop at the macros, which uses the macro powers of the
  requirements rather than the views.

The partitions' Liberty arcs start and end at registers beside their ports,
so they do not rest on the SRAM views.

Hand-off views
==============

``make handoff`` builds every level's views into ``build/LEVEL/handoff``
from its final routed database ``build/LEVEL/6_final.odb``, and
``make handoff-LEVEL`` builds one level. Each target ends by checking that
every file below is present and of its kind, and fails otherwise. Nothing
that it builds is committed.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - routed database
     - ``LEVEL.odb``
     - the flow's ``6_final.odb``
   * - GDS
     - ``LEVEL.gds``
     - the flow's ``6_final.gds``, which for the top contains each
       partition's own GDS
   * - abstract LEF
     - ``LEVEL.lef``
     - pins, obstructions of every layer that the level uses, and the supply
       pins (M6 straps for a partition, M9 straps for the top)
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - one OpenROAD session per corner with only that corner loaded, from the
       SDC in its ``views`` mode. A partition's SDC sets no driving cell and
       no load there, and its checks are tabled over the input transition
       (see Partition views against flat timing). The top's are described
       under Top views.
   * - insertion delay
     - ``LEVEL_ss_insertion.txt`` and so on
     - the register mean behind ``core_clk`` at that corner
   * - netlist
     - ``LEVEL.v``, ``LEVEL_physical.v``
     - without and with the physical-only cells (taps and fill), the second
       with the supply connections
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - the flow's extraction of ``6_final``, copied three times because
       the kit has one set of extraction rules
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's SDC read in one session per mode on the final database
       with its parasitics, and written out as plain SDC
   * - PHY views (``lab_top`` only)
     - ``serdes_rx_phy.lef``, ``serdes_tx_phy.lef``,
       ``serdes_*_{ss,tt,ff}.lib``
     - copied from ``views/`` as committed

A partition's LEF, Liberty and insertion files are exactly the files under
``build/PARTITION/views`` on which the top was built, and the check compares
them. The hand-off requires ``VIEW_STAGE=6_final``. The SDC written for
each mode states every port budget against a register clock pin by name, so
it needs none of the sign-off's procedures, but it belongs to the netlist of
the same run.

Top views
---------

``flow/views_top.tcl`` writes the Liberty of ``lab_top``. Each check and
each output arc is related to the clock of the registers behind its port, as
``write_timing_model`` finds them. The north interface is timed against
``core_clk``, the register port against ``mgmt_clk``, each ``scan_in`` and
``scan_out`` against the clock of its chain, and ``scan_en`` and
``test_mode`` against all four clocks. ``test_mode`` also has combinational
arcs to ``mem_req_valid``, ``mem_rsp_ready`` and ``reg_ack``. The resets
have setup arcs to their own clocks with the command's figures, and
``reg_wdata[10:0]``, which the register port does not use, have none.

The SDC's ``views`` mode keeps the ``BUFx4_ASAP7_75t_R`` driving cell on the
data inputs, so each check is a single value at that driver's edge. The
clock ports have no driver there, because its delay would enter every arc.
They get the edge that the driver gives them in sign-off instead, 16, 11 and
8 ps at SS, TT and FF for ``core_clk``, ``rx_clk`` and ``tx_clk``, and 100,
64 and 42 ps for ``mgmt_clk``, whose port net is about 22 fF. The insertion
file holds the ``core_clk`` register mean at that edge.

Each check is moved by the slack that its input loses under the SDC's
derates, with the input launched at its own clock's port, as for the
partitions. Each output arc is moved so that it gives the timer's underated
arrival from the registers at the pin's own capacitance plus the SDC's 10
fF. This is the late arrival at SS and TT and the early one at FF. The pin's
capacitance is the wire inside to the output buffer, up to 22 fF on
``mem_req_wdata``, and OpenSTA counts it in the load of the net. Each
clock's minimum and maximum clock tree path is the earliest and latest
underated arrival at the top's own registers, 629.6 and 688.9 ps for a
rising ``core_clk`` at SS in run P32. A timer with ideal clocks subtracts these paths from the
arcs. The command's own figures stopped at the partitions' clock pins and
read 417.7 ps as the minimum and 355.9 ps as the maximum.

The views of run P19 were checked against the top's own timing on the same
database, with the port budgets at their reference registers and the same
clock edges. For every ``mem_*`` and ``reg_*`` input check and every
register arc of those outputs, the slack that the view gives under the
budget equals the top's within 0.2 ps, setup at SS and hold at FF. The
tightest is the setup of ``mem_req_ready`` at -13.5 ps. In the sign-off's
``func`` mode the clock ports are driven through the driving cell, which
moves the reference registers' clock, and the slacks then differ by 1.0 to
3.0 ps on the north interface and 8.1 to 24.2 ps on the register port. The
``reg_ack`` setup figure is not comparable, because its worst path in the
top starts at ``test_mode``. The TT view was not compared.

Partition views against flat timing
===================================

The top's sign-off times each partition as a macro of its Liberty view
(``PARTITION_ss.lib`` for setup, ``PARTITION_ff.lib`` for hold), while
``make flat-timing`` times the block with every partition's own netlist and
SPEF. ``make flat-compare`` shows how closely the views follow the flat
timing at the partition pins. For each mode (``func``, ``shift``) and
corner (SS for setup, FF for hold) it times the top twice, once flat and
once with the views in place of the partitions' netlists and SPEF, with the
top's netlist and SPEF, libraries, SDC, derates and propagated clocks of flat
timing in both (``scripts/flat_compare.tcl``).

Each session lists the worst slack through every partition pin that is not
on a clock network. An input pin takes the worst slack of its loads inside
the partition and an output pin that of its loads outside it, since every
path through the pin passes those loads. On the views, the slack of an input
pin is that of the view's own check at the pin. Endpoints inside a partition
exist only flat and are not compared. Clock reconvergence pessimism removal
is off in these sessions, because the timer's slack at a pin can take the
credit of another path through it. Every compared path meets its capture
clock in the top's tree, where both views share the clock path, so the
credit left out is the same in both, and the slacks are lower than those of
flat timing by that credit.

``scripts/flat_compare.py`` joins the two lists of each session by pin and
writes ``build/flat/compare/summary.txt``. A difference is the flat slack
less the Liberty slack, so a negative difference means that the view is
optimistic. The target fails when a session gives no complete list, when a
pin is timed flat but has no check in its view, or when the Liberty slack of
any pin exceeds its flat slack by more than 5 ps (``COMPARE_TOLERANCE``),
and each such pin is listed. ``make flat-compare-bad`` runs it on
``bank_slice`` views whose output arcs are 40% faster and passes only if
the comparison fails with a bank output optimistic by more than 100 ps.

The inputs are those of flat timing (``FLAT_TOP``, ``FLAT_FRONT_END``,
``FLAT_BANK_SLICE``) and the partitions' views (``FLAT_VIEWS_FRONT_END``
and ``FLAT_VIEWS_BANK_SLICE``, by default ``build/front_end/views`` and
``build/bank_slice/views``). The eight sessions take about 5 minutes each
flat and 2 minutes on the views, ``FLAT_JOBS`` at a time.

Writing the views
-----------------

``flow/views.tcl`` writes each view with ``write_timing_model`` and then
reworks its checks and output arcs, because the command alone gives views
that are optimistic against flat timing. The first three of the following
properties of the command were read from the figures that it wrote, against
``report_checks`` on the same database, and the last two from
``make flat-compare`` on the top and partitions of run P19:

1. It sets the SDC's derates aside. A setup or hold check at an input is
   the underated difference between the data path and the clock path
   inside the partition, and the top does not derate checks, so the
   partition's 5% was lost on both paths. At FF the hold check of
   ``bank_slice`` pin ``req_wdata[29]`` (fall) was 81.6 ps, the underated
   figure, where the derated paths need 91.9 ps.
2. A check is a single value at the slew of the SDC's driving cell
   (``BUFx4_ASAP7_75t_R``), while the top drives some partition inputs with
   edges of 260 to 300 ps through long wires, so the partition's first cells
   were slower flat.
3. An output arc is the cell table of the partition's output driver moved
   to the pin's arrival. That arrival already contained the SDC's 10 fF
   output load, so the load was counted twice. At FF the arc of
   ``free_slot[4]`` gave 221 ps at 10 fF where the underated late arrival
   with that load is 209 ps, which looked like the late derate kept in the
   arc. The arc is also the late arrival, while the top's hold check needs
   the early one, which the lower bound of the cells' input capacitance
   makes about 3% faster at the same corner.
4. The table of an output arc puts the top's load on the partition's
   driver. Where the driver sits behind a long wire inside the partition,
   flat timing sees that load through the wire's resistance, later and with
   a slower edge. ``bank_slice`` drives ``free_slot[5]`` through 870 ohm,
   and the top's buffer on that net switched 10.0 ps earlier on the view
   than flat at SS (edge at the buffer's input 151 ps against 186 ps).
5. The capacitance of the clock pin is the whole clock wire behind it. The
   top times its tap buffer into that capacitance as one lumped load, where
   flat the buffer sees the far part of the wire through its resistance
   (1.9 kohm in ``front_end``). The ``front_end`` clock left the tap 5.5 ps
   later on the view at SS, and setup at every ``front_end`` input gained
   that much.

The SDC therefore sets no driving cell and no load in its ``views`` mode,
and ``flow/views.tcl`` does the following after the insertion delay has
been measured:

* The clock pin is driven by a ``BUFx12`` cell, as the top's tap buffer
  drives it, so the registers are clocked through the partition's clock
  wire as they are flat. Every clocked arc and check is then moved back by
  that cell's delay into the pin's capacitance as one lumped load, which
  the top adds itself (11.2 ps for ``front_end`` and 5.0 ps for
  ``bank_slice`` at SS). Before the clock tree the clock is ideal and
  nothing is moved.
* Every check becomes a table over the transition at the input pin (10,
  40, 160 and 320 ps, the top's slew limit). Each entry is the command's
  underated value moved by the slack that the pin loses under the
  partition's derates at that transition, with the inputs launched at the
  clock pin itself.
* Each output arc and transition is taken at the pin itself, once for each
  load of its table less the pin's own capacitance, with that load set on
  the pin and the parasitics read again, so that the load sits behind the
  partition's wire. The FF view takes the underated early arrival and edge.
  The SS and TT views take the underated late ones, which the top derates
  by 1.05 for setup.

Results
-------

The figures below come from the final top of run P15 with the final
netlists and SPEF of the P13 partitions, the databases of release 1.0,
once with the views of release 1.0 and once with views written from the
same P13 databases by the present ``flow/views.tcl``. Slack and differences
are in ps, and "optimistic" counts the pins where the view is optimistic by
more than 5 ps. The flat lists are the same in both.

.. list-table::
   :header-rows: 1

   * - session
     - views
     - pins
     - worst flat
     - worst on views
     - lowest difference
     - highest difference
     - mean difference
     - optimistic
   * - ``func`` SS setup
     - release 1.0
     - 2,103
     - 159.3
     - 163.4
     - -68.3 (``u_front_end/window_base[6]``)
     - 28.8 (``u_front_end/mreq_wdata[93]``)
     - -5.9
     - 1,010
   * - ``func`` SS setup
     - present
     - 2,103
     - 159.3
     - 156.5
     - -21.8 (``u_bank3/free_slot[5]``)
     - 15.4 (``u_bank1/scan_in``)
     - -0.5
     - 51
   * - ``func`` FF hold
     - release 1.0
     - 2,103
     - -44.4
     - -25.3
     - -22.5 (``u_bank3/free_slot[4]``)
     - 15.6 (``u_front_end/window_base[6]``)
     - -11.2
     - 1,345
   * - ``func`` FF hold
     - present
     - 2,103
     - -44.4
     - -42.5
     - -9.4 (``u_bank3/scan_in``)
     - 17.4 (``u_bank3/free_slot[5]``)
     - 0.1
     - 5
   * - ``shift`` SS setup
     - release 1.0
     - 2,098
     - 5,548.3
     - 5,552.4
     - -68.3 (``u_front_end/window_base[6]``)
     - 28.8 (``u_front_end/mreq_wdata[93]``)
     - -5.8
     - 1,005
   * - ``shift`` SS setup
     - present
     - 2,098
     - 5,548.3
     - 5,545.5
     - -21.8 (``u_bank3/free_slot[5]``)
     - 15.4 (``u_bank1/scan_in``)
     - -0.5
     - 51
   * - ``shift`` FF hold
     - release 1.0
     - 2,098
     - -44.4
     - -25.3
     - -22.5 (``u_bank3/free_slot[4]``)
     - 15.6 (``u_front_end/window_base[6]``)
     - -11.2
     - 1,343
   * - ``shift`` FF hold
     - present
     - 2,098
     - -44.4
     - -42.5
     - -9.4 (``u_bank3/scan_in``)
     - 17.4 (``u_bank3/free_slot[5]``)
     - 0.1
     - 5

On the final top of run P16, whose ECO delayed the early port registers
and repaired hold at the partition outputs, the present views give:

.. list-table::
   :header-rows: 1

   * - session
     - pins
     - worst flat
     - worst on views
     - lowest difference
     - highest difference
     - mean difference
     - optimistic
   * - ``func`` SS setup
     - 2,103
     - 94.4
     - 95.5
     - -16.3 (``u_bank1/free_slot[5]``)
     - 6.3 (``u_front_end/mreq_wdata[60]``)
     - -0.5
     - 34
   * - ``func`` FF hold
     - 2,103
     - -14.7
     - -14.4
     - -3.4 (``u_front_end/req_be[12]``)
     - 12.8 (``u_bank2/free_slot[5]``)
     - 0.2
     - 0

The ``shift`` sessions give the same differences. No pin is optimistic by
more than 5 ps for hold. The 34 setup pins belong to groups 2 and 3 below:
12 ``free_slot`` and ``free_valid`` bank outputs with their 12 ``front_end``
inputs, and 10 ``cmd_data`` inputs of ``front_end``. No scan pin of group 1
is among them on P16.

In ``shift`` the reset pins are held by ``test_mode`` and are not timed, so
five pins fewer are compared. With the present views the worst hold
violation through a partition pin at FF is within 1.9 ps of the flat figure
(-42.5 ps against -44.4 ps), and the views carry at most 15.4 ps of
pessimism at SS and 17.4 ps at FF.

The comparison still fails, on three groups of pins whose differences come
from the way the top times a view's pins rather than from the figures in
the views:

1. The top's port delays are set against the register nearest the mean
   clock arrival. Flat, the mean takes in the partitions' registers, and on
   the views only the top's own registers and the partitions' clock pins,
   so the reference is 17.4 ps later at SS and 9.7 ps later at FF on the
   views. Paths between the partitions' scan pins and the top's scan ports
   are optimistic by that much: every ``scan_out`` by 16.0 to 18.2 ps at SS
   and every ``scan_in`` by 5.3 to 9.4 ps at FF.
2. Between ``bank_slice`` outputs ``free_slot[2]``, ``free_slot[5]`` and
   ``free_valid`` and their ``front_end`` inputs, each net runs across the
   block through one top buffer. From the view's pin the top times the net
   and its buffer 30 ps faster than from the partition's own driver flat
   (``u_bank3/free_slot[5]`` fall: 153.0 ps to the buffer's output on the
   views, 182.7 ps flat, both from a 156 ps edge), so these 12 paths are
   optimistic by 5.8 to 21.8 ps at SS.
3. The top's tap buffer drives the ``front_end`` clock pin as a lumped
   19.8 fF, where flat it sees the partition's clock wire through its
   resistance, so on the views the clock leaves the tap 5.5 ps later at SS
   (30.7 ps through the tap against 25.3 ps flat). Setup at the
   ``front_end`` inputs gains about that much on the views, and 22 of them
   (``cmd_data`` and ``window_base``) are optimistic by 5.1 to 6.0 ps.

The top's sign-off on these views therefore does not cover these pins by
itself, and flat timing must be met as well. ``make flat-compare-bad``
passed on the views of release 1.0, where all 580 bank outputs of ``func``
SS were optimistic by more than 100 ps with output arcs 40% faster. On the
present views and the top of P16 it passes as well: all 580 bank outputs of
``func`` SS are optimistic by 133.1 to 188.7 ps.

Groups 2 and 3 are properties 4 and 5 under Writing the views, which the
present ``flow/views.tcl`` corrects. Its views of the final partitions of
run P19, timed with the final top of P19 (built on the earlier views), give:

.. list-table::
   :header-rows: 1

   * - session
     - pins
     - lowest difference
     - highest difference
     - mean difference
     - optimistic
   * - ``func`` SS setup
     - 2,103
     - -3.8 (``u_bank3/free_valid``)
     - 4.4 (``u_bank2/free_slot[5]``)
     - -0.1
     - 0
   * - ``func`` FF hold
     - 2,103
     - -3.9 (``u_front_end/mem_credit``)
     - 5.2 (``u_bank0/free_valid``)
     - 0.0
     - 0

The earlier views of P19 gave -13.6 to 6.6 ps at SS with 41 pins optimistic,
and -3.3 to 12.9 ps at FF. ``u_bank3/free_slot[5]`` went from -13.6 to
-3.0 ps and ``u_front_end/cmd_data[211]`` from -5.6 to -0.3 ps. The
``shift`` sessions give the same differences, and ``make flat-compare-bad``
passes on these views with all 580 bank outputs of ``func`` SS optimistic
by 134.6 to 182.2 ps.

The top of run P24 is built on these views (the partitions of run P22,
whose ECO adds the skew step). ``make flat-compare`` on P24 gives
COMPARE PASS: 2,103 pins in ``func``, differences -4.9 to +4.9 ps at SS
and -4.4 to +5.6 ps at FF, none optimistic by more than 5 ps.

On the top of run P31 the same views gave -5.2 to +4.8 ps at SS and -3.5
to +5.0 ps at FF, with ``u_front_end/scan_out`` optimistic by 5.2 ps
(COMPARE FAIL). Of those 5.2 ps, 3.3 ps came from the port budget's
reference register. Flat, the mean clock arrival that sets the port
budgets counts every partition register, and the partitions then came 1.3
to 6.4 ps before the top's own register mean at SS, so the flat reference
was 3.3 ps earlier than the one on the views, where a partition is one
cell. The top's trim stage now brings the partitions to within 1.4 ps of
the mean at SS (*LAB implementation plan and specification*, Clock trees), and on
the top of run P32 the same views give -4.7 to +4.8 ps at SS and -3.5 to
+5.0 ps at FF, none optimistic by more than 5 ps (COMPARE PASS;
``u_front_end/scan_out`` -0.6 ps).

Known weaknesses
================

The partitions of release 1.4 equal, stage by stage, those of run P22.
The figures below are those of the top of run P32.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - top setup
     - met with +1.2 ps at SS (flow report +7.6 ps); hold +4.0 ps at
       FF. The closest paths run from the ``mem_req_ready`` input (500 ps
       external budget) to the request queue of ``u_mem_slice``. The flow
       times SS and FF in one session and sets the port budgets against
       the register nearest the mean at both corners, while sign-off
       takes the one nearest the mean at SS, 6.4 ps later
   * - flat timing
     - met: ``func`` setup +0.7 ps at SS (the same ``mem_req_ready``
       paths), hold +2.7 ps at FF, PHY paths met (hold at least +4.5
       ps). Hold inside the partitions has little
       margin at FF (``front_end`` +3.6 ps alone)
   * - partition views against flat timing
     - ``flat-compare`` passes with 0.3 ps to spare: ``u_bank3/free_valid``
       is 4.7 ps optimistic at SS against 5 ps. The comparison depends on
       the partitions' registers staying near the top's register mean,
       which the trim stage sets for this layout
   * - top clocks
     - the clock report passes at SS and FF (rx_clk -20.6 to +21.4 ps at
       SS). The rx reset synchronizer and ``u_rx_fifo.u_rx_flush`` are
       placed in the spine band, east of the ``front_end`` column, and
       their tap's hop from the rx_clk trunk runs around the column's
       south end through one repeater
   * - top mutants
     - the check passes with 29 of 30 caught. The survivor inverts the
       write clock of ``u_write_buffer.u_high``. Its write inputs come from
       ``core_clk`` flops and hold from one rising edge to the next, so the
       word is only stored half a cycle early, which only a read of the
       slot at the edge of its own write could show. No such read occurs,
       because a write takes a free hazard entry, chosen from the
       registered valid bits, while forwarded reads and ``ext_queue``
       sends read valid entries, and ``ext_queue`` frees an entry at the
       edge of its read. A probe in the RAM model found no such read in
       any bench run
   * - TX PHY model
     - takes a word in every ``tx_clk`` cycle. Only the run with the
       slower ``tx_clk`` (``test=backpressure``) fills ``tx_fifo`` to the
       three-entry margin behind ``tx_ready``
   * - latency figure
     - the testbench gives 16 core cycles against the limit of 16, because
       it counts the later edge when a ``tx_clk`` edge maps to two core
       edges, where the pipeline table gives 15
   * - SRAM and PHY views
     - typical only (see Estimates)
   * - SPEF corners
     - one extraction serves SS, TT and FF
   * - top Liberty
     - written from the final top of P32 and read by the hand-off check
       only; no design above the top has been timed with it
