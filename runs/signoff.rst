Sign-off
========

``signoff run`` was made on the routed sector (``signoff/sector.toml``) and then on the routed top (``signoff/pampero.toml``), every check, in the modes ``func``, ``shift`` and ``bist`` at the slow, typical and fast corners. Everything that fails is listed in ``signoff/pending`` with its figure, and each run's figures are kept in ``runs/signoff.csv`` (``--record``). The seventh pass is recorded first: two more ECO passes on the top, and a sign-off of a sector rebuilt from scratch by ``make signoff``. Then come the sixth pass (the sector signed off, and the top rebuilt from a changed read-address RTL), the fifth pass (a flow change and a rebuild of both levels), the fourth (a rebuild of both levels on a new machine), the third (which rebuilt the top only), the second full pass and the first.

Ninth pass
----------

``make signoff`` of commit f75cdbe ran from a clean clone with an empty build folder, the sector flow on twelve threads and the top's on eight (``SECTOR_CORES``, ``PAMPERO_CORES``), which runs every step of both levels: the flows with their ECO passes, both sign-offs with ``--record``, the own checks, the stricter antenna check, the flat timing and the hand-off views. The flat timing (``make flat-timing``, both sign-off folders) met every mode and corner: setup +0.421 ns at slow (``clu_bx[2]`` into ``u_xing.bc_rd_addr[8]``), hold +0.081 ns at fast; no net unannotated, no endpoint unconstrained. The hand-off views of both levels were written and checked (``HANDOFF VIEWS PASS`` at each). The whole ``make signoff`` took 3 h 26 min, from 08:19 to 11:45 UTC, and ended with make's error for the top's two misses. The clone has no lock folder beside it, so ``lock`` was not applicable there; the lock was compared in the project with ``signoff run --only lock`` at both levels (SIGNOFF PARTIAL, 2 of 2 items each). Three earlier clean runs of this pass stopped at causes fixed before it:

=============  ====================================================================
Run            What happened
=============  ====================================================================
commit         Diodes on the global routes (188) and Metal2 to Metal4 closed over
bf4fc70        the SRAMs. The detailed route stood at 596 faults after nine
               passes, 465 of them TopMetal1 shorts and spacing over SRAM 0: the
               platform's TopMetal1 tracks stand 2.28 um apart, where a wire and
               its spacing take 3.28 um. Stopped; tracks at 3.28 um in f78aa72.
commit         Sector to its views in 86 minutes: detailed route clean after seven
f78aa72        passes, antenna round 33 nets in one round, ECO passes to setup
               +0.174 ns and hold +0.080 ns (flow's own figures). Its sign-off
               stopped in seven netlist checks and failed ``parasitics``: the band
               root cells ``clock_band_s/x/y`` had their nets' names, which Yosys
               refuses. Every other check passed, ``drc`` too. Renamed in f75cdbe.
=============  ====================================================================

The sector (fifth clean run, commit f75cdbe): ``signoff run signoff/sector.toml -j 8 --record`` ended ``SIGNOFF PASS``, 28 checks passed, and lock, frozen, rebuilt, levels and faults do not apply (28 minutes, the top's flow running beside it). The figures:

=============  ===========================================================
Check          Result
=============  ===========================================================
slack          setup +0.227 ns (slow, ``func`` and ``bist``), hold +0.071 ns
               (slow); 23,719 endpoints timed
clocks         port-register skew 0.402 ns at slow (at most 0.5), clock-pin
               slew 59 ps, mean register latency 2.223 ns (slow), 1.405 ns
               (typical), 0.955 ns (fast)
electrical,    28 of 28 and 15 of 15 items
corners
ir             1.65 mV (0.138%), static
drc, lvs,      0 violations (3 decks), LVS clean, no antenna violation,
antenna,       router violations 0
routing
placement      31,246 cells placed, 20,895 synthesised, utilisation 68.5%
bench,         14 of 14 bench runs; mutants 28 of 30 (93.3%), control 19 of 20;
coverage,      coverage 99.1% of lines, 98.8% of branches
mutants
gatesim        22 of 22
=============  ===========================================================

Its own checks (``make sector-own-checks``) passed: 7 chains of 452 flops flush, decap 8.79% and spares 2.43% in the worst tiles, bands S, X and Y at 55.4%, 49.5% and 54.0% at global placement, pin sides and SRAM orientation.

The top (same run): ``signoff run signoff/pampero.toml -j 12 --record`` ended ``SIGNOFF FAIL`` on ``clocks`` alone; 28 checks passed, and lock, frozen, rebuilt and faults do not apply (49 minutes). The figures:

=============  ===========================================================
Check          Result
=============  ===========================================================
clocks         **fail**: port-register skew 0.577 ns at slow in ``func`` and
               ``bist`` (at most 0.5), ``u_xing.next_read_base[16]`` at
               5.334 ns against a mean of 4.757 ns, 19 of 193 port registers
               over; 22 of 24 items pass
slack          setup +0.312 ns (slow), hold +0.081 ns (fast), every mode
lvs, routing,  LVS clean, router violations 0, no antenna violation, gate-level
antenna,       bench 22 of 22, IR passes
gatesim, ir
bench,         15 of 15 bench runs, coverage and mutants pass
coverage,
mutants
drc, levels    0 violations (3 decks); ``levels`` passes on the sector's verdict
placement      23,782 cells placed, 13,348 synthesised, 89,646 at all levels
=============  ===========================================================

The miss comes from the top's first ECO pass, which put a repeater ahead of three clock leaves whose registers ended input paths short of setup (``FLW-0922``: ``net13896``, 6 pins, setup -0.266 ns before; ``net13906``, 1 pin, -0.058 ns; ``net13891``, 2 pins, -0.040 ns). The step delays every register of the leaf, including ``next_read_base[16]``, whose own input path from ``clu_bcr`` has 2.06 ns of setup. The step's own timing read the leaf at 5.239 ns after its repeater, 0.366 ns after the mean of 4.873 ns and inside its bound of 0.40 ns; sign-off reads 5.334 ns against a mean of 4.757 ns, 0.577 ns. A change that counted the bound from the mean over every register (commit 26a53cd) was run on a copy of this run's routed top (detailed route from the run's global route, then the ECO passes): it placed the same three repeaters, since in the ECO session the mean over every register is 4.873 ns too, and it was taken out again. The 0.21 ns by which the ECO session places the repeated leaf nearer the mean than sign-off does is not explained.

The stricter antenna check (``make antenna-strict``) on the top's final GDS passed in 32.4 minutes: 12 markers on 2 gates, all inside the sector cell, the worst a metal ratio of 212.1 on Metal2 (at most 220). On the seventh pass's top it had found 38 markers over 220 and a worst ratio of 616.7. The top's own checks (``make pampero-own-checks``) failed one of their parts: the four-state reset simulation found ``scan_out[28]`` unknown in 395 samples after reset. That chain ends on ``u_tables.ring_data[26]``, the table collar register added for the table read (commit d2010ee), which loads the table's read word every cycle, and the table model reads unknown until a word is written. The other parts passed: all 36 chains flush (452 flops at most), decap 8.98% and spares 2.82% in the worst tiles, TM2.bR, pin sides and orientation, and the floorplan and scan targets.

``signoff run signoff/sector.toml --release -j 4`` on the same sector layout, in this repository (where the lock is compared), ended ``SIGNOFF PASS``: 30 checks passed, and frozen, rebuilt, levels and faults do not apply; it notes that the kit's extra rules are not run at a release of over 10,000 cells.

Eighth pass
-----------

No sign-off was run in this pass: neither clean run reached a finished sector before the records were written. The lock of both levels (now with the ``die_area_um2`` goal at the outline fixed at RTL freeze) was checked with ``signoff run --only lock`` at both levels (2 of 2 items each). The function runs of both levels passed in CI (``.ci/run`` of commit 3a1dfda: 17 passed, 0 failed), and the top's bench passed on the RTL with the table-read register (15 of 15, ``signoff run --only design,bench``).

``make signoff`` was started twice from a clean clone with an empty build folder, on eight threads:

=============  ====================================================================
Run            What happened
=============  ====================================================================
commit         Synthesis to detailed route in 14 minutes, with the same placement as
0da15f8        the seventh pass's clean rebuild; detailed route 29 minutes, antenna
               round 33 minutes. The finish stopped (``PSM-0069``): the band
               clock roots stood a few microns off the rows and their supply pins
               missed the rails. Fixed in commit 122a2fd.
commit         Started again with the roots legalised and the edge diodes; synthesis
122a2fd        to detailed route in 16 minutes, detailed route 34 minutes with no
               violation. Its antenna round's routing converged slowly, with Metal4
               shorts to the SRAMs' own Metal4 supply pins over SRAM 0, on nets
               that cross it: 2,514 faults after the first pass, 498 after the
               ninth, about 120 after the 26th and 4 after the 56th (of 64),
               3 h 20 min after the run's start, when this was written. Not
               finished.
=============  ====================================================================

The second run's clone took in the later commits up to a2333fd before any step that reads them (the ECO round's script, the make rules of the top's sign-off, the bench); the sector's flow up to its ECO passes reads none of them.

The stricter antenna check (runs/antenna-strict) ran once, on the seventh pass's final top, and failed with 38 markers over a ratio of 220.

Seventh pass
------------

The top's final layout is the sixth pass's after two more ECO passes of the flow of commit c1104cc, the first with the new root balance (runs/pampero-route, Seventh pass), in the work folder ``build/pampero_d``. The sector is the sixth pass's, and its sign-off is the one of the sixth pass below.

``signoff run signoff/pampero.toml -D work=build/pampero_d -j 4 --out build/signoff/pampero_d`` took about 50 minutes, on a machine shared with a rebuild, and ended ``SIGNOFF PASS``: 31 checks passed, and frozen, rebuilt and faults do not apply. It was run without ``--record``, so ``runs/signoff.csv`` has no row for it. The figures:

=============  ===========================================================
Check          Result
=============  ===========================================================
bench,         pass; mutants 30 of 30, control 17 of 20 (the same three
coverage,      control survivors); coverage 99.2% of lines, 97.9% of
mutants,       branches
gatesim
placement      pass; 23,338 cells placed (three root buffers more),
               13,145 synthesised, 89,428 at all levels
slack          pass: setup +0.050 ns (slow, the table read into
               ``u_regs.access_rdata[15]``), hold +0.097 ns (fast)
ir             pass: VDD 0.48% (5.73 mV), VSS 0.37% (4.44 mV)
drc, lvs,      pass: no markers; LVS clean; no antenna violation
antenna
clocks         pass: port-register skew 0.453 ns at slow about a mean of
               5.672 ns (5.380 ns before the root balance), clock slew
               128 ps at typical
every other    pass
=============  ===========================================================

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup slow   Hold slow    Setup typ    Hold typ     Setup fast   Hold fast
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   +0.050       +0.252       +1.555       +0.158       +2.362       +0.097
shift  +2.228       +0.252       +4.749       +0.158       +6.123       +0.097
bist   +0.050       +0.252       +1.555       +0.158       +2.362       +0.097
=====  ===========  ===========  ===========  ===========  ===========  ===========

The own checks pass on this layout (``make pampero-own-checks PAMPERO_WORK=build/pampero_d``): 36 chains flush (452 flops at most), the four-state reset simulation passes, decap 8.98% and spares 3.21% in the worst tiles, TM2.bR passes, and the top band stands at 12.5% before repair.

An earlier copy of the same layout (``pampero_c``), whose second pass ran the slow-data-pin step before commit 30418fd, was signed off up to ``slack`` and failed it with -0.190 ns on the same table read; that run was stopped.

The sector rebuilt from scratch by ``make signoff`` (commit d13f401 for the sector, in a clean clone) was signed off with ``signoff run signoff/sector.toml -j 8 --record`` inside that make, in the clone. It ended ``SIGNOFF FAIL`` on ``clocks`` alone: port-register skew 0.512 ns at slow (13 of 1,464 port registers over 0.5 ns, ``u_strip_in/beat[1]`` 0.51 ns after the mean) and clock slew 158 ps at typical on two pins (at most 150, ``u_strip_cal/calibrated_words[116]``). Every other check passed: setup +0.098 ns, hold +0.048 ns, IR 0.26%, DRC 0, LVS clean, 32,089 cells placed. Its own checks found one 100 um tile with 7.58% decap (at least 8%); the scan flush, spares, bands and floorplan checks passed. That record went to the clone's ``runs/signoff.csv``, not to this one. The final sector remains the sixth pass's.

The top rebuilt in the same clone against that sector (flows of commits dd0aa8b and 43ca604; runs/pampero-route, Seventh pass) was signed off by hand with ``signoff run signoff/pampero.toml -j 12 --record`` in the clone, after ``make pampero-final``. It ended ``SIGNOFF FAIL`` on two checks. ``slack``: setup -0.031 ns at slow in ``func`` and ``bist`` on the table read from ``u_tables.g_table[1]`` into ``u_regs.access_rdata[3]``, one endpoint. ``clocks``: port-register skew 0.558 ns at slow (at most 0.5), ``u_xing.bc_rd_addr[6]`` at 6.246 ns against a mean of 5.687 ns, three of 192 port registers over. ``levels`` failed too, on the rebuilt sector's verdict. Every other check passed: hold +0.076 ns, DRC 0, LVS clean, IR 0.46%, clock slew 87 ps at typical, 23,417 cells placed. The run took 42 minutes. Its own checks passed (36 chains flush; decap 8.76%, spares 2.83% in the worst tiles), and its flat timing with the rebuilt sector read setup -0.031 ns on the same table read and hold +0.048 ns at fast. The final top remains the one above.

Sixth pass
----------

The sector's layout is the fifth pass's, taken through two more ECO passes (runs/sector-route, Sixth pass; flow of commit a048250).

``signoff run signoff/sector.toml -j 8 --record`` took 22 minutes and ended ``SIGNOFF PASS``: 28 checks passed, and frozen, rebuilt, levels, goals, faults and record do not apply. Its figures are in ``runs/signoff.csv``.

=============  ===========================================================
Check          Result
=============  ===========================================================
lock, design,  pass
size,
structure,
crossings,
equiv, rtl
bench,         pass; mutants 28 of 30, control 19 of 20 (the same
coverage,      survivors as before); coverage 99.1% of lines, 98.8% of
mutants,       branches
gatesim
placement,     pass; 32,056 cells placed, 20,895 synthesised
routing, grid,
macros, power,
parasitics
slack          pass: setup +0.074 ns (slow), hold +0.053 ns (fast)
electrical     pass
antenna        pass
ir             pass: VDD 0.23% (2.76 mV), VSS 0.19% (2.32 mV)
drc, lvs       pass: 862 rules and the density deck, no markers; LVS clean
clocks         pass: port-register skew 0.445 ns at slow (at most 0.5),
               0.330 ns at typical, 0.253 ns at fast; clock slew 103 ps
               at typical (at most 150)
=============  ===========================================================

Slack of the sector by mode and corner, in ns:

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup slow   Hold slow    Setup typ    Hold typ     Setup fast   Hold fast
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   +0.074       +0.063       +1.397       +0.078       +2.094       +0.053
shift  +5.538       +0.063       +7.868       +0.078       +9.182       +0.053
bist   +0.074       +0.063       +1.397       +0.078       +2.094       +0.053
=====  ===========  ===========  ===========  ===========  ===========  ===========

A first whole run of this layout ended with one failure only: ``clocks`` passed every item, and sign-off failed the pending row ``sector:clocks`` under which nothing failed any more. The row was removed and the run made again; the second run is the one recorded.

The top's final layout is the second build of this pass after its fourth ECO pass (runs/pampero-route, Sixth pass; flows of commits f985f66, 75029d6 and 41c31eb, RTL of commit 4527943), in the work folder ``build/pampero_b``.

``signoff run signoff/pampero.toml -D work=build/pampero_b -j 8 --record`` took 43 minutes and ended ``SIGNOFF PASS``: 30 checks passed, and frozen, rebuilt, faults and record do not apply. ``levels`` passes on the sector's own PASS. Its figures are in ``runs/signoff.csv``.

=============  ===========================================================
Check          Result
=============  ===========================================================
lock, design,  pass
size,
structure,
crossings,
equiv, rtl
bench,         pass; mutants 30 of 30, control 17 of 20 (the same three
coverage,      control survivors); coverage 99.2% of lines, 97.9% of
mutants,       branches
gatesim
placement,     pass; 23,335 cells placed, 13,145 synthesised (89,428 at
routing,       all levels); 0 of 21,848 signal nets open, no router
grid, macros,  violation
power,
parasitics
slack          pass: setup +0.050 ns (slow, a table's read into
               ``u_regs.access_rdata``), hold +0.097 ns (fast)
electrical     pass
antenna        pass
ir             pass: VDD 0.48% (5.73 mV), VSS 0.37% (4.44 mV), fed at the
               six TopMetal2 taps a rail
drc, lvs       pass: 862 rules and the density deck, no markers; LVS
               clean (217,854 instances, 22,922 nets and 696 ports
               compared, the sector taken from its own run)
clocks         pass: port-register skew 0.453 ns at slow (at most 0.5,
               ``u_xing.bc_rd_addr[0]`` 0.45 ns after the mean of 194
               port registers), clock slew 128 ps at typical (at most 150)
levels         pass
=============  ===========================================================

Slack of the top by mode and corner, in ns:

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup slow   Hold slow    Setup typ    Hold typ     Setup fast   Hold fast
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   +0.050       +0.252       +1.573       +0.158       +2.375       +0.097
shift  +2.228       +0.252       +4.749       +0.158       +6.123       +0.097
bist   +0.050       +0.252       +1.573       +0.158       +2.375       +0.097
=====  ===========  ===========  ===========  ===========  ===========  ===========

The worst setup path is now a table's read into the register file (``u_regs.access_rdata[15]``). The read-address paths from ``clu_bx`` have at least that much: their registers stand 0.45 ns after the port registers' mean, 0.05 ns inside their bar. The worst hold path is a scan path into ``u_peak_lane0_y.peak_second[7]``. The fifth pass's hold miss into ``u_tables.captured[1]`` did not recur.

The third ECO pass's layout, before the fourth pass, was also signed off in full and ended ``SIGNOFF PASS`` (setup +0.032 ns on ``clu_bx`` into ``u_xing.bc_rd_addr[4]``, hold +0.097 ns); it was recorded at commit 5d40e72, and its flat timing missed 0.181 ns. Two other whole runs of this pass are not the record. The top's first build, signed off with ``-j 6``, passed every check but ``slack`` (setup -0.492 ns on the same path) and failed the pending row of ``levels``, under which nothing failed once the sector had passed; the row was removed. The second build's second ECO pass was signed off until its ``slack`` read -0.037 ns on one endpoint, and that run was stopped for the third pass's. A run of ``slack``, ``clocks`` and ``electrical`` alone on the third pass's layout (setup +0.032 ns, hold +0.097 ns) failed only the pending row of ``slack``, which was then removed. ``signoff/pending`` is now empty.

The own checks pass on both final layouts (``make sector-own-checks``; ``make pampero-own-checks PAMPERO_WORK=build/pampero_b``): all 36 chains flush (452 flops at most); the four-state reset simulation shows no unknown control output in 400 idle cycles after release; decap 8.25% (sector) and 8.98% (top) and spares 2.46% and 3.21% in the worst tiles; TM2.bR passes; the bands stand at 54.9% (S), 49.4% (X), 54.2% (Y) and 12.5% (top) before repair. The flat timing of both final layouts is in runs/flat-timing (Sixth pass).

Fifth pass
----------

Both levels were rebuilt with the flow of commits 03e5989 and 0e01fd8, the top also from the new RTL of commit d387faa (runs/sector-route and runs/pampero-route, Fifth pass; runs/rc-correlation).

``signoff run signoff/sector.toml -j 8 --record`` took 21 minutes and ended ``SIGNOFF OPEN``: 27 checks passed, and ``clocks`` alone is open, under its pending row. Its figures were recorded in ``runs/signoff.csv``. An earlier whole run of this layout failed ``routing``, ``lvs`` and ``parasitics`` on ten open tie nets of the spare top-up, and a first attempt on the SDC's ``sector_id`` bound failed ``crossings`` until the pin was listed as static. Both were mended before this run (runs/sector-route).

=============  ===========================================================
Check          Result
=============  ===========================================================
lock, design,  pass
size,
structure,
crossings,
equiv, rtl
bench,         pass; mutants 28 of 30, control 19 of 20 (as before)
coverage,
mutants,
gatesim
placement,     pass; 32,010 cells placed, 20,895 synthesised
routing, grid,
macros, power,
parasitics
slack          pass: setup +0.070 ns (slow), hold +0.019 ns (fast)
electrical     pass
antenna        pass
ir             pass: VDD 0.23% (2.76 mV), VSS 0.19% (2.32 mV)
drc, lvs       pass: 862 rules and the density deck, no markers; LVS clean
clocks         open: port-register skew 0.508 ns at slow (at most 0.5),
               29 of 1,464 port registers (``u_strip_in/beat``) after
               the mean arrival of 3.151 ns; clock slew passes
=============  ===========================================================

Slack of the sector by mode and corner, in ns:

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup slow   Hold slow    Setup typ    Hold typ     Setup fast   Hold fast
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   +0.070       +0.055       +1.327       +0.071       +2.045       +0.019
shift  +5.526       +0.055       +7.858       +0.071       +9.174       +0.019
bist   +0.070       +0.055       +1.327       +0.071       +2.045       +0.019
=====  ===========  ===========  ===========  ===========  ===========  ===========

Shift-mode setup is now bounded by the ``sector_id`` paths (16.666 ns, no port budget). Against the fourth pass, setup went from -0.588 to +0.070 ns, hold from -0.175 to +0.019 ns, port skew from 0.770 to 0.508 ns, clock slew from 203 ps to passing, 29 slew and 26 capacitance pins to none, and 2 antenna nets to none. The own checks pass (decap 8.27% and spares 2.47% in the worst tiles; bands 54.9, 49.4 and 54.2% before repair).

``signoff run signoff/pampero.toml -j 6 --record`` was started on the top after the sector's run. When this was written it had run 73 minutes, and ``drc`` (the kit's extra rule sets and main deck) and ``lvs`` were still running, so the run has no verdict in this record and its figures are not yet in ``runs/signoff.csv``. The checks that had ended:

=============  ===========================================================
Check          Result
=============  ===========================================================
lock, design,  pass
size,
structure,
crossings,
equiv, rtl
bench,         pass; mutants 30 of 30, control 17 of 20 (the same three
coverage,      survivors)
mutants,
gatesim
placement,     pass
routing, grid,
macros, power,
parasitics,
corners
clocks         pass (port-register skew and clock slew met)
electrical     pass (the five hold buffers over 300 fF of the fourth pass
               are gone)
antenna        pass (the sector's inputs are not checked, for want of
               antenna values in its abstract; the flow puts a diode
               beside each)
ir             pass; drop VDD 0.19% (2.29 mV), VSS 0.20% (2.38 mV)
sdc,           pass
constrained,
exceptions
slack          open: setup -0.482 ns (``clu_bx`` into
               ``u_xing.bc_rd_addr``, 14 endpoints, TNS -2.83 ns); hold
               -0.084 ns at slow, -0.057 ns at typical, -0.045 ns at fast
               on a scan path into ``u_tables.captured[1]``
drc, lvs       not ended when recorded
levels         not reached; open while the sector's run is not PASS
=============  ===========================================================

Against the fourth pass, setup went from -0.545 to -0.482 ns with TNS from -1.96 to -2.83 ns (14 endpoints, 8 before), hold from +0.068 to -0.084 ns, and the electrical misses are gone. The own checks pass (decap 8.56% and spares 3.02% in the worst tiles, scan flush through all 36 chains, reset simulation, TM2.bR, top band 12.6%). The flat timing was not run on this pass's layouts, because it reads the top's whole sign-off report.

Fourth pass
-----------

The machine was replaced, so both levels were built again from a clean folder with the committed flow (runs/sector-route, runs/pampero-route, Fourth pass). The final layouts are those that the flow of commit 86e1f08 builds: the sector unchanged in its flow, the top with the tree stage's cluster-input threshold at 1.2 ns and without the post-route ECO, whose routes are not clean.

``signoff run signoff/sector.toml -j 8 --record`` on the rebuilt sector took 26 minutes and ended ``SIGNOFF OPEN`` with every figure as in the second pass below (setup -0.588 ns, hold -0.175 ns, port skew 0.770 ns, clock slew 203 ps, 29 slew and 26 capacitance pins, 2 antenna nets, DRC 0, LVS clean, IR 0.21%); ``runs/signoff.csv`` did not change.

``signoff run signoff/pampero.toml -j 12 --record`` on the top took 47 minutes (beside the CI rehearsal) and ended ``SIGNOFF OPEN``: 27 checks passed, ``slack``, ``electrical`` and ``levels`` are open, all under pending rows. Its figures were recorded in ``runs/signoff.csv``. A first full run on this layout ended its ``lvs`` with a failure only because the pending row ``pampero:lvs`` had nothing under it (the sector is now taken as clean from its own run, whose drc and lvs pass); it was stopped, the row removed, and the run made again.

=============  ===========================================================
Check          Result
=============  ===========================================================
lock, design,  pass
size,
structure,
crossings,
equiv, rtl
bench,         pass; mutants 30 of 30, control 17 of 20 (as before)
coverage,
mutants,
gatesim
placement,     pass
routing, grid,
macros, power,
parasitics,
clocks
ir             pass; drop VDD 0.38% (4.55 mV), VSS 0.31% (3.77 mV)
antenna        pass (the sector's inputs are not checked, for want of
               antenna values in its abstract; the flow puts a diode
               beside each)
lvs            pass: 11 of 11, the sector a black box that passed in its
               own run (the pending row was removed)
drc            pass: 862 rules of the kit's main deck and extra
               rule sets and its density deck, no markers (Activ 37.63%,
               GatPoly 16.52%, Metal1 to TopMetal2 35.4 to 48.9%); the
               sector, which passed its own run, and the tables are black
               boxes
electrical     open: five hold buffers of the global-route repair over
               300 fF at slow (349.9 fF at worst, ``hold14703``), four
               at typical
slack          open: setup -0.545 ns (``clu_bx`` into
               ``u_xing.bc_rd_addr``, 8 endpoints, TNS -1.962 ns); hold
               met at every corner
levels         open: the sector's run is not PASS
=============  ===========================================================

Slack of the top by mode and corner, in ns:

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup slow   Hold slow    Setup typ    Hold typ     Setup fast   Hold fast
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   -0.545       +0.222       +1.184       +0.125       +2.159       +0.068
shift  +2.520       +0.222       +4.896       +0.125       +6.219       +0.068
bist   -0.545       +0.222       +1.184       +0.125       +2.159       +0.068
=====  ===========  ===========  ===========  ===========  ===========  ===========

Against the third pass, the top's hold is met (-0.013 ns before), the antenna nets are gone (2 before), TNS at slow went from -2.21 to -1.96 ns, and the hold buffers over 300 fF went from two to five. The read-address registers are still clocked at 5.40 ns at slow, 0.6 ns before the register that the input budget counts from (6.00 ns).

The project's own checks on this layout (``make pampero-own-checks``) pass: the scan flush through all 36 chains with the sector's netlist (452 flops at most), the four-state reset simulation, decap 9.59% and spares 3.21% in the worst tiles, TM2.bR, and the floorplan and scan targets (top band 16.1%). Those of the sector (``make sector-own-checks``) give the results of the second pass: spares 1.90% in one tile and the bands at 66.2, 68.2 and 66.0%.

The post-route ECO of the top, signed off on its layout for slack, electrical, clocks and antenna only, had setup -0.208 ns (7 endpoints, TNS -0.78 ns), hold and clocks passing, one antenna net (ratio 499) and one hold buffer at 327 fF; its whole run was stopped once ``routing`` showed over 10,000 Min Area faults in each of two tiles. The sector's timing ECO, signed off on a copy (slack, clocks, electrical, antenna, drc, lvs, placement, routing, ir), had setup -0.431 ns, hold -0.222 ns, port skew 0.599 ns, 19 slew pins, no antenna net, and 28,023 drc markers (22,057 M2.d, 4,188 M3.d, 1,776 M4.d, 2 M2.b).

Third pass, top
---------------

The top was built again (runs/pampero-route, Third pass, commit 0a089dc) against the sector of the second pass, whose layout and sign-off did not change. ``signoff run signoff/pampero.toml -j 12 --record`` was made on it. Every check but ``drc`` had ended after 19 minutes. Of ``drc``, the density deck ended after 42 minutes with no markers; at 22:33 UTC, over two hours after the step began, one of the six extra rule sets had ended with no markers, four were still running, and one had stopped without writing its report, so the run has no verdict yet.

=============  ===========================================================
Check          Result
=============  ===========================================================
lock, design,  pass
size,
structure,
crossings,
equiv, rtl
bench,         pass; mutants 30 of 30, control 17 of 20 (as before)
coverage,
mutants,
gatesim
placement,     pass
routing, grid,
macros, power,
ir             pass; drop VDD 0.38% (4.6 mV), VSS 0.31% (3.7 mV)
parasitics     pass: the spare tie nets extract whole with a tie cell for
               each spare cell (the pending row failed, since nothing fails
               under it, and was removed)
clocks         pass: the ring reset synchroniser's clock pins are inside
               150 ps at typical (the pending row failed the same way and
               was removed)
antenna        open: 2 nets, ``bist_we`` on Metal4 (ratio 253.88) and
               ``net11903`` on Metal3 (220.10), at most 200
electrical     open: two hold buffers at 328.7 and 324.5 fF at slow (at
               most 300)
slack          open: setup -0.549 ns (``clu_bx`` into
               ``u_xing.bc_rd_addr``, 9 endpoints), hold -0.013 ns (one scan
               path into ``u_lookup.table_addr``)
lvs            open: the top's own 11 items pass with the Activ filler and
               the trimmed filler cells; the sector is not taken as clean
               while its own run is not PASS
levels         open: the sector's run is not PASS
drc            density deck clean (Activ 37.56%, GatPoly 16.55%,
               TopMetal2 46.09%); main deck and extra rule sets
               not finished when recorded
=============  ===========================================================

Slack of the top by mode and corner, in ns:

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup slow   Hold slow    Setup typ    Hold typ     Setup fast   Hold fast
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   -0.549       -0.013       +1.209       -0.002       +2.166       -0.003
shift  +2.435       -0.013       +4.851       -0.002       +6.195       -0.003
bist   -0.549       -0.013       +1.209       -0.002       +2.166       -0.003
=====  ===========  ===========  ===========  ===========  ===========  ===========

Against the second pass, setup TNS at slow went from -4.31 to -2.21 ns and the worst hold from -0.098 to -0.013 ns. The merge-to-peak paths, the worst setup paths of the second pass, no longer lead. The cluster paths lead: the read-address registers are clocked at 5.43 ns at slow, 0.6 ns before the mean arrival of 6.03 ns that the 4.2 ns input budget counts from.

The project's own checks on the new layout (``make pampero-own-checks``) pass: the scan flush through all 36 chains with the sector's netlist (452 flops at most), the four-state reset simulation, decap 9.31% and spares 3.28% in the worst tiles, TM2.bR, and the floorplan and scan targets (top band 16.1%).

Second full pass
----------------

Sector
~~~~~~

Two runs were made on the sector of the second pass (runs/sector-route): one on the layout before the antenna ECO round and one on the final layout after it. The final run (31.7 minutes on eight threads) ended ``SIGNOFF FAIL``, because the pending row for ``drc`` no longer had anything under it; with that row removed the remaining failures are all pending.

=============  ===================================  ===================================
Check          Before the antenna round             Final
=============  ===================================  ===================================
lock, design,  pass                                 pass
size,
structure
bench          pass                                 pass, 14 of 14 items; 3 cycles a
                                                    crossing, latency 13
coverage       pass                                 99.1% of lines, 98.8% of branches
mutants        pass                                 93.3% (28 of 30), control 95%
                                                    (19 of 20)
gatesim        pass                                 22 of 22
equiv, rtl,    pass                                 pass
crossings
placement      pass                                 30,988 cells, 68.8% of the core
                                                    with the SRAMs
routing        pass                                 0 violations, 0 opens, 2.67 m
antenna        open: 192 nets                       open: 2 nets (ratio 314.65 at
                                                    worst, at most 200)
power, ir      pass                                 24.7 mW; drop 0.21% (2.5 mV)
drc            pass (0); the pending row failed     pass (0); the pending row failed
lvs, grid,     pass                                 pass
macros
slack          open: setup -0.486, hold -0.168 ns   open: setup -0.588, hold -0.175 ns
clocks         open: port skew 0.751 ns, clock-pin  open: port skew 0.770 ns, clock-pin
               slew 189 ps at typical               slew 203 ps at typical
electrical     open: 23 slew and 19 capacitance     open: 29 slew and 26 capacitance
               pins at slow                         pins at slow
=============  ===================================  ===================================

Slack of the final run by mode and corner, in ns (setup includes the output ports):

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup slow   Hold slow    Setup typ    Hold typ     Setup fast   Hold fast
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   -0.588       -0.175       +1.099       -0.100       +2.069       -0.085
shift  +31.078      -0.175       +32.766      -0.100       +33.736      -0.085
bist   -0.588       -0.175       +1.099       -0.100       +2.069       -0.085
=====  ===========  ===========  ===========  ===========  ===========  ===========

The worst setup paths are the ``win_data`` outputs of the band Y window banks (25 endpoints, from about 1.25 mm away across three SRAMs) and, inside band S, ``saturate_index`` into the calibrated words (41 endpoints, -0.41 ns). The worst hold paths are ``strip_data`` inputs into the strip input registers at slow (-0.175 ns) and scan shift paths between those registers (-0.100 ns at typical). The strip input registers are clocked up to 0.77 ns after the mean arrival that the port budgets count from, which is the port skew that the clocks check reports. The mean clock latency is 3.33 ns at slow.

The project's own checks on the final layout (``make sector-own-checks``): the scan flush passes through all seven chains of ``6_final.v``; decap is 8.75% in the worst 100 um tile; spares are 1.90% in one 150 um tile (at least 2%); the bands end at 66.2, 68.2 and 66.0% (at most 65%).

Top
~~~

The top's run was made on the layout of runs/pampero-route, timed with the sector's final views, on eight threads. Every check but ``drc`` had ended after 30 minutes; ``drc`` (the kit's deck on the whole 9.1 mm2 layout with the sectors' GDS, started 30 minutes into the run) had not finished when this record was written, so the run has no verdict yet. Without it the run would end ``SIGNOFF FAIL``: ``parasitics``, ``clocks`` and the density part of ``drc`` fail outside the pending list as it stood, and three pending rows (antenna, electrical, ir) had nothing under them and were removed from ``signoff/pending`` afterwards.

=============  ===========================================================
Check          Figure
=============  ===========================================================
lock, design,  pass
size,
structure
bench          pass, 15 of 15 items
coverage       pass
mutants        pass
gatesim        pass, 22 of 22
equiv, rtl,    pass
crossings
placement,     pass
grid, routing
antenna        pass (the pending row failed: nothing under it)
parasitics     fail: 1 of 20,824 nets, the tie net of a spare group from the
               tile top-up, reads as partly without parasitics at every corner
electrical     pass (the pending row failed: nothing under it)
slack          open: setup -0.577 ns, hold -0.098 ns
clocks         fail: clock-pin slew 302 ps at typical on 6 pins (at most
               150), at the ring reset synchroniser
power          pass
ir             pass: VDD 0.26% (3.1 mV), VSS 0.29% (3.5 mV), fed at the six
               TopMetal2 taps a rail (the pending row failed: nothing under it)
lvs            open: the top's own 11 items pass; the sector is not taken as
               clean while its sign-off is open
drc            not finished when recorded; the density deck fails Activ at
               31.74% (at least 35%, AFil.g) and TopMetal2 at 76.79% (at
               most 70%, TM2.d), and the main deck finds 48 TM2Fil.a1
               markers (TopMetal2 fill merged wider than 10 um over the
               sectors); the extra rule sets were still running
levels         open: the sector's run is not PASS
=============  ===========================================================

Slack of the top by mode and corner, in ns:

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup slow   Hold slow    Setup typ    Hold typ     Setup fast   Hold fast
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   -0.577       +0.002       +1.296       -0.098       +2.246       -0.098
shift  +2.115       +0.002       +4.667       -0.098       +6.063       -0.098
bist   -0.577       +0.002       +1.296       -0.098       +2.246       -0.098
=====  ===========  ===========  ===========  ===========  ===========  ===========

The mean clock latency at the top's registers is 5.71 ns at slow, the skew 0.80 ns and the port skew 0.51 ns.

The worst setup paths run from the centre merge stage into the peak logic (24 endpoints). The worst hold paths run from the register file into the sectors' ``cfg_wdata`` pins (13 endpoints at fast). The top's tree builder put its registers 6.48 ns into the tree at slow, as its estimate, to match the sector's own latency of 3.90 ns from its views; extracted, they sit at 5.71 ns on average. The cluster inputs ``clu_bx`` into the read address read -0.385 ns.

The project's own checks on the final layout (``make pampero-own-checks``): the scan flush passes through all 36 chains of the top's and sector's final netlists together (452 flops at most), the four-state reset simulation finds no unknown control output after reset, decap is 9.15% and spares 2.84% in the worst tiles, TM2.bR passes, and the floorplan and scan targets pass (top band 15.7%).

First full pass
---------------

Sector
~~~~~~

The sector's run on ``6_final`` of commit 6580e85 (``runs/sector-route``) ended ``SIGNOFF FAIL`` before the pending rows were written, and ``OPEN`` with them.

=============  =======  ===========================================================
Check          Verdict  Figure
=============  =======  ===========================================================
lock, design   pass
bench          pass     11 runs; 3 cycles a crossing, latency 13
coverage       pass     99.1% of lines, 98.8% of branches
mutants        pass     93.3% (28 of 30), control 95% (19 of 20)
gatesim        pass     the bench's March BIST and other runs on the final netlist
equiv, rtl,    pass
structure
crossings      pass
placement      pass     29,034 cells, 67.2% of the core with the SRAMs
macros, grid   pass
routing        pass     0 router violations, 2.57 m of wire
antenna        fail     317 nets, ratio 353.9 at worst (at most 200)
power, ir      pass     22.2 mW of which 12.3 mW clock, IR drop 0.27% (3.2 mV)
drc            fail     6: global Metal1 to Metal4 density under 35%, Metal2 fill
                        coverage in two 800 um windows
lvs            pass
corners,       pass
parasitics
slack          fail     setup -1.831 ns (func and bist, slow), hold -0.055 ns (fast)
clocks         fail     clock-pin slew 522 ps at typical on 28 pins (at most 150)
electrical     fail     SRAM A_DIN slew 1.86 ns at slow, window-bank outputs 548 fF,
                        11 scan_in ports without a buffer
sdc,           pass     23,680 timed endpoints
constrained,
exceptions
=============  =======  ===========================================================

Slack by mode and corner, in ns:

=====  ==============  ==============  ==============  ==============
Mode   Setup, slow     Hold, slow      Setup, fast     Hold, fast
=====  ==============  ==============  ==============  ==============
func   -1.831          +0.016          +1.341          -0.055
shift  +29.836         +0.072          +33.008         -0.055
bist   -1.831          +0.016          +1.341          -0.055
=====  ==============  ==============  ==============  ==============

The worst setup paths are ``bc_pos`` inputs into the window-cut select copies and window-bank outputs to ``win_data`` (-0.85 ns). Both meet registers that the tree clocks far from the mean arrival that the port budgets count from (``runs/sector-route``). The hold misses are eleven endpoints inside band Y by at most 55 ps, which the flow's repair at global route did not see. The mean clock latency is 2.68 ns, the skew 0.62 ns and the port skew 0.39 ns.

The whole run took about 25 minutes on six threads. Mutants (23 minutes) and DRC (20 minutes) were the longest checks.

The project's own checks on the same database: the scan flush passes through all seven chains of ``6_final.v`` (452 flops at most), decap is 8.31% in the worst 100 um tile, spares fall under 2% in five 150 um tiles (1.78% at worst), and band X ends at 67.8% against the 65% limit (``make sector-own-checks``).

Top
~~~

The first full run of the top (``signoff run signoff/pampero.toml``) was made on a layout whose clock script had hung both tables behind the collar's clock gate. Its gate-level bench read 0xffff from both tables (11 of 22 runs failed), equiv and rtl found the tables' clock pins differing from the synthesised netlist, and the power workload failed for the same reason. ``cts_post.tcl`` was fixed, the top rerun from placement, and the checks below were repeated on the rerun (``-D work=`` pointing at its folder). That run's ``drc`` on the first layout had not finished when this record was written, and the full run has not been repeated on the rerun.

=============  =======  ===========================================================
Check          Verdict  Figure, on the rerun with the table fix
=============  =======  ===========================================================
equiv          pass     6 of 6
gatesim        pass     22 of 22 (11 runs on the synthesised and final netlists)
crossings      pass     with the clock and reset crossings listed
placement,     pass
grid
antenna        fail     5 nets, ratio 606 at worst, after two rounds of repair
slack          fail     setup -0.783 ns (func and bist, slow), hold -0.030 ns (fast)
electrical     fail     863 fF on ``u_regs.cfg_en``, 13 diode pins over the slew limit
power          pass     102.4 mW, after the power run asked the bench for the
                        sign-off ring period (it had run ``ring_clk`` at 40 ns)
ir             fail     VDD drop 1.79% (21.5 mV at sector 2, at most 1%), fed at the
                        six taps a rail
rtl, clocks,   pass
routing
lvs            fail     17,258 wires touching the tables' inner Metal1 along their edges
                        (the Metal1 rails run into both tables); the sector's own
                        sign-off is not clean

=============  =======  ===========================================================

Slack by mode and corner on the rerun, in ns:

=====  ==============  ==============  ==============  ==============
Mode   Setup, slow     Hold, slow      Setup, fast     Hold, fast
=====  ==============  ==============  ==============  ==============
func   -0.783          +0.001          +2.083          -0.030
shift  +2.256          +0.001          +6.119          -0.030
bist   -0.783          +0.001          +2.083          -0.030
=====  ==============  ==============  ==============  ==============

The worst setup paths run from ``clu_bx`` into the crossing control's read address. The tree puts the top's registers 5.3 ns after ``clk`` to match the routed sector's own 2.66 ns, so the cluster inputs' budget now ends earlier in the cycle than at placement. On the first layout the table reads into the register file missed setup by 0.86 ns and the table inputs hold by 0.24 ns; with the tables on the ungated clock both are met.

The project's own checks on the rerun: decap under 8% in two 100 um tiles (5.99% at worst) and spares under 2% in two 150 um tiles (1.75%), both where the merge stages meet the sectors' edge. On the first layout, TM2.bR passed, all 36 chains flushed through the final netlists, and the four-state reset simulation found ``scan_out`` unknown after reset, because chains end on flops without a reset.

Flat timing (``make flat-timing``) has not been run on the final outputs yet.
