# Pampero-PID

Pampero-PID is the preshower photon/pi0 discriminator block of a forward calorimeter Level-1 trigger chip, in IHP SG13G2 at 120 MHz. For each crystal cluster it cuts a window of preshower strips in both planes from a ring buffer of the last 170 crossings, counts the peaks in each profile, bins the separation and the energy asymmetry of the two highest peaks, and reads a 16-bit discriminant from a table. It takes one crossing every three cycles with no backpressure. The top level `pampero` holds four copies of the hardened partition `sector` (four two-port 512x32 SRAMs each) and two 512x16 discriminant tables.

![Top level, routed](runs/pampero-route/layout.png)

The picture is the routed top level drawn from its GDS (runs/pampero-route): four sectors with their SRAMs over the top band, the two tables in the band.

## State

Both levels have been taken from RTL to a filled GDS, and the whole `signoff` run has been made once at each level in every mode. The design is **not signed off**: the failures of that first pass are the closure work that follows, and each is listed in `signoff/pending` with its figure (runs/signoff.rst). RTL freeze has not been declared, because the sector's port paths and clock tree may still ask for RTL changes.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Cycles per crossing | at most 3 | 3.0 | bench `test=workload` |
| Latency, cluster to result | at most 14 cycles | 13 | bench `test=workload` |
| Bench runs on RTL | all pass | 11 of 11 (top and sector configurations) | `make function`, `make function-sector` |
| Coverage of the RTL | 90% of lines and branches | 99.1% and 98.8% (sector run) | sign-off `coverage` |
| Mutants, top level | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | `make function` |
| Mutants, sector level | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `make function-sector` |
| Gate-level bench, sector | all pass | pass (final netlist) | sign-off `gatesim`, sector |
| Gate-level bench, top | all pass | 22 of 22 on the rerun with the table-clock fix (11 of 22 failed before it) | sign-off `gatesim`, top |
| Sector cells (planned 17,000) | | 20,895 synthesised, 29,034 in the final database with decap, spares, tree and repair | runs/sector-route |
| Sector utilization per band, final | at most 65% | S 62.5%, X 67.8%, Y 64.3% | runs/sector-route |
| Sector setup and hold | 0 ns | -1.831 ns setup (func, slow), -0.055 ns hold (fast) | runs/signoff.rst |
| Top setup and hold | 0 ns | -0.783 ns setup (func, slow), -0.030 ns hold (fast) | runs/signoff.rst |
| Sector DRC, LVS, antennas | none | 6 density rules, LVS clean, 317 antenna nets | runs/signoff.rst |
| Top antennas | none | 5 nets | runs/signoff.rst |
| Sector IR drop | 0.6% | 0.27% (3.2 mV) at 22.2 mW | runs/signoff.rst |
| Top IR drop | 1.0% | 1.79% on VDD (21.5 mV at sector 2) at 102.4 mW | runs/signoff.rst |
| Global route overflow | 0 | 0 at both levels | runs/sector-route, runs/pampero-route |
| Scan | chains of at most 500 flops | 36 chains, 452 at most, all flush on the final netlists | `make sector-own-checks`, `make pampero-own-checks` |
| Decap per 100 um tile, spares per 150 um tile | 8%, 2% | sector 8.31% and 1.78% (5 tiles short); top 5.94% and 1.72% (2 tiles each short) | `check_tiles.py` |
| TM2.bR | 5 um | pass | `make check-tm2` |
| Outline | about 2:1 | 4125.12 x 2209.38 um (1.87:1) | doc/specification.rst |

The sector figures are from its sign-off run on the layout of commit 6580e85. The top figures are from sign-off checks on the top's rerun with the table-clock fix, whose flow is that of this commit, against the routed sector's views. Timing figures are sign-off's, with extracted parasitics.

Open items:

- The first full run of the top's sign-off found both tables clocked behind the collar's clock gate (gatesim, equiv, rtl and power failed). `flow/pampero/cts_post.tcl` now takes the gate's ungated input, and the rerun passes gatesim and equiv, and rtl, but the full sign-off (drc among them) has not been repeated on it.
- The sector's tree clocks its ungated registers up to 1.5 ns before those behind its 82 clock gates. The port budgets count from the mean arrival, so the `bc_pos` inputs miss setup by 1.83 ns and the window outputs by 0.85 ns.
- Antenna faults in the sector are not repaired (317 nets): the repair after routing did not converge in the time given to it.
- The sector's metal density is under the kit's global minimum on Metal1 to Metal4, band X ends above the 65% limit, and five sector tiles and two top tiles keep too few spares.
- The top's LVS finds the Metal1 rails running into both tables (17,258 touches at their edges), and its static drop on VDD is 1.79% against 1% with its six taps a rail.
- The top misses setup from `clu_bx` into the crossing control by 0.78 ns and hold by 0.03 ns, and keeps 5 antenna nets and some capacitance misses. The four-state reset simulation of the final netlists finds `scan_out` unknown after reset, because chains end on flops without a reset.
- The flat timing script has not yet been run on the final outputs of both levels.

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

It runs the model's unit tests, the selftests of the own checks and of the flat timing script, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the sector flow through global placement with its checks, the top's synthesis against the placed sector's views, `signoff run --early` on both levels and the floorplan and scan target check. It prints `N passed, N failed` and exits non-zero on any failed step. `.ci/run` installs the Debian packages it needs and calls it. A run from a clean clone took 26.5 minutes (13 passed, 0 failed, commit 6580e85), most of it the two mutation runs.

The whole build and sign-off is `make signoff`: the sector flow to GDS (`make sector-final`, about 45 minutes on eight threads), its views (`make sector-abstract`), the top flow to GDS (`make pampero-final`, about 40 minutes on six), then `signoff run` on each level (about 25 and 40 minutes). The own checks of the routed levels are `make sector-own-checks` and `make pampero-own-checks`, and `make flat-timing` times both levels flat from their sign-off outputs. Other targets: `make sector-place`, `make pampero-place`, `make reset-sim`, `make scan-flush NETLIST=...`, `make cases` (regenerates tests/cases from the model).
