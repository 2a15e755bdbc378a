=====================================
P16: the top's ECO on the kept guides
=====================================

Run P16 repeats the top's ECO stage and what follows it on the routed top of
run P13 (``5_2_route``), with the partitions of P13 and their views as built
then. It answers the cause found in P15: the fresh global route after the
ECO's repair moved every wire, the clock nets included, so the repaired
figures did not survive. P16 also adjusts the routed clock tree before
repair, because the sign-off's port-register skew and clock slew had failed
on the same database in every run since P8.

Cause and fix
-------------

Reading the extracted clock arrivals of the 1,019 ``core_clk`` port
registers of P13's routed top at SS, TT and FF showed two groups on shallow
subtrees below the trunk's taps: the north strip's west end (238 registers
under one trunk branch, ``clkbuf_leaf_*_tap_trunk_core_clk_11``) 73 to 75
ps before the mean, and the core reset synchronizer 72 ps before it at every
corner. The late end was the north strip's middle (+20 to +52 ps). Delaying
the early groups by about 50 ps at SS brings every port register within
about 40 ps of the mean at all three corners. The rx_clk leaf whose slew
failed (``clknet_2_1__leaf_tap_trunk_rx_clk_8_net``) is one ``BUFx12`` at
x = 158 um that drives ten flush and reset registers from x = 58 to 123 um,
with 75 to 129 ps of slew at the sinks from the wire alone.

``flow/eco_top.tcl`` (commit ``3162221``) now:

* reads the extracted parasitics from a session of its own
  (``flow/extract.tcl``, the new stage ``5_2_route.spef``), so the routed
  database is never rewritten by the extractor;
* puts ``BUFx12`` delay buffers at the head of every early port-register
  group (described in doc/plan.rst, Clock trees) and a chain of group
  buffers on every long leaf;
* repairs slew, setup, hold and setup again as in P15;
* legalizes with every unchanged cell locked, so that only the 150 new,
  resized or moved cells move;
* routes the changed nets globally around the guides of the others, and
  routes every net in detail along those guides.

The ECO's own log::

   port registers 1019, mean 773.3 ps, -75.4 to 52.6 ps about it at SS
   trunk_core_clk_12_net: 2 port registers at 751.3 ps at SS after 2 delay buffers, target 753.3 ps
   trunk_core_clk_2_net: 238 port registers at 750.7 ps at SS after 2 delay buffers, target 753.3 ps
   clknet_2_1__leaf_tap_trunk_rx_clk_8_net: 10 sinks in 3 groups, 5 buffers
   port registers after the chains: mean 783.5 ps, -42.1 to 42.3 ps about it at SS

The clock changes alone took the flow's setup TNS from -618.5 to -63.3 ps
and the hold WNS at FF from -25.3 to -14.1 ps. Repair then inserted 65 slew
buffers, 6 setup buffers and 20 hold buffers.

A first form kept the wires of every unchanged net as well and routed again
only the 2,325 nets of new, moved or neighbouring cells. Its detailed route
stopped in the second repair round (7,643, then 641 violations) with
``DRT-1231 Pin u_rx_fifo.g_entry[12].word[49]$_DFF_P_/SE does not have
access point`` on a kept net. The committed form removes every wire after
the global route and lets the detailed router follow the kept guides. It
routed with 0 violations in 33 minutes, and the stage took 43 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before ECO (P13)
     - P15 final
     - P16 final
   * - setup at SS, flow
     - -35.9 ps (TNS -618.5 ps)
     - -46.9 ps (TNS -5,273.9 ps)
     - -21.0 ps (TNS -108.9 ps)
   * - hold at FF, flow
     - -25.3 ps
     - -21.4 ps
     - +0.7 ps
   * - setup at SS, sign-off
     - -34.4 ps (74 endpoints)
     - -40.5 ps (169 endpoints)
     - -24.0 ps (17 endpoints, 152.7 ps in all)
   * - hold at FF, sign-off
     - -25.3 ps (53 endpoints)
     - -21.4 ps (236 endpoints)
     - -1.2 ps (3 endpoints)
   * - pins over the slew limit at SS, sign-off
     - 129 (476 ps)
     - 1 (327.2 ps)
     - 2 (371.7 ps)
   * - core_clk port-register skew at SS, sign-off
     - 62.8 ps
     - 76.0 ps
     - passes at SS, TT and FF
   * - clock slew at TT, sign-off
     - 125.1 ps
     - 130.2 ps
     - passes
   * - rx_clk port-register skew at SS, sign-off
     - passes
     - passes (12.3 ps)
     - 72.8 ps against 57.1 ps
   * - IR drop on VDD, sign-off
     - 1.726%
     - 1.726%
     - 1.726%

The worst setup path runs from ``mem_req_ready`` to
``u_mem_slice.g_request[1].entry_above[98]``, whose capture register sits on
the late middle of the north strip (tap 36, behind its 12 delay buffers).
The three hold misses are ``mem_rsp_rdata`` inputs into
``u_mem_slice.response_next``. The worst slew pin is the input of the port
buffer ``mem_req_wdata_52__output_buffer``. The ECO had repaired all of
them on its estimate (setup +14.5 ps, hold +3.1 ps), and the routed wires
along the old guides fell short by up to 38 ps.

The rx_clk port-register skew is new. Its two port registers are
``u_rx_fifo.u_rx_flush.foreign``, which now sits behind two buffers of the
new chain (452.5 ps at SS), and one register off that leaf (mean 379.7 ps).
The chain orders its groups by distance alone and does not hold a port
register's arrival. The clock report of the top shows the other cost of the
delay buffers: the branch ``trunk_core_clk_2`` also feeds registers that
are not port registers and the ``front_end`` clock pin, which is now 137.2
ps after the core_clk register mean at SS (99.1 ps in P15).

Flat timing
-----------

``make flat-timing`` on the top of P16 and the partitions of P13, with the
sign-off's netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - session
     - P15 (release databases)
     - P16
   * - ``func`` setup at SS
     - -22.7 ps (132 endpoints)
     - -22.5 ps (14 endpoints, TNS -128.8 ps)
   * - ``func`` hold at FF
     - -40.5 ps (518 endpoints)
     - -4.3 ps (11 endpoints, TNS -31.5 ps)
   * - ``shift`` hold at FF
     - -40.5 ps
     - -4.3 ps (11 endpoints)
   * - PHY paths, worst hold
     - +3.3 ps
     - +3.5 ps

Unchecked
---------

``make handoff-lab_top`` was not run on P16, so the top's hand-off views
are still those of P15. The top of P16 was built and signed off on the
partitions' views of release 1.0. The reworked ``flow/views.tcl`` and the
``views`` mode of the partition SDCs came after it (merged in ``19e2b15``);
the next build reruns the partitions' stages, whose inputs include their
SDC, writes the new views and rebuilds the top from its floorplan. The
flat-against-views figures of P16 in doc/integration.rst use views written
by the present script from the P13 partitions.
