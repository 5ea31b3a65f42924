# Pampero-PID

Pampero-PID is the preshower photon/pi0 discriminator block of a forward calorimeter Level-1 trigger chip, in IHP SG13G2 at 120 MHz. For each crystal cluster it cuts a window of preshower strips in both planes from a ring buffer of the last 170 crossings, counts the peaks in each profile, bins the separation and the energy asymmetry of the two highest peaks, and reads a 16-bit discriminant from a table. It takes one crossing every three cycles with no backpressure. The top level `pampero` holds four copies of the hardened partition `sector` (four two-port 512x32 SRAMs each) and two 512x16 discriminant tables.

![Top level after placement](runs/pampero-place/placement.png)

The picture is the top level after placement (runs/pampero-place, second iteration).

## State

The RTL, the reference model, the testbench and both levels' flows through placement are in place. The design is **not signed off**: clock trees, routing, GDS and the full `signoff` run at each level have not been done yet. RTL freeze has not been declared.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Cycles per crossing | at most 3 | 3.0 | bench `test=workload` |
| Latency, cluster to result | at most 14 cycles | 13 | bench `test=workload` |
| Bench runs on RTL | all pass | 11 of 11 (top and sector configurations) | `make function`, `make function-sector` |
| Mutants, top level | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | `make function` |
| Mutants, sector level | 26 of 30, 14 of 20 control | 25 of 30 (open), 18 of 20 | `make function-sector` |
| Sector cells (planned 17,000, ceiling 34,000) | | 21,251 without ABC buffers | runs/sector-place |
| Top cells (planned 13,000, ceiling 26,000) | | 11,628 without ABC buffers | runs/pampero-place |
| Sector band utilization at start | near 53%, at most 65% | 52.9 / 52.8 / 52.4% (S / X / Y) | runs/sector-place |
| Sector placed WNS at slow, func | no worse than -0.42 ns | +0.08 ns | runs/sector-place |
| Top placed WNS at slow, func | no worse than -0.42 ns | -0.157 ns | runs/pampero-place |
| Sector global-route overflow | 0 | 0 | runs/sector-place |
| Top global-route overflow | 0 | 47, beside table 0 | runs/pampero-place |
| Sector scan chains | at most 500 flops | 7 chains, 440 at most, flush passes | runs/sector-place |
| Outline | about 2:1 | 4125.12 x 2109.00 um (1.96:1) | runs/pampero-place |
| Setup and hold after the clock tree, IR drop, DRC, LVS, antennas, fill, decap and spares | sign-off | not run yet | |

Figures are from the runs named, on commits 6907ab4 (sector flow) and 5a43f72 (top flow); the bench and mutant figures are from the function runs on the RTL of those commits. Timing figures are placement estimates with ideal clocks, and the SRAM views used are the kit's Liberty.

Open items:

- The full `signoff` run has not been made at either level, so no check beyond lock, design, bench, mutants and the early constraint checks has a verdict.
- The sector's timing at global route reads -2.70 ns on the window-cut selects, whose fanout crosses the 996 um band. The fix planned is copies of the select registers for each bank in the RTL.
- The top's global route leaves 47 overflow beside table 0, and its timing at global route reads -0.735 ns on the peak-finding paths, not yet repaired.
- The sector-level mutation score is below the bar (listed in `signoff/pending` with its figure and the survivors' causes).
- The timing views of the sector come from its placed database with ideal clocks.
- The outline grew from the plan's 3500 x 1750 um: the sector is 1006.08 um wide so that the wiring across SRAM0 routes (see doc/specification.rst, Floorplan).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (package, SRAM, clock-gate and synchroniser wrappers), `sector/`, `top/` |
| `tb/` | self-checking top-level testbench (`pampero_tb`, eleven runs) |
| `model/` | bit-exact reference model, its unit tests and the generator of the vector cases |
| `tests/cases/` | generated vector cases and the inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts of both levels, and make fragments |
| `scripts/` | own checks (reset and scan simulations, target, tile and TM2.bR checks) and the CI script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Verilator 5, Icarus Verilog, KLayout with its Python module, GNU make and Python 3 (standard library only).

## Test command

    make test

It runs the model's unit tests, the selftests of the own checks, the four-state reset simulation, `signoff run --only lock,design,bench,mutants` on both levels, the sector flow through global placement with its checks, the top's synthesis, `signoff run --early` on both levels and the floorplan and scan target check. It prints `N passed, N failed` and exits non-zero on any failed step. `.ci/run` installs the Debian packages it needs and calls it. A run from a clean clone took about 25 minutes (12 passed, 0 failed), most of it the two mutation runs.

Other targets: `make sector-place`, `make sector-abstract`, `make pampero-place`, `make reset-sim`, `make scan-flush NETLIST=...`, `make cases` (regenerates tests/cases from the model).
