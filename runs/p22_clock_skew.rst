=====================================================================
P22: clock skew on the routed trees, views at the pins, port buffers
=====================================================================

Run P22 combines three changes in a build folder of its own, to close the
three open rows of ``signoff/pending`` (``clock-report-front_end``,
``clock-report-lab_top`` and ``flat-compare``) in one run. The changes are
not in the main line, because the top has not yet reached its final
stage in this run.

Changes
-------

Partitions' ECO (``flow/eco.tcl``). On the extracted wires at SS, before
repair, a delay buffer of the tree builder comes out where the registers
below it are on average more than 15 ps after their clock's mean, and a
``BUFx4`` goes ahead of the highest tree cell above a group that is on
average more than 20 ps before it. Any change takes the ECO's detailed
route. On ``front_end`` the step took out ``delaybuf_3_core_clk`` (31.6 ps;
its registers were +8.9 to +35.3 ps about the mean) and delayed the clock
gates of the check, parse and data paths (their registers were -32.0 to
-17.9 ps about the mean). On ``bank_slice`` it selects nothing.

Far registers (``flow/cts.tcl``). A register more than 40 um from its leaf
buffer may move to any leaf of its clock that is behind no clock gate, not
only to a leaf of its own branch. On the top this moves
``u_rx_fifo.paused_by_flush`` from the south strip (91.2 um) to a leaf of
the RX column (40.8 um). It was 87.7 ps after the rx_clk register mean in
P20.

Partition views (``flow/views.tcl``). Output arcs are taken at the pin,
with the wire inside the partition, and the clock pin is driven by the
``BUFx12`` tap, as tried in P21 (runs/p21_partition_views.rst). Each
corner is written in a session of its own.

Output port buffers (``flow/place.tcl``). A buffer of timing-driven
placement that drives an output port now counts as the port's buffer only
within 10 um of the pin. In P21 a ``BUFx2`` 123 um from
``mem_req_wdata[40]`` was taken as its port buffer. The port's slew was
then 380.6 ps at SS on the routed wire, while the electrical repair sees
only the 246 ps at the driver. The top of P22 has 663 port output buffers
(P21: 519), and ``mem_req_wdata[40]`` has a ``BUFx4`` at its pin.

Late leaves at the top (``flow/clock_late.tcl``, called from
``flow/eco_top.tcl`` before the clock slew step). On the routed top of P20
the clock gate of each ``u_rx_fifo`` entry sits in the middle of the RX
column, and the entry's 256 registers spread over the column's 200 um.
The southern leaves of entry 15 hang on a 142 um net with eleven leaf
buffers. At the farthest leaf the clock arrives with 107 ps of slew after
30 ps of wire, and its registers are +33 to +35 ps after the rx_clk mean
at SS. The step moves each leaf that is on average more than 18 ps late
to a new ``BUFx12``. The new buffer sits at the centre of the late leaves
of that net and is fed from the input net of the net's own buffer, so no
leaf changes its clock gate. A leaf whose expected arrival after the move
(48 ps earlier, the mean gain measured below) is more than 12 ps before
the mean gets one ``BUFx12`` of its own ahead of it.

Trials on the routed top of P21 (5_2_route with its extraction; the new
nets on the router's estimate, not routed):

- Move alone: 35 leaves came 36 to 56 ps earlier. rx_clk went from -22.9
  to +38.4 ps about its mean to -33.4 to +23.3 ps, and the early side
  then missed.
- Move with the delay buffers: every moved leaf was -14.9 to +8.1 ps
  about the mean.

Results
-------

Partitions (final databases of this run). ``signoff run`` at ``-j 3``:

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - setup at SS
     - hold at FF
     - clock report, registers about their mean
   * - ``front_end``
     - SIGNOFF PASS, 28 checks
     - +2.9 ps (``cmd_data[59]`` to ``cmd_data_q[59]``)
     - +3.6 ps
     - PASS: SS -20.8 to +25.7 ps, FF -15.4 to +22.0 ps (P19: SS -31.0 to
       +34.6 ps, fail)
   * - ``bank_slice``
     - SIGNOFF PASS, 28 checks
     - +12.8 ps
     - +2.7 ps
     - PASS at SS and FF (an SRAM at -38.8 ps against 50 ps)

The top, rebuilt from its floorplan on these views (8 threads):

- Tree stage: setup +9.4 ps at SS and hold +4.0 ps at FF. rx_clk
  registers -21.9 to +26.1 ps about their mean on the placement estimate.
- Route: no violations.
- ECO, first round, first three attempts: the late-leaf step moved the
  late leaves of nine ``u_rx_fifo`` entries, with its buffers and nets
  made by database edits. Each time, the round stopped in the electrical
  repair (``repair_design``) after the clock steps, with EST-0104
  (inconsistent parasitics state). In the trial, a second parasitic
  estimate after the move stopped with the same message. The second
  attempt ran the estimate after the port-register step only when that
  step had inserted buffers. The third gave the moved nets their global
  route right after the move. Both changes were taken out again.
- Fourth attempt: the new buffers come from the resizer's own insertion
  (``insert_buffer`` on the late leaves' inputs), and the new buffer's
  input then moves to the feed net. The round passed the electrical,
  setup and hold repair: 406 cells new, resized or moved. It went on to
  detailed routing.

When this record was written, the top of this run had no ECO result,
final database or sign-off. The partitions of this run are not in the
main line, because the top must be rebuilt on their views.

Later figures of the same run (flow reports, not sign-off): the first
ECO round routed with no violations (setup +14.7 ps at SS, hold -20.9 ps
at SS and -26.1 ps at FF on its extraction). The second round moved the
late leaves of seven more entries and repaired to setup +26.5 ps and hold
+5.0 ps on its estimate. The final stage then reported setup +10.7 ps at
SS and hold -12.0 ps at SS and -22.0 ps at FF, so the second round's
routed result misses hold.

The partitions of this run entered the main line with run P24, whose top
is built on their views (runs/p24_clock_vt.rst).
