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

Each rail (VDD and VSS) has six TopMetal2 taps, three on the north edge and three on the south edge, at about one sixth, one half and five sixths of the die width from the west edge. All twelve taps must be connected.

The block's static drop is measured from these taps, with ideal supplies on them. The top is analysed from the taps and the sector from its own TopMetal1 supply pins, and the sum of the two levels' drops is the block's figure. The chip's own drop up to the taps adds to it. Sign-off runs the analysis at the power of the workload itself (1.0 times), taken from the bench run ``test=workload`` (at the top with ``+ring_period_ns=100``), in which every strip is above its threshold and six clusters come in every crossing. This is the full-occupancy workload of the Pampero-PID specification (Power). At that power the specification's limits are 1.0% for the top and 0.6% for the sector, 1.6% in all, which is 2.0% at 1.25 times the power because a static drop scales with the current. The figures of the sign-offs of release 1.0.3 (the clean run of ``make signoff`` of commit f2e26a8, SIGNOFF PASS at both levels; release 1.0.2 gave the same), with the power at the typical corner:

=======  ==================  ==================  =====
Level    VDD                 VSS                 Limit
=======  ==================  ==================  =====
top      8.23 mV (0.686%)    4.97 mV (0.414%)    1.0%
sector   1.65 mV (0.137%)    1.57 mV (0.131%)    0.6%
block    0.823%              0.545%              1.6%
=======  ==================  ==================  =====

The top drew 97.5 mW, with each sector counted at the 20.7 mW of its own run. At 1.25 times that power the block's drop would be 1.03% (VDD) and 0.68% (VSS). The top's worst VDD point is a clock buffer of the top band (``clkbuf_5_14_0_clk_regs``). The drop maps of both levels are in runs/release.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff/sector/`` and ``build/handoff/pampero/`` (never committed). It takes the top from the work folder named by ``PAMPERO_WORK``. ``make signoff`` runs it last, on the folders that it built and signed off (the defaults); in the tenth pass's clean run both levels' views were written and checked. Each folder holds these files, with ``LEVEL`` standing for ``sector`` or ``pampero``:

=======  =========================================  ============================================================
View     File                                       Source
=======  =========================================  ============================================================
GDS      ``LEVEL.gds``                              the GDS that sign-off judged, the sector's ``6_final.gds``
                                                    and the top's ``6_final_filled.gds`` (Activ filler and
                                                    sectors included)
Netlist  ``LEVEL.v``                                sign-off's netlist of the final database, with the antenna
                                                    diodes and without the fill and decap cells
SPEF     ``LEVEL_slow.spef``, ``LEVEL_typ.spef``,   sign-off's parasitics of each corner
         ``LEVEL_fast.spef``
SDC      ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``,   written by the timer from each mode's constraints
         ``LEVEL_bist.sdc``
LEF      ``LEVEL.lef``                              abstract with the occupied layers obstructed, from ``make
                                                    sector-abstract`` for the sector and from
                                                    ``write_abstract_lef`` on the final database for the top
Liberty  ``LEVEL_slow.lib``, ``LEVEL_typ.lib``,     timing models of the func mode, from ``make sector-abstract``
         ``LEVEL_fast.lib``                         for the sector and from ``write_timing_model`` with
                                                    sign-off's parasitics for the top, with supply pins and
                                                    measured clock tree paths
Clocks   ``LEVEL_slow_clock_tree.txt``,             clock arrival at the registers of each corner, measured
         ``LEVEL_typ_clock_tree.txt``,              with the timing model
         ``LEVEL_fast_clock_tree.txt``
List     ``manifest.txt``                           the sources and the SHA-256 of every view
=======  =========================================  ============================================================

The sector's LEF and Liberty are the views with which the top was built and signed off. The corners are those of sign-off:

======  ===============  ==========================================
Corner  Conditions       Parasitics
======  ===============  ==========================================
slow    1.08 V, 125 C    one extraction, capacitance times 1.12
typ     1.20 V, 25 C     the same extraction
fast    1.32 V, -40 C    the same extraction, capacitance times 0.88
======  ===============  ==========================================

The SRAM models of the fast corner are characterised at -55 C. The SPEF files divide their paths with ``|``, because the flattened instance names contain ``/``.

Each mode's SDC is the mode as the timer holds it after the mode's constraints are read on the final netlist, with the parasitics of all three corners and propagated clocks. It contains the clocks, uncertainty, derates, exceptions, case analysis, drivers and loads, and needs no file of this machine. The constraints count the port budgets from the mean clock arrival at the registers, so every port delay in the written SDC refers to the clock pin of one register (``-reference_pin``). That register is the one nearest the mean at all three corners, and it can differ from the one that sign-off picks at a single corner. The SDC files therefore need the level's own netlist. These are the means and the reference pins of the tenth pass's second clean run of ``make signoff`` (commit 17595e1, both levels signed off, runs/signoff.rst):

=======  ========  ======================  =================================================
Level    Clock     Mean at slow/typ/fast   Reference pin
=======  ========  ======================  =================================================
top      clk       4.703, 2.990, 2.062 ns  ``spare_5_1_0_5/CLK`` (a spare flop on the tree)
top      ring_clk  1.052, 0.672, 0.460 ns  ``u_ring.frame[6]$_DFFE_PN0P_/CLK``
sector   clk       2.224, 1.406, 0.955 ns  ``g_band[0].u_ring_read/g_buffer[1].g_word[0].high_word[30]$_DFF_P_/CLK``
=======  ========  ======================  =================================================

The sector's tree for each band (eighth pass) brought its mean arrival from 3.14 to 2.23 ns at slow, and the top's from 5.67 to 4.70 ns. The figures change with every layout.

The SDC files that the flow writes with its stages (``6_final.sdc``) carry a hold uncertainty at the sector clock pins that only the hold repair uses, so they are not hand-off views.

The timing models refer every arc to the clock port, so they include the clock tree, about 4.7 ns to the top's registers at slow. Inputs therefore have a negative setup and a long hold, and outputs a long clock to output. Some of the top's arcs in the views of the seventh pass's final layout (not read again from the tenth pass's views), at 23.4 fF on the outputs (the worst bit in each case):

=========  ===============  =======  =======  =======
Port       Arc              slow     typ      fast
=========  ===============  =======  =======  =======
clu_bx     setup            -2.577   -1.696   -1.252
clu_bx     hold             4.581    2.924    2.049
clu_data   setup            -4.603   -2.972   -2.093
res_data   clock to output  6.223    3.950    2.723
res_valid  clock to output  6.118    3.876    2.669
ring_di    setup            0.061    -0.020   -0.056
ring_do    clock to output  2.818    1.748    1.147
=========  ===============  =======  =======  =======

Figures are in ns. The models differ from sign-off's timing in these ways:

* They carry no derate and no clock uncertainty, so the chip's timing must apply its own. At slow the 5% derates are worth about 0.6 ns on the paths from ``clu_bx``.
* The clock ports have no driving cell, because ``write_timing_model`` would add that cell's delay to every arc. The SDC keeps ``sg13g2_buf_4`` on them.
* Each corner's model is written in a session of its own. With the slow and fast corners loaded together, the top's fast model got clock to output of 2.30 to 10.32 ns in place of 0.96 to 4.75 ns, slower than the slow model on ``res_data``, which would hide hold misses at the chip.

Every model is rewritten after ``write_timing_model`` by ``flow/handoff/rewrite_liberty.py``, because the writer gives the supplies as signal pins and its clock tree paths of the top's ``clk`` missed the top's registers (2.36 to 2.50 ns at slow in the seventh pass's views, against a mean arrival of 5.67 ns). The rewritten models give:

* ``VDD`` and ``VSS`` as ``pg_pin`` groups (``primary_power`` and ``primary_ground``), with ``voltage_map`` entries of 1.08, 1.20 and 1.32 V for VDD at slow, typ and fast, and 0 V for VSS.
* ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock port, rising and falling, set to the smallest and largest clock arrival over the level's register clock pins (flops and SRAM macros, not clock gates). They are left out for a clock that is ideal (the placed sector's views for CI) or reaches no register.

The top's arrivals are measured in the session that writes its model, after the model, so the parasitics, clock ports and corner are those of the model's arcs. The sector's model is written by ORFS, so its arrivals come from a second session that loads the design as that step does, with the flow's own extraction of the final sector (``6_final.spef``), because the views are written before the sector's sign-off runs. Derates are removed before the measurement because the models carry none. The top's figures cover the top's own registers. A sector's registers lie behind its clock pin and are reached at the arrival at that pin plus the sector model's own clock tree path.

Before anything is written, the final database, the GDS and the mode constraints of each level are compared by SHA-256 with the inputs recorded in that level's sign-off report. The sign-off netlist and parasitics and the sector's views must be newer than the final database. The top's target also holds the sector's GDS, LEF and Liberty to the top's report. A layout rebuilt after sign-off therefore stops the target. The views are written into ``LEVEL.part``, and the folder takes its final name only once ``flow/handoff/check.py`` passes. The check needs every view present and not empty, the level's structure in the GDS, LEF and Liberty pins equal to the netlist's ports in name and direction, SPEF files of the level, SDC files with clocks and no machine path, and every clock-to-output value lower at fast than at typ and lower at typ than at slow. In each Liberty model the LEF's supply pins must be ``pg_pin`` groups of the right type and not signal pins, with the corner's voltage in ``voltage_map``, and the clock tree paths must equal the measured arrivals to 0.5 ps, or be absent where the measurement gives none. ``make handoff-selftest`` shows each of these failing on a spoiled view (``tests/cases/handoff``). ``make handoff`` takes a little over a minute on four threads.

Starting the block
------------------

All configuration goes through the register ring. Each reply carries a status, and a refused access (status 10 or 11) must be repeated once its cause is gone. The order is:

#. Assert ``rst_n`` and ``ring_rst_n`` for their minimum lengths. While the core is in reset the ring side refuses accesses with status 10.
#. Configure ``PEAK_THR``, ``EBIN_THR`` and the gain and threshold of each strip (``0x1000 + 0x80 K + n``). After reset every gain is 1.0 (``0x80``) and every threshold 0.
#. Load both discriminant tables (``0x2000 + 0x200 t + a``). That is 1,024 writes. The master keeps one frame in the ring at a time, so each write takes its 44-bit frame, the access and the 44-bit reply, about 96 ring cycles, and both tables take at least 9.8 ms at 10 MHz on a ring of this chip alone. Every further chip on the ring adds its forwarding time, 44 bits and up to 4 ring cycles, to every write. The tables can be read back while ``run`` is 0.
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

The gate-level bench ran ``test=bist`` on the synthesised and final netlists of both levels of release 1.0.3 (the clean run of ``make signoff`` of commit f2e26a8) from four start states (three seeds and all ones), and every run passed (runs/release, ``sector_bist.txt`` and ``pampero_bist.txt``). The bench's logs do not count the March's own cycles. The 83,822 cycles given there at each level are those of the whole run.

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

The README gives the current state of sign-off and every item still open, with its figure. The open items at present are:

* Release 1.0.3 is the clean run of ``make signoff`` of commit f2e26a8: both levels signed off, and ``signoff run --release`` passed at both (the kit's extra rules are not run at a release of over 10,000 cells).
* Margins at sign-off in that run: setup +0.614 ns at the top and +0.231 ns in the sector, hold +0.090 and +0.073 ns, port-register skew 0.391 and 0.389 ns (limit 0.5); flat, setup +0.516 ns and hold +0.080 ns.
* The timing models carry no on-chip variation (Hand-off views). Their clock tree paths give the top's own registers (4.26 to 5.33 ns at slow on the rising edge of ``clk`` in release 1.0.3); the sectors' registers are reached through the sector model's own paths behind its pin.
* The stricter antenna check on the top's GDS finds no marker on the signed-off top. The diodes at the sector and table input pins rest on a 10 um2 limit, and the tables' input gate area behind it (about 0.14 um2) is inferred from one marker, not read from the table's view, which gives none.
* Eight branch arms stay uncovered in the sign-off coverage runs. Six cannot be reached from the ports, and the other two are reached only by the reset sweep, which is not one of the sign-off bench runs.
* Six mutant survivors are argued from the interface and the RTL not to change the ports under any stimulus that the interface allows, but this is not proved.
