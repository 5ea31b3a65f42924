Runs
====

One row per run that decided something. Timing is at the slow corner in ``func`` with ideal clocks and placement parasitics, so every figure is an estimate until the clock tree and routing exist. Hold is at the fast corner. DRC is not counted before detailed routing.

=================================  ================  ========  ========  =============  ========  =======  =====================
Run                                Stage reached     WNS (ns)  TNS (ns)  Hold WNS (ns)  Overflow  DRC      Standard-cell area
=================================  ================  ========  ========  =============  ========  =======  =====================
sector-place, first iteration      global route      -0.89     -9.33     -0.69          8,897     n/a      332,800 um2 (bands)
sector-place, second iteration     global route      +0.08     0.00      not run        0         n/a      407,500 um2 with scan
pampero-place, first iteration     global route      -0.84     -15.02    not run        88,688    n/a      not recorded
pampero-place, second iteration    global route      -0.157    -0.305    not run        47        n/a      not recorded
sector-route 1, first pass         GDS, sign-off     -1.831    -68.74    -0.055         0         6        484,075 um2
pampero-route, tables gated        GDS, sign-off     -0.862    not read  -0.241         0         n/a      not recorded
pampero-route, table clock fixed   GDS, some checks  -0.783    not read  -0.030         0         n/a      not recorded
sector-route 2, tree rule, SRAM0   global route      n/r       n/r       n/r            ~10,400   n/a      not recorded
sector-route 3, rules off          global route      n/r       n/r       n/r            410       n/a      not recorded
sector-route 4, lower reserves     global route      n/r       n/r       n/r            80        n/a      not recorded
sector-route 5, band X 47 rows     global route      +0.042    n/r       repaired       39        n/a      not recorded
sector-route 6, Metal5 over SRAMs  GDS, sign-off     -0.486    -6.52     -0.168         0         0        507,295 um2
sector-route 6, antenna ECO        GDS, sign-off     -0.588    -10.97    -0.175         0         0        508,623 um2
sector-route 7, timing ECO         detailed route    -0.28     -1.71     +0.01          0         n/a      not recorded
pampero trial, placed views        detailed route    n/r       n/r       n/r            0         n/a      not recorded
pampero-route, second pass         GDS, sign-off     -0.577    -4.31     -0.098         0         50+      not recorded
flat, second pass                  sign-off outputs  -0.591    -8.89     -0.182         n/a       n/a      n/a
pampero-route, third pass          GDS, sign-off     -0.549    -2.21     -0.013         0         0+       not recorded
flat, third pass                   sign-off outputs  -0.636    -5.37     -0.105         n/a       n/a      n/a
sector-route 8, rebuilt            GDS, sign-off     -0.588    -10.97    -0.175         0         0        508,623 um2
sector-route 9, timing ECO v3      detailed route    -0.461    -0.55     -0.056         0         n/a      not recorded
sector-route 10, timing ECO v4     GDS, some checks  -0.431    -5.16     -0.222         0         28,023   not recorded
pampero-route, fourth pass         GDS, sign-off     -0.545    -1.96     +0.068         0         0        not recorded
pampero-route, fourth pass ECO     GDS, some checks  -0.208    -0.78     +0.035         0         20,000+  not recorded
flat, fourth pass                  sign-off outputs  -0.635    -5.19     -0.105         n/a       n/a      n/a
sector-route 11, fifth pass flow   GDS, some checks  -0.016    n/r       -0.102         0         n/a      not recorded
sector-route 11, four ECO passes   GDS, sign-off     +0.070    0.00      +0.019         0         0        528,696 um2
pampero-route, fifth pass          GDS, sign-off     -0.482    -2.83     -0.084         0         n/r      not recorded
flat, fifth pass                   not run           n/a       n/a       n/a            n/a       n/a      n/a
sector-route 11, ECO passes 5, 6   GDS, sign-off     +0.074    0.00      +0.053         0         0        529,342 um2
pampero-route, sixth pass, first   GDS, sign-off     -0.492    -3.64     +0.055         0         0        348,190 um2
pampero-route, sixth pass, second  GDS, sign-off     +0.032    0.00      +0.097         0         0        344,268 um2
flat, sixth pass, third ECO pass   sign-off outputs  -0.181    -0.95     +0.053         n/a       n/a      n/a
pampero-route, sixth, ECO pass 4   GDS, sign-off     +0.050    0.00      +0.097         0         0        344,462 um2
flat, sixth pass, final            sign-off outputs  -0.083    -0.23     +0.053         n/a       n/a      n/a
pampero-route, seventh, root ECO   GDS, sign-off     +0.050    0.00      +0.097         0         0        344,489 um2
flat, seventh pass                 sign-off outputs  +0.050    0.00      +0.053         n/a       n/a      n/a
sector, clean make, d13f401        GDS, sign-off     +0.098    0.00      +0.048         0         0        not recorded
pampero, clean make, 43ca604       GDS, sign-off     -0.031    -0.03     +0.076         0         0        not recorded
sector, one tree, d13f401 place    global route      +0.10     n/r       -0.11          0         n/a      not recorded
sector, tree per band, same place  global route      +0.57     n/r       +0.02          0         n/a      not recorded
sector, clean make, 0da15f8        detailed route    n/r       n/r       n/r            0         0        not recorded
sector, clean make, 122a2fd        antenna round     n/r       n/r       n/r            0         n/r      not recorded
sector, clean make, bf4fc70        detailed route    n/r       n/r       n/r            0         596      not recorded
sector, clean make, f78aa72        GDS, sign-off     +0.190    0.00      +0.073         0         0        503,857 um2
sector, clean make, f75cdbe        GDS, sign-off     +0.227    0.00      +0.071         0         0        503,939 um2
pampero, clean make, f75cdbe       GDS, sign-off     +0.312    0.00      +0.081         0         0        not recorded
pampero, routed copy, c584565      GDS, some checks  +0.132    0.00      +0.083         0         n/r      not recorded
sector, clean make, c584565        GDS, sign-off     +0.181    0.00      +0.076         0         0        503,866 um2
pampero, clean make, c584565       GDS, sign-off     +0.226    0.00      +0.089         0         0        347,844 um2
pampero, copy + fix 17595e1        GDS, sign-off     +0.226    0.00      +0.089         0         0        347,850 um2
sector, clean make, 17595e1        GDS, sign-off     +0.254    0.00      +0.070         0         0        503,900 um2
pampero, clean make, 17595e1       GDS, sign-off     +0.146    0.00      +0.089         0         0        346,501 um2
sector, clean make, 1dcf3d1        GDS, sign-off     +0.208    0.00      +0.074         0         0        503,866 um2
sector, clean make, cb4a6a3, 1     GDS, sign-off     +0.209    0.00      +0.079         0         0        505,579 um2
sector, clean make, cb4a6a3, 2     GDS, sign-off     +0.209    0.00      +0.079         0         0        505,579 um2
pampero, clean make, cb4a6a3, 1    GDS, sign-off     +0.585    0.00      +0.053         0         0        353,543 um2
pampero, clean make, cb4a6a3, 2    GDS, sign-off     +0.585    0.00      +0.053         0         0        353,543 um2
sector, first build, 160cd4a       GDS, sign-off     +0.231    0.00      +0.073         0         0        524,935 um2
pampero, first build, 160cd4a      GDS, sign-off     +0.647    0.00      +0.089         0         0        353,040 um2
sector, clean make, a22053c        GDS, sign-off     +0.231    0.00      +0.073         0         0        524,942 um2
pampero, clean make, a22053c       GDS, sign-off     +0.614    0.00      +0.090         0         0        352,993 um2
pampero, a22053c copy, diodes      GDS, antennas     n/r       n/r       n/r            0         n/a      not recorded
sector, clean make, 5e55a0b        GDS, sign-off     +0.231    0.00      +0.073         0         0        524,942 um2
pampero, clean make, 5e55a0b       GDS, sign-off     +0.614    0.00      +0.090         0         0        353,102 um2
sector, clean make, f2e26a8        GDS, sign-off     +0.231    0.00      +0.073         0         0        524,942 um2
pampero, clean make, f2e26a8       GDS, sign-off     +0.614    0.00      +0.090         0         0        353,102 um2
=================================  ================  ========  ========  =============  ========  =======  =====================

The eleventh-pass rows (runs/signoff.rst, Eleventh pass): the sector of a clean rebuild of release 1.0 (commit 1dcf3d1), whose top was not taken to sign-off, and the two clean runs of ``make signoff`` of commit cb4a6a3, side by side, which gave the same layout and figures at both levels. The tenth-pass rows (runs/signoff.rst, Tenth pass): a copy of the ninth run's routed top, detailed-routed again from its global route and taken through the ECO passes of commit c584565, signed off for ``clocks`` and ``slack`` only (port skew 0.417 ns); and the clean run of ``make signoff`` of commit c584565, whose sector passed and whose top failed ``antenna`` alone, on one net; and a copy of that run's routed top after one more ECO pass with the antenna fix of commit 17595e1, whose whole sign-off passed every design check and failed only ``record`` against the ninth run's figures; and the clean run of commit 17595e1, which signed off both levels. The ninth-pass rows are three clean runs of ``make signoff`` (runs/signoff.rst, Ninth pass): the first stopped in its sector's detailed route at 596 faults after nine passes (TopMetal1 over SRAM 0), the second's sector sign-off failed on the band roots' names alone (its slack and DRC passed), and the third ran both levels' flows and sign-offs: the sector passed, and the top failed ``clocks`` alone. The eighth-pass rows: the seventh pass's clean placement of the sector at global route, with the tree built over the whole sector and with a tree for each band (the flow's own timing with global-route parasitics, slow and fast; runs/sector-route, Eighth pass), and the two clean runs of ``make signoff`` (runs/signoff.rst, Eighth pass), the first stopped at the finish after a clean detailed route, the second in its antenna round when recorded. The seventh-pass rows: the sixth pass's final top after two more ECO passes of the flow of commit c1104cc, the first with the root balance (``runs/pampero-route``, Seventh pass), signed off ``SIGNOFF PASS``; its flat timing with the sixth pass's sector; and a sector rebuilt from scratch by ``make signoff`` in a clean clone of commit d13f401, whose sign-off failed only ``clocks`` (port skew 0.512 ns, clock slew 158 ps; ``runs/signoff.rst``, Seventh pass), and the top rebuilt against it in the same clone, whose sign-off failed ``slack`` and ``clocks``. The sixth-pass rows: the sector's fifth-pass layout after two more ECO passes (flow of commit a048250, ``runs/sector-route``, Sixth pass), signed off ``SIGNOFF PASS``; the top's first build (flow of commit 9355355) and second build (flows of commits f985f66 and 75029d6) after its third ECO pass and, as the final layout, after its fourth (flow of commit 41c31eb), each from its whole sign-off run (``runs/pampero-route``, Sixth pass). The fifth-pass rows come from the flow of commits 03e5989 and 0e01fd8: the first sector row is a sign-off of slack, clocks, electrical and antenna on the rebuilt sector before its last-violation passes, the second its whole sign-off (``runs/sector-route``, Fifth pass). The top's row is from its whole sign-off run, whose ``drc`` and ``lvs`` had not ended when this was recorded (n/r); the flat timing of this pass was not run, since it needs that run's report. The parasitics comparison behind the flow change is ``rc-correlation/README.rst``. The records are ``sector-place/record.rst``, ``pampero-place/README.rst``, ``sector-route/README.rst``, ``pampero-route/README.rst``, ``signoff.rst`` and ``flat-timing/README.rst``. Rows marked GDS, sign-off give sign-off figures with extracted parasitics (setup includes output ports, TNS is the worst mode's, hold is the worst of all corners), the DRC count being the kit deck's; n/r is not read. The top's DRC of the second pass counts the two density faults and the 48 TM2Fil.a1 markers of its finished decks; its extra rule sets had not finished when recorded (50+). In the third pass only the density deck had ended, with no markers (0+). Row 7 is the second timing ECO on the routed sector (own STA on its extraction, slow corner, ``func``); its antenna round did not route, so it is not the final layout. Rows 8 to 10 and the fourth-pass rows are from the new machine: row 8 is the sector rebuilt with the committed flow (its final layout), row 9 the third version of the timing ECO (own STA on its extraction, slow, ``func``), row 10 the fourth version signed off on a copy (slack, clocks, electrical, antenna, drc, lvs, placement, routing, ir), whose drc count is the kit deck's minimum-area and spacing markers. The top's ECO row is a sign-off of slack, electrical, clocks and antenna on the layout after its round, whose routing check then found over 10,000 Min Area faults in each of two tiles (20,000+); neither ECO layout is final. The sector-route rows 2 to 5 stopped at global route; the one figure read at row 5 is the flow's functional setup after the tree. The pampero trial ran against the placed sector's views to check the top's flow before the routed sector was ready. The function runs (bench, mutants) are reported by ``make function`` and ``make function-sector`` and summarised in the README.

The twelfth-pass rows (runs/signoff.rst, Twelfth pass): a first build of the mended RTL (commit 160cd4a), whose sector failed sign-off's ``parasitics`` on one spare tie net and whose top therefore failed ``levels`` alone, and the clean run of release 1.0.2 (commit a22053c), signed off at both levels.

The thirteenth-pass rows (runs/signoff.rst, Thirteenth pass): the routed top of release 1.0.2 taken through the new diode step on a copy and finished (the stricter antenna check found no marker; timing was not run), and the clean run of commit 5e55a0b (release 1.0.3), whose sign-offs passed; the top's was run by hand in its build folder after the run's own stopped on the pending list.

The fourteenth-pass rows (runs/signoff.rst, Fourteenth pass): the clean run of ``make signoff`` of commit f2e26a8, which passed whole; both levels' final databases are byte-equal to those of the clean run of 5e55a0b.
