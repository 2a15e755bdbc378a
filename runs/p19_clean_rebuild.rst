=======================================
P19: every level from an empty build
=======================================

Run P19 builds every level from RTL in an empty build folder on a new
machine, with the top's two-round ECO, the core_clk trunk in the bank
channel and the top's layer adjustment of 0.15 (commits ``0b1a914`` to
``4aa57df``), and then runs the sign-off command at every level. Its
changes to the top are described below; they are in commits ``5a593cd``,
``988f98e``, ``bd3da09`` and ``cf2c180``.

Partitions
----------

Both partitions came out identical in content to those of runs P13 and P17
(``6_final.odb`` content stamps ``8bd8fdb8`` for ``front_end`` and
``1bc0ce5f`` for ``bank_slice``), in 53 and 16 minutes from synthesis to
the final database at 8 threads. Both give SIGNOFF PASS with 29 checks
(``front_end`` 25 minutes, ``bank_slice`` 24 minutes at ``-j 4``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``front_end``
     - ``bank_slice``
   * - setup at SS
     - +3.3 ps
     - +12.8 ps
   * - hold at FF
     - +3.2 ps
     - +2.7 ps
   * - power
     - 22.8 mW
     - 25.0 mW
   * - die area
     - 10,790 um2
     - 10,778 um2

Top clock tree
--------------

The trial tree of the top on views of the placed partitions showed the
local imbalance of P18 again: rx_clk registers of ``u_rx_fifo`` close to
their taps up to 52 ps before the clock's mean. The tree stage now puts a
chain of ``BUFx4`` delay buffers ahead of the clock pins of every register
more than 20 ps before its clock's mean, after the tap balance
(``balance_early_registers`` in ``flow/clock_trunk.tcl``).

The first form of that step took every clock pin that the timer lists for
a clock, the partitions' clock pins among them. Those stand by design about
one partition insertion delay (190 to 306 ps) before the register mean, so
the step put 9 to 12 delay buffers on each partition clock pin. The tree
stage's hold repair then inserted 5,927 buffers (1,211 of them on
``u_front_end/cmd_data``) and setup ended at -23.1 ps on ``scan_out[4]``,
whose path now ran through 12 delay buffers ahead of ``u_front_end``. The
step now takes registers alone (commit ``988f98e``)::

   rx_clk: 1 registers on clknet_2_3__leaf_u_rx_fifo.g_entry\[0\].entry_clk 52.3 ps before the mean of 384.7 ps at SS, 2 delay buffers
   ... (10 nets of rx_clk, 1 to 9 registers each)
   clock core_clk: registers -12.9 to 13.8 ps about their mean at SS
   clock rx_clk: registers -20.5 to 27.8 ps about their mean at SS
   clock tx_clk: registers -5.1 to 8.4 ps about their mean at SS

The tree stage then gave setup +18.6 ps at SS and hold +5.0 ps at FF on
its placement estimate, with 804 hold buffers (163 of them on the
``mem_rsp_rdata`` inputs). ``make clock-report-lab_top`` on the tree
database (a copy named in ``CLOCK_DB``, placement parasitics) passes at SS
and FF::

   PASS core_clk registers -12.0 to +14.2 ps about their mean, limit 30 ps
   PASS rx_clk registers -21.9 to +28.0 ps about their mean, limit 30 ps
   PASS tx_clk registers -5.1 to +7.7 ps about their mean, limit 30 ps
   PASS partition u_front_end registers +6.4 ps from the core_clk register mean by its view, limit 50 ps
   PASS partition u_bank0 registers -14.7 ps from the core_clk register mean by its view, limit 50 ps
   (u_bank1 +7.0, u_bank2 -14.1, u_bank3 +6.6 ps; SRAMs -4.1 to +10.7 ps, PHYs +0.6 and +8.4 ps)

Route stage, first attempt
--------------------------

The first global route ended with no overflow, the repair on its estimate
gave setup +10.3 ps and hold +5.0 ps with 9 hold buffers, and the fresh
global route after repair also ended with no overflow (M2 22.0%, M3 21.0%
used). The detailed route at 8 threads ended with no violation (19,981
after the first round, then 1,891, 43, 3, 2, 2 and 0). The detailed route took
28 minutes of the stage's 44.

The first ECO round then stopped in its slew repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place1891/Y' and net 'net1891' at grid (57285, 208905): found route to 14 pins, expected 16

The ECO loads the routed top's guides into the global router, because the
resizer builds its buffer trees from them. With the guides of
``5_2_route.odb`` loaded, the parasitics estimate warned of a missing route
to a pin over 1,000 times (``EST-0026``, until its message limit); with
the same guides loaded from ``5_1_global_route.odb``, before detailed
routing, it warned of none. The guides of the two databases are the same.
What differs is the pins' access points: ``pin_access`` ran once before the
first global route, the repair and legalization then moved and added
cells, the second global route followed the old access points, and the
detailed router stored its own. The route stage now runs ``pin_access``
again before the second global route (commit ``bd3da09``).

Route stage, second attempt
---------------------------

With the second ``pin_access`` the stage ran from 23:58 to 00:38: both
global routes ended with no overflow (M2 22.0%, M3 21.0%), the repair
between them was the same as in the first attempt, and the detailed route
ended with no violation (17,965, 2,827, 1,922, 76, 21, 7, 7 and 0). The
global route's own estimate after the second route gave setup -52.2 ps at
SS (55.8 ps in all) and hold -1.4 ps at FF. Loading the routed guides in
the ECO gave no ``EST-0026`` warning.

ECO rounds and final
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - round 1 (``5_2_route`` to ``5_3_eco``)
     - round 2 (``5_3_eco`` to ``5_4_eco2``)
   * - before repair, extracted, setup at SS
     - -14.7 ps (38.8 ps in all)
     - -23.1 ps (602.0 ps in all)
   * - before repair, extracted, hold at FF
     - -10.4 ps
     - +4.1 ps
   * - after repair, the ECO's estimate
     - setup -7.5 ps (``mem_req_valid``), hold +5.1 ps, 61 hold buffers
     - setup -7.2 ps (``mem_req_valid``), hold +5.1 ps, 7 hold buffers
   * - cells new, resized or moved
     - 187
     - 17
   * - detailed route along the kept guides
     - 0 violations, 25 minutes for the round
     - 0 violations, 23 minutes for the round

Both rounds stopped with ``RSZ-0062`` on ``mem_req_valid``, which is
``request_valid`` gated by the synchronized core reset. Its path runs from
``u_core_reset_sync`` at the south edge through six buffers of the reset
tree, by way of the spine band, to the gate in the north strip (x = 187
um) and then 100 um west to the port. The final stage's report gives setup
-14.6 ps at SS (``mem_req_ready`` to ``u_mem_slice``), hold +3.1 ps at FF.
A step that gives such a gate input a repeater chain of its own from the
tree's root was tried on a copy of the second round and found no path to
change; it is not in the flow.

Sign-off of the top
-------------------

The first ``signoff run signoff/lab_top.toml -j 14`` on the final
database (21 minutes) ended SIGNOFF FAIL only because its pending rows for
clocks and electrical had nothing left to fail, and because the figures
recorded by the release run had moved (``record``). With those rows removed,
a second run with ``--record`` (20 minutes, which rewrote the top's rows of
runs/signoff.csv) gives::

   SIGNOFF OPEN lab_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, record


.. list-table::
   :header-rows: 1

   * - check
     - P16
     - P19
   * - setup, func, SS
     - -24.0 ps, 17 endpoints
     - -13.8 ps, 53 endpoints, 205.3 ps in all (``mem_req_ready`` to
       ``u_mem_slice.g_request[1].entry_above[177]``)
   * - hold, FF
     - -1.2 ps, 3 endpoints
     - +3.1 ps
   * - clocks (port-register skew, clock slew)
     - fail (rx_clk port-register skew 72.8 ps against 57.1 ps)
     - pass
   * - electrical
     - fail (2 pins, up to 371.7 ps)
     - pass
   * - IR drop on VDD
     - 1.726% at ``u_bank2``
     - pass (1.399% on the routed top with the pads' feed points; 1.720%
       with one point a bump)

The ``mem_req_ready`` paths are the class that missed in P16 as well. The
port is an input with a 500 ps external budget, and it fans out through a
buffer tree to the select of every entry of the request queue in
``u_mem_slice`` (736 registers). The ECO repairs them to its margin on the
global route's estimate of its changed nets, and the routed wires come
about 15 ps slower. Neither round could do more with sizing and buffering
alone.

Own checks on the final top
---------------------------

* ``make check-routed``: 67,585 checks, 0 failed.
* ``make scan-shift-lab_top`` (``CHECK_STAGE=6_final``): 9 chains, 9,867
  shifts, pass. ``make xcheck-lab_top``: 795 core cycles after reset and 7
  register accesses, every handshake known, pass.
* ``make flat-timing``: FLAT FAIL on func setup at SS, -16.3 ps at 60
  endpoints (347.4 ps in all), the same ``mem_req_ready`` paths; hold is
  met in both modes (+2.7 ps at FF, P16 -4.3 ps), shift is met, the PHY
  paths are met and nothing is unannotated.
* ``make flat-compare``: COMPARE FAIL, 41 partition pins optimistic by
  more than 5 ps for setup at SS (up to 13.6 ps at ``u_bank3/free_slot[5]``),
  none at FF (P16: 34 pins, up to 16.3 ps).
* ``make clock-report-lab_top`` (``CLOCK_STAGE=6_final``) fails: core_clk
  registers -38.9 to +127.8 ps about their mean of 498.8 ps at SS,
  ``u_front_end`` +124.6 ps from it. The flow's own timing of the same
  database (latencies at SS with the final stage's SPEF) puts every
  core_clk register between 629.5 and 671.4 ps, tap by tap, and
  sign-off's clocks check passes. The report extracts the database in its
  own session; the cause of the difference was not found.

Not done in P19
---------------

``make handoff-front_end handoff-bank_slice`` built and checked both
partitions' hand-off from the final databases. ``make handoff-lab_top``
stopped in ``flow/views.tcl``: its input-check step sets an input delay on
every input of the level, and at the top ``reg_addr[0]`` already has the
port budget's input delay with a reference pin, which OpenSTA cannot
replace. The top's hand-off was therefore not built from P19.

The partitions' routing stage was not rerun after ``bd3da09``, which
changes ``flow/route.tcl`` in the top's branch only (the partitions' make
ran with ``-o`` on their route inputs). The ``bank_slice`` clock report
(one SRAM 52.3 ps before the register mean against 50 ps) was not
addressed, since its fix changes ``flow/cts.tcl``, which every level reads.
