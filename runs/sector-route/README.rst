Sector from placement to GDS
============================

The sector was taken from the RTL of commit ec12ca2 through the whole flow with ``make sector-final``: scan stitch and spares after global placement, clock tree with the ungated branch balanced, repair against the SDC read again after the tree, decap, diodes at far sinks, global route with repair, detailed route, the antenna ECO round on the routed database, fill and GDS. The timing views for the top were then written from ``6_final.odb``, one corner a session (``make sector-abstract``). The layout recorded here is that of commit 6814d26. Synthesis ran on eight threads, floorplan to global route on five, detailed route on ten, the antenna round on four and the finish on eight (``SECTOR_CORES``). In the fourth pass the machine was replaced and the sector was rebuilt from a clean folder with ``make sector-abstract`` at the default of eight threads in 38 minutes; its sign-off (``signoff run signoff/sector.toml -j 8 --record``, 26 minutes) gave the same figures in every item, and the own checks the same results.

.. image:: routed.png

The picture is the flow's routing view of ``6_final.odb`` from the clean run of ``make signoff`` of commit f2e26a8 (release 1.0.3, runs/signoff.rst, Fourteenth pass; ``clocks.png`` shows its clock trees, one for each band), which gave the sector of release 1.0.2 (commit a22053c) again, as the clean run of 5e55a0b had (byte-equal final databases and pictures). Its sign-off passed with setup +0.231 ns, hold +0.073 ns and port-register skew 0.389 ns. Before it, the seventh clean run of commit 17595e1 (Tenth pass) was signed off with setup +0.254 ns, hold +0.070 ns and port-register skew 0.403 ns. The sixth clean run (commit c584565) came before it. The sixth run's sector flow is the ninth pass's (below) with two changes that leave the sector's cells as they were: the ECO passes' new step for skew chains finds none in the sector (``FLW-0812``: 0), and its seven chains end on the same flops. Its databases matched the ninth run's through the tree stage and differed after global routing, for a cause not found; it was signed off with setup +0.181 ns, hold +0.076 ns and port-register skew 0.405 ns.

Global routing with the tree, decap, hold buffers and diodes
------------------------------------------------------------

The first routed sector (commit 6580e85) had no antenna repair, drive-1 port buffers on long nets and misses at its port paths. With the repairs for those in place (repeaters every 600 um, 20% slew and capacitance margins, upsizing across cell outlines, diodes beside gate inputs over 500 um from their driver, 3.6% spares, and the ungated clock branch delayed to the mean arrival), global routing stopped converging. Each run below restarted from the stage that changed; the figures are the router's own (``GRT-0096``, ``congestion-N.rpt``).

===========================================  ==============================================  =====================================================
Run                                          Router                                          Diagnosis and fix
===========================================  ==============================================  =====================================================
Bands 106/43/41 rows, layer reserves as      stopped at iteration 29 with about 10,400       One net, ``delaynet_126_clk``, used 300 tracks of a
placed except Metal2 0.45, Metal3 0.2,       overflow, 9,250 of it in two gcells over SRAM0  gcell with 2: the tree's delay chain runs straight
Metal5 0.08                                  (x = 626 to 641 um)                             over SRAM0 and carried the builder's wide-spacing
                                                                                             rule. Non-default rules are taken off before
                                                                                             global routing (217 clock nets).
Rules off                                    410 overflow after 50 iterations: Metal5 181,   Band X, at both SRAM pin edges (vertical) and at its
                                             Metal4 120, TopMetal1 73, Metal3 27             ends beside the SRAM column (horizontal). Lower
                                                                                             reserves at the router: Metal3 0.1, Metal4 0.08,
                                                                                             Metal5 0.05, TopMetal1 0.15.
Lower reserves                               80 after 50 iterations, all horizontal at band  The wiring between band X and the side margins
                                             X's ends (x 150 to 300 and 825 to 850 um)       turns there. Four rows of band S go to band X (47
                                                                                             rows, 45.5%; band S 102 rows, 54.9%).
Band X at 47 rows                            39 after 50 iterations, 54 after 45, in one     The Metal5 power straps ran across every band but fed
                                             gcell column at each end of band X              only the SRAMs' Metal4 pins, and took 12% of Metal5.
                                             (x = 187 and about 830 um)                      They now stay over the macros.
Metal5 straps over the SRAMs only            0 after 35 iterations                           Detailed routing followed.
===========================================  ==============================================  =====================================================

Two side runs were stopped and their ideas dropped: lower reserves still on Metal2 (0.3), Metal4 and TopMetal1 (0.05), at about 150 after 40 iterations; and no Metal3 and Metal5 reserve over band X (``set_global_routing_region_adjustment``), at 154 after 25 iterations against 75 without it.

Setup repair after the tree first spent all its passes on the paths from ``scan_en`` into the 82 clock gates' SCE pins (351 endpoints stuck at -0.18 ns), which sign-off never times since it holds ``scan_en`` in every mode, and left a ``bc_pos`` path into a window-cut select register at -0.32 ns behind drive-1 port and fanout buffers. Setup is now repaired with ``scan_en`` and ``test_mode`` at 0 and a 0.2 ns margin after the tree and at global route; hold with both free after the tree, so that shift paths are covered, and in the functional mode at global route.

Post-route ECO
--------------

After detailed routing the flow's checker found 192 nets over the antenna ratio, mostly on Metal4 and Metal5 (119 and 67 layer hits). ``antenna_eco.tcl`` put 244 diodes into free sites with every other cell held, and the incremental detailed route reached no violations in 27 minutes on four threads; 2 nets remain over the ratio in the flow's checker.

A second round, ``eco_timing.tcl``, was written for the misses that sign-off found on the layout before the antenna round (table below). Its first version repaired against its own extraction and routed again only the nets that changed. Its detailed route could not read back the router's own wires where they meet the SRAM pins and the sector's ports (``DRT-1010``, a non-orthogonal segment, 19 nets), and with those nets routed again as well (2,236 nets in all) the router met 492,480 violations in its first pass and was stopped.

Timing ECO, second version
--------------------------

The second version (commit 0a089dc) starts from the sign-off paths. The worst setup path was not deep logic but electrical: a window-bank flop of drive 1 driving 330 fF (2.08 ns of slew) into a win_data output, and the 103 late port registers sat behind a chain of clock repeaters of drive 2 (``wire10454``, 260 fF, 0.84 ns of slew) that added 1.45 ns to their branch. So the round sizes every clock repeater to drive 16 (137 cells), tops up the spares (10 groups), repairs slew, capacitance, setup (functional mode, 0.1 ns margin) and hold (0.05 ns) against OpenRCX's extraction, legalises, and then takes out every signal wire and routes the sector again from new guides. It ran from the antenna-round layout on eight threads:

====================================  ==========================================
Step                                  Result
====================================  ==========================================
Repair (OpenRCX extraction)           12 cells sized for setup, 110 hold buffers;
                                      ``repair_design`` fixed almost nothing
                                      (``EST-0027``, wire-load estimates)
Global route, all nets                0 overflow, 7.5 minutes
Detailed route, all nets              0 violations after 14 passes, 53 minutes
Setup, slow, ``func`` (own STA run    -0.28 ns (win_data outputs), TNS -1.71 ns,
on the ECO's extraction)              against -0.59 ns and -10.97 ns
Hold, slow                            +0.01 ns (strip_data inputs)
Slew / capacitance misses, slow       33 / 5 pins (window-bank nets with far
                                      diodes at 3.77 ns, SRAM data and address
                                      pins at up to 1.03 ns)
Antenna nets (flow's checker)         118
====================================  ==========================================

The antenna round that must follow did not route. On the new wires the router again stopped at ``DRT-1010`` on 40 nets at the SRAM pin edges (y = 612.78 and 1240.26 um) and the ports (y = 0.84 um). With the 1,790 nets at the SRAM pins and ports cleared and left to their stored guides, it stopped on ``DRT-1231`` (a clock buffer pin without access point) with 166,030 violations in its first pass. The round is therefore kept out of the flow (``make sector-eco-timing``), and the sector's final layout stays the one below. Two weaknesses of the round itself are open: ``repair_design`` does not act on extracted parasitics read with ``read_spef``, so the electrical misses need explicit sizing or a repair on global-route parasitics; and any incremental route after a full route meets ``DRT-1010``, so the antenna repair would have to run inside the full route.

Timing ECO, third and fourth versions
-------------------------------------

The sector was rebuilt from a clean folder on a new machine at the default of eight threads (this pass, 38 minutes from synthesis to its views); its sign-off figures came out the same as those of commit 6814d26 in every item (below and ``runs/signoff.rst``). The timing ECO was then taken further on copies of the routed database, before the antenna round, where it starts:

- The third version repairs the slew and capacitance misses from the extraction by drive (a buffer or inverter four times larger, any other driver a ``sg13g2_buf_8`` beside it), since ``repair_design`` does not act on the parasitics it reads (``EST-0027``), and puts the antenna diodes in inside its own route: after global routing with a 30% ratio margin (124 diodes), then after each detailed route while nets stay over the ratio, with an incremental detailed route in the same session. It routed: 0 violations, 90 antenna nets after the first detailed route, 7 and then 0 after two rounds, 52 minutes on eight threads. On its own extraction (slow, ``func``): setup -0.461 ns (one ``win_data`` output, behind a window-bank flop of drive 1 on 270 fF and a ``sg13g2_buf_2`` on 392 fF), TNS -0.55 ns; hold -0.056 ns (``strip_data`` into ``u_strip_in``); 22 slew misses (SRAM address and data pins at the fast corner, a far diode at slow) and 3 capacitance misses.
- The fourth version (``make sector-eco-timing``, ``flow/sector/eco_timing.tcl`` with ``flow/common/eco.tcl``) adds a weak-driver pass for that: each SRAM input pin over its limit gets a ``sg13g2_buf_4`` beside it (14 pins), and every net over 1.2 ns or 200 fF is driven harder (280 drivers upsized, 330 buffers); setup is repaired to a 0.3 ns margin and hold to 0.15 ns. Its global route needed 40 congestion iterations, and its detailed route converged slowly at SRAM0's pin edge (x 550 to 800 um, y 600 to 700 um), where the new buffers crowd the rows: 0 violations after about 25 passes, then two antenna rounds to 0 nets, 120 minutes in all with a sign-off run beside it. On its own extraction: setup -0.113 ns, TNS -0.33 ns, hold -0.162 ns (worse than the third version), one slew miss (a window-cut gate at 2.76 ns) and no capacitance miss. Sign-off of its layout (``signoff run --only slack,clocks,electrical,antenna,drc,lvs,placement,routing,ir``, with the new ``work`` variable pointing at the copy): setup -0.431 ns inside ``u_strip_cal`` with no ``win_data`` output missing, hold -0.222 ns (``bc_phase`` into ``u_ring_write``), port-register skew 0.60 ns on 32 registers, clock-pin slew 261 ps on one pin at typical, 19 slew pins (SRAM data and address pins) and one capacitance pin, no antenna net, LVS and IR clean. But ``routing`` failed with 8,147 Min Area faults on Metal2, 1,147 on Metal3, 449 on Metal4 and five Metal2 spacing faults, and ``drc`` with 22,057 M2.d, 4,188 M3.d, 1,776 M4.d and 2 M2.b markers, where the round's own detailed route had reported none: stacked vias whose middle layers keep only the via's own enclosure. A new detailed route of such a database stops on non-orthogonal wires at the pins (``DRT-1010``), so the fault lies in the wires that the round writes, not in its repairs.
- A decap top-up per 100 um tile was added to the round afterwards (as at the top, whose round left 15 tiles under 8% without it); it has not been run on the sector.

The round stays out of the flow, and the sector's layout is still the one of the antenna round: its routes are not clean, and a new sector would also mean building the top again, since its views and clock latencies change. The top's own round (runs/pampero-route) met the same routing fault.

Sign-off before and after the antenna round
-------------------------------------------

Sign-off was run on the layout before the antenna round and again on the final layout (``runs/signoff.rst`` has the whole record):

==========================================  ======================  ======================
Figure                                      Before the round        Final
==========================================  ======================  ======================
Standard cells placed (sign-off)            30,744                  30,988
Utilization of the core with the SRAMs      68.7%                   68.8%
Global route overflow                       0 after 35 iterations   (unchanged)
Detailed route violations                   0                       0 after the round
Antenna nets (sign-off)                     192                     2
Setup, worst of all modes                   -0.486 ns               -0.588 ns
Hold, worst of all modes                    -0.168 ns               -0.175 ns
Port-register skew                          0.751 ns                0.770 ns
Clock-pin slew at typical                   189 ps                  203 ps
Slew and capacitance misses at slow         23 and 19 pins          29 and 26 pins
Mean clock latency, slow                    3.35 ns                 3.33 ns
Tree latency in the views (slow / fast)     3.895 / 1.779 ns        3.897 / 1.780 ns
Power (workload, typical), IR drop          24.8 mW, 0.21%          24.7 mW, 0.21%
DRC (kit deck, with fill)                   0                       0
LVS                                         clean                   clean
==========================================  ======================  ======================

The diodes of the antenna round add load to long nets, which moved the worst setup, hold, slew and capacitance figures by a few tens of picoseconds. The first routed sector (commit 6580e85) had setup at -1.831 ns, 317 antenna nets and 6 DRC density faults.

Own checks of the final layout (``make sector-own-checks``): the scan flush passes through all seven chains of ``6_final.v`` (452 flops at most); decap is 8.75% in the worst 100 um tile; spares are under 2% in one 150 um tile (1.90%, at x 450 to 600 um and y 600 to 750 um, band X beside SRAM0's pin edge); and the bands end at 66.2% (S), 68.2% (X) and 66.0% (Y) against the 65% limit that the project's target check applies to the final layout. At placement, before repair, they were 55.7, 51.3 and 55.3%.

Not met or not checked here
---------------------------

* Setup and hold at the port paths and in band S (table above), and the clock-pin slew and port skew: the second timing ECO improves setup and hold (port skew and clock slew were not measured on it), but the antenna round after it does not route (above).
* Two nets over the antenna ratio in the flow's checker after the ECO round (sign-off's count is in the table).
* The spare share in one tile and the final band utilization, above.

Fifth pass
----------

The fourth pass's sign-off misses were traced to three causes, and the flow was changed for each (commit 03e5989):

- Repair on the global routes saw long nets 1.3 to 1.6 times lighter than sign-off's extraction, because the platform's layer values were fitted on small designs and give TopMetal1 none (runs/rc-correlation). The flow now reads the project's layer values.
- Repair sizes buffers from Steiner estimates, and the incremental route that follows can take a net round an SRAM: a window-bank flop of drive 1 was left on 479 fF that way. A post-global-route hook now buffers SRAM pins and drives harder what the global routes show over its limits.
- The strip-input registers were clocked late behind drive-2 clock repeaters of ``repair_clock_nets``. Those repeaters are now made drive 16 before the branches are balanced.

The sector was rebuilt from placement with these changes (synthesis and floorplan unchanged). Global route with repair took 9.4 minutes, and detailed route took 58 minutes on eight threads (17 before), with the router at 93, 37 and 7 violations in its last passes before reaching none. The routed sector then went through the antenna rounds and the new last-violation rounds. Each row below is a sign-off run of slack, clocks, electrical and antenna on the layout after that step (setup at slow in ``func``, hold the worst of all corners):

==========================================  ========  ========  ==========  ===========  ===============  =======
Step                                        Setup     Hold      Port skew   Clock slew   Slew / cap pins  Antenna
==========================================  ========  ========  ==========  ===========  ===============  =======
Fourth pass, final                          -0.588    -0.175    0.770       5 pins       29 / 26          2
Rebuilt, two antenna rounds                 -0.016    -0.102    met         5 pins       2 / 2            0
Spares, ECO pass 1 (clock goal 0.19 ns)     -0.031    -0.351    0.553       met          0 / 1            0
ECO pass 2                                  -0.048    -0.075    0.582       met          0 / 1            0
ECO pass 3 (early port registers)           -0.092    met       0.514       met          1 / 1            0
ECO pass 4 (2% capacitance margin)          -0.352    met       0.508       met          met              0
``sector_id`` bounded in the SDC            +0.070    met       0.508       met          met              0
==========================================  ========  ========  ==========  ===========  ===============  =======

Notes on the rows:

- The antenna rounds took 206 nets to none in two rounds. The spare top-up then added 10 groups in free sites, and its tie nets routed with no violation. The own checks passed from that step on: the worst tiles hold 8.27% decap and 2.47% spares.
- ECO pass 1 buffered 22 clock leaves whose sinks exceeded 0.19 ns of slew at slow, where five pins had missed 150 ps at typical. The round's own timing had no parasitics for the new nets, so the capture registers behind those buffers missed hold by up to 0.35 ns at sign-off. Pass 2 (``GRT-0703``), from a new extraction, took out six of them that its goal did not need, and inserted 296 hold buffers. The first pass's goal is now 0.25 ns, so a rebuild adds only the buffers that are needed, but this layout keeps the 16 that pass 2 found needed.
- Pass 3 clocked early port registers later, with 16 repeaters. Pass 4 did the same with a tighter bound, using 44 repeaters. Those moves raise the mean arrival that the input budgets count from, so the ``sector_id`` paths lost 0.26 ns in pass 4.
- ``sector_id`` is tied to a constant at each of the top's four instances. The SDC now bounds its paths at two core periods with no hold check, as it does for the reset's assertion, in place of the 4.5 ns port budget.
- What remains is port skew: 29 strip-input registers stand up to 8 ps beyond the 0.5 ns bar. The rounds can clock early registers later, but have no way to clock late ones earlier.
- The first whole sign-off run of this layout found the ten tie nets of the spare top-up open (``routing``, ``lvs`` and ``parasitics`` failed on them). The spares had been added with no global route, so their nets had no guides, and the detailed route left them unrouted without reporting a violation. ``flow/common/route_nets.tcl`` gave those ten nets new guides and routed them with no violation (``ECO_NET_PATTERN='spare_eco_*_low'``). The spare step now runs under the global router's incremental mode, as the last-violation round does.

Each pass of the round (``flow/common/eco_final.tcl``) reads an extraction made in a session of its own (``extract_spef.tcl``) and writes the database without extracting. It places new cells in free sites with the others held, and takes out the wires of new and resized cells' nets only. The router finished each pass in 2 to 5 minutes with no violation. Earlier rounds wrote the database after an extraction in the same session, which drops the router's minimum-area patches and left the thousands of Min Area faults of the fourth pass.

This layout is not exactly what a clean ``make`` builds now, for three reasons. The first pass ran with a clock goal of 0.19 ns, not 0.25. Pass 2's removal ran from the layout of that pass. Passes 3 and 4 were added to the make recipe as they were run. The band utilization after repair is 69.2% (S), 70.0% (X) and 67.8% (Y). Before repair, where the floorplan plan bounds it, it is 54.9%, 49.4% and 54.2%.

Sixth pass
----------

The fifth pass's one miss was port skew: 29 strip-input registers (``u_strip_in/beat``) 0.508 ns after the port registers' mean, 8 ps beyond the bar. Their clock path was read on the final layout with sign-off's slow extraction. The leaves are at the sector's south edge (y = 20 to 70 um), below SRAM 0 (y = 393 to 613 um). Their branch left the tree above the SRAM at ``wire10453`` (495, 658 um). The first ECO pass had put a drive-16 buffer beside the branch's far sink (497, 355 um), but the router took the net round the SRAM's east margin: 1,656 um of wire for 305 um of distance, 0.358 pF, 0.56 ns of slew and 0.42 ns of delay at slow. Thirteen other clock nets of the first pass cross SRAM 0 or SRAM 2 the same way, with 1,560 to 1,850 um of wire.

``eco_final.tcl`` gained a step (LATE PORT REGISTERS, commit a048250). From each port register over 0.42 ns after the mean, it walks up the clock path. Where a single-sink net's wire reaches farther from both of its ends than they stand apart, and over 250 um, the step puts a drive-16 repeater at that farthest point of the wire, which lies in the side margin where cells can stand. ``sector.mk`` runs it as a fifth pass and then a sixth pass from a new extraction. Both passes were run on the fifth pass's final layout with ``ECO_PASS`` 5 and 6 (the same commands as the make recipe, through ORFS's ``run`` and ``do-*`` targets, so that ORFS did not rebuild the sector from synthesis for the newer SDC):

- Pass 5 put repeaters on two nets: ``net10452``, reaching 511 um from ends 311 um apart, repeater at (986.4, 324.2) um; and ``net10449``, 608 um from ends 390 um apart, repeater at (970.1, 454.4) um. The early-register step added 13 repeaters from its fresh extraction. The router ended with no violation, and one antenna round was needed.
- Pass 6 took out the two first-pass buffers that the repeaters left with an input slew under the 0.25 ns goal, found no setup miss, and routed with no violation.

``signoff run signoff/sector.toml -j 8 --record`` on the result took 22 minutes and ended ``SIGNOFF PASS`` (28 checks passed; runs/signoff.rst, Sixth pass). Port skew is 0.445 ns at slow, setup +0.074 ns, hold +0.053 ns (fast). An earlier whole run of the same layout failed only because the pending row for the clocks still stood ("nothing fails under the pending row"); the row was removed and the run made again. The own checks pass on this layout (``make sector-own-checks``): all seven chains flush (452 flops at most), decap 8.25% and spares 2.46% in the worst tiles, and the bands at 54.9% (S), 49.4% (X) and 54.2% (Y) before repair, 69.4%, 70.0% and 67.8% after it. The timing views for the top were written from this layout, one corner a session.

The layout is still not exactly what a clean ``make`` builds, for the reasons given under the fifth pass. In a rebuild, the new step already acts in the first four passes, so passes 5 and 6 may find nothing to do.

Eighth pass: a clock tree for each band
---------------------------------------

The clean rebuild of the seventh pass (flow of commit d13f401) failed ``clocks`` at sign-off: 13 port registers up to 0.512 ns from their mean, and two clock pins at 158 ps of slew at typical. Its layout shows the cause the sixth pass met: 27 clock nets cross SRAM0 or the SRAM1/SRAM2 pair and are routed round the macros, at two to five times their span (for example ``net10379``, 1,598 um of wire between pins 302 um apart; ``clknet_5_9_0_clk_regs``, 1,374 um for 247 um). The tree builder made one H-tree over the whole sector, so its upper branches run from band to band straight across the macros, and the ECO passes then put repeaters on the detours.

The tree is now built from the floorplan (commits e359c75 and 122a2fd). ``cts_pre.tcl`` puts a drive-16 root for each band (S, X and Y) in the east margin beside its band, so that the trunk from the clock port at the south-east corner runs up the margin past the SRAMs. Every sink of the clock port's net joins the root of the band whose rows it is on. The boundaries lie across SRAM0 and in the gap between SRAM1 and SRAM2. A clock gate whose registers lie in two bands is cloned, one gate for each band, and each gate is placed among its own registers (three gates; ``u_strip_cal``'s saturation gate had been placed in band X for registers in band S). The tree builder then builds one tree under each band root and each gated net (``-clk_nets``, 88 roots). ``clock_balance.tcl`` adds measured buffers, one at a time, first ahead of each band's ungated tree until it meets its band's mean, and then ahead of the earlier bands' roots until the bands agree within 0.06 ns. The builder moves a root's driver a few microns off the rows, so the roots are legalised with the other cells after the tree.

It was judged at global route, from the placement of the clean rebuild (same netlist and placement, so the two runs differ only from the tree on). The figures are from the flow's own timing with global-route parasitics at the slow corner unless a row says fast (the mean latencies by the same measure as sign-off's port budgets); the port registers here are those joined to a port through buffers only (438, fewer than sign-off's 1,464):

=====================================  ==================  ===============
Global route, slow corner              One tree (d13f401)  A tree per band
=====================================  ==================  ===============
Mean clock arrival, port registers     3.082 ns            2.157 ns
Mean register latency, all 3,359       3.026 ns            2.123 ns
Mean register latency, fast corner     1.501 ns            0.984 ns
Port registers, furthest from mean     0.469 ns            0.206 ns
Worst clock-pin slew                   334 ps              67 ps
Worst setup                            +0.10 ns            +0.57 ns
Worst hold                             -0.11 ns            +0.02 ns
Overflow                               0                   0
=====================================  ==================  ===============

After the tree, the balance step reported band means of 2.164, 2.191 and 2.183 ns (placement estimates, slow), against a single mean of 2.749 ns before.

The first clean run with the new tree (commit 0da15f8) routed the sector in 29 minutes and then stopped at the finish (``PSM-0069``): the band roots had been held (``FIRM``) where they were put, the builder had moved them a few microns off the rows, and their supply pins missed the rails. The roots are now legalised after the tree (commit 122a2fd), and the clean run was started again.

Diodes at the edges
~~~~~~~~~~~~~~~~~~~

The stricter antenna deck (``make antenna-strict``) on the seventh pass's final top found two kinds of gate beyond the router's check. A sector input buffer (``strip_data[112]``) stood at a ratio of 617 behind the top's 520 um Metal2 run from its own buffer, whose diode joined the trunk only through a Metal3 jog. And the macros' own input gates stood at ratios up to 279 inside SRAM 1 and SRAM 0, since the SRAM views give no gate area. ``antennas.tcl`` now puts a diode beside every input port's first gate (237) and beside every SRAM input pin more than 100 um from its driver (261), before global routing. With them, the global route had no overflow and the detailed route ended with no violation in 28 minutes on six threads (a run on the placement above).

The antenna round of the second clean run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second clean run (commit 122a2fd) routed the sector with no violation in 34 minutes. Its antenna round found 159 nets over the ratio and inserted 192 diodes, and its incremental route then converged slowly: 2,514 faults after the first pass, 498 after the ninth, about 120 after the 26th and 4 after the 56th of its 64, over two and a half hours, where the first clean run's round (without the edge diodes) had needed about 27 passes to reach none. The faults lie over SRAM 0 (x 400 to 550 um, y 350 to 600 um), Metal4 shorts and spacing faults with the macro's own Metal4 supply pins, on signal nets that cross the macro (for example ``net3639``, from a window-cut register in band X to a buffer in band S). The SRAM's obstructions on Metal2 to Metal4 are drawn shape by shape, so the detailed router can use the gaps, which the global router does not count.

A trial on the same placement (not committed) closed Metal2 to Metal4 over each SRAM body, 4 um clear of the pin edges, before global routing. The global route was unchanged (same demand, no overflow), the detailed route ended with no violation in 32 minutes, and the antenna round's faults moved up to TopMetal1 over SRAM 0 (spacing and shorts between crossing nets) and fell faster at first: 2,599, 534, 465 and 322 after four passes, 153 after eleven and 41 after fifteen. Neither round had finished when these records were written.

Ninth pass: antennas on the global routes, TopMetal1 at its own pitch
---------------------------------------------------------------------

The second clean run's detailed route (commit 122a2fd) left 159 nets over the antenna ratio. ``check_antennas -verbose`` on its routed database names them: nearly all have one or two gates at 300 to 500 um from their driver, under the 500 um reach of the far-sink diodes in ``antennas.tcl``: 40 window-cut registers in band X to their port buffers, repair buffers to far loads, and read-address and data nets, the violations on Metal3 to Metal5. Diodes at every gate over 250 um with at most two gates would have been 1,780 cells, of which 124 on a violating net; at 300 um, an earlier floorplan had crowded band X with 2,800.

The antenna check on the global routes of the same database named 131 nets, 113 of them among the 159. A lower bar does not catch the rest: at 40% of the limit it names 381 nets, 125 among the 159, since the detailed router's layer choice decides them. ``global_route_post.tcl`` now runs ``repair_antennas -diode_only`` on the global routes with every other cell held (165 diodes in 9 s on that database), and the antenna round after detailed routing takes what is left.

With Metal2 to Metal4 closed over the SRAM bodies as well (the trial above), the third clean run (commit bf4fc70) stood at 596 faults after nine passes of its detailed route, where the trial had reached 7 after five: 465 were TopMetal1 shorts and spacing faults over SRAM 0. The platform's TopMetal1 tracks stand 2.28 um apart, while a minimum wire and its spacing take 3.28 um (the pitch in the kit's technology view), so neighbouring tracks cannot both be used, and the global router counted every track. The sector's TopMetal1 tracks now follow the technology pitch (commit f78aa72). On the third run's tree-stage database the global route then ended with no overflow and a TopMetal1 demand of 2,696 of 32,625 (5,768 of 56,250 before).

The fourth clean run (commit f78aa72, twelve threads) then took the sector from synthesis to global route in about 18 minutes. The antenna check on its global routes named 125 nets and ``repair_antennas`` placed 188 diodes. The detailed route ended with no violation after seven passes in 16 minutes (17,210, 6,681, 6,517, 189, 8, 1, 0 faults). The antenna round found 33 nets, placed their diodes in one round and routed them clean, and four spare groups followed. The first ECO pass (81 nets routed again, seven repeaters ahead of early port registers) took setup from -0.066 to +0.174 ns and hold to +0.080 ns on the sector's own extraction; passes 4 to 6 changed nothing. Its sign-off passed ``slack``, ``clocks``, ``electrical``, ``antenna``, ``routing``, ``lvs`` and the rest it could read, and stopped on the netlist: the band root cells ``clock_band_s``, ``_x`` and ``_y`` had their output nets' names, which Yosys refuses, and the parasitics check missed those three nets. The roots are now ``clock_root_*`` (commit f75cdbe), and a pass that changes no net ends the ECO passes.

The fifth clean run (commit f75cdbe, twelve threads) took the sector from synthesis to its views in 69 minutes: 13 to global route, 19 of detailed route (no violation), 15 for the antenna and spare round (36 nets, two rounds, four spare groups), 18 for the ECO passes (the first, then the third; the second had no clock buffers to mend and the fourth to sixth were skipped after the third changed no net) and 4 for the finish and the three timing views. The tree step's balance reported band means of 2.163, 2.199 and 2.201 ns (placement estimates, slow). Its sign-off ended ``SIGNOFF PASS`` (runs/signoff.rst, Ninth pass). Before and after, at sign-off:

========================================  ========================  ====================
Sector at sign-off                        Clean rebuild, d13f401    Fifth clean run,
                                          (seventh pass)            f75cdbe
========================================  ========================  ====================
Port-register skew (slow, at most 0.5)    0.512 ns                  0.402 ns
Clock-pin slew (at most 150 ps)           158 ps                    59 ps
Mean register latency, slow               3.1 ns                    2.223 ns
Mean register latency, fast               not read                  0.955 ns
Setup, worst mode and corner              +0.098 ns                 +0.227 ns
Hold, worst mode and corner               +0.048 ns                 +0.071 ns (slow)
Decap, worst 100 um tile (at least 8%)    7.58%                     8.79%
Cells placed                              32,089                    31,246
DRC, LVS                                  0, clean                  0, clean
Verdict                                   FAIL (``clocks``)         PASS
========================================  ========================  ====================

The port skew misses the 0.40 ns aimed at by 2 ps; it is inside sign-off's bar of 0.5 ns.
