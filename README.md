# LAB

LAB is the Interlaken Look-Aside memory bridge of a serial-attached
table-memory chip. Each 256-bit word from the receive PHY is one command (tag,
word address, byte enables, 128 bits of write data, CRC-24). The bridge checks
and decodes it, serves it from four on-die bank slices (32 KB in sixteen
256x64 SRAMs) or forwards it to an external DRAM controller, and returns the
responses in command order through the transmit PHY. A hazard table of 64
entries holds every write in flight, and reads of a full write in flight are
answered from the write buffer. The block is built in ASAP7 for a 900 MHz core
clock, with 875 MHz PHY word clocks and a 100 MHz management clock, as a top
level `lab_top` with two hardened partitions, `front_end` (once) and
`bank_slice` (four times), 21 SRAM macros and two black-box PHY macros.

![lab_top routed, run P32](runs/lab_top_route.png)

`lab_top` routed in run P32, the run of release 1.4, drawn from its final
GDS: RX PHY west, `front_end` column, bank rows north and south of the
spine band, reorder-buffer macros and TX PHY east. The routed partitions,
the same databases in runs P26, P30, P31 and P32, are drawn in
runs/bank_slice_route.png and runs/front_end_route.png.

**Signed off.** Release 1.4 (runs/release_1.4.rst) comes from one
`make signoff`, run P32, that built every level from the RTL in an empty
build folder of a new clone and ran the sign-off command at every level
and every own check. It gave SIGNOFF PASS at every level, and all 22 steps
passed: the top's clock report at SS and FF, flat timing, and
flat-compare, which release 1.3 missed by 0.2 ps. `signoff/pending` holds
no row. The clone started on commit `e5b4bca` and was moved to `ab95cde`
before any make read the changed files, so every stage ran on the content
of `ab95cde`. The delivered databases are P32's. Run P33 repeated
`make signoff` from an empty build folder at commit `9f7a158`, which adds a
bench case and two planted faults and changes no flow input. It gave
SIGNOFF PASS at every level (29, 29 and 31 checks passed with the sign-off
command at version 1.6d), with the slack and power of P32 at every level
and the gate-level runs of the new case among the checks. All 22 steps
passed, flat timing (setup +0.7 ps) and flat-compare among them. Release 1.3 (tag `v1.3`)
was built by the flow at commit `0a50984`, release 1.2 (tag `v1.2`) at
commit `c1594a5`, and release 1.1 (tag `v1.1`) at commit `862a90e`. None
needs a script outside its commit.

The top's core_clk trunk climbs in the plain channel between the bank
columns, the tree stage delays registers that come out early under their
tap, the route stage runs a second global route with fresh pin access
after repair, and the ECO runs in three rounds, each beginning with the
clock threshold swaps. Two stages follow the threshold swap. The first
puts repeaters along the global route of clock hops that run around a
partition (`flow/eco_tap.tcl`), and the second takes delay buffers out of
late trunk taps, counted on the extracted delays at SS and FF, and swaps
delay buffers of early partition taps to RVT (`flow/eco_trim.tcl`). The IR
check feeds each bump's pad along every strap under it
(doc/integration.rst, Bump positions).

## Targets and results

Figures come from the sign-off command on the final layouts of release
1.4, run P32, whose partitions equal those of P26, unless the row names
another run. Setup is at SS (0.63 V, 100 C)
with 5% OCV, hold at FF, unless the row says otherwise.

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS | 900 MHz, WNS >= 0 | bank_slice +12.8 ps, front_end +2.9 ps, top +1.2 ps | P32 |
| hold at FF | WNS >= 0 | bank_slice +2.7 ps, front_end +3.6 ps, top +4.0 ps | P32 |
| flat setup and hold, both modes, extracted | met | FLAT PASS: func setup +0.7 ps at SS, hold +2.7 ps at FF; PHY paths met | P32 |
| top clock, port registers about their mean | 55.6 ps (sign-off) | pass for core_clk, rx_clk and tx_clk at SS, TT and FF (core_clk 25.8 ps at SS) | P32 |
| top clock, registers about their mean | 30 ps (clock report) | pass at SS and FF: rx_clk -20.6 to +21.4 ps at SS and -14.8 to +21.8 ps at FF, core_clk -25.8 to +18.0 ps and -19.7 to +14.6 ps, tx_clk -15.7 to +9.4 ps and -6.0 to +3.8 ps | P32 |
| placed cells, all levels | about 107,000 | bank_slice 13,418 each, front_end 27,761 (clock, hold and fill aside: see doc/plan.rst) | P8 |
| synthesized cells | bank_slice about 18,000, front_end about 22,000, top about 13,000 | 11,127, 22,615 | P13 |
| utilization at floorplan | bank_slice 52%, front_end 54% | 51.9%, 53.8% | P3 |
| SLVT share | at most 25% of cells | bank_slice 10.65%, front_end 13.50%, top 5.94%, whole block 9.67% of its 123,971 cells (`make slvt-share`, fillers and well taps aside) | P32 |
| sustained rate | 100% of PHY word cycles | 100.0% | `+test=workload` |
| read latency, rx_fifo to tx_fifo | at most 16 core cycles | 16 (15 by the pipeline table; the bench counts the later edge when a tx edge maps to two) | `+test=workload` |
| static IR drop per rail | 0.3% per partition, 1.7% at the top | bank_slice 0.271%, front_end 0.192%; top passes (1.399% on VSS, 0.969% on VDD, with the pads' feed points) | P32 |
| die area | goals 10,780, 10,795 and 98,240 um2 | 10,777.5, 10,789.7 and 94,904 um2 | P32 |
| mutants caught, top bench | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | CI |

## RTL freeze

RTL freeze is declared at commit `a081dc4`, whose last change narrowed
`alloc_status` to the two bits that the front end drives (found by the
structure check). From then on an RTL change needs a reason from a report, a
review or a failing test, and its commit message and run record name it.
Coverage (100% of lines and branches at every level) runs in CI.

The one RTL change since the freeze gives the PHYs their lanes and makes
them ports of `lab_top` (`a79f2fd`, with the PHY stubs in `34d1379`). Its
reason is the `rtl` check of run P9 and the top's mutant run: with an
input-only TX PHY, both readings of the RTL swept the whole return path,
and the unmutated bench failed. The change was reviewed against the
requirements and the plan before it was made (doc/design_review.rst, R1 to
R11).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks of a landing (`.ci/run` calls it) |
| `make signoff` | every level from RTL to GDS, the sign-off command at every level, and the project's own checks (hours; outside CI) |
| `make place`, `make place-LEVEL` | every level, or one (`front_end`, `bank_slice`, `lab_top`), to detailed placement |
| `make cts-LEVEL`, `make route-LEVEL`, `make final-LEVEL` | clock tree, routing, the ECO stage (`5_3_eco`; at the top three rounds, `5_3_eco`, `5_4_eco2` and `5_4_eco3`, each on an extraction of its own, a threshold-voltage swap on the routed result, `5_5_vt`, repeaters on far clock hops, `5_6_tap`, and the trim of late trunk taps and early partition taps on its extraction, `5_7_trim`), fill, GDS |
| `make flat-timing` | flat setup and hold across both levels with each level's sign-off netlist and SPEF, both modes, SS and FF |
| `make flat-compare` | slack at every partition pin, flat against the partitions' Liberty views, both modes, SS and FF; fails where a view is optimistic by more than 5 ps |
| `make clock-report-LEVEL` | insertion delay and skew at registers, SRAM, PHY and partition clock pins, per corner |
| `make clock-estimate-lab_top` | the top's clock arrivals on its tree database under the placement estimate and after a global route, by trunk buffer, macro pin and module (a measurement, no verdict) |
| `make check-floorplan`, `make check-routed` | floorplan and scan settings on the placed levels; PHY keep-outs and the strap rule on the routed top |
| `make scan-shift-LEVEL`, `make xcheck-LEVEL`, `make xcheck-rtl` | scan shift through every chain; four-state run after reset (`CHECK_STAGE` picks the database) |
| `make first-edge`, `make first-edge-bad` | the units that use `domain_flush`, each with a move set up at the first edge of a side's own reset, in which the pointer or toggle must hold; the bad target runs a flush whose `run` ignores the own reset (`tests/cases/domain_flush_unmended.v`) and must fail in all six cases |
| `make slvt-share`, `make slvt-share-bad` | SLVT cells against all standard cells (fillers and well taps aside) on each level's final database and on the whole block, at most 25%; the bad target swaps every second cell of the placed `bank_slice` to SLVT and must fail |
| `make power-sources`, `make phy-drop` | the top's IR feed points at the bump positions (writes `signoff/lab_top.power.toml`); the drop at the PHY supply pins |
| `make handoff`, `make handoff-LEVEL` | the hand-off views of every level, or one, from its final routed database into `build/LEVEL/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode, database), each file checked; `make handoff-bad` shows the target failing |
| `make size-front_end` | front_end synthesized at 32 and 64 hazard entries |
| `make model` | the Murphi protocol models (outside CI) |

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks on the RTL, the flow of `front_end`
through global placement with its CI checks, the early sign-off run of every
level, the floorplan check, the first-edge bench, and each own check on a
bad input, and prints
`N passed, N failed`.

Tools that the project needs: the installed `signoff` command (the project's
sign-off; its verdict alone signs a level off), Yosys, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and rumur (Debian package, for
`make model`). The ASAP7 platform of OpenROAD-flow-scripts is read from
`$FLOW_HOME`.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, slots, credits, hazard rules, resets, sizes and budgets, floorplan |
| `doc/interface.rst` | ports, formats, registers, ordering rules and reset behaviour, as seen from outside |
| `doc/integration.rst` | what chip integration needs: ports and their positions, PHY connection, clocks and insertion delays, resets, budgets, controller rules, scan chains, bumps and grid, keep-outs, hand-off views, known weaknesses |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `doc/models.rst` | the Murphi models, what they check and leave out |
| `runs/runs.rst` | the table of flow runs and the records of runs that decided something |

## Checks and their state

| check | state |
|---|---|
| `signoff`, `bank_slice` (run P32, release 1.4) | **SIGNOFF PASS**, 28 checks passed, 6 not applicable (setup +12.8 ps at SS, hold +2.7 ps at FF), as in P22 and P25; release bars on P32's database: SIGNOFF PASS, 29 passed |
| `signoff`, `front_end` (run P32, release 1.4) | **SIGNOFF PASS**, 28 checks passed, 6 not applicable (setup +2.9 ps at SS, hold +3.6 ps at FF), as in P22 and P25; release bars on P32's database: SIGNOFF PASS, 29 passed |
| `signoff`, `lab_top` (run P32, release 1.4) | **SIGNOFF PASS**, 30 checks passed, 4 not applicable (setup +1.2 ps at SS, hold +4.0 ps at FF, port-register skew 25.8 ps, clock slew 38.2 ps, IR 1.399%); release bars on P32's database: SIGNOFF PASS, 31 passed |
| `signoff` mutants, `lab_top` | pass on the RTL: 29 of 30 caught over all modules (at least 26) and 20 of 20 in control logic (at least 14). The survivor, the write clock of one write-buffer macro inverted, cannot change a port (integration notes, Known weaknesses). |
| coverage | 100% of lines and branches at every level; in CI |
| planted faults (`signoff/faults.toml`) | 11 of 11 caught; `tx_ready_margin` (`tx_ready` with two entries free) is caught only by `test=backpressure`, whose slower `tx_clk` fills `tx_fifo` to its last entry; `hazard_watch_removed` and `hazard_watch_removed_32` (`watch_busy` of the hazard table left undriven, at 64 and at 32 entries) only by `test=hazards`, where a read waiting on a held partial write must hold every later command |
| hand-off views (`make handoff-LEVEL`) | built and checked from the final databases of P32 at every level (whose top views come from `flow/views_top.tcl`, see doc/integration.rst, Top views) |
| floorplan and scan settings (`make check-floorplan`) | P32: pass at every level (top 67,020 checks); fails on the bad database of `scripts/make_bad_floorplan.tcl` |
| keep-outs and strap rule, routed top (`make check-routed`) | pass on the final top of P32 (67,585 checks), as on P27 and earlier tops; fails on the planted wire and cell of `scripts/make_bad_routed.tcl` |
| clock report (`make clock-report-LEVEL`) | on the final databases, with the routed wires read back as SPEF: passes at SS and FF at every level in P32 (top rx_clk -20.6 to +21.4 ps at SS and -14.8 to +21.8 ps at FF, partition registers -1.4 to +1.4 ps about the core_clk mean at SS; release 1.2 rx_clk +73.1 ps at SS) |
| four-state run after reset (`make xcheck-LEVEL`) | pass on the final netlists of P32 at every level (`CHECK_STAGE=6_final`; 795 core cycles and 7 register accesses, every handshake known); pass on the RTL; fails on a planted unknown |
| scan shift through every chain (`make scan-shift-LEVEL`) | pass on the final netlists of P32 at every level (top: 9 chains, 9,867 shifts); fails on a cut chain |
| bump feed points (`make power-sources`) | every bump lands on an M9 strap of its rail, three of each rail over each PHY, and each pad feeds every strap of its rail under it at points 2 um apart; the committed file comes from the grid of run P19 (the same grid as P10); fails on a grid with a strap removed |
| flat timing (`make flat-timing`) | FLAT PASS on P32: func setup +0.7 ps at SS, hold +2.7 ps at FF, PHY paths met (setup at least +166.0 ps, hold at least +4.5 ps), nothing unannotated (P25: setup +16.6 ps, hold +0.6 ps); fails on a partition without parasitics |
| flat against the partitions' views (`make flat-compare`) | COMPARE PASS on P32: the 2,103 partition pins lie within -4.7 to +4.8 ps at SS and -3.5 to +5.0 ps at FF, none optimistic by more than 5 ps (`u_front_end/scan_out` -0.6 ps; P30 and P31: COMPARE FAIL, 5.2 ps at that pin). `make flat-compare-bad` (bank outputs 40% faster) is caught on the views and top of P32: COMPARE FAIL with 612 pins optimistic at SS, the 580 bank outputs of func by 134.7 to 187.4 ps |
| first edge of a side's reset (`make first-edge`) | pass on the RTL in all six cases (`rx_fifo` write and read, `tx_fifo` write and read, `reg_port` request, `csr_block` access); `make first-edge-bad` fails in all six; in CI |
| SLVT share (`make slvt-share`) | pass on P32: bank_slice 10.65%, front_end 13.50%, top 5.94%, block 9.67%; `make slvt-share-bad` fails (bank_slice 55.56%, block 27.93%) in CI |
| Murphi models (`make model`) | no error, liveness proved, 87 s |

Known weaknesses: the latency figure of 16 uses the bench's rule of counting
the later edge when a tx edge maps to two core edges; the pipeline table
gives 15. The SRAM and two-port macro views are typical only, so every
figure on a path through them is an estimate. The bench runs take about 60 s
together, over the 40 s that the sign-off command advises for its gate-level
and mutant runs. The top's mutant draw leaves one survivor, which cannot
change a port (integration notes, Known weaknesses). The planted fault
`hazard_watch_removed_32` is judged against the hazards run at the
committed 64 entries. That this run passes at 32 entries without the fault
was shown outside CI, on the Verilator bench. The top's setup margin is small (+1.2 ps at SS in P32, +19.4 ps in
release 1.1, and +0.7 ps in flat timing). The closest paths run from the
`mem_req_ready` input, with its 500 ps external budget, to the request
queue of `u_mem_slice`. The flow's report gives +7.6 ps on them: it times
SS and FF in one session, where the port budgets are set against the
register nearest the mean at both corners, while the sign-off command
takes the register nearest the mean at SS, whose arrival is 6.4 ps later
(runs/release_1.4.rst). `flat-compare` passes with 0.3 ps to spare
(`u_bank3/free_valid`, 4.7 ps optimistic at SS against 5 ps), and its
result depends on the trim stage keeping the partitions' registers near
the top's register mean.
