=========================================
P3: hazard table and external queue sizes
=========================================

The front end's mutant run on the P2 design caught 19 of 30 mutants, and most
survivors sat in the free and compare logic of single hazard entries. A
table-filling run of the testbench showed why: with an external queue of 16
requests, at most about 34 of the 64 entries could ever hold a write (16
external writes held by the controller, one bank's 16 credits, and a few
writes not yet freed). The other entries could never be allocated, against
the sizing of the specification.

Three designs were synthesized (``make synth-front_end``, yosys, ASAP7 SS):

.. list-table::
   :header-rows: 1

   * - ``HAZARD_ENTRIES``
     - ``ext_queue``
     - head select
     - synthesized cells
   * - 64
     - 16
     - indexed part-select
     - 19,013
   * - 48
     - 32
     - indexed part-select
     - 27,363
   * - 48
     - 32
     - and-or term per entry
     - 19,247

The indexed part-select (``stored[62 * read_ptr +: 62]``) made yosys build a
barrel shifter across the whole queue, which cost more than the queue itself
at 32 entries. An and-or term per entry removed it. With that select, a
64-entry table and a 48-entry queue lets every entry hold a write and gives
the placed total nearest the requirement's 107,000 cells, so P3 uses it.

.. list-table::
   :header-rows: 1

   * - run
     - ``front_end`` cells
     - all levels
     - ``front_end`` WNS (ps)
     - ``front_end`` mutants caught
   * - P2 (64 entries, queue of 16)
     - 21,391
     - 104,398
     - +39.0
     - 19 of 30, then 25 of 30 with the table run
   * - P3 (64 entries, queue of 48)
     - 23,550
     - 106,944
     - +57.0
     - 29 of 30 (the survivor changes nothing at the ports)

The top's die grew from 407.16 to 422.17 um wide, because the TX PHY stays a
whole number of 15 um supply-pin pitches east of the RX PHY. The first P3 top
floorplan stopped with ``MPL-0034`` (TX PHY outside the core), since the core
is cut to whole sites. The die width is now rounded up to whole sites. Not
run: ``make size-front_end`` with the new queue, clock trees, hold, routing.
