Flat timing of the routed levels
================================

``make flat-timing`` times the routed top with its four routed sectors as one netlist in OpenSTA, in the modes ``func``, ``shift`` and ``bist`` at the slow and fast corners, one sta session for each mode and corner. Each session links ``pampero`` over four copies of the sector netlist, reads the top's SPEF and the sector's SPEF once for each instance (``read_spef -path``), sources the top's SDC of the mode and propagates the clocks.

Fourteenth pass
---------------

In the clean run of ``make signoff`` of commit f2e26a8 (release 1.0.3, both levels byte-equal to the thirteenth pass's), ``make flat-timing`` met every mode and corner with the thirteenth pass's figures: setup +0.516 ns at slow (``u_sector_regs/access_addr[1]`` into ``cfg_rdata[11]`` in each sector), hold +0.080 ns at fast (a scan path between two threshold registers of ``strip_cal``), and +0.732 ns on the worst path across the sector edge (``s3_strip_valid`` into ``u_sector3/u_strip_in``, setup, slow).

=====  ======  =====  ========  ========  ========
Mode   Corner  Check  Flat WNS  Top WNS   Sector
                                          WNS
=====  ======  =====  ========  ========  ========
func   slow    setup  +0.516    +0.614    +0.231
func   slow    hold   +0.203    +0.203    +0.073
func   fast    setup  +2.943    +2.811    +2.387
func   fast    hold   +0.080    +0.090    +0.080
shift  slow    setup  +2.676    +2.676    +7.258
shift  fast    hold   +0.080    +0.090    +0.080
=====  ======  =====  ========  ========  ========

Thirteenth pass
---------------

In the build folder of the clean run of commit 5e55a0b (release 1.0.3), whose own ``make flat-timing`` had failed for want of the top's sign-off report, ``make flat-timing`` was run again after the top's sign-off passed there (section Thirteenth pass of runs/signoff.rst). It met every mode and corner, with the figures of release 1.0.2 but for fast setup: setup +0.516 ns at slow (inside each sector's register file, ``u_sector_regs/access_addr[1]`` into ``cfg_rdata[11]``), hold +0.080 ns at fast, and +0.732 ns on the worst path across the sector edge (``s3_strip_valid`` into ``u_sector3/u_strip_in``).

=====  ======  =====  ========  ========  ========
Mode   Corner  Check  Flat WNS  Top WNS   Sector
                                          WNS
=====  ======  =====  ========  ========  ========
func   slow    setup  +0.516    +0.614    +0.231
func   slow    hold   +0.203    +0.203    +0.073
func   fast    setup  +2.943    +2.811    +2.387
func   fast    hold   +0.080    +0.090    +0.080
shift  slow    setup  +2.676    +2.676    +7.258
shift  fast    hold   +0.080    +0.090    +0.080
=====  ======  =====  ========  ========  ========

Twelfth pass
------------

In the clean run of commit a22053c (release 1.0.2, both levels signed off), ``make flat-timing`` met every mode and corner: setup +0.516 ns at slow, inside each sector's register file (``u_sector_regs/access_addr[1]`` into ``cfg_rdata[11]``), and hold +0.080 ns at fast, on a scan path between two threshold registers of ``strip_cal`` that the mend added. The worst path across the sector edge was ``s3_strip_valid`` into ``u_sector3/u_strip_in`` at +0.732 ns (setup, slow), and the worst hold across it +0.218 ns (fast, a window-cut register of ``u_sector0`` into the west merge stage).

=====  ======  =====  ========  ========  ========
Mode   Corner  Check  Flat WNS  Top WNS   Sector
                                          WNS
=====  ======  =====  ========  ========  ========
func   slow    setup  +0.516    +0.614    +0.231
func   slow    hold   +0.203    +0.203    +0.073
func   fast    setup  +2.936    +2.812    +2.387
func   fast    hold   +0.080    +0.090    +0.080
shift  slow    setup  +2.676    +2.676    +7.258
shift  fast    hold   +0.080    +0.090    +0.080
=====  ======  =====  ========  ========  ========

Eleventh pass
-------------

In the first clean run of commit cb4a6a3 (both levels signed off; the second run gave the same layout), ``make flat-timing`` met every mode and corner: setup +0.428 ns at slow (inside ``u_sector1``, ``u_strip_cal/saturate_index[1]`` into ``calibrated_words[110]``), hold +0.053 ns at fast (the top's own worst). The cluster inputs no longer set the flat worst path, since ``clu_bx`` is registered at its pin.

=====  ======  =====  ========  ========  ========
Mode   Corner  Check  Flat WNS  Top WNS   Sector
                                          WNS
=====  ======  =====  ========  ========  ========
func   slow    setup  +0.428    +0.585    +0.209
func   slow    hold   +0.228    +0.310    +0.079
func   fast    setup  +2.906    +2.768    +2.334
func   fast    hold   +0.053    +0.053    +0.081
shift  slow    setup  +1.947    +1.947    +7.142
shift  fast    hold   +0.053    +0.053    +0.081
=====  ======  =====  ========  ========  ========

Tenth pass
----------

In the second clean run of the tenth pass (commit 17595e1, both levels signed off), ``make flat-timing`` met every mode and corner too: setup +0.230 ns at slow (``clu_bx[2]`` into ``u_xing.bc_rd_addr[8]``; top +0.146 ns, sector +0.254 ns in their own sign-offs), hold +0.083 ns at fast, every TNS 0.000, no net unannotated and no endpoint unconstrained; the flat mean clock arrival was 4.623 ns at slow. The table below is the first run's.

Inputs: both sign-off folders of the clean ``make signoff`` of commit c584565 (runs/signoff.rst, Tenth pass), the sector signed off and the top failing ``antenna`` on one net. ``make flat-timing`` ran inside that make. Every TNS is 0.000; no net is unannotated and no endpoint unconstrained.

=====  ======  =====  ========  ========  ========
Mode   Corner  Check  Flat WNS  Top WNS   Sector
                                          WNS
=====  ======  =====  ========  ========  ========
func   slow    setup  +0.328    +0.226    +0.181
func   slow    hold   +0.260    +0.314    +0.076
func   fast    setup  +2.582    +2.434    +2.275
func   fast    hold   +0.081    +0.089    +0.081
shift  slow    setup  +1.060    +1.060    +6.875
shift  slow    hold   +0.284    +0.314    +0.076
shift  fast    setup  +5.791    +5.791    +10.077
shift  fast    hold   +0.081    +0.089    +0.081
bist   slow    setup  +0.328    +0.226    +0.181
bist   slow    hold   +0.260    +0.314    +0.076
bist   fast    setup  +2.582    +2.434    +2.275
bist   fast    hold   +0.081    +0.089    +0.081
=====  ======  =====  ========  ========  ========

Every mode and corner meets timing flat. The worst setup path is ``clu_bx[2]`` into ``u_xing.bc_rd_addr[8]`` (+0.328 ns), the worst hold at fast +0.081 ns. The mean clock arrival over all registers of the flat netlist is 4.739 ns at slow (the top's sign-off 4.837 ns, the sector's own 2.225 ns).

Ninth pass
----------

Inputs: both sign-off folders of the clean ``make signoff`` of commit f75cdbe (runs/signoff.rst, Ninth pass), the sector signed off and the top failing ``clocks``. ``make flat-timing`` ran inside that make. Every TNS is 0.000; no net is unannotated and no endpoint unconstrained.

=====  ======  =====  ========  ========  ========
Mode   Corner  Check  Flat WNS  Top WNS   Sector
                                          WNS
=====  ======  =====  ========  ========  ========
func   slow    setup  +0.421    +0.312    +0.227
func   slow    hold   +0.188    +0.188    +0.071
func   fast    setup  +2.583    +2.441    +2.300
func   fast    hold   +0.081    +0.081    +0.083
shift  slow    setup  +1.764    +1.764    +6.840
shift  slow    hold   +0.188    +0.188    +0.071
shift  fast    setup  +6.025    +6.025    +10.055
shift  fast    hold   +0.081    +0.081    +0.083
bist   slow    setup  +0.421    +0.312    +0.227
bist   slow    hold   +0.188    +0.188    +0.071
bist   fast    setup  +2.583    +2.441    +2.300
bist   fast    hold   +0.081    +0.081    +0.083
=====  ======  =====  ========  ========  ========

Every mode and corner meets timing flat. The worst setup path is ``clu_bx[2]`` into ``u_xing.bc_rd_addr[8]`` (+0.421 ns), the worst hold path a scan path into ``u_lookup.table_addr[0]`` (+0.188 ns at slow) and at fast +0.081 ns, the top's own worst. The mean clock arrival over all registers of the flat netlist is 4.649 ns at slow (the top's sign-off 4.757 ns, the sector's own 2.223 ns).

Seventh pass
------------

Inputs: the sector's sign-off folder of the sixth pass (``build/signoff/sector``, unchanged) and the whole sign-off folder of the seventh pass's top (``build/signoff/pampero_d``, runs/signoff.rst, Seventh pass), both ``SIGNOFF PASS``. The command was ``make flat-timing PAMPERO_SIGNOFF=build/signoff/pampero_d FLAT_TIMING_JOBS=4``. There were no unannotated nets and no unconstrained endpoints.

=====  ======  =====  ========  ========  ========  ========  ========  ========
Mode   Corner  Check  Flat WNS  Flat TNS  Top WNS   Top TNS   Sector    Sector
                                                              WNS       TNS
=====  ======  =====  ========  ========  ========  ========  ========  ========
func   slow    setup  +0.050    0.000     +0.050    0.000     +0.074    0.000
func   slow    hold   +0.171    0.000     +0.252    0.000     +0.063    0.000
func   fast    setup  +2.401    0.000     +2.362    0.000     +2.094    0.000
func   fast    hold   +0.053    0.000     +0.097    0.000     +0.053    0.000
shift  slow    setup  +2.228    0.000     +2.228    0.000     +5.538    0.000
shift  slow    hold   +0.231    0.000     +0.252    0.000     +0.063    0.000
shift  fast    setup  +6.123    0.000     +6.123    0.000     +9.182    0.000
shift  fast    hold   +0.053    0.000     +0.097    0.000     +0.053    0.000
bist   slow    setup  +0.050    0.000     +0.050    0.000     +0.074    0.000
bist   slow    hold   +0.171    0.000     +0.252    0.000     +0.063    0.000
bist   fast    setup  +2.401    0.000     +2.362    0.000     +2.094    0.000
bist   fast    hold   +0.053    0.000     +0.097    0.000     +0.053    0.000
=====  ======  =====  ========  ========  ========  ========  ========  ========

Every mode and corner meets timing flat. The worst setup path is the top's own table read into ``u_regs.access_rdata[15]`` (+0.050 ns, as in the top's run), and the read-address paths from ``clu_bx`` have +0.150 ns (``bc_rd_addr[8]``), where they had -0.083 ns. The mean clock arrival flat is 5.626 ns at slow, against 5.672 ns in the top's own run: the top's registers now see the clock with the sectors' registers, after the root balance of the first ECO pass (runs/pampero-route, Seventh pass). The worst path into a sector has 1.80 ns of setup (a reset leaf), 0.3 ns less than before, the worst hold from a sector into the top is +0.817 ns (a window into ``u_merge_east``), and hold inside the sectors stays at +0.053 ns.

Sixth pass
----------

Inputs: the whole sign-off folders of both final layouts (``build/signoff/sector`` and ``build/signoff/pampero``, runs/signoff.rst, Sixth pass), both ``SIGNOFF PASS``. The command was ``make flat-timing FLAT_TIMING_JOBS=4``; it took about 5 minutes. There were no unannotated nets and no unconstrained endpoints.

=====  ======  =====  ========  ========  ========  ========  ========  ========
Mode   Corner  Check  Flat WNS  Flat TNS  Top WNS   Top TNS   Sector    Sector
                                                              WNS       TNS
=====  ======  =====  ========  ========  ========  ========  ========  ========
func   slow    setup  -0.083    -0.234    +0.050    0.000     +0.074    0.000
func   slow    hold   +0.171    0.000     +0.252    0.000     +0.063    0.000
func   fast    setup  +2.301    0.000     +2.375    0.000     +2.094    0.000
func   fast    hold   +0.053    0.000     +0.097    0.000     +0.053    0.000
shift  slow    setup  +2.228    0.000     +2.228    0.000     +5.538    0.000
shift  slow    hold   +0.231    0.000     +0.252    0.000     +0.063    0.000
shift  fast    setup  +6.123    0.000     +6.123    0.000     +9.182    0.000
shift  fast    hold   +0.053    0.000     +0.097    0.000     +0.053    0.000
bist   slow    setup  -0.083    -0.234    +0.050    0.000     +0.074    0.000
bist   slow    hold   +0.171    0.000     +0.252    0.000     +0.063    0.000
bist   fast    setup  +2.301    0.000     +2.375    0.000     +2.094    0.000
bist   fast    hold   +0.053    0.000     +0.097    0.000     +0.053    0.000
=====  ======  =====  ========  ========  ========  ========  ========  ========

The one miss is setup at slow on ``clu_bx`` into the read-address registers (``u_xing.bc_rd_addr``, worst ``[8]`` at -0.083 ns, then ``[6]`` at -0.080 and ``[0]`` at -0.070, ``[3]`` at -0.001), inside the top. The SDC counts the cluster inputs' 4.2 ns from the mean clock arrival at the registers. Flat, that mean takes in the sectors' registers: 5.583 ns at slow, against 5.380 ns in the top's own sign-off and 3.140 ns in the sector's. The budget therefore ends 0.2 ns later than in the top's run. The worst paths inside the sectors read the same flat as alone (setup +0.074 ns at the SRAM read, hold +0.053 ns at fast), and the worst paths across the boundary have 2.1 ns of setup (the reset leaves into the sectors) and 0.97 ns of hold.

The same run on the third ECO pass's layout, the record of commit 5d40e72, missed by 0.181 ns (TNS -0.947) on five bits, each behind a drive-1 select with 0.44 to 0.64 ns of slew. The fourth pass's buffers along those paths (commit 41c31eb) took that to -0.083 ns. A first version of that pass, with buffers only beside the last select, gave -0.246 ns and was discarded.

Fifth pass
----------

Not run. The script reads both levels' whole sign-off reports, and the top's run of that pass had not ended when it was recorded (runs/signoff.rst, Fifth pass).

Fourth pass
-----------

Inputs: the sector sign-off folder of this pass (``build/signoff/sector``, the same layout as before, rebuilt on a new machine) and the folder of ``signoff run signoff/pampero.toml --only slack,electrical,clocks,antenna`` on the fourth top layout (runs/pampero-route, Fourth pass, without the post-route ECO), made before the full run. The command was ``make flat-timing PAMPERO_SIGNOFF=build/signoff/pampero.pre FLAT_TIMING_JOBS=3``; it took 4 minutes.

=====  ======  =====  ========  ========  ========  ========  ========  ========
Mode   Corner  Check  Flat WNS  Flat TNS  Top WNS   Top TNS   Sector    Sector
                                                              WNS       TNS
=====  ======  =====  ========  ========  ========  ========  ========  ========
func   slow    setup  -0.635    -5.193    -0.545    -1.962    -0.588    -10.973
func   slow    hold   -0.105    -1.761    +0.222    0.000     -0.175    -0.775
func   fast    setup  +2.201    0.000     +2.159    0.000     +2.069    0.000
func   fast    hold   -0.085    -2.527    +0.068    0.000     -0.085    -0.632
shift  slow    setup  +2.520    0.000     +2.520    0.000     +31.078   0.000
shift  slow    hold   -0.105    -1.061    +0.222    0.000     -0.175    -0.600
shift  fast    setup  +6.219    0.000     +6.219    0.000     +33.736   0.000
shift  fast    hold   -0.085    -1.975    +0.068    0.000     -0.085    -0.494
bist   slow    setup  -0.635    -5.112    -0.545    -1.962    -0.588    -10.973
bist   slow    hold   -0.105    -1.761    +0.222    0.000     -0.175    -0.775
bist   fast    setup  +2.201    0.000     +2.159    0.000     +2.069    0.000
bist   fast    hold   -0.085    -2.527    +0.068    0.000     -0.085    -0.632
=====  ======  =====  ========  ========  ========  ========  ========  ========

Worst paths in ``func`` at the slow corner::

    setup -0.635 inside top        clu_bx[2] > u_xing.bc_rd_addr[7]/D
    setup -0.413 inside u_sectorN  u_strip_cal/saturate_index[1] > u_strip_cal/calibrated_words[42]/D  (each copy)
    hold  -0.105 inside u_sectorN  u_strip_in/beat[26] > u_strip_in/beat[30]/SCD  (each copy)
    hold  +0.222 inside top        u_cluster.ebin_result[0] > u_merge_centre.merged[27]/SCD

- No path across the sector pins misses: the worst crossing is +1.634 ns (setup, the reset leaf into a sector) flat.
- The cluster-input setup paths lose 0.09 ns flat, as in the third pass, since the mean clock arrival moves from the top's own 5.722 ns to 5.799 ns with the sectors' registers in it.
- The top's own hold is met in this layout; the hold misses are the sector's own scan paths in the strip input, in every copy.
- Every session found 0 unannotated nets and 0 unconstrained endpoints.
- A run on the top after the post-route ECO (not the final layout) read -0.413 ns flat at slow, the sector's own paths leading, and -0.313 ns on the cluster-input paths.

Third pass
----------

Inputs: the same sector sign-off folder, and the folder of ``signoff run signoff/pampero.toml --only slack`` on the third top layout (runs/pampero-route, commit 0a089dc), made while the full run's ``drc`` was going. The command was ``make flat-timing PAMPERO_SIGNOFF=build/signoff/pampero.timing``.

=====  ======  =====  ========  ========  ========  ========  ========  ========
Mode   Corner  Check  Flat WNS  Flat TNS  Top WNS   Top TNS   Sector    Sector
                                                              WNS       TNS
=====  ======  =====  ========  ========  ========  ========  ========  ========
func   slow    setup  -0.636    -5.367    -0.549    -2.212    -0.588    -10.973
func   slow    hold   -0.105    -1.774    -0.013    -0.013    -0.175    -0.775
func   fast    setup  +2.210    0.000     +2.166    0.000     +2.069    0.000
func   fast    hold   -0.085    -2.531    -0.003    -0.003    -0.085    -0.632
shift  slow    setup  +2.435    0.000     +2.435    0.000     +31.078   0.000
shift  slow    hold   -0.105    -1.073    -0.013    -0.013    -0.175    -0.600
shift  fast    setup  +6.195    0.000     +6.195    0.000     +33.736   0.000
shift  fast    hold   -0.085    -1.979    -0.003    -0.003    -0.085    -0.494
bist   slow    setup  -0.636    -5.367    -0.549    -2.212    -0.588    -10.973
bist   slow    hold   -0.105    -1.774    -0.013    -0.013    -0.175    -0.775
bist   fast    setup  +2.210    0.000     +2.166    0.000     +2.069    0.000
bist   fast    hold   -0.085    -2.531    -0.003    -0.003    -0.085    -0.632
=====  ======  =====  ========  ========  ========  ========  ========  ========

Worst paths in ``func`` at the slow corner::

    setup -0.636 inside top        clu_bx[3] > u_xing.bc_rd_addr[7]/D
    setup -0.413 inside u_sectorN  u_strip_cal/saturate_index[1] > u_strip_cal/calibrated_words[42]/D  (each copy)
    hold  -0.105 inside u_sectorN  u_strip_in/beat[26] > u_strip_in/beat[30]/SCD  (each copy)
    hold  -0.013 inside top        u_cluster.ebin_merged[0] > u_lookup.table_addr[0]/SCD

- The hold miss across the sector pins is gone: the register file's ``cfg_wdata`` now reaches ``access_data`` with +0.228 ns flat at slow (-0.182 ns in the second pass), after the top's hold repair allowed 0.4 ns at the sector clock pins.
- The cluster-input setup paths lose about 0.09 ns flat, since the mean clock arrival that their budget counts from moves from the top's own value to 5.821 ns with the sectors' registers in it.
- The remaining hold misses are the sector's own scan paths in the strip input, in every copy, and one scan path at the top.
- Every session found 0 unconstrained endpoints and 0 loaded nets without full parasitics.

Second pass
-----------

Inputs: the sector's final sign-off folder (``build/signoff/sector``, the layout of runs/sector-route after its antenna round) and, for the top, the folder of ``signoff run signoff/pampero.toml --only slack,clocks`` on the layout of runs/pampero-route (``build/signoff/pampero.timing``). That partial run extracts the top itself and gives the same slack as the top's full run; it was made because the full run's ``drc`` was still going. The command was ``make flat-timing PAMPERO_SIGNOFF=build/signoff/pampero.timing FLAT_TIMING_JOBS=4`` (5.4 minutes).

Worst and total negative slack in ns, flat and at each level alone:

=====  ======  =====  ========  ========  ========  ========  ========  ========
Mode   Corner  Check  Flat WNS  Flat TNS  Top WNS   Top TNS   Sector    Sector
                                                              WNS       TNS
=====  ======  =====  ========  ========  ========  ========  ========  ========
func   slow    setup  -0.591    -8.888    -0.577    -4.310    -0.588    -10.973
func   slow    hold   -0.182    -2.201    +0.002    0.000     -0.175    -0.775
func   fast    setup  +2.200    0.000     +2.246    0.000     +2.069    0.000
func   fast    hold   -0.107    -2.989    -0.098    -0.429    -0.085    -0.632
shift  slow    setup  +2.115    0.000     +2.115    0.000     +31.078   0.000
shift  slow    hold   -0.182    -1.501    +0.002    0.000     -0.175    -0.600
shift  fast    setup  +6.063    0.000     +6.063    0.000     +33.736   0.000
shift  fast    hold   -0.107    -2.437    -0.098    -0.429    -0.085    -0.494
bist   slow    setup  -0.591    -8.888    -0.577    -4.310    -0.588    -10.973
bist   slow    hold   -0.182    -2.201    +0.002    0.000     -0.175    -0.775
bist   fast    setup  +2.200    0.000     +2.246    0.000     +2.069    0.000
bist   fast    hold   -0.107    -2.989    -0.098    -0.429    -0.085    -0.632
=====  ======  =====  ========  ========  ========  ========  ========  ========

Worst paths in ``func`` at the slow corner::

    setup -0.591 inside top        clu_bx[4] > u_xing.bc_rd_addr[6]/D
    setup -0.577 inside top        u_merge_centre.merged[57] > u_peak_lane0_x.peak_second[3]/D
    setup -0.413 inside u_sectorN  u_strip_cal/saturate_index[1] > u_strip_cal/calibrated_words[42]/D  (each copy)
    hold  -0.182 crosses top>u_sector1  u_regs.cfg_wdata[12] > u_sector1/u_sector_regs/access_data[12]/D

How flat differs from the levels:

- The mean clock arrival at the registers moves from 5.710 ns (the top's own) to 5.896 ns at slow, since flat it covers the sectors' registers too. The top's cluster inputs count their budget from it and lose about 0.2 ns: ``clu_bx[4]`` into the read address is -0.591 flat, against -0.385 in the top's own run, where the merge path at -0.577 is the worst.
- The sector's worst figure alone is its ``win_data`` output budget (-0.588 ns). Flat, those outputs meet into the merge stages; the sector's internal miss in the strip calibration (-0.413 ns) stays, in every copy.
- Hold from the register file into the sector's configuration registers is -0.098 ns at the top's pins at fast and -0.182 ns flat at slow, where the top alone passes: the sector's own tree puts those capture registers later than its abstract's hold arcs allow for. The strip input hold misses of the sector stay as they are.
- Every session found 0 unconstrained endpoints and 1 loaded net without full parasitics, the spare tie net that the top's own parasitics check also reports.

The typical corner is not timed by the flat script.

First pass
----------

The first pass's run used the layouts of commits 6580e85 (sector) and 0072a56 (top), with the working tree at commit 899ac7a.

Inputs
~~~~~~

Both levels were being rebuilt at the time, so the inputs were copied to a scratch folder first.

=======  ===============================================  ===================================================
Level    Database                                         Netlist, parasitics and per-level figures
=======  ===============================================  ===================================================
sector   ``6_final.odb`` of the sector route, recorded    sign-off's ``layout/final.v`` and its own extraction
         with commit 6580e85 (sha256 a2105ec3...)         ``parasitics/{slow,fast}.spef``, from the sector's
                                                          full sign-off run on that database (SIGNOFF FAIL)
top      ``6_final.odb`` of the top rerun with the        sign-off's ``layout/final.v`` and per-corner SPEF of
         table-clock fix, recorded with commit 0072a56    the rerun's partial sign-off run, which judged slack
         (sha256 79d92870...)                             and clocks but not the parasitics check
=======  ===============================================  ===================================================

The plan was to extract the sector again with ``signoff run signoff/sector.toml --only parasitics``. Its configuration reads ``build/sector/orfs`` directly and has no ``[vars]`` entry to point it elsewhere (``-D odb=...`` gives "[vars] has no such entry"), and the rebuild had already removed ``6_final.odb``, so the run stopped at once::

    error run: files.odb: there is no file build/sector/orfs/results/ihp-sg13g2/sector/base/6_final.odb

The sector's last sign-off folder holds sign-off's own per-corner extraction of the same database (the hash in its ``report.json`` matches the copied ``6_final.odb``), and those files were used. No figure in the first table rests on a flow SPEF.

Results
~~~~~~~

Worst and total negative slack in ns. The levels' figures are their own sign-off's, with setup, output setup and recovery counted together, and hold, output hold and removal together, as the flat figures are. The sector's port checks are against its port budgets.

=====  ======  =====  ========  ========  ========  ========  ========  ========
Mode   Corner  Check  Flat WNS  Flat TNS  Top WNS   Top TNS   Sector    Sector
                                                              WNS       TNS
=====  ======  =====  ========  ========  ========  ========  ========  ========
func   slow    setup  -1.310    -179.306  -0.783    -15.490   -1.831    -73.839
func   slow    hold   +0.001    0.000     +0.001    0.000     +0.016    0.000
func   fast    setup  +1.925    0.000     +2.083    0.000     +1.341    0.000
func   fast    hold   -0.056    -1.289    -0.030    -0.088    -0.055    -0.298
shift  slow    setup  +2.256    0.000     +2.256    0.000     +29.836   0.000
shift  slow    hold   +0.001    0.000     +0.001    0.000     +0.072    0.000
shift  fast    setup  +6.119    0.000     +6.119    0.000     +33.008   0.000
shift  fast    hold   -0.055    -0.962    -0.030    -0.068    -0.055    -0.221
bist   slow    setup  -1.310    -178.413  -0.783    -15.330   -1.831    -73.839
bist   slow    hold   +0.001    0.000     +0.001    0.000     +0.016    0.000
bist   fast    setup  +1.925    0.000     +2.083    0.000     +1.341    0.000
bist   fast    hold   -0.056    -1.289    -0.030    -0.088    -0.055    -0.298
=====  ======  =====  ========  ========  ========  ========  ========  ========

Every session found 0 unconstrained endpoints and 3 loaded nets without full parasitics. All three are tie nets of spare gates in the top (``spare_10_2_0``, ``spare_13_2_0``, ``spare_14_1_1``), whose SPEF leaves out some of the spare inputs. They carry constants, and the script allows up to 5.

Worst paths
~~~~~~~~~~~

In ``func`` at the slow corner (``bist`` is the same)::

    setup -1.310 inside u_sector1  .../g_band[0].u_window_cut/g_lane[0].g_step[3].g_region[1].select > .../g_bank[0].strips[55]/D
    setup -1.098 inside top        clu_bx[2] > u_xing.bc_rd_addr[7]/D
    setup -0.761 inside top        u_merge_centre.merged[295] > u_peak_lane1_y.sep_bin[0]/D
    setup +0.373 crosses top>u_sector0  u_cluster.bc_pos[17] > u_sector0/.../g_lane[1].g_step[0].g_region[5].select/D

The window-cut path misses by the same amount in all four copies. 263 sector endpoints miss setup (by 158.8 ns in all, over the four copies) and 72 top endpoints miss (by 20.5 ns). No path that crosses the boundary misses. The five worst crossing paths are all ``bc_pos[17]`` into the window-cut selects, and the window returns (``win_data``) come after them.

In ``func`` at the fast corner::

    hold -0.056 inside u_sector3  .../g_band[1].u_window_cut/cut_lane[0] > .../g_band[1].u_ring_read/g_buffer[0].g_word[0].low_word[3]/SCD
    hold -0.030 inside top        u_cluster.pos_stage[3][22] > u_tables.captured[25]/SCD
    hold +0.095 crosses top>u_sector2  u_xing.bc_wr_addr[1] > u_sector2/u_ring_write/beat_addr[1]/D

Hold misses 44 sector endpoints (11 in each copy) and 5 in the top, the same endpoints as in each level's own run.

How flat differs from the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Paths inside a sector give the sector's own slack to within a few ps for hold. Setup of the window-cut path is 56 ps better flat (-1.310 against -1.366 at that endpoint alone). Flat, the sector's clock pin is driven by the top's ``sg13g2_buf_16`` tree end rather than the ``sg13g2_buf_4`` of the sector's SDC, which is taken to be the cause, though it was not traced.
- The sector's worst figures (``bc_pos[17]`` at -1.831, ``win_data`` at -0.852) are port paths against its 4.5 ns budgets. Flat, the top's part of ``bc_pos[17]`` is much shorter than its budget, and the path meets by 0.373 ns. The sector's budgets are therefore conservative, and its own misses that remain are the internal window-cut paths.
- The top's cluster input paths lose about 0.3 ns. The port budgets count from the mean clock arrival at the registers, which flat covers the sectors' 12,000 registers as well. The top's tree reaches a sector's clock pin at about 2.4 to 2.6 ns at the slow corner and the sector's own tree adds about 2.1 to 2.5 ns, so the sectors' registers sit later than the top's. The mean moves from 4.550 ns to 4.850 ns at slow (1.952 to 2.103 at fast), and ``clu_bx[2]`` to ``u_xing.bc_rd_addr[7]`` goes from -0.783 to -1.098. The abstract hides this, because its arcs include the sector's internal latency but the top's own mean counts its own registers alone.
- Flat TNS is larger than the sum of the levels' because each sector miss counts four times, while the sector's own TNS is mostly its port paths.
- ``bist`` gives the same figures as ``func``. The top's ``bist`` SDC holds only ``u_bist.busy``, so the sector's own case analysis on its collar's mode registers does not apply flat, and the sectors are timed as in ``func``.

Cause and fix of the first runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run on these inputs annotated no net of any sector. The sector's SPEF declares ``*DIVIDER |`` and keeps the slashes of the flat layout's names unescaped (``u_strip_cal/net7414``), while the Verilog reader keeps those names with escaped slashes. The session read the file with ``|`` as divider, and OpenSTA gave 2.2 million "not found" warnings::

    Warning 1650: .../sector/parasitics/slow_1p08V_125C.spef line 190194, net u_strip_cal/net7414 not found.
    FLAT UNANNOTATED 162342

The script now copies each SPEF with ``/`` as divider and every slash in a name escaped. The count of unannotated nets then looked drivers up under the names that the report prints, which carry escapes below a sector and none in the top, so 515 were "not found again". Each driver is now looked up as printed and then with its slashes escaped, and one that is still not found is counted.

The second fix was the standard-cell Liberty. The script read the kit's copy (revision 0.1.4), while both flows and sign-off read the ORFS platform's (revision 0.1.3). Every cell on the ``clu_bx`` path was 1% to 4% slower in the kit's copy (85 ps over the path), and hold inside the sector was 41 ps worse. The script now reads the platform's views.

=========================  ==========  ================  ================
Figure                     First run   SPEF copied,      Platform
                                       lookup fixed      Liberty
=========================  ==========  ================  ================
unannotated nets           162,342     3                 3
setup WNS, func, slow      -1.189      -1.433            -1.310
hold WNS, func, slow       -1.223      -0.049            +0.001
hold WNS, func, fast       not run     -0.096            -0.056
=========================  ==========  ================  ================

From the flow's SPEF
~~~~~~~~~~~~~~~~~~~~

``make flat-timing FLAT_FROM=flow`` was also run on copies of both levels' ``6_final.v`` and ``6_final.spef``. The flow extracts once at nominal RC, so the same SPEF serves both corners, and these figures are estimates. The run fails on annotation. The top's ``6_final.v`` leaves out its 2,890 antenna diodes, which its SPEF names (``instance sector_diode_1855:A not found``), so 155 nets of the top are only partly annotated.

=====  ======  =====  ===============  ================
Mode   Corner  Check  Flow SPEF WNS    Sign-off SPEF
                                       WNS
=====  ======  =====  ===============  ================
func   slow    setup  -0.840           -1.310
func   slow    hold   +0.014           +0.001
func   fast    setup  +1.812           +1.925
func   fast    hold   -0.075           -0.056
shift  slow    setup  +2.591           +2.256
shift  fast    hold   -0.075           -0.055
=====  ======  =====  ===============  ================

With the flow's SPEF the window-cut path in the sector reads -0.583 rather than -1.310, so the worst path becomes the top's ``clu_bx[2]`` path at -0.840. Setup read from a flow SPEF is too optimistic at the slow corner, and hold at the fast corner moves by about 20 ps, so a flow SPEF serves for a quick look only.

Not checked
~~~~~~~~~~~

- The typical corner, which the flat script does not time.
- The sector's parasitics were not extracted again, as told above.
- The top's sign-off figures come from a partial run, and the top was not signed off on this layout.
- Both levels are being rebuilt, so these figures hold for the databases named above only.

To repeat the run on the outputs of ``make signoff``, run ``make flat-timing``. ``make flat-timing FLAT_FROM=flow`` takes both levels' ``6_final.v`` and ``6_final.spef`` instead.
