================================================
P0 and P1: scan enable in the partitions' timing
================================================

The first placement of ``front_end`` (run P0, 48 hazard entries) closed with
WNS -130 ps at the slow corner, while every register-to-register path had at
least +251 ps. The failing paths all started at the ``scan_en`` port, which
the flow's own mode leaves free so that shift paths get hold repair. The
repair had built a chain of about 30 buffers on ``scan_en`` to reach every
scan flop and clock gate, and the port was timed against one core period.
The log of P0 was not kept, so the tool's lines are not quoted here.

``scan_en`` changes only between shift and capture, with the clocks held, so
the flow's mode gives it a multicycle bound of nine core periods, and the
sign-off modes hold it constant by case analysis. Run P1 then closed at
+50.7 ps with no other change.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - worst path
   * - P0
     - -130
     - ``scan_en`` to scan flops through the repair chain
   * - P1
     - +50.7
     - register to register

Not checked: hold, which needs the clock tree.
