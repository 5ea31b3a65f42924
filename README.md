# Pampero-PID

Pampero-PID is the preshower photon/pi0 discriminator block of a forward calorimeter Level-1 trigger chip, in IHP SG13G2 at 120 MHz. For each crystal cluster it cuts a window of preshower strips in both planes from a ring buffer of the last 170 crossings, counts the peaks in each profile, bins the separation and the energy asymmetry of the two highest peaks, and reads a 16-bit discriminant from a table. It takes one crossing every three cycles with no backpressure. The top level `pampero` holds four copies of the hardened partition `sector` (four two-port 512x32 SRAMs each) and two 512x16 discriminant tables.

![Top level, routed](runs/pampero-route/layout.png)

The picture is the flow's routing view of the routed top level (runs/pampero-route): four sectors, drawn as their abstracts, over the top band with the two tables.

## State

Both levels have been taken from RTL to a filled GDS and through the whole `signoff` run in every mode at the slow, typical and fast corners, and the project's own checks and the flat timing have been run on the final outputs. In this fourth pass the machine was replaced and both levels were rebuilt from a clean folder with `make`, and the final layouts are those that the flow of commit 86e1f08 builds: the sector came out with the same sign-off figures as before, and the top was built with the tree stage's cluster-input threshold at 1.2 ns. Post-route ECO rounds against each level's own extraction were written and tried at both levels (`make pampero-eco`, `make sector-eco-timing`); they improve timing, but their re-routed nets are not clean (minimum-area faults at via stacks, which the router itself did not report), so neither is in the flow (runs/pampero-route, runs/sector-route). At the top, `drc` with every deck of the kit (no markers), `lvs`, `antenna`, `clocks` and hold now pass; its run ends SIGNOFF OPEN with setup, five hold buffers' capacitance and the levels check open. The design is **not signed off**: neither level reaches SIGNOFF PASS. Everything that fails is listed in `signoff/pending` with its figure, and the records are in runs/ (runs/signoff.rst, runs/sector-route, runs/pampero-route, runs/flat-timing).

**RTL freeze** is declared at commit ec12ca2, the last commit that changed `rtl/`. Up to the third pass no report asked for an RTL change: the misses lay in the layout (port-register clocking, wire across the SRAMs, repair after extraction). The fourth pass's reports point at one candidate, not taken in this pass: the crossing's read address is computed from `clu_bx` through a carry chain in the cycle it arrives, and its setup stays about 0.2 ns short even with the clock skew that the port-register bar allows (runs/pampero-route, Fourth pass). The outline is fixed with it at 4125.12 x 2209.38 um (1.87:1); the derivation is in the specification (Floorplan, Top and die). Later RTL changes need a reason from a report, a review or a failing test.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Cycles per crossing | at most 3 | 3.0 | bench `test=workload` |
| Latency, cluster to result | at most 14 cycles | 13 | bench `test=workload` |
| Bench runs on RTL | all pass | 11 of 11 runs at each level (sector and top configurations) | sign-off `bench` |
| Coverage of the RTL | 90% of lines and branches | 99.1% and 98.8% (sector run) | sign-off `coverage` |
| Mutants, top level | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | sign-off `mutants` |
| Mutants, sector level | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Gate-level bench (March BIST and the rest) | all pass | 22 of 22 at each level, final netlists | sign-off `gatesim` |
| Sector cells | | 20,895 synthesised; 30,988 placed with decap, spares, diodes, tree and repair | sign-off `placement` |
| Top cells | | 13,680 synthesised; 23,333 placed with decap, spares, diodes, tree and repair | sign-off `placement` |
| Sector utilization per band | at most 65% | S 55.7%, X 51.3%, Y 55.3% at placement; 66.2%, 68.2%, 66.0% final | `check_targets.py` |
| Sector setup and hold (worst of all modes) | 0 ns | setup -0.588 ns (win_data outputs, slow), hold -0.175 ns (strip_data inputs, slow) | runs/signoff.rst |
| Top setup and hold | 0 ns | setup -0.545 ns (clu_bx into the crossing read address, 8 endpoints, slow), hold met at every corner (+0.068 ns at fast) | runs/signoff.rst |
| Flat timing (both levels as one netlist) | 0 ns | setup -0.635 ns (clu_bx into the read address, slow), hold -0.105 ns (sector strip-input scan paths, slow), -0.085 ns at fast; no miss across the sector pins | runs/flat-timing |
| IR drop, static | sector 0.6%, top 1.0% | sector 0.21% (2.5 mV); top VDD 0.38% (4.55 mV), VSS 0.31% (3.77 mV), fed at the six TopMetal2 taps a rail | sign-off `ir` |
| DRC | none | sector 0; top 0, with the kit's main deck, its extra rule sets and the density deck (Activ 37.63%, GatPoly 16.52%, Metal1 to TopMetal2 35.4 to 48.9%) | sign-off `drc` |
| LVS | clean | sector clean; top clean, the sector taken as clean from its own run | sign-off `lvs` |
| Antennas | none | sector 2 nets (192 before the antenna round), top none | sign-off `antenna` |
| Global route overflow, router violations | 0 | 0 at both levels | runs/sector-route, runs/pampero-route |
| Scan | chains of at most 500 flops | 36 chains, 452 flops at most; all flush on the final netlists | `make sector-own-checks`, `make pampero-own-checks` |
| Four-state reset simulation | no unknown control output | pass on the final netlists | `make pampero-own-checks` |
| Decap per 100 um tile, spares per 150 um tile | 8%, 2% | sector 8.75% and 1.90% (one tile short); top 9.59% and 3.21% | `check_tiles.py` |
| TM2.bR | 5 um | pass | `make check-tm2` |
| Outline | about 2:1 | 4125.12 x 2209.38 um (1.87:1) | doc/specification.rst |

The figures are from the sign-off runs of the final layouts of the fourth pass, rebuilt on a new machine from a clean folder: the sector as built by its flow with the antenna ECO round (the same layout and figures as commit 6814d26) and the top as built by the flow of commit 86e1f08 against that sector's views. Timing figures are sign-off's, with extracted parasitics.

Open items:

- Sector timing: win_data outputs from the band Y window banks miss setup by 0.59 ns and paths inside the strip calibration by 0.41 ns; strip_data inputs miss hold by 0.18 ns at slow and shift paths in the strip input by 0.10 ns at typical. 103 port registers stand up to 0.77 ns from the mean clock arrival that the port budgets count from (at most 0.5). The post-route timing ECO (`make sector-eco-timing`) now puts its antenna diodes inside its own route and mends slew and capacitance by drive from the extraction; tried on a copy of the routed sector, sign-off found setup -0.43 ns (no win_data miss) but hold -0.22 ns, port skew 0.60 ns, 19 slew pins, and its routes not clean (22,057 M2.d, 4,188 M3.d and 1,776 M4.d markers, minimum-area faults at via stacks that its own detailed route did not report), so it is not in the flow (runs/sector-route).
- Sector electrical: slew on 29 pins at slow and on SRAM address pins, capacitance on 26 pins, not repaired after extraction; two antenna nets left after the antenna round.
- Sector floorplan: the bands end above 65% (66.2, 68.2, 66.0%) and one 150 um tile keeps 1.90% spares. Over its whole core less the SRAMs the sector starts at 36% rather than the 53% that the statement of work sets for the partitions, because its width is set by the side margins that carry the SRAM0 crossing; the bands themselves start at 51.5%.
- Top: setup -0.545 ns from `clu_bx` into the crossing's read address (8 endpoints): `u_xing.bc_rd_addr` is clocked at 5.40 ns at slow, 0.6 ns before the register that the 4.2 ns input budget counts from, and its logic from `clu_bx` (a carry chain) takes 3.4 ns; five hold buffers of the global-route repair drive 306 to 350 fF (at most 300). Hold, clocks, antennas and DRC pass at the top. The top's post-route ECO (`make pampero-eco`) took setup to -0.21 ns, with the read-address registers held inside the 0.5 ns port-register skew bar, but its routes are not clean (minimum-area faults at via stacks, and wires that the router stops on when it reads them back, DRT-1010), so it is not in the flow; why its detailed route leaves them was not found (runs/pampero-route).
- The top's levels check stays open while the sector is not signed off. The top's LVS passes now, the sector taken as clean from its own run, whose drc and lvs pass.
- Hand-off: no make target gathers the views yet, and the top's LEF and Liberty are not written (doc/integration.rst, Hand-off views).
- Surviving mutants: none of the six survivors of the sign-off mutant runs was killed by a new test, since none of them changes the ports under stimulus that the interface allows; they stay as survivors (top 30 of 30 and 17 of 20 control, sector 28 of 30 and 19 of 20, as before). The reasons, argued from the interface and the RTL:
  - `reg_bridge.sv` line 121 (`ring_done` in every state): the extra `ring_done` comes only in the two ring cycles after a completed access, while the reply frame is already being sent and `access_done` is ignored; a new access is at least 88 ring cycles away.
  - `reg_bridge.sv` line 172 (`access_valid` without `regs_busy`): the core side is idle while the register file is busy only after a ring reset alone, for at most three cycles, and the next request needs a whole frame, over 45 ring cycles.
  - `ring_write.sv` line 26 (`beat_written` without reset, at both levels): `bc_wr_en` comes from a register that the same reset clears and releases in the same cycle, so both designs agree from the first clock edge in reset.
  - `ring_read.sv` line 59 (`next_word` rests at 1): it matters only for a read enable with no `read_first` in the same or the two earlier cycles, which the crossing counter never sends.
  - `ring_read.sv` line 79 (`last_full` without `read_en`): after a frame cut short by a `clu_first` that reads nothing, the next reading frame captures its first word one cycle after the complete frame's last window is registered, and aborted frames get no cut lanes.
  These are arguments, not proofs in the repository. Monitors in a copy of the testbench never saw the conditions for the first four in the eleven runs; the condition for the last one occurred up to 188 times a run, with equal results.
- Flat timing adds about 0.09 ns to the cluster-input setup miss (-0.635 ns), since its mean clock arrival includes the sectors' registers; it shows no miss across the sector pins (runs/flat-timing).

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

It runs the model's unit tests, the selftests of the own checks, the flat timing script and the top's Activ fill, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the sector flow through global placement with its checks, the top's synthesis against the placed sector's views, `signoff run --early` on both levels and the floorplan and scan target check. It prints `N passed, N failed` and exits non-zero on any failed step. `.ci/run` installs the Debian packages it needs and calls it. A run of `.ci/run` from a clean clone with an empty HOME took 34 minutes (14 passed, 0 failed, commit 86e1f08), beside the top's sign-off on twelve threads; most of it is the two mutation runs.

The whole build and sign-off is `make signoff`: the sector flow to GDS with its antenna ECO round (`make sector-final`), its views (`make sector-abstract`), the top flow to GDS (`make pampero-final`), `signoff run --record` on each level, the own checks of both routed levels (`make sector-own-checks`, `make pampero-own-checks`) and the flat timing (`make flat-timing`); every step runs even when an earlier one fails, and the target fails if any did. Its wall time was not measured in one run. In the fourth pass, on the machine of this pass, the sector's flow from synthesis to its views took 38 minutes on eight threads, the top's from synthesis to the Activ fill 36 on eight threads, the sector's sign-off 26 minutes on eight threads and the top's 47 on twelve, the own checks 3 and 4 minutes and the flat timing 4: about 2 hours 40 minutes in a row. Other targets: `make sector-place`, `make pampero-place`, `make reset-sim`, `make scan-flush NETLIST=...`, `make cases` (regenerates tests/cases from the model), `make sector-eco-timing` and `make pampero-eco` (the post-route ECO rounds, out of the flow since their routes are not clean; 120 and 34 minutes on eight threads), `make activ-fill-selftest`.
