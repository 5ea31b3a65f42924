Sign-off, first full pass
=========================

``signoff run`` was made on the routed sector (``signoff/sector.toml``) and then on the routed top (``signoff/pampero.toml``), every check, in the modes ``func``, ``shift`` and ``bist`` at the slow, typical and fast corners. Neither level is signed off. Everything that failed is listed in ``signoff/pending`` with its figure. The figures of each run are kept in ``runs/signoff.csv`` (written by ``--record``).

Sector
------

The sector's run on ``6_final`` of commit 6580e85 (``runs/sector-route``) ended ``SIGNOFF FAIL`` before the pending rows were written, and ``OPEN`` with them.

=============  =======  ===========================================================
Check          Verdict  Figure
=============  =======  ===========================================================
lock, design   pass
bench          pass     11 runs; 3 cycles a crossing, latency 13
coverage       pass     99.1% of lines, 98.8% of branches
mutants        pass     93.3% (28 of 30), control 95% (19 of 20)
gatesim        pass     the bench's March BIST and other runs on the final netlist
equiv, rtl,    pass
structure
crossings      pass
placement      pass     29,034 cells, 67.2% of the core with the SRAMs
macros, grid   pass
routing        pass     0 router violations, 2.57 m of wire
antenna        fail     317 nets, ratio 353.9 at worst (at most 200)
power, ir      pass     22.2 mW of which 12.3 mW clock, IR drop 0.27% (3.2 mV)
drc            fail     6: global Metal1 to Metal4 density under 35%, Metal2 fill
                        coverage in two 800 um windows
lvs            pass
corners,       pass
parasitics
slack          fail     setup -1.831 ns (func and bist, slow), hold -0.055 ns (fast)
clocks         fail     clock-pin slew 522 ps at typical on 28 pins (at most 150)
electrical     fail     SRAM A_DIN slew 1.86 ns at slow, window-bank outputs 548 fF,
                        11 scan_in ports without a buffer
sdc,           pass     23,680 timed endpoints
constrained,
exceptions
=============  =======  ===========================================================

Slack by mode and corner, in ns:

=====  ==============  ==============  ==============  ==============
Mode   Setup, slow     Hold, slow      Setup, fast     Hold, fast
=====  ==============  ==============  ==============  ==============
func   -1.831          +0.016          +1.341          -0.055
shift  +29.836         +0.072          +33.008         -0.055
bist   -1.831          +0.016          +1.341          -0.055
=====  ==============  ==============  ==============  ==============

The worst setup paths are ``bc_pos`` inputs into the window-cut select copies and window-bank outputs to ``win_data`` (-0.85 ns). Both meet registers that the tree clocks far from the mean arrival that the port budgets count from (``runs/sector-route``). The hold misses are eleven endpoints inside band Y by at most 55 ps, which the flow's repair at global route did not see. The mean clock latency is 2.68 ns, the skew 0.62 ns and the port skew 0.39 ns.

The whole run took about 25 minutes on six threads. Mutants (23 minutes) and DRC (20 minutes) were the longest checks.

The project's own checks on the same database: the scan flush passes through all seven chains of ``6_final.v`` (452 flops at most), decap is 8.31% in the worst 100 um tile, spares fall under 2% in five 150 um tiles (1.78% at worst), and band X ends at 67.8% against the 65% limit (``make sector-own-checks``).

Top
---

The first full run of the top (``signoff run signoff/pampero.toml``) was made on a layout whose clock script had hung both tables behind the collar's clock gate. Its gate-level bench read 0xffff from both tables (11 of 22 runs failed), equiv and rtl found the tables' clock pins differing from the synthesised netlist, and the power workload failed for the same reason. ``cts_post.tcl`` was fixed, the top rerun from placement, and the checks below were repeated on the rerun (``-D work=`` pointing at its folder). That run's ``drc`` on the first layout had not finished when this record was written, and the full run has not been repeated on the rerun.

=============  =======  ===========================================================
Check          Verdict  Figure, on the rerun with the table fix
=============  =======  ===========================================================
equiv          pass     6 of 6
gatesim        pass     22 of 22 (11 runs on the synthesised and final netlists)
crossings      pass     with the clock and reset crossings listed
placement,     pass
grid
antenna        fail     5 nets, ratio 606 at worst, after two rounds of repair
slack          fail     setup -0.783 ns (func and bist, slow), hold -0.030 ns (fast)
electrical     fail     863 fF on ``u_regs.cfg_en``, 13 diode pins over the slew limit
power          pass     102.4 mW, after the power run asked the bench for the
                        sign-off ring period (it had run ``ring_clk`` at 40 ns)
ir             fail     VDD drop 1.79% (21.5 mV at sector 2, at most 1%), fed at the
                        six taps a rail
rtl, clocks,   pass
routing
lvs            fail     17,258 wires touching the tables' inner Metal1 along their edges
                        (the Metal1 rails run into both tables); the sector's own
                        sign-off is not clean

=============  =======  ===========================================================

Slack by mode and corner on the rerun, in ns:

=====  ==============  ==============  ==============  ==============
Mode   Setup, slow     Hold, slow      Setup, fast     Hold, fast
=====  ==============  ==============  ==============  ==============
func   -0.783          +0.001          +2.083          -0.030
shift  +2.256          +0.001          +6.119          -0.030
bist   -0.783          +0.001          +2.083          -0.030
=====  ==============  ==============  ==============  ==============

The worst setup paths run from ``clu_bx`` into the crossing control's read address. The tree puts the top's registers 5.3 ns after ``clk`` to match the routed sector's own 2.66 ns, so the cluster inputs' budget now ends earlier in the cycle than at placement. On the first layout the table reads into the register file missed setup by 0.86 ns and the table inputs hold by 0.24 ns; with the tables on the ungated clock both are met.

The project's own checks on the rerun: decap under 8% in two 100 um tiles (5.99% at worst) and spares under 2% in two 150 um tiles (1.75%), both where the merge stages meet the sectors' edge. On the first layout, TM2.bR passed, all 36 chains flushed through the final netlists, and the four-state reset simulation found ``scan_out`` unknown after reset, because chains end on flops without a reset.

Flat timing (``make flat-timing``) has not been run on the final outputs yet.
