# Pampero-PID

Pampero-PID is the preshower photon/pi0 discriminator block of a forward calorimeter Level-1 trigger chip, in IHP SG13G2 at 120 MHz. For each crystal cluster it cuts a window of preshower strips in both planes from a ring buffer of the last 170 crossings, counts the peaks in each profile, bins the separation and the energy asymmetry of the two highest peaks, and reads a 16-bit discriminant from a table. It takes one crossing every three cycles with no backpressure. The top level `pampero` holds four copies of the hardened partition `sector` (four two-port 512x32 SRAMs each) and two 512x16 discriminant tables.

![Top level, routed](runs/pampero-route/layout.png)

The picture is the flow's routing view of the top level from the tenth pass's second clean run of `make signoff` (commit 17595e1, runs/pampero-route): four sectors, drawn as their abstracts, over the top band with the two tables.

## State

**Released as v1.0: signed off at both levels** (Release 1.0 below).

One `make signoff` of commit 17595e1 ran from a clean clone with an empty build folder (sector flow on 12 threads, top flow on 8) from 15:30 to 18:02 UTC, 2 h 31 min, and ended with exit 0: both sign-offs, every own check, the flat timing and the hand-off views passed (runs/signoff.rst, Tenth pass). The sector took 52 minutes from synthesis to its timing views and the top 60 minutes to its GDS.

- **Sector: SIGNOFF PASS** (28 checks; lock, frozen, rebuilt, levels and faults not applicable in the clone). Setup +0.254 ns, hold +0.070 ns, port-register skew 0.403 ns, clock-pin slew 59 ps, mean register latency 2.224 ns at slow, DRC 0, LVS clean, IR 0.138%. Its own checks pass.
- **Top: SIGNOFF PASS** (29 checks; lock, frozen, rebuilt and faults not applicable in the clone, `record` written by `--record`). Setup +0.146 ns (slow), hold +0.089 ns (fast), port-register skew 0.404 ns, clock-pin slew 91 ps, mean register latency 4.703 ns at slow, DRC 0, LVS clean, no antenna violation, IR 0.323%, `levels`, gate-level bench 22 of 22, mutants 30 of 30. Its own checks all pass: 36 chains flush, the four-state reset simulation, decap and spare tiles, TM2.bR, pin sides and targets, and the stricter antenna check of its GDS (20 markers on 4 gates, worst ratio 209.8, at most 220).
- The flat timing meets every mode and corner: setup +0.230 ns at slow (`clu_bx[2]` into `u_xing.bc_rd_addr[8]`), hold +0.083 ns at fast. The hand-off views of both levels were written and checked.

The run before it, of commit c584565 (12:44 to 15:55 UTC), signed off the sector and failed the top on sign-off's `antenna` alone, on one net (`u_merge_west.west[26]`, ratio 525 on Metal3 at an OR gate of the west merge stage): the ECO passes' diodes went to free sites 15 to 25 um from the gate and the router joined them through Metal4. Commit 17595e1 takes a decap cell out beside each gate still over the ratio from the second antenna round on, so that the diode lands beside it; in this run the top's first ECO pass cleared one decap cell so, and after the second pass's antenna round no net was over the ratio.

This pass also fixed the ninth pass's two misses of the top at their causes (runs/signoff.rst, Tenth pass):

- Port-register skew (0.577 ns). Timed again, the flow's own extraction and sign-off's gave the same clock arrivals to 1 ps. The registers over 0.5 ns sat behind skew chains that the top's tree stage sizes on placement estimates, and behind the ECO step SHORT INPUT PATHS, whose session had no parasitics for the nets that its repeaters made. SHORT INPUT PATHS is taken out (commit df15736), and every ECO pass now measures each leaf behind a skew chain on its new extraction and shortens the chain where the leaf stands more than 0.45 ns after the mean over every register (commit c584565).
- Four-state reset simulation. A chain ended on the table collar register `u_tables.ring_data[26]`, which takes the table's read word every cycle. The scan stitch ends no chain on a flop whose data input a macro drives through buffers and inverters (commit df15736).

**RTL freeze** was declared at commit 4527943. The earlier changes and their reports are in runs/pampero-route.

Commit d2010ee changed the top's RTL after it, to register the table read word beside each table, and commit 0da15f8 changed only simulation code in the SRAM wrappers (the guard assertion's arming); the synthesised sector has the same cells.

The table gives the tenth pass's second clean run of `make signoff` (commit 17595e1: both levels SIGNOFF PASS), with sign-off's figures from extracted parasitics, unless a row says otherwise.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Cycles per crossing | at most 3 | 3.0 | bench `test=workload` |
| Latency, cluster to result | at most 14 cycles | 13 | bench `test=workload` |
| Bench runs on RTL | all pass | all runs at each level (sector and top configurations) | sign-off `bench` |
| Coverage of the RTL | 90% of lines and branches | sector run 99.1% and 98.8%; top run 99.2% and 97.9% | sign-off `coverage` |
| Mutants, top level | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 (the same three control survivors) | sign-off `mutants` |
| Mutants, sector level | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Gate-level bench (March BIST and the rest) | all pass | 22 of 22 at each level, final netlists | sign-off `gatesim` |
| Sector cells | | 20,895 synthesised; 31,239 placed with decap, spares, diodes, tree and repair | sign-off `placement` |
| Top cells | | 13,348 synthesised; 23,576 placed; 89,646 at all levels | sign-off `placement` |
| Sector utilization per band | at most 65% before repair | S 55.4%, X 49.5%, Y 54.0% at global placement; 68.5% of the core at sign-off | `check_targets.py`, sign-off `placement` |
| Top band utilization | at most 65% before repair | 12.6% at global placement; 16.6% after repair | `check_targets.py` |
| Sector setup and hold (worst of all modes) | 0 ns (0.10 and 0.05 aimed at) | setup +0.254 ns (slow), hold +0.070 ns (slow) | runs/signoff.rst |
| Top setup and hold (worst of all modes) | 0 ns (0.10 and 0.05 aimed at) | setup +0.146 ns (slow), hold +0.089 ns (fast) | runs/signoff.rst |
| Port-register skew | at most 0.5 ns (0.40 and 0.45 aimed at) | sector 0.403 ns; top 0.404 ns (slow; 0.577 ns in the ninth pass) | sign-off `clocks` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked for both levels | `make handoff` |
| Flat timing (both levels as one netlist) | 0 ns | setup +0.230 ns (slow), hold +0.083 ns (fast); every mode and corner met | runs/flat-timing, `make flat-timing` |
| IR drop, static | sector 0.6%, top 1.0% | sector 0.138% (1.65 mV, VDD); top 0.323% (3.87 mV, VDD) | sign-off `ir` |
| DRC | none | 0 at both levels (862 rules and the density deck) | sign-off `drc` |
| LVS | clean | clean at both levels (the top with the sector taken from its own run) | sign-off `lvs` |
| Antennas | none | none at either level (the run of c584565 left one net at the top) | sign-off `antenna` |
| Antennas across the hierarchy | no metal ratio over 220 | pass on the top: 20 markers on 4 gates, worst 209.8 (Metal2, inside a sector); 616.7 on the seventh pass's top | `make antenna-strict`, runs/antenna-strict |
| Global route overflow, router violations | 0 | 0 at both levels | runs/sector-route, runs/pampero-route |
| Scan | chains of at most 500 flops | 36 chains, 452 flops at most; all flush on the final netlists | `make sector-own-checks`, `make pampero-own-checks` |
| Four-state reset simulation | no unknown control output | pass on the top's final netlist (400 idle cycles); it failed in the ninth pass on `scan_out[28]` | `make pampero-own-checks` |
| Decap per 100 um tile, spares per 150 um tile | 8%, 2% | sector 8.79% and 2.43%; top 8.68% and 3.35% | `check_tiles.py` |
| IR maps, checklist, BIST and scan excerpts | | both levels, from the tenth pass's second clean run (both signed off) | runs/release (`scripts/release_results.py`) |
| TM2.bR | 5 um | pass | `make check-tm2` |
| Outline | about 2:1 | 4125.12 x 2209.38 um (1.87:1) | doc/specification.rst |

The top's final build, its ECO passes and its sign-off read the sector's views written from the final sector (one corner a session), whose GDS it holds.

Open items and weaknesses:

- The sector's flow is not bit-for-bit repeatable at a fixed thread count: the ninth and tenth passes' sector databases matched through the tree stage and differed after global routing (setup +0.227 against +0.181 ns at sign-off; +0.254 ns in the second run of the tenth pass). The cause was not found.
- The sector's port-register skew of 0.403 ns misses the 0.40 ns aimed at by 3 ps (sign-off's bar is 0.5 ns).
- The ECO passes' step for skew chains moves registers 0.1 ns a buffer, and the pass that takes a buffer out times the rejoined leaf without parasitics; the next pass measures it again on a new extraction, but the last pass that changes a net is not measured before sign-off. In both runs of the tenth pass the third pass changed nothing, so the figures at sign-off are those that pass measured.
- The top's TopMetal1 tracks keep the platform's 2.28 um pitch, which the sector no longer uses (a wire and its spacing take 3.28 um); the top routed clean with them, at its low density, and was left so.
- The gates inside the SRAMs that the stricter antenna check flagged on the seventh pass's top were located by their nearness to a pin, not traced to a net. On this run's top the check's 12 markers lie on 2 gates inside the sector cell, the worst at a ratio of 212.1; they were not traced to nets either.
- The seventh pass's top DRC marker file for the extra rules holds 11 minimum-area markers (M3.d, M4.d) a few microns inside sector instances, while sign-off counts no violation: the sector is a black box at the top and its own run has none. They were not investigated.
- Hand-off: the top's timing models refer every arc to the clock port and carry no on-chip variation, and their clock-tree path figures are not usable (doc/integration.rst, Hand-off views).
- Bench time: in the signed-off run the eleven sign-off bench runs took 24.0 s at the sector and 19.9 s at the top, summed from the wall times in their Verilator logs, against the 40 s that sign-off advises. The earlier figures of 42 s (sector, at a load of 18) and 31 s (top, at a load of 7) may not have been counted the same way, and the machine's load during these runs was not recorded.
- Surviving mutants: none of the six survivors of the sign-off mutant runs was killed by a new test, since none of them changes the ports under stimulus that the interface allows. They stay as survivors. The reasons, argued from the interface and the RTL:
  - `reg_bridge.sv` line 121 (`ring_done` in every state): the extra `ring_done` comes only in the two ring cycles after a completed access, while the reply frame is already being sent and `access_done` is ignored. A new access is at least 88 ring cycles away.
  - `reg_bridge.sv` line 172 (`access_valid` without `regs_busy`): the core side is idle while the register file is busy only after a ring reset alone, for at most three cycles. The next request needs a whole frame, over 45 ring cycles.
  - `ring_write.sv` line 26 (`beat_written` without reset, at both levels): `bc_wr_en` comes from a register that the same reset clears and releases in the same cycle, so both designs agree from the first clock edge in reset.
  - `ring_read.sv` line 59 (`next_word` rests at 1): it matters only for a read enable with no `read_first` in the same or the two earlier cycles, which the crossing counter never sends.
  - `ring_read.sv` line 79 (`last_full` without `read_en`): after a frame cut short by a `clu_first` that reads nothing, the next reading frame captures its first word one cycle after the complete frame's last window is registered, and aborted frames get no cut lanes.
  These are arguments, not proofs in the repository. In a second check (run, not kept), a copy of the testbench drove the original design and a copy with all five mutants behind a switch from the same pins, and compared `res_data`, `res_valid`, `ring_do` and each sector's `win_data` and `cfg_rdata` in every cycle. It ran every bench run, a run of 30,000 cycles with many aborted frames and a sweep of 195 core resets and 195 ring resets across ring cycles 41 to 55 of a frame, each from an all-zero and an all-one start. No port differed for any mutant. The condition of the `access_valid` mutant and that of the `next_word` mutant never occurred. The extra `ring_done` came 12 to 744 times a run, never while the ring receiver waits for it. The `last_full` condition occurred up to 19,120 times a run, and in its tightest case, 6 cycles after a frame's `read_first`, the windows stayed equal.
- Uncovered lines: eight branch arms stay uncovered in the sign-off coverage runs (`coverage/uncovered.txt` of each level). Six cannot be reached from the ports: the default arms of three state machines (unused state codes), the `access_addr` arm above 47 in `sector_regs.sv` (the top enables a sector's registers only for offsets 0 to 47 and its status), the `!ack_ring` else arm in `reg_bridge.sv` (the acknowledge has fallen long before the next frame is loaded) and the `lookup_idle` else arm in `top_regs.sv` (table accesses are refused while `run` is 1, and the lookup drains within 13 cycles of `run` falling, over 1,000 cycles before the next access can arrive). Two can: the saturation of `FRAME_ABORT` (at least 32,768 cycles) and a restart in the cycle that a March ends. `make reset-sweep` reaches both, but it is not one of the sign-off bench runs, which already stand near the 40 s that sign-off advises.
- The reset sweep (`make reset-sweep`, in CI) asserts each reset alone and both together at every core cycle of one register-ring transfer, sends a ring frame while `ring_rst_n` is low (it must have no effect), and starts twice from a random state with both clocks running before the resets. The bench's model counts `RANGE_MISS` when a cluster arrives, as the interface specifies, and the sweep reads it after aborted frames too. Two weaknesses remain: neighbouring seeds give almost the same random start (seeds 11 and 12 both ran 98 or 99 free cycles), and the sweep skips its `RANGE_MISS` read, without saying so, when a frame falls in the uncertain band near the range limits.

## Release 1.0

Release 1.0 is the layout of the clean run of `make signoff` of commit 17595e1 above (15:30 to 18:02 UTC), whose build folder `signoff run --release` then read in this repository, with the lock compared: `signoff/sector.toml` ended **SIGNOFF PASS** (30 checks, lock and record among them) and `signoff/pampero.toml` **SIGNOFF PASS** (31 checks). Both note that the kit's extra rules were not run, since a release of over 10,000 cells leaves them out. The tag `v1.0` is on the commit that records this; it differs from 17595e1 only in documents and run records (README, doc/, runs/). The deliverables are those of `make signoff` and `make handoff` from that commit: the filled GDS, netlists, constraints and timing views of both levels (doc/integration.rst), with the IR, checklist, BIST and scan results in runs/release.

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

It runs the model's unit tests, the selftests of the own checks (the stricter antenna check's among them), the flat timing, hand-off and Activ fill scripts, the four-state reset simulation, the reset sweep (`make reset-sweep`), `signoff run --only lock,design,bench,coverage,mutants` on both levels, the sector flow through global placement with its checks, the top's synthesis against the placed sector's views, `signoff run --early` on both levels and the floorplan and scan target check. It prints `N passed, N failed` and exits non-zero on any failed step. `.ci/run` installs the Debian packages it needs and calls it. After the tools check the steps run in four groups side by side on about 14 threads: the two function runs, the sector flow through global placement with the top's synthesis and the early and target checks, and the selftests. A run of `.ci/run` in a clean clone of commit c584565 with an empty HOME took 16 minutes (17 passed, 0 failed) at the lowest scheduling priority beside one layout run; one of commit f75cdbe beside two layout runs took 45 minutes. The two function runs set that time, mostly through their mutants.

The whole build and sign-off is `make signoff`. It runs the sector flow to GDS with its antenna and spare round and its last-violation passes, each ending with a decap top-up, and stops ahead of the GDS if a tile is short of decap (`make sector-final`). The sector's sign-off (`signoff run --record`) and own checks (`make sector-own-checks`) then run in the background while the top is synthesised, placed and routed against the sector's views (`make sector-abstract`). The top's last-violation passes, whose first balances the top's registers against the sector's mean register latency from that sign-off and each of which shortens the tree's skew chains ahead of late registers, and its Activ fill follow (`make pampero-final`). The top's sign-off runs on twelve threads beside the stricter antenna check of its GDS, and then come its own checks (`make pampero-own-checks`), the flat timing (`make flat-timing`) and the hand-off views (`make handoff`). Every step runs even when an earlier one fails, and the target fails if any did. In the tenth pass's second clean run (commit 17595e1) the sector flow took 52 minutes on twelve threads and the top's flow 60 minutes on eight; the sector's sign-off took 18 minutes beside the top's flow, and the whole `make signoff` 2 h 31 min. Other targets: `make sector-place`, `make pampero-place`, `make reset-sim`, `make reset-sweep`, `make scan-flush NETLIST=...`, `make cases` (regenerates tests/cases from the model), `make sector-eco-timing` and `make pampero-eco` (the fourth pass's full re-route rounds, kept out of the flow), `make activ-fill-selftest` and `make handoff-selftest`.
