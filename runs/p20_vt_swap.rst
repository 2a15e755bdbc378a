==============================================
P20: threshold-voltage swap on the routed top
==============================================

Run P20 starts from the second ECO round of run P19 (``5_4_eco2.odb``) and
adds one stage before the final one. The partitions are those of P19.

Cause
-----

P19 ended with setup -13.8 ps at SS at sign-off (53 endpoints, 205.3 ps in
all). The worst path runs from ``mem_req_ready`` through the port buffer
and a buffer tree to the request queue of ``u_mem_slice``::

   0.5000    1.1938 v input external delay
   0.0384    1.2343 v mem_req_ready_input_buffer/Y (BUFx4_ASAP7_75t_SL)
   ...
   0.0690    1.5090 ^ place2004/Y (BUFx6f_ASAP7_75t_L)
   0.1334    1.6424 ^ _47031_/Y (AO221x1_ASAP7_75t_R)
   0.0306    1.6731 ^ _47036_/Y (AO21x1_ASAP7_75t_R)
                                      -0.0138   slack (VIOLATED)

The second ECO round had repaired these paths to -7.2 ps on the global
router's estimate of its changed nets, and the detailed route of every
wire along the kept guides came about 7 to 15 ps slower. Another round of
sizing and buffering would meet the same gap, since it changes wires
again. The flow's own timing with the final stage's extraction gave
-14.6 ps, within 1 ps of sign-off.

Fix
---

The new stage ``5_5_vt`` (``flow/eco_vt.tcl``) reads the second round's
routed database with an extraction of its own (``5_4_eco2.spef``). It
walks each endpoint with less than 10 ps of setup slack at SS back along
its critical inputs and gives the cell of largest delay on that path the
SLVT flavour of the same cell. The cell keeps its place and its wires,
since the three flavours differ in the threshold implant alone. A cell
with less than 12 ps of hold slack on any pin keeps its flavour. The
stage repeats until no endpoint is under the margin::

   round 1: 96 paths under 10.0 ps, 24 cells swapped, setup 8.7 ps, hold 3.1 ps
   round 2: 4 paths under 10.0 ps, 4 cells swapped, setup 10.0 ps, hold 3.1 ps
   28 cells swapped to SLVT, 0 refused for hold; setup 10.0 ps, hold 3.1 ps (3.1 ps before)
   cells by flavour: LVT 18518, RVT 24911, SLVT 2182 (4.8%)

The swapped cells are the AO221, OA211 and buffer stages of the
``mem_req_ready`` tree (``build/lab_top/5_5_vt.swaps``). The stage and
the final stage took 4 minutes in all at 8 threads.

Results
-------

``signoff run signoff/lab_top.toml -j 8 --record`` (55 minutes, which
rewrote the top's rows of runs/signoff.csv)::

   SIGNOFF PASS lab_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - P19
     - P20
   * - setup, func, SS (sign-off)
     - -13.8 ps, 53 endpoints
     - +10.9 ps
   * - hold, FF (sign-off)
     - +3.1 ps
     - +3.1 ps
   * - setup, flow's final report
     - -14.6 ps
     - +10.0 ps
   * - flat timing (``make flat-timing``)
     - FLAT FAIL, setup -16.3 ps at SS
     - FLAT PASS, setup +8.4 ps at SS, hold +2.7 ps at FF
   * - power at TT (sign-off)
     - 242.92 mW
     - 242.93 mW

Own checks on the final top: ``make check-routed`` passes (67,585
checks), ``make scan-shift-lab_top`` passes (9 chains, 9,867 shifts) and
``make xcheck-lab_top`` passes (795 core cycles and 7 register accesses,
every handshake known), both with ``CHECK_STAGE=6_final``. ``make flat-compare`` is unchanged at 41 partition pins where
the views are optimistic by more than 5 ps (up to 13.6 ps at
``u_bank3/free_slot[5]``, all with more than 500 ps of setup slack).

The partitions' final stage was held with ``make -o`` on their stage
inputs, since ``flow/finish.tcl`` changed in the top's branch alone. The
final stage of ``bank_slice``, run again in a folder of its own from its
``5_3_eco.odb``, wrote a database identical to that of P19 byte for byte.

Clock report
------------

The clock report (``scripts/clock_report.tcl``) extracted the routed
database in its own session but never read the extraction back, so the
timer saw no wire on a routed database. That was the cause of the
disagreement recorded in P19 (core_clk mean 498.8 ps in the report, 653.8
ps with the wires). With the extraction read back as SPEF (commit
``aa34b53``), the final databases give:

.. list-table::
   :header-rows: 1

   * - level
     - SS
     - FF
   * - ``lab_top``
     - core_clk -24.3 to +17.6 ps, rx_clk -22.8 to +87.7 ps (fail)
     - core_clk -16.1 to +12.4 ps, rx_clk -16.1 to +49.5 ps (fail)
   * - ``front_end``
     - core_clk -31.0 to +34.6 ps (fail)
     - pass
   * - ``bank_slice``
     - pass, SRAM ``half[1].lane[1]`` at -38.8 ps against 50 ps
     - pass

The ``bank_slice`` miss of runs P8 to P19 (52.3 ps) was an artefact of
the missing wires. On the top, the +87.7 ps is ``u_rx_fifo.paused_by_flush``
behind a buffer of the ECO's slew step, and the rx_fifo entry registers
on gated leaves come next at about +45 ps.
