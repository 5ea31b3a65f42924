Pampero-PID design review
=========================

The plan was reviewed before design work by working concrete cases through it, and a second review of the port-level rules added six cases. Each fault below is fixed in the Pampero-PID specification or the Pampero-PID interface, and each row names the test or run in this repository that covers it. A row stays open until that test exists and passes.

Testbench runs are runs of ``tb/pampero_tb.sv`` (for example ``test=range``) on data cases that the reference model writes into ``tests/cases/``. The model's own unit tests are in ``model/test_pampero_model.py``. "Closed on RTL" means that the named runs pass in the sign-off bench check on the RTL. They have not yet been run on a gate-level netlist, which is part of the full sign-off.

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
     - closed on RTL
   * - R2
     - A toggle handshake in ``reg_bridge``. A ring reset alone after an odd number of transfers looked like a new request with reset address and data. A core reset alone replayed the last ring access, such as a BIST start.
     - serious
     - Four-phase request and acknowledge, returned to idle by both resets. Each reset is synchronized into the other side, the ring side refuses accesses while the core is in reset, the held address and data flops have no reset, and minimum reset lengths are given.
     - ``test=core_reset``, ``test=ring_reset``, ``test=both_resets``
     - closed on RTL
   * - R3
     - Port A writes every cycle, so a write fell in the cycle beside the ``*_BIST_EN`` change at BIST start and end, which the macro datasheet forbids and neither STA nor gate simulation reports. After a March the tables held the background and ``run`` = 1 gave wrong results.
     - serious
     - Each collar registers its own ``*_BIST_EN`` and holds ``MEN`` and ``BIST_MEN`` low in the cycle before and after each change. BIST start and table access are refused unless ``run`` = 0. The tables are reloaded after BIST.
     - Assertion in both SRAM wrappers, ``test=bist`` on RTL and netlists
     - RTL closed, netlist open
   * - R4
     - Any lateness in 2 to 160 read its slot even when the slot had not been written since reset or BIST. In the first cycle after release a tag of 254 gave L = 2 and read slot 168, holding X, an old crossing or the March background.
     - serious
     - A saturating written count. A frame beyond it is out of range, with zero windows, no read and a ``RANGE_MISS`` count.
     - ``test=range``, ``test=core_reset``, ``test=bist``
     - closed on RTL
   * - R5
     - A cluster at xpos = 96 (no X coverage) cut strips 92 to 99 at W = 8, so sector 3 returned strips 92 to 95 and ``npk_x`` could be 1. One in-range bit a lane could not mark a single plane as uncovered.
     - moderate
     - A plane's window is zero when its position is 96 or more. The window start is signed.
     - ``test=windows``
     - closed on RTL
   * - R6
     - The latency table had 14 register stages, not the 13 claimed, so no stage was spare.
     - moderate
     - The top computes the read address 3 x slot + k and port B latches it straight from the sector's broadcast register. The path has 13 stages and the count convention is stated.
     - ``test=workload`` (``bench_latency_cycles``)
     - closed on RTL
   * - R7
     - Band S held inputs, calibration, staging, registers, cut and outputs, about 198,000 to 268,000 um2 of cells in 255,000 um2 (86% to 105%), while bands X and Y sat near 30%. The per-tile decap and spare rules could not be met there.
     - serious
     - Staging, write data, crossing buffers, buffer select and window cut moved to bands X and Y. Band heights come from a per-band area table, each band near 53% at the start and never over 65%.
     - Per-band area table and band utilization in ``runs/sector-place`` (52.9, 52.8 and 52.4% at the floorplan), ``scripts/check_targets.py``
     - closed at placement
   * - R8
     - Tables 60 um above the die edge reached y = 251.3 um, into sectors starting at y = 250 um. Only Metal5 crossed the tables, about 650 tracks for about 656 wires at W = 8 and 784 at W = 10.
     - serious
     - Windows are ORed S0 with S1 and S2 with S3 before the centre. Table 0 stands west and table 1 east of the centre logic. The top band is 270 um high, and the track budget at the table cuts is worked for W = 10.
     - Top placement with no macro overlap, top global route (``runs/pampero-place``)
     - open: 47 overflow beside table 0
   * - R9
     - About 630 wires between band S and bands X/Y pass SRAM0, against about 470 usable Metal2 and Metal4 tracks in the two side margins.
     - moderate
     - TopMetal1 over the macros is the main vertical resource (about 300 tracks a macro), with the TopMetal1 power straps pitched to leave it. Bands X and Y share the bus of calibrated strips.
     - Sector global route (``runs/sector-place``), zero overflow after F1
     - closed at global route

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
     - closed on RTL
   * - C2
     - A flat step on a rising edge counted as a separate peak. The profile 0, 0, 40, 40, 90, 20, 0, 0 gave two peaks and its mirror image one.
     - moderate
     - A run of equal strips counts once, at its lowest index, and only if both its sides are lower.
     - Model unit tests, ``test=windows``
     - closed on RTL
   * - C3
     - A ``clu_bcr`` while running paired late clusters with the wrong crossing.
     - serious
     - An aligned ``clu_bcr`` (at phase 0 of crossing 0 anyway) changes nothing. Any other is a restart that also restarts the written count, and the source may send it only after every outstanding cluster.
     - ``test=range``
     - closed on RTL
   * - C4
     - A core reset during traffic could cut a table access short and corrupt a table, and nothing required a reload.
     - serious
     - Every assertion of ``rst_n`` leaves both tables undefined and ``run`` at 0. The tables must be reloaded before ``run`` is set.
     - ``test=core_reset`` (reload, then replay)
     - closed on RTL
   * - C5
     - The table address was undefined for the separation bins and for fewer than two peaks.
     - moderate
     - Separation limits of 2, 3, 4 to 5 and 6 or more, bins for zero and one peak, and a value exactly on a limit goes to the upper bin.
     - Model unit tests, ``test=windows``
     - closed on RTL
   * - C6
     - The order of the 48 strips within the three beats was not given.
     - moderate
     - Strip n is byte n mod 16 of beat n / 16, X0 to X23 then Y0 to Y23, with byte 0 in bits [7:0].
     - ``test=strips``
     - closed on RTL

The rules behind C1 to C6 are stated in the Pampero-PID interface, sections "Strip streams", "Crossing counter and clu_bcr", "Peaks and bins" and "Resets". Later work that changes the architecture gets the same review, and its findings are added here.

Findings from the runs
----------------------

These came out of the runs, not out of a review. F1 and F2 change the floorplan and are due the same review as the plan, which has not been held yet.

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
     - closed at global route
   * - F2
     - Tables under the sectors' window pins left an 18 um corridor, and the top's global route overflowed by 88,688.
     - serious
     - The top band is 450 um, the tables stand 37.8 um above the die edge and 700 um apart, and the die follows the sector's abstract.
     - Top global route (``runs/pampero-place``)
     - open: 47 overflow beside table 0
   * - F3
     - A frame cut short by a new ``clu_first`` in its cycle 1 made the next frame refill the crossing buffer that the frame before was still being cut from, so its third pair read mixed words.
     - serious
     - A frame takes the buffer that the last frame with all three words read did not use.
     - ``test=frames``
     - closed on RTL
