======================================
P9: the top through sign-off and DRC
======================================

The top of P8 carried four scan-port loops and was never put through its ECO
stage or a finished DRC. P9 rebuilt the top from scan stitching with the
scripts of ``8f5e692`` on the partitions of P8 (their databases, views and
sign-off reports unchanged), and ran the sign-off command, flat timing and
the project's own checks on it. The ECO stage was skipped by hand (the
routed database copied to ``5_3_eco.odb``), because its fix for the top
(``f1e29e6``) was not ready when routing ended. The GDS was written with
``flow/merge_gds.py`` (``25e77c1``).

Changes against P8
------------------

- A BUFx4 at each data input port (183 ports), since port nets are left
  alone by the electrical repair.
- A clock subtree for the 512 ``core_clk`` registers west of
  ``front_end``, fed from the port through a buffer at the partition's
  south-west corner. After the tree its registers sat 20.9 ps after the
  others at SS, so no delay buffer was added.
- The buffer of a partition's clock pin stays at the pin when it is fed from
  the port's own net. ``u_front_end/core_clk`` was reached at 171.8 ps
  against its 181.2 ps target (P8: 275.5 ps against 120.7 ps); the banks
  within 9 ps of theirs.
- Global routing of the top at a 20% layer adjustment. At 25% it ended
  with 41 tiles one track short in the 7 um strip north of ``front_end``,
  where the ``mem_req_*`` ports leave, after 50 extra rounds.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage (flow's own figures)
     - P8
     - P9
   * - clock tree, placement estimates: setup SS, hold FF (ps)
     - +19.5, +1.7
     - +13.0, +3.9
   * - global route before repair: setup SS, hold FF (ps)
     - -432.7, -112.3
     - -364.6, -67.6
   * - hold buffers in the routing stage
     - 591 for 638 endpoints
     - 11 for 376 endpoints
   * - global route after repair: setup SS, hold FF (ps)
     - -97.7, -41.4
     - -122.1, -13.7
   * - routing stage (global route, repair, detailed route)
     - about 3 h
     - 85 min (6 min 46 s, about 40 min, 35 min)
   * - router violations, wire length
     - 0, 442,526 um
     - 0, 444,003 um
   * - after fill, extracted: setup SS, hold FF (ps)
     - -52.5, -52.5
     - -18.0, -29.1

The worst setup path at global route ran from the core reset synchronizer to
``u_front_end/rst_n``. The electrical repair had strung the partitions'
reset pins along the top's reset tree, so ``front_end``'s pin hung nine
buffers (700 ps) behind the synchronizer on a route that went north to the
spine, west and back south. Timing repair could not rebuild that tree.

Sign-off of the top
-------------------

``signoff run signoff/lab_top.toml -j 8`` on the top of P9 gave SIGNOFF
FAIL after 41 minutes, DRC included. ``structure``, ``equiv``, ``lvs`` and
``drc`` failed only because their pending rows no longer had anything under
them; the rows were removed, and a second run with ``--record`` wrote the
top's row of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - passing
     - lock, size, design, structure, equiv, crossings, placement, grid,
       bench, gatesim, parasitics, corners, coverage, power, routing,
       macros, exceptions, constrained, sdc, lvs (7 items), drc (198 of
       990 windows, none of the judged rules broken), goals, faults
   * - ``slack``
     - setup -1.3 ps at SS (``mem_req_ready`` to ``u_mem_slice``, 2
       endpoints); output setup -31.2 ps (``u_core_reset_sync`` to
       ``mem_rsp_ready``); hold -33.8 ps at FF and -8.6 ps at TT
       (``scan_in[3]`` to ``cmd_data[21]`` and others, 236 endpoints at FF)
   * - ``clocks``
     - port-register skew 105.6 ps against 55.6 ps at SS (the core reset
       synchronizer, whose leaf stage takes 155 ps); clock slew 185 ps
       against 60 ps at TT (``cmd_data[77]``, 48 pins)
   * - ``electrical``
     - slew 3.87 ns at ``u_tx_reset_sync.stage1_q`` (71 pins at SS): one tie
       cell drives 205 constant pins across the die; ``reg_ack`` has no
       port buffer
   * - ``ir``
     - 4.93% on VDD and 3.16% on VSS at ``u_bank3`` (grid of P8)
   * - ``rtl``
     - 4,145 of 7,422 registers differ; the reorder-buffer macros and
       ``u_tx_phy`` are only in the final netlist
   * - ``levels``
     - ``front_end``'s report says FAIL
   * - ``mutants``
     - open (fault of the tool, see ``signoff/pending``)

Flat timing and own checks
--------------------------

Flat timing read the sign-off netlists and SPEF of the top of P9 and of the
partitions of P8::

   func SS  setup_wns -33.5  setup_violators 3    hold_wns   6.6  phy_setup_wns 115.3  phy_hold_wns 46.9
   func FF  setup_wns 102.3                       hold_wns -44.4  hold_violators 368   phy_hold_wns 10.5
   shift SS setup_wns 433.1                       hold_wns   6.6
   shift FF setup_wns 756.9                       hold_wns -44.4  hold_violators 368
   unannotated 0, unconstrained 0 in every session: FLAT FAIL

.. list-table::
   :header-rows: 1

   * - own check (top of P9)
     - result
   * - scan shift through all nine chains
     - pass (33 min)
   * - four-state run after reset
     - pass
   * - keep-outs and strap rule, routed top
     - pass
   * - floorplan check, every level
     - pass
   * - bump feed points against the committed file
     - match
   * - clock report
     - FAIL: ``core_clk`` registers -66.9 to +14.5 ps about their mean,
       ``rx_clk`` -40.1 to +21.2 ps (limit 30 ps); partitions +72.5 to
       +96.5 ps (SS) from the ``core_clk`` mean (limit 50 ps)
   * - drop at the PHY pins
     - FAIL: 2.27% to 3.30% against 1.7% (grid of P8)

The routing layers of the top of P9 are in ``lab_top_route.png``
(``flow/gds_image.py`` on the final GDS).

The top of P8, checked again
----------------------------

DRC of the P8 top's GDS ran to the end (6,659 s) and failed two items:
``gds/cells`` (``bank_slice`` not drawn as in its library) and
``M6.AUX.3`` (8 markers near (254.5, 163.45)). Both come from one router
via, ``VIA56_1_2_66_58``, that both partitions define with different M6
enclosures; read into one layout, the cell kept both drawings, which
notched ``bank_slice``'s M6. Streamed with ``flow/merge_gds.py``, which
renames a clashing cell that differs, the same layout has no M6 corner at
those points and passes ``lvs`` (7 of 7 items, 915 s).

Fixes made after P9
-------------------

None of these has been through the whole flow yet.

.. list-table::
   :header-rows: 1

   * - commit
     - fix
     - measured so far
   * - ``f1e29e6``
     - ECO stage of the top: guides loaded before repair (RSZ-0074)
     - on P8's routed top: setup TNS -262.8 to -119.9 ps, hold -52.5 to
       -25.9 ps, 0 router violations
   * - ``7ceee94``
     - the partitions' reset pins on a net of their own; the SDC sets the
       kit's 320 ps slew limit
     - ``front_end/rst_n`` +259 ps at placement; in P10 the setup after the
       routing stage's repair is +10.8 ps (P9 -122.1 ps)
   * - ``87faee1``, ``f60b54b``
     - top grid: M5 and M7 at 2.7 um, a second M8 and M9 pair, bump rows from
       28.5 um
     - 1.59% on VDD and 1.54% on VSS in an own static analysis with the
       sign-off's instance powers
   * - ``be25f93``
     - a register far from its leaf buffer moves to a nearer leaf of the same
       branch
     - ``front_end``'s ``window_base[3]`` from 82.7 um to 4.8 um of its leaf
   * - ``9e28e47``
     - a tie cell for each constant pin and a buffer before each driven
       output at the top
     - 336 tie cells and 170 output buffers on P9's placement, setup +5.4 ps
   * - ``a7b1205``
     - ``front_end`` grid: M5 and M6 at 2.7 um, wider M5 over the SRAMs
     - 0.207% and 0.202% with the check's own script on a rebuilt grid

Not run in P9: the ECO stage of the top, and anything on the partitions.
