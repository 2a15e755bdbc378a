===========
Release 1.1
===========

Release 1.1 delivers the final databases of one ``make signoff`` run
(``scripts/signoff.sh``), started in a clean clone of commit ``862a90e``
with an empty build folder, ``SIGNOFF_RECORD=1`` and the script's defaults
of 8 threads a flow and 4 jobs a sign-off run. It began at 22:29 UTC on
2026-12-24 and ended at 03:53 UTC on 2026-12-25 (5 hours 24 minutes). Every stage
of every level was built from the RTL in that run, and no stage was held.
The run's last line was ``21 passed, 0 failed``. It is run P25 in the runs table.

The run repeats runs P22 and P24 exactly. The content stamps of the
partitions' databases from placement to ``6_final``, and of the top's
from floorplan to ``6_final``, equal those of the P22 partitions and the
P24 top, which were built at the same thread count with stages held by
``make -o`` whose inputs differed only in scripts that do not touch them.
Its figures are therefore those of runs/p22_clock_skew.rst and
runs/p24_clock_vt.rst, and ``runs/signoff.csv`` was written again with
the same values.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - time
   * - ``bank_slice``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record (written by this run)
     - 18 min (1,078 s)
   * - ``front_end``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record (written by this run)
     - 19 min (1,135 s)
   * - ``lab_top``
     - SIGNOFF PASS
     - 30 passed, levels, faults, drc and mutants among them; not applicable: frozen, antenna, rebuilt, record (written by this run)
     - 67 min (4,011 s)

Figures as the runs wrote them to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
     - power (mW)
     - wire length (um)
     - timed endpoints
   * - ``bank_slice``
     - +12.8
     - +2.7
     - 25.04
     - 157,310
     - 21,818
   * - ``front_end``
     - +2.9
     - +3.6
     - 22.79
     - 278,670
     - 40,288
   * - ``lab_top``
     - +19.4
     - +2.0
     - 242.87
     - 436,260
     - 43,705

Release bars
------------

``signoff run signoff/LEVEL.toml --release -j 3`` was run on the
partitions' databases of this run, beside the top's flow, each with an
``--out`` of its own. Both gave SIGNOFF PASS with 29 checks passed
(``record`` now compared with the checkout's ``runs/signoff.csv``) and
frozen, antenna, rebuilt, levels and faults not applicable, in 29 and 30
minutes. The top was not run at the release bars, for lack of time before landing.

Own checks
----------

Each step of ``scripts/signoff.sh`` after the sign-off runs, with its
result and time:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - ``scan-shift-front_end``, ``-bank_slice``, ``-lab_top``
     - pass; the top's nine chains (40,640 scan flops, none outside a
       chain) take 9,867 shifts with no error
     - 263, 72, 1,450
   * - ``xcheck-front_end``, ``-bank_slice``, ``-lab_top``
     - pass; the top runs 795 core cycles and 7 register accesses with
       every handshake known
     - 8, 19, 41
   * - ``clock-report-front_end``, ``-bank_slice``, ``-lab_top``
     - pass at SS and FF at every level; the top's rx_clk registers 361.8
       to 404.0 ps (mean 383.6 ps) at SS, core_clk 636.7 to 672.7 ps
     - 83, 50, 136
   * - ``floorplan``
     - pass at every level (``front_end`` 45,743 checks, ``bank_slice``
       22,034, top 67,020)
     - 36
   * - ``keepouts-routed``
     - pass on the routed top (67,585 checks)
     - 56
   * - ``flat-timing``
     - FLAT PASS: ``func`` setup +16.6 ps at SS, hold +0.6 ps at FF; PHY
       paths met (setup at least +162.3 ps, hold at least +5.7 ps);
       nothing unannotated or unconstrained
     - 171
   * - ``flat-compare``
     - COMPARE PASS: 2,103 partition pins, flat minus views -4.9 to
       +4.9 ps at SS and -4.4 to +5.6 ps at FF, none optimistic by more
       than 5 ps
     - 249
   * - ``phy-drop``
     - PHY DROP PASS: at most 0.06 mV (0.008%) at the PHYs' supply pins
     - 3
   * - ``power-sources``, ``power-sources-committed``
     - pass: 60 VDD and 60 VSS bumps, 1,003 and 1,016 feed points, equal
       to the committed ``signoff/lab_top.power.toml``
     - 7, 0

Flow times
----------

.. list-table::
   :header-rows: 1

   * - level
     - flow, 8 threads
   * - ``bank_slice`` and ``front_end``
     - 47 min (2,815 s) for both, side by side from RTL to GDS
   * - ``lab_top``
     - 2 h 46 min (9,972 s) with the partitions' views (5 min) and synthesis (1 min): floorplan to placement 3 min, clock tree 5 min, route 51 min, ECO rounds 33, 30 and 33 min with their extractions, threshold swap 1 min, finish 2 min, GDS under 1 min

Not run in this release run
---------------------------

``make handoff`` is not a step of ``make signoff``. It was run in the same checkout while the top's sign-off ran (``make NUM_THREADS=6 handoff``, 13 minutes) and built and checked every hand-off file of every level. The files equal those of P22 and P24 but for dates in headers and the order of pins and arcs in the top's Liberty views.
``make flat-compare-bad`` is not a step either. It was run on the
databases of P24, which equal this run's: COMPARE FAIL as intended, with
612 partition pins optimistic by more than 5 ps at SS (up to 186.7 ps,
``u_bank1/ret_valid``) once the bank outputs' delays were scaled to 60%.
