=============
LAB interface
=============

LAB takes one command from each 256-bit word that the receive PHY delivers,
executes it against the on-die window or the external memory, and returns one
response word for every command through the transmit PHY, in command order.
Writes are posted. The external memory is reached through a valid/ready port
to the DRAM controller, and the registers through a request/acknowledge port
on ``mgmt_clk``. The two PHY macros are instances inside ``lab_top``, so the
command and response words are seen on the core-side pins of those macros.
The PHYs' serial lanes pass through ``lab_top``'s west and east edges as
ports and carry the PHYs' own link format.

Ports
=====

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - south
     - core clock, 900 MHz (1.111 ns); core reset
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
     - west
     - RX PHY word clock, 875 MHz (1.142 ns); rx reset
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     -
     - east
     - TX PHY word clock, 875 MHz (1.142 ns); tx reset
   * - ``mgmt_clk``, ``mgmt_rst_n``
     - in
     - 1
     -
     - south
     - register port clock, 100 MHz; mgmt reset
   * - ``mem_req_valid``, ``mem_req_write``, ``mem_req_addr``,
       ``mem_req_be``, ``mem_req_wdata``, ``mem_req_id``
     - out
     - 1, 1, 32, 16, 128, 7
     - ``core_clk``
     - north
     - external request
   * - ``mem_req_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - the controller takes the request
   * - ``mem_rsp_valid``, ``mem_rsp_id``, ``mem_rsp_rdata``,
       ``mem_rsp_error``
     - in
     - 1, 7, 128, 1
     - ``core_clk``
     - north
     - external read response
   * - ``mem_rsp_ready``
     - out
     - 1
     - ``core_clk``
     - north
     - LAB takes the response
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - ``mgmt_clk``
     - south
     - register access request
   * - ``reg_ack``, ``reg_rdata``, ``reg_error``
     - out
     - 1, 32, 1
     - ``mgmt_clk``
     - south
     - register access completion
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - south
     - both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - shift
     - south
     - scan chains 0 to 8
   * - ``rx_lane_p``, ``rx_lane_n``
     - in
     - 12, 12
     -
     - west
     - RX PHY lanes (see Lane ports)
   * - ``tx_lane_p``, ``tx_lane_n``
     - out
     - 12, 12
     -
     - east
     - TX PHY lanes (see Lane ports)

All four clocks are mutually asynchronous. Every reset is active low and may
be asserted and released at any time, for any length, with no relation to a
clock.

Lane ports
----------

Each lane port is wired straight to the PHY pin of the same name, with no
logic and no buffer. The format on the lanes is the PHY's link format, which
this block does not define, so the block's behaviour is specified at the
PHYs' core-side pins (PHY pins below). The testbench's PHY models put the
words on the lanes in a format of their own, given in *Protocol models*
(PHY models of the testbench), and the testbench checks every response at
the lane ports as well as at the TX PHY's pins.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - edge
     - pairing
     - rate (assumed)
   * - ``rx_lane_p[i]``, ``rx_lane_n[i]``, i = 0 to 11
     - in
     - west, at the heights of ``u_rx_phy``'s lane pins
     - ``p`` and ``n`` of lane i form one NRZ differential pair
     - 25.78125 Gb/s
   * - ``tx_lane_p[i]``, ``tx_lane_n[i]``, i = 0 to 11
     - out
     - east, at the heights of ``u_tx_phy``'s lane pins
     - ``p`` and ``n`` of lane i form one NRZ differential pair
     - 25.78125 Gb/s

The lane rate is an assumption on the PHYs, derived in the plan (Top
level). The lanes have no timing arcs and take no input or output delay.

PHY pins
--------

.. list-table::
   :header-rows: 1

   * - macro pin
     - dir (macro)
     - width
     - timing
   * - ``u_rx_phy/word_clk``
     - in
     - 1
     - from the ``rx_clk`` tree
   * - ``u_rx_phy/rx_data``, ``u_rx_phy/rx_valid``
     - out
     - 256, 1
     - launched 150 ps after ``word_clk`` rises, at every corner
   * - ``u_rx_phy/rx_pause``
     - in
     - 1
     - sampled at ``word_clk`` with 60 ps setup and 20 ps hold
   * - ``u_tx_phy/word_clk``
     - in
     - 1
     - from the ``tx_clk`` tree
   * - ``u_tx_phy/tx_data``, ``u_tx_phy/tx_valid``
     - in
     - 256, 1
     - captured at ``word_clk`` with 90 ps setup and 20 ps hold
   * - ``u_rx_phy/rx_lane_p``, ``u_rx_phy/rx_lane_n``
     - in
     - 12, 12
     - none, serial lanes from the ports
   * - ``u_tx_phy/tx_lane_p``, ``u_tx_phy/tx_lane_n``
     - out
     - 12, 12
     - none, serial lanes to the ports

The RX PHY delivers a word at an ``rx_clk`` edge when ``rx_valid`` is high,
and ``rx_fifo`` samples it at the next edge, called its write edge. After the
PHY samples ``rx_pause`` high at edge s, it may still launch words after
edges s to s+3, and launches none after edge s+4 or later until it samples
``rx_pause`` low. The TX PHY takes a response at every ``tx_clk`` edge at
which it captures ``tx_valid`` high. It has no way to refuse one.

Commands and responses
======================

Command word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:252
     - opcode: 4'h1 read, 4'h2 write, any other value is invalid
   * - 251:240
     - tag
   * - 239:208
     - word address (a word is 16 bytes)
   * - 207:192
     - byte enables, bit i for byte i of the data (byte 0 is bits 71:64)
   * - 191:64
     - write data
   * - 63:24
     - reserved, sent as zero and ignored on receipt
   * - 23:0
     - CRC-24 of bits 255:24

A write with all 16 byte enables set is a full write, and any other write is
a partial write. A write with no byte enable set changes no byte but is
otherwise an ordinary partial write. The byte enables and data of a read are
ignored. Bit 255 is sent first on the link.

Response word
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:252
     - opcode: 4'h1 read response, 4'h2 write response, 4'hF error response
   * - 251:240
     - tag of the command, as received
   * - 239:232
     - status (table below)
   * - 231:192
     - zero
   * - 191:64
     - read data, zero in write and error responses
   * - 63:24
     - zero
   * - 23:0
     - CRC-24 of bits 255:24

.. list-table::
   :header-rows: 1

   * - status
     - opcode
     - cause
     - command executed
     - counted in
   * - 8'h00
     - 4'h1 or 4'h2
     - good read or write
     - yes
     -
   * - 8'h01
     - 4'hF
     - CRC of the command word is wrong
     - no
     - ``CMD_ERRORS``
   * - 8'h02
     - 4'hF
     - CRC good, opcode invalid
     - no
     - ``CMD_ERRORS``
   * - 8'h03
     - 4'hF
     - external read answered with ``mem_rsp_error``
     - yes (a read)
     - ``MEM_ERRORS``

CRC-24
------

The CRC uses the polynomial 0x328B63 (x^24 + x^21 + x^20 + x^17 + x^15 +
x^11 + x^9 + x^8 + x^6 + x^5 + x + 1) with an initial value of 0xFFFFFF, no
reflection and no final inversion. Bits 255 down to 24 are shifted in, most
significant first, and the CRC register is XORed with the polynomial whenever
the bit shifted out of bit 23, XORed with the incoming bit, is one.

A read with tag 0x123 of word address 0x0000_0400 has bits 255:24 equal to
0x1123_0000_0400_0000 followed by zeros, and the complete command word is::

    1123000004000000000000000000000000000000000000000000000000D5265F

If its CRC were received wrong, the response would be::

    F123010000000000000000000000000000000000000000000000000000FF782C

``python3 model/lab_model.py --crc WORD`` prints the CRC of any word.

Address map
-----------

A command address A is on-die when ``A[31:11]`` equals
``WINDOW_BASE[31:11]``. The on-die window is 2,048 words (32 KB) in four
banks. Bank ``A[1:0]`` holds row ``A[10:2]``. Every other address is
external and is passed to the DRAM controller unchanged. On-die memory is
not initialized, so a read of an on-die word that was never written returns
undefined data.

Order and outcome
=================

Every command gets exactly one response, and the responses leave in the order
in which ``rx_fifo`` sampled the commands. Resets aside, no command is lost.
The data returned is the data that the commands would give if each were
executed completely before the next one started, in command order. A read
therefore returns the word as left by every earlier write to its address,
merged byte by byte, and is never affected by a later write. Commands
answered with status 8'h01 or 8'h02 are not executed. The cases below are
where this rule is at work, with what can be seen at the ports.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - read after a full write to the same address, write still in flight
     - the read is forwarded from the write buffer and returns the write's
       data, with the latency of an on-die read
   * - read after a partial write to the same address, write still in flight
     - the read waits until the write has been performed on-die or passed
       to the controller, and returns the merged word; later commands wait
       behind it
   * - full write, partial write and read of one address on consecutive
       words
     - the read returns the full write's data with the partial write's
       enabled bytes
   * - write after write to one address
     - performed in command order; a read after both sees the later bytes
   * - read followed by a write to one address
     - the read returns the data from before the write
   * - external write followed by a read of the same address
     - the read returns the write's data, forwarded while the full write is
       held in LAB, and otherwise read from the controller after the write
       by the controller's same-address rule
   * - reads to several banks, one bank busy with a partial write
     - responses stay in command order; only latency changes
   * - two banks ready to return in the same cycle, or a late completion
     - each completion has a return slot of its own; none is lost or
       overwritten, and only latency changes
   * - external response offered in a cycle whose return slot is taken
     - ``mem_rsp_ready`` is low and the response waits; nothing is lost
   * - requests to different external addresses
     - the controller may perform and answer them in any order
   * - ``WINDOW_BASE`` write while commands are in flight
     - not allowed; the outcome of the commands in flight is undefined
   * - counter clear and a counted event within 32 ``core_clk`` cycles
     - the event may or may not be counted

``WINDOW_BASE`` must change only while no command is in flight. A command is
in flight from the edge at which ``rx_fifo`` samples it until the TX PHY
captures its response. Commands sampled after the ``reg_ack`` of the write
use the new window.

Flow control and rates
======================

With reads and full writes spread over the banks, LAB accepts one command in
every ``rx_clk`` cycle for as long as the stream lasts and never raises
``rx_pause``. A stall inside LAB (for example a read waiting for a partial
write, a slow DRAM controller, or a write that finds the hazard table full)
holds the commands behind it. ``rx_fifo`` then raises ``rx_pause`` and loses
no word, provided that the PHY keeps the four-word rule above. A word that
arrives while ``rx_fifo`` is full is dropped and counted in ``RX_DROPS``,
which happens only when the PHY breaks that rule.

Figures of the testbench
------------------------

The testbench derives both figures from the core-side PHY pins, not from
the lane ports, and prints them as
``FIGURE read_latency_cycles N`` and ``FIGURE word_rate_pct N`` in the
workload run. The workload is a stream of reads and full writes to on-die
addresses spread over the four banks, delivered in every ``rx_clk`` cycle,
with ``rx_clk`` and ``tx_clk`` at the same period. Both figures come from this
first part. A second part mixes external reads into the stream and is checked
for data and order only, because the first external read delays every later
response by the controller's latency once.

The latency of a read counts ``core_clk`` cycles from edge 0, the edge at
which ``rx_fifo`` presents the command, to the edge at which its response is
written into ``tx_fifo``. With zero-delay flops both edges follow from the
pins:

* Edge 0 is the third ``core_clk`` edge strictly after the write edge of the
  command in ``rx_fifo``.
* A response captured by the TX PHY at ``tx_clk`` edge t was launched at edge
  t-1 and written into ``tx_fifo`` at a ``core_clk`` edge c for which t-1 is
  the third ``tx_clk`` edge strictly after c. That puts c at or after edge
  t-4 and before edge t-3. When two ``core_clk`` edges lie in that interval,
  the later one is taken.

``read_latency_cycles`` is the largest latency over the on-die and forwarded
reads of the first part. An on-die or forwarded read that meets no contention
takes 15 cycles, and the limit is 16.

``word_rate_pct`` is 100 N / (t_N - t_1 + 1), where t_1 to t_N are the
``tx_clk`` edges, counted in cycles, at which the TX PHY captures N
consecutive responses of the first part, leaving out its first 64 and last
64 responses. The limit is 100%, which a fixed pipeline latency gives at any
phase of the three clocks.

External memory port
====================

Both directions transfer at a ``core_clk`` edge at which valid and ready are
both high. LAB holds ``mem_req_valid`` and the request fields steady from the
edge at which it raises valid until the transfer, and the controller must do
the same with ``mem_rsp_valid`` and the response fields, except while
``core_rst_n`` is low. Either ready may rise or fall at any edge and need not
wait for valid. Every request appears exactly once at the port.

.. list-table::
   :header-rows: 1

   * - request
     - fields used
     - controller action
   * - read (``mem_req_write`` low)
     - ``mem_req_addr``, ``mem_req_id``
     - answers exactly once with ``mem_rsp_id`` equal to ``mem_req_id``
   * - write (``mem_req_write`` high)
     - ``mem_req_addr``, ``mem_req_be``, ``mem_req_wdata``
     - writes the enabled bytes and sends no response; a write with
       ``mem_req_be`` zero changes nothing

``mem_req_be`` and ``mem_req_wdata`` are the command's byte enables and data
unchanged. A read request carries in ``mem_req_wdata`` the data of the last
write request before it, or any value while no write request has been made
since the last core reset. The ids of the reads that are awaiting an answer
are always distinct. The controller may answer reads in any order and after
any delay.

The controller must perform requests to one address in the order in which it
accepted them. Requests to different addresses may be performed in any order.
A read accepted after a write to its address therefore returns that write's
data. A write accepted after a read to its address must not change the data
that the read returns.

A response is always taken eventually. One whose id belongs to no read
awaiting data is taken and discarded, and counts in ``RSP_DISCARDS``. One
with ``mem_rsp_error`` high answers its read with status 8'h03 and counts in
``MEM_ERRORS``, and its ``mem_rsp_rdata`` is ignored. ``mem_rsp_ready`` is a
register. It is low in cycles whose return slot is already taken by on-die
data, so at the full on-die rate external responses are taken only in the
return slots of external reads and in the spare cycles of the core clock.

Register port
=============

Handshake
---------

All register port signals are in ``mgmt_clk`` and are sampled at its rising
edge.

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for
   a write, ``reg_wdata``, and holds all four steady until it samples
   ``reg_ack`` high.
2. An access starts at an edge at which ``reg_req`` is high, no access is in
   progress, both sides of the port are out of reset as the mgmt side sees
   them, and ``reg_req`` has been sampled low at some edge since the last
   ``reg_ack``. A mgmt reset clears that condition, so a ``reg_req`` that is
   high after the reset starts a new access. A new access never starts in
   the cycle after ``reg_ack``. The mgmt side sees a core reset a few edges
   late, and an access that starts in that time ends as the ``core_rst_n``
   row of Resets states.
3. ``reg_ack`` is high for exactly one cycle per access. ``reg_rdata`` and
   ``reg_error`` change only at the edge at which ``reg_ack`` rises and hold
   until the next one, and a mgmt reset sets both to zero at the first
   ``mgmt_clk`` edge after it falls. ``reg_rdata`` is zero in the
   acknowledge of a write, of an unmapped address and of an access ended by
   a core reset.
4. The requester lowers ``reg_req`` after it samples ``reg_ack`` and keeps it
   low for at least one edge before the next access.

Each access is performed exactly once. With neither domain in reset,
``reg_ack`` rises within 16 ``mgmt_clk`` cycles after the access starts.

An access whose ``reg_addr[1:0]`` is not zero, or whose address is not in the
table below, is acknowledged with ``reg_error`` high and performs nothing. A
write to ``LAB_ID`` or ``RX_DROPS`` is acknowledged without error and changes
nothing.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value, cleared by
     - meaning
   * - 0x00
     - ``LAB_ID``
     - RO
     - 0x4C41_4201
     - identification
   * - 0x04
     - ``WINDOW_BASE``
     - RW
     - 0, core reset
     - bits 31:11 are the word address of the on-die window; bits 10:0 are
       ignored when written and read as zero
   * - 0x08
     - ``CMD_ERRORS``
     - RO, a write clears
     - 0, core reset
     - commands answered with status 8'h01 or 8'h02, 32 bits, saturating
   * - 0x0C
     - ``RX_DROPS``
     - RO
     - 0, rx reset
     - bits 15:0 count words dropped by ``rx_fifo``, wrapping; bits 31:16
       read zero
   * - 0x10
     - ``RSP_DISCARDS``
     - RO, a write clears
     - 0, core reset
     - external responses discarded, 32 bits, saturating
   * - 0x14
     - ``MEM_ERRORS``
     - RO, a write clears
     - 0, core reset
     - external responses with ``mem_rsp_error`` that answer a read, 32
       bits, saturating

A write that clears a counter ignores ``reg_wdata``. A counter read that
starts at least 64 ``core_clk`` cycles after the last event that it counts,
and after the TX PHY has captured the last response, includes every such
event. An error response is counted before it is captured.

Resets
======

Each reset acts on its own domain and on every FIFO and handshake that the
domain shares, on both sides. The other domains keep running. No port takes a
transfer while the logic behind it is in reset. The rx side of ``rx_fifo`` is
in reset from the fall of ``rx_rst_n`` through the second ``rx_clk`` edge
after it rises, because its ``reset_sync`` releases after two edges, and each
other domain is in reset for the same span of its own clock. A reset of any length, even shorter than a cycle of
another domain, has its full effect on that domain.

.. list-table::
   :header-rows: 1

   * - reset
     - seen at the ports
   * - ``rx_rst_n``
     - ``rx_pause`` is high and every word is dropped, uncounted, while the
       rx side is in reset. Commands that ``rx_fifo`` had already presented
       are executed and answered, and those still in it are lost, so the
       commands answered form a prefix, in command order, of those sampled
       before the reset. ``RX_DROPS`` is cleared.
   * - ``core_rst_n``
     - ``mem_req_valid`` and ``mem_rsp_ready`` are low at every edge at
       which ``core_rst_n`` is low and at the first two edges after it
       rises. Every command in flight may be lost: the responses captured
       after the fall of ``core_rst_n`` to commands sampled before it are a
       prefix, in command order, of those not yet captured, and each is
       correct. Every register but ``RX_DROPS`` returns to its reset value,
       so ``WINDOW_BASE`` must be written again. The DRAM controller is reset
       with ``core_rst_n``. A register access in progress gets its
       ``reg_ack`` within 16 ``mgmt_clk`` cycles, with ``reg_error`` high
       unless it had completed before the reset reached the mgmt side. So
       may one first sampled at one of the first four ``mgmt_clk`` edges
       after ``core_rst_n`` falls. It starts before the mgmt side sees the
       reset and performs nothing. One requested later waits until the core
       side is out of reset.
   * - ``tx_rst_n``
     - The TX PHY may capture one more word at the first ``tx_clk`` edge
       after ``tx_rst_n`` falls, and ``tx_valid`` is low from the next edge
       until the tx side is out of reset and ``tx_fifo`` has been emptied on
       both sides. Every command is executed. The responses lost are one
       contiguous run of at most 19 in the response sequence (the 16 words
       of ``tx_fifo`` and three in the response encoder), and every response
       after that run is sent, in order.
   * - ``mgmt_rst_n``
     - ``reg_ack`` is low at every edge at which ``mgmt_rst_n`` is low. An
       access in progress is abandoned without ``reg_ack`` and may or may not
       have been performed. A ``reg_req`` still high after the reset is a new
       access. Traffic and registers are not affected.

Memory contents after a core reset
----------------------------------

A core reset may lose a write that was accepted but not yet performed. LAB is
quiet once the TX PHY has captured the response of every command delivered
and 128 further ``core_clk`` cycles have passed with ``mem_req_ready`` high.
In a quiet LAB every write has been performed on-die or taken by the
controller, and a core reset changes no memory contents. After a core reset
of a LAB that was not quiet, every address written by a command sampled since
LAB was last quiet holds undefined data until it is written again. Other
addresses keep their contents, because the SRAMs are not reset. What the
controller does with writes that it took before its own reset is a property
of the controller.

First cycle after a reset
-------------------------

``rx_fifo`` refuses words from the start of an rx or core reset until both
domains are out of reset and it has been emptied on both sides:

* After the fall of ``rx_rst_n`` or ``core_rst_n``, the PHY samples
  ``rx_pause`` high no later than the sixth ``rx_clk`` edge, and it stays
  high until ``rx_fifo`` accepts words again.
* Every word sampled from the fall of the reset up to the last edge at which
  the PHY samples ``rx_pause`` high is lost. The word sampled at the next
  edge, where the PHY samples ``rx_pause`` low, and every later word are
  accepted.
* A word lost while the rx side is in reset, or flushing after its own
  reset, is not counted in ``RX_DROPS``. That flush ends by the tenth
  ``rx_clk`` edge after ``rx_rst_n`` rises, and every word lost after it is
  counted, except that the words sampled at the first six ``rx_clk`` edges
  after the fall of ``core_rst_n`` may or may not be counted.
* ``rx_pause`` falls within 20 ``rx_clk`` cycles after the later of the two
  domains leaves reset.

A word that the PHY delivers in the first ``rx_clk`` cycle after ``rx_rst_n``
or ``core_rst_n`` rises is therefore lost. After an rx reset it is not
counted, because the rx side is still in reset at the edge that samples it.
After a core reset that lasted six ``rx_clk`` cycles or more, it is
counted.

On the north port, a response that the controller offers in the first
``core_clk`` cycle after ``core_rst_n`` rises is not taken until
``mem_rsp_ready`` rises. Since no read is then awaiting data, it is
discarded and counted in ``RSP_DISCARDS``, which reads 1 afterwards. A
``mem_req_ready`` in that cycle finds no request.

On the register port, an access may be requested at any time, including
during a reset of either domain and in the first ``mgmt_clk`` cycle after
``mgmt_rst_n`` rises. Apart from an access that starts before the mgmt side
sees a core reset (row ``core_rst_n`` above), it is held until both sides
are out of reset and the reset handshakes have completed, and is then
performed once and acknowledged. ``reg_ack`` then rises within 32
``mgmt_clk`` cycles after the later of the request and the rise of the last
reset.

After a tx reset, the first response sent is the one after the lost run, and
it leaves within 32 ``tx_clk`` cycles after ``tx_rst_n`` rises if it is
ready in the reorder buffer.
