Sector placement
================

The ``sector`` partition goes through ``make sector-place`` (ORFS, IHP SG13G2, eight threads) with the floorplan, pin, grid, scan and check scripts in ``flow/sector/`` and ``flow/common/``. Timing is read at the slow corner with ideal clocks, since the clock tree is not built yet.

First iteration
---------------

The sector was 850.08 x 1651.86 um with 82 um side margins beside the SRAM column. Synthesis gave 21,251 cells without ABC buffers, 3,076 flops and 82 clock gates. Placement became legal after these fixes, all still in the scripts:

* The rows around each SRAM are cut by the macro halo, because placement blockages made ``rtl_macro_placer`` stop (``MPL-0065``).
* Bands X and Y are fenced, band S is not, because the port buffers that the flow adds belong to no group.
* Buffers added by repair join the band they sit in (``band_members.tcl``), because the legaliser left 27 of them unplaced (``DPL-0036``).
* Pins step by 0.96 um, because 581 pins at 1.44 um ran off the south edge (``GRT-0209``).
* The BIST collar sits in band X, and TopMetal1 is reduced by 0.3 in the global router.

Placed WNS was -0.89 ns after ``repair_design``. Global routing ended with an overflow of 8,897, of which 6,771 lay over SRAM0 and 1,651 in the margins beside it. About 850 nets cross SRAM0's rows, and the vertical resource across it was about 30% short.

Second iteration
----------------

Width
~~~~~

The table counts the vertical tracks that the global router can use across SRAM0, with the layer reductions of ``fastroute.tcl``.

=========================================  ===============  ================
Resource                                   Tracks           Note
=========================================  ===============  ================
TopMetal1 over the 685.5 um macro          165              300 at 2.28 um, less the straps, at 70%
Metal2 in the margins                      0.73 a um        0.48 um pitch at 35%
Metal4 in the margins                      1.77 a um        0.48 um pitch at 85%
TopMetal1 in the margins                   0.24 a um        straps out, at 70%
=========================================  ===============  ================

The margins give 2.74 tracks a um. With 2 x 82 um that is 616 tracks for 850 nets. With 2 x 160 um it is 1,043, so the crossing takes about 81% and band S keeps the rest for its own wiring beside SRAM0. The sector is now 1006.08 um wide, and the centred SRAM column starts at x = 160.32 um. The pins stay on the south edge, where the 581 pins take 605 um of the 1006 um.

Bands
~~~~~

Band heights are whole rows, recomputed for the core width of 996.48 um from the cell areas with scan flops in. Scan adds about 15 um2 a flop, so band S grew from 183,900 to 211,100 um2.

======  ===========================================  ====  ==========  =================  ==============
Band    Contents                                     Rows  Cell area   At the floorplan   After placement
======  ===========================================  ====  ==========  =================  ==============
S       strip input, calibration, gain registers,    106   211,116     52.9%              52.3%
        write staging, broadcast inputs
X       plane X read, buffers and cut, BIST collar   43    85,484      52.8%              56.1%
Y       plane Y read, buffers and cut                41    80,864      52.4%              55.2%
======  ===========================================  ====  ==========  =================  ==============

Areas are in um2. The floorplan figure is cell area over the band's full-width rectangle, and the placed figure is cell area over the band's rows, repair buffers included. The sector is 1629.18 um high, 22.68 um less than before.

Global route
~~~~~~~~~~~~

``make sector-congestion`` routes the placed database globally with the flow's layer settings and writes the map of every overflowing tile. The first run at the new width left 107::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           85978         53213           61.89%             0 /  1 /  5
    Metal3          158471         91955           58.03%             1 /  0 / 12
    Metal4          209887         97166           46.29%             1 /  2 / 13
    Metal5          314064         94505           30.09%             2 /  0 / 73
    TopMetal1        51975          9271           17.84%             0 /  1 /  4
    Total           820375        346110           42.19%             4 /  4 / 107

The crossing over SRAM0 now fits. The map (``congestion.png``, yellow 1, orange 2 to 3 over capacity a tile) shows that 85 of the 107 are horizontal, in bands X and Y, in the first 40 um inside each SRAM column edge. The router brings most of the crossing up the margins and turns it into the bands there, on Metal3 and Metal5, where each tile was one track short. The rest lie at the corners of SRAM0, where the halo tiles hold one or two tracks.

Metal3 had been kept at half its tracks to speed up detailed routing. The flow now keeps 60% (adjustment 0.4 instead of 0.5), which gives each 7.2 um tile 1.7 more horizontal tracks. A region adjustment beside the SRAM edges would have been narrower, but the global router only lowers capacity by region. The next run routed with no overflow::

    Metal2           85978         51607           60.02%             0 /  0 /  0
    Metal3          192476         99117           51.50%             0 /  0 /  0
    Metal4          209887         92761           44.20%             0 /  0 /  0
    Metal5          314064         85200           27.13%             0 /  0 /  0
    TopMetal1        51975          8926           17.17%             0 /  0 /  0
    Total           854380        337611           39.52%             0 /  0 /  0

It took 45 of the router's extra iterations to get there, so the margin is thin. The flow's own global route gets 50 (``GLOBAL_ROUTE_ARGS``) instead of the default 30.

Scan
~~~~

``flow/common/scan_replace.tcl`` swaps every flop for its scan twin (``sg13g2_sdfrbpq_1``) after the floorplan, ahead of the grid. ``flow/common/scan_stitch.tcl`` stitches the chains after global placement. It orders each clock's flops in 37.8 um stripes from the south edge up, alternating west to east and east to west, and cuts the order into the chains of that clock. Each chain runs from ``scan_in[i]`` to ``scan_out[i]``, whose tie cell it replaces, and every scan enable is on the ``scan_en`` port buffer. A chain never ends on the first stage of a synchroniser. The sector has none, but the top reuses the script with its ring chain on ``ring_clk``. ORFS's own ``execute_dft_plan`` was not used, because it takes functional outputs as scan outputs.

=======  =======  =====
Chain    Clock    Flops
=======  =======  =====
0 to 5   ``clk``  440 each
6        ``clk``  436
=======  =======  =====

``make sector-scan-flush`` writes ``build/sector/sector_placed.v`` from the placed database and runs the project's shift simulation through all seven chains::

    sector: 7 chains, clocks clk, held high scan_en test_mode rst_n
    SCAN FLUSH PASS: 7 chains, longest 440 flops

Timing
~~~~~~

With ``scan_en`` free in the flow constraints, the scan enable tree to 3,076 flops was the worst path after ``repair_design`` (-3.32 ns). A ``repair_timing`` step now follows detailed placement (``detail_place_post.tcl``). It resized 42 cells, and the repair buffers are given to their bands before legalising again. The database saved as ``3_place.odb`` carries the repair.

The worst functional path at placement is the buffer select of the plane Y window cut::

    Startpoint: g_band[1].u_window_cut/cut_buffer$_DFFE_PN0P_
    Endpoint:   g_band[1].u_window_cut/g_bank[1].strips[66]$_SDFF_PN0_
       1.14    1.14 ^ g_band[1].u_window_cut/cut_buffer$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       0.76    1.90 v g_band[1].u_window_cut/_4813_/Y (sg13g2_inv_4)
       ...     4.22 v g_band[1].u_window_cut/place9440/X (sg13g2_buf_1)
       0.91    7.19 ^ g_band[1].u_window_cut/_6690_/Y (sg13g2_nor3_1)
       0.06    7.62 v g_band[1].u_window_cut/_6691_/Y (sg13g2_nor2_2)
                                  0.08   slack (MET)

At global route the same logic is worst, by the position select of the plane X cut. Its fanout runs through six levels of ``sg13g2_buf_1`` (the library allows a fanout of 8) across the 996 um band, each about 1.2 ns on route estimates. A 0.6 ns setup margin in the placement repair brought global-route WNS from -2.70 to -2.19 ns, but left one overflow on Metal5 and did not touch that tree, so it was taken out. The cut selects need copies of their registers by bank in the RTL, or a buffer tree built for them before the clock tree.

Results
-------

==============================================  ==================  ==================
Figure                                          First iteration     Second iteration
==============================================  ==================  ==================
Sector size                                     850.08 x 1651.86    1006.08 x 1629.18
Side margins beside the SRAMs                   82 um               160.3 um
Scan flops and chains                           none                3,076 in 7
Standard-cell area after placement              not recorded        407,500 um2
Placed WNS, flow constraints                    -0.89 ns            +0.01 ns
Placed TNS, flow constraints                    -9.33 ns            0.00 ns
Placed WNS, functional mode                     not run             +0.08 ns
Global route overflow, total                    8,897               0
WNS at global route, flow constraints           -3.23 ns            -2.70 ns
Global placement step                           209 s               78 s
``make sector-gpl-ci`` from an empty folder     4 min 8 s           2 min 28 s
==============================================  ==================  ==================

Run times on eight threads: synthesis 19 s, floorplan with scan and grid 11 s, global placement 78 s, resizing 32 s, detailed placement with repair 63 s, global route 4 min 15 s, and each corner's timing view 4 s.

``make sector-gpl-ci`` passed its checks from an empty build folder, with the seven chains stitched. ``signoff run --early`` on the placed database passes lock, sdc, constrained and exceptions (23,098 timed endpoints), and the project's target check passes on utilization, keep-outs, pin sides, orientation, chains and layers.

Not checked
-----------

* The clock tree, hold repair, detailed routing, parasitics and IR drop were not run. The grid now has eleven VDD and twelve VSS TopMetal1 straps, and its drop has not been analysed at the new width.
* The timing views in ``build/sector/views`` come from the placed database with ideal clocks, so their figures are estimates until a routed block replaces them.
* The top's floorplan still assumes 850 um sectors. Four sectors at 1006.08 um with 20 um channels need a die about 4,125 um wide, against 3,500 um in the plan.

The picture ``placed.png`` shows the placement: band S cells in blue, band X in green, band Y in purple, SRAMs in grey and the TopMetal1 straps in orange.
