Sector from placement to GDS
============================

The sector was taken from the RTL of commit ec12ca2 through the whole flow with ``make sector-final`` on eight threads: scan stitch and spares after global placement, clock tree, repair against the SDC read again after the tree, decap, global route with repair, detailed route, fill and GDS. The timing views for the top were then written from ``6_final.odb``, one corner a session (``make sector-abstract``).

.. image:: routed.png

The picture is the flow's routing view of ``6_final.odb`` (``clocks.png`` shows the clock tree).

RTL changes that the runs asked for
-----------------------------------

At global route the previous run read -2.70 ns on the window-cut selects, whose register fed about a thousand multiplexers across the 996 um band through six levels of ``sg13g2_buf_1``. The shift and buffer selects are now registered in copies, one for every six strips of each shifter stage (88 select and 12 buffer copies a sector). The copies carry ``keep`` so that synthesis does not merge them again. Moving the offset adder ahead of the copies then put it on the ``bc_pos`` port path, which read -0.35 ns after the tree::

    Startpoint: bc_pos[3] (input port clocked by clk)
    Endpoint: g_band[0].u_window_cut/g_lane[0].g_range[0].in_range$_DFF_PN0_
                                 -0.35   slack (VIOLATED)

The sector's bounds are therefore registered constants, which leaves one adder and two compares on that path. Both versions were compared with the previous RTL in a random simulation of 200,000 cycles for each sector id, with no difference.

Flow settings and their causes
------------------------------

==============================================  ===================================================
Setting                                         Cause
==============================================  ===================================================
Fences taken off before the tree                The tree's buffers join no band and would be
(``cts_pre.tcl``)                               pushed into the side margins
Tree: cluster size 8, diameter 60, buffer       The kit's fanout limit of 8
distance 100 um
SDC read again after the tree, then repair      Port budgets count from the mean clock arrival
(``cts_post.tcl``)
Decap after the tree, 10% a 100 um tile         Specification, with margin for legalising
Spares after global placement, 2.8% a tile      Specification
Metal2 0.55, Metal3 0.25 at the floorplan;      With decap and the tree the first global route
Metal3 0.2, Metal5 0.08 at global route         stopped with 924 tiles one track short, then 4
Antenna repair after routing left out           See below
==============================================  ===================================================

Antenna repair at global route inserted 200 diodes and then rerouted their nets for over 25 minutes without ending, so it was stopped. After detailed routing the flow's repair put in 494 diodes for 317 nets. Legalising them moved neighbours, and the router was still at 238 violations 40 minutes later, where its first pass had reached none in 20. ``flow/sector/antenna_eco.tcl`` repeats the repair on the routed database with every cell locked, but its reroute was still at 233 violations after 20 minutes and was stopped too. The routed sector therefore has its antenna faults unrepaired.

Results
-------

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
Standard cells in the final database        29,034 (4,261 decap, 882 spare gates and flops)
Flops, clock gates                          3,311 and 82
Clock buffers and inverters                 1,441
Setup after the tree and repair             -0.01 ns (flow SDC, placement RC)
Global route overflow                       0
Setup and hold at global route, repaired    +0.010 and +0.031 ns
Detailed route violations                   0 after 1,238 s
Antenna faults (flow's checker)             317 nets, 335 pins
Setup and hold in the final report          -1.415 and -0.063 ns (extracted)
Clock skew in the final report              2.03 ns setup, 1.42 ns hold
Tree latency in the views (slow / fast)     2.66 / 1.37 ns
Utilization S / X / Y (final)               62.5 / 67.8 / 64.3%
Decap share, worst 100 um tile              8.31%
Spare share, worst 150 um tile              1.78% (5 tiles under 2%)
``make sector-final`` from synthesis        about 45 minutes with the antenna steps left out
==========================================  ==================================

The final report's worst path is a ``bc_pos`` input into a select copy. The tree delivers the edge to the ungated registers about 1.0 to 1.9 ns after ``clk``, and to registers behind the 82 clock gates at about 2.5 ns, where the delay buffers it adds on the ungated side stop short. The port budgets count from the mean arrival, so every port path into an early register loses up to 1.5 ns. The tree needs its gated and ungated branches balanced, or the port registers placed on branches near the mean.

Not met or not checked here
---------------------------

* Antenna faults are not repaired (317 nets).
* Band X ends at 67.8% against the 65% limit, because decap, the tree and hold buffers came on top of the 52.8% start.
* Five 150 um tiles keep under 2% of spares (1.78% at worst), because the tree, repair and decap grew their cell area after the spares were sized.
* Clock skew and the port paths above. The sign-off verdicts are in ``runs/signoff.rst``.
