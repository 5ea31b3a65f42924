Wire parasitics of the flow's estimates
=======================================

The fourth pass of the sector signed off with setup misses on paths that the flow had repaired at global route: a window-bank flop of drive 1 on a ``win_data`` path and an inverter of drive 1 in ``u_strip_cal`` each drove loads the repair had judged small. Global-route repair had ended at +0.21 ns (with its 0.2 ns margin); sign-off read -0.59 ns.

Cause
-----

This record compares each net's capacitance as the flow estimates it from the global routes (``estimate_parasitics -global_routing -spef_file``, run by ``flow/common/estimate_spef.tcl`` on the stage's ``5_1_grt.odb``) with sign-off's extraction of the routed layout (``build/signoff/NAME/parasitics/slow_1p08V_125C.spef``), using ``scripts/spef_compare.py``. Short nets agree, but long nets come out 1.3 to 1.6 times larger after extraction. They run on Metal4, Metal5 and TopMetal1, and the platform's values were fitted on small designs and give TopMetal1 none. The same holds at the top.

The net of ``g_band[1].u_window_cut/g_bank[0].strips[67]`` was estimated at 190 fF and extracted at 330 fF. The flop was left at drive 1 (2.08 ns of slew at slow).

Fix
---

The flow reads ``flow/common/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) at every stage. It keeps the platform's resistance and raises capacitance by 1.12 on Metal2, 1.2 on Metal3, 1.5 on Metal4 and 1.8 on Metal5. TopMetal1 gets the kit's LEF values (0.021 ohm a square at 1.64 um, 5.64e-6 pF/um2 area and 5.08e-5 pF/um edge capacitance) times 1.12, the factor by which sign-off's SPEF scales its capacitance. The sector's detailed-placement hook reads the file again, since that stage script reads the platform's values after its first hook. Placement estimates (``set_wire_rc``) are unchanged.

Both comparisons below are on the fourth pass's databases (flow of commit 86e1f08), before and after the new values, with the extraction unchanged. Ratios are extracted over estimated, by estimated size.

=================  ==============  ==============  ==============  ==============
Estimate (pF)      Sector before   Sector after    Top before      Top after
=================  ==============  ==============  ==============  ==============
0.005 to 0.02      0.97            0.80            0.94            0.77
0.02 to 0.05       1.17            0.95            1.15            0.93
0.05 to 0.1        1.27            0.99            1.41            1.00
0.1 to 0.2         1.58            1.07            1.34            1.07
over 0.2           1.32            1.10            1.33            1.02
Clock nets, sum    1.14            0.93            1.00            0.82
=================  ==============  ==============  ==============  ==============

Medians are shown. Short nets and the top's clock nets now read somewhat large, which costs some sizing but no missed repair. Placement estimates read nets 1.36 times short at the median (sector, ``4_cts.odb``), and clock nets 1.5 times in sum. They were not changed, because the tree builders and the top's balance against the sector's view work from them, and the stage that mends what they miss is the repair on the global route.

Not checked
-----------

Resistance was not compared. The factors were set from this one comparison per level, so the next pass's layouts are the first test of them.
