===========
Release 1.3
===========

Release 1.3 changes the top's flow after the threshold swap. The RTL, the
partitions' flow and every limit are those of release 1.2.

In release 1.2 the rx reset synchronizer and the nine registers of
``u_rx_fifo.u_rx_flush`` sit in the spine band east of the ``front_end``
column, 100 um from the rx_clk trunk, which runs west of the column. The
column blocks M1 to M6, and M7 runs upright only, so the hop from
``trunk_rx_clk_4`` (x = 49 um) to that tap (x = 151 um) runs around the
column's south end, 291 um along its global-route guides. The far-tap stage
of release 1.2 spaced its repeater on the straight line between the ends.
The legalizer put it at x = 118.4 um, east of the column, so the piece
before it still ran around the column, and the tap came +73.1 ps after the
rx_clk register mean at SS and +80.1 ps at FF (clock report limit 30 ps).

The flow now has three stages after the swap:

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - what it does
   * - ``tap`` (``flow/eco_tap.tcl``)
     - ``5_5_vt`` to ``5_6_tap``
     - a clock hop whose far pin is over 280 ps of slew at SS gets
       repeaters at most 150 um apart along its global-route guides (the
       shortest chain of touching guide boxes from the driver to the pin,
       through the middle of each overlap). Only the nets on the
       repeaters' pins are routed again
   * - ``extract_tap`` (``flow/extract.tcl``)
     - ``5_6_tap.spef``
     - extraction of the repeated top
   * - ``trim`` (``flow/eco_trim.tcl``)
     - ``5_6_tap`` to ``5_7_trim``
     - a tap with a register more than 20 ps after its clock's mean at SS
       or FF loses delay buffers from the end of its chain. The count is
       the one that leaves the tap's registers nearest the mean at the
       worse corner, each buffer at its extracted delay at each corner.
       The merged nets are routed again.

Trials on the database of P27
-----------------------------

Both trials ran on copies of P27's databases, outside the build folder.

P28 ran the first form of the trim stage on P27's own ``5_6_tap`` (the
straight-line repeater) with its extraction. That form counted the tap's
offset at SS alone. It took 3 of the 6 delay buffers out for an expected
+6.8 ps, and the clock report on the result gave rx_clk -21.3 to +21.1 ps
at SS but -14.6 to +40.2 ps at FF. The flow's single set of extraction
rules keeps a wire's delay at FF while the cells speed up by about a third.
Each delay buffer was worth 21.8 to 22.8 ps at SS and 13.2 to 14.2 ps at
FF, and the long hop made the tap later against the mean at FF than at SS.

P29 ran the present tap and trim stages on P27's ``5_5_vt``. The tap stage
put one repeater at (101.5, 8.5) um on the guides, legalized at (101.6,
5.9) um under the column's south end, and routed with no violations (23
minutes). On its extraction:

.. list-table::
   :header-rows: 1

   * - piece of the hop
     - SS (ps)
     - FF (ps)
   * - ``trunk_rx_clk_4`` output to the repeater's input, 145 um
     - 45.1
     - 43.2
   * - the repeater
     - 52.0
     - 29.1
   * - the repeater's output to the chain's first buffer, 146 um
     - 31.6
     - 30.2
   * - the tap's registers against the rx_clk mean
     - +81.6
     - +80.7

The trim stage took 5 of the 7 delay buffers out and expected -22.7 ps at
SS and +13.9 ps at FF (four would have left +27.1 ps at FF). The merged
nets routed with no violations in 4.5 minutes. The clock report on the
result:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - FF (ps)
   * - core_clk
     - -25.9 to +17.7
     - -19.6 to +14.1
   * - rx_clk
     - -22.0 to +20.4
     - -14.7 to +22.2
   * - tx_clk
     - -16.1 to +9.5
     - -6.3 to +3.9

On P29's repeated top, before the trim, every path from the tap's
registers to other registers had at least 201.9 ps of hold slack at FF,
and every path into them at least 783.3 ps of setup slack at SS, so
moving the tap 60 to 100 ps earlier costs no timing.

P30: every level from an empty folder
-------------------------------------

``make signoff`` ran on commit ``cc4f981`` in a new clone with an empty
build folder, with ``SIGNOFF_RECORD=1`` and 8 jobs a sign-off run, from
17:48 UTC on 2026-12-25. While the partitions were in their flow, the
clone was moved to ``8996062`` (18:30 and 18:35). That commit changed only
``flow/eco_trim.tcl`` (the two-corner count of P29) and comments in
``flow/eco_tap.tcl``, which the top reached at 20:40. Every stage therefore
ran once, on the content of ``8996062``.

The partitions' flow took 46 minutes and gave databases equal to those of
P26. The top's flow took 2 hours 35 minutes (9,287 s). Up to ``5_5_vt`` its
reports and swap list equal P26's. The tap and trim stages repeated P29
exactly (one repeater at (101.6, 5.9) um, 5 of 7 delay buffers out), and
their detailed routes ended with no violations. The tap stage then still
removed every signal wire and routed the whole top again. In the flow's
report this took setup at SS from +8.5 ps to +3.1 ps and hold at FF from
+4.0 ps to +2.3 ps.

The sign-off command gave SIGNOFF PASS at every level: ``bank_slice`` and
``front_end`` with 28 checks passed each, as in release 1.2, and the top
with 30 passed (setup +2.0 ps at SS, from ``mem_req_ready`` to
``mem_req_be[12]``, hold +2.3 ps at FF). The top's clock report passed at
SS and FF (rx_clk -22.0 to +20.4 ps and -14.7 to +22.2 ps), as did every
other own check but one. ``make flat-compare`` failed:

::

  session   pins  flat worst  Liberty worst  lowest difference  at pin
  func SS   2103  118.2       122.1          -5.2               u_front_end/scan_out
  func_SS u_front_end/scan_out output flat 287.3 Liberty 292.5 Liberty optimistic by 5.2
  COMPARE FAIL

The run ended with ``21 passed, 1 failed``. The view of ``front_end`` is
that of release 1.2, on whose top (P27) the lowest difference was -4.7 ps.

In the same folder, ``make handoff`` built and checked every level's
views from P30's databases (12 minutes), and the release bars
(``--release``) gave SIGNOFF PASS for ``bank_slice`` and ``front_end``
with 29 checks passed each. The top's release run was stopped when P31
began.

P31: the tap stage keeps the other wires
----------------------------------------

Taking the route of every wire to be the cause of both the lower setup
margin and the flat-compare miss, commit ``0a50984`` makes the tap stage destroy only the wires of the nets
on its repeaters' pins and keep every other wire of the third ECO round,
as the trim stage does for its merged nets. ``make signoff`` ran on it in
P30's folder, with ``SIGNOFF_RECORD=1`` and 8 jobs a sign-off run, from
21:47 to 22:49 UTC. The partitions and the top up to ``5_5_vt`` were up to
date, so the run redid the top's tap, extraction, trim and final stages
(22 minutes) and every sign-off and own check.

The tap stage placed the same repeater and routed with no violations in
8.7 minutes. With the kept wires the tap's registers came +73.1 ps after
the rx_clk mean at SS and +75.1 ps at FF. The trim stage took 4 of the 7
delay buffers out and expected -10.7 ps at SS and +21.6 ps at FF. Flow
reports of the top (setup at SS / hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - P30
     - P31
   * - threshold swap (``5_5_vt``, third round's extraction)
     - +8.5 / +4.0
     - +8.5 / +4.0
   * - tap (``5_6_tap``, its own extraction)
     - +3.1 / +2.3
     - +7.6 / +4.0
   * - final
     - +3.1 / +2.3
     - +7.6 / +4.0
   * - sign-off
     - +2.0 / +2.3
     - +1.2 / +4.0

The sign-off command's setup figure of P31 is 6.4 ps below the flow's,
on ``mem_req_ready`` to ``u_mem_slice.g_request[1].entry_above[129]``.
The cause of that difference was not looked into.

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
     - 805 s
   * - ``front_end``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record (written by this run)
     - 786 s
   * - ``lab_top``
     - SIGNOFF PASS
     - 30 passed, electrical, clocks, levels, faults, drc and mutants
       among them; not applicable: frozen, antenna, rebuilt, record
       (written by this run)
     - 1,909 s

Figures as the run wrote them to ``runs/signoff.csv`` (the partitions'
equal those of release 1.2):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
     - power (mW)
     - wire length (um)
   * - ``bank_slice``
     - +12.8
     - +2.7
     - 25.04
     - 157,310
   * - ``front_end``
     - +2.9
     - +3.6
     - 22.79
     - 278,670
   * - ``lab_top``
     - +1.2 (release 1.2: +7.0)
     - +4.0 (+3.0)
     - 243.29
     - 439,094

The top's clock checks at sign-off: port registers within 25.8 ps of the
core_clk mean at SS (limit 55.6 ps), clock slew at most 38.2 ps at TT.
Static IR drop 1.399% on VSS and 0.969% on VDD. No pin is over the slew
limit (worst 289.3 ps at SS against 320 ps).

Own checks of P31:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - ``scan-shift-front_end``, ``-bank_slice``, ``-lab_top``
     - pass; the top's nine chains take 9,867 shifts with no error
     - 181, 44, 1,081
   * - ``xcheck-front_end``, ``-bank_slice``, ``-lab_top``
     - pass; the top runs 795 core cycles and 7 register accesses with
       every handshake known
     - 7, 15, 34
   * - ``clock-report-front_end``, ``-bank_slice``
     - pass at SS and FF
     - 74, 46
   * - ``clock-report-lab_top``
     - pass. SS: core_clk -25.8 to +18.0 ps, rx_clk -20.6 to +21.4 ps,
       tx_clk -15.7 to +9.4 ps. FF: core_clk -19.7 to +14.6 ps, rx_clk
       -14.8 to +21.8 ps, tx_clk -6.0 to +3.8 ps (limit 30 ps)
     - 107
   * - ``floorplan``
     - pass (``front_end`` 45,743 checks, ``bank_slice`` 22,034, top
       67,020)
     - 28
   * - ``keepouts-routed``
     - pass (67,585 checks)
     - 47
   * - ``slvt-share``
     - pass: ``front_end`` 3,747 of 27,763 cells (13.50%), ``bank_slice``
       1,429 of 13,418 (10.65%), top 2,527 of 42,536 (5.94%), block
       11,990 of 123,971 (9.67%), fillers and well taps aside
     - 10
   * - ``power-sources``, ``power-sources-committed``
     - pass, equal to the committed file
     - 6, 0
   * - ``flat-timing``
     - FLAT PASS: ``func`` setup +5.3 ps at SS, hold +2.7 ps at FF; PHY
       paths setup at least +166.0 ps, hold at least +4.5 ps; nothing
       unannotated or unconstrained
     - 139
   * - ``flat-compare``
     - COMPARE FAIL, as in P30: 2,103 partition pins, flat minus views
       -5.2 to +4.8 ps at SS and -3.5 to +5.0 ps at FF;
       ``u_front_end/scan_out`` is 5.2 ps optimistic at SS in ``func``
       and ``shift`` (flat 285.9 ps, view 291.1 ps)
     - about 240
   * - ``phy-drop``
     - PHY DROP PASS
     - 3

The run's last line was ``21 passed, 1 failed``. Keeping the wires did not
move the miss, so the route of every wire was not its cause. The pin's
output arc in the ``front_end`` view and the top's load on it were not
examined, and the miss stands in ``signoff/pending``.

``make handoff`` ran in the same folder beside the top's sign-off
(``make NUM_THREADS=6 handoff``, 636 s) and built and checked every hand-off
file of every level from P31's databases. The insertion figures of the
integration notes come from these views.

Not run in this release
-----------------------

``make signoff`` of ``0a50984`` in an empty folder was not run, so the
release rests on P31, which continued P30's folder. The release bars
(``--release``) were not run on P31's top. ``make flat-compare-bad`` was
not run.
