Top level from placement towards GDS
====================================

The top level ``pampero`` was resynthesised with the restructured peak logic, placed again and taken through the clock tree with ``make pampero-cts``, then into global routing with ``make pampero-grt``, on 6 threads. Global routing ended with 121 overflows, so the route was stopped there and detailed routing, fill and GDS were not run. Every figure rests on the sector's placed abstract (ideal clocks inside the sector) and on placement parasitics, so every figure is an estimate.

Clock tree
----------

The tree is built in three parts around the tree builder (``cts_pre.tcl``, ``cts_post.tcl``):

- The tree builder makes the core tree of the top band's registers and clock gates from the west ``clk`` pin, and the ``ring_clk`` tree on its own. The sectors' and tables' clock pins are taken off ``clk`` before it runs.
- A trunk of ``sg13g2_buf_8`` repeaters, at most 400 um apart, runs from the ``clk`` pin up the west margin and east across the corridor over the tables to the point between the clock pins of sectors 1 and 2. It splits there and again between sectors 0 and 1 and sectors 2 and 3, so every sector pin sees the same wire and the same 13 buffers. A ``sg13g2_buf_16`` drives each sector pin.
- Each table's ``A_CLK`` and ``A_BIST_CLK`` get their own buffer, a copy of the leaf buffer that clocks most of the flops on the table's DOUT pins, driven from the same net.

The sector's own tree latency is read from the ``max_clock_tree_path`` arc of the ``clk`` pin in the sector's slow and fast Liberty views, at run time. Buffers are then added ahead of the core tree, a batch at a time, until the mean clock arrival at the top's registers equals the arrival at the sector pins plus that latency. With the present views this took 19 ``sg13g2_buf_2``::

    [INFO FLW-0936] slow: sector pins at 3.222 3.226 3.218 3.221 ns, view latency 1.855 ns, top registers at 5.145 ns mean
    [INFO FLW-0936] fast: sector pins at 1.641 1.644 1.638 1.640 ns, view latency 0.863 ns, top registers at 2.576 ns mean

So the sector's flops see the edge 0.07 ns before the top's at both corners. Note that 1.855 ns is mostly the view's clock pin of 2.28 pF behind one buffer, since the placed sector has no tree yet. The routed views will give a much smaller figure, and the chain will shorten by itself.

The SDC is then read again with ``clock_tree_built`` set, and timing is repaired. That repair strung rebuffer cells in series, 45 of them on one ``test_mode`` branch, so ``rebuffer_chains.tcl`` removes every chain of four or more before and after it, and setup is repaired again by sizing alone. Decap follows, then detailed placement.

Congestion
----------

The placed run left 47 overflows, all horizontal, in two narrow columns over table 0 (x = 1598 to 1612 um and 1663 to 1677 um), from the corridor under the sectors down to the die edge. Those columns are the two TopMetal1 strap pairs over the table, whose via stacks to every Metal1 rail took about a quarter of the Metal3 and Metal5 tracks there. ``pdn.tcl`` now keeps pdngen from dropping stacks in the corridor above and the strip below each table, and those rows are fed along Metal1 from the neighbouring pairs.

After the clock tree the overflow rose to 121 (Metal3 50, Metal5 65), still all over table 0, now over its whole east half (x = 1591 to 1700 um) and at every height of the band, over the table itself too. The nets in those tiles are again the west stage's outputs to the centre (``u_merge_centre.west``, 406 of the listed nets) and sector 1's windows (``u_merge_west.east``, 267). The tree's 488 clock nets are routed first with a double-spacing rule, and the router dropped that rule on some of them to relieve congestion (``GRT-0273``). The 2,756 decap cells and 2,324 diodes add no wire but crowd the pins in those tiles.

========================  ===========================  ==============================
Figure                    Placed run (before)           This run
========================  ===========================  ==============================
Placed setup WNS / TNS    -0.157 / -0.305 ns            -0.175 / -0.211 ns
Setup after the tree      not run                       -0.460 / -5.19 ns (``func``)
Hold after the tree       not run                       +0.030 ns (fast)
Global route overflow     47 (Metal3 9, Metal5 38)      121 (Metal3 50, Metal5 65)
Spare cells               none                          666
Decap cells               none                          2,756
Diodes at sector edges    none                          2,324
Run time                  2 min 56 s (placement)        4 min 20 s (tree),
                                                        17 min 21 s (global route)
========================  ===========================  ==============================

Timing after the tree is at the slow corner with ``scan_en`` and ``test_mode`` held at 0. The worst paths are the ``clu_bx`` paths into the crossing control (``u_xing.next_slot_base[5]``, -0.460 ns). With the test ports free, as the flow times them, the worst slack is -1.637 ns, on ``scan_en``, ``rst_n`` and ``test_mode`` into sectors 2 and 3. Those inputs carry setup arcs of up to 4 ns in the placed view, because its reset and scan enable nets are not buffered yet.

Own checks on ``4_cts.odb``
---------------------------

- ``check_targets.py``: pass.
- ``make check-tiles``: fail. Decap is 0% in the 100 um tile (1100, 400) to (1200, 500) and under 8% in five more, and spares are 1.57% in the 150 um tile (1050, 300) to (1200, 450). Those tiles hold the west merge stage's registers, which ``registers.tcl`` packs column by column, so the legaliser pushed the decap and spare cells out of them.

Not run or not checked
----------------------

- Repair at global route, detailed routing, antenna repair, filler and metal fill, and GDS. There is no ``6_final.odb`` or ``6_final.gds``, so ``make check-tm2`` and the layout picture were not made.
- The spare and decap shares of the merge-stage tiles.
- Static IR drop from the six taps a rail named in the sign-off configuration.
- The clock slew at the sector pins, which breaks the limit with the present view (0.71 ns through the 2.28 pF pin).
