export DESIGN_NAME = pampero
export DESIGN_NICKNAME = pampero
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/pampero
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TABLE = RM_IHPSG13_1P_512x16_c2_bm_bist

# SECTOR ABSTRACT
# The sector's placed abstract comes from its own flow (make sector-abstract).
SECTOR_VIEW_DIR ?= $(PROJECT_DIR)/build/sector/views
SECTOR_LEF = $(SECTOR_VIEW_DIR)/sector.lef
export SECTOR_SLOW_LIB = $(SECTOR_VIEW_DIR)/sector_slow.lib
export SECTOR_FAST_LIB = $(SECTOR_VIEW_DIR)/sector_fast.lib
SECTOR_TYP_LIB = $(firstword $(wildcard $(SECTOR_VIEW_DIR)/sector_typ.lib) $(SECTOR_SLOW_LIB))

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# The sector's ports come from its abstract's Liberty, loaded ahead of the RTL.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/pampero.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# MACRO VIEWS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(TABLE).lef $(SECTOR_LEF)
# The sector's layout comes from its own flow's final GDS, SRAMs included.
SECTOR_GDS ?= $(PROJECT_DIR)/build/sector/orfs/results/ihp-sg13g2/sector/base/6_final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(TABLE).gds $(SECTOR_GDS)
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(TABLE)_typ_1p20V_25C.lib $(SECTOR_TYP_LIB)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(TABLE)_slow_1p08V_125C.lib $(SECTOR_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(TABLE)_fast_1p32V_m55C.lib $(SECTOR_FAST_LIB)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# FLOORPLAN
# The die follows the sector abstract (outline.tcl). The band height and the
# table position are derived in floorplan.tcl. Rows are kept in the top band
# only (rows.tcl).
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export TOP_BAND_HEIGHT = 550
export SECTOR_CHANNEL = 20
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_replace.tcl
export MAKE_TRACKS = $(TOP_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PRE_TAPCELL_TCL = $(TOP_FLOW_DIR)/registers.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/taps.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# WIRE PARASITICS
# The flow's estimates use the project's layer values, raised on the upper
# layers after a comparison with sign-off's extraction
# (flow/common/layer_rc.tcl).
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/layer_rc.tcl

# PLACEMENT
# Routability-driven placement inflated the band's cells and spread the peak
# logic over the whole die width, so only timing drives the placer.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
# The merge stages' tiles are packed with registers, so the legaliser pushes
# part of their decap and spares into the next tile. The top asks for more
# than the 8% and 2% that every tile must keep.
export DECAP_SHARE = 0.13
export SPARE_SHARE = 0.04
export COMMON_FLOW_DIR = $(PROJECT_DIR)/flow/common
export SCAN_STITCH_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS = 1
# Repair works to these margins, because the diodes at the sector edges and
# the routed wires come after it. Without them the diodes broke the slew
# limit and the register bus to the sectors its capacitance limit once
# routed.
export SLEW_MARGIN = 50
export CAP_MARGIN = 55

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. The sector trunk, the
# tables' clock pins and the balance against the sector view are scripted
# around the tree builder (cts_pre.tcl, cts_post.tcl), which then reads
# the SDC again and repairs.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 45
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl

# GLOBAL ROUTE
# Diodes at the sector edges go in first (antennas.tcl), then the reserves
# and the skew of the cluster input registers.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/antennas.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_post.tcl
# Two rounds of repair after detailed routing left five merge-stage nets on
# Metal3 over the ratio, so diodes also go in on the global route.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 2
# Timing is repaired after the clock tree and again on the global route,
# whose parasitics come closer to the extracted ones: after the tree alone,
# cluster and peak paths lost up to 1.2 ns and merge outputs ended at 357 fF
# (at most 300) once routed.
export SKIP_INCREMENTAL_REPAIR = 0

# DETAILED ROUTE
# Three rounds of antenna repair after detailed routing; each reroutes the
# nets its diodes touch.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# TIMING REPAIR
# The centre merge into the peak logic read 1.16 ns worse after extraction
# than at global route, where its wires are longest against the estimate, so
# setup is repaired to 1 ns after the tree and on the global route. A hold
# margin of 0.03 ns left up to 30 ps of misses at the fast corner.
export SETUP_SLACK_MARGIN = 1.0
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
# Hold uncertainty on the sector clock pins during repair only: the SDC's
# 0.05 ns and 0.35 ns for the core tree, which came out 0.26 ns earlier
# against the sector trunk at fast after extraction than in the estimate.
export SECTOR_HOLD_UNCERTAINTY = 0.4

# DETAILED ROUTE AND FILL
# Decap goes in after the tree, so the fillers are plain.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1
# The project's fill rules bring Metal1 to Metal4 to the kit's 35% global
# density, which the platform's rules leave short of. The platform sets its
# own rules after this file is read, hence the override.
# The top's own copy leaves TopMetal2 unfilled. The sector view has no
# TopMetal2 obstruction, so fill made here lands on the sector's own
# TopMetal2 fill, merges wider than 10 um (TM2Fil.a1) and took the global
# density to 76.8%. Without it the kit's density deck reads 46.1% (TM2.c
# and TM2.d: 25% to 70%).
override export FILL_CONFIG = $(TOP_FLOW_DIR)/fill.json
export PRE_DENSITY_FILL_TCL = $(TOP_FLOW_DIR)/filler_trim.tcl
