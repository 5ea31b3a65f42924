include = "signoff/pampero.limits.toml"
design = "design.json"
patience = 4

# The top flow's work folder; -D work=... judges a run made elsewhere.
[vars]
work = "build/pampero"

[files]
synth = "$work/results/ihp-sg13g2/pampero/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/pampero/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/pampero/base/6_final_filled.gds"

# POWER
# The workload runs the register ring at its sign-off period. Each rail is
# fed only at its six TopMetal2 taps, three on each long edge, 2 um inside
# the die on the tap stubs that the power grid script places and reports.
[power]
workload = "test=workload +ring_period_ns=100"
sources.VDD = [
  ["TopMetal2", 638.0, 2.0], ["TopMetal2", 2013.0, 2.0], ["TopMetal2", 3387.0, 2.0],
  ["TopMetal2", 597.46, 2207.38], ["TopMetal2", 2048.7, 2207.38], ["TopMetal2", 3421.18, 2207.38],
]
sources.VSS = [
  ["TopMetal2", 724.96, 2.0], ["TopMetal2", 2097.44, 2.0], ["TopMetal2", 3463.68, 2.0],
  ["TopMetal2", 738.0, 2207.38], ["TopMetal2", 2113.0, 2207.38], ["TopMetal2", 3487.0, 2207.38],
]

# PORT BUDGETS
# Scan ports get a quarter of the shift period; the data ports keep their
# functional budgets in shift mode too.
[[timing.port]]
name = "scan_*"
input_pct = [25, 25]
output_pct = [25, 25]

[[timing.port]]
name = "s*_strip_*"
modes = ["shift"]
input_ns = [3.3, 3.3]

[[timing.port]]
name = "clu_*"
modes = ["shift"]
input_ns = [4.2, 4.2]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [3.7, 3.7]

[[timing.port]]
name = "ring_d*"
modes = ["shift"]
input_pct = [40, 40]
output_pct = [40, 40]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pampero_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pampero_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pampero_bist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "sector"
lef = "build/sector/views/sector.lef"
gds = "build/sector/orfs/results/ihp-sg13g2/sector/base/6_final.gds"
lib = { slow = "build/sector/views/sector_slow.lib", typical = "build/sector/views/sector_typ.lib", fast = "build/sector/views/sector_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

# CROSSINGS
# rst_n and ring_rst_n are asynchronous pins (interface, Resets). The core
# reset is asserted at once and released through u_core_reset_sync, then the
# trunk and leaf stages, which rst_n also clears.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.held", "reset_trunk", "reset_leaf*"]
reason = "asynchronous core reset pin, released by a two-stage synchroniser and two tree stages on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta", "u_ring_reset_sync.held"]
reason = "asynchronous ring reset pin, released by a two-stage synchroniser on ring_clk"

# Each side of the register bridge takes the other side's reset as a level
# into a two-stage synchroniser of its own clock, and nothing else of that
# side sees it.
[[crossing]]
scheme = "reset"
from = ["reset_leaf[0]", "u_ring_reset_sync.held"]
to = ["u_bridge.u_core_to_ring.meta", "u_bridge.u_ring_to_core.meta"]
reason = "the core reset into the ring side and the ring reset into the core side of the register bridge, each synchronised for its assertion and its release"

# Four-phase handshake of the register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.answer_ack"]
reason = "request and acknowledge flags of the bridge's four-phase handshake, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.access_addr", "u_bridge.access_wdata", "u_bridge.access_write"]
reason = "the ring side holds the access from before the request rises until the acknowledge returns, and the core side uses it only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer_rdata", "u_bridge.answer_status"]
reason = "the core side loads the answer one cycle before the acknowledge rises and holds it until the request falls, and the ring side captures it on the synchronised acknowledge"
