# Pampero-PID

Pampero-PID is the preshower photon/pi0 discriminator block of a forward calorimeter Level-1 trigger chip, in IHP SG13G2 at 120 MHz. For each crystal cluster it cuts a window of preshower strips in both planes from a ring buffer of the last 170 crossings, counts the peaks in each profile, bins the separation and the energy asymmetry of the two highest peaks, and reads a 16-bit discriminant from a table. It takes one crossing every three cycles with no backpressure. The top level `pampero` holds four copies of the hardened partition `sector` (four two-port 512x32 SRAMs each) and two 512x16 discriminant tables.

![Top level, routed](runs/pampero-route/layout.png)

The picture is the flow's routing view of the top level from the tenth pass's second clean run of `make signoff` (commit 17595e1, runs/pampero-route): four sectors, drawn as their abstracts, over the top band with the two tables.

## State

**Release 1.0.1: signed off at both levels, from two clean runs that gave the same layout** (Release 1.0.1 below).

Two runs of `make signoff` of commit cb4a6a3, each from a clean clone with an empty build folder (sector flow on 12 threads, top flow on 8), ran side by side from 23:33 UTC to about 03:15 UTC and passed both sign-offs, every own check and the flat timing. Their databases, netlists and timing views are byte-for-byte equal at both levels, and sign-off gave them the same figures, but for the bench's run time. Their GDS files differ only in the time stamps in the GDS headers (KLayout's `strmcmp` finds no difference). `signoff run --release` on the second run, against the first run's record and with the lock compared, ended SIGNOFF PASS at the sector (30 checks, record among them) and at the top (31 checks, record among them).

- **Sector: SIGNOFF PASS** (28 checks in each clean run; lock, frozen, rebuilt, levels, faults and record do not apply in a clone). Setup +0.209 ns, hold +0.079 ns (both slow), port-register skew 0.336 ns, clock-pin slew 54 ps, mean register latency 2.286 ns at slow, DRC 0, LVS clean, IR 0.233% (2.80 mV). Its own checks pass.
- **Top: SIGNOFF PASS** (29 checks in each clean run). Setup +0.585 ns (slow), hold +0.053 ns (fast), port-register skew 0.373 ns, clock-pin slew 69 ps, mean register latency 4.854 ns at slow, DRC 0, LVS clean, no antenna violation, IR 0.350% (4.20 mV), `levels`, gate-level bench 22 of 22, mutants 30 of 30 (control 17 of 20). Its own checks pass, the stricter antenna check of its GDS among them (no marker).
- The flat timing of both levels as one netlist meets every mode and corner: setup +0.428 ns at slow, hold +0.053 ns at fast. The hand-off views of both levels were written and checked for both runs with the hand-off script of commit 86403d2: in cb4a6a3 the top's model step failed on a variable clash (its clock-tree measurement reused the name of the model's path), so `make signoff` ended with make's error in the hand-off step alone in both runs.

The top's worst setup path is now a merge-to-peak register path (`u_merge_centre.merged[294]` into `u_peak_lane1_y.peak_second[7]`, +0.585 ns). The cluster pins end in registers, and the worst cluster-input path (`clu_bcr` into the crossing counter) has +0.850 ns. Release 1.0 had +0.146 ns on `clu_bx` into the read address, and a clean rebuild of it +0.014 ns.

This pass fixed four faults of release 1.0 (runs/signoff.rst, Eleventh pass):

- Repeatability. The flow's ECO procedures sorted violating pins and nets by object handle, whose text holds a heap address, so the buffers added after global routing went in, and took their names, in an order that moved from run to run. They sort by name now. With that alone the two clean runs above gave the same layout.
- Excepted endpoints. The exceptions from `sector_id*` (sector) and from the reset ports (top) also ended at antenna diodes on those nets, whose number moves between builds, so a rebuild failed `record`. They end at register pins now (138 sector endpoints, 2,028 top endpoints, over three modes with setup and hold).
- Cluster input margin. `clu_bx` is registered at its pin with the crossing counter's state, and the read address is formed one cycle later. The latency is 14 cycles, the limit (doc/specification.rst, Pipeline and latency; doc/design_review.rst, rows L1 to L5).
- Hand-off views. The Liberty models give VDD and VSS as `pg_pin` groups and the measured clock arrival at the registers as the clock tree paths of each corner, and the hand-off check fails on either fault.

**RTL freeze** was declared at commit 4527943. Commit d2010ee changed the top's RTL after it, to register the table read word beside each table, and commit 46f2aba to register `clu_bx` at its pin. Commit 0da15f8 changed only simulation code in the SRAM wrappers; the synthesised sector has the same cells.

The table gives the two clean runs of commit cb4a6a3 (equal figures), with sign-off's figures from extracted parasitics, unless a row says otherwise.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Cycles per crossing | at most 3 | 3.0 | bench `test=workload` |
| Latency, cluster to result | at most 14 cycles | 14 | bench `test=workload` |
| Bench runs on RTL | all pass | all runs at each level (sector and top configurations) | sign-off `bench` |
| Coverage of the RTL | 90% of lines and branches | top run 99.2% and 97.9%; sector run 99.1% and 98.8% | sign-off `coverage` |
| Mutants, top level | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 (the same three control survivors) | sign-off `mutants` |
| Mutants, sector level | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Gate-level bench (March BIST and the rest) | all pass | 22 of 22 at each level, final netlists | sign-off `gatesim` |
| Sector cells | | 20,895 synthesised; 31,283 placed with decap, spares, diodes, tree and repair | sign-off `placement` |
| Top cells | | 13,551 synthesised; 23,869 placed | sign-off `placement` |
| Sector setup and hold (worst of all modes) | 0 ns (0.10 and 0.05 aimed at) | setup +0.209 ns (slow), hold +0.079 ns (slow) | runs/signoff.rst |
| Top setup and hold (worst of all modes) | 0 ns (0.10 and 0.05 aimed at) | setup +0.585 ns (slow), hold +0.053 ns (fast) | runs/signoff.rst |
| Port-register skew | at most 0.5 ns (0.40 and 0.45 aimed at) | sector 0.336 ns; top 0.373 ns (slow) | sign-off `clocks` |
| Repeatability | two clean runs, one layout | equal databases, views and figures at both levels | runs/signoff.rst, Eleventh pass |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked for both levels (with commit 86403d2, see above); supplies as `pg_pin` groups, clock tree paths measured (top `clk` 3.99 to 5.14 ns at slow) | `make handoff` |
| Flat timing (both levels as one netlist) | 0 ns | setup +0.428 ns (slow), hold +0.053 ns (fast); every mode and corner met | runs/flat-timing, `make flat-timing` |
| IR drop, static | sector 0.6%, top 1.0% | sector 0.233% (2.80 mV, VDD); top 0.350% (4.20 mV) | sign-off `ir` |
| DRC | none | 0 at both levels (the main and extra rules and the density deck) | sign-off `drc` |
| LVS | clean | clean at both levels (the top with the sector taken from its own run) | sign-off `lvs` |
| Antennas | none | none at either level | sign-off `antenna` |
| Antennas across the hierarchy | no metal ratio over 220 | pass on the top: no marker | `make antenna-strict`, runs/antenna-strict |
| Global route overflow, router violations | 0 | 0 at both levels | sign-off `routing` |
| Scan | chains of at most 500 flops | 36 chains, 452 flops at most; all flush on the final netlists | `make sector-own-checks`, `make pampero-own-checks` |
| Four-state reset simulation | no unknown control output | pass on the top's final netlist (400 idle cycles) | `make pampero-own-checks` |
| Decap per 100 um tile, spares per 150 um tile | 8%, 2% | sector 8.58% and 2.48%; top 8.83% and 2.96% | `check_tiles.py` |
| TM2.bR | 5 um | pass | `make check-tm2` |
| Outline | about 2:1 | 4125.12 x 2209.38 um (1.87:1) | doc/specification.rst |

The top's build, its ECO passes and its sign-off read the sector's views written from the final sector (one corner a session), whose GDS it holds.

Open items and weaknesses:

- The metal-only ECO of the top that counts `RANGE_MISS` and `FRAME_ABORT` only for clusters sent while `CTRL.run` is 1 is not built. Its RTL, bench and interface changes stand as patches in eco/, with make targets in flow/eco1.mk (not included by the Makefile yet): the patched copy passes the function runs, the patched bench fails on the frozen RTL, and each dropped run term is caught. The layout stage on the released top, its sign-off configuration and its records are still to be written.
- The top's hold margin of +0.053 ns at fast is 3 ps over the 0.05 ns aimed at.
- The kit's extra DRC rules are left out by `signoff run --release` at over 10,000 cells. In the clean runs' own sign-off they ran at the top and left 11 minimum-area markers inside sector instances, which sign-off does not count. Each was traced to a via pad or wire of the sector's own wiring within 10 um of its south edge, cut where sign-off takes the sector out as a black box, whose merged shape meets the rule (runs/drc-markers, doc/design_review.rst row F18).
- The global-route databases of two runs still differ in a few bytes that neither the DEF, the netlist, the route guides nor the pin access points show, with address-space randomisation on or off; the detailed routes from them are byte-equal. The cause was not found.
- The top's TopMetal1 tracks keep the platform's 2.28 um pitch, which the sector no longer uses (a wire and its spacing take 3.28 um); the top routed clean with them, at its low density, and was left so.
- The top's timing models refer every arc to the clock port and carry no on-chip variation (doc/integration.rst, Hand-off views). Their clock tree paths cover the top's own registers; the sectors' registers are reached through the sector models' own paths.
- The timer gives no clock reconvergence credit between an input delay's reference pin and the capture register, so the input paths are charged the derates on the shared clock root (0.28 ns on the path from `clu_bcr`; doc/specification.rst, Clocks, resets and modes).
- Bench time: sign-off's `rtl_simulation_s` was 24.4 s at the sector and 38.3 s at the top in the first clean run of cb4a6a3, with both clean runs on the machine (load near 30), against the 40 s that sign-off advises; release 1.0's run gave 24.0 and 19.9 s summed from the Verilator logs. The top's figure is close to the advice and was not measured on an idle machine.
- Surviving mutants: none of the six survivors of the sign-off mutant runs was killed by a new test, since none of them changes the ports under stimulus that the interface allows. They stay as survivors. The reasons, argued from the interface and the RTL:
  - `reg_bridge.sv` line 121 (`ring_done` in every state): the extra `ring_done` comes only in the two ring cycles after a completed access, while the reply frame is already being sent and `access_done` is ignored. A new access is at least 88 ring cycles away.
  - `reg_bridge.sv` line 172 (`access_valid` without `regs_busy`): the core side is idle while the register file is busy only after a ring reset alone, for at most three cycles. The next request needs a whole frame, over 45 ring cycles.
  - `ring_write.sv` line 26 (`beat_written` without reset, at both levels): `bc_wr_en` comes from a register that the same reset clears and releases in the same cycle, so both designs agree from the first clock edge in reset.
  - `ring_read.sv` line 59 (`next_word` rests at 1): it matters only for a read enable with no `read_first` in the same or the two earlier cycles, which the crossing counter never sends.
  - `ring_read.sv` line 79 (`last_full` without `read_en`): after a frame cut short by a `clu_first` that reads nothing, the next reading frame captures its first word one cycle after the complete frame's last window is registered, and aborted frames get no cut lanes.
  These are arguments, not proofs in the repository. In a second check (run, not kept), a copy of the testbench drove the original design and a copy with all five mutants behind a switch from the same pins, and compared `res_data`, `res_valid`, `ring_do` and each sector's `win_data` and `cfg_rdata` in every cycle. It ran every bench run, a run of 30,000 cycles with many aborted frames and a sweep of 195 core resets and 195 ring resets across ring cycles 41 to 55 of a frame, each from an all-zero and an all-one start. No port differed for any mutant. The condition of the `access_valid` mutant and that of the `next_word` mutant never occurred. The extra `ring_done` came 12 to 744 times a run, never while the ring receiver waits for it. The `last_full` condition occurred up to 19,120 times a run, and in its tightest case, 6 cycles after a frame's `read_first`, the windows stayed equal.
- Uncovered lines: eight branch arms stay uncovered in the sign-off coverage runs (`coverage/uncovered.txt` of each level). Six cannot be reached from the ports: the default arms of three state machines (unused state codes), the `access_addr` arm above 47 in `sector_regs.sv` (the top enables a sector's registers only for offsets 0 to 47 and its status), the `!ack_ring` else arm in `reg_bridge.sv` (the acknowledge has fallen long before the next frame is loaded) and the `lookup_idle` else arm in `top_regs.sv` (table accesses are refused while `run` is 1, and the lookup drains within 13 cycles of `run` falling, over 1,000 cycles before the next access can arrive). Two can: the saturation of `FRAME_ABORT` (at least 32,768 cycles) and a restart in the cycle that a March ends. `make reset-sweep` reaches both, but it is not one of the sign-off bench runs, which already stand near the 40 s that sign-off advises.
- The reset sweep (`make reset-sweep`, in CI) asserts each reset alone and both together at every core cycle of one register-ring transfer, sends a ring frame while `ring_rst_n` is low (it must have no effect), and starts twice from a random state with both clocks running before the resets. The bench's model counts `RANGE_MISS` when a cluster arrives, as the interface specifies, and the sweep reads it after aborted frames too. Two weaknesses remain: neighbouring seeds give almost the same random start (seeds 11 and 12 both ran 98 or 99 free cycles), and the sweep skips its `RANGE_MISS` read, without saying so, when a frame falls in the uncertain band near the range limits.

## Release 1.0.1

Release 1.0.1 is the layout of commit cb4a6a3, built by the two clean runs of `make signoff` above, and its records are in the commits that follow it. `signoff run --release` read the second run's build folder in this repository, against runs/signoff.csv as the first run recorded it (commits b1a46ab and 7ef1a13), with the lock compared: `signoff/sector.toml` ended **SIGNOFF PASS** (30 checks, lock and record among them) and `signoff/pampero.toml` **SIGNOFF PASS** (31 checks, lock and record among them). Both note that the kit's extra rules were not run, since a release of over 10,000 cells leaves them out. The commits after cb4a6a3 change documents, run records, the marker analysis script, the eco/ patches and, in commit 86403d2, the hand-off script's clock-tree step, which `make signoff` runs only after both sign-offs. The deliverables are the filled GDS, netlists and constraints of both levels from `make signoff` of cb4a6a3 and the timing views and abstracts from `make handoff` of 86403d2 on the same build folders (doc/integration.rst).

## Release 1.0

Release 1.0 is commit 1dcf3d1, whose records name the layout of commit 17595e1. A clean rebuild of it did not give its recorded figures (top setup +0.014 ns against +0.146 ns, and a different count of excepted endpoints), because the flow was not repeatable and the exceptions reached antenna diodes. Release 1.0.1 replaces it.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (package, SRAM, clock-gate and synchroniser wrappers), `sector/`, `top/` |
| `tb/` | self-checking top-level testbench (`pampero_tb`, eleven runs) |
| `model/` | bit-exact reference model, its unit tests and the generator of the vector cases |
| `tests/cases/` | generated vector cases and the inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts of both levels, and make fragments |
| `scripts/` | own checks (reset and scan simulations, target, tile and TM2.bR checks), the flat timing, the comparison of estimated with extracted parasitics, the analysis of DRC markers inside the sectors and the CI script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `eco/` | patches of the first metal-only ECO (RTL, bench and model, interface), applied to copies by `flow/eco1.mk` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Verilator 5, Icarus Verilog, KLayout with its Python module, GNU make and Python 3 (standard library only).

## Test command

    make test

It runs the model's unit tests, the selftests of the own checks (the stricter antenna check's among them), the flat timing, hand-off and Activ fill scripts, the four-state reset simulation, the reset sweep (`make reset-sweep`), `signoff run --only lock,design,bench,coverage,mutants` on both levels, the sector flow through global placement with its checks, the top's synthesis against the placed sector's views, `signoff run --early` on both levels and the floorplan and scan target check. It prints `N passed, N failed` and exits non-zero on any failed step. `.ci/run` installs the Debian packages it needs and calls it. After the tools check the steps run in four groups side by side on about 14 threads: the two function runs, the sector flow through global placement with the top's synthesis and the early and target checks, and the selftests. A run of `.ci/run` in a clean clone of commit c584565 with an empty HOME took 16 minutes (17 passed, 0 failed) at the lowest scheduling priority beside one layout run; one of commit f75cdbe beside two layout runs took 45 minutes. The two function runs set that time, mostly through their mutants.

The whole build and sign-off is `make signoff`. It runs the sector flow to GDS with its antenna and spare round and its last-violation passes, each ending with a decap top-up, and stops ahead of the GDS if a tile is short of decap (`make sector-final`). The sector's sign-off (`signoff run --record`) and own checks (`make sector-own-checks`) then run in the background while the top is synthesised, placed and routed against the sector's views (`make sector-abstract`). The top's last-violation passes, whose first balances the top's registers against the sector's mean register latency from that sign-off and each of which shortens the tree's skew chains ahead of late registers, and its Activ fill follow (`make pampero-final`). The top's sign-off runs on twelve threads beside the stricter antenna check of its GDS, and then come its own checks (`make pampero-own-checks`), the flat timing (`make flat-timing`) and the hand-off views (`make handoff`). Every step runs even when an earlier one fails, and the target fails if any did. In the tenth pass's second clean run (commit 17595e1) the sector flow took 52 minutes on twelve threads and the top's flow 60 minutes on eight; the sector's sign-off took 18 minutes beside the top's flow, and the whole `make signoff` 2 h 31 min. Other targets: `make sector-place`, `make pampero-place`, `make reset-sim`, `make reset-sweep`, `make scan-flush NETLIST=...`, `make cases` (regenerates tests/cases from the model), `make sector-eco-timing` and `make pampero-eco` (the fourth pass's full re-route rounds, kept out of the flow), `make activ-fill-selftest` and `make handoff-selftest`.
