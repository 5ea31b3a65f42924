Pampero-PID design review
=========================

The plan was reviewed before design work by working concrete cases through it, and a second review of the port-level rules added six cases. Each fault that a review found is fixed in the Pampero-PID specification or the Pampero-PID interface. Faults that came out of the runs and the closure work are fixed where their rows say, in the floorplan, the RTL, the constraints or the flow. Each row names the test or run in this repository that covers it, and a row stays open until that test exists and passes.

Testbench runs are runs of ``tb/pampero_tb.sv`` (for example ``test=range``) on data cases that the reference model writes into ``tests/cases/``. The model's own unit tests are in ``model/test_pampero_model.py``. "Closed on RTL" means that the named runs pass in the sign-off bench check on the RTL. "Closed on RTL and netlists" adds the gate-level bench (``gatesim``) of the seventh pass's sign-off, which ran every bench run on the synthesised and the final netlist of both levels, each from four start states, and passed 22 of 22 at each level.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 14 4

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - The crossing counter started at reset release. A release on edge 3m + 1 put phase 0 on strip beat 1, and each slot was built from the wrong beats. With the phase right, crossing 0 was still arbitrary, and a cluster 2 crossings late could be taken as 158 late and read the wrong crossing with a valid result.
     - serious
     - A new input ``clu_bcr`` sets phase 0, crossing 0 and slot 0. The counter is idle until the first ``clu_bcr``. ``sK_strip_first`` is checked against phase 0 with a sticky ``first_err`` per sector.
     - ``test=range``, ``test=strips``
     - closed on RTL and netlists
   * - R2
     - A toggle handshake in ``reg_bridge``. A ring reset alone after an odd number of transfers looked like a new request with reset address and data. A core reset alone replayed the last ring access, such as a BIST start.
     - serious
     - Four-phase request and acknowledge, returned to idle by both resets. Each reset is synchronized into the other side, the ring side refuses accesses while the core is in reset, the held address and data flops have no reset, and minimum reset lengths are given.
     - ``test=core_reset``, ``test=ring_reset``, ``test=both_resets``
     - closed on RTL and netlists
   * - R3
     - Port A writes every cycle, so a write fell in the cycle beside the ``*_BIST_EN`` change at BIST start and end, which the macro datasheet forbids and neither STA nor gate simulation reports. After a March the tables held the background and ``run`` = 1 gave wrong results.
     - serious
     - Each collar registers its own ``*_BIST_EN`` and holds ``MEN`` and ``BIST_MEN`` low in the cycle before and after each change. BIST start and table access are refused unless ``run`` = 0. The tables are reloaded after BIST.
     - Assertion in both SRAM wrappers, ``test=bist`` on RTL and netlists
     - closed on RTL by the assertion and ``test=bist``, and on netlists by ``test=bist`` alone: it passes on both final netlists of the seventh pass and of the tenth pass's second clean run (commit 17595e1) from all four start states (three seeds and all ones). The guard assertion is in the RTL wrappers only and does not run on a netlist.
   * - R4
     - Any lateness in 2 to 160 read its slot even when the slot had not been written since reset or BIST. In the first cycle after release a tag of 254 gave L = 2 and read slot 168, holding X, an old crossing or the March background.
     - serious
     - A saturating written count. A frame beyond it is out of range, with zero windows, no read and a ``RANGE_MISS`` count.
     - ``test=range``, ``test=core_reset``, ``test=bist``
     - closed on RTL and netlists
   * - R5
     - A cluster at xpos = 96 (no X coverage) cut strips 92 to 99 at W = 8, so sector 3 returned strips 92 to 95 and ``npk_x`` could be 1. One in-range bit a lane could not mark a single plane as uncovered.
     - moderate
     - A plane's window is zero when its position is 96 or more. The window start is signed.
     - ``test=windows``
     - closed on RTL and netlists
   * - R6
     - The latency table had 14 register stages, not the 13 claimed, so no stage was spare.
     - moderate
     - The top computes the read address 3 x slot + k and port B latches it straight from the sector's broadcast register. The path has 13 stages and the count convention is stated.
     - ``test=workload`` (``bench_latency_cycles``)
     - closed on RTL and netlists
   * - R7
     - Band S held inputs, calibration, staging, registers, cut and outputs, about 198,000 to 268,000 um2 of cells in 255,000 um2 (86% to 105%), while bands X and Y sat near 30%. The per-tile decap and spare rules could not be met there.
     - serious
     - Staging, write data, crossing buffers, buffer select and window cut moved to bands X and Y. Band heights come from a per-band area table, each band near 53% at the start and never over 65%.
     - Per-band area table and band utilization in ``runs/sector-place`` (52.9, 52.8 and 52.4% at the floorplan), ``scripts/check_targets.py``
     - closed at placement: the signed-off sector of the tenth pass's second clean run stands at 55.4, 49.5 and 54.0% (S, X, Y) before repair (54.9, 49.4 and 54.2% in the seventh pass)
   * - R8
     - Tables 60 um above the die edge reached y = 251.3 um, into sectors starting at y = 250 um. Only Metal5 crossed the tables, about 650 tracks for about 656 wires at W = 8 and 784 at W = 10.
     - serious
     - Windows are ORed S0 with S1 and S2 with S3 before the centre. Table 0 stands west and table 1 east of the centre logic. The top band is 270 um high, and the track budget at the table cuts is worked for W = 10.
     - Top placement with no macro overlap, top global route (``runs/pampero-place``)
     - closed: with a 550 um band (321 um corridor) the signed-off tops of the seventh pass and of the tenth pass's second clean run have no macro overlap, no global-route overflow and no router violation
   * - R9
     - About 630 wires between band S and bands X/Y pass SRAM0, against about 470 usable Metal2 and Metal4 tracks in the two side margins.
     - moderate
     - TopMetal1 over the macros is the main vertical resource (about 300 tracks a macro), with the TopMetal1 power straps pitched to leave it. Bands X and Y share the bus of calibrated strips.
     - Sector global route (``runs/sector-place``), zero overflow after F1
     - closed: no global-route overflow in the signed-off sectors of the seventh pass and of the tenth pass's second clean run (commit 17595e1)

These items were worked through as well and found sound: the SRAM read path (about 0.7 ns of setup slack at the slow corner with 5% derate and 250 ps uncertainty), the table read (about 1 ns), the I/O budgets, the ring depth of 170 slots, the scan chain counts and the drop along the top's north TopMetal2 straps (about 4 to 6 mV of the top's 12 mV).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 14 4

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - A crossing with ``strip_valid`` low left its slot holding strips from 170 crossings earlier, which a late cluster could read.
     - serious
     - An invalid beat is stored as 16 zero strips, and all three words of every slot are written every crossing.
     - ``test=strips``
     - closed on RTL and netlists
   * - C2
     - A flat step on a rising edge counted as a separate peak. The profile 0, 0, 40, 40, 90, 20, 0, 0 gave two peaks and its mirror image one.
     - moderate
     - A run of equal strips counts once, at its lowest index, and only if both its sides are lower.
     - Model unit tests, ``test=windows``
     - closed on RTL and netlists
   * - C3
     - A ``clu_bcr`` while running paired late clusters with the wrong crossing.
     - serious
     - An aligned ``clu_bcr`` (at phase 0 of crossing 0 anyway) changes nothing. Any other is a restart that also restarts the written count, and the source may send it only after every outstanding cluster.
     - ``test=range``
     - closed on RTL and netlists
   * - C4
     - A core reset during traffic could cut a table access short and corrupt a table, and nothing required a reload.
     - serious
     - Every assertion of ``rst_n`` leaves both tables undefined and ``run`` at 0. The tables must be reloaded before ``run`` is set.
     - ``test=core_reset`` (reload, then replay)
     - closed on RTL and netlists
   * - C5
     - The table address was undefined for the separation bins and for fewer than two peaks.
     - moderate
     - Separation limits of 2, 3, 4 to 5 and 6 or more, bins for zero and one peak, and a value exactly on a limit goes to the upper bin.
     - Model unit tests, ``test=windows``
     - closed on RTL and netlists
   * - C6
     - The order of the 48 strips within the three beats was not given.
     - moderate
     - Strip n is byte n mod 16 of beat n / 16, X0 to X23 then Y0 to Y23, with byte 0 in bits [7:0].
     - ``test=strips``
     - closed on RTL and netlists

The rules behind C1 to C6 are stated in the Pampero-PID interface, sections "Strip streams", "Crossing counter and clu_bcr", "Peaks and bins" and "Resets". Later work that changes the architecture gets the same review, and its findings are added here.

Findings from the runs
----------------------

These came out of the runs, not out of a review. F1 and F2 change the floorplan, and the review of the floorplan changes below covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 14 4

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - F1
     - With 82 um side margins beside the SRAM column (an 850 um sector), about 850 nets crossed SRAM0's rows on about 616 usable vertical tracks, and the sector's global route overflowed by 8,897.
     - serious
     - The sector is 1006.08 um wide with 160.3 um margins (1,043 tracks), and Metal3 keeps 60% of its tracks.
     - Sector global route (``runs/sector-place``)
     - closed: no global-route overflow in the signed-off sectors of the seventh pass and of the tenth pass's second clean run (commit 17595e1)
   * - F2
     - Tables under the sectors' window pins left an 18 um corridor, and the top's global route overflowed by 88,688.
     - serious
     - The top band is 450 um, the tables stand 37.8 um above the die edge and 700 um apart, and the die follows the sector's abstract.
     - Top global route (``runs/pampero-place``)
     - closed: with a 550 um band (321 um corridor) the signed-off tops of the seventh pass and of the tenth pass's second clean run have no macro overlap, no global-route overflow and no router violation
   * - F3
     - A frame cut short by a new ``clu_first`` in its cycle 1 made the next frame refill the crossing buffer that the frame before was still being cut from, so its third pair read mixed words.
     - serious
     - A frame takes the buffer that the last frame with all three words read did not use.
     - ``test=frames``
     - closed on RTL and netlists

Review of the floorplan changes
-------------------------------

This review covers the floorplan after the first routed runs of both levels, as proposed at the time: the 550 um top band and a 4125.12 x 2250.96 um die, a sector grown to 1006.08 x 1670.76 um with bands of 109, 48 and 44 rows, decap and spares as shares of each tile, the copied window-cut selects with registered sector bounds, the sector port budgets and the IR shares. The review read the statement of work, the Pampero-PID architecture as first reviewed, the Pampero-PID specification (Floorplan, Pipeline and latency, Clocks, resets and modes, Power and Test), the Pampero-PID integration notes, the Pampero-PID interface and the earlier rounds above. The run records were read only for figures that the plan rests on, and where a failing case has already shown up in a run, the run's figure is given with it. F1 to F3 above are among the changes reviewed, so the new rows continue from F4.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 14 4

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - F4
     - Band X holds 85,500 um2 in 48 rows of 996.48 um (180,801 um2), which is 47.3% at the start. Band Y starts at 48.8%, band S at 51.4% and the three bands together at 49.9%, against the 53% that the statement of work fixes for the partitions. The lower start also makes the sector 41.58 um taller than at 106, 43 and 41 rows, and the outline 1.83:1 instead of 1.87:1.
     - serious
     - Size the bands at 53% again from a synthesis of the current RTL, because the select copies came after these areas were taken (the stated areas give 106, 43 and 41 rows). Judge the 65% limit where the specification puts it, at placement before repair, where band X was 56.1%, and report the final band figures. With band X's growth of 1.36 no start at 53% can end under 65% (53 x 1.36 = 72%).
     - Per-band area table at the floorplan, project target check on the placed sector
     - fixed: the growth was withdrawn, and the sector stays 1006.08 x 1629.18 um (die 4125.12 x 2209.38 um). The bands were 106, 43 and 41 rows (52.9, 49.8 and 49.7% with the current RTL); band X then took four rows of band S for its routing (F5), so they are 102, 47 and 41 rows at 54.9, 45.5 and 49.7%, 51.5% together
   * - F5
     - The lower start does not keep band X under 65% at the end either. The measured growth gives 64.3%, but it came from a run with 2.8% spares. Spares at 3.6% add about 750 um2 with their decap (0.4 points), which leaves about 490 um2, or 90 antenna diodes (``sg13g2_antennanp``, 5.44 um2) or 34 ``sg13g2_buf_4``. The routed sector still lacks its antenna repair (317 nets, 494 diodes in the flow's attempt), the repair of the SRAM ``A_DIN`` slew (64 of those pins face band X) and its setup repair.
     - moderate
     - None in the floorplan. With this growth a final 65% needs a start of at most 47.8% in band X, which F4 rules out, so the limit must be read before repair as in F4.
     - Project target check on the routed sector after its antenna and electrical repairs
     - open: the limit is read before repair, where the signed-off sector of the tenth pass's second clean run stands at 55.4, 49.5 and 54.0% (S, X, Y) at global placement. After its repairs it ends at 67.3, 64.4 and 66.8% (68.5% of the core).
   * - F6
     - Decap and spares are asked as shares of each tile's cell area, so a tile without free rows keeps less. At the top the merge-stage registers are packed where the stages meet the sectors' south edge. In the routed top those tiles kept 3.8% decap and 1.1% spares with 10% and 2.8% asked, and 5.99% and 1.75% with 13% and 4% asked. The plan's 10% and 3.6% are below both.
     - serious
     - Limit the merge stages at global placement to about 65% of each tile's rows (cell padding or a density limit over their columns). That leaves room for 3.6% spares, the tree, 10% decap and about 20% of later growth (0.65 x 1.036 x 1.10 x 1.2 = 0.89).
     - Project per-tile decap and spare check on the routed top
     - fixed: the merge columns are two flops wide and a top-up adds decap and spares in short tiles after the edge diodes. The signed-off top of the seventh pass kept 8.98% decap and 3.21% spares in its worst tiles, and that of the tenth pass's second clean run 8.68% and 3.35%.
   * - F7
     - The split 4.5 + 3.58 + 0.25 = 8.333 ns leaves nothing for the 5% derate on the clock paths that the two levels do not share. The top's registers sit 5.33 ns into the tree and the sector pins 2.59 ns, so a path from a top register into a sector register pays 0.05 x (5.33 + 5.25) = 0.53 ns at slow. The sector's own check charges 0.13 ns of it on its 2.66 ns tree, and the other 0.40 ns falls in neither share. A path that meets 4.5 ns at the top and 3.58 ns in the sector fails flat by 0.40 ns, and ``win_data`` into the merge stages does the same the other way.
     - moderate
     - Keep the derate out of the split, for example 4.1 ns outside the sector with the present tree. Or take the top's core tree off the trunk at its centre split, so that most of the trunk is common to both ends and about 0.14 ns stays outside the shares.
     - Flat timing of both levels at slow with 5% OCV (``make flat-timing``)
     - closed: the flat timing of the tenth pass's second clean run meets every mode and corner, with setup +0.230 ns at slow (``clu_bx`` into the read address) and hold +0.083 ns at fast (runs/flat-timing); on the seventh pass's layouts it was +0.050 and +0.053 ns
   * - F8
     - The sector budgets count from the mean clock arrival, and nothing in the plan keeps a port register near that mean. The plan gates the window registers that drive ``win_data`` and the crossing buffers, but not the broadcast registers at the sector edge or the cut selects. In the routed sector the ungated registers see the edge 1.0 to 1.9 ns after ``clk`` and the gated ones about 2.5 ns. ``bc_pos`` into a select copy then has about 2.1 ns instead of 3.58 ns for 632 um (band X) or 1,253 um (band Y) of wire from the south edge, the offset adder, two compares and the fanout, and the sector reads -1.83 ns there.
     - serious
     - Put every register on a sector port (strip inputs, broadcast edge registers, select copies, window output registers) in one skew group with the mean arrival as its target, balanced across the clock gates and held within about 0.25 ns of that mean.
     - Sector sign-off slack and port-register skew on the routed sector
     - closed: the sectors of the ninth and tenth passes' clean runs of ``make signoff`` were signed off with port-register skew 0.402 and 0.405 ns (trees for each band, F11, and the ECO passes' repeaters ahead of early registers).
   * - F9
     - The budget table gives the cluster input 3.88 ns with a register at the pins. The interface puts ``bc_rd_*`` on the sector ports in the cycle after a frame's cycle 0, so the lateness, the range compares, the slot (mod 170) and 3 x slot + k are all computed between ``clu_bx`` and that register. The 5% derate on the 5.33 ns capture clock takes 0.27 ns of the 3.88 ns by itself. The routed top misses this path by 0.783 ns, against 0.129 ns at placement with ideal clocks.
     - serious
     - Keep the part of the slot arithmetic that depends only on the crossing in registers that step once a crossing (the write slot less the crossing number, mod 170, and three times it). The pin path then holds one add of ``clu_bx`` with its corrections, beside the range compares. Otherwise register ``clu_bx`` at the pins and spend the spare stage, which moves ``bc_rd_*`` one cycle later and the result latency from 13 to 14 cycles.
     - Top sign-off slack at slow in func and bist, ``test=range`` (L = 2 and 160, across the tag wrap)
     - closed: the first fix served until a clean rebuild of release 1.0 left +0.014 ns on ``clu_bx`` into the read address; the second fix (``clu_bx`` registered at its pin, latency 14) is in commit 46f2aba, and the worst cluster-input path of its clean runs has +0.850 ns (``clu_bcr`` into the crossing counter)
   * - F10
     - Several figures of the plan no longer hold for the new floorplan. The broadcast runs up to about 2.5 mm from the centre to the far ends of sectors 0 and 3, not 1.4 mm (latency table, edge 1). The strip path crosses the 550 um band, not 270 um, and only 4.5 - 3.3 = 1.2 ns of it belongs to the top. The 321.06 um table corridor has 668 tracks a layer at the 0.48 um pitch of Metal3 and Metal5, not 764. The longest chain is 452 flops with the select copies, so the sector can grow about 10% before a chain reaches 500, not 16%. The integration notes still give a die of about 4125 x 2209 um.
     - minor
     - Restate these figures from the new floorplan.
     - None, a document change
     - fixed: the specification gives 2.5 mm for the broadcast, 550 um for the strip path, 668 corridor tracks and 10% of sector growth to a 500-flop chain; the integration notes' die of about 4125 x 2209 um holds again, since the sector growth was withdrawn (F4)

These figures were recomputed and came out sound. The die is 5 x 20.16 + 4 x 1006.08 = 4125.12 um wide, with 20.16 um channels inside the 30 um limit, and 550.20 + 1670.76 + 30 = 2250.96 um high, which is taken as about 2:1 at 1.83:1. The sector stack of 4 x 219.77 um of macros and 201 rows of 3.78 um is 1638.86 um and leaves the same 31.90 um for the north strip as before, and bands X and Y (181.44 and 166.32 um) stay above the 80 um between facing pin edges. The stated start utilizations and the ends of 60.7, 64.3 and 63.0% follow from the stated areas and growth. The worst 150 um tile of the routed sector grew 1.57 times after its spares went in (2.8% down to 1.78%), so 3.6% gives 2.29%, and decap asked at 10% left 8.31% in the worst 100 um tile. The 614 south pins average 6.7 um, the 80 west pins fit within the band, and a sector's 581 pins take 558 um at 0.96 um. The 668 tracks a layer in the corridor carry about 570 wires on two layers, or 43%. With about 0.5 ns a mm for buffered wire on the middle layers at slow (``sg13g2_buf_8`` and the platform's wire RC), the broadcast to the far end of sector 0 or 3 fits the outside share even after the 0.40 ns of F7, and the top's 1.2 ns part of the strip path covers about 1.35 mm of wire with its input buffer. The IR shares add up (2 / 1.25 = 1.6% = 1.0% + 0.6%), and the sector's 1670.76 um TopMetal1 strap has 0.70 ohm and drops 3.5 mV at 40 mA, which leaves 3.7 mV of the 7.2 mV share for Metal5, the vias and the rails. In the routed top the registers sit within 0.08 ns (slow) and 0.04 ns (fast) of the sectors' mean arrival.

Findings of the closure work
----------------------------

These came out of the clean rebuilds of the seventh to tenth passes and the work that followed them (runs/signoff.rst, Seventh, Ninth and Tenth passes, and runs/sector-route, Eighth pass). Rows F19 to F22 come from the ninth and tenth passes, F23 from the eleventh, and F24 to F26 from faults of release 1.0.1 found after its release.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 14 4

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - F11
     - The sector's clock tree was one H-tree over the whole sector. Its 27 branches that crossed SRAM0 or the SRAM1/SRAM2 pair were routed round the macros at two to five times their span. The clean rebuild failed ``clocks`` at sign-off, with port-register skew 0.512 ns on 13 of 1,464 port registers and 158 ps of clock slew at typical on two pins.
     - serious
     - One tree for each band, under roots in the east margin. Clock gates whose registers lie in two bands are cloned by band. Measured buffers balance the bands and the ungated trees.
     - Sector sign-off ``clocks``
     - closed: the sectors of the ninth and tenth passes' clean runs were signed off with port-register skew 0.402 and 0.405 ns and clock-pin slew 59 ps at typical.
   * - F12
     - After the last ECO pass one 100 um tile of the rebuilt sector kept 7.58% decap.
     - moderate
     - Every ECO pass ends with the decap top-up, and the tiles are checked before the finish, so a short tile stops the flow ahead of the GDS.
     - ``scripts/check_tiles.py`` in the flow and in the own checks
     - closed: the clean runs of the ninth and tenth passes end with 8.79% in the sector's worst tile, 8.98% and 8.78% in the top's
   * - F13
     - The table read from ``DOUT`` across the top band into ``u_regs.access_rdata`` missed setup by 0.031 ns in the top's sign-off of the clean rebuild. The budget table of the Pampero-PID specification (Pipeline and latency) had put about 1.0 ns of slack on it.
     - serious
     - In the RTL each table's read word is registered beside the table, and the register file takes it a cycle later (commit d2010ee).
     - Top sign-off ``slack``, the bench's table reads over the ring
     - closed: the top's sign-off in the ninth and tenth passes' clean runs met setup (+0.312 and +0.226 ns at slow; the worst path now starts at ``clu_bx``)
   * - F14
     - The top's ECO step that clocks short cluster-input registers later counted 0.1 ns for each repeater. Two repeaters put three read-address registers 0.558 ns after the port registers' mean.
     - moderate
     - Each repeater is timed after it is inserted, with the timing brought up to date, and the step stops at 0.40 ns after the mean.
     - Top sign-off ``clocks`` (port-register skew)
     - superseded by F19: the ninth pass's clean run failed ``clocks`` with 0.577 ns, and the step was taken out.
   * - F15
     - Case analysis in the ``bist`` mode named Yosys' mapped cells (``$_DFF_PN0_``, ``$_DFFE_PN0P_``), which change with the mapping.
     - minor
     - A procedure in the SDC finds each register by its RTL name among all registers, and stops if not exactly one matches.
     - Sign-off ``sdc`` and ``constrained`` checks in the ``bist`` mode
     - closed: checked by reading the SDC in ``sta`` on both final netlists of the seventh pass, and sign-off's ``sdc`` and ``constrained`` checks pass in every mode on the tenth pass's signed-off layouts
   * - F16
     - Sign-off's antenna check cannot see nets that cross into the sector's abstract, and the SRAM views carry no gate area. On the seventh pass's top GDS, the kit's antenna deck made stricter found 38 markers over a ratio of 220. A sector input buffer stood at 617 behind the top's 520 um Metal2 run, and gates inside the sector's SRAMs at up to 279.
     - serious
     - Before global routing, a diode is placed beside the first gate of every sector input port (237) and beside every SRAM input pin more than 100 um from its driver (261). ``make signoff`` runs ``make antenna-strict``.
     - ``make antenna-strict`` on the top's final GDS
     - closed: ``make antenna-strict`` passed on the tops of the ninth and tenth passes' clean runs (worst ratios 212.1 and 211.4)
   * - F17
     - The sector's band clock roots were held where they were put, but the tree builder moved them off the rows, and the finish stopped on their supply pins (``PSM-0069``).
     - minor
     - The roots are legalised after the tree.
     - The flow's finish (grid connectivity), sign-off ``grid`` and ``lvs``
     - fixed: the restarted clean run passed the tree stage with the roots on the rows
   * - F18
     - The marker file ``extra5.lyrdb`` of the top's DRC (the kit's extra rules) held minimum-area markers (``M2.d``, ``M3.d``, ``M4.d``) a few microns inside sector instances, while sign-off counts 0 violations: 11 on the seventh pass's top, 7 in a clean rebuild of release 1.0, 11 in the clean runs of commit cb4a6a3. The sector is a black box at the top, and its own DRC has none.
     - minor
     - None needed. ``scripts/drc_markers_in_sectors.py`` finds, for each marker, the sector instance it lies in and the same-layer shapes of the top and of the sector that touch it, and merges them. Every marker of the clean run is a Metal2 via pad or a Metal4 via pad or stub of the sector's own wiring within 10 um of the sector's south edge, with no shape of the top on it, and merged with the sector's wire it reaches 0.146 to 1.396 um2, against the rule's 0.144 um2. They are sector wires cut where the deck takes the sector out.
     - ``scripts/drc_markers_in_sectors.py`` on the top's marker files and filled GDS (runs/drc-markers); the sector's own sign-off ``drc``
     - closed: 11 of 11 markers explained in the first clean run of commit cb4a6a3; the script fails on a marker that no sector wire explains (tests/cases/drc_markers)
   * - F19
     - The top's port registers stood up to 0.577 ns after the mean over every register at sign-off (ninth pass). Eight read-base registers sat behind a skew chain of the tree stage, sized on placement estimates, and six read-address registers behind a repeater of the ECO step SHORT INPUT PATHS, which the ECO session timed without parasitics for the repeater's new net. The flow's own extraction gives sign-off's arrivals to 1 ps.
     - serious
     - SHORT INPUT PATHS is taken out. Every ECO pass measures each leaf behind a skew chain on its new extraction and takes one chain buffer out for each 0.1 ns by which it stands over 0.45 ns after the mean over every register.
     - Top sign-off ``clocks`` (port-register skew)
     - closed: 0.417 ns on a copy of the ninth run's routed top, 0.425 and 0.404 ns in the tenth pass's two clean runs
   * - F20
     - The four-state reset simulation found ``scan_out[28]`` unknown after reset (ninth pass): its chain ended on the table collar register ``u_tables.ring_data[26]``, which takes the table's read word every cycle.
     - moderate
     - The scan stitch ends no chain on a flop whose data input a macro output drives through buffers and inverters.
     - ``make pampero-own-checks`` (four-state reset simulation)
     - closed: the simulation passes on the final netlists of both clean runs of the tenth pass
   * - F21
     - Sign-off's antenna check failed the tenth pass's top on one net from a sector output to an OR gate of the west merge stage (ratio 525 on Metal3). The ECO passes' twelve diodes went to the free sites nearest the gate, 15 to 25 um away in the packed merge stage, and the router joined them through Metal4. The sector's abstract gives its output pins no diffusion area.
     - serious
     - From the second antenna round on, the decap cell nearest each gate still over the ratio is taken out first, so that the diode lands beside the gate (commit 17595e1).
     - Top sign-off ``antenna``
     - closed: the second clean run of the tenth pass (commit 17595e1) cleared one such gate in its first ECO pass, and its top's sign-off found no net over a ratio
   * - F22
     - The sector's databases of the ninth and tenth passes' clean runs matched through the tree stage and differed after global routing, with the same log lines; setup at sign-off came out +0.227, +0.181 and +0.254 ns, and a clean rebuild of release 1.0 gave +0.225 ns and another +0.208 ns. Two builds of one commit did not give one layout.
     - serious
     - The flow's ECO procedures sorted violating pins and nets by object handle, whose text is a heap address, so the buffers that the global-route hook adds went in, and took their names, in an order that moved from run to run. They now sort by name (commit 9864089). Two runs of the global-route stage alone from one tree database then wrote the same DEF, netlist and guides, and detailed routes from them were byte-equal.
     - Two clean runs of ``make signoff`` of one commit, database by database (runs/signoff.rst, Eleventh pass)
     - closed: the two clean runs of commit cb4a6a3 gave byte-equal databases, netlists and views at both levels and the same sign-off figures (sector setup +0.209 ns, top +0.585 ns); only the global-route databases differ in a few bytes that no DEF, netlist, guide or access point shows, and the detailed routes from them are equal
   * - F23
     - The exceptions from ``sector_id*`` (sector) and from ``rst_n`` and ``ring_rst_n`` (top) were written from the ports alone, so they also ended at the ``A`` pins of antenna diodes on those nets, 10 of 33 endpoints in one sector. Sign-off records the endpoints that the exceptions cover, and the count moved with the number of diodes (198 and 204 in the sector, 2,038 and 2,044 at the top), so a rebuild failed ``record``.
     - moderate
     - The exceptions end at register pins, and at the top also at the sectors' ``rst_n`` pins (commit a55611b).
     - Sign-off ``record`` in ``signoff run --release``
     - closed: 138 sector and 2,028 top endpoints in both clean runs of commit cb4a6a3, and ``record`` passed in ``signoff run --release`` of the sector against the first run's record
   * - F24
     - A write of a strip register that changes gain and threshold together, landing while a beat of that strip is in ``strip_cal``, calibrated the beat with the old gain and the new threshold (202 against a threshold of 254 stored 0). The gain was taken at one edge and the threshold from the live register two edges later.
     - serious
     - Each lane takes the threshold at the gain's edge and carries it beside the product to the saturate stage (release 1.0.2).
     - ``test=cal_write`` (writes of 0x0080 and 0xFEFF over each other, landing at every cycle of a crossing)
     - closed: sign-off passed at both levels with it in the clean ``make signoff`` of commit a22053c
   * - F25
     - The ring side of the register bridge took the core reset's asynchronous assertion as data into ``ring_state`` and ``request`` in one cycle. A split capture left ``request`` at 1 after a refusal, so the refused write was performed when the core left reset and the next access hung the ring.
     - serious
     - The core reset enters the ring side as a level through ``sync2``, and ``request`` is 1 only while the ring side waits for the acknowledge (release 1.0.2).
     - Sign-off ``crossings`` with the bridge's reset entry narrowed to the synchronisers' first stages; ``test=bridge_reset``
     - closed: sign-off passed at both levels with it in the clean ``make signoff`` of commit a22053c
   * - F26
     - A ring reset alone cleared ``access_valid`` and the core side's handshake asynchronously while ``top_regs`` sampled the pulse, so an access could be taken in part.
     - serious
     - Only the core reset clears the core side. The ring reset enters it as a level through ``sync2`` and ends the handshake at a ``clk`` edge (release 1.0.2).
     - Sign-off ``crossings`` as for F25; ``test=bridge_reset``
     - closed: sign-off passed at both levels with it in the clean ``make signoff`` of commit a22053c
   * - F27
     - The top of release 1.0.2 failed the stricter antenna check: 12 markers over a ratio of 220, worst 344.1 on Metal2 at the sector's input buffer of ``strip_data[50]``, whose net reached the pin on 283 um of the top's Metal2 while its diode joined it only through Metal3, and 217.6 on Metal3 inside table 1, behind 29.9 um2 of the top's Metal3 with no diode. The top's antenna rounds, like sign-off's antenna check, see no gate behind a sector or table input pin, so whether such a net kept a discharge path on its lower metals was left to the router; the layout of release 1.0.1 passed with a worst ratio of 211.4.
     - serious
     - After the top's last ECO pass, every sector and table input pin (1136) is measured on the routed database: for each metal from Metal2 up, the metal that the layers up to it join to the pin with no diode or standard-cell output in that part of the net. A pin over 10 um2 gets a diode fixed in a free site with its pin under a wire of that part, which the router joins to it, in up to three rounds (``flow/pampero/block_pin_antennas.py``, ``flow/pampero/pin_diodes.tcl``).
     - ``make antenna-strict`` on the top's final GDS, inside ``make signoff``
     - closed: ``make antenna-strict`` found no marker on the top of release 1.0.3 (clean runs of ``make signoff`` of commits 5e55a0b and f2e26a8), and none on the routed top of release 1.0.2 once the flow had put its 20 diodes in

Review of the registered crossing tag
-------------------------------------

The eleventh pass registers ``clu_bx`` at its pin with the crossing counter's state of its cycle, and forms the range check and the first read address in the next cycle, so the broadcasts, the windows and the results come one cycle later and the latency is 14 cycles (F9, second fix). This change was reviewed from the statement of work and the Pampero-PID specification and interface alone, by working the cases below through them. No timing fault was found. The latency count, the port timing of the partition, the ring-buffer read against the writes at L = 2, the A and B crossing buffers under every start pattern of up to six frames with gaps of 1 to 4 cycles, the register-ring refusals while the lookup drains, and resets between the pin register and the decision were recomputed and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 14 4

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - L1
     - A frame whose cycle 0 is the cycle of a restarting ``clu_bcr``, tagged so that the old numbering puts it at L = 2 with a full written count. The interface judges it against the new numbering (written count 1), so it is out of range. The plan did not say that a decision formed one cycle later sees the restart.
     - moderate
     - The range decision register is cleared by a restart in the tag's cycle, so the frame is out of range. The specification says that every cluster pin but ``clu_bcr`` ends in a register.
     - ``test=range`` (a second restart with a frame in its cycle, six clusters on the highest strips of the crossing that the old numbering would read)
     - closed on RTL
   * - L2
     - The plan did not list which counter state is held with the tag. Read one cycle late, the written count puts a frame in the phase-2 cycle before an increment on the wrong side of the limit, and the crossing number gives a frame in a crossing's last cycle a lateness one too high.
     - minor
     - The tag is held with the lag and read bases of its cycle, and the range window is formed from the counter state of the tag's cycle (crossing number, written count).
     - ``test=range`` (frames in the last cycle of a crossing at L = 160, 1, 161 and 2, and a frame in the cycle before a restart)
     - closed on RTL
   * - L3
     - The specification still gave the earliest read of word k at the end of cycle 3C + 2 + k.
     - minor
     - It is 3C + 3 + k, on the same edge as the write of word k of crossing C - 1, so L must still be at least 2.
     - None, a document change
     - fixed
   * - L4
     - Whether the clusters of an aborted frame that is out of range count in ``RANGE_MISS`` is not stated. With the decision one cycle later, the abort of the first pair is not yet known when the range is decided.
     - minor
     - None in this pass. The interface counts ``RANGE_MISS`` when a cluster arrives, so an aborted out-of-range frame counts in both, as before the change.
     - Reset sweep (reads ``RANGE_MISS`` after aborted frames)
     - open, the interface to state it
   * - L5
     - The interface gives no outcome for a ``RANGE_MISS`` or ``FRAME_ABORT`` clear in the cycle of an increment, and no rule for counting while ``CTRL.run`` is 0.
     - minor
     - The interface (Register ring) states that a clear drops the increments of its own cycle, and Results states that the valid clusters of out-of-range and aborted frames are counted in ``RANGE_MISS`` and ``FRAME_ABORT`` whatever the value of ``CTRL.run``, as the RTL counts them.
     - None, a document change
     - closed
