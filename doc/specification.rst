Pampero-PID specification
=========================

Pampero-PID tells single photons from pi0 decays in the Level-1 trigger of the forward calorimeter. For each crystal cluster it takes the preshower strips in front of the cluster in both planes, counts the peaks in each profile, measures the separation of the two highest peaks and the asymmetry of their energies, and reads a 16-bit discriminant from a table. The trigger system holds 96 of these chips across both endcaps.

The block runs on one core clock ``clk`` at 120 MHz, which is three cycles per 25 ns crossing. It accepts one crossing in three cycles and has no backpressure. It is built in IHP SG13G2 as the top level ``pampero``, which holds four copies of one hardened partition, ``sector``. Ports, port timing, registers, the register ring and resets are defined in the Pampero-PID interface and are not repeated here.

Normal operation
----------------

Each sector receives the 48 strip sums of its part of the detector (24 strips of plane X and 24 of plane Y, 8 bits each) as three 128-bit beats a crossing. It applies a gain and a threshold to each strip and writes the calibrated crossing into its ring buffer, which holds the last 170 crossings.

Clusters arrive up to 160 crossings after the crossing they belong to, in frames of three cycles with two clusters a cycle, and each frame carries its crossing tag ``clu_bx``. The top computes the lateness of the frame. If the crossing is still held and was written since the last restart, the top broadcasts the read address and the cluster positions to all four sectors. Each sector reads the crossing back and cuts a window of W strips a plane around each cluster. A sector's window is zero outside the sector's 24 strips, and the top ORs the four windows into one.

The top then finds the peaks in each plane's window, bins the separation and asymmetry, and reads the discriminant for each lane from that lane's table. The result leaves 14 cycles after the cluster arrived, in the same lane.

Before clusters give results, the gains, thresholds, ``PEAK_THR``, ``EBIN_THR`` and both tables are loaded over the register ring, ``CTRL.run`` is set, and the cluster source sends ``clu_bcr`` to align the crossing counter with the strip streams. The Pampero-PID integration notes give the sequence.

Ports
-----

The port list is in the Pampero-PID interface, sections "Ports of the top level" and "Partition interface". The groups that shape the floorplan are:

==========================  ====  ====  ===================================
Group                       Pins  Edge  Position
==========================  ====  ====  ===================================
``s0_strip_*``              130   S     under ``u_sector0``
``s1_strip_*``              130   S     under ``u_sector1``
``clu_*``                   60    S     centre
``res_*``                   34    S     centre, between the tables
``s2_strip_*``              130   S     under ``u_sector2``
``s3_strip_*``              130   S     under ``u_sector3``
clocks, resets, ring        6     W     beside the top band
``scan_*``, ``test_mode``   74    W     beside the top band
==========================  ====  ====  ===================================

The south edge carries 614 pins in the order above, which is the pin order of the link receivers and the result serializer. Over 4125 um this is an average pitch of 6.7 um.

Units
-----

Sector (planned 17,000 cells, four ``RM_IHPSG13_2P_512x32_c2_bm_bist``):

================  =====  ==========================================================
Unit              Band   Function
================  =====  ==========================================================
``strip_in``      S      input registers, beat index from ``bc_phase``, ``first_err``
``strip_cal``     S      gain (unsigned 1.7, saturated to 8 bits) and threshold,
                         sixteen 8x8 multipliers, 16 strips a cycle
``sector_regs``   S      48 gain and threshold pairs and the status register
``ring_write``    X, Y   staging of the calibrated crossing, port A writes
``ring_read``     X, Y   port B reads, capture beside DOUT into buffer A or B
``window_cut``    X, Y   W strips a lane and plane, registered in band S
``sector_bist``   S      collar for the four macros, sticky fail per macro
================  =====  ==========================================================

Top (planned 13,000 cells, two ``RM_IHPSG13_1P_512x16_c2_bm_bist``):

================  ============  =====================================================
Unit              Place         Function
================  ============  =====================================================
``cluster_in``    centre        input registers at the pins, frame tracking, aborts
``xing_ctrl``     centre        crossing counter, written count, lateness and range,
                                ``bc_*`` broadcast with the SRAM addresses
``window_merge``  west, east,   OR of S0 with S1 and of S2 with S3 under the sectors,
                  centre        final OR at the centre
``peak_find``     centre        four copies (lane x plane), peaks, two highest,
                                separation and asymmetry bins
``disc_lookup``   centre        table address, lane 0 on table 0, lane 1 on table 1
``result_out``    centre        table word into the output register at the pins
``reg_ring``      west          ring frames on ``ring_clk``, hop-count addressing
``reg_bridge``    west          four-phase handshake into ``clk``, register file,
                                ``cfg_*`` bus
``bist_seq``      west          March C- on all 18 macros
================  ============  =====================================================

Sectors keep no crossing counter. The top computes the SRAM addresses (3 x slot + k) and broadcasts them, and all four sectors write and read the same slot in the same cycle.

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_2p_512x32``, ``sram_1p_512x16``, ``clock_gate`` (``sg13g2_slgcp_1``, test enable from ``scan_en``), ``sync2`` and ``reset_sync``. The SRAM wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and hold ``MEN`` at 0 in test mode.

The functional rules (calibration, windows, the peak and bin rules, lateness and range) are those of the Pampero-PID interface, sections "Calibration" to "Results". The reference model in ``model/`` follows those rules.

Pipeline and latency
--------------------

Latency is counted in register stages from the cluster input register to the result output register, with the input latches of the SRAMs counted as stages. A single register has latency 1. The path has 14 stages, which is the limit, so no stage is spare. The result is at the pins 14 cycles after the cluster. The stages, for the first cluster pair of a frame, are:

=====  =================  ==============================================================
Edge   Place              Stage
=====  =================  ==============================================================
0      top, centre        cluster input registers at the pins, ``clu_bx`` among them
1      top, centre        lateness, range and first read address, ``bc_rd_*`` registered
2      sector, band S     ``bc_*`` registered at the sector edge (up to 2.5 mm of wire)
3-5    SRAM port B        words 0, 1 and 2 latched by the SRAM
4-6    sector, bands X/Y  words captured beside DOUT into crossing buffer A or B
7      sector, band S     window cut in bands X/Y, registered at the sector output
8      top, west/east     windows of S0 and S1, and of S2 and S3, registered and ORed
9      top, centre        final merge, peak flags
10     top, centre        peak count, two highest peaks
11     top, centre        separation, asymmetry, energy bin, table address registered
12     table              table latches the address
13     top, centre        table word in the output register at the pins
=====  =================  ==============================================================

The tag is registered at the pins together with the counter state of its cycle, and the range check and the first read address are formed from those registers in edge 1. Formed in the cycle of the tag, the address logic (about 3.4 ns at slow) followed the 4.2 ns input delay and left almost no setup margin. Every cluster pin now ends in a register with no logic before it, except ``clu_bcr``, which passes one gate into the crossing counter's load. The cluster pairs wait one more stage in ``cluster_in``, so that they reach the cut with their words.

The second and third pairs of a frame use the same crossing buffer one and two cycles later and see the same latency. Frames alternate between buffers A and B. Back-to-back frames need only two buffers, because a frame's last cut ends before the frame after next starts to fill the same buffer.

The SRAM reads set the period. DOUT goes straight into a flop with no logic between, and the clock tree balances each SRAM clock pin with its capture flops.

The budgets at the slow corner, after the 250 ps setup uncertainty, are:

==================  ====================================  =======  ===================================
Path                Arithmetic (ns)                       Left     Note
==================  ====================================  =======  ===================================
ring buffer read    8.333 - 0.25 - 6.6 (clock to DOUT)    1.48 ns  about 0.7 ns slack after setup
                                                                   and 5% derate
table read          8.333 - 0.25 - 6.3 (clock to DOUT)    1.78 ns  about 1.0 ns slack after the same
strip input         8.333 - 0.25 - 3.3 (input delay)      4.78 ns  550 um of wire up to band S
cluster input       8.333 - 0.25 - 4.2 (input delay)      3.88 ns  register at the pins
result output       8.333 - 0.25 - 3.7 (output delay)     4.38 ns  register at the pins
==================  ====================================  =======  ===================================

The SRAM figures come from the macros' Liberty and are estimates until the routed run.

Memories
--------

Ring buffer
~~~~~~~~~~~

Each sector holds four two-port 512x32 SRAMs. A crossing takes three words in each of them. One slot is therefore three addresses and the depth is at most floor(512 / 3) = 170 slots. The address of word k of slot s is 3 x s + k, with s from 0 to 169. Each word holds four calibrated strips, the lowest-numbered strip in bits [7:0]:

=======  ==========  ==========  ==========  ==========
SRAM     Strips      Word 0      Word 1      Word 2
=======  ==========  ==========  ==========  ==========
SRAM0    X0 to X11   X0 to X3    X4 to X7    X8 to X11
SRAM1    X12 to X23  X12 to X15  X16 to X19  X20 to X23
SRAM2    Y0 to Y11   Y0 to Y3    Y4 to Y7    Y8 to Y11
SRAM3    Y12 to Y23  Y12 to Y15  Y16 to Y19  Y20 to Y23
=======  ==========  ==========  ==========  ==========

Port A writes one word a cycle in each SRAM. Word k of crossing c (beat 0 at the pins in cycle 3c) is written at the edge that ends cycle 3c + 6 + k. All three words of each slot are written in each crossing, and a beat with ``strip_valid`` at 0 is written as 16 zero strips. A slot that has been passed therefore holds no older crossing.

The depth follows from the lateness range:

* A frame in crossing C reads word k at the earliest at the end of cycle 3C + 3 + k. Crossing C - 2 is fully written by the end of cycle 3C + 2. Word k of crossing C - 1 is written at the end of cycle 3C + 3 + k, on the same edge as that read. L must therefore be at least 2.
* The slot of crossing C - L is next written by crossing C - L + 170. This is later than any crossing written during the read while L is below 170. The limit of 160 leaves nine crossings of margin, and a read does not meet a write on one address.
* Out-of-range frames issue no read at all.

Discriminant tables
~~~~~~~~~~~~~~~~~~~

The top holds two single-port 512x16 tables. The 9-bit address is ``{npk_x[1:0], npk_y[1:0], sep_bin[1:0], asym_bin[1:0], ebin}``. Lane 0 reads table 0 and lane 1 reads table 1, and each single-port table serves one read a cycle. While ``CTRL.run`` is 0 the tables belong to the register ring and clusters give no results.

Clocks, resets and modes
------------------------

======  =====================  ===========================================================
Mode    Clocks                 Settings
======  =====================  ===========================================================
func    ``clk`` 8.333 ns,      ``scan_en`` = 0, ``test_mode`` = 0
        ``ring_clk`` 100 ns
shift   both 40 ns             ``scan_en`` = 1, ``test_mode`` = 1
bist    as func                BIST-active register held at 1 by case analysis
======  =====================  ===========================================================

``clk`` and ``ring_clk`` are asynchronous. The only crossings are in ``reg_bridge`` and the reset synchronizers:

* the request from the ring side and the acknowledge from the core side, each through ``sync2``
* address, write data and read data, held in flops without reset that stay stable from request to acknowledge
* the core reset into the ring side and the ring reset into the core side, each as a level through ``sync2``, for assertion and release alike. No flop of one side is cleared by the other side's reset, and the core side ends its handshake at a ``clk`` edge once it sees the ring reset

The held buses are constrained by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period with ``set_false_path -hold``, because they are sampled only after the synchronized request or acknowledge.

``rst_n`` is synchronized once at the top and sent to the four sectors through one pipelined reset tree. The top and all four sectors leave reset on the same edge, and the synchronizer and tree together account for the four ignored edges after release. ``ring_rst_n`` resets the ring domain alone. In ``test_mode`` both synchronizers are bypassed from the pins. What each reset clears, and the minimum lengths, are in the Pampero-PID interface, section "Resets".

Clock gates sit on the gain and threshold registers, the crossing buffers, the window and peak registers and the BIST collars.

The top's clock port feeds two branches. The sector trunk (``clk_sector_root``) reaches the four sector clock pins, at about 2.53 ns at slow, and behind each pin the sector's own tree adds 1.35 to 2.67 ns (the sector views' clock tree paths), about 2.29 ns on average over its registers. The core tree clocks the top's registers and tables. Paths between the two levels are budgeted from the mean clock arrival on both sides, so the top's registers must see the clock about when the sectors' registers do, some 2.2 ns after the sector pins. A delay chain at the clock pin provides this. The tree stage puts a ``sg13g2_buf_8`` ahead of the core tree and ``sg13g2_buf_2`` stages ahead of that buffer until the top's registers meet the sector pins' arrival plus the sector views' latency on placement estimates. In the eleventh pass that took 18 buffers, the first 0.236 ns and the others about 0.100 ns each at slow, and put the top's registers at 5.21 ns. Extraction gives other arrivals than placement estimates, so the first post-route ECO pass adds ``sg13g2_buf_2`` stages (``eco_root_*``) ahead of the chain, each counted at 0.1 ns, until the top's registers meet the sectors' mean register arrival from the sector's sign-off. In the eleventh pass's clean runs it added four, which took the top's registers from 4.47 to 4.83 ns at slow on the extraction, against 4.85 ns at the sectors' registers.

The chain and the core tree's root buffer are shared by every register of the top. A cluster or strip input is budgeted from the mean clock arrival at the registers (a ``-reference_pin``), and the capture register sits under the same chain and root, as both do in silicon. The timer does not credit clock reconvergence pessimism between an input delay's reference pin and the capture clock, so the 5% derates on the shared part are charged in full, late on the reference and early on the capture. In the first clean run of the eleventh pass the shared path up to the core tree's root buffer (``clkbuf_0_clk_regs``) was counted at 2.932 ns on the launch side and 2.653 ns on the capture side of the path from ``clu_bcr``, so 0.28 ns is charged that the circuit never sees. That path still had +0.850 ns. This is why every cluster pin but ``clu_bcr`` ends in a register (Pipeline and latency).

Floorplan
---------

Macros
~~~~~~

===================================  ================  =====  ====================================
Macro                                Size (um)         Count  Orientation
===================================  ================  =====  ====================================
``RM_IHPSG13_2P_512x32_c2_bm_bist``  685.49 x 219.77   16     SRAM0 and SRAM2 MX (pins up),
                                                              SRAM1 and SRAM3 R0 (pins down)
``RM_IHPSG13_1P_512x16_c2_bm_bist``  236.8 x 191.34    2      R0 (pins down)
===================================  ================  =====  ====================================

All pins of these macros lie on one long edge. Macros are not rotated, because their power pins run upright on Metal4 and must be crossed by horizontal Metal5 straps.

Sector
~~~~~~

From its south edge up, a sector holds:

* band S, with the strip inputs, calibration and its registers, broadcast inputs, window output registers and collar control
* SRAM0, then band X with the plane X staging, capture, crossing buffers and cut, then SRAM1
* SRAM2, then band Y with the same for plane Y, then SRAM3
* a strip along the north edge for the supply pins

Band X faces the pin edges of SRAM0 and SRAM1, and band Y those of SRAM2 and SRAM3. SRAM1 and SRAM2 meet back to back.

The sizes follow from the macros and from the wiring that crosses SRAM0:

* About 850 nets cross SRAM0's rows: 320 window bits down, 128 write-word bits up, the broadcast for bands X and Y and their control. Over a macro only TopMetal1 runs upright, and with its straps out and the router's reduction about 165 of its tracks can be used. The side margins give 2.74 usable tracks a micron (Metal2 0.73, Metal4 1.77, TopMetal1 0.24).
* With margins of 82 um (an 850 um sector, the plan's first estimate) the margins gave 616 tracks and global routing overflowed over SRAM0. With margins of 160.3 um they give 1,043 tracks, and the crossing takes about 81% of them. The sector is therefore 685.49 + 2 x 160.3 = 1006.08 um wide, with the SRAM column centred.
* The four macros stack to 4 x 219.77 = 879.08 um. The bands are whole rows, sized from the cell area of the first synthesis with scan flops in, so that each starts near 53%. The sector is 1629.18 um high.
* Bands X and Y are at least 80 um high, the distance between facing pin edges. They are 158 um and 170 um.

Each band starts near 53% and none may exceed 65% before repair. Utilization is cell area over the band's full-width rectangle at the floorplan, and over its rows after placement (``check_targets.py`` on the placed sector of the layout in runs/sector-route):

======  ==========================================  ====  ===============  ============  ===============
Band    Contents                                    Rows  Cell area (um2)  Floorplan     After placement
======  ==========================================  ====  ===============  ============  ===============
S       strip input, calibration, gain registers,   102   211,116          54.9%         55.7%
        write staging, broadcast inputs
X       plane X read, buffers and cut, BIST collar  47    80,583           45.5%         51.3%
Y       plane Y read, buffers and cut               41    76,756           49.7%         55.3%
======  ==========================================  ====  ===============  ============  ===============

The three bands together start at 51.5%. Band X starts below the others on purpose. Sized at 43 rows (49.8%), it ended above 65% once the tree, decap, hold buffers and diodes were in, and its ends beside the SRAM column, where all its wiring to the side margins turns, stayed 39 to 80 Metal3 and Metal5 tracks short at global routing. Four rows of band S went to band X; the SRAMs above band X keep their places.

Calibration and write staging sit in band S, and the BIST collar in band X, which takes its 128 compare bits and the BIST ports of all four SRAMs off the SRAM0 crossing. The sector's TopMetal1 power straps are pitched to leave most of the tracks over the macros free.

Top and die
~~~~~~~~~~~

The outline is fixed at RTL freeze (README) at 4125.12 x 2209.38 um, a ratio of 1.87:1. It is derived as follows, and the top's floorplan script computes the same figures from the sector's abstract:

* Width is 4 x 1006.08 for the sectors, 3 x 20.16 for the plain channels between them (within the specification's 30 um) and 20 at each side, which gives 4124.80 um, or 4125.12 um on the 0.48 um grid.
* Height is 550.20 for the top band, 1629.18 for the sectors and 30 for the north margin, which gives 2209.38 um.
* The sectors stand on the top band at a pitch of 1026.24 um.
* The sector's height comes from its bands, sized at the starting utilization (Sector above: 190 rows of 3.78 um for 368,455 um2 of cells, 51.5% over the three bands), and its four SRAMs with their keep-out rows. Its width comes from the side margins that carry the SRAM0 crossing, not from utilization: over its whole core less the SRAMs the sector starts at 36%, since the margins beside the SRAM column are kept mostly for wiring.
* The top band's 550.20 um come from its corridor over the tables (below), not from its utilization.

The top band runs along the whole south edge. It holds the west merge stage under S0 and S1, at the centre the cluster input, final merge, peak and lookup logic with table 0 west of it and table 1 east of it, and the east merge stage under S2 and S3. The ring, bridge, register file and BIST sequencer are placed by the tool. The tables stand 37.8 um above the die edge and 700 um apart, and reach y = 37.8 + 191.34 = 229.14 um. The band is taller than its cell utilization needs because the sectors' window pins above the tables need a corridor. At placement the top's global route overflowed by 24,412 at 330 um, by 2,465 at 400 um and by 47 at 450 um. With the clock tree, decap and the diodes at the sector edges in place, 450 um still left 121 tiles over table 0 one track short, so the band is 550 um. The corridor of 321.06 um gives 668 tracks on each of Metal3 and Metal5 at their 0.48 um routing pitch for about 250 window pins of a sector and the 320 merge outputs of a side.

Only Metal5 crosses a table, with 191.34 / 0.48 = 398 tracks less its straps, and TopMetal1 runs upright over it.

A sector routes on all signal layers up to TopMetal1, and no top-level signal can cross it. The west pins are therefore placed within the top band's part of the west edge.

Power
-----

The grid is designed for the full-occupancy workload, with all strips above threshold and six clusters in each crossing. The 2P macros dominate at about 42 pJ a write and 36 pJ a read (typical Liberty), about 9 mW each at 120 MHz. The 16 ring-buffer macros draw about 150 mW and the block about 200 mW in all. These figures are typical-corner estimates until the power of the routed design is measured.

The static IR limit is 2% at 1.25 times that power, or 2 / 1.25 = 1.6% at the power of the workload itself. The drops of the two levels add, and the limit is shared out:

=========  =========  =================  =============================================================
Level      Share      At 1.2 V           Grid
=========  =========  =================  =============================================================
sector     0.6%       7.2 mV             Metal1 rails joined to vertical TopMetal1 straps over the whole
                                         sector; horizontal Metal5 straps over the macros' Metal4 pins
top        1.0%       12 mV              TopMetal2 straps along the north margin and over the top band,
                                         top band grid on Metal5 and TopMetal1
=========  =========  =================  =============================================================

A sector draws about 47 mW for its four macros and its share of the logic, which is about 40 mA at 1.2 V. Its supply pins are the TopMetal1 straps at its north and south ends, and the analysis of the sector therefore includes the vertical TopMetal1 drop. With 50 um of TopMetal1 a rail across the sector (0.021 ohm/sq) a 1629 um strap fed from both ends has 0.021 x 1629 / 50 = 0.68 ohm. A load spread along it drops 40 mA x 0.68 / 8 = 3.4 mV at the middle, which leaves 3.8 mV for Metal5, the vias and the rails. The drop has not been analysed on a layout yet.

TopMetal2 carries power only. Each rail has six taps, three on each long edge at about W/6, W/2 and 5W/6 of the die width. Where a TopMetal2 line wider than 5 um runs beside another for more than 50 um, the two stay at least 5 um apart (TM2.bR). This holds in straps and rings too, and a project script measures it on the final layout.

Test
----

Both levels have full scan with clock gating. Chains have at most 500 flops. No chain mixes the two clock domains or ends on the first stage of a synchronizer.

=========  ==============  =======================================  ===============
Level      Flops (about)   Chains                                   Longest chain
=========  ==============  =======================================  ===============
sector     3,000           7                                        about 430
top        3,200           8 (7 on ``clk``, 1 on ``ring_clk``)      under 460
=========  ==============  =======================================  ===============

That gives 4 x 7 + 8 = 36 chains. Scan ports are in each level's RTL. With the select copies the longest sector chain is 452 flops, so the sector can grow by about 10% before one of its chains reaches 500 flops.

The memory BIST runs March C- (10 operations a word) on all 18 macros at once at 120 MHz, about 5,200 cycles with the guard cycles. It is started from the ring while ``run`` is 0, and its results are read back over the ring. Each collar registers its ``*_BIST_EN`` locally and holds all ``MEN`` and ``BIST_MEN`` at 0 in the cycle before and the cycle after each change, as the macro datasheet requires. The SRAM wrappers assert that rule in simulation. A March leaves its last background in the tables and the ring buffer. The tables must then be reloaded and the written count restarts.

The tapeout checklist applies at both levels:

* decap cells of at least 8% of standard-cell area in each 100 um tile, inserted before detailed routing
* spare gates and flops of at least 2% of cell area in each 150 um tile, inserted after global placement with inputs tied, and kept through LVS
* no antenna violation, fill meeting density on every layer, and DRC and LVS clean on the filled GDS

Project scripts measure utilization, the decap and spare share per tile, TM2.bR, chain lengths, pin sides and macro orientation.

Window width
------------

The window width W is planned at 8 strips a plane and may range from 6 to 10. The window bus from a sector is 2 x 2 x W x 8 bits, which is 192, 256 or 320 bits for W = 6, 8 or 10. After the first synthesis of both levels at W = 8, W is set to the value that brings the sector nearest 17,000 cells and the top nearest 13,000.

W is set to 10. A Yosys synthesis of the RTL at W = 8, mapped to the slow library with the macros as black boxes, gave about 15,400 cells a sector and 8,400 at the top. At W = 10 the sector came to 15,300 (ABC varies by a few hundred between runs) and the top grows with the wider merge and peak logic. Both levels stay below their planned sizes at every W in the range, so the widest window is the one nearest to them. The cut budget above holds at W = 10 with about 250 tracks to spare. The counts of the flow's own synthesis are in runs/.
