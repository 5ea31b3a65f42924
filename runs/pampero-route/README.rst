Top level from placement to GDS
===============================

The top level was taken from synthesis to a filled GDS with ``make pampero-final`` on six threads, against the sector's views. The views of the first runs came from the sector's tree database (``4_1_cts``), and the final runs use the views of the routed sector (``6_final``, one corner a session). The GDS takes in the sector's own final GDS.

.. image:: layout.png

The picture is the final GDS, drawn with KLayout three levels deep.

Clock tree
----------

The tree is built in three parts around the tree builder (``cts_pre.tcl``, ``cts_post.tcl``):

- The tree builder makes the core tree of the top band's registers and clock gates from the west ``clk`` pin, and the ``ring_clk`` tree on its own. The sectors' and tables' clock pins are taken off ``clk`` before it runs.
- A trunk of ``sg13g2_buf_8`` repeaters, at most 400 um apart, runs from the ``clk`` pin up the west margin and east across the corridor to the point between the clock pins of sectors 1 and 2, and splits twice, so every sector pin sees the same wire and the same buffers. A ``sg13g2_buf_16`` drives each sector pin.
- Each table's clock pins get a buffer of their own, a sibling of the buffer that clocks most of the flops on its DOUT pins. Where those flops sit behind a clock gate, the buffer hangs on the gate's ungated input (see below).

The sector's own tree latency is read from the ``max_clock_tree_path`` arc of its views, and buffers go in at the root of the core tree until the top's registers see the edge that much after the sector pins. With the routed views::

    [INFO FLW-0936] slow: sector pins at 2.590 2.594 2.584 2.587 ns, view latency 2.661 ns, top registers at 5.326 ns mean
    [INFO FLW-0936] fast: sector pins at 1.304 1.306 1.299 1.301 ns, view latency 1.371 ns, top registers at 2.633 ns mean

After the tree the SDC is read again and timing repaired. Rebuffer chains of four or more cells are removed before and after that repair (``rebuffer_chains.tcl``), since an earlier run strung 45 of them on one ``test_mode`` branch.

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
Repair at global route skipped          Its incremental reroute left five tiles short, which stops
                                        the flow
Two rounds of antenna repair after      Each round reroutes the nets its diodes touch
detailed routing
Decap 13% and spares 4% asked,          The packed merge-stage tiles ended at 3.8% decap and 1.1%
merge columns 1.5 flops wide            spares with 10%, 2.8% and 1.3 flops
Table clock from the ungated net        The gate-level bench of sign-off read 0xffff from both tables:
                                        the tables had been clocked behind the collar's clock gate
======================================  =============================================================

Results
-------

==========================================  ==========================  ==========================
Figure                                      Final run with sign-off     Rerun with the table fix
==========================================  ==========================  ==========================
Global route overflow                       0                           0
Detailed route violations                   0                           0
Antenna nets left by the flow               3                           5
Decap, worst 100 um tile                    5.94% (2 tiles under 8%)    5.99% (2 tiles under 8%)
Spares, worst 150 um tile                   1.72% (2 tiles under 2%)    1.75% (2 tiles under 2%)
TM2.bR                                      pass                        not run
Scan flush, 36 chains with the sector       pass, 452 flops at most     not run
Four-state reset, final netlists            scan_out unknown, all other not run
                                            outputs known
Gate-level bench (sign-off gatesim)         11 of 22 fail: tables       22 of 22 pass
                                            read 0xffff
``make pampero-final`` on six threads       37 minutes                  40 minutes
==========================================  ==========================  ==========================

The four-state reset simulation of the final netlists finds ``scan_out`` unknown after reset, because several chains end on flops without a reset. Every other output is known. The chains should end on flops with a reset.

Not run or not checked
----------------------

- The full sign-off of the rerun with the table fix.
- The flat timing of both levels from their sign-off outputs.
