include = "signoff/sector.limits.toml"
design = "designs/sector.json"

# The sector flow's work folder; -D work=... judges a run made elsewhere.
[vars]
work = "build/sector/orfs"

[files]
synth = "$work/results/ihp-sg13g2/sector/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/sector/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/sector/base/6_final.gds"

# PORT BUDGETS
# The sector's ports face the top's band: 4.5 ns of each cycle is left to the
# top's registers and wires, and the reset leaf flop stands beside each sector.
[[timing.port]]
name = "rst_n"
input_ns = [0.3, 2.0]

[[timing.port]]
name = "*"
input_ns = [0.3, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sector_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sector_bist.sdc"]

# MACROS
# CROSSINGS
# The top ties sector_id to each sector's own constant, and the SDC bounds
# its paths rather than timing them against the clock.
[[crossing]]
scheme = "static"
from = ["sector_id"]
reason = "tied to a constant at each of the top's four sector instances"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's tables, which the top's bench needs
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"
