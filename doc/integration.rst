Pampero-PID integration notes
=============================

Pampero-PID is delivered as one hard block, ``pampero``, of about 4125 x 2209 um in IHP SG13G2. It holds four hardened ``sector`` partitions and the top logic, with 18 SRAM macros in all. Strip streams, clusters and results use the south edge, and the register ring, clocks and test pins use the west edge. Behaviour at the ports and the register map are defined in the Pampero-PID interface.

Clocks, resets and port timing
------------------------------

==============  =============================  ================================================
Signal          Functional mode                Notes
==============  =============================  ================================================
``clk``         120 MHz (8.333 ns)             25 MHz in scan shift
``ring_clk``    10 MHz, asynchronous to clk    25 MHz in scan shift
``rst_n``       low for at least 500 ns        asynchronous assertion, release synchronized
``ring_rst_n``  low for at least 300 ns        resets the ring domain alone
==============  =============================  ================================================

The two resets may be asserted together, in either order. What each reset clears is given in the Pampero-PID interface, section "Resets". In ``test_mode`` both reset synchronizers are bypassed and the resets act straight from the pins.

The block is timed against these external budgets, which the chip must meet:

==========================  ====================================
Ports                       Budget
==========================  ====================================
``sK_strip_*``              input delay 3.3 ns
``clu_*``                   input delay 4.2 ns
``res_*``                   output delay 3.7 ns
``ring_di``, ``ring_do``    40% of the ring period
every port                  driven by ``sg13g2_buf_4``, 20 fF load
==========================  ====================================

The cluster source must assert ``clu_bcr`` in the cycle in which beat 0 of crossing 0 is on all four strip streams, and must number its tags from that crossing. A restart that moves crossing 0 may be sent only after every cluster of the old numbering has been sent.

Pins and layers
---------------

South edge, west to east: ``s0_strip``, ``s1_strip``, ``clu``, ``res``, ``s2_strip``, ``s3_strip``. Each bus runs LSB first, followed by its valid and first bits. This is the pin order of the link receivers and the result serializer. The west pins all lie within the lowest 270 um of the west edge. Exact pin positions and layers are in the LEF.

Signals inside the block use Metal1 to TopMetal1. TopMetal2 carries the block's power straps and taps only. No chip wiring may cross the block. Chip TopMetal2 lines that run beside the block's straps must keep 5 um from them where either is wider than 5 um over more than 50 um (TM2.bR).

Each rail (VDD and VSS) has six TopMetal2 taps, three on the north edge and three on the south edge, at about one sixth, one half and five sixths of the die width from the west edge. All twelve taps must be connected. The static drop inside the block is kept within the specification's 2% at 1.25 times the full-occupancy power, measured from these taps. The chip's drop up to the taps comes on top of it.

Hand-off views
--------------

No make target gathers the hand-off views yet. The flow and sign-off leave them in ``build/`` (never committed), and the top's LEF and Liberty are not written at all:

=========  ======================================================================  ==============================================
View       File                                                                    Contents
=========  ======================================================================  ==============================================
GDS        ``build/pampero/results/ihp-sg13g2/pampero/base/6_final_filled.gds``    final filled layout with the Activ filler,
                                                                                   sectors included
Netlist    ``build/pampero/results/ihp-sg13g2/pampero/base/6_final.v`` and         final netlists of the top and the sector
           ``build/sector/orfs/results/ihp-sg13g2/sector/base/6_final.v``
SPEF       ``build/signoff/pampero/parasitics/CORNER.spef`` and                    sign-off's parasitics of each level, slow,
           ``build/signoff/sector/parasitics/CORNER.spef``                         typical and fast
SDC        ``constraints/pampero_MODE.sdc``                                        one file for each of func, shift and bist
LEF        not written                                                             abstract with pins, obstructions and taps
Liberty    not written                                                             timing model of the func mode
=========  ======================================================================  ==============================================

The SDC files that the flow writes with its stages (``6_final.sdc``) carry a hold uncertainty at the sector clock pins that only the hold repair uses, so they are not hand-off views.

Starting the block
------------------

All configuration goes through the register ring. Each reply carries a status, and a refused access (status 10 or 11) must be repeated once its cause is gone. The order is:

#. Assert ``rst_n`` and ``ring_rst_n`` for their minimum lengths. While the core is in reset the ring side refuses accesses with status 10.
#. Configure ``PEAK_THR``, ``EBIN_THR`` and the gain and threshold of each strip (``0x1000 + 0x80 K + n``). After reset every gain is 1.0 (``0x80``) and every threshold 0.
#. Load both discriminant tables (``0x2000 + 0x200 t + a``). That is 1,024 writes of one 44-bit frame each, at least 4.5 ms at 10 MHz. The tables can be read back while ``run`` is 0.
#. Write ``CTRL`` = 1 to set ``run``.
#. Send ``clu_bcr`` on the cluster link. ``STATUS`` bit 4 then shows the counter running.

A cluster L crossings late is read from the ring buffer only once more than L crossings have been written since ``clu_bcr``, and the whole range of 160 is open about 4 us after it. Earlier clusters give results from zero windows and are counted in ``RANGE_MISS``. ``XING`` shows the crossing number and the written count.

To change a table, clear ``run``, write the table and set ``run`` again. No results are given while ``run`` is 0.

After a core reset alone the tables are undefined and the counter is idle. Steps 2 to 5 must then be repeated, including a new ``clu_bcr``. A ring reset alone loses the frame in flight, which the master repeats, and the core keeps its registers.

Memory BIST
-----------

A March C- run tests all 18 macros at once:

#. Clear ``run`` by writing ``CTRL`` = 0.
#. Write ``CTRL`` = 2 to start. The strip streams may keep running, and their writes are dropped.
#. Poll ``STATUS`` until ``bist_done`` (bit 1) is set. A run takes about 5,200 cycles, or 43 us.
#. Read the table fail bits in ``STATUS`` [3:2] and the SRAM fail bits of each sector in ``0x1000 + 0x80 K + 0x40`` [7:4].
#. Reload both tables, then set ``run``.

The written count restarts at the end of the run. A running counter keeps its alignment, and no new ``clu_bcr`` is needed.

Scan
----

The block has 36 scan chains of at most 500 flops each. ``scan_in[7K+6:7K]`` and ``scan_out[7K+6:7K]`` are the seven chains of sector K, ``[34:28]`` are the top's ``clk`` chains and ``[35]`` is the ``ring_clk`` chain. For shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at 25 MHz. In functional mode both must be held at 0.

Sign-off
--------

Each level is judged by the ``signoff`` command, with one configuration for each level in ``signoff/`` (``sector.toml`` and ``pampero.toml``) that includes the specification's locked limits. It checks the testbench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, setup and hold in every mode at the slow and fast corners with extracted parasitics and 5% OCV, port budgets, slew, capacitance and fanout, placement, routing, antennas, the power grid, static IR drop, and DRC and LVS with no waiver.

Project scripts cover the rest: a scan shift simulation through each chain, a four-state reset simulation in Icarus, flat timing across the hierarchy, TM2.bR spacing, decap and spare share per tile, utilization, chain lengths, pin sides and macro orientation.

``make signoff`` rebuilds both levels from a clean checkout to the filled GDS and runs the command and those scripts. It takes hours and runs outside CI. Each item that still misses its target is listed in ``signoff/pending`` with its figure.

Known limits
------------

The README gives the current state of sign-off and every item still open, with its figure. This list is filled in from that state at hand-off:

* open items of ``sector`` (placeholder)
* open items of ``pampero`` (placeholder)
