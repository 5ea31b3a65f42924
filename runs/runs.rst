Runs
====

One row per run that decided something. Timing is at the slow corner in ``func`` with ideal clocks and placement parasitics, so every figure is an estimate until the clock tree and routing exist. Hold is at the fast corner. DRC is not counted before detailed routing.

==================================  ==================  =========  =========  ==============  ========  =====  ======================
Run                                 Stage reached       WNS (ns)   TNS (ns)   Hold WNS (ns)   Overflow  DRC    Standard-cell area
==================================  ==================  =========  =========  ==============  ========  =====  ======================
sector-place, first iteration       global route        -0.89      -9.33      -0.69           8,897     n/a    332,800 um2 (bands)
sector-place, second iteration      global route        +0.08      0.00       not run         0         n/a    407,500 um2 with scan
pampero-place, first iteration      global route        -0.84      -15.02     not run         88,688    n/a    not recorded
pampero-place, second iteration     global route        -0.157     -0.305     not run         47    n/a    not recorded
sector-route, final                 GDS, sign-off       -1.831     -68.74     -0.055          0         6      484,075 um2
pampero-route, tables gated         GDS, sign-off       -0.862     not read   -0.241          0         n/a    not recorded
pampero-route, table clock fixed    GDS, some checks    -0.783     not read   -0.030          0         n/a    not recorded
==================================  ==================  =========  =========  ==============  ========  =====  ======================

The records are ``sector-place/record.rst``, ``pampero-place/README.rst``, ``sector-route/README.rst``, ``pampero-route/README.rst`` and ``signoff.rst``; the last three rows are sign-off figures with extracted parasitics, the DRC count being the kit deck's. The function runs (bench, mutants) are reported by ``make function`` and ``make function-sector`` and summarised in the README.
