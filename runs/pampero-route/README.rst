Top level from placement to GDS
===============================

The top level is taken from synthesis to a filled GDS with ``make pampero-final`` on six threads (eight from the fifth pass), against the views of the routed sector (``6_final``, one corner a session). The GDS takes in the sector's own final GDS. The sector is 1006.08 x 1629.18 um, so the die is 4125.12 x 2209.38 um.

The current layout is that of the clean runs of ``make signoff`` of commits 5e55a0b and f2e26a8 (release 1.0.3, byte-equal final databases; runs/signoff.rst, Thirteenth and Fourteenth passes); the sections below record the earlier passes, among them the tenth pass's second clean run (commit 17595e1, section Tenth pass). The seventh pass's layout (section Seventh pass) was the sixth pass's final layout taken through two more ECO passes of the flow of commit c1104cc, in a work folder of its own (``PAMPERO_WORK=build/pampero_d``). The earlier passes are recorded in their own sections; the sections up to Results record the second pass, commit bb3af75.

.. image:: layout.png

The picture is the flow's routing view of ``6_final.odb`` from the clean run of ``make signoff`` of commit f2e26a8 (release 1.0.3, runs/signoff.rst, Fourteenth pass; the clean run of 5e55a0b drew a byte-equal picture), the sectors drawn as their abstracts.

Clock tree
----------

The tree is built in three parts around the tree builder (``cts_pre.tcl``, ``cts_post.tcl``):

- The tree builder makes the core tree of the top band's registers and clock gates from the west ``clk`` pin, and the ``ring_clk`` tree on its own. The sectors' and tables' clock pins are taken off ``clk`` before it runs.
- A trunk of ``sg13g2_buf_8`` repeaters, at most 400 um apart, runs from the ``clk`` pin up the west margin and east across the corridor to the point between the clock pins of sectors 1 and 2, and splits twice, so every sector pin sees the same wire and the same buffers. A ``sg13g2_buf_16`` drives each sector pin.
- Each table's clock pins get a buffer of their own, a sibling of the buffer that clocks most of the flops on its DOUT pins. Where those flops sit behind a clock gate, the buffer hangs on the gate's ungated input.

The sector's own tree latency is read from the ``max_clock_tree_path`` arc of its views, and buffers go in at the root of the core tree until the top's registers see the edge that much after the sector pins::

    [INFO FLW-0936] slow: sector pins at 2.588 2.592 2.584 2.587 ns, view latency 2.661 ns, top registers at 5.267 ns mean
    [INFO FLW-0936] fast: sector pins at 1.303 1.305 1.299 1.301 ns, view latency 1.371 ns, top registers at 2.601 ns mean

The read address is computed from ``clu_bx`` and ``clu_bcr`` in the cycle they arrive. After the 4.2 ns input delay and the 5% derates on a 4.5 ns tree, these paths have about 3.1 ns, and the registers they end on were clocked up to 0.3 ns before the mean. Every register whose worst path starts at a cluster pin with less than 0.6 ns of slack now gets ``sg13g2_buf_2`` repeaters ahead of its clock pin, up to 0.35 ns after the mean. Port registers may stand 0.5 ns from it::

    [INFO FLW-0943] 40 skew repeaters ahead of 31 cluster input registers, top registers at 5.273 ns mean

After the tree the SDC is read again, the nets are sized against the slew and capacitance margins, and setup is repaired with ``scan_en`` and ``test_mode`` held at 0. Without that, paths from those pins through the reset and test logic (246 ns of negative slack at the core period, none of them timed so at sign-off) took the repair's effort, and the real cluster and peak paths were left at drive 1. Hold is repaired with both pins free, so that the shift paths are covered. The same is done again on the global route, whose parasitics come closer to the extracted ones.

Power grid
----------

The workload's power is 102.4 mW, of which each sector draws 22.2 mW, about 18.5 mA at 1.2 V. A sector's supply pins are 5 um TopMetal1 strap ends, 10 um deep, at its south and north edges: 11 for VDD and 12 for VSS on each edge, 42.5 um apart and alternating. Sign-off models a sector as one node joined to all its pins, so each sector must be reached well at one of its edges at least.

In the first grid both nets' end straps had to lie over the 10 um deep pins, which left each 3.5 um wide. The north straps were fed only at the taps and cut by the other net's tap gaps, and the south end straps only at the channel stripes, 1,026 um apart. At sign-off 71 mA of the 85 mA came in at the three north VDD taps, and sector 2 hung on 1,300 um of 3.5 um TopMetal2 from the tap at x = 3421 um (0.0145 / 3.5 x 1300 = 5.4 ohm).

The grid is now built as follows (``pdn.tcl``, ``taps.tcl``):

- Under each sector, a TopMetal1 stripe of its net stands on every supply pin, 5 um wide, which the pins' positions in the sector's LEF fix. A TopMetal1 link joins each stripe's end to its pin, because pdngen trims a stripe back to its last via.
- The band has five TopMetal2 pairs of 25 um straps, 5 um apart, ground below power (they were 10 um). The top pair ends 4.5 um under the sectors.
- The north margin holds one pair of 9.28 um straps inside the core, ground nearer the sectors. pdngen drops the stripes over the sectors, so each north pin gets a TopMetal1 link across its own strap (the power links pass under the ground strap) and a TopVia2 array of 2 x 4 cuts there.
- A TopMetal1 pair in each channel and side margin joins the band to the north straps.
- The taps stay three a rail on each long edge, 100 um apart near W/6, W/2 and 5W/6. The outer strap of each edge belongs to one net (VSS south, VDD north), and the other net's taps pass through gaps in it. A tap of the outer net moves onto the nearest stripe position of its net, which keeps it on the strap after pdngen trims the strap at the gaps.

The power grid script reports each tap, and ``[power]`` in ``signoff/pampero.toml`` takes a point on each stub 2 um inside the die. For the 2209.38 um die the north points are at y = 2207.38 um.

Rows and the tables
-------------------

``cut_rows`` left rows through the parts of the tables where their LEF has no Metal1 obstruction, and the followpin rails there touched the tables' own Metal1 (17,258 places at LVS). ``rows.tcl`` now cuts every row at each macro with its 10 um halo, the same as the placement keep-out, and drops pieces under 30 um, which would reach only one net's stripe. No Metal1 supply shape lies within 5 um of a macro in the floorplan.

Changes and their causes
------------------------

======================================  =============================================================
Change                                  Cause
======================================  =============================================================
Band 450 -> 550 um, die 2109 -> 2209    121 tiles over table 0 one track short after the tree, decap
                                        and diodes; the 321 um corridor routes with no overflow
No pdngen via stacks in the corridor    Two strap pairs over table 0 took a quarter of the Metal3 and
and the strip under each table          Metal5 tracks there (47 overflow at placement)
Diodes at the sector edges              The sector's abstract has no antenna values
(``antennas.tcl``, 2,324)
Table clock from the ungated net        The gate-level bench of sign-off read 0xffff from both tables:
                                        the tables had been clocked behind the collar's clock gate
Stripes and links on every sector       Static drop 1.79% on VDD (21.5 mV at sector 2, at most 1%)
supply pin, 25 um band straps, 9.28 um
north straps
Rows cut at the tables with the halo    Metal1 rails touched the tables' Metal1 at 17,258 places
Skew repeaters on cluster input         Setup -0.783 ns from ``clu_bx`` into the read address
registers
Repair in the functional mode, setup    Phantom test-mode paths took the repair; setup -0.79 ns and
margin 0.5 ns, hold margin 0.1 ns,      hold -0.067 ns after routing with repair after the tree only
repair on the global route again
Slew margin 50%, capacitance margin     Slew at 13 diodes, 863 fF on ``u_regs.cfg_en``, merge outputs
55%                                     up to 357 fF (at most 300)
Antenna repair on the global route      Five merge-stage nets over the ratio after two rounds after
(two rounds), three after detailed      detailed routing
routing
Merge columns two flops wide, decap     Tiles under the sectors at 5.99% decap and 1.75% spares
and spare top-up after the diodes
Project fill rules (``FILL_CONFIG``)    Metal1 to Metal4 under the kit's 35% global density
Tree leaf diameter 60 -> 45 um          Clock-pin slew 159 ps at typical on the ring reset synchroniser
======================================  =============================================================

Results
-------

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Global route overflow                       0
Detailed route violations                   0
Antenna diodes                              2,324 at the sector edges, 57 + 3 at global
                                            route, 51 + 13 + 1 in three rounds after
                                            detailed routing; 0 nets left
Decap and spares at insertion               3,735 decap cells, 948 spare cells; top-up
                                            of 43 decap cells and 22 spare groups
Decap, worst 100 um tile (final)            9.15%
Spares, worst 150 um tile (final)           2.84%
TM2.bR                                      pass
Scan flush, 36 chains with the sector       pass, 452 flops at most
Four-state reset, final netlists            pass, no control output unknown
Static drop at the six taps a rail          VDD 0.26% (3.1 mV), VSS 0.29% (3.5 mV)
LVS, the top's own items                    clean (the Metal1 rails no longer touch
                                            the tables)
``make pampero-final`` to routing           75 minutes on six threads, beside other
                                            runs
==========================================  ==========================================

The sign-off verdicts and timing are in ``runs/signoff.rst``: setup -0.577 ns from the centre merge into the peak logic, hold -0.098 ns into the sectors' ``cfg_wdata`` pins, clock-pin slew 302 ps at typical at the ring reset synchroniser, and one spare tie net that the extraction reads as partly without parasitics.

Third pass
----------

The top was built again from synthesis with ``make pampero-final`` on eight threads (commit 0a089dc), against the same sector views, after the sign-off of the second pass had named four faults of the top itself:

======================================  =============================================================
Change                                  Cause
======================================  =============================================================
Far clock sinks gathered in clusters    One reach buffer at the centre of all far sinks of a net left
of 150 um, each with a buffer fed       the ring reset synchroniser 540 um from it: 302 ps of clock
through ``sg13g2_buf_8`` repeaters      slew at typical on 6 pins
300 um apart; a far clock gate gets
one buffer beside it
Hold repaired with 0.4 ns of            The register file's ``cfg_wdata`` reached the sector pins
uncertainty on the sector clock pins    0.098 ns inside their hold time after extraction, since the
(flow only; the SDC is unchanged)       core tree came out 0.26 ns earlier against the sector trunk
Setup margin 1.0 ns, placement repair   The centre merge into the peak logic read 1.16 ns worse after
in the functional mode                  extraction than at global route (-0.577 ns at sign-off)
One tie cell for each spare cell        A tie net shared by a spare group ended on 12 pins within a few
(``spare_ties.tcl``)                    um, and the extraction read it as partly without parasitics
Own fill rules without TopMetal2        The top's TopMetal2 fill landed on the sectors' own, merged
                                        wider than 10 um (48 TM2Fil.a1) and took TopMetal2 to 76.79%
Filler cells over 10 um from logic      Activ at 31.74% (at least 35%): three quarters of the top band
removed before the metal fill           is filler cells, with 20 to 30% Activ
(``filler_trim.tcl``, 306,616 cells),
Activ filler drawn in their place on a
copy of the GDS (``activ_fill.py``)
======================================  =============================================================

The flow's own lines::

    [INFO FLW-0944] 42 buffers beside clock sinks over 150 um from their driver
    [INFO FLW-0943] 70 skew repeaters ahead of 45 cluster input registers, top registers at 6.467 ns mean
    [INFO FLW-0949] 306616 filler cells away from logic removed
    after: Activ 37.53%, GatPoly 16.55%
    ACTIV FILL PASS

Synthesis to GDS took 62 minutes (46 of them in detailed routing with its three antenna rounds) and the Activ fill 5. Global route had no overflow and detailed routing ended with no violations. The flow's checker left 2 nets over the antenna ratio.

Sign-off of this layout (``runs/signoff.rst``) passes ``clocks`` and ``parasitics`` now, and the merge-to-peak paths no longer lead the setup list. What is left at the top itself: setup -0.549 ns from ``clu_bx`` into the crossing's read address (9 endpoints), hold -0.013 ns at slow on one scan path into the lookup's table address, two hold buffers at 329 and 325 fF (at most 300), and the 2 antenna nets. The cluster paths were -0.322 ns at global route in the second pass and -0.406 ns against a 1 ns margin in this one. In sign-off's worst path the input budget counts from the mean clock arrival (6.03 ns at slow), while ``u_xing.bc_rd_addr[7]`` is clocked at 5.43 ns, 0.6 ns before it; its logic from ``clu_bx`` takes 3.4 ns. The skew repeaters ahead of 45 cluster input registers did not reach the read-address registers after extraction.

Fourth pass
-----------

The machine was replaced, so both levels were built again from a clean folder: the sector with ``make sector-abstract`` (38 minutes on eight threads, with the same sign-off figures as before, runs/sector-route) and the top with ``make pampero-final`` against its views (36 minutes from synthesis to the Activ fill on eight threads). The tree stage's cluster-input threshold was 1.2 ns in this build (``cts_post.tcl``). Sign-off of that layout's timing still found ``u_xing.bc_rd_addr[7]`` 0.545 ns short from ``clu_bx[2]``: its clock pin at 5.40 ns at slow behind one skew repeater, the input budget counted from a register at 6.00 ns, and 3.4 ns of logic (an input buffer, a carry chain of nand2 pairs and the final and-or gates) ahead of a setup time of 0.36 ns. Its drc passed (0 markers; the min-area markers inside the sector's cell are inside a black box that passed on its own, so they are not counted), and five hold buffers drove 306 to 350 fF.

A round after detailed routing (``eco.tcl``, ``make pampero-eco``) was written for these misses. It works from the routed top's own OpenRCX extraction and routes the whole top again:

=====================================  =====================================================
Step                                   Result on this top
=====================================  =====================================================
Own timing before (slow, ``func``)     setup -0.457 ns, TNS -1.445 ns; hold -0.127 ns
Cluster-input skew                     9 ``sg13g2_buf_2`` ahead of 10 registers, each kept
                                       within 0.4 ns after the mean arrival (5.650 ns)
Electrical and weak drivers            459 drivers upsized, 246 ``sg13g2_buf_8`` beside
(1.2 ns, 200 fF)                       drivers; after the hold repair 267 and 226 more
Repair                                 13 cells sized for setup (0.2 ns margin), 96 hold
                                       buffers (0.15 ns)
Decap and spares top-up                160 decap cells, 2 spare groups
Global route                           0 overflow
Detailed route, diodes                 0 violations; 34 diodes on the global routes, then
                                       85, 6, 3 and 1 nets over the ratio after each of
                                       the three rounds (119, 7 and 4 diodes)
Own timing after                       setup -0.176 ns, TNS -0.368 ns; hold +0.035 ns; no
                                       slew or capacitance miss
=====================================  =====================================================

The round took 34 minutes on eight threads, and with the finish and the Activ fill ``make pampero-final`` took 37. A first trial without the skew bound put the read-address registers 0.83 ns after the mean at slow: setup passed and hold missed by 0.017 ns at fast on a scan path into one of them, but sign-off's clocks check failed its port-register bar of 0.5 ns (they are port registers), so the bound of 0.4 ns was added. The first run with the bound left 15 of 91 decap tiles under 8% (0.85% at worst), since the new buffers and drives grew the tiles, so the top-up step was added and the round run again from the routed database; the figures above are that run's.

Sign-off of the round's layout (slack, electrical, clocks and antenna) had setup -0.208 ns on the same read-address paths (7 endpoints, TNS -0.78 ns), hold and clocks passing, one antenna net (``net11727`` on Metal3, ratio 499, which the three rounds did not clear) and one hold buffer of the global-route repair at 327 fF (``hold14722``, a ``sg13g2_buf_16`` and a ``sg13g2_buf_1`` on a long wire); the flat timing on it read -0.313 ns on those paths. The project's own checks passed (decap and spares per tile, scan flush, reset simulation, TM2.bR, targets). But the whole sign-off run on it found, in ``routing``, the via stacks of the re-routed nets under the minimum metal area (Min Area on Metal2 to Metal4, 10,000 faults in each of two tiles, where the report stops), although the round's own detailed route had ended with none, and a new detailed route of its database stopped on non-orthogonal wires at the ports and sector pins (``DRT-1010``). The sector's round met the same (runs/sector-route). That run was stopped, and the round was taken out of the flow: the final top is the layout before it, whose sign-off is in ``runs/signoff.rst``.



Not run or not checked
----------------------

- The Activ filler is drawn by the project's script on the GDS, not by the flow; its own density figures are checked against the kit's deck by sign-off's ``drc``.
- Filler cells are absent wherever no cell stands within 10 um, so those rows are not continuous in the layout; the NWell is left to the cells that remain.
- The post-route round's routes are not clean (above); why its detailed route leaves via stacks under the minimum area and writes wires that the router can't read back was not found. Routing the round's placement in the flow's own global and detailed route stages, from a database of its own, was not tried.
- Even with the round, the cluster-input paths stayed 0.21 ns short: the skew that would close them breaks the port-register bar, so what is left is logic, the read address's carry chain from ``clu_bx``.
- The round's weak-driver pass runs before its last hold repair, so a hold buffer's net could stay over the capacitance limit (one, at 327 fF).

Fifth pass
----------

The top was built again from synthesis after RTL change d387faa. The read address is now one of two sums with bit 8 flipped, which takes 0.2 ns off the ``clu_bx`` path at synthesis. The build used the flow of commit 03e5989 (calibrated layer parasitics, a post-global-route electrical hook, the last-violation round) against the sector's views of this pass. Scan stitching needed one new rule: with 18 fewer registers and a new placement, the last clk chain (``scan_in[34]``) held no flop that reset clears. The stitcher now swaps one in from a neighbour (``reset_leaf[3]``).

================================  ============================================================
Step                              Result
================================  ============================================================
Synthesis to the tree             7 minutes on eight threads; the sector pins at 2.53 ns at
                                  slow and the view's latency 3.58 ns took 29 delay buffers
                                  ahead of the core tree; 54 skew repeaters ahead of 52
                                  cluster-input registers
Cluster-input skew on a trial     mean arrival 6.412 ns (147 port registers) and 6.325 ns
global route                      (all); the read-address registers were already 0.25 to
                                  0.35 ns after it, so the 0.4 ns bound left room for 6
                                  repeaters on 7 registers (setup -0.69 ns before, at the
                                  trial route's estimate)
Global route and repair           0 overflow; 664 buffers for slew and capacitance, 401
                                  cells sized and 193 buffers for setup, 29 hold buffers;
                                  the post-route hook found no miss left (6.7 minutes)
Detailed route                    0 violations, 19.9 minutes
Last-violation round, pass 1      own extraction: setup -0.465 ns, hold -0.230 ns; one clock
                                  leaf buffered, 8 cells sized, 34 hold buffers, 53 nets
                                  routed again, two antenna rounds
Pass 2                            stopped in its repair (``RSZ-0074``, no global route to the
                                  moved pin of a cell that pass 1 had resized), so the top
                                  keeps one pass
Decap top-up                      56 cells in the three tiles under 8% (5.08% at worst); the
                                  router mended the 53 spots they touched
================================  ============================================================

The read-address paths stay short of setup. The registers already stand at the mean clock arrival, and sign-off's port-register bar of 0.5 ns from the mean leaves no room to clock them later. The budget is counted from a reference register's late arrival and the capture from the early one, with 5% derates on a 6 ns tree, so the input budget loses about 0.6 ns to the derates. No reconvergence credit applies between a reference pin and a register.

Sixth pass
----------

The fifth pass's top missed setup by 0.482 ns on ``clu_bx`` into the read-address registers (``u_xing.bc_rd_addr``). Commit 4527943 moved the first read address into a module that synthesis keeps (``rtl/top/read_address.sv``), which took 0.57 ns off the path at synthesis. The top was then built twice from synthesis, both times on eight threads. The first build ran against the fifth pass's sector views up to its detailed route, and its ECO pass against the views written from this pass's final sector (runs/sector-route, Sixth pass), which have the same LEF and arcs within 2 ps of the old ones. The second build read the new views throughout. The work is recorded as it was run. The ORFS steps after the detailed route were run through its ``run`` and ``do-*`` targets, the same commands as the make recipe, so that ORFS did not start again from synthesis for the newer sector views.

First build (``build/pampero``, flow of commit 9355355):

================================  ============================================================
Step                              Result
================================  ============================================================
Synthesis to global route         at global route the flow read -1.052 ns. Eight ``rebuffer``
                                  cells in series (buf_1 and buf_2 on 60 um of the new module,
                                  1.1 ns) stood on the path: ``rebuffer_chains.tcl`` matched
                                  names beginning with ``rebuffer`` and missed cells named
                                  after the kept module. It now matches the name after its
                                  last divider, removes chains by hand, and runs again on the
                                  global routes (commit 9355355). The top was built again from
                                  the tree.
Tree and global route again       35 chain cells out after the tree's repair, 14 on the global
                                  routes; -0.664 ns at global route, -0.064 ns on the same path
                                  at placement parasitics
Detailed route, ECO pass 1,       own extraction before the pass: setup -0.504 ns; one clock
decap top-up                      leaf buffered, 64 hold buffers, 69 decap cells
Sign-off (``-j 6``)               setup -0.492 ns (14 endpoints, the same path), hold +0.055
                                  ns (fast), port skew 0.467 ns; drc, lvs and every other
                                  check passed; the run failed only the pending row of
                                  ``levels``, which no longer failed once the sector passed
================================  ============================================================

The first build's path, read from its sign-off report: the input arrives 4.2 ns after the reference register's late clock (5.63 ns), the read-address logic takes 2.5 ns, and 0.86 ns follow it, in the select of ``xing_ctrl`` and the wire to ``bc_rd_addr[7]``, 186 um from its select. The register grid of ``registers.tcl`` spread the nine bits over 240 um. Commit f985f66 puts them in a block three columns wide over the ``clu_bx`` pins, the rest of the grid above it. It also adds a step to the last ECO round that clocks the registers of short input paths later while they stay within 0.45 ns of the port registers' mean (sign-off's bar is 0.5 ns). Commit 75029d6 adds a buffer ahead of slow register data pins near setup, and lets the round go on when the repair stops on ``RSZ-0074``.

Second build (``build/pampero_b``, ``PAMPERO_WORK``, flows of commits f985f66, 75029d6 and 41c31eb), the final layout:

================================  ============================================================
Step                              Result
================================  ============================================================
Synthesis to global route         54 chain cells out after the tree's repair; -0.469 ns at
                                  global route, +0.032 ns on the path at placement
                                  parasitics
Detailed route                    0 violations
ECO pass 1 and decap top-up       own extraction before the pass: setup -0.164 ns; one clock
                                  leaf buffered, 38 hold buffers, 45 nets routed again, one
                                  antenna round; 67 decap cells. This pass ran with the step
                                  of commit f985f66 written into its script while it ran: the
                                  script's end then read as junk and stopped the session
                                  after its database was written, so the decap top-up was
                                  started by hand.
ECO pass 2                        before: -0.200 ns. Two repeaters ahead of four read-address
                                  registers; 3 hold buffers; 9 nets routed again
ECO pass 3                        before: -0.033 ns (``bc_rd_addr[8]``, no room left under
                                  the bar). Its first run stopped in the setup repair
                                  (``RSZ-0074``, also without buffering) and wrote nothing;
                                  with commit 75029d6 it put buffers ahead of two slow data
                                  pins and routed 6 nets again with no violation
Sign-off of slack, clocks and     setup +0.032 ns, hold +0.097 ns; clocks and electrical
electrical (``--only``)           pass. The whole run then ended ``SIGNOFF PASS``, but the
                                  flat timing missed 0.181 ns on five read-address bits
                                  (runs/flat-timing), each behind a slow select
ECO pass 4, first version         buffers beside the last select of six bits within 0.25 ns
(discarded)                       of setup: the top's setup fell to -0.032 ns on
                                  ``bc_rd_addr[0]``, whose long wire (43 fF, 0.64 ns of slew)
                                  came one gate earlier; flat -0.246 ns. The third pass's
                                  layout was restored from its copy
ECO pass 4 (commit 41c31eb)       from the third pass's layout: buffers beside 13 drivers along
                                  the worst paths to registers within 0.25 ns of setup, each
                                  the only load of its net at over 0.3 ns of slew; 14 nets
                                  routed again with no violation. This is the final layout
================================  ============================================================

The second build's second pass was also signed off in full before the third pass was ready: setup -0.037 ns on one endpoint (``bc_rd_addr[8]``), the rest as far as it ran. That run was stopped for the third pass's. The third pass's layout was signed off in full (``SIGNOFF PASS``, setup +0.032 ns, hold +0.097 ns) and recorded at commit 5d40e72 before the fourth pass replaced it. The whole sign-off of the final layout is in runs/signoff.rst (Sixth pass).

Tenth pass
----------

The clean run of ``make signoff`` of commit c584565 built the top in 85 minutes on eight threads, from synthesis (13:47 UTC) to its filled GDS, three ECO passes among them (runs/signoff.rst, Tenth pass):

=====  ==========================================  ================================================
Pass   Flow's figures at its start (slow/fast)      What it did
=====  ==========================================  ================================================
1      setup +0.008 ns, hold -0.155 ns              root balance, 4 buffers; 2 skew-chain buffers
                                                    out (``FLW-0811``: leaves at 5.316 and 5.313 ns
                                                    against a mean of 4.830 ns); 8 slow-data-pin
                                                    buffers; 27 nets routed again
2      setup +0.209 ns, hold +0.075 ns              2 more skew-chain buffers out (5.266 and 5.291
                                                    ns against 4.814 ns); 1 slow-data-pin buffer
3      setup +0.238 ns, hold +0.082 ns              nothing late, no net changed; passes 4 to 6
                                                    skipped
=====  ==========================================  ================================================

Each pass's antenna rounds left one net over the ratio, ``u_merge_west.west[26]``, which failed sign-off's ``antenna`` (runs/signoff.rst, Tenth pass, cause and fix). Sign-off: port-register skew 0.425 ns, setup +0.226 ns, hold +0.089 ns, DRC 0, LVS clean.

The second clean run, of commit 17595e1, built the top in 60 minutes. Its first ECO pass (setup -0.206 ns, hold -0.118 ns at its start) added 2 root buffers, took 4 gates over the antenna ratio through three rounds and cleared one decap cell beside a gate; the second (setup +0.083 ns, hold -0.037 ns) routed 13 nets again and cleared the last gate in one round; the third (setup +0.133 ns, hold +0.087 ns) changed nothing. No skew-chain buffer was taken out in any pass. Sign-off: ``SIGNOFF PASS``, port-register skew 0.404 ns, setup +0.146 ns, hold +0.089 ns.

Seventh pass
------------

Flat timing of the sixth pass missed setup by 0.083 ns on ``clu_bx`` into the read address (runs/flat-timing). The cause is in the clock tree, not the logic. The tree step sizes the delay chain at the root of the core tree from placement estimates, and these put the top's registers at 6.112 ns at slow against 5.380 ns after extraction. Timed flat, the sectors' registers stood at about 5.61 ns, so the top's registers saw the edge 0.23 ns before them, and the cluster inputs' budget, which counts from the mean of both, ended that much later for the top's registers that capture them. Slowing the chain's cells in sta (instance derates on ``clk_delay_*``) showed the effect before any layout change:

==============================  ==================  ===================  ============================
Chain slower by (slow corner)   Flat mean arrival   Flat worst setup     Worst flat hold, sector to top
==============================  ==================  ===================  ============================
0 (sixth pass)                  5.583 ns            -0.083 ns            +0.97 ns
about 0.2 ns                    5.607 ns            +0.050 ns (table)    +0.905 ns
about 0.5 ns                    5.644 ns            +0.050 ns (table)    +0.590 ns
==============================  ==================  ===================  ============================

The top's own timing does not change with the shift, since both its registers and its port budgets move with the chain. Paths from input ports into the sector pins lose it in the top's own run (1.42 to 1.17 ns of setup at 0.23 ns).

Commit 1dea860 adds ROOT BALANCE to the first ECO pass (``eco_final.tcl``): with the level's own extraction loaded, ``sg13g2_buf_2`` cells go ahead of every load of the clock port but the sector trunk, 0.1 ns each, until the top's register mean meets the sector pins' mean arrival plus the sector's own mean register latency, which the sector's sign-off reports (3.140 ns at slow). ``make signoff`` therefore signs the sector off first. The step was tried on copies of the sixth pass's final layout:

==================================  ============================================================
Step                                Result
==================================  ============================================================
ECO pass 1, first version           one buffer only, since ``insert_buffer`` appends a number to
                                    the name given and the next load was looked up by that name
ECO pass 1 (copy ``pampero_c``)     three buffers, register mean 5.384 -> 5.658 ns (sectors
                                    5.667 ns); routed with no violation
ECO pass 5 on ``pampero_c``         the slow-data-pin step put a ``sg13g2_buf_4`` ahead of an
                                    earlier pass's buffer on the table read into
                                    ``u_regs.access_rdata[15]``; sign-off's slack then read
                                    -0.190 ns there (+0.050 ns before). Commit 30418fd gives no
                                    second buffer to a load that is a buffer
ECO pass 6 on ``pampero_c``         the setup repair crashed (signal 11 in its unbuffering move,
                                    on a long-wire buffer ahead of the table read). Commit
                                    c1104cc repairs the top's setup with
                                    ``-skip_buffer_removal``. That copy was given up
ECO pass 1 (copy ``pampero_d``,     three buffers, register mean 5.384 -> 5.658 ns; no slow-data
flow of commit c1104cc)             buffer; 2 nets routed again with no violation
ECO pass 2 on ``pampero_d``         own extraction: port-register mean 5.677 ns; no repeater,
                                    no buffer, no repair needed, 0 nets routed again. This is
                                    the final layout
==================================  ============================================================

Both passes ran through the ORFS ``run`` and ``do-*`` targets with the make recipe's commands on four threads (``NUM_CORES=4``), followed by ``make pampero-activ-fill``. The flow's ``make pampero-final`` runs the same round as the first of its four passes on a newly routed top; that was not rebuilt to the end here (README, Reproduction). Sign-off of the final layout: ``SIGNOFF PASS``, setup +0.050 ns, hold +0.097 ns, port-register skew 0.453 ns about a mean of 5.672 ns (runs/signoff.rst, Seventh pass). Flat, every mode and corner now meets timing (runs/flat-timing, Seventh pass).


A clean rebuild of the top by the committed flow (flows of commits dd0aa8b and 43ca604, in a clean clone, against a sector rebuilt there) took 44 minutes from synthesis to detailed route on eight threads, with the sector's sign-off running beside it. The tree step's balance again read the top's registers at 6.061 ns from placement estimates; after extraction the first ECO pass found them at 5.286 ns against the sectors' 5.732 ns and added four root buffers (5.653 ns). That pass first stopped with ``ODB-1200``: SHORT INPUT PATHS asked for two repeaters ahead of three read-address registers, and the second ``insert_buffer`` named the clock net that the first had emptied (fixed in commit 43ca604). ``make pampero-final`` then took 34 minutes for the four passes, decap top-up, finish and Activ fill. Before each pass the round's own timing read -0.266, -0.131, -0.035 and -0.031 ns; the second pass's repair stopped on ``RSZ-0074`` and the last two found nothing to change on the table read into ``u_regs.access_rdata[3]``. Sign-off read -0.031 ns there, and port-register skew 0.558 ns, since the two repeaters, counted at 0.1 ns each, put those registers 0.56 ns after the mean (runs/signoff.rst, Seventh pass).
