=========================================
LAB implementation plan and specification
=========================================

LAB is the Interlaken Look-Aside memory bridge of a serial-attached
table-memory chip. Commands arrive as 256-bit words from a receive PHY on the
west edge, are checked and decoded, are served from four on-die bank slices
(32 KB) or forwarded to an external DRAM controller on the north edge, and
leave in command order as 256-bit responses through a transmit PHY on the east
edge. The kit is ASAP7, the core clock is 900 MHz, and the sustained rate is
one command per PHY word cycle (875 million commands per second).

This document fixes the data formats, the units and their ports, the pipeline
and the protocols between units, and derives the main sizes and margins. The
port and register view seen by a user of the block is in *LAB interface*.

Names
=====

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module, top level
     - ``lab_top``
   * - hardened partitions
     - ``front_end`` (``u_front_end``), ``bank_slice`` (``u_bank0`` to ``u_bank3``)
   * - modes
     - ``func``, ``shift``
   * - clocks (SDC name equals the port)
     - ``core_clk`` 900 MHz, ``rx_clk`` and ``tx_clk`` 875 MHz, ``mgmt_clk`` 100 MHz
   * - top resets (asynchronous assert, active low)
     - ``core_rst_n``, ``rx_rst_n``, ``tx_rst_n``, ``mgmt_rst_n``
   * - PHY macros
     - ``serdes_rx_phy`` (``u_rx_phy``), ``serdes_tx_phy`` (``u_tx_phy``)
   * - PHY lanes (top ports)
     - ``rx_lane_p[11:0]``, ``rx_lane_n[11:0]``, ``tx_lane_p[11:0]``, ``tx_lane_n[11:0]``
   * - sizing parameter
     - ``HAZARD_ENTRIES`` of ``front_end`` (32 to 64)

Words, registers and top ports
==============================

The command and response words, the CRC-24, the address map, the top-level
ports, the PHY pins, the registers and the behaviour of each port under
reset are specified in *LAB interface*. This document uses its names.

Clocks and resets
=================

All four clocks are mutually asynchronous. Each reset port is synchronized
into its own domain by a ``reset_sync`` (two flops with asynchronous clear,
not scanned). All other logic uses synchronous resets from that output. In
``shift`` mode ``test_mode`` is high and holds every synchronized reset
inactive.

A domain that keeps running while another domain is reset sees the foreign
reset only as the other side's flush level (see Resets of one domain),
through an ordinary two-flop ``sync_cell``, and uses that level as a
synchronous flush. The asynchronous output of a
``reset_sync`` is used only to force the handshake outputs ``mem_req_valid``,
``mem_rsp_ready`` and ``reg_ack`` low at once.

Partition resets: the top passes its synchronized ``core_clk`` reset to each
partition's ``rst_n`` port (synchronous, active low), which the partition
registers before use. Its outputs are therefore quiet from the second edge
at which it samples ``rst_n`` low, and ``front_end`` takes a command from
the second edge at which it samples ``rst_n`` high.

Clock trees
===========

Each level builds its register trees with the tree builder (``BUFx12``
buffers, clock wires estimated on M5). Three kinds of clock pin stay off
those trees while they are built and are joined afterwards:

.. list-table::
   :header-rows: 1

   * - pin
     - joined to
     - target arrival
   * - SRAM clock
     - a ``BUFx12`` of its own, fed from the lowest tree net that meets the
       target, beside that net's tree buffer
     - the mean arrival at the registers of its clock
   * - PHY ``word_clk``
     - as an SRAM
     - the mean arrival at the registers of ``rx_clk`` or ``tx_clk``
   * - partition ``core_clk``
     - as an SRAM, from the root if need be
     - the top's register mean less the partition's own insertion delay,
       which its views state

A pin that is still more than 10 ps early gets ``BUFx12`` delay buffers in
series. The tree builder balances the ungated registers against those behind
clock gates by a chain of delay buffers at the root, and the flow takes
buffers out of that chain while the ungated registers are more than 15 ps
after the mean. The SRAM clock pin carries about 50 fF, so it is never hung
on a register leaf directly. A register more than 40 um from its leaf
buffer moves to the nearest leaf that is at most half as far, on its own
branch when it is behind a clock gate and anywhere on its clock's ungated
tree otherwise. ``make clock-report-LEVEL`` measures insertion
and skew at each corner, and holds registers within 30 ps of their mean and
SRAM, PHY and partition registers within 50 ps of it.

The routed clock does not keep the tree stage's balance. Leaf nets are
routed mostly on M2 and M3 and the upper nets on M4 and M5, at 27 to 65
ohm/um with their vias against the 19 ohm/um of the M5 estimate, and 1.1 to
1.4 times their half perimeter. Branches with long nets come out later and
delay chains earlier. On the routed ``front_end`` of run P19 the registers
moved 7.3 ps rms against their mean from the tree stage's figure, and a
global route of the tree database predicted them hardly better (6.9 ps rms).
The partitions' ECO stage therefore corrects the tree on the extracted wires
at SS before timing repair. The highest delay buffer of the tree builder
whose registers lie on average more than 15 ps after their clock's mean, and
all after it, is taken out when its earliest register then stays within 25
ps of the mean. The highest tree cell whose registers lie on average more
than 20 ps before the mean, and all more than 10 ps before it, gets a
``BUFx4`` ahead of its clock pin. Any such change sends the partition
through the ECO's detailed route.

At the top, each clock runs from its port on a trunk of ``BUFx12``
buffers placed by script (``flow/clock_trunk.tcl``) along named lines of
the floorplan: the strips north and south of the banks, the spine band,
the RX column, the reorder column, and for ``core_clk`` the plain channel
between the bank columns, in which it climbs from the south strip to the
spine and on to the north strip. A buffer stands only where rows are, so
a line across a partition is one unbuffered hop, over which the top can
route only on M7; the ``core_clk`` trunk crossed ``u_bank2`` and
``u_bank0`` that way until run P17, and those two hops came 54 and 76 ps
later once routed than on the placement estimate that the trunk is
balanced on. Every register group, SRAM, PHY and partition clock pin hangs
on the trunk node that reaches it soonest through a tap buffer of its own,
the tree builder works only below the taps, and delay buffers ahead of the
early taps bring every group to the latest one. The tree builder balances
each tap's subtree on its own, so a few registers close to a tap can still
come out early. Registers more than 20 ps before their clock's mean then
get a chain of ``BUFx4`` delay buffers ahead of their own clock pins, one
for each delay step that the tap balance measured.

The top's ECO stage adjusts the routed tree in two ways before timing
repair, on the extracted wires at SS:

* A leaf with a register clock pin whose slew exceeds 55 ps has its sinks
  grouped within 15 um of each other, and each group gets a ``BUFx12`` at
  its centre, driven from the leaf itself, with repeaters on any hop from
  the leaf's driver longer than 30 um. No sink then comes behind more than
  its own group's buffer and the repeaters on its hop. (Run P16 chained the
  group buffers from the nearest group to the farthest, which put one rx_clk
  port register 145.6 ps after the other.)
* Port registers of ``core_clk``, ``rx_clk`` and ``tx_clk`` that arrive more
  than 40 ps before their clock's mean are delayed. The stage climbs from
  each such register's leaf to the highest tree net that feeds no port
  register of that clock within 40 ps of the mean and no partition, SRAM or
  PHY clock pin below a buffer, and puts ``BUFx12`` delay buffers in series
  at its loads, other than such clock pins on the net itself, until the
  group comes within 8 ps of 20 ps before the mean. The limit on
  port-register skew is 5% of the period (55.6 ps for ``core_clk``) about
  the mean, at every corner. The port registers are those at the ends of
  timed paths from the inputs and to the outputs; for ``rx_clk`` and
  ``tx_clk`` these are the reset synchronizers, whereas sign-off also counts
  other registers of those clocks (``u_rx_fifo.u_rx_flush.foreign`` in run
  P16), which this step does not see.

Only the new and resized cells move in the legalization after repair. The
changed nets are routed globally around the guides of the others, every
signal wire is then removed, and the detailed router follows the kept
guides; with the wires of unchanged nets kept, it stopped with DRT-1231 on a
kept net (run P16). The ECO runs three times: the first round starts from
the routed top and its extraction (``5_2_route``), the second from the first
round's routed result and its own extraction (``5_3_eco``, writing
``5_4_eco2``), the third likewise from the second's (writing ``5_4_eco3``).
Each round repairs setup with a 20 ps margin and hold with a 5 ps margin.
The third round exists because a net that the second round made came to
326 ps of slew once routed, against 320 ps (run P23).

Each round begins, before any estimate, with threshold swaps of clock
buffers (``flow/clock_late.tcl``): a leaf whose registers are on average
more than 20 ps after their clock's register mean at SS takes SLVT buffers
from its leaf buffer upwards, one level a pass, and a leaf more than 22 ps
before the mean takes an RVT leaf buffer. The swaps keep every pin and wire,
so they are measured exactly on the round's extraction (run P24).

Each round repairs on the router's estimate of the nets that it changes, and
the routed result of the second round fell 7 to 15 ps short of it (run P19).
The next stage (``flow/eco_vt.tcl``, ``5_5_vt``) therefore changes no
placement and no wire. On the last round's routed
database and its own extraction, it gives cells on paths with less than
10 ps of setup slack at SS the SLVT flavour of the same cell, whose layout
differs in the threshold implant alone. Each path gives up the cell with the
largest delay in each pass. A cell with less than 12 ps of hold slack at
either corner keeps its flavour. The stage lists the swapped cells in
``5_5_vt.swaps`` and reports the SLVT share of the top's cells.

Two stages then balance trunk taps whose routed hop is far longer than the
straight wire on which the tree was sized. A hop cannot cross a partition
below M7, so the hop from the RX trunk to the tap of the rx reset
synchronizer and ``u_rx_fifo.u_rx_flush``, which are placed in the spine
band, runs around the south end of the ``front_end`` column (291 um for a
straight 103 um). A clock hop whose far pin has more than 280 ps of slew at
SS gets ``BUFx12`` repeaters at most 150 um apart along its global-route
guides (``flow/eco_tap.tcl``, ``5_6_tap``). On the extraction of that
result, a tap with a register more than 20 ps after its clock's mean at SS
or FF loses delay buffers from the end of its chain (``flow/eco_trim.tcl``,
``5_7_trim``, which the final stage reads). One extraction serves every
corner, so a wire keeps its delay at FF while the cells are about a third
faster, and a tap behind a long hop is later against the mean at FF than
at SS. The count removed is the one that leaves the tap's registers nearest
the mean at the worse corner.

The same stage brings early partition taps nearer the mean. The tree sets a
partition tap's delay in whole delay buffers of about 26 ps at SS, so a
partition's registers (its clock pin plus the mean insertion written beside
its view) can come several ps before the top's register mean. Flat timing
counts the partitions' registers in the mean by which the port budgets are
set, and the top's sign-off on the views does not, so the flat budgets are
then set against an earlier register. The delay buffers of an early
partition tap are swapped from LVT to the RVT cell of the same size, one at
a time from the partition end of the chain, while each swap brings the
partition nearer the mean at the worse of SS and FF. A swap keeps
footprint, pins and wires, so the extraction stays valid.

Core pipeline
=============

Every partition port is registered inside the partition, so each crossing of
a partition edge is one register-to-register path through top wiring. The
request bus and the return bus both run west to east with one register stage
at each of the two bank taps. ``u_bank0`` (north) and ``u_bank2`` (south)
sit at tap 0, ``u_bank1`` and ``u_bank3`` at tap 1.

Edges are counted in ``core_clk`` cycles from the edge at which ``rx_fifo``
presents a command (edge 0) and hold for a read that meets no contention.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 0
     - ``rx_fifo`` output word
     - top
   * - 1
     - command input register
     - ``front_end``
   * - 2
     - decode, CRC partial sums, window compare
     - ``cmd_decoder``
   * - 3
     - CRC result, hazard compare with bypass
     - ``cmd_decoder``, ``hazard_table``
   * - 4
     - resolve, allocate, issue (the issue edge, I)
     - ``dispatch``
   * - 5
     - output register
     - ``front_end``
   * - 6
     - request tap 0
     - ``spine_stage``
   * - 7
     - request tap 1; bank input register at tap 0
     - ``spine_stage``, ``bank_slice``
   * - 8
     - bank input register at tap 1; SRAM input edge at tap 0
     - ``bank_slice``
   * - 9 / 10
     - SRAM data register at tap 0 / 1
     - ``bank_slice``
   * - 10 / 11
     - bank return output register at tap 0 / 1
     - ``bank_slice``
   * - 11
     - return tap 0
     - ``spine_stage``
   * - 12
     - return tap 1
     - ``spine_stage``
   * - 13
     - reorder buffer write, or bypass to the head
     - ``reorder_buffer``
   * - 14
     - response encode
     - ``resp_encoder``
   * - 15
     - ``tx_fifo`` write
     - ``tx_fifo``

The bound of 16 core cycles therefore holds with one cycle in hand. A bank at
tap 0 takes its request a cycle earlier and returns it through one more
return tap than a bank at tap 1, so every bank and the forwarded path meet the
return bus in the same slot. A forwarded read reads the write buffer at edge 4
and is carried in ``front_end`` to the head, which it leaves at edge 10 to
meet return tap 0 at edge 11, as a read from a bank at tap 0 does. The
testbench reads the latency from the PHY pins and may count one cycle more
when a ``tx_clk`` edge maps to two ``core_clk`` edges, so 16 is its limit.

Return slots
------------

Every issue edge I defines one return slot. The slot passes return tap 0 at
I+7, return tap 1 at I+8 and reaches the reorder buffer at I+9. Dispatch
gives every slot an owner, fixed at the issue edge and carried on the request
bus with the command of that cycle (``req_owner``):

.. list-table::
   :header-rows: 1

   * - owner
     - meaning
   * - 0 to 3
     - bank 0 to 3: the bank of a read issued at I; for a cycle with no read,
       bank n mod 4, where n counts every ``core_clk`` cycle from the reset,
       read cycles included
   * - 4
     - head: a read forwarded from the write buffer, injected at the head
   * - 5
     - external: an external read issued at I

Only the owner may fill a slot. A bank that owns a slot puts the oldest
completion from its return buffer into it; a read that is on time passes its
return buffer in the same cycle. External read data is written into the
reorder buffer in any slot that arrives there empty, and slots owned by
"external" are never filled by a bank, so each external read has one slot of
its own. The ownership reaches each bank with the request bus, three cycles
before the bank's return output register must hold the completion, and never
depends on a valid bit seen on the return bus. Two banks can therefore never
fill one slot, even the two banks that share a tap, and a late completion
never needs a slot that is already used.

The spine decodes the request bus at each tap: a bank sees ``req_valid`` only
for commands addressed to it and ``slot_mine`` when it owns the slot of that
cycle. The bank delays ``slot_mine`` by three cycles, to its return output
register. The slot of issue edge I then moves as follows:

.. list-table::
   :header-rows: 1

   * - edge
     - request side
     - return side
   * - I
     - dispatch fixes the owner; a forwarded read reads its write buffer slot
     -
   * - I+1
     - ``front_end`` output register drives ``req_owner``
     -
   * - I+2
     - request tap 0 decodes ``slot_mine`` for banks 0 and 2
     -
   * - I+3
     - request tap 1 decodes ``slot_mine`` for banks 1 and 3; the bank input
       register at tap 0 takes ``slot_mine``
     -
   * - I+4
     - the bank input register at tap 1 takes ``slot_mine``
     -
   * - I+6
     -
     - return output register of the owner at tap 0, or ``fwd_valid`` and
       ``fwd_data`` at the head
   * - I+7
     -
     - return tap 0 takes the slot; return output register of the owner at
       tap 1
   * - I+8
     -
     - return tap 1 takes the slot
   * - I+9
     -
     - the reorder buffer writes the slot's data, or external data if the
       slot is empty

Flow control
------------

Every stream into ``front_end`` and out of it uses credits, so a request
that is sent always has a place.

.. list-table::
   :header-rows: 1

   * - stream
     - storage
     - credits
     - returned when
   * - ``rx_fifo`` to ``front_end`` commands
     - 8-entry command queue in ``front_end``
     - 8, counted in ``rx_fifo``
     - a command leaves the queue for the decoder (``cmd_credit``)
   * - ``dispatch`` to bank b
     - occupancy of the bank (queue, pipeline, return buffer), 16
     - 16 per bank, counted in ``dispatch``
     - a read leaves through the return output, a write is written
       (``bank_credit``)
   * - ``dispatch`` to reorder buffer
     - 128 entries
     - 128, counted in ``dispatch``
     - an entry's response is written into ``tx_fifo`` (``rob_credit``)
   * - ``ext_queue`` to ``mem_slice`` requests
     - 4 entries
     - 4, counted in ``ext_queue``
     - the DRAM controller takes a request (``mem_credit``)

``rx_fifo`` can use a returned credit from the edge after the one at which
it samples ``cmd_credit``.

Partition ports
===============

Widths use ``E = HAZARD_ENTRIES`` for entry numbers, which are always 6 bits
wide (``slot``, 0 to 63).

``front_end`` (all in ``core_clk``):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - scan (tied off in RTL, stitched by the flow)
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 256
     - command word from ``rx_fifo``
   * - ``cmd_credit``
     - out
     - 1
     - one command queue entry freed
   * - ``window_base``
     - in
     - 21
     - ``WINDOW_BASE[31:11]``, static while traffic runs
   * - ``req_valid``, ``req_write``, ``req_bank``, ``req_row``, ``req_be``,
       ``req_wdata``, ``req_rob``, ``req_slot``
     - out
     - 1, 1, 2, 9, 16, 128, 7, 6
     - bank request bus
   * - ``req_owner``
     - out
     - 3
     - owner of the slot of this cycle (every cycle)
   * - ``fwd_valid``, ``fwd_data``, ``fwd_rob``
     - out
     - 1, 128, 7
     - forwarded read data at the head of the return bus, in its slot
   * - ``alloc_valid``, ``alloc_rob``, ``alloc_tag``, ``alloc_op``,
       ``alloc_status``, ``alloc_done``, ``alloc_ext``
     - out
     - 1, 7, 12, 4, 2, 1, 1
     - reorder buffer allocation: response opcode and status (the low two
       bits of the response's status; the front end makes no other code), done at once
       (writes and errors), awaiting external data (external reads that
       are not forwarded)
   * - ``rob_credit``
     - in
     - 1
     - one reorder buffer entry freed
   * - ``bank_credit``
     - in
     - 4
     - one occupancy unit freed in bank b
   * - ``bank_free_valid``, ``bank_free_slot``
     - in
     - 4, 4 x 6
     - bank b has written the write of hazard entry ``slot``
   * - ``mreq_valid``, ``mreq_write``, ``mreq_addr``, ``mreq_be``,
       ``mreq_wdata``, ``mreq_id``
     - out
     - 1, 1, 32, 16, 128, 7
     - external request to ``mem_slice`` (id is the reorder index)
   * - ``mem_credit``
     - in
     - 1
     - one ``mem_slice`` request entry freed
   * - ``cmd_error``
     - out
     - 1
     - one command answered with status 8'h01 or 8'h02

``bank_slice`` (all in ``core_clk``):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - scan
   * - ``req_valid``, ``req_write``, ``req_row``, ``req_be``, ``req_wdata``,
       ``req_rob``, ``req_slot``
     - in
     - 1, 1, 9, 16, 128, 7, 6
     - request for this bank
   * - ``slot_mine``
     - in
     - 1
     - this bank owns the slot of this request-bus cycle
   * - ``ret_valid``, ``ret_data``, ``ret_rob``
     - out
     - 1, 128, 7
     - completion placed in the slot at this bank's tap
   * - ``credit``
     - out
     - 1
     - one occupancy unit freed
   * - ``free_valid``, ``free_slot``
     - out
     - 1, 6
     - a write of hazard entry ``free_slot`` has been written to the SRAM

A bank processes its requests in order. A full write is one SRAM write. A
partial write reads the row, merges the enabled bytes and writes the row back
before the next request uses the SRAMs. A read issued after a write to the
same row returns the written data.

Hazard rules
============

Every accepted write takes a hazard entry, and the write buffer slot of the
same index, until it is performed: an on-die write until its bank reports it
written, an external write until ``ext_queue`` sends it to ``mem_slice``. A
new write to an address clears the youngest flag of the older entry for that
address, so a read matches at most one entry. The compare of a command in
stage 3 bypasses from the write being issued at the same edge, which takes
priority over the table. A read that matches a full write is forwarded: it
reads the slot from the write buffer at its issue edge and carries the data to
the head of the return bus. A read that matches a partial write waits at
dispatch until that entry is freed, and then goes to its bank or to
``ext_queue``. A write that finds no free entry stalls dispatch. Write
responses are posted: they are done when the write is issued.

While a read waits at dispatch no other command issues, so no entry can be
allocated. Watching the valid bit of the matched entry is then the same as
comparing again in every cycle. Writes to one address are performed in order
(one bank queue, or the in-order ``ext_queue``), so the youngest entry for an
address is always freed last, and a read released by that free matches no
other entry.

Four further rules close cases that the dispatch model found (see *LAB
protocol models*):

* A write that waited at dispatch keeps its stage 3 match. When it is given
  the entry that it matched, which was freed meanwhile, the allocation wins
  over the clear of the youngest flag, so the new entry is the youngest.
* An entry freed at an edge can be allocated from the next cycle on, never in
  the cycle of its free.
* The write buffer is written at the write's issue edge. A slot read and
  written at one edge returns the old data, which the rule above keeps from
  mattering.
* The bypass comes only from a write that is executed (good CRC and a valid
  opcode). A forwarded read held for a reorder credit still reads its matched
  slot, which no write can take while the read holds dispatch.

External memory
===============

``ext_queue`` holds up to 48 external reads and writes in issue order. The write data
of an external write is read from the write buffer when the write reaches the
head; a forwarded read has priority for the read port. ``mem_req_id`` carries
the reorder buffer index. The DRAM controller must perform requests to one
address in the order in which ``mem_req`` accepted them, and answers reads
only. A response whose id is not awaiting external data is taken, discarded
and counted in ``RSP_DISCARDS``. A response with ``mem_rsp_error`` set gives
an error response with status 8'h03. ``mem_slice`` holds four request entries
and two response entries, and its ``mem_rsp_ready`` is a register.

Top level
=========

The top-level ports and the PHY pins are listed in *LAB interface*. The
PHY macros are instances inside the top. The requirements place their lanes
and analog supply beyond the block, and this plan reads that as follows: the
lanes pass through the top's edge as ports, and the lane wiring, bumps, ESD
protection, termination and the analog supply lie beyond ``lab_top``. A
hardened ``lab_top`` lets nothing be routed over a PHY, so boundary pins are
the only way chip integration can reach the lanes. Each lane port is wired
straight to its PHY pin, with no logic and no buffer.

The lane count follows from the command rate with Interlaken's overhead
(*Interlaken Protocol Definition*, its sections on control words and on the
Meta Frame). A 256-bit command is four 64-bit words and at least one burst control word,
so it takes 5 x 67 = 335 line bits with 64b/67b coding, and a MetaFrame of
2,048 words loses 4 to framing. 875 million commands per second then need
875e6 x 335 x 2048 / 2044 = 293.7 Gb/s each way. Twelve lanes at
25.78125 Gb/s, a standard Interlaken lane rate, carry 309.4 Gb/s, which
leaves 5.3%. Each PHY therefore has 12 NRZ differential pairs. The lane rate
is an assumption that the delivered PHYs must meet.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``rx_fifo``
     - ``rx_clk`` to ``core_clk``, 16 words of 256 bits in flops, Gray
       pointers, ``rx_pause``, drop counter; presents commands to
       ``front_end`` against 8 credits
   * - ``spine_stage``
     - one register stage of the request bus and of the return bus at one tap
       (two instances)
   * - ``reorder_buffer``
     - 128 entries; data in two ``ram_2p_128x64``, tag, opcode and status in
       one ``ram_2p_128x64``; done, external-wait and external-error bits in
       flops; drains in order
   * - ``resp_encoder``
     - builds the response word and its CRC
   * - ``tx_fifo``
     - ``core_clk`` to ``tx_clk``, 16 words in flops, Gray pointers
   * - ``mem_slice``
     - four-entry request FIFO to ``mem_req_*``, two-entry response FIFO from
       ``mem_rsp_*``
   * - ``reg_port``, ``csr_block``
     - register port handshake in ``mgmt_clk``, registers in ``core_clk``

Top-internal interfaces:

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
   * - ``rx_fifo``, ``front_end``
     - ``cmd_valid``, ``cmd_data[255:0]``; ``cmd_credit`` back
   * - ``spine_stage`` tap 1, ``reorder_buffer``
     - ``ret_valid``, ``ret_data[127:0]``, ``ret_rob[6:0]`` (the slot at the
       reorder buffer)
   * - ``mem_slice``, ``reorder_buffer``
     - ``ersp_valid``, ``ersp_id[6:0]``, ``ersp_data[127:0]``,
       ``ersp_error``; ``ersp_ready`` back, high in a cycle whose slot is
       empty
   * - ``reorder_buffer``, ``resp_encoder``
     - ``head_valid``, ``head_op[3:0]``, ``head_tag[11:0]``,
       ``head_status[7:0]``, ``head_data[127:0]``
   * - ``resp_encoder``, ``tx_fifo``
     - ``rsp_valid``, ``rsp_data[255:0]``
   * - ``tx_fifo``, ``reorder_buffer``
     - ``tx_ready``: at least three entries free as seen by the core side;
       the reorder buffer starts a response only while it is high
   * - ``reorder_buffer``, ``front_end``
     - ``rob_credit``, one pulse for each response passed to the encoder
   * - ``reorder_buffer``, ``csr_block``
     - ``rsp_discard`` (pulse), ``mem_error`` (pulse)
   * - ``front_end``, ``csr_block``
     - ``cmd_error`` (pulse); ``window_base[20:0]`` back
   * - ``rx_fifo``, ``csr_block``
     - ``rx_drops_gray[15:0]``, a Gray count in ``rx_clk``

Wrappers
--------

Every SRAM, clock gate and synchronizer is instantiated through a wrapper:

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``ram_sp_256x64``
     - ``fakeram_256x64`` (single port, ``ce_in``, ``we_in``, ``addr_in``,
       ``wd_in``, ``rd_out``); read data follows the clock edge that latches
       the address
   * - ``ram_2p_64x64``, ``ram_2p_128x64``
     - ``fakeregfile_64x64``, ``fakeregfile_128x64`` (write port ``wclk``,
       ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in`` tied to all ones;
       read port ``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``). Both
       clocks are ``core_clk``. A read and a write of one address at the same
       edge return the old data.
   * - ``clock_gate``
     - ``ICGx1_ASAP7_75t_R``; enable latched while the clock is low, test
       enable from ``scan_en``
   * - ``sync_cell``
     - two flops in the destination clock; the first is not scanned
   * - ``reset_sync``
     - two flops with asynchronous clear, released in the destination clock;
       output forced inactive by ``test_mode``

Scan
====

Full scan, with every flop scanned but the first stage of each synchronizer
and the flops of ``reset_sync``. Each chain stays in one clock domain. The
PHYs join no chain.

Within a chain, neighbours share a clock gate wherever possible. The chain is
built from runs of flops on one clock net (a gate's output or the root), each
run in bands of 10 um, and the runs are taken nearest first from the scan
input. Two gated branches can differ by 25 ps at FF, more than a shift path
has to spare for hold, so a chain ordered by location alone needed a hold
buffer on most scan inputs.

.. list-table::
   :header-rows: 1

   * - top chain
     - contents
   * - 0
     - ``rx_clk`` flops of the top
   * - 1
     - ``tx_clk`` flops of the top
   * - 2
     - ``mgmt_clk`` flops of the top
   * - 3
     - ``core_clk`` flops of the top
   * - 4
     - ``u_front_end`` chain
   * - 5 to 8
     - ``u_bank0`` to ``u_bank3`` chains

Resets of one domain
====================

A reset of one domain flushes every FIFO that the domain touches, on both
sides, and the other domains keep running. No port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rx_rst_n``
     - ``rx_fifo`` is emptied on both sides. Words delivered by the RX PHY
       while the rx side or the core side of ``rx_fifo`` is in reset are
       dropped. ``rx_pause`` is high from the start of the reset until both
       sides of ``rx_fifo`` run again.
       ``RX_DROPS`` is cleared. Commands already passed to ``front_end`` are
       executed and answered.
   * - ``core_rst_n``
     - Every command in flight is lost, except that responses already in
       ``tx_fifo`` may leave before its tx side sees the reset.
       ``rx_fifo`` and ``tx_fifo`` are emptied on both sides. The rx side
       raises ``rx_pause`` and drops and counts words until both sides of
       ``rx_fifo`` run again.
       ``mem_req_valid`` and ``mem_rsp_ready`` fall as soon as the reset is
       asserted. The DRAM controller is reset with ``core_rst_n``. A
       register access in progress ends with ``reg_ack`` and ``reg_error``;
       a new access waits until the register port's core side is out of
       reset.
   * - ``tx_rst_n``
     - ``tx_fifo`` is emptied on both sides and the words in it are lost.
       ``tx_valid`` is low. The core side holds further responses in the
       reorder buffer until the tx side is out of reset, and then sends them
       in order.
   * - ``mgmt_rst_n``
     - ``reg_ack`` falls as soon as the reset is asserted. An access in
       progress is abandoned and performs nothing that has not been
       performed. Both toggles of the register port are cleared before the
       next access.

Each side of a FIFO holds a flush level from its own reset until eight
cycles of its own clock after the reset ends (``domain_flush``). The other
side's clock is within 3% of the same rate, so it always sees that level
through its ``sync_cell``, however short the reset was. The running side stops
as soon as it sees the level and clears its pointers one cycle later. The
reset side clears its own pointers from the fifth cycle of the stretch, when
the other side has stopped reading them. Neither side moves a word while
either level is seen, so a reset edge near a clock edge cannot load part of a
pointer. ``rx_pause`` stays high, and ``tx_valid`` low, until both sides of
their FIFO run again.

The register port uses the same scheme with a longer stretch on the core
side, because ``mgmt_clk`` is about nine times slower than ``core_clk``.

.. list-table::
   :header-rows: 1

   * - side
     - flush level held after the reset ends
     - own toggle cleared from
     - holds while
   * - FIFO, either side
     - 8 cycles of its own clock
     - the fifth cycle
     - the two clocks are within a factor of two
   * - register port, core side (``csr_block``)
     - 128 ``core_clk`` cycles
     - the 64th cycle
     - ``mgmt_clk`` is faster than 42 MHz
   * - register port, mgmt side (``reg_port``)
     - 8 ``mgmt_clk`` cycles
     - the fifth cycle
     - always, at these frequencies

The argument is the same for every pair of sides. A pointer or toggle changes
other than by its own increment only while the other side is stopped: the
other side stops within three of its own cycles of the level rising, and the
reset side clears at least two cycles after that. Each side runs again only
one cycle after it sees the other side's level fall, which is after the other
side's clear is visible. No state of this exchange survives a reset, so any
number, order or length of resets leaves both pointers or both toggles at
zero before either side moves. An earlier scheme, in which each side held a
request level until the other confirmed it, failed when a side was reset
again while the other side's confirmation was still high.

Register port handshake
-----------------------

An access is a four-phase exchange. ``reg_port`` toggles a request toggle in
``mgmt_clk`` with the address and data held. The core side sees the toggle
through a ``sync_cell``, performs the access, holds the read data and error,
and toggles its acknowledge toggle. The mgmt side sees that toggle through a
``sync_cell`` and pulses ``reg_ack`` for one ``mgmt_clk`` cycle with
``reg_rdata`` and ``reg_error``. The cycle rules of ``reg_req`` and
``reg_ack`` are given in *LAB interface*. When the mgmt side sees the core
side's flush level while an access is in progress, it ends that access with
``reg_ack`` and ``reg_error``. Neither side starts an access while either
flush level is seen, so a short core reset leaves both toggles at zero and no
access is performed twice.

Clock-domain FIFOs
==================

Both FIFOs hold 16 words in flops, with Gray pointers through two-flop
``sync_cell`` synchronizers. With zero-delay flops, as in RTL simulation, and
with no stall:

* a word written into ``rx_fifo`` at ``rx_clk`` edge w is presented to
  ``front_end`` at the third ``core_clk`` edge strictly after w (edge 0 of the
  pipeline table);
* a word written into ``tx_fifo`` at ``core_clk`` edge c is launched on
  ``tx_data`` at the third ``tx_clk`` edge strictly after c, and the TX PHY
  captures it at the next ``tx_clk`` edge.

Depth and pause threshold
-------------------------

The write side of ``rx_fifo`` raises ``rx_pause`` while it counts nine or more
entries in use. It learns of a read only after the pointer round trip. A word
written at ``rx_clk`` edge w is read at the third ``core_clk`` edge after w
and seen by the write side at the second ``rx_clk`` edge after that, which is
3 or 4 rx cycles after w with zero-delay flops (2 to 3 core cycles of 1,111 ps
and 1 to 2 rx cycles of 1,142 ps). At the full rate the write side therefore
counts at most four entries in use in simulation, which a sweep over the
phases of the two clocks confirms, and at most six in silicon, where each of
the two synchronizers may take one more cycle. The threshold of nine is three
above that, so traffic that is not stalled never raises ``rx_pause``.

Once the count reaches nine, at most six more words arrive: one while
``rx_pause`` is registered, one while the PHY samples it, and four that the
PHY may still deliver. The fill then reaches at most 15 of the 16 entries,
with one in hand. A stall of any length is absorbed without loss, because the
eight command credits stop ``rx_fifo`` presenting and the pause then holds the
PHY. A word that arrives while all 16 entries are in use is dropped and
counted in ``RX_DROPS``.

The core side of ``tx_fifo`` counts at most five entries in use at the full
rate (seven in silicon), and ``tx_ready`` needs three free, so the reorder
buffer would stop only at 13 entries in use. The lagging count therefore never
throttles the rate.

Sizes of the tables and queues
==============================

An on-die write holds its hazard entry from its issue edge I until
``front_end`` has registered its bank's free. The bank writes the SRAM at I+4
(tap 0) or I+5 (tap 1) for a full write, reports it at I+5 or I+6, and the
entry is clear at I+7 or I+8. At one full write in every core cycle, at most
eight entries are held by on-die writes. A burst of partial writes to one bank
holds at most that bank's 16 credits before dispatch stalls, because the other
banks drain faster than commands arrive. An external write holds its entry
until ``ext_queue`` passes it to ``mem_slice``, which takes at least three
cycles and longer while the controller holds ``mem_req_ready`` low. The
external queue holds 48 requests, so that writes waiting for the controller,
together with one bank's 16, can use every entry of a 64-entry table. It also
absorbs a controller stall of 48 external commands before dispatch stops.

.. list-table::
   :header-rows: 1

   * - ``HAZARD_ENTRIES``
     - ``ext_queue`` depth for every entry to be usable
     - placed cells in all, estimated from synthesis of ``front_end``
   * - 32
     - 16
     - about 101,000
   * - 48
     - 32
     - about 104,000
   * - 64 (chosen)
     - 48
     - 106,944 (placed, run P3)

``HAZARD_ENTRIES`` is 64, the value that comes nearest the requirement's
107,000 cells, with an external queue deep enough that every entry can hold a
write. With the first external queue of 16 entries, at most about 34 entries
of a 64-entry table could ever be in use (review table, F-2).

The final value is set from the synthesized cell count of ``front_end`` and
the utilization of its column. The write buffer has 64 slots at any value,
since a slot shares its index with its entry.

.. list-table::
   :header-rows: 1

   * - storage
     - size
     - held at the full rate
   * - command queue
     - 8 credits
     - about 4, the ``cmd_credit`` loop
   * - bank occupancy
     - 16 credits per bank
     - about 7 for reads to one bank at one per cycle; the rest holds
       requests behind a read-modify-write
   * - reorder buffer
     - 128 entries
     - about 13 for on-die commands (allocation at edge 4, credit back
       after edge 15), which leaves about 110 cycles of controller round
       trip for external reads at one per cycle
   * - ``mem_slice`` requests
     - 4 credits
     - a loop of about five cycles, so external requests run at about 0.8
       per cycle; the rate of the requirement is for on-die traffic

Timing budgets
==============

Partition port budgets
----------------------

Every partition port is registered inside its partition, so each crossing is
one register-to-register path through top wiring. The 1,111 ps period is
shared as follows:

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

Each partition's SDC sets its input and output delays to 861 ps max (1,111
less its 250 ps) and 0 min, and applies its own 35 ps of setup uncertainty.
Inside a partition a port path therefore gets 215 ps of logic and wire, and
the flat path keeps about 70 ps beyond the top's 575 ps. That reserve covers the
skew between a partition's clock tree and the top's, which no single level
sees. Where a top register (a spine tap or ``mem_slice``) ends or starts a
path, the top owns that partition's share too.

With zero min delays, a partition meets hold on its own port paths as if the
outside added nothing. Every further hold requirement of a crossing is in the
partition's Liberty view, so the top's hold repair, which runs with those
views, fixes it in the top wiring.

Top ports and PHY pins
----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (max)
     - left inside after 35 ps of setup uncertainty
   * - ``mem_req_*``, ``mem_rsp_*``
     - ``core_clk``
     - 500 ps each way
     - 576 ps, to and from the ``mem_slice`` registers
   * - ``reg_*``
     - ``mgmt_clk``
     - 4 ns each way
     - 5,965 ps
   * - ``scan_in``, ``scan_out``
     - the chain's clock, 100 MHz in ``shift``
     - 4 ns each way
     - 5,965 ps
   * - ``u_rx_phy/rx_data``, ``rx_valid``
     - ``rx_clk``
     - 150 ps launch after ``word_clk``
     - 957 ps to the ``rx_fifo`` write registers
   * - ``u_tx_phy/tx_data``, ``tx_valid``
     - ``tx_clk``
     - 90 ps setup, 20 ps hold at ``word_clk``
     - 1,017 ps from the ``tx_fifo`` launch registers
   * - ``rx_lane_*``, ``tx_lane_*``
     - none
     - none
     - not timed by this block (no arc in the PHY views)

The lane ports carry no input or output delay and no exception, because the
PHYs time the lanes with their own serializer and clock recovery. Every
other min input and output delay at the top ports is zero. ``scan_en`` and
``test_mode`` are constant within each mode. A TX PHY path must also arrive
at least 28 ps after its ``word_clk`` edge (20 ps hold and 8 ps of hold
uncertainty) plus the skew from the ``tx_fifo`` registers to the PHY's clock
pin.

Power
=====

Static IR drop is limited to 2% of the supply on each rail, from the bump to
any cell. A cell in a partition sees the drop of the top's grid down to the
partition's M6 pins plus that of the partition's own grid, and no cell lies in
two partitions, so the limit is shared as 1.7% for the top and 0.3% for each
partition. The partition's share is small because the top's M7 straps land on
every M6 strap of the partition, which leaves the partition only its M5 and M6
straps and its rails. The top carries the current of every partition, of the
macros (138 mW, about 1.6 W/mm2 over the die) and of the PHYs (57 mA per rail
each).

.. list-table::
   :header-rows: 1

   * - level
     - grid
   * - partitions
     - M1 and M2 rails, M5 vertical and M6 horizontal straps, pins on M6;
       SRAM M4 pins joined by M5 straps over the macros
   * - top
     - the same in its own regions, M7 vertical straps over everything
       (landing on the partitions' M6 pins), M8 horizontal and M9 vertical
       straps fed at the bump positions of *LAB integration notes*
   * - PHYs
     - core supply pins on M8 and M9, joined only by the straps that feed
       them; nothing else crosses a PHY

The bump positions of each rail are 40 um apart or less, and three of each
rail lie on the straps over each PHY, so a PHY's 57 mA per rail enters close
to its pins. The platform gives M8 and M9 no resistance, so the flow sets one
for them.

Floorplan
=========

The floorplan below is the one of run P7 (``runs/runs.rst``), with the
partitions sized from their first synthesis and the RX column widened from
12 to 24 um to hold ``rx_fifo`` (its 1,520 um2 of cells had spilled east of
``front_end`` and overflowed the top's global route). The first floorplan of
the architecture, from an assumed 0.17 um2 per placed cell, put the die at
about 412 x 212 um. Coordinates are those of the top's die (437.18 x
217.08 um, core inset 1.08 um).

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - RX PHY
     - 1.08 to 31.08
     - 33.50 to 183.50
     - ``u_rx_phy`` (R0), 6 um cell keep-out
   * - RX column
     - 37.08 to 61.34
     - full core height
     - ``rx_fifo``, reset synchronizers, ``rx_clk`` tree
   * - ``front_end``
     - 61.34 to 114.91
     - 8.64 to 210.06
     - ``u_front_end`` (R0), 53.57 x 201.42 um
   * - bank row north
     - 119.23 to 238.03, 242.35 to 361.15
     - 118.80 to 209.52
     - ``u_bank0``, ``u_bank1`` (R0, pins south), 118.80 x 90.72 um each
   * - spine band
     - 119.23 to 361.15
     - 98.28 to 118.80
     - both ``spine_stage`` taps and the bus wiring
   * - bank row south
     - as north
     - 7.56 to 98.28
     - ``u_bank2``, ``u_bank3`` (MX, pins north)
   * - reorder region
     - 361.15 to 400.08
     - full core height
     - three ``fakeregfile_128x64`` at x 391.39 (R0, pins west),
       ``reorder_buffer``, ``resp_encoder``, ``tx_fifo``
   * - TX PHY
     - 406.08 to 436.08
     - 33.50 to 183.50
     - ``u_tx_phy`` (R0), 6 um cell keep-out
   * - north and south strips
     - full width
     - above 210.06, below 7.56
     - port buffers, ``mem_slice`` (north), ``reg_port`` and ``csr_block``
       (south)

Each bank slice holds its four SRAMs in two columns, one 64-bit half of the
row on each side (west column MY, east column R0, pins facing the logic), and
its pins on the spine edge. The SRAMs have their pins on one edge on M4, so
they are never rotated. ``front_end`` keeps its two ``fakeregfile_64x64``
stacked against its east edge (R0), next to the spine pins. Channels between
partitions are 4.32 um, against a limit of 12 um. The spine band is 20.52 um
because it holds the taps' registers and the buses. M7 is vertical, so top
signals cross a partition only north to south, and all west-to-east traffic
runs in the spine band. No signal is routed over a PHY.

The PHYs' lane pins sit on their outer edges on M4, the RX PHY's on its west
edge and the TX PHY's on its east edge, centred on the 150 um edge with the
two pins of a pair 0.528 um apart and pairs 3.984 um apart. Each lane port
is placed on the die edge at exactly the height of its PHY pin, so every
lane is one 1.08 um M4 stub across the core margin. With the PHYs at
y 33.50 um the lanes span y 86.3 to 130.7 um, clear of the ``rx_clk`` and
``tx_clk`` pins.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization at floorplan
     - target
   * - ``bank_slice``
     - 118.80 x 90.72
     - 51.9%
     - 52%
   * - ``front_end`` (64 entries)
     - 53.57 x 201.42
     - 53.8%
     - 54%

Cell counts
-----------

The requirements estimate 18,000 cells for a bank slice, 22,000 for
``front_end`` and 13,000 for the top's own logic, about 107,000 in all.
``HAZARD_ENTRIES`` is 64 (see *Sizes of the tables and queues*). The placed
counts of run P3 are:

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - placed (P3)
   * - ``bank_slice`` (each of four)
     - 18,000
     - 11,284
   * - ``front_end``
     - 22,000
     - 23,550
   * - ``lab_top`` own cells
     - 13,000
     - 38,258
   * - all levels
     - about 107,000
     - 106,944

The total meets the estimate, but its split differs. The two clock-domain
FIFOs hold 16 words of 256 bits in flops, 4,096 flops each plus their read
multiplexers, and with ``reorder_buffer``, the spine taps and the encoder they
bring the top to about 38,000 cells. A bank slice needs only its request
queue, return buffer and merge, about 11,300 cells. The planned sizes of this
specification are therefore 11,300 cells for a bank slice, 23,600 for
``front_end`` and 38,300 for the top. The top's count stays within the limit
of 1.5 times its locked figure of 26,000 cells at synthesis (about 35,300
cells without buffers and ties).
