Top level through placement
===========================

The top level ``pampero`` was taken through synthesis, floorplan and placement
with ``make pampero-place`` on 4 threads. The four sectors were read from an
abstract that we wrote from the sector's placed database (``3_place``) with
``write_abstract_lef`` and ``write_timing_model``, one corner a session,
because ``make sector-abstract`` had not been run yet. Every timing figure
below rests on that abstract and on placement parasitics with ideal clocks, so
it is an estimate. The picture shows the top band between the west and east
merge stages.

.. image:: placement.png

Floorplan
---------

=========================  ==================================================
Item                       Value
=========================  ==================================================
Die                        3500 x 1951.92 um (1.79:1)
Sector                     850.08 x 1651.86 um, pitch 870.24 um, R0
Channels                   20.16 um between sectors, 19.68 and 19.52 um margins
Top band                   270.06 um, rows from 3.78 to 260 um
Tables                     R0 at y = 60.48 um, x = 1393.44 and 1870.08 um
Merge registers            west and east under their sector pairs' window
                           pins, centre between the tables
=========================  ==================================================

The sector came out taller than the 1450 um that the plan assumed, so with
20 um channels the outline is 1.79:1 rather than 2:1.

Results
-------

==========================================  ================================
Figure                                      Value
==========================================  ================================
Cells after synthesis (with 6 macros)       12,918
Flops                                       1,839
Buffers removed from ABC's netlist          1,284
Standard cells without ABC buffers          11,628
Top band utilization after placement        26.1%
Setup WNS / TNS, slow, ``func``             -0.84 / -15.02 ns
Hold WNS, slow, ideal clocks                -0.23 ns
Global route overflow (10 iterations)       88,688
Run time, synthesis                         21 s
Run time, floorplan with grid               7 s
Run time, placement                         2 min 11 s
==========================================  ================================

The worst setup path runs from the cluster tag port through the read address
arithmetic into the broadcast register::

    Startpoint: clu_bx[3] (input port clocked by clk)
    Endpoint: u_xing.bc_rd_addr[8]$_DFFE_PN0P_
         4.200    4.200 ^ input external delay
         0.566    5.483 ^ place11266/X (sg13g2_buf_2)
         0.087    8.716 v _21158_/Y (sg13g2_o21ai_1)
                 -0.842   slack (VIOLATED)

After the 4.2 ns input delay, 3.9 ns are left for about 18 levels of logic
and 1.2 ns of buffering from the centre pins. The read address needs its own
register stage after the cluster input register, which the spare latency stage
allows, or a shorter computation.

Merge register placement
------------------------

In the first placement the three merge stages spread over the whole band
(``u_merge_centre`` from x = 242 to 3460 um) and the peak logic followed them.
We placed the 320 registers of each stage by script, column by column in bit
order, under the midpoint of the window pins that feed them. Inclusive regions
were tried first. The global placer treats them as fences, found negative
free area in them and stopped with GPL-0304.

The global-route reserves of 0.65 on Metal2 and 0.5 on Metal3 were also
seen by the placer, which inflated the cells by 240% and diverged (GPL-0305).
The placer now sees 0.15 on every layer, and the reserves are set before
global routing, at 0.45 and 0.35.

=============================  ==================  ==================
Figure                         Stages placed free  Registers placed
=============================  ==================  ==================
Setup WNS, slow                -2.45 ns            -0.84 ns
Setup TNS, slow                -54.21 ns           -15.02 ns
Worst endpoint                 ``u_peak_lane0_y``  ``u_xing``
Global route overflow          97,951 (30 iter.)   88,688 (10 iter.)
Metal3 usage                   108%               94%
=============================  ==================  ==================

Open items
----------

- Global routing is far from clean. Of 16,745 congestion entries, 13,096 are
  wires that the router took over the sectors, where no layer is free. Metal3
  is at 94% in the band, and the window buses, the broadcast and the
  configuration bus all compete for the horizontal tracks between the tables
  and the sectors' pin edge (18 um above each table).
- The post-place check fails on 28 unconstrained endpoints: ``scan_out[0]``
  to ``scan_out[27]`` are driven by the sectors' scan outputs, which are tied
  low until scan is inserted, so the sector's timing model has no arc to them.
- The scan chains were not checked, because no scan flops exist yet.
- The sectors' TopMetal1 supply pins are 10 um deep, so the TopMetal2 straps
  over their ends are two 3.5 um straps. Static IR drop was not analysed.
- Clock tree, timing repair and routing were not run.
