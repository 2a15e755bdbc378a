==========================================
P10 and P11: partial runs, builds lost
==========================================

Both runs were stopped before their last stage, and the machine that held
their build folders was replaced, so no database, report or log of either
is left. The figures below are those read from their reports while they
ran; nothing else of them can be checked again.

P10: the top with the reset net and the new grid
------------------------------------------------

The top of ``7ceee94`` (partitions' reset pins on a net of their own, the
SDC's 320 ps slew limit, the top grid of ``87faee1``) with the ECO stage of
``f1e29e6``, on the partitions of run P8. The tie cells and output buffers
of ``9e28e47`` were not in it.

- Global route, after the routing stage's repair: setup +10.8 ps (P9:
  -122.1 ps), 120 hold buffers, no overflow.
- Detailed route: 0 violations.
- ``signoff run signoff/lab_top.toml -D stage=5_2_route --only
  ir,slack,clocks,electrical`` on the routed database, before the ECO:

.. list-table::
   :header-rows: 1

   * - check
     - result (P10, routed, no ECO)
     - P9, final
   * - ``ir``
     - FAIL: 1.757% on VDD at ``u_rob.u_data_low_ram`` against 1.7%; VSS
       passes
     - 4.93% and 3.16% at ``u_bank3``
   * - ``slack``
     - FAIL: setup -19.2 ps at SS (17 endpoints, ``mem_req_ready`` to
       ``u_mem_slice``), hold -14.8 ps at FF (7 endpoints); no output
       setup miss
     - setup -31.2 ps (an output), hold -33.8 ps (236 endpoints)
   * - ``clocks``
     - FAIL: port-register skew 66 ps against 55.6 ps (50 registers),
       clock slew 176 ps at TT
     - 105.6 ps, 185.0 ps
   * - ``electrical``
     - FAIL: 455 pins over the SDC's 320 ps, on the tie nets to the reorder
       buffer's write masks and ``u_tx_phy``'s ``tx_data`` (the tie cells of
       ``9e28e47`` were not in P10)
     - 71 pins (3.87 ns), ``reg_ack`` unbuffered

The ECO stage, fill and GDS of P10 ran, but their reports were not read
before the build was lost.

P11: front_end on its new grid
------------------------------

``front_end`` of ``70a20d6`` (grid of ``a7b1205``, far registers moved to a
nearer leaf by ``be25f93``) ran through routing, ECO and fill to its views.
Its sign-off did not run before the build was lost.

What follows
------------

The SRAM straps of the top are widened to 0.216 um as in ``front_end``,
against the VDD drop at ``u_rob.u_data_low_ram``. Run P12 rebuilds every
level from committed files with all the fixes above.
