======================================================
P12: every level rebuilt from committed files
======================================================

Run P12 rebuilt every level from an empty build folder at commit
``3f19b06`` (partitions) and ``1da2d1e`` (top), with the front end's grid of
``a7b1205``, the clock-tree leaf rule of ``be25f93``, and at the top the
reset net, tie cells, port buffers, new grid and 0.216 um SRAM straps.

Partitions
----------

``bank_slice`` came out of the flow identical in its figures to run P8
(SS setup +12.8 ps, FF hold +2.7 ps) and gives SIGNOFF PASS (28 checks).
``front_end`` gives SIGNOFF PASS (27 checks, ``--record``) after its IR and
clock rows left the pending list.

.. list-table::
   :header-rows: 1

   * - ``front_end``
     - P8
     - P12
   * - setup at SS
     - +15.6 ps
     - +3.3 ps
   * - hold at FF
     - +2.2 ps
     - +3.2 ps
   * - IR drop, VDD and VSS
     - 0.462%, 0.470%
     - 0.150%, 0.192% (limit 0.3%)
   * - clock slew at TT
     - 65.1 ps
     - 34.6 ps (limit 60 ps)

The top
-------

The flow's reports of the top (SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - detailed placement
     - +9.2 ps
     -
   * - clock tree
     - +10.9 ps
     - +3.5 ps
   * - global route, after repair
     - -59.7 ps
     - -5.7 ps
   * - routed, extracted, before the ECO
     - -33.8 ps
     - -51.5 ps
   * - ECO repair on the extracted routes
     - +11.5 ps
     - +3.1 ps (50 hold buffers)

The ECO stage then stopped in its incremental global route with GRT-0116
(congestion), so the top of P12 has no final database, GDS or sign-off.
Its clock tree reached ``core_clk`` registers from 163 ps (the partitions'
clock pins) to 654 ps (``mem_credit``, ``u_mem_slice``), a spread that the
port-register skew and the flat timing will show; the cause has not been
looked at.

Not run in P12: the top's routing after the ECO, its sign-off, flat timing
and the project's own checks on the top.
