====================================
P8: every level to GDS and sign-off
====================================

``make signoff`` ran from a clean clone at ``90a9ad7`` with an empty build
folder, at ``SIGNOFF_THREADS=7`` and ``SIGNOFF_RECORD=1``. Two faults of
the flow stopped or spoiled it, and each was fixed in a commit of its own,
after which the run went on in the same build folder (a third, in the top's
stream, showed on the trial top described below):

.. list-table::
   :header-rows: 1

   * - commit
     - what ran
     - what went wrong
   * - ``90a9ad7``
     - both partitions from RTL to detailed routing
     - the ECO stage of ``front_end`` stopped twice with a segmentation
       fault in the setup repair's buffer removal (``UnbufferMove::doMove``)
   * - ``4d35de2``
     - ``front_end`` ECO, fill and GDS, the sign-off command at both
       partitions, and the top from synthesis on
     - ``bank_slice`` failed ``routing``, ``drc`` and ``lvs``: its ECO stage
       had nothing to repair but wrote the database after extraction, which
       rewrites every routed wire and drops the router's end extensions
       (10,868 routing rule violations, 6,387 via enclosure errors)
   * - ``599d15f``, ``4e2447e``
     - ``bank_slice`` ECO (now a copy of the routed database), fill, GDS and
       its sign-off again
     - none

The ECO stage has not run at the top. On a trial copy of the top (the
clock-tree database of ``f6d0e52`` with the partitions of P7, routed by this
flow, and the ECO script as it was before ``4d35de2``) the stage stopped in
its setup repair with ``RSZ-0074`` (no tree could be built from the
incremental global route of one net), so that copy went to fill as it was
routed.

The partitions
--------------

Both partitions routed with no router violation. The ECO stage repaired
``front_end`` on extracted parasitics and routed it again (setup -16.2 to
+6.9 ps, hold -0.5 to +3.3 ps in the flow's own figures, 0 router
violations); ``bank_slice`` met timing after routing and kept its routed
database.

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - ``bank_slice``
     - ``front_end``
   * - verdict
     - **SIGNOFF PASS** (27 checks)
     - FAIL (``clocks``; ``ir`` is pending)
   * - setup WNS at SS, func (ps)
     - +12.8
     - +15.6
   * - hold WNS, all corners (ps)
     - +2.7 (FF)
     - +2.2 (FF)
   * - clock latency, skew (ps)
     - 242, 26
     - 329, 65
   * - static IR drop (worst rail)
     - 0.270% (1.89 mV, VSS)
     - 0.470% (3.29 mV, VSS) at ``u_write_buffer.u_low.u_ram``
   * - power (mW)
     - 25.0
     - 22.8
   * - placed cells
     - 13,418
     - 27,761
   * - wire length (um)
     - 157,314
     - 275,810
   * - router violations, DRC
     - 0, 0
     - 0, 0

Against P7, ``bank_slice`` passes ``ir`` (0.333% to 0.270%, M5 straps at
1.8 um over the SRAMs) and ``electrical`` (a port buffer before each
``scan_out``), and ``front_end`` passes ``slack`` (-11.4 to +15.6 ps setup,
-2.4 to +2.2 ps hold, from the ECO stage). ``front_end`` still misses:

- ``clocks``: one clock pin, ``u_cmd_decoder.window_base[3]$_DFF_P_/CLK``,
  has a 65.1 ps slew at TT against 60 ps, in both modes. The register sits
  at (23.3, 2.2) by the south edge, and its leaf buffer at (4.0, 65.6)
  among the eight ``cmd_data_q`` registers that it also clocks, 82 um
  away.
- ``ir``: 0.462% on VDD and 0.470% on VSS at the write buffer's two-port
  macro against 0.3%, down from 1.09% in P7.

The project's own checks on the final partition netlists and databases:

.. list-table::
   :header-rows: 1

   * - check
     - ``bank_slice``
     - ``front_end``
   * - scan shift through every chain
     - pass
     - pass
   * - four-state run after reset
     - pass
     - pass
   * - clock report, SS and FF
     - FAIL at SS: SRAM ``half[1].lane[1]`` clocked 52.3 ps before the
       register mean, against the report's own 50 ps
     - pass

At the clock-tree stage the four SRAM clock pins of ``bank_slice`` were
placed within 10 ps of the register mean (236.8 to 255.5 ps against a mean
of 245.6 ps, on placement estimates). With extracted parasitics two of them
arrive 28.5 and 52.3 ps before the mean, which the sign-off command's own
clock checks accept.

The top
-------

With the RX column at 24 um the top's global route ends with no overflow,
after 39 extra passes (8 min 42 s)::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        874322   212347     24.29%       0 /  0 /  0
   M4        859969   154990     18.02%       0 /  0 /  0
   M7        537481     2782      0.52%       0 /  0 /  0
   Total    4761480   753612     15.83%       0 /  0 /  0

Timing on the global routes is far worse than after the clock tree (setup
+19.5 ps and hold +1.7 ps there, on placement estimates). The repair of the
routing stage took setup from -432.7 ps (``u_front_end/rst_n``) to -81.9 ps
(``mem_rsp_ready``) and put in 591 hold buffers for 638 endpoints. The
cause is the clock tree's shape, which the tree builder draws by distance
alone. The partitions leave the top only M7, which runs north to south, so a
clock wire that crosses a partition from east to west must go round it, and
the global router also took clock wires round the banks through the 4.32 um
channels rather than over them on M7. Three cases, read from the global
routes of the trial copy described above:

- The leaf buffers of the registers in the RX column hang from a branch
  buffer at (117, 116), east of ``front_end``. Their net runs 417 um
  against a half-perimeter of 149 um, and the stage of one leaf buffer
  on it takes 283 ps at FF, which gave hold misses of up to -201 ps
  between neighbouring registers of ``cmd_data``.
- The leaf buffers under the south banks (among them the core reset
  synchronizer's) hang from a branch in the spine band. Their net goes west
  along the spine to the channel between ``u_bank2`` and ``u_bank3``, down
  the channel and back east, 247 um against 139 um, so the synchronizer is
  clocked about 100 ps after its neighbours on the tree.
- The clock pin of ``u_front_end`` gets its buffer beside the tree's root
  buffer in the spine, 230 um from the pin. In this pass's top the pin is
  clocked at 275.5 ps against a target of 120.7 ps after the tree, with a
  slew of 487 ps on placement estimates.

A subtree of its own for the registers west of ``front_end``, fed from a
buffer at the column's south end, was tried on the same trial copy (not
committed): the worst hold at FF on the global routes went from -201 ps to
-74 ps, and setup did not change, because the worst setup path runs from
the reset synchronizer.

The top in this pass
--------------------

The top's own rebuild (``make final-lab_top`` from the run, with the
scripts of ``4d35de2``) passed synthesis, floorplan, placement and the clock
tree, and routed globally with no overflow. Its routing stage then spent
2 h 26 min in the repairs on global-route parasitics (591 hold buffers;
setup -97.7 ps, hold -41.4 ps after them) before detailed routing, which
ended after 33 min with 0 violations and 442,526 um of wire. The ECO stage
was stopped as it began, since it had failed on the trial copy below, and
the routed database went to fill and GDS by hand (``make -o`` on the
stamps). The flow's own figures on the filled top, with its extraction::

   SS setup wns   -52.5 ps tns    -262.8 ps
   SS hold  wns    16.7 ps tns       0.0 ps
   FF setup wns    65.8 ps tns       0.0 ps
   FF hold  wns   -52.5 ps tns   -4221.0 ps

The sign-off command started on that top at once and had not ended when
the pass was stopped; the checks that had finished, and flat timing on its
sign-off netlist and SPEF with the partitions of this pass:

.. list-table::
   :header-rows: 1

   * - check (top of this pass)
     - result
   * - passing
     - lock, size, design, placement, parasitics, corners, coverage,
       grid, bench, crossings, gatesim, routing, exceptions, constrained,
       sdc, power, macros
   * - ``structure``, ``equiv``
     - four combinational loops and four nets with two drivers, through the
       port buffers of ``scan_out[4]``, ``[5]``, ``[7]`` and ``[8]``
   * - ``slack``
     - setup -64.1 ps at SS (``mem_req_ready`` to ``u_mem_slice``, 51 of
       21,618 endpoints), output setup -31.7 ps (``mem_req_valid`` from the
       core reset synchronizer), hold -43.6 ps at FF (``u_mem_slice`` scan
       paths, 112 endpoints)
   * - ``electrical``
     - slew 4.08 ns against 320 ps at ``u_tx_reset_sync.stage1_q`` (65 pins
       at SS), and 22 input ports that reach logic with no buffer
   * - ``clocks``
     - port-register skew 189 ps against 55.6 ps (161 of 1,020 port
       registers); clock slew 122.8 ps at TT against 60 ps (41 pins)
   * - ``ir``
     - 4.93% on VDD and 3.16% on VSS, both at ``u_bank3``, against 1.7%
   * - ``lvs``
     - ``bank_slice is not drawn as in its library``, as on the trial top
   * - ``rtl``
     - as on the trial top (4,145 registers, the RTL side without
       ``u_tx_phy`` and the reorder-buffer macros), and the scan-port loops
   * - ``mutants``
     - open, as listed in ``signoff/pending``
   * - not finished
     - ``drc``

The four chains that end on a partition's ``scan_out`` reach the top's
port through the port buffer that scan stitching adds. Their net bore the
port's name, so in the written netlist the buffer drove its own input and
fought the partition's output. Scan stitching now keeps the port on that
net and moves the chain to a new one (``e7858db``, checked on the top's
placed database: ``scan_out_4__buffer (.A(scan_out_4__chain),
.Y(scan_out[4]))``). Flat timing of this top met the loops too::

   func SS  setup -inf (227 counted)    hold +16.3          PHY setup +124.6  PHY hold +50.8
   func FF                              hold -43.6 (203)    PHY setup +425.0  PHY hold +11.9
   unannotated 8, unconstrained 4 (the loops) in every session

so its setup figure is not usable; hold is -43.6 ps at FF and the PHY paths
meet setup and hold. The scan shift simulation of this top's final netlist
found the same fault (``chain 4 ... FAIL: scan_out[4] has 2 drivers``, and
chains 5, 7 and 8 alike; the other five chains pass), and the four-state
run after reset passed. On the trial top, whose scan outputs have no port
buffers, all nine chains pass (``SCAN SHIFT PASS: 9 chains, 9867 shifts``).

The other own checks on this top: the PHY keep-outs and the strap rule hold
on the routed database (``check_floorplan lab_top: 51130 checks, 0
failed``), the floorplan check passes at every level, and the bump feed
points drawn from the routed grid match ``signoff/lab_top.power.toml``. The
clock report fails: ``rx_clk`` registers spread -40.1 to +21.2 ps about
their mean at SS (limit 30 ps), and the partitions' registers lie +65.7 to
+89.6 ps after the top's ``core_clk`` register mean at SS (limit 50 ps).

While that top was still in its routing stage, the sign-off command and
flat timing ran on a trial top: the clock-tree database of ``f6d0e52`` (same RTL,
same synthesized netlist, same partition abstracts as this pass, byte for
byte, but the grid and scan ports of that commit: no M5 straps over the
reorder-buffer macros and no port buffers on ``scan_out``), routed by this
pass's routing script with 0 router violations, filled, and streamed with
the partitions of this pass. Its figures are marked *trial* below; they
show the top's problems but are not the top of ``main``.

Streaming that top stopped on the PHY black boxes, which have no layout
(``[ERROR] LEF Cell 'serdes_rx_phy' has no matching GDS/OAS cell``). They
are now empty cells like the SRAM models (``67eef9e``).

.. list-table::
   :header-rows: 1

   * - check (sign-off command, trial top)
     - result
   * - passing
     - size, structure, design, equiv, crossings, placement, grid, bench,
       coverage, gatesim, corners, parasitics, sdc, constrained,
       exceptions, macros, power, routing
   * - ``slack``
     - setup -51.6 ps at SS (``mem_req_ready`` to ``u_mem_slice``, 82 of
       21,618 endpoints); hold -191.2 ps at FF (``cmd_data[160]`` to
       ``cmd_data[164]``, scan path, 147 endpoints), -153.6 ps at SS
   * - ``clocks``
     - port-register skew 272 ps against 55.6 ps (171 of 1,020 port
       registers); clock slew 240 ps at TT against 60 ps (44 pins, the
       ``rx_fifo`` pointer synchronizers)
   * - ``electrical``
     - slew 915 ps against 320 ps at ``wire3489/A`` (85 pins at SS, clock
       buffers among them); 33 input ports reach logic with no buffer
       (``core_rst_n``, ``mem_req_ready``, ``mem_rsp_*`` and more)
   * - ``ir``
     - 5.08% on VDD at ``u_rob.u_data_low_ram`` and 3.11% on VSS at
       ``u_rx_phy``, against 1.7%
   * - ``lvs``
     - ``bank_slice is not drawn as in its library``, so the connections
       were not traced
   * - ``rtl``
     - 4,145 of 6,742 registers differ from the RTL as the check reads it,
       whose netlist lacks ``u_tx_phy`` and the three reorder-buffer macros
   * - ``mutants``
     - open, as listed in ``signoff/pending`` (the TX PHY is swept)
   * - ``drc``
     - not finished: stopped after 35 minutes, when the top of this pass
       reached its own sign-off

Flat timing (``make flat-timing``: the trial top's sign-off netlist and
SPEF with each partition's sign-off netlist and SPEF of this pass) gave
FLAT FAIL::

   func SS  setup -77.2 (133 endpoints)  hold -153.6 (10)   PHY setup +152.5  PHY hold +48.2
   func FF  setup +133.9                 hold -191.2 (254)  PHY setup +507.4  PHY hold +11.5
   shift SS setup +500.5                 hold -153.6 (10)
   shift FF setup +808.6                 hold -191.2 (254)
   unannotated 0, unconstrained 0 in every session

Every worst path lies at the top (``cmd_data`` scan paths in the RX
column, ``mem_req_ready`` and ``mem_req_addr`` into ``u_mem_slice``); the
PHY paths meet setup and hold. The PHY keep-outs and the strap rule hold on
the routed trial top (``check_floorplan lab_top: 51098 checks, 0 failed``).

What these point to, for the next pass:

- the clock tree of the top, as described above, which underlies the hold
  misses, the port-register skew and the clock slews;
- input buffers on the top's ports, and a reset distribution that is
  not a single net across the die;
- the top's IR drop at the PHYs and at the reorder-buffer macros (the grid
  of ``main`` has the M5 macro straps, the trial top does not);
- the stream of the top, which reads both partitions' GDS into one layout;
  a cell of the same name in both (a via array, for example) keeps the
  first one's drawing, which is the likely cause of the ``lvs`` fault;
- the top's ECO stage (``RSZ-0074``) and the time of the routing stage's
  repairs on global-route parasitics.
