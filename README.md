# Pampero-PID

Pampero-PID is the preshower photon/pi0 discriminator block of a forward calorimeter Level-1 trigger chip, in IHP SG13G2 at 120 MHz. For each crystal cluster it cuts a window of preshower strips in both planes from a ring buffer of the last 170 crossings, counts the peaks in each profile, bins the separation and the energy asymmetry of the two highest peaks, and reads a 16-bit discriminant from a table. It takes one crossing every three cycles with no backpressure. The top level `pampero` holds four copies of the hardened partition `sector` (four two-port 512x32 SRAMs each) and two 512x16 discriminant tables.

![Top level, routed](runs/pampero-route/layout.png)

The picture is the flow's routing view of the routed top level (runs/pampero-route): four sectors, drawn as their abstracts, over the top band with the two tables.

## State

Both levels have been taken from RTL to a filled GDS and through the whole `signoff` run in every mode at the slow, typical and fast corners. The project's own checks have also been run on the final outputs. The flat timing was not run on this pass's layouts, because it needs the top's whole sign-off report. In this fifth pass the flow was changed where the fourth pass's misses pointed, and both levels were rebuilt. The changes are calibrated wire parasitics for the flow's estimates, electrical repair on the global routes, stronger clock repeaters in the sector and a last-violation ECO round at both levels, run against an extraction made in a session of its own (runs/rc-correlation, runs/sector-route, runs/pampero-route). The read-address RTL changed too (below). The figures below come from the sign-off runs of this pass's layouts, built by the flow of commit 0e01fd8.

The sector's sign-off ends SIGNOFF OPEN with 27 checks passed. Only `clocks` is open: 29 strip-input registers stand 0.508 ns from the mean clock arrival, against a limit of 0.5. The top's whole sign-off run was still in its `drc` and `lvs` steps when this was written, 73 minutes in on six threads, so it has no verdict in this record. Every other check of that run has ended, and all of them pass except `slack`, which is open under its pending row: setup is -0.482 ns on the read address from `clu_bx`, and hold is -0.084 ns on one scan path. Its `levels` check will stay open while the sector's run is not PASS. The design is **not signed off**. Everything that fails is listed in `signoff/pending` with its figure, and the records are in runs/ (runs/signoff.rst, runs/sector-route, runs/pampero-route, runs/flat-timing).

**RTL freeze** is declared at commit d387faa, the last commit that changed `rtl/`. Up to the third pass no report asked for an RTL change: the misses lay in the layout (port-register clocking, wire across the SRAMs, repair after extraction). The fourth pass's top sign-off reported setup -0.545 ns from `clu_bx` into the crossing's read address (`u_xing.bc_rd_addr`, slack, `func`, slow), which stayed about 0.2 ns short even with the clock skew that the port-register bar allows. Commit d387faa answers it: the read address is now one of two sums with bit 8 flipped for a lateness wrap, in place of one of four sums, which takes 0.2 ns off that path at synthesis and removes 18 registers. The outline was fixed at the first freeze at 4125.12 x 2209.38 um (1.87:1) and is unchanged; the derivation is in the specification (Floorplan, Top and die). Later RTL changes need a reason from a report, a review or a failing test.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Cycles per crossing | at most 3 | 3.0 | bench `test=workload` |
| Latency, cluster to result | at most 14 cycles | 13 | bench `test=workload` |
| Bench runs on RTL | all pass | 11 of 11 runs at each level (sector and top configurations) | sign-off `bench` |
| Coverage of the RTL | 90% of lines and branches | 99.1% and 98.8% (sector run) | sign-off `coverage` |
| Mutants, top level | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 (the same three control survivors) | sign-off `mutants` |
| Mutants, sector level | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Gate-level bench (March BIST and the rest) | all pass | 22 of 22 at each level, final netlists | sign-off `gatesim` |
| Sector cells | | 20,895 synthesised; 32,010 placed with decap, spares, diodes, tree and repair | sign-off `placement` |
| Top cells | | 13,271 synthesised; 27,369 placed instances other than fill cells (counted from sign-off's placement survey) | sign-off `placement` |
| Sector utilization per band | at most 65% before repair | S 54.9%, X 49.4%, Y 54.2% at global placement; 69.2%, 70.0%, 67.8% after repair (reported, not bounded) | `check_targets.py` |
| Sector setup and hold (worst of all modes) | 0 ns | setup +0.070 ns, hold +0.019 ns (fast) | runs/signoff.rst |
| Sector port-register skew | at most 0.5 ns | 0.508 ns at slow (29 of 1,464 registers over) | sign-off `clocks` |
| Top setup and hold | 0 ns | setup -0.482 ns (clu_bx into the crossing read address, 14 endpoints, slow), hold -0.084 ns (one scan path into `u_tables.captured[1]`, slow) | runs/signoff.rst |
| Flat timing (both levels as one netlist) | 0 ns | not run on this pass's layouts: the flat script needs the top's whole sign-off report, which had not finished (fourth pass: setup -0.635 ns, hold -0.105 ns) | runs/flat-timing |
| IR drop, static | sector 0.6%, top 1.0% | sector VDD 0.23% (2.76 mV), VSS 0.19%; top VDD 0.19% (2.29 mV), VSS 0.20% (2.38 mV), fed at the six TopMetal2 taps a rail | sign-off `ir` |
| DRC | none | sector 0 (862 rules and the density deck); top still running when this was written (fourth pass: 0 markers) | sign-off `drc` |
| LVS | clean | sector clean; top still running when this was written (fourth pass: clean, the sector taken as clean from its own run) | sign-off `lvs` |
| Antennas | none | none at either level | sign-off `antenna` |
| Global route overflow, router violations | 0 | 0 at both levels | runs/sector-route, runs/pampero-route |
| Scan | chains of at most 500 flops | 36 chains, 452 flops at most; all flush on the final netlists | `make sector-own-checks`, `make pampero-own-checks` |
| Four-state reset simulation | no unknown control output | pass on the final netlists | `make pampero-own-checks` |
| Decap per 100 um tile, spares per 150 um tile | 8%, 2% | sector 8.27% and 2.47%; top 8.56% and 3.02% | `check_tiles.py` |
| TM2.bR | 5 um | pass | `make check-tm2` |
| Outline | about 2:1 | 4125.12 x 2209.38 um (1.87:1) | doc/specification.rst |

Timing figures are sign-off's, with extracted parasitics. The top was built against the sector's views written after the sector's second ECO pass. Its sign-off read the views written from the final sector, whose GDS it holds.

Open items:

- Sector clocks: port-register skew is 0.508 ns at slow, where the limit is 0.5 ns. The 29 strip-input registers (`u_strip_in/beat`) stand after the mean arrival of 3.151 ns. The last-violation round can clock early port registers later, but it has no way to clock late ones earlier. Everything else in the sector's run passes.
- Top setup: -0.482 ns from `clu_bx` into `u_xing.bc_rd_addr` (14 endpoints, TNS -2.83 ns). The registers already stand at the mean clock arrival, so the 0.5 ns port-register bar leaves no room to clock them later. The 5% derates on the 6 ns tree take about 0.6 ns from the 4.2 ns input budget, because the budget counts from a reference register's late arrival and no reconvergence credit applies. The RTL change took 0.2 ns off the logic, and what remains is about 3.5 ns of routed logic from the input pins. A further cut would need the address computed over two cycles, which changes the latency.
- Top hold: -0.084 ns at slow and -0.045 ns at fast on a scan path from `u_cluster.ebin_stage[2][0]` into `u_tables.captured[1]`. The top's single ECO pass did not reach it, and a second pass stopped in its repair (`RSZ-0074`) on a net that the first pass had resized and routed again.
- The top's levels check stays open while the sector is not signed off.
- Reproduction: the final sector layout is the result of the ECO passes as they were run. The first pass used a clock-leaf goal of 0.19 ns, while the committed flow uses 0.25 ns, and its ten spare tie nets were routed afterwards by `flow/common/route_nets.tcl`. A clean `make` runs the committed flow, so its layouts will differ in detail. The `sector_id` bound in the sector's SDC was added after the layout was built.
- Hand-off: no make target gathers the views yet, and the top's LEF and Liberty are not written (doc/integration.rst, Hand-off views).
- Surviving mutants: none of the six survivors of the sign-off mutant runs was killed by a new test, since none of them changes the ports under stimulus that the interface allows. They stay as survivors. The reasons, argued from the interface and the RTL:
  - `reg_bridge.sv` line 121 (`ring_done` in every state): the extra `ring_done` comes only in the two ring cycles after a completed access, while the reply frame is already being sent and `access_done` is ignored. A new access is at least 88 ring cycles away.
  - `reg_bridge.sv` line 172 (`access_valid` without `regs_busy`): the core side is idle while the register file is busy only after a ring reset alone, for at most three cycles. The next request needs a whole frame, over 45 ring cycles.
  - `ring_write.sv` line 26 (`beat_written` without reset, at both levels): `bc_wr_en` comes from a register that the same reset clears and releases in the same cycle, so both designs agree from the first clock edge in reset.
  - `ring_read.sv` line 59 (`next_word` rests at 1): it matters only for a read enable with no `read_first` in the same or the two earlier cycles, which the crossing counter never sends.
  - `ring_read.sv` line 79 (`last_full` without `read_en`): after a frame cut short by a `clu_first` that reads nothing, the next reading frame captures its first word one cycle after the complete frame's last window is registered, and aborted frames get no cut lanes.
  These are arguments, not proofs in the repository. Monitors in a copy of the testbench never saw the conditions for the first four in the eleven runs. The condition for the last one occurred up to 188 times a run, with equal results.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (package, SRAM, clock-gate and synchroniser wrappers), `sector/`, `top/` |
| `tb/` | self-checking top-level testbench (`pampero_tb`, eleven runs) |
| `model/` | bit-exact reference model, its unit tests and the generator of the vector cases |
| `tests/cases/` | generated vector cases and the inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts of both levels, and make fragments |
| `scripts/` | own checks (reset and scan simulations, target, tile and TM2.bR checks), the flat timing, the comparison of estimated with extracted parasitics and the CI script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Verilator 5, Icarus Verilog, KLayout with its Python module, GNU make and Python 3 (standard library only).

## Test command

    make test

It runs the model's unit tests, the selftests of the own checks, the flat timing script and the top's Activ fill, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the sector flow through global placement with its checks, the top's synthesis against the placed sector's views, `signoff run --early` on both levels and the floorplan and scan target check. It prints `N passed, N failed` and exits non-zero on any failed step. `.ci/run` installs the Debian packages it needs and calls it. A run of `.ci/run` from a clean clone of commit 03e5989 with an empty HOME took about 28 minutes (14 passed, 0 failed), beside the top's flow on eight threads. Most of that time is the two mutation runs. The later commits change the sector's SDC and sign-off configuration, the ECO scripts and the records. Of what CI runs, only `make early-sector` was run again on them, and it passed.

The whole build and sign-off is `make signoff`. It runs the sector flow to GDS with its antenna and spare round and its last-violation passes (`make sector-final`), the sector's views (`make sector-abstract`), the top flow to GDS with its last-violation pass and decap top-up (`make pampero-final`), `signoff run --record` on each level, the own checks of both routed levels (`make sector-own-checks`, `make pampero-own-checks`) and the flat timing (`make flat-timing`). Every step runs even when an earlier one fails, and the target fails if any did. Its wall time was not measured in one run. In this pass, on eight threads, the sector's placement to global route took about 14 minutes and its detailed route 58. Each of its four ECO passes took 8 to 12 minutes with the finish and extraction before it. The top took 35 minutes from synthesis to detailed route and about 15 for its ECO pass, decap top-up and finish. The sector's sign-off took 21 minutes on eight threads. The top's had run 73 minutes on six threads, with `drc` and `lvs` still going, when this was written. Other targets: `make sector-place`, `make pampero-place`, `make reset-sim`, `make scan-flush NETLIST=...`, `make cases` (regenerates tests/cases from the model), `make sector-eco-timing` and `make pampero-eco` (the fourth pass's full re-route rounds, kept out of the flow), and `make activ-fill-selftest`.
