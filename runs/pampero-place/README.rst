Top level through placement
===========================

The top level ``pampero`` was taken through synthesis, floorplan and placement with ``make pampero-place``, and judged at global routing with ``make pampero-groute``, both on 4 threads. The four sectors are read from the sector's abstract (``sector.lef`` and one Liberty file a corner), written from its placed database with its scan chains stitched. Every timing figure below rests on that abstract, on placement or global-route parasitics and on ideal clocks, so it is an estimate.

.. image:: placement.png

The picture shows the top band and the south ends of the sectors: merge registers in blue, crossing control and cluster registers in red, peak and lookup registers in green, ring, bridge, BIST and register file in purple, other cells in tan, macros hatched. Both pictures were drawn with KLayout from the instance boxes of ``3_place.odb`` and, for the congestion map, from the global router's congestion report.

Floorplan
---------

The die is derived from the sector abstract by ``outline.tcl``, which reads the sector's size from the loaded LEF. Nothing in the flow types the sector's size.

=========================  ==================================================
Item                       Value
=========================  ==================================================
Sector                     1006.08 x 1629.18 um, R0
Sector pitch               1026.24 um (20 um channel, rounded to 0.48 um)
Die width                  3 x 1026.24 + 1006.08 + 2 x 20 = 4124.80, so
                           4125.12 um on the 0.48 um grid
Die height                 449.82 (band) + 1629.18 + 30 (north margin)
                           = 2109.00 um
Outline                    1.96:1
Tables                     R0 at y = 37.80 um, 700 um apart about the centre
Corridor over the tables   220.68 um
Centre registers           merge stage under the tables' top edge, crossing
                           control and broadcast registers under it
=========================  ==================================================

The corridor arithmetic is written in ``flow/pampero/floorplan.tcl``. In short, 246 window pins of sector 1 stand over table 0, and they turn in the corridor beside the 320 merge outputs that pass the table. At 221 um the corridor holds 525 tracks a layer on Metal3 and Metal5, or 787 after the global-route reserves.

Changes and their causes
------------------------

**Tables under the sector pins.** In the first iteration the tables stood 60.48 um above the south edge and left an 18 um corridor under the sectors' pin edge. Only Metal5 and TopMetal1 cross a table, so every sector pin above a table had to turn in that corridor, and the router detoured over the sectors (88,688 overflow). The sector pins are spread over the middle 600 um of each sector, so no table position avoids them. The tables were lowered to 37.8 um and made the band taller. With 330 um the overflow was still 24,412, with 400 um 2,465, and with 450 um it fell to 47. The outline stays close to 2:1 because the new sector is wider.

**Logic on both sides of a table.** With the tables 320 um apart, the centre logic spread past them, and its own wires crossed the tables on Metal5. Placing the tables 700 um apart keeps that logic between them. Blocking placement over the whole column of each table was tried and gave no gain (2,596 against 2,465), while the table read paths lost 0.2 ns, so it was taken out.

**Routability-driven placement.** It inflated the band's cells and spread the peak logic over the whole die width. The placed WNS was -8.56 ns, on ``u_merge_centre`` to ``u_peak_lane0_y``. Placement is now timing-driven only (``GPL_ROUTABILITY_DRIVEN = 0``), and setup is repaired after detailed placement (``place_repair.tcl``).

**Cluster tag path.** The crossing control and the broadcast registers (172 flops) are placed by ``registers.tcl`` over the cluster pins, in every other column, so that the read address logic lies between them. The ``clu_bx`` to ``bc_rd_addr`` path went from -0.84 ns to -0.13 ns.

**Scan.** ``scan_replace`` runs after the floorplan, before the grid, and ``flow/common/scan_stitch.tcl`` stitches the top's own flops after global placement: seven ``clk`` chains on ``scan_in[34:28]`` and the ``ring_clk`` chain on ``scan_in[35]``. Sector K's chains pass straight through on ``scan_in[7K+6:7K]``. The sector's abstract now has timing arcs on its scan outputs, so the 28 unconstrained endpoints are gone.

**North supply tap.** The wider sector moved its north supply pins, and pdngen trimmed the cut north VDD strap back past the VDD tap at the die centre (``PSM-0069``, an unconnected TopMetal2 shape). The north VDD taps now stand on the nearest sector VDD pin.

Runs of this iteration
----------------------

Runs 1 to 3 stopped in detailed placement or in the post-place checks (crossing control block over a table and over the merge stage, then the north tap). Runs 4 and 5 had no setup repair at placement.

===  ================================================  ===========  ===========
Run  Change                                            Placed WNS   GR overflow
===  ================================================  ===========  ===========
4    band 330 um, tables 320 um apart                  -8.56 ns     not finished
5    timing-driven placement only                      -0.75 ns     24,412
6    band 400 um, setup repair after placement         -0.06 ns     2,465
7    placement blocked over each table column          -0.26 ns     2,596
8    tables 700 um apart, no column blockage           -0.20 ns     1,032
9    band 450 um                                       -0.16 ns     47
===  ================================================  ===========  ===========

Run 4's global route was stopped after 8 of its 30 extra iterations, at about 40 s each. The congestion iterations were then cut to 15.

Results
-------

Timing is read at the slow corner in functional mode (``scan_en`` and ``test_mode`` held at 0), with 5% derates, 250 ps of setup uncertainty, scan flops and clock gates in place.

==========================================  ====================  ====================
Figure                                      First iteration       This iteration
==========================================  ====================  ====================
Die                                         3500 x 1951.92 um     4125.12 x 2109.00 um
Top band                                    270.06 um             449.82 um
Corridor over the tables                    18.24 um              220.68 um
Standard cells without ABC buffers          11,628                11,628
Placed instances (with repair and ties)     not recorded          16,360
Scan flops at the top                       none                  1,839 in 8 chains
Longest chain (clk / ring_clk)              none                  246 / 120
Placed setup WNS / TNS                      -0.84 / -15.02 ns     -0.157 / -0.305 ns
``clu_bx`` to ``bc_rd_addr`` slack          -0.84 ns              -0.129 ns
Setup WNS / TNS at global route             not run               -0.735 / -6.154 ns
Global route overflow                       88,688 (10 iter.)     47 (15 iter.)
Post-place checks                           28 unconstrained      pass
                                            endpoints
``check_targets.py``                        pass with             pass
                                            ``--no-scan``
Run time, ``make pampero-place``            2 min 39 s            2 min 56 s
Run time, global route and timing           not run               1 min 33 s
==========================================  ====================  ====================

The final congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          261022         69521           26.63%             0 /  0 /  0
    Metal3          417816        163295           39.08%             1 /  0 /  9
    Metal4          394932        101836           25.79%             0 /  0 /  0
    Metal5          540658        185899           34.38%             2 /  0 / 38
    TopMetal1        64376          3754            5.83%             0 /  0 /  0
    Total          1678804        524305           31.23%             3 /  0 / 47

The worst placed path runs from the centre merge register through about 35 levels of peak logic to the separation bin. Most of it is logic, but its last gate drives 0.161 pF of wire to the register, which costs about 0.9 ns::

    Startpoint: u_merge_centre.merged[224]$_DFF_P_
    Endpoint: u_peak_lane1_x.sep_bin[0]$_SDFF_PP0_
         2    0.020    0.093    0.384    0.384 v u_merge_centre.merged[224]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1    0.161    1.044    0.776    7.496 ^ _20582_/Y (sg13g2_nor2_2)
                       1.080    0.160    7.656 ^ u_peak_lane1_x.sep_bin[0]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)
                                        -0.157   slack (VIOLATED)

The ``clu_bx`` path now has 9 logic levels and almost no wire (no net above 0.037 pF). Of its 3.55 ns after the input delay, 1.35 ns are twelve ``rebuffer`` cells that ``repair_timing`` strung in series on one branch, so the path does not call for an RTL change::

    Startpoint: clu_bx[2] (input port clocked by clk)
    Endpoint: u_xing.bc_rd_addr[3]$_DFFE_PN0P_
         3    0.034    0.078    0.195    4.446 ^ input1437/X (sg13g2_buf_4)
         2    0.007    0.145    0.285    5.610 ^ _20932_/X (sg13g2_xor2_1)
         1    0.006    0.056    0.165    5.775 ^ rebuffer12182/X (sg13g2_buf_1)
         1    0.007    0.056    0.117    6.958 ^ rebuffer12168/X (sg13g2_buf_1)
         1    0.026    0.424    0.228    7.749 ^ _21939_/Y (sg13g2_o21ai_1)
                                        -0.129   slack (VIOLATED)

Repair without rebuffering was tried and left -1.03 ns elsewhere, so the chain stays until it can be removed after repair.

Congestion
----------

.. image:: congestion.png

The map shows the remaining global-route overflow (yellow, one or two tracks over a tile) in the corridor above table 0 and under it. All of it is horizontal. The nets in those tiles are mostly the west merge stage's outputs (``u_merge_centre.west``) and sector 1's windows (``u_merge_west.east``), the two buses that pass table 0. Table 1 is clear.

Not checked
-----------

- The clock tree, hold, detailed routing and parasitic extraction were not run, so every slack above is an estimate with ideal clocks.
- Setup at global route is 0.58 ns worse than at placement, on the same peak paths (``sep_bin``). It was not repaired.
- The rebuffer chain on the ``clu_bx`` path is still in the database.
- The sector abstract comes from the sector's placed database, not from a routed one.
- Static IR drop and the TopMetal2 spacing of the moved north VDD taps were not analysed.
- The scan chains were traced by ``check_targets.py`` but not shifted in simulation.
- ``signoff run --early`` was not run on this database.
