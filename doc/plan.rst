=====================================
LAB implementation plan and specification
=====================================

LAB is the Interlaken Look-Aside memory bridge of a serial-attached
table-memory chip. Commands arrive as 256-bit words from a receive PHY on the
west edge, are checked and decoded, are served from four on-die bank slices
(32 KB) or forwarded to an external DRAM controller on the north edge, and
leave in command order as 256-bit responses through a transmit PHY on the east
edge. The kit is ASAP7, the core clock is 900 MHz, and the sustained rate is
one command per PHY word cycle (875 million commands per second).

This document fixes the data formats, the units and their ports, the pipeline
and the protocols between units. The port and register view seen by a user of
the block is in ``interface.rst``.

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
   * - sizing parameter
     - ``HAZARD_ENTRIES`` of ``front_end`` (32 to 64)

Command and response words
==========================

A word unit of memory is 16 bytes. Addresses are word addresses.

Command word (one PHY word, bit 255 first on the link):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:252
     - opcode: 4'h1 read, 4'h2 write; other values are invalid
   * - 251:240
     - tag
   * - 239:208
     - word address
   * - 207:192
     - byte enables (bit i enables byte i of the data, byte 0 is data[7:0])
   * - 191:64
     - write data
   * - 63:24
     - reserved, sent as zero, ignored on receipt
   * - 23:0
     - CRC-24 of bits 255:24

A write whose byte enables are all set is a full write, any other write is a
partial write. A write with no byte enable set is a partial write that
changes no byte. The byte enables and data of a read are ignored.

Response word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:252
     - opcode: 4'h1 read response, 4'h2 write response, 4'hF error response
   * - 251:240
     - tag of the command
   * - 239:232
     - status: 8'h00 good, 8'h01 CRC error, 8'h02 invalid opcode, 8'h03 external memory error
   * - 231:192
     - zero
   * - 191:64
     - read data (zero in write and error responses)
   * - 63:24
     - zero
   * - 23:0
     - CRC-24 of bits 255:24

CRC-24 uses the polynomial 0x328B63 (x^24 + x^21 + x^20 + x^17 + x^15 + x^11
+ x^9 + x^8 + x^6 + x^5 + x + 1), an initial value of 0xFFFFFF, no reflection
and no final inversion. Bits are shifted in from bit 255 down to bit 24. A
command with a bad CRC is not executed. Its response is an error response
with status 8'h01 and the received tag (bits 251:240 as received). A command
with a good CRC and an invalid opcode gets an error response with status
8'h02 and is not executed. Both are counted in ``CMD_ERRORS``.

Address map
===========

A command address ``A`` is on-die when ``A[31:11]`` equals
``WINDOW_BASE[31:11]``. The on-die window is 2,048 words (32 KB). An on-die
address selects bank ``A[1:0]`` and row ``A[10:2]`` of that bank. Every other
address is external and goes to the DRAM controller unchanged.

Clocks and resets
=================

All four clocks are mutually asynchronous. Each reset port is synchronized
into its own domain by a ``reset_sync`` (two flops with asynchronous clear,
not scanned). All other logic uses synchronous resets from that output. In
``shift`` mode ``test_mode`` is high and holds every synchronized reset
inactive.

A domain that keeps running while another domain is reset sees the foreign
reset through an ordinary two-flop ``sync_cell`` (both edges synchronized),
and uses that level as a synchronous flush. The asynchronous output of a
``reset_sync`` is used only to force the handshake outputs ``mem_req_valid``,
``mem_rsp_ready`` and ``reg_ack`` low at once.

Partition resets: the top passes its synchronized ``core_clk`` reset to each
partition's ``rst_n`` port (synchronous, active low), which the partition
registers before use.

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
return bus in the same slot.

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
       the banks in rotation
   * - 4
     - head: a read forwarded from the write buffer, injected at the head
   * - 5
     - external: an external read issued at I

Only the owner may fill a slot. A bank that owns a slot puts the oldest
completion from its return buffer into it; a read that is on time passes its
return buffer in the same cycle. External read data is written into the
reorder buffer in any slot that arrives there empty, and slots owned by
"external" are never filled by a bank, so each external read has one slot of
its own. The ownership is known to each bank three cycles before the slot
reaches its tap, through the request bus, and never depends on a valid bit
seen on the return bus. Two banks can therefore never fill one slot, and a
late completion never needs a slot that is already used.

The spine decodes the request bus at each tap: a bank sees ``req_valid`` only
for commands addressed to it and ``slot_mine`` when it owns the slot of that
cycle. The bank delays ``slot_mine`` by three cycles, to its return output
register.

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
     - 1, 7, 12, 4, 8, 1, 1
     - reorder buffer allocation: response opcode and status, done at once
       (writes and errors), awaiting external data (external reads)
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

External memory
===============

``ext_queue`` holds external reads and writes in issue order. The write data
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

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     - 
     - west
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     - 
     - east
   * - ``core_clk``, ``core_rst_n``, ``mgmt_clk``, ``mgmt_rst_n``
     - in
     - 1
     - 
     - south
   * - ``mem_req_valid``, ``mem_req_write``, ``mem_req_addr``,
       ``mem_req_be``, ``mem_req_wdata``, ``mem_req_id``
     - out
     - 1, 1, 32, 16, 128, 7
     - ``core_clk``
     - north
   * - ``mem_req_ready``
     - in
     - 1
     - ``core_clk``
     - north
   * - ``mem_rsp_valid``, ``mem_rsp_id``, ``mem_rsp_rdata``, ``mem_rsp_error``
     - in
     - 1, 7, 128, 1
     - ``core_clk``
     - north
   * - ``mem_rsp_ready``
     - out
     - 1
     - ``core_clk``
     - north
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - ``mgmt_clk``
     - south
   * - ``reg_ack``, ``reg_rdata``, ``reg_error``
     - out
     - 1, 32, 1
     - ``mgmt_clk``
     - south
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - south
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - shift
     - south

The PHY macros are instances inside the top. Their lanes and analog supply
are outside this block.

.. list-table::
   :header-rows: 1

   * - macro pin
     - dir
     - width
     - meaning
   * - ``serdes_rx_phy/word_clk``
     - in
     - 1
     - from the ``rx_clk`` tree
   * - ``serdes_rx_phy/rx_data``, ``rx_valid``
     - out
     - 256, 1
     - launched 150 ps after ``word_clk`` rises, at every corner
   * - ``serdes_rx_phy/rx_pause``
     - in
     - 1
     - sampled at ``word_clk``; no word is delivered later than four word
       cycles after the PHY samples it high
   * - ``serdes_tx_phy/word_clk``
     - in
     - 1
     - from the ``tx_clk`` tree
   * - ``serdes_tx_phy/tx_data``, ``tx_valid``
     - in
     - 256, 1
     - captured at ``word_clk`` with 90 ps setup and 20 ps hold; a word is
       taken in every cycle with ``tx_valid`` high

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

Registers
=========

Registers are 32 bits wide, at byte addresses on ``reg_addr[7:0]`` (low two
bits zero). An access to any other address is acknowledged with
``reg_error`` high, writes nothing and reads zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``LAB_ID``
     - RO
     - 0x4C41_4201
     - identification
   * - 0x04
     - ``WINDOW_BASE``
     - RW
     - 0
     - bits 31:11 are the on-die window base (word address); bits 10:0 read zero
   * - 0x08
     - ``CMD_ERRORS``
     - RO, write clears
     - 0
     - commands answered with status 8'h01 or 8'h02, saturating
   * - 0x0C
     - ``RX_DROPS``
     - RO
     - 0
     - bits 15:0: words dropped by ``rx_fifo``, wrapping; cleared by an rx reset
   * - 0x10
     - ``RSP_DISCARDS``
     - RO, write clears
     - 0
     - external responses discarded, saturating
   * - 0x14
     - ``MEM_ERRORS``
     - RO, write clears
     - 0
     - external responses with ``mem_rsp_error``, saturating

Scan
====

Full scan, with every flop scanned but the first stage of each synchronizer
and the flops of ``reset_sync``. Each chain stays in one clock domain. The
PHYs join no chain.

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
       dropped. ``rx_pause`` is high while the rx side is in reset.
       ``RX_DROPS`` is cleared. Commands already passed to ``front_end`` are
       executed and answered.
   * - ``core_rst_n``
     - Every command in flight is lost and no response is sent for it.
       ``rx_fifo`` and ``tx_fifo`` are emptied on both sides; the rx side
       drops and counts words until the core side leaves reset.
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

The core side of ``tx_fifo`` and ``rx_fifo`` sees a foreign reset only as a
synchronized level, so a reset edge near a ``core_clk`` edge cannot load part
of a pointer. The running side stops first and clears its pointers one cycle
later.

Register port handshake
-----------------------

An access is a four-phase exchange. ``reg_port`` toggles a request toggle in
``mgmt_clk`` with the address and data held. The core side sees the toggle
through a ``sync_cell``, performs the access, holds the read data and error,
and toggles its acknowledge toggle. The mgmt side sees that toggle through a
``sync_cell`` and pulses ``reg_ack`` for one ``mgmt_clk`` cycle with
``reg_rdata`` and ``reg_error``. ``reg_req`` is a level: an access starts when
``reg_req`` is high and no access is in progress, and ``reg_req`` must be low
for at least one cycle after ``reg_ack`` before the next access.

After a reset of either side, that side holds a reset request level high
until the other side confirms it through its own level, then drops it and
waits until the confirmation falls. The other side clears its toggle while it
confirms. Neither side runs an access until both handshakes are complete, so
a reset of any length on either side leaves both toggles at zero and no
access is performed or repeated.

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

The write side of ``rx_fifo`` raises ``rx_pause`` while it counts nine or more
entries in use. At the full rate it sees at most seven in use, since it learns
of a read only after the pointer round trip of about three core and three rx
cycles. After ``rx_pause`` rises it has room for seven more words: one in the
pause register, one while the PHY samples it, four that the PHY may still
deliver, and one in hand. A word that arrives while all 16 entries are in use
is dropped and counted in ``RX_DROPS``.
