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

![lab_top after detailed placement](runs/lab_top_place.png)

`lab_top` after detailed placement (run P3 in runs/runs.rst): RX PHY west,
`front_end` column, bank rows north and south of the spine band, reorder
buffer macros and TX PHY east.

**Status: not signed off.** Every level is synthesized and placed on its
floorplan at full size, with setup met at the slow corner on ideal clocks,
and the testbench, the protocol models and the CI checks run. Clock trees,
hold, routing, GDS, IR drop, flat timing and the full sign-off runs are not
done yet, and RTL freeze is not declared. The open items stand in
`signoff/pending`.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS (placed, ideal clocks) | 900 MHz, WNS >= 0 | +90.2 ps (lab_top), +57.0 ps (front_end), +51.2 ps (bank_slice) | run P3 |
| placed cells, all levels | about 107,000 | 106,944 | run P3 |
| bank_slice cells | about 18,000 | 11,284 each | run P3 |
| front_end cells (64 hazard entries) | about 22,000 | 23,550 | run P3 |
| lab_top own cells | about 13,000 | 38,258 (the 16-word FIFOs in flops; see doc/plan.rst, Cell counts) | run P3 |
| utilization at floorplan | bank_slice 52%, front_end 54% | 51.9%, 53.8% | run P3 |
| SLVT share | at most 25% of cells | 8.6% (lab_top 3.3%, front_end 12.0%, bank_slice 11.2%) | run P3 |
| sustained rate | 100% of PHY word cycles | 100.0% | `+test=workload` |
| read latency, rx_fifo to tx_fifo | at most 16 core cycles | 16 (15 by the pipeline table; the bench counts the later edge when a tx edge maps to two) | `+test=workload` |
| flat setup and hold, both modes, extracted | met | not run | |
| keep-outs and strap rule, routed top | hold | not run (not routed) | |
| static IR drop per rail | 2% (0.3% per partition, 1.7% top) | not run | |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks of a landing (`.ci/run` calls it) |
| `make place` | every level from RTL to detailed placement, partitions first |
| `make place-LEVEL` | one level (`front_end`, `bank_slice`, `lab_top`) |
| `make cts-LEVEL`, `make route-LEVEL`, `make final-LEVEL` | clock tree, routing, fill and GDS (tried on `bank_slice` only, run P4: detailed routing did not converge) |
| `make size-front_end` | front_end synthesized at 32 and 64 hazard entries |
| `make model` | the Murphi protocol models (outside CI) |
| `make xcheck-rtl`, `make scan-shift-LEVEL` | four-state run after reset, scan shift through every chain |

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutant checks on the RTL, the flow of `front_end` through global
placement with its CI checks, the early sign-off run of every level, and the
floorplan check, and prints `N passed, N failed`.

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
| `doc/integration.rst` | what chip integration needs: PHY connection, clocks, resets, controller rules, bumps, scan, views |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `doc/models.rst` | the Murphi models, what they check and leave out |
| `runs/runs.rst` | the table of flow runs and the records of runs that decided something |

## Checks and their state

| check | state |
|---|---|
| `signoff` lock, design, bench (nine runs) | pass at every level |
| `signoff` mutants, `bank_slice` and `front_end` | pass (front_end 29 of 30, 18 of 20 in control logic) |
| `signoff` mutants, `lab_top` | cannot run: the mutant flow removes keep attributes and sweeps the input-only TX PHY black box with the whole return path, so the unmutated bench fails. This is listed as a fault of the tool in `signoff/pending`. The planted faults of `signoff/faults.toml` (check `faults`, 8 of 8 caught) and the partitions' own mutant runs stand in. |
| `signoff --early` | partial with nothing failed at every level |
| coverage | the sign-off coverage check passed once, before the last change to `ext_queue`; in CI from RTL freeze on |
| floorplan and scan settings (`make check-floorplan`) | pass at every level, and fails on the bad database of `scripts/make_bad_floorplan.tcl` |
| four-state run after reset (`make xcheck-rtl`) | pass on the RTL; netlists not run yet |
| scan shift through every chain (`make scan-shift-LEVEL`) | pass on `bank_slice` (one chain of 5,217 flops); `front_end` and `lab_top` not run yet |
| Murphi models (`make model`) | no error, liveness proved, 87 s |

Known weaknesses: the TX PHY model takes a word in every cycle, so the
three-entry margin of `tx_fifo`'s `tx_ready` is never exercised (a planted
off-by-one there is caught by no run). The latency figure of 16 uses the
bench's rule of counting the later edge when a tx edge maps to two core
edges; the pipeline table gives 15.
