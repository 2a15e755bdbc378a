===========================================================
P23 and P24: the top's late clock leaves by threshold swaps
===========================================================

Both runs reuse the partitions of run P22 (runs/p22_clock_skew.rst) and
the top of P22 up to its routed database (``5_2_route``, with the port
buffers at the pins), in build folders of their own at 8 threads. The
partitions' place and route stages were held by ``make -o``, as in P22,
since their stamps are stale only by hashes of scripts that changed for
the top. Other stages held by ``make -o`` are named where they occur.

P23: the second ECO round without leaf moves
--------------------------------------------

Cause of P22's hold miss. P22's final stage reported hold -22.0 ps at FF,
between registers of ``u_rx_fifo.g_entry[6]``, after the second ECO round
had moved the late leaves of seven more entries and repaired hold to
+5.0 ps on its estimate. The clock report on P22's first-round result
(``5_3_eco``, routed wires read back) gave rx_clk -29.9 to +60.4 ps about
the mean at SS: the leaves that the first round had moved came +22 to
+60 ps after the mean. A clock dump of ``5_2_route`` and ``5_3_eco`` (both
on their extraction, SS) shows why. The new buffer of each moved group
hangs on the net that fed the old leaf buffer. That net keeps its
extracted parasitics in the ECO, where the new pin has no wire, so the
estimate left out about 100 um of wire to the south end of the RX
column. Measured on the routed wires, a move gained -9 to +27 ps (about
11 ps on average), not the 48 ps of the trial, and the delay buffer that
each moved leaf then got (about 25 to 29 ps with its wire) made it later
than before.

Change (commit ``21b6091``, later replaced): the second round moves no
leaves. First round held (``-o build/lab_top/hash/eco.inputs``, its
result unchanged).

Results (P22 first round, P23 second round, threshold swap, final):

- Flow reports: second round from setup +14.7 / hold -26.1 ps at FF
  (routed first round) to +26.5 / +5.0 ps on its estimate; final setup
  +11.5 ps at SS, hold +12.2 ps at SS and +1.3 ps at FF.
- ``signoff run signoff/lab_top.toml -j 6``: SIGNOFF FAIL on
  ``electrical`` alone, 29 passed. Setup +16.1 ps at SS, hold +0.5 ps at
  FF. The electrical fail: slew at six loads of ``net5738`` (driven by
  ``wire5725``, a ``BUFx16f`` that the second round's electrical repair
  inserted; 38 loads along 86 um of the north strip), up to 326.5 ps
  against 320 ps. The flow's own check on the extraction
  (``report_check_types -max_slew``) lists the same six pins. A
  placement estimate of the same net gives 157 ps: the round's repair
  sees about half of the routed slew, and no later stage repairs it.
- Clock report: FAIL on rx_clk, -29.1 to +60.2 ps at SS and -22.0 to
  +43.4 ps at FF (the leaves that the first round moved); core_clk
  -28.0 to +15.6 ps passes.
- ``make flat-timing``: FLAT PASS, func setup +17.3 ps at SS, hold
  +0.6 ps at FF, PHY paths met. ``make flat-compare``: COMPARE PASS.
- ``make check-routed`` (67,585 checks), ``make scan-shift-lab_top``
  (``CHECK_STAGE=6_final``; 9 chains, 9,867 shifts), ``make
  xcheck-lab_top`` and ``make handoff`` pass.

P24: threshold swaps in place of leaf moves, a third ECO round
--------------------------------------------------------------

Changes:

- ``flow/clock_late.tcl`` now swaps threshold flavours of clock buffers
  instead of moving leaves. A leaf whose registers are on average more
  than 20 ps after their clock's register mean (SS, extracted) takes the
  SLVT cell of the same size at its leaf buffer, then one level further
  up in each later pass. A leaf more than 22 ps before the mean takes the
  RVT cell at its leaf buffer. A buffer is swapped only where no register
  below it would cross the other limit, with 10 ps as the expected change,
  and only where every sink below it is a register or a dummy load. The
  swap keeps footprint, pins and wires, so the extraction stays valid and
  each pass measures the result exactly. Trial on P22's ``5_2_route``:
  the leaf buffer's swap took 10 ps, one level up 7 ps, two levels up
  5 ps; 34 buffers in three passes took rx_clk from -26.6 to +32.3 ps to
  -21.3 to +20.7 ps at SS (FF -20.2 to +28.7 to -17.6 to +23.1) and
  core_clk from -29.3 to -21.8 ps on the early side, in 17 s.
- ``flow/eco_top.tcl`` runs the swaps in every round, on the round's own
  extraction, before the router's incremental mode. Made after it, in
  the first attempt of this run, they stopped the electrical repair with
  EST-0104 (inconsistent parasitics state).
- A third ECO round (``5_4_eco2`` to ``5_4_eco3``, on the second round's
  extraction) runs ahead of the threshold swap stage, for the slew miss
  of P23. The first and second rounds were held
  (``-o build/lab_top/hash/eco.inputs -o build/lab_top/hash/eco2.inputs``)
  after the round names in ``flow/eco_top.tcl`` changed, which changes no
  step of theirs.

The second round's first attempt wrote its database after a detailed
route with no violations and then ended with status 1 and no message in
its log, and make removed the database. The same stage run again gave the
figures below. The cause was not found.

Results (flow reports on each round's extraction, 8 threads):

.. list-table::
   :header-rows: 1

   * - round
     - clock swaps
     - cells new, resized or moved
     - before: setup SS / hold FF (ps)
     - repaired, estimate: setup SS / hold FF (ps)
   * - first (``5_3_eco``)
     - 34 (rx_clk leaves to SLVT, early core_clk and rx_clk leaves to RVT)
     - 425
     - -15.9 / -8.6
     - +20.5 / +5.0
   * - second (``5_4_eco2``)
     - 2
     - 31
     - +10.8 / +0.8
     - +21.2 / +5.1
   * - third (``5_4_eco3``)
     - 1
     - 4 (3 slew and 1 capacitance violation on the second round's routed
       nets; 1 hold buffer)
     - +2.0 / +0.8
     - +23.9 / +5.0

Each round's detailed route ended with no violations. The routed result of
each round came within 4.3 ps of its hold estimate at FF, where P22 lost
31 ps, because no clock net changed its wires. The threshold swap stage
found no path under 10 ps and swapped nothing. Final stage: setup +12.5 ps
at SS, hold +23.2 ps at SS and +2.0 ps at FF.

The picture runs/lab_top_route.png is drawn from this run's final GDS
(``make RUN_NAME=P24 build/lab_top/reports/route.png``).

Clock report on the final database (``make clock-report-lab_top`` with
``CLOCK_DB`` a copy of ``6_final.odb``): CLOCK PASS at SS and FF.

.. list-table::
   :header-rows: 1

   * - clock
     - registers about their mean, SS (ps)
     - FF (ps)
     - P23 at SS, for comparison (ps)
   * - core_clk
     - -20.7 to +15.3
     - -16.4 to +12.1
     - -28.0 to +15.6
   * - rx_clk
     - -21.8 to +20.4
     - -16.3 to +22.2
     - -29.1 to +60.2
   * - tx_clk
     - -7.7 to +8.0
     - -5.4 to +8.2
     - 
   * - mgmt_clk
     - -5.2 to +5.0
     - -3.6 to +3.6
     - 

SRAMs are -3.8 to +9.2 ps and partitions -20.4 to +3.8 ps from the
core_clk register mean at SS (limit 50 ps).

Sign-off of the top (``signoff run signoff/lab_top.toml --record``):

- First run (``-j 10``): SIGNOFF FAIL on ``levels`` alone, 29 passed.
  The partitions' own sign-off folders (of P22, on the same GDS and RTL)
  had not been copied into this run's build folder when it started, so
  the check found no run that had judged their GDS.
- Second run (``-j 12``), with those folders in place: SIGNOFF PASS, 30
  passed, 4 not applicable (frozen, antenna, rebuilt, record), in 1,775 s.
  Setup +19.4 ps at SS, hold +23.2 ps at SS and +2.0 ps at FF,
  port-register skew 20.7 ps, clock skew 42.2 ps, clock slew 44.6 ps, IR
  drop 1.399%, 41,843 placed cells, mutants 29 of 30 caught.
  ``runs/signoff.csv`` is as this run wrote it.

Project's own checks on the final databases of P24 and P22:

- ``make flat-timing``: FLAT PASS. ``func`` setup +16.6 ps at SS, hold
  +16.4 ps at SS and +0.6 ps at FF; PHY paths met (hold at least
  +5.7 ps); ``shift`` setup +534.3 ps at SS, hold +0.6 ps at FF; nothing
  unannotated or unconstrained. Run on the extraction of the first
  sign-off run.
- ``make flat-compare``: COMPARE PASS. 2,103 pins in ``func`` (2,098 in
  ``shift``), flat minus views -4.9 to +4.9 ps at SS (``u_bank3/free_valid``,
  ``u_bank2/free_slot[5]``) and -4.4 to +5.6 ps at FF
  (``u_front_end/mem_credit``, ``u_bank0/free_valid``); none optimistic
  by more than 5 ps. ``make flat-compare-bad`` was not run on P24.
- ``make check-routed``: 67,585 checks, 0 failed.
- ``make scan-shift-lab_top CHECK_STAGE=6_final``: SCAN SHIFT PASS, 9
  chains, 9,867 shifts, 40,640 scan flops, none outside a chain.
- ``make xcheck-lab_top CHECK_STAGE=6_final``: XCHECK PASS, 795 core
  cycles after reset and 7 register accesses, every handshake known.
- ``make handoff``: hand-off complete; the insertion arcs in
  doc/integration.rst (Clocks) are read from its Liberty.
- Clock reports of the partitions: those of P22 stand (same databases).

Open after this run: the databases come from several runs with stages
held, so one ``make signoff`` from an empty build folder has not been
run on them. The top's hold margin at FF is small (flow +2.0 ps, flat
+0.6 ps).
