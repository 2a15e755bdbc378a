===============================================
P18: the top with its core_clk trunk in the channel
===============================================

Run P18 rebuilds the top from synthesis with the core_clk trunk climbing in
the plain channel between the bank columns (commit ``9a92c63``; cause and
measurement in runs/p17_top_rebuild.rst), on the same partitions and views
as P17. The top's make ran with ``-o`` on the partitions' views and GDS, as
in P17.

Placement and tree
------------------

Synthesis and placement came out identical in content to P17's (their
content stamps did not change; setup +2.3 ps at placement). The tree stage gave setup +22.4 ps at SS and hold +4.3 ps at FF
on its placement estimate (P17: +19.6 and +4.2 ps), the same figures as the
scratch tree of the P17 record. ``make clock-report-lab_top`` on that
database (``CLOCK_DB=build/lab_top/4_1_cts.odb``, placement parasitics)::

   PASS core_clk registers -12.0 to +14.2 ps about their mean, limit 30 ps
   FAIL rx_clk registers -53.4 to +28.3 ps about their mean, limit 30 ps
   PASS partition u_front_end registers +6.4 ps from the core_clk register mean by its view, limit 50 ps
   PASS partition u_bank0 registers -14.7 ps from the core_clk register mean by its view, limit 50 ps
   (u_bank1 +7.0, u_bank2 -14.1, u_bank3 +6.6 ps; SRAMs -4.1 to +10.7 ps, PHYs +0.9 and +8.4 ps)

At FF rx_clk gave -33.9 to +23.7 ps. The early rx_clk registers are five
``u_rx_fifo`` entry bits (``g_entry[0].word[149]`` and four others) 46 to
60 ps before the mean of 413.8 ps on the scratch tree; this is a local
imbalance below one rx_clk tap and is not addressed in P18.

That make also brought ``front_end``'s final stage and both partitions'
views up to date, because the database named in ``CLOCK_DB`` is itself a
target of the flow. The final database and the views came out identical
in content to those of P17.

Route stage, first attempt
--------------------------

The global route's repair found far less to do than in P17::

   [INFO RSZ-0094] Found 759 endpoints with setup violations.
       0* | ... | -209.977 | ... | mem_req_valid
    final | ... |   -7.384 | ... | mem_req_valid
   [INFO RSZ-0046] Found 230 endpoints with hold violations.
           0 | ... |  -8.936 | -273.789 | u_mem_slice.g_request[0].entry_above[93]$_DFF_P_/D
       final | ... |   3.368 |    0.000 | u_mem_slice.g_request[2].entry_above[89]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 2 hold buffers.

Hold at the global route went from -105.4 ps at 871 endpoints (916
buffers) in P17 to -8.9 ps at 230 endpoints within the 5 ps margin (2
buffers); the second setup pass ended at +12.1 ps. The incremental global
route that follows was still in its maze rounds after 25 minutes, as in
P17, and was stopped.

Route stage, second attempt
---------------------------

The top's route stage now routes globally afresh after repair
(``flow/route.tcl``, commit ``4aa57df``, which also carries the layer
adjustment of the next section). The first global route and the repair
came out as in the first attempt (the first route converged after its
extra rounds, 7 min 31 s). The fresh route after repair ran all 50 extra
rounds and stopped with ``GRT-0116`` (global routing finished with
congestion), 26 minutes into the stage::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              930530        206963           22.24%             1 /  0 /  1
   M5              784370         79119           10.09%             0 /  2 / 13
   M6              609054         44518            7.31%             1 /  0 /  1
   Total          4686211        747049           15.94%             2 /  2 / 15

The congestion report names two tiles, both at x = 95.8 um in the north
strip above ``u_front_end`` (y 209.8 and 215.5 um), where the ``mem_req``
output nets leave through a strip about 6 um high. The repair between the
two routes added 39 slew buffers, 3 setup buffers, 2 hold buffers and
resized 156 cells. The strip is thus at its capacity with the present
layer adjustment (0.20 at the top): the first route clears it only after
33 extra rounds, and a few cells more leave it short.

Global route at a layer adjustment of 0.15
------------------------------------------

The route stage's global part (``flow/route.tcl`` up to the second global
route, in a scratch folder, 8 threads) was run again on P18's tree
database with the top's layer adjustment at 0.15 in place of 0.20:

.. list-table::
   :header-rows: 1

   * - step
     - 0.20 (P18, second attempt)
     - 0.15 (trial)
   * - first global route
     - no overflow after 33 extra rounds, 7 min 31 s
     - no overflow after 25 extra rounds, 4 min 58 s
   * - setup after repair, global-route estimate
     - +12.1 ps
     - +10.2 ps
   * - hold after repair, FF
     - -8.9 ps at 230 endpoints before, 2 buffers
     - 149 endpoints before, 6 buffers, +5.0 ps after
   * - fresh global route after repair
     - GRT-0116, 15 overflow at 2 tiles
     - no overflow after 44 extra rounds, 4 min 19 s

The top's layer adjustment in ``flow/route.tcl`` is now 0.15. A
detailed route of the trial's database (antenna check, then
``detailed_route`` on 14 threads, not the flow's 8) ended with no
violation in about 40 minutes: 19,623 violations after the first round,
then 2,735, 2,040, 51, 27, 27 and 0. This shows that the strip routes at
0.15; the flow's route stage itself, at 8 threads, has not yet run with it,
and the trial's database was not timed after routing.

Not done in P18
---------------

No routed top, so no ECO round, sign-off, flat timing or routed clock
report ran. Should the detailed router not clear the strip at 0.15, a taller strip above
``u_front_end`` within the die goal is the next way out (the die is 217.08
um high, and the goal of 98,240 um2 at a width of 437.184 um allows 224.7
um).
