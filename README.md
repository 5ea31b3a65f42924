# Pampero-PID

Pampero-PID is the preshower photon/pi0 discriminator block of a forward calorimeter Level-1 trigger chip, in IHP SG13G2 at 120 MHz. For each crystal cluster it cuts a window of preshower strips in both planes from a ring buffer of the last 170 crossings, counts the peaks in each profile, bins the separation and the energy asymmetry of the two highest peaks, and reads a 16-bit discriminant from a table. It takes one crossing every three cycles with no backpressure. The top level `pampero` holds four copies of the hardened partition `sector` (four two-port 512x32 SRAMs each) and two 512x16 discriminant tables.

![Top level, routed](runs/pampero-route/layout.png)

The picture is the flow's routing view of the top level from the clean run of `make signoff` of commit f2e26a8 (release 1.0.3, runs/pampero-route): four sectors, drawn as their abstracts, over the top band with the two tables.

## State

**Release 1.0.3 is signed off at both levels.** One clean run of `make signoff` of commit f2e26a8, from a clean clone with an empty build folder (sector flow on 12 threads, top flow on 8), passed whole on 29 December 2026 from 04:33 to 07:20 UTC: SIGNOFF PASS at the sector and at the top, every own check of both levels (the stricter antenna check of the top's GDS among them, with no marker), the flat timing and the hand-off views of both levels (runs/signoff.rst, Fourteenth pass). `signoff run --release` then passed both levels on that run's build folder, with the lock and the record compared (section Release 1.0.3). The figures below come from that run.

Release 1.0.3 is the RTL of release 1.0.2 with the top laid out once more. After its last ECO pass the top's flow measures all 1136 sector and table input pins and puts a diode under a wire of every net that holds over 10 um2 of metal with no discharge path on the metals up to the pin, where the router joins it (`make pampero-pin-diodes`, doc/design_review.rst row F27); in this layout 20 pins have one.

- **Sector: SIGNOFF PASS** (28 checks; lock, frozen, rebuilt, levels, faults and record do not apply in a clone). Setup +0.231 ns, hold +0.073 ns (both slow), port-register skew 0.389 ns, clock-pin slew 70 ps, mean register latency 2.304 ns at slow, DRC 0, LVS clean, IR 0.137% (1.65 mV), gate-level bench 24 of 24, mutants 28 of 30 (control 19 of 20). Its own checks pass.
- **Top: SIGNOFF PASS** (29 checks; lock, frozen, rebuilt, faults and record do not apply in a clone). Setup +0.614 ns (slow), hold +0.090 ns (fast), port-register skew 0.391 ns, clock-pin slew 88 ps, mean register latency 4.946 ns at slow, DRC 0, LVS clean, no antenna violation, IR 0.686% (8.23 mV), `levels`, gate-level bench 24 of 24, mutants 30 of 30 (control 17 of 20), crossings 10 of 10 items. Its own checks pass, the stricter antenna check with no marker.
- The flat timing of both levels as one netlist meets every mode and corner: setup +0.516 ns at slow (inside the sectors' register file), hold +0.080 ns at fast (runs/flat-timing). The hand-off views of both levels were written and checked (`HANDOFF VIEWS PASS` at both).

The RTL faults that release 1.0.2 mended, each with its test (doc/design_review.rst, rows F24 to F26):

- Strip calibration. A strip register write that changed gain and threshold together could calibrate a beat with the old gain and the new threshold, because `strip_cal` took the gain at one edge and the threshold from the live register two edges later (202 against a threshold of 254 stored 0). Each lane now takes the threshold at the gain's edge and carries it beside the product. Bench run `test=cal_write` writes 0x0080 and 0xFEFF over each other at every fifth of a crossing in both orders. It fails on release 1.0.1's `strip_cal` and passes on the mended one.
- Core reset into the register bridge. The ring side sampled the core reset's asynchronous assertion as data into its state and its request in one cycle, so a split capture could leave the request at 1 after a refusal. The refused write was then performed when the core left reset, and the next access hung the ring.
- Ring reset into the register bridge. A ring reset alone cleared `access_valid` asynchronously while the register file sampled it, so an access could be taken in part.

In the mended bridge each side takes the other side's reset as a level through `sync2` of its own clock, only the core reset clears the core side, a synchronised ring reset ends the core side's handshake at a `clk` edge, and the request is 1 only while the ring side waits for the acknowledge. Sign-off's crossing entry for the bridge's resets now names the two synchronisers' first stages in `to`. With that entry, sign-off's `crossings` fails on a floorplan database of the 1.0.1 top (8 of 12 items: unlisted crossings from the other domain's reset into the old reset synchronisers' second stages, in `func` and `bist`) and passes on the mended top. Bench run `test=bridge_reset` asserts each reset alone at every `clk` cycle of a ring access's handshake (98 positions, for a register write, a table write and a read) and checks that the access is performed whole or refused, that nothing of it lands after the reset and that the next access is answered. RTL simulation cannot show the split captures, so this run passes on the 1.0.1 bridge too. It fails on two bridges broken by hand (the request kept at 1 after a refusal, the held write data cleared by the ring reset).

Where sign-off's extraction leaves a pin of a tie net on a resistor node of its own, the ECO passes give that pin a tie cell of its own (runs/signoff.rst, Twelfth pass).

**RTL freeze** was declared at commit 4527943. Commits d2010ee (table read word registered beside each table), 46f2aba (`clu_bx` registered at its pin) and 160cd4a (the three faults above) changed the RTL after it. Commit 0da15f8 changed only simulation code in the SRAM wrappers.

The table gives the clean run of `make signoff` of commit f2e26a8, with sign-off's figures from extracted parasitics, unless a row says otherwise.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Cycles per crossing | at most 3 | 3.0 | bench `test=workload` |
| Latency, cluster to result | at most 14 cycles | 14 | bench `test=workload` |
| Bench runs on RTL | all pass | all runs at each level (sector and top configurations) | sign-off `bench` |
| Coverage of the RTL | 90% of lines and branches | top run 99.2% and 97.9%; sector run 99.1% and 98.8% | sign-off `coverage` |
| Mutants, top level | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 (the same three control survivors) | sign-off `mutants` |
| Mutants, sector level | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Gate-level bench (March BIST and the rest) | all pass | 24 of 24 at each level (twelve runs on the synthesised and final netlists) | sign-off `gatesim` |
| Sector cells | | 21,342 synthesised; 31,999 placed with decap, spares, diodes, tree and repair | sign-off `placement` |
| Top cells | | 13,418 synthesised; 23,713 placed (20 of them diodes at sector and table input pins) | sign-off `placement` |
| Sector setup and hold (worst of all modes) | 0 ns (0.10 and 0.05 aimed at) | setup +0.231 ns (slow), hold +0.073 ns (slow) | runs/signoff.rst |
| Top setup and hold (worst of all modes) | 0 ns (0.10 and 0.05 aimed at) | setup +0.614 ns (slow), hold +0.090 ns (fast) | runs/signoff.rst |
| Port-register skew | at most 0.5 ns (0.40 and 0.45 aimed at) | sector 0.389 ns; top 0.391 ns (slow) | sign-off `clocks` |
| Repeatability | two clean runs, one layout | the clean runs of 5e55a0b and f2e26a8 gave byte-equal final databases, DEF and netlists at both levels, and the same sign-off figures | runs/signoff.rst, Fourteenth pass |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked for both levels; supplies as `pg_pin` groups, clock tree paths measured | `make handoff` |
| Flat timing (both levels as one netlist) | 0 ns | setup +0.516 ns (slow), hold +0.080 ns (fast); every mode and corner met | runs/flat-timing, `make flat-timing` |
| IR drop, static | sector 0.6%, top 1.0% | sector 0.137% (1.65 mV, VDD); top 0.686% (8.23 mV, VDD, at a clock buffer of the top band) | sign-off `ir` |
| DRC | none | 0 at both levels (the main and extra rules and the density deck) | sign-off `drc` |
| LVS | clean | clean at both levels (the top with the sector taken from its own run) | sign-off `lvs` |
| Antennas | none | none at either level | sign-off `antenna` |
| Antennas across the hierarchy | no metal ratio over 220 | pass on the top: no marker | `make antenna-strict`, runs/antenna-strict |
| Global route overflow, router violations | 0 | 0 at both levels | sign-off `routing` |
| Scan | chains of at most 500 flops | 36 chains, 488 flops at most; all flush on the final netlists | `make sector-own-checks`, `make pampero-own-checks` |
| Four-state reset simulation | no unknown control output | pass on the top's final netlist (400 idle cycles) | `make pampero-own-checks` |
| Decap per 100 um tile, spares per 150 um tile | 8%, 2% | sector 8.84% and 2.28%; top 8.80% and 2.85% | `check_tiles.py` |
| TM2.bR | 5 um | pass | `make check-tm2` |
| Outline | about 2:1 | 4125.12 x 2209.38 um (1.87:1) | doc/specification.rst |

The top's build, its ECO passes and its sign-off read the sector's views written from the final sector (one corner a session), whose GDS it holds.

Open items and weaknesses:

- The diodes at the input pins go in only where a net holds over 10 um2 of metal with no discharge path on the metals up to the pin (20 of 1136 pins in this layout). The limit leaves a ratio of about 55 at a sector input and 73 at a table input from the top's metal, against the kit's 200; the table's input gate area behind it (about 0.14 um2) is inferred from one marker of the stricter check, not read from the table's view, which gives none.
- The metal-only ECO of release 1.0.1 that would count `RANGE_MISS` and `FRAME_ABORT` only for clusters sent while `CTRL.run` is 1 was not built and is not in releases 1.0.2 and 1.0.3. Its RTL, bench and interface patches stay in eco/ with make targets in flow/eco1.mk, outside the Makefile and CI, and run at commit 7849dc2 (the patched copy passes the function runs there, and the patched bench fails on that RTL). The interface (Results) states that those counts run whatever the value of `CTRL.run`, as the RTL counts them.
- The kit's extra DRC rules are left out by `signoff run --release` at over 10,000 cells. In the top's sign-off of release 1.0.3 (as in release 1.0.2's) they left 17 minimum-area markers inside sector instances (11 in release 1.0.1's runs), which sign-off does not count. Each was traced to a via pad or wire of the sector's own wiring within 10 um of its south edge, cut where sign-off takes the sector out as a black box, whose merged shape meets the rule (runs/drc-markers, doc/design_review.rst row F18).
- Two clean runs of one layout give global-route databases that differ in a few bytes that neither the DEF, the netlist, the route guides nor the pin access points show, with address-space randomisation on or off (release 1.0.1's two runs, and the runs of 5e55a0b and f2e26a8 at both levels); the final databases of those runs are byte-equal. The cause was not found.
- The top's TopMetal1 tracks keep the platform's 2.28 um pitch, which the sector no longer uses (a wire and its spacing take 3.28 um); the top routed clean with them, at its low density, and was left so.
- The top's timing models refer every arc to the clock port and carry no on-chip variation (doc/integration.rst, Hand-off views). Their clock tree paths cover the top's own registers; the sectors' registers are reached through the sector models' own paths.
- The timer gives no clock reconvergence credit between an input delay's reference pin and the capture register, so the input paths are charged the derates on the shared clock root (0.28 ns on the path from `clu_bcr`; doc/specification.rst, Clocks, resets and modes).
- Bench time: sign-off's `rtl_simulation_s` was 42.7 s at the top in the clean run of f2e26a8 (beside the stricter antenna check) and 25.1 s at the sector, against the 40 s that sign-off advises (a note, not a failure). The two runs added in release 1.0.2 took about 18 s, mostly `test=bridge_reset`, and the two `both_resets` runs became one to stay within sign-off's 12 runs.
- Design review row L4 stays open: the interface counts an out-of-range frame's valid clusters in `RANGE_MISS` and an aborted frame's in `FRAME_ABORT`, but does not say in so many words that an aborted out-of-range frame counts in both, as the RTL does; the reset sweep reads `RANGE_MISS` after aborted frames.
- The sector's own bench list (designs/sector.json) holds `test=cal_write` since release 1.0.2; the sector's sign-off of release 1.0.3 ran all 12 runs.
- The top's static IR drop rose from 0.350% (release 1.0.1) to 0.686% of VDD, at a clock buffer of the top band (`clkbuf_5_14_0_clk_regs`), within the 1.0% limit. The cause was not studied.
- Surviving mutants: none of the six survivors of the sign-off mutant runs (the same six in the release 1.0.2 run, the two bridge survivors now at lines 121 and 178) was killed by a new test, since none of them changes the ports under stimulus that the interface allows. They stay as survivors. The reasons, argued from the interface and the RTL:
  - `reg_bridge.sv` line 121 (the `RING_WAIT` arm's `ring_done` taken in every state): the extra `ring_done` comes only while the acknowledge is still high outside `RING_WAIT`, in the few ring cycles after a completed access, while the reply frame is already being sent and `access_done` is ignored. A new access is at least 88 ring cycles away.
  - `reg_bridge.sv` line 178 (`access_valid` without `regs_busy`): the core side is idle while the register file is busy only after a ring reset alone, which ends the core side's handshake at once, until the register file ends the access it holds (a table access waits at most about 14 cycles for the lookup to drain). The next request needs a whole frame, over 45 ring cycles.
  - `ring_write.sv` line 26 (`beat_written` without reset, at both levels): `bc_wr_en` comes from a register that the same reset clears and releases in the same cycle, so both designs agree from the first clock edge in reset.
  - `ring_read.sv` line 59 (`next_word` rests at 1): it matters only for a read enable with no `read_first` in the same or the two earlier cycles, which the crossing counter never sends.
  - `ring_read.sv` line 79 (`last_full` without `read_en`): after a frame cut short by a `clu_first` that reads nothing, the next reading frame captures its first word one cycle after the complete frame's last window is registered, and aborted frames get no cut lanes.
  These are arguments, not proofs in the repository. In a second check (run, not kept), a copy of the testbench drove the original design and a copy with all five mutants behind a switch from the same pins, and compared `res_data`, `res_valid`, `ring_do` and each sector's `win_data` and `cfg_rdata` in every cycle. It ran every bench run, a run of 30,000 cycles with many aborted frames and a sweep of 195 core resets and 195 ring resets across ring cycles 41 to 55 of a frame, each from an all-zero and an all-one start. No port differed for any mutant. The condition of the `access_valid` mutant and that of the `next_word` mutant never occurred. The extra `ring_done` came 12 to 744 times a run, never while the ring receiver waits for it. The `last_full` condition occurred up to 19,120 times a run, and in its tightest case, 6 cycles after a frame's `read_first`, the windows stayed equal. That comparison ran on the RTL of release 1.0.1, before the bridge was mended, and was not repeated on release 1.0.2.
- Uncovered lines: eight branch arms stay uncovered in the sign-off coverage runs (`coverage/uncovered.txt` of each level). Six cannot be reached from the ports: the default arms of three state machines (unused state codes), the `access_addr` arm above 47 in `sector_regs.sv` (the top enables a sector's registers only for offsets 0 to 47 and its status), the `!ack_ring` else arm in `reg_bridge.sv` (the request is 0 in every ring-side state but `RING_WAIT`, so the core side drops the acknowledge within a few `clk` cycles of an access's end, or of seeing a ring reset, and it has fallen long before the next frame is loaded) and the `lookup_idle` else arm in `top_regs.sv` (table accesses are refused while `run` is 1, and the lookup drains within 13 cycles of `run` falling, over 1,000 cycles before the next access can arrive). Two can: the saturation of `FRAME_ABORT` (at least 32,768 cycles) and a restart in the cycle that a March ends. `make reset-sweep` reaches both, but it is not one of the sign-off bench runs, which already stand near the 40 s that sign-off advises.
- The reset sweep (`make reset-sweep`, in CI) asserts each reset alone and both together at every core cycle of one register-ring transfer, sends a ring frame while `ring_rst_n` is low (it must have no effect), and starts twice from a random state with both clocks running before the resets. The bench's model counts `RANGE_MISS` when a cluster arrives, as the interface specifies, and the sweep reads it after aborted frames too. Two weaknesses remain: neighbouring seeds give almost the same random start (seeds 11 and 12 both ran 98 or 99 free cycles), and the sweep skips its `RANGE_MISS` read, without saying so, when a frame falls in the uncertain band near the range limits.

## Release 1.0.3

Release 1.0.3 is the layout built by the clean run of `make signoff` of commit f2e26a8, which passed whole (State above; runs/signoff.rst, Fourteenth pass); its records are in the commits that follow it. The layout is byte-equal, at both levels, to that of the clean run of commit 5e55a0b, which brought in the diodes at the top's input pins (Thirteenth pass). `signoff run --release` read that run's build folder in this repository, against runs/signoff.csv as the sign-offs in the build folder of the clean run of 5e55a0b recorded it (the same figures), with the lock compared: `signoff/sector.toml` ended **SIGNOFF PASS** (30 checks, lock and record among them) and `signoff/pampero.toml` **SIGNOFF PASS** (31 checks, lock, levels and record among them). Both note that the kit's extra rules were not run, since a release of over 10,000 cells leaves them out. The deliverables are the filled GDS, netlists, constraints, timing views and abstracts of both levels from that build folder (doc/integration.rst).

## Release 1.0.2

Release 1.0.2 is the layout of commit a22053c, built by the clean run of `make signoff` recorded in runs/signoff.rst (Twelfth pass), and its records are in the commits that follow it. It is not signed off: that run passed both sign-offs, but the stricter antenna check failed its top (12 markers over the allowance, worst 344.1), so `make signoff` failed. The commits after a22053c change the own checks' selftest, documents, run records, pictures and the sector's bench list, none of which the layout reads; the bench list was run on the release's sector as described under Open items. The deliverables are the filled GDS, netlists, constraints, timing views and abstracts of both levels from that run (doc/integration.rst). `signoff run --release` was not run on it: it compares the run with a record of an earlier run of the same layout, and this release has one run.

## Release 1.0.1

Release 1.0.1 is the layout of commit cb4a6a3, built by two clean runs of `make signoff` that gave byte-equal databases and views at both levels (runs/signoff.rst, Eleventh pass), and its records are in the commits that follow it. `signoff run --release` read the second run's build folder in this repository, against runs/signoff.csv as the first run recorded it (commits b1a46ab and 7ef1a13), with the lock compared: `signoff/sector.toml` ended **SIGNOFF PASS** (30 checks, lock and record among them) and `signoff/pampero.toml` **SIGNOFF PASS** (31 checks, lock and record among them). Both note that the kit's extra rules were not run, since a release of over 10,000 cells leaves them out. The commits after cb4a6a3 change documents, run records, the marker analysis script, the eco/ patches and, in commit 86403d2, the hand-off script's clock-tree step, which `make signoff` runs only after both sign-offs. The deliverables are the filled GDS, netlists and constraints of both levels from `make signoff` of cb4a6a3 and the timing views and abstracts from `make handoff` of 86403d2 on the same build folders (doc/integration.rst).

## Release 1.0

Release 1.0 is commit 1dcf3d1, whose records name the layout of commit 17595e1. A clean rebuild of it did not give its recorded figures (top setup +0.014 ns against +0.146 ns, and a different count of excepted endpoints), because the flow was not repeatable and the exceptions reached antenna diodes. Release 1.0.1 replaces it.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (package, SRAM, clock-gate and synchroniser wrappers), `sector/`, `top/` |
| `tb/` | self-checking top-level testbench (`pampero_tb`, twelve runs) |
| `model/` | bit-exact reference model, its unit tests and the generator of the vector cases |
| `tests/cases/` | generated vector cases and the inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts of both levels, and make fragments |
| `scripts/` | own checks (reset and scan simulations, target, tile and TM2.bR checks), the flat timing, the comparison of estimated with extracted parasitics, the analysis of DRC markers inside the sectors and the CI script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `eco/` | patches of a metal-only ECO of release 1.0.1 (RTL, bench and model, interface), applied to copies by `flow/eco1.mk`; they run at commit 7849dc2 and are not part of the build or CI |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Verilator 5, Icarus Verilog, KLayout with its Python module, GNU make and Python 3 (standard library only).

## Test command

    make test

It runs the model's unit tests, the selftests of the own checks (the stricter antenna check's among them), the flat timing, hand-off and Activ fill scripts, the four-state reset simulation, the reset sweep (`make reset-sweep`), `signoff run --only lock,design,bench,coverage,mutants` on both levels, the sector flow through global placement with its checks, the top's synthesis against the placed sector's views, `signoff run --early` on both levels and the floorplan and scan target check. It prints `N passed, N failed` and exits non-zero on any failed step. `.ci/run` installs the Debian packages it needs and calls it. After the tools check the steps run in four groups side by side on about 14 threads: the two function runs, the sector flow through global placement with the top's synthesis and the early and target checks, and the selftests. A run of `.ci/run` in a clean clone of commit f2e26a8 with an empty HOME took 20 minutes (17 passed, 0 failed) at the lowest scheduling priority beside one layout run; one of commit f75cdbe beside two layout runs took 45 minutes. The two function runs set that time, mostly through their mutants.

The whole build and sign-off is `make signoff`. It runs the sector flow to GDS with its antenna and spare round and its last-violation passes, each ending with a decap top-up, and stops ahead of the GDS if a tile is short of decap (`make sector-final`). The sector's sign-off (`signoff run --record`) and own checks (`make sector-own-checks`) then run in the background while the top is synthesised, placed and routed against the sector's views (`make sector-abstract`). The top's last-violation passes, whose first balances the top's registers against the sector's mean register latency from that sign-off and each of which shortens the tree's skew chains ahead of late registers, and its Activ fill follow (`make pampero-final`). The top's sign-off runs on twelve threads beside the stricter antenna check of its GDS, and then come its own checks (`make pampero-own-checks`), the flat timing (`make flat-timing`) and the hand-off views (`make handoff`). Every step runs even when an earlier one fails, and the target fails if any did. In the clean run of commit f2e26a8 the sector flow took 56 minutes on twelve threads, with a CI run beside it for its first 20 minutes, and the top's flow 61 minutes on eight; the sector's sign-off took 16 minutes beside the top's flow, the top's sign-off 39 minutes, and the whole `make signoff` 2 h 47 min. Other targets: `make sector-place`, `make pampero-place`, `make reset-sim`, `make reset-sweep`, `make scan-flush NETLIST=...`, `make cases` (regenerates tests/cases from the model), `make sector-eco-timing` and `make pampero-eco` (the fourth pass's full re-route rounds, kept out of the flow), `make activ-fill-selftest` and `make handoff-selftest`.
