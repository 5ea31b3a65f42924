Sector placement, first full-size runs
======================================

These runs took the ``sector`` partition from RTL through global and detailed placement at 120 MHz with the window width at W = 10. The flow is ``make sector-place`` (ORFS, IHP SG13G2, eight threads), with the floorplan, pin, grid, fence and check scripts in ``flow/sector/``. Timing is read at the slow corner in the functional constraints (``constraints/sector.sdc``, scan and test inputs free), with ideal clocks, since the clock tree is not built yet.

Synthesis
---------

Yosys with the ABC area script (which maps for delay) and hierarchy kept, so that the bands can be fenced by module.

=====================================  ========
Item                                   Count
=====================================  ========
Cells, with ABC buffers and 4 SRAMs    22,853
ABC buffers (removed at floorplan)     1,598
Cells without ABC buffers              21,251
Flip-flops (``sg13g2_dfrbpq_1``)       3,076
Clock gates (``sg13g2_slgcp_1``)       82
Tie cells added at floorplan           3,043
=====================================  ========

Every flop of this library has a reset pin, so each flop without a reset gets its own tie cell. The 2,764 ``tiehi`` cells are counted in the band areas below.

Floorplan
---------

The sector is 850.08 x 1651.86 um. From the south edge up it holds band S, SRAM0 (MX), band X, SRAM1 (R0), SRAM2 (MX), band Y and SRAM3 (R0). The SRAM column is centred, with margins of 82 um on each side. Facing pin edges stand 173 um (band X) and 166 um (band Y) apart. Band heights are whole rows, chosen from the area table of the first synthesis:

======  ===========================================  =======  ==========  ===========
Band    Contents                                     Rows     Cell area   Utilization
======  ===========================================  =======  ==========  ===========
S       strip input, calibration, gain registers,    110      183,944     52.6%
        write staging, broadcast inputs
X       plane X read, buffers and cut, BIST collar   44       76,571      54.8%
Y       plane Y read, buffers and cut                42       72,300      54.2%
======  ===========================================  =======  ==========  ===========

Areas are in um2 and utilization is cell area over the band's full-width rectangle. The height is 200 um more than the plan's first estimate of 1450 um, because calibration and write staging sit in band S in the RTL (band S alone needs 416 um at 53%) and because W went from 8 to 10.

Decisions
---------

Each run below failed or showed something. The changes that followed are in the scripts, except the margin blockages, which were taken out again.

* **Macro placer refused the floorplan.** With the SRAM keep-outs drawn as placement blockages, ``rtl_macro_placer`` stopped on fixed macros with ``[ERROR MPL-0065] The movable cells do not fit in the macro placement area``. We now cut the rows around each SRAM by the macro halo (4.8 um sideways, 3.0 um at the pin edges) in ``tapcell.tcl``, and the placer reports ``[INFO MPL-0013] Skipping macro placement``.
* **Band S is not fenced.** Global placement keeps cells of no group out of every fence, and the port buffers that the flow adds have no group. With band S fenced they could only sit in the side margins, 400 um from their pins. Bands X and Y are fenced, band S is held by its pins and its density.
* **Repair buffers on SRAM pins.** Detailed placement left 27 buffers unplaced (``[ERROR DPL-0036] Detailed placement failed``), all on SRAM pins inside a fenced band's reach. ``band_members.tcl`` now adds every buffer of no group to the band it sits in, or over the SRAM column to the band whose rows are nearest. The next run legalised every cell (average displacement 3.3 um).
* **Open supply pins after global placement.** The post-place check found 7,468 supply pins open on buffers that timing-driven placement had added. The check now runs ``global_connect`` first, and checks the grid with ``-floorplanning`` until the cells are legal, since cells off their rows touch no rail.
* **Pins outside the die.** At W = 10 the sector has 581 pins, and at a 1.44 um step they ran past both corners of the south edge. Placement passed, and global routing stopped on ``[ERROR GRT-0209] Pin scan_out[2] is completely outside the die area``. Pins now step by 0.96 um (1.92 um on each layer), the pin script fails when the row does not fit, and the post-place check fails on any pin outside the die.
* **BIST collar moved to band X.** The collar compares all 128 captured bits and drives the BIST ports of all four SRAMs. From band S those wires crossed SRAM0, so we fenced it into band X.
* **TopMetal1 capacity.** Its tracks are 2.28 um apart, but a minimum wire and its spacing take 3.28 um, so only about 70% of them can be used side by side. ``fastroute.tcl`` now reduces TopMetal1 by 0.3, which makes the global router's overflow honest over the SRAMs rather than lower.
* **Side margins not blocked.** Band S spills up the side margins beside SRAM0 (see ``placed.png``), where its local wiring competes with the crossing. A partial blockage (``-max_density 15``) there made global placement diverge (``GPL-0305``), and soft blockages left band X unplaceable (``[ERROR GPL-0301] Utilization 1070.303 % exceeds 100%``). Both were taken out again.

Results
-------

==============================================  ==============  ==============
Figure                                          First run       Last run
==============================================  ==============  ==============
Window width W                                  8               10
Sector height                                   1640.52 um      1651.86 um
Placed WNS at slow, after ``repair_design``     -4.24 ns        -0.89 ns
Placed TNS at slow                              -95.8 ns        -9.33 ns
WNS after a trial ``repair_timing``             -0.02 ns        -0.01 ns
WNS at global route (trial repair kept)         -2.98 ns        -3.23 ns
Global route overflow, total                    9,847           8,897
Global placement time                           246 s           209 s
==============================================  ==============  ==============

The worst placed path of the last run (slow, ``repair_design`` only)::

    Startpoint: g_band[0].u_window_cut/position[9]$_DFF_P_
    Endpoint:   g_band[0].u_window_cut/g_bank[1].strips[24]$_SDFF_PN0_
       0.62    0.62 v g_band[0].u_window_cut/position[9]$_DFF_P_/Q (sg13g2_dfrbpq_1)
       1.11    2.45 v g_band[0].u_window_cut/place9768/X (sg13g2_buf_1)
       2.43    4.88 ^ g_band[0].u_window_cut/_7348_/Y (sg13g2_nor2_1)
       2.01    6.89 v g_band[0].u_window_cut/_7960_/Y (sg13g2_nand2_1)
                                 -0.89   slack (VIOLATED)

It is the shift select of the plane X window cut, left on weak cells by the timing-driven placer. A trial ``repair_timing`` on the placed database (a scratch session, not part of the flow) brought the sector to -0.01 ns WNS and -0.01 ns TNS, so setup should close at placement in the flow's own repair.

Run times on eight threads: synthesis 22 s, floorplan with grid 13 s, global placement 209 s, resizing 18 s, detailed placement 27 s, and each corner's timing view 4 s. ``make sector-gpl-ci`` took 4 min 8 s from an empty build folder and passed its checks.

Routing congestion
------------------

Global routing of the last run (after the trial repair, layer reductions from ``fastroute.tcl``) finished with congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           65943         47680           72.30%             0 /  3 / 506
    Metal4          162479         94269           58.02%             0 /  9 / 6407
    TopMetal1        44460         15169           34.12%             1 /  3 / 1856
    Total           661074        324276           49.05%             4 / 17 / 8897

Of the 8,897, 6,771 lie over SRAM0 and 1,651 in the side margins beside it, as ``congestion.png`` shows (yellow 1, orange 2 to 3, red 4 or more over capacity a tile). That is the crossing between band S and bands X and Y that the design review flagged. About 850 nets cross SRAM0's rows: the 320 window bits, the 128 calibrated words, the broadcast for bands X and Y and the buffered control. Over the macro only TopMetal1 runs upright. Moving the BIST collar and relaxing Metal2 in the margins (8,078 with the old TopMetal1 setting) did not remove it. The vertical resource across SRAM0 is about 30% short at W = 10, and the detours cost 3 ns at global route, which no setting of this flow removes. It needs a narrower crossing (W = 8, or calibration placed beyond SRAM0) or wider side margins.

Not checked
-----------

* The clock tree, hold repair, detailed routing, parasitics and IR drop were not run. Hold is -0.69 ns at the fast corner with ideal clocks, on the SRAMs' data inputs (library hold time 0.93 ns at slow).
* The timing views from ``make sector-abstract`` come from the placed database with ideal clocks, so their clock to output and setup are estimates until a routed block replaces them.
* ``signoff run --early`` on the placed database passes lock, constrained and exceptions, and fails sdc only because the sector's configuration gives no ``[[timing.port]]`` for the budgets that the constraints state.

The picture ``placed.png`` shows the last placement: band S cells in blue, band X in green, band Y in purple, SRAMs in grey and the TopMetal1 straps in orange.
