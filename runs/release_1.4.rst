===========
Release 1.4
===========

Release 1.4 changes the top's trim stage (``flow/eco_trim.tcl``). The RTL,
the partitions' flow, their views and every limit are those of release 1.3.

The flat-compare miss of release 1.3
------------------------------------

In runs P30 and P31, ``make flat-compare`` found ``u_front_end/scan_out``
5.2 ps optimistic at SS, against a tolerance of 5 ps. Both sessions of
``func`` SS were timed again on P31's databases with
``report_checks -through u_front_end/scan_out`` (the flat and the view
session of ``scripts/flat_compare.tcl``, stopped before the pin lists):

.. list-table::
   :header-rows: 1

   * - figure
     - flat (ps)
     - view (ps)
   * - arrival at ``scan_out[4]``
     - 996.52
     - 994.59
   * - required time at ``scan_out[4]``
     - 1,282.41
     - 1,285.73
   * - slack
     - 285.90
     - 291.14

Of the 5.2 ps, 1.9 ps is the earlier arrival through the view and 3.3 ps
the later required time. The port's output delay is set against the
register nearest the mean clock arrival of core_clk (the sign-off
command's ``at_mean_arrival``). On the views the mean counts the top's
registers and the five partition clock pins, since a partition is one
cell there, and the reference was ``u_tx_fifo.g_entry[5].word[73]``.
Flat, the mean counts every partition register as well, and the reference
was ``u_front_end/u_forward_delay.delay[2].held[10]``, 3.3 ps earlier.
The partitions' registers came 1.3 to 6.4 ps before the top's mean at SS
(the clock report's partition table: ``u_front_end`` -6.2 ps, ``u_bank0``
-1.4 ps, ``u_bank1`` -6.4 ps, ``u_bank2`` -1.3 ps, ``u_bank3`` -6.2 ps),
because the tree sets a partition tap's delay in whole delay buffers of
about 26 ps at SS. Every ``scan_out`` pin, whose paths end at a port, was
3.7 to 5.2 ps optimistic for the same reason.

The trim stage now brings early partition taps nearer the mean. The
delay buffers of a tap whose partition comes before the mean at both
corners are swapped from LVT to the RVT cell of the same size, one at a
time from the partition end of the chain, while each swap brings the
partition nearer the mean at the worse of SS and FF. A swap keeps
footprint, pins and wires, so the extraction stays valid.

Trial on the databases of P31
-----------------------------

The new trim stage ran on a copy of P31's ``5_6_tap`` with its extraction,
outside the build folder. It swapped one delay buffer each of
``u_front_end``, ``u_bank1`` and ``u_bank3`` (+7.6 ps at SS and +2.3 ps
at FF each), and left ``u_bank0`` and ``u_bank2``, where one swap would
have left them further from the mean:

.. list-table::
   :header-rows: 1

   * - partition
     - before, SS / FF (ps)
     - after, SS / FF (ps)
   * - ``u_front_end``
     - -6.2 / -3.0
     - +1.4 / -0.7
   * - ``u_bank0``
     - -1.4 / -2.8
     - -1.4 / -2.8
   * - ``u_bank1``
     - -6.4 / -7.1
     - +1.1 / -4.8
   * - ``u_bank2``
     - -1.3 / -2.7
     - -1.3 / -2.7
   * - ``u_bank3``
     - -6.2 / -6.9
     - +1.4 / -4.5

Its removal of late-tap delay buffers was that of P31 (4 of 7). On the
result with P31's tap extraction, the flow's setup at SS and hold at FF
stayed +7.6 and +4.0 ps. Through partition pins the worst hold at FF went
from +5.6 to +7.8 ps (``u_bank1`` to ``ret_data[123]``) and the worst setup
at SS from 116.0 to 107.9 ps (``u_bank1`` to ``scan_out[6]``). With the
same three cells changed to RVT in P31's signed-off top netlist, the
``func`` SS comparison gave -4.7 to +4.8 ps over the 2,103 pins, none
optimistic, and ``u_front_end/scan_out`` -0.6 ps.

The setup gap between the flow and the sign-off command
-------------------------------------------------------

In P31 the sign-off command's setup figure was 6.4 ps below the flow's, on
``mem_req_ready`` to ``u_mem_slice.g_request[1].entry_above[129]``. The
input delay of ``mem_req_ready`` is set against the register nearest the
mean. The flow times SS and FF in one session, where ``at_mean_arrival``
takes the register nearest the mean at both corners
(``rsp_data[12]``, late arrival 704.1 ps at SS), while the sign-off
command times each corner in a session of its own and takes the register
nearest the mean at SS (``u_tx_fifo.g_entry[9].word[0]``, 710.5 ps). The
port's data therefore starts 6.4 ps later at sign-off. The flow does not
model this, and the margin of port paths at sign-off can be that much
below the flow's.

P32: every level from an empty folder
-------------------------------------

``make signoff`` ran in a new clone with an empty build folder, with
``SIGNOFF_RECORD=1`` and 8 jobs a sign-off run, from 23:44 UTC on
2026-12-25 to 03:23 UTC on 2026-12-26. The clone started on ``e5b4bca``
(release 1.3). While the partitions were in their flow, it was moved to
``27c53c7`` (00:13), the trim stage above, and to ``ab95cde`` (00:14),
which mends a parenthesis in that commit's Makefile rule. The partitions'
make had read its Makefile before either move, and the top's make began
after both, at 00:24. The partitions' stages are the same in all three
commits, so every stage ran once, on the content of ``ab95cde``.

The partitions' flow took 39 minutes (2,347 s), and their databases and
views equal P31's byte for byte. The top's flow took 2 hours 22 minutes
(8,527 s). Its stages up to ``5_6_tap`` equal P31's, and its trim stage
repeated the trial above: the same three swaps and the same removal of 4
of 7 delay buffers. The flow's final report gives setup +7.6 ps at SS and
hold +4.0 ps at FF, as in P31.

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
     - 701 s
   * - ``front_end``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record (written by this run)
     - 710 s
   * - ``lab_top``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, record
       (written by this run)
     - 1,896 s

Figures as the run wrote them to ``runs/signoff.csv`` (the partitions'
equal those of release 1.3, and the top's differ from P31 only in the
power, 243.291 against 243.292 mW):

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
     - +1.2
     - +4.0
     - 243.29
     - 439,094

The top's clock checks at sign-off: port registers within 25.8 ps of the
core_clk mean at SS (limit 55.6 ps), clock slew at most 38.2 ps at TT.
Static IR drop 1.399% on VSS and 0.969% on VDD. No pin is over the slew
limit (worst 289.3 ps at SS against 320 ps).

Own checks of P32:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - ``scan-shift-front_end``, ``-bank_slice``, ``-lab_top``
     - pass; the top's nine chains take 9,867 shifts with no error
     - 158, 45, 1,010
   * - ``xcheck-front_end``, ``-bank_slice``, ``-lab_top``
     - pass; the top runs 795 core cycles and 7 register accesses with
       every handshake known
     - 6, 13, 40
   * - ``clock-report-front_end``, ``-bank_slice``
     - pass at SS and FF
     - 69, 45
   * - ``clock-report-lab_top``
     - pass. SS: core_clk -25.8 to +18.0 ps, rx_clk -20.6 to +21.4 ps,
       tx_clk -15.7 to +9.4 ps. FF: core_clk -19.7 to +14.6 ps, rx_clk
       -14.8 to +21.8 ps, tx_clk -6.0 to +3.8 ps (limit 30 ps). Partition
       registers -1.4 to +1.4 ps about the core_clk mean at SS and -4.8 to
       -0.7 ps at FF (limit 50 ps)
     - 117
   * - ``floorplan``
     - pass (``front_end`` 45,743 checks, ``bank_slice`` 22,034, top
       67,020)
     - 30
   * - ``keepouts-routed``
     - pass (67,585 checks)
     - 52
   * - ``slvt-share``
     - pass: ``front_end`` 3,747 of 27,763 cells (13.50%), ``bank_slice``
       1,429 of 13,418 (10.65%), top 2,527 of 42,536 (5.94%), block
       11,990 of 123,971 (9.67%), fillers and well taps aside
     - 11
   * - ``power-sources``, ``power-sources-committed``
     - pass, equal to the committed file
     - 6, 0
   * - ``flat-timing``
     - FLAT PASS: ``func`` setup +0.7 ps at SS, hold +2.7 ps at FF; PHY
       paths setup at least +166.0 ps, hold at least +4.5 ps; nothing
       unannotated or unconstrained
     - 122
   * - ``flat-compare``
     - COMPARE PASS: 2,103 partition pins, flat minus views -4.7 to +4.8 ps
       at SS and -3.5 to +5.0 ps at FF, none optimistic by more than
       5 ps; ``u_front_end/scan_out`` -0.6 ps
     - 185
   * - ``phy-drop``
     - PHY DROP PASS
     - 2

The run's last line was ``22 passed, 0 failed``.

Flat setup fell from +5.3 ps (P31) to +0.7 ps on the same path,
``mem_req_ready`` to ``u_mem_slice.g_request[1].entry_above[129]``. The
later partitions move the flat mean, and with it the flat reference
register of the port budgets, 4.6 ps later, so the flat figure now lies
0.5 ps below the sign-off command's +1.2 ps on the views, where it lay
4.0 ps above it. Nothing inside the top moved.

``make handoff`` ran in the same folder beside the top's sign-off
(``make NUM_THREADS=6 handoff``, 700 s) and built and checked every
hand-off file of every level from P32's databases. The top's insertion
arcs and register means equal P31's to 0.1 ps, since the swaps change no
path to a top register.

In the same folder after the run, ``make flat-compare-bad`` failed the
comparison as it should, with bank outputs 40% faster in the
``bank_slice`` views: 612 pins optimistic at SS, the 580 bank outputs of
``func`` by 134.7 to 187.4 ps.

Release bars
------------

After the run, with ``signoff/pending`` empty in the clone's working tree
(as committed with this release), the sign-off command ran with
``--release`` on P32's databases at every level, each with its own
``--out``: ``lab_top`` with 8 jobs, the partitions with 3 jobs each, side
by side.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
   * - ``bank_slice``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 20 minutes
   * - ``front_end``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 20 minutes
   * - ``lab_top``
     - SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, rebuilt
     - 29 minutes

Not run in this release
-----------------------

Hand CI (a clean clone, an empty HOME, ``.ci/run``) ran on ``ab95cde``
(22 passed, 0 failed, 41 minutes) and on ``577429d``, the commit that
records this release (22 passed, 0 failed, 26 minutes). The commits after
it change documents and records only, and hand CI was not run on them.
