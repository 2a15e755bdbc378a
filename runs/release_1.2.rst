===========
Release 1.2
===========

Release 1.2 carries one RTL change. ``run`` in ``domain_flush`` now includes
the side's own synchronized reset, so that no FIFO pointer and no request or
acknowledge toggle moves at the first edge of that side's reset. Before,
``flush`` rose only at that edge, and the move and the flush level reached
the other side through separate synchronizers. The units that use
``domain_flush`` (``rx_fifo``, ``tx_fifo``, ``reg_port``, ``csr_block``) are
all in the top, so the partitions' netlists did not change. Their synthesis
ran again on the new RTL and gave the same netlists, whose content stamps
left every later stage as it was.

The release comes from two ``make signoff`` runs in one build folder, P26
and P27. P27 added a stage to the top's flow (``flow/eco_tap.tcl``) for a
clock fault that P26's new placement showed, and redid the top from that
stage on. Its results are those of the tables below.

P26: the new top
----------------

The partitions were built from the RTL at 8 threads each, side by side, by
``make -j 2 final-front_end final-bank_slice`` (55 minutes), and ``make
signoff`` then ran on commit ``ec095ee`` in the same folder with
``SIGNOFF_RECORD=1`` from 11:21 to 14:20 UTC on 2026-12-25. Both partitions
gave SIGNOFF PASS with 28 checks passed, and their own checks passed. The
top's flow took 2 hours 29 minutes (8,963 s).

Flow reports of the top (setup at SS / hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - before
     - after repair, on its estimate
   * - placement
     -
     - +38.4 / not timed
   * - clock tree
     -
     - +38.3 / +3.8
   * - first ECO round
     - -16.7 / -5.7
     - +20.2 / +5.0
   * - second ECO round
     - -20.8 / +4.3
     - +20.1 / +5.1
   * - third ECO round
     - -7.3 / +3.0
     - +20.4 / +5.1
   * - threshold swap (139 cells to SLVT)
     -
     - +8.5 / +4.0

The top's sign-off run was stopped at 14:20 with ``electrical`` failed. Its
other checks that had reported by then passed: slack, clocks, corners,
parasitics, routing, lvs, ir, power, placement, macros, grid, gatesim,
equiv, rtl, crossings, sdc, constrained, exceptions, structure, design,
bench, coverage and size. The electrical fault was clock slew at one pin,
``delay_tap_trunk_rx_clk_44168/A``, 359.1 ps at SS, 350.2 ps at TT and
346.0 ps at FF against 320 ps. The clock report failed on rx_clk with
registers -20.7 to +84.6 ps about their mean at SS and -15.0 to +96.8 ps at
FF, against 30 ps. Flat timing, flat-compare and the PHY drop were not run.

Cause. The new netlist placed the rx reset synchronizer and the nine
registers of ``u_rx_fifo.u_rx_flush`` in the spine band, east of the
``front_end`` column, while the rx_clk trunk runs west of it. The tree stage
balanced that tap with seven delay buffers, sized on the placement estimate
of the hop from the trunk (``trunk_rx_clk_4``, at x = 49 um) to the tap
(x = 151 um). Routed, the hop runs around the ``front_end`` column and took
119.3 ps and 359 ps of slew at SS. Every buffer of the tap was already on
SLVT from the ECO rounds' clock swaps, which stopped at +84 ps.

P27: far trunk taps
-------------------

``flow/eco_tap.tcl`` runs on the threshold-swapped top with the third
round's extraction. A clock hop whose far pin is over 280 ps of slew gets
repeaters at points no more than 60 um apart on the straight line, and a tap
more than 20 ps late loses delay buffers from its chain, counted on the
extracted delays. The changed nets are routed along the kept guides, as in
the ECO rounds. The stage's first attempt stopped at GRT-0703 when it
inserted the repeater, because the router's guides had not been loaded for
an estimate; the stage now loads them first.

On P26's top the stage put one repeater on the hop and took one delay buffer
out, for an expected -5.3 ps. The legalizer placed the repeater at
x = 118.4 um, east of the ``front_end`` column, so that the first piece of
the hop still runs around the column: 93 ps and 280.5 ps of slew at the
repeater's input, 4.5 ps for the second piece. The tap's registers came
+73.1 ps after the rx_clk mean at SS instead of the expected -5.3 ps. The
detailed route ended with no violations (19 minutes).

``make signoff`` then ran on commit ``c1594a5`` in the same folder, with
``SIGNOFF_RECORD=1`` and 5 jobs a sign-off run, from 14:59 to 16:22 UTC.
The partitions' final stage had run again because ``flow/finish.tcl``
changed for the top, and wrote databases of the same content, so every
stage was up to date. The run's last line was ``21 passed, 1 failed``.

Verdicts:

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
     - 989 s
   * - ``front_end``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record (written by this run)
     - 1,023 s
   * - ``lab_top``
     - SIGNOFF PASS
     - 30 passed, electrical, clocks, levels, faults, drc and mutants
       among them; not applicable: frozen, antenna, rebuilt, record
       (written by this run)
     - 3,181 s

Figures as the run wrote them to ``runs/signoff.csv`` (the partitions'
equal those of release 1.1):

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
     - +7.0 (release 1.1: +19.4)
     - +3.0 (+2.0)
     - 243.30
     - 439,134
     - 43,705

The top's clock checks at sign-off: port registers within 25.7 ps of the
core_clk mean at SS (limit 55.6 ps), clock slew at most 38.0 ps at TT. Static
IR drop 1.399% on VSS and 0.969% on VDD.

Own checks of P27:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - ``scan-shift-front_end``, ``-bank_slice``, ``-lab_top``
     - pass; the top's nine chains take 9,867 shifts with no error
     - 208, 44, 1,285
   * - ``xcheck-front_end``, ``-bank_slice``, ``-lab_top``
     - pass; the top runs 795 core cycles and 7 register accesses with
       every handshake known
     - 7, 15, 43
   * - ``clock-report-front_end``, ``-bank_slice``
     - pass at SS and FF
     - 72, 46
   * - ``clock-report-lab_top``
     - FAIL on rx_clk: -21.5 to +73.1 ps about the mean at SS, -14.7 to
       +80.1 ps at FF (limit 30 ps). core_clk -25.7 to +17.5 ps and
       tx_clk -15.8 to +8.9 ps at SS pass
     - 141
   * - ``floorplan``
     - pass (``bank_slice`` 22,034 checks, top 67,020)
     - 33
   * - ``keepouts-routed``
     - pass (67,585 checks)
     - 57
   * - ``slvt-share``
     - pass: ``front_end`` 3,747 of 27,763 cells (13.50%), ``bank_slice``
       1,429 of 13,418 (10.65%), top 2,530 of 42,539 (5.95%), block
       11,993 of 123,974 (9.67%), fillers and well taps aside
     - 12
   * - ``power-sources``, ``power-sources-committed``
     - pass: 60 VDD and 60 VSS bumps, equal to the committed file
     - 7, 0
   * - ``flat-timing``
     - FLAT PASS: ``func`` setup +5.3 ps at SS, hold +2.7 ps at FF; PHY
       paths setup at least +156.5 ps, hold at least +5.0 ps; nothing
       unannotated or unconstrained
     - 161
   * - ``flat-compare``
     - COMPARE PASS: 2,103 partition pins, flat minus views -4.7 to
       +4.8 ps at SS and -3.5 to +5.0 ps at FF
     - 237
   * - ``phy-drop``
     - PHY DROP PASS: at most 0.06 mV (0.008%)
     - 2

The clock report's miss stays open. A repeater placed on the hop's routed
path, west of the ``front_end`` column, or a tap fed from the trunk's
south or north end, would shorten the hop. Neither was tried.

Not run in this release
-----------------------

``make handoff``, the release bars (``--release``) and ``make
flat-compare-bad`` were not run on this release. The top's hand-off views
and insertion arcs in the integration notes are those of P24.
