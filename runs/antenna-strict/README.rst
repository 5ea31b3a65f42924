Stricter antenna check
======================

Sign-off's antenna check reads the routed database, and it cannot see a gate behind a net that crosses into the sector's abstract, nor the input gates of the SRAMs, whose views give no gate area. The kit's KLayout deck reads the GDS, but it credits a gate with a diode that only a higher metal joins. ``make antenna-strict`` derives a stricter copy of the kit's deck at run time (three edits, checked before the run), runs it with KLayout on the top's final GDS and fails on a metal ratio over 220, on any marker of another rule, and on a run that crashes, stops early or leaves an unreadable report. ``make signoff`` runs it beside the top's sign-off. Its selftest (``make antenna-strict-selftest``, in CI) feeds it ten cases, among them a report over the limit, a via marker, a marker without a ratio, a truncated report and the kit's own deck.

Release 1.0.3 (fourteenth pass)
-------------------------------

In the clean run of ``make signoff`` of commit f2e26a8 the top's flow again found 20 pins over the limit (worst 78.87 um2 at ``u_sector1/strip_data[76]``), placed 20 diodes in one round and measured no pin over the limit after it; the top's final database is byte-equal to the thirteenth pass's. The check ran on that top's final GDS beside the top's sign-off::

    klayout ended with code 0 after 24.5 min
    top cell: pampero
    markers: 0
    gates marked: 0
    ANTENNA STRICT PASS

Release 1.0.3 (thirteenth pass)
-------------------------------

The top's flow now ends its last ECO pass with diodes at the sector and table input pins (``make pampero-pin-diodes``, commit 5e55a0b; doc/design_review.rst, F27). ``flow/pampero/block_pin_antennas.py`` reads the routed database and, for each of the 1136 input pins of the sectors and tables and each metal from Metal2 up, sums the metal that the layers up to that metal join to the pin where that part of the net holds no diode and no standard-cell output. A pin over 10 um2 gets a ``sg13g2_antennanp`` fixed in a free site with its pin under a wire of the lowest such part, and the router joins it (``flow/pampero/pin_diodes.tcl``).

On a copy of the routed top of release 1.0.2 (commit a22053c, after its four ECO passes) the first round found 20 pins over the limit, the worst 78.9 um2 of Metal2 at ``u_sector1/strip_data[76]`` and 57.1 um2 at ``strip_data[50]`` (the net behind the 344.1 marker), and 30 um2 of Metal3 or Metal5 at table inputs. It placed 20 diodes; the router ended with no violation and the antenna rounds found nothing, and the second round's measurement found no pin over the limit. The copy was finished (ORFS fill cells, metal fill, GDS) and the stricter check ran on its GDS::

    klayout ended with code 0 after 18.5 min
    top cell: pampero
    markers: 0
    gates marked: 0
    ANTENNA STRICT PASS

The same check had failed on the GDS of that top without the diodes (section Release 1.0.2 below), so it fails on the bad input and passes on the mended one.

In the clean run of ``make signoff`` of commit 5e55a0b (release 1.0.3) the top's flow found the same 20 pins over the limit after its ECO passes, placed 20 diodes in one round, and measured no pin over the limit after it. The check ran on that top's final GDS beside the top's sign-off::

    klayout ended with code 0 after 21.2 min
    top cell: pampero
    markers: 0
    gates marked: 0
    ANTENNA STRICT PASS

Release 1.0.2 (twelfth pass)
----------------------------

On the final GDS of the clean ``make signoff`` of commit a22053c the check failed, in 22.5 minutes of KLayout::

    markers: 22
    gates marked: 4
    worst ratio: 344.1 (Ant.b_Metal2) at pampero (1293.245, 555.015)
        344.1  Ant.b_Metal2       pampero             1293.245     555.015
        344.1  Ant.b_Metal2       pampero             1293.245     556.740
        217.6  Ant.b_Metal3       pampero             2535.980      81.417
        217.6  Ant.b_Metal3       pampero             2535.980      83.230
    markers over the allowance (metal ratio over 220, or any other rule): 12
    ANTENNA STRICT FAIL

The worst markers lie 5 um inside ``u_sector1`` at ``input3538``, the sector's input buffer of ``strip_data[50]`` (the top's net ``net1765``). Inside the sector Metal2 joins the pin to that gate; in the top the net climbs 283 um on Metal2 from a Metal3 jog to the pin, and its diode ``sector_diode_785`` joins it only through Metal3, so while Metal2 is etched the gate sees about 57 um2 of the top's Metal2 with no discharge path. The gate was found by looking up the marker position in the sector's final database and the net by reading the top's final DEF. The first build of commit 160cd4a, whose top differs only through the sector's views, failed too (8 markers over the allowance, worst 225.8 on Metal4 at table 1's input pins, 2535.98, 81.42 um), so the fault comes with the new top layout and not with the open-net step. No diode was added: the mend (a diode in the top beside that sector pin, joined on Metal2) needs another layout of the top and was not run in this pass. Sign-off's own antenna check passed on the same top.

Tenth pass's top
----------------

On the signed-off top of the second clean run (commit 17595e1) the check passed in 19.2 minutes: 20 markers on 4 gates, worst ratio 209.8 (``Ant.b_Metal2``, inside a sector), every marker a metal ratio of at most 220. The first run's result follows.

The check ran inside the clean ``make signoff`` of commit c584565 on the top's final GDS, beside the top's sign-off, in 21.4 minutes of KLayout, and passed::

    markers: 40
    gates marked: 8
    worst ratio: 211.4 (Ant.b_Metal2) at pampero (1383.965, 556.740)
    every marker is a metal ratio of at most 220
    ANTENNA STRICT PASS

Its other markers stand at 202.2 (Metal3), 200.6 (Metal3) and 200.1 (Metal4). None lies at the OR gate ``_18011_`` (about x = 908, y = 508 um), whose net sign-off's own antenna check failed in the same run (ratio 525 on Metal3): the flat GDS holds the sector's output driver, whose diffusion the sector's abstract does not give to sign-off. The markers were not traced to nets.

Seventh pass's top
------------------

The check ran once, on the seventh pass's final top (``build/pampero_d``, the layout signed off in runs/signoff.rst), in 32.2 minutes of KLayout on about one core (deep mode ignores the thread count), 3.4 GB at most. It failed::

    markers: 100
    gates marked: 26
    worst ratio: 616.7 (Ant.b_Metal2) at pampero (1351.325, 568.065)
    38 markers over the allowance (metal ratio 220, any other rule), worst 616.7 (Ant.b_Metal2) at pampero (1351.325, 568.065)
    ANTENNA STRICT FAIL

The deck reports a gate again at each higher metal, so the 100 markers come from 26 gates:

======  ==============  ==================================================================
Ratio   Rule            Where
======  ==============  ==================================================================
616.7   Ant.b_Metal2    ``u_sector1``'s input buffer of ``strip_data[112]``, 17 um inside its south edge
613.3   Ant.b_Metal2    the same buffer in ``u_sector3``
278.6   Ant.b_Metal5    inside SRAM 1 of every sector (``g_band[0].g_sram[1]``)
232.6   Ant.b_Metal5    inside SRAM 0 of every sector (``g_band[0].g_sram[0]``)
216.6   Ant.b_Metal5    the top's buffer ``wire14117`` on the net from ``u_sector1/scan_out[6]`` (stands)
215.6   Ant.b_Metal5    inside the sector's SRAMs, and six gates from 200.0 to 210.3 (stand)
======  ==============  ==================================================================

The two worst nets run about 520 um north on Metal2 from the top's input buffer to the sector's pin. The top's diode for each (``sector_diode_726``, ``sector_diode_1888``) and the buffer's output join the trunk only through short Metal3 jogs, so while Metal2 is etched the sector's gate sees the whole trunk with no discharge path. The same nets into ``u_sector0`` and ``u_sector2`` are not marked. The nets were found by looking up the marker positions in the final database; the deck names none. The gates inside the SRAMs were placed by their nearness to a pin (``A_ADDR[2]`` and ``A_CLK`` or ``A_MEN``) and not traced to a net.

The sector now puts a diode beside every input port's first gate and beside every SRAM input pin more than 100 um from its driver, before global routing (runs/sector-route, Eighth pass). No GDS built with them has been checked yet.
