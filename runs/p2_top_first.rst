============================================
P2: first floorplan and placement of the top
============================================

The first top placement (P2a) closed with WNS -3,010 ps and TNS -708,693 ps
at the slow corner. The worst paths all started at ``test_mode`` or
``scan_en``:

.. code-block:: text

   Startpoint: test_mode (input port clocked by core_clk)
   Endpoint: reg_ack (output port clocked by mgmt_clk)
   Path Group: path delay
   1111.00 1111.00   max_delay
   -4000.00 -2889.00   output external delay
   -3010.28   slack (VIOLATED)

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_rx_fifo.g_entry[7].word[207]$_DFF_P_
             (rising edge-triggered flip-flop clocked by rx_clk)
    130.13  130.13 v scan_en (in)
    114.56  550.88 v rebuffer4727/Y (BUFx6f_ASAP7_75t_SL)
     15.10  600.23 v rebuffer4718/Y (BUFx6f_ASAP7_75t_SL)

The crossing bounds of the SDC (``set_max_delay`` of one core period between
each pair of clocks) also caught the two static test inputs, which the SDC had
put in ``core_clk``. A 1.1 ns bound against the 4 ns output delay of the
register port can never be met, and into the rx and tx domains it made the
repair build a long chain of rebuffers on ``scan_en``.

The fix gives ``scan_en`` and ``test_mode`` a 10 ns bound in the flow's own
mode, since both change only with the clocks stopped, and leaves the sign-off
modes to hold them by case analysis. Scan ports keep the 500 ps north budget
in ``func`` and take 4 ns only in ``shift``. The second run (P2) closed with
WNS +83.9 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - cells
     - worst path
   * - P2a
     - -3,010
     - -708,693
     - 38,143
     - ``test_mode`` to ``reg_ack``
   * - P2
     - +83.9
     - 0
     - 37,871
     - ``mem_req_ready`` port to ``mem_slice``

By clock in P2: ``core_clk`` +83.9 ps, ``rx_clk`` +319 ps, ``tx_clk`` +326 ps,
``mgmt_clk`` +5.4 ns, crossing bounds +248 ps. The top's paths into the
partitions are timed against the partitions' placement-time views (at least
+340 ps), not flat. Not run: clock trees, hold, global routing, IR drop.
