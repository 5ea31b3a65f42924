SECTOR_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SECTOR_FLOW)/../..)
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist

# DESIGN
export DESIGN_NAME = sector
export DESIGN_NICKNAME = sector
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/, \
  rtl/common/pampero_pkg.sv \
  rtl/common/clock_gate.sv \
  rtl/common/sram_2p_512x32.sv \
  rtl/sector/strip_in.sv \
  rtl/sector/strip_cal.sv \
  rtl/sector/ring_write.sv \
  rtl/sector/ring_read.sv \
  rtl/sector/window_cut.sv \
  rtl/sector/sector_regs.sv \
  rtl/sector/sector_bist.sv \
  rtl/sector/sector.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/sector.sdc
export SECTOR_SDC = $(SDC_FILE)

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS ?= slow fast

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# FLOORPLAN
export DIE_AREA = 0 0 1006.08 1629.18
export CORE_AREA = 4.80 3.78 1001.28 1625.40
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export MAKE_TRACKS = $(SECTOR_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(SECTOR_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(SECTOR_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 4.8 3.0
export TAPCELL_TCL = $(SECTOR_FLOW)/tapcell.tcl
export IO_CONSTRAINTS = $(SECTOR_FLOW)/pins.tcl
export PDN_TCL = $(SECTOR_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SECTOR_FLOW)/supply_pins.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# WIRE PARASITICS
# The flow's estimates use the project's layer values, raised on the upper
# layers after a comparison with sign-off's extraction
# (flow/common/layer_rc.tcl).
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/layer_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# A margin of 0.03 ns left hold misses of up to 0.055 ns at the fast corner
# after extraction. At 0.1 the tree step added 730 hold buffers, mostly in
# band X, where global routing then did not converge.
export HOLD_SLACK_MARGIN = 0.05
# Setup reads worse at global route than after the tree, so repair after the
# tree keeps a margin.
export SETUP_SLACK_MARGIN = 0.2
export TNS_END_PERCENT = 100
# Routed nets came out longer than placement estimates (a broadcast input
# net at 751 fF), so repair keeps a fifth of each limit in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Tiles grow by up to half after the spares are placed (tree, repair and
# decap), so the share at insertion is well above the 2% that each tile needs.
# At 0.036 one tile of the routed sector of the fourth pass ended at 1.90%.
export SPARE_SHARE = 0.040
export SECTOR_FLOW_DIR = $(SECTOR_FLOW)
export SCAN_STITCH_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export COMMON_FLOW_DIR = $(PROJECT_ROOT)/flow/common
export POST_GLOBAL_PLACE_TCL = $(SECTOR_FLOW)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(SECTOR_FLOW)/band_members.tcl
export POST_DETAIL_PLACE_TCL = $(SECTOR_FLOW)/detail_place_post.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. The SDC is read again
# after the tree, ahead of repair, so SKIP_CTS_REPAIR_TIMING leaves the
# flow's own repair out.
# The flow's own options are repeated in CTS_ARGS, which replaces them.
# The registers on the ungated branch arrive up to 1 ns before those behind
# the 82 clock gates; the tree builder's level balancing is obsolete in this
# OpenROAD (CTS-0132), so cts_post.tcl evens them out (clock_balance.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 100 -sink_clustering_size 8 -sink_clustering_max_diameter 60
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SECTOR_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(SECTOR_FLOW)/cts_post.tcl

# ROUTING
# The first routed sector needed 45 of the global router's extra
# iterations to clear its overflow. With the tree, decap, hold buffers and
# diodes in, band X was still 39 tracks short after 50, and falling.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(SECTOR_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(SECTOR_FLOW)/global_route_post.tcl
# Antenna repair at global route rerouted its 200 diodes' nets for over 25
# minutes without ending. After detailed routing, 494 diodes for 317 nets
# moved enough cells that the router was still at 238 violations after 40
# minutes, where the first pass had reached none in 20. Antennas are
# not repaired by the flow.
# Instead, diodes are placed before global routing at the far sinks of
# long nets (antennas.tcl), where legalising them costs no wiring.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FILL
# Decap is placed after the tree (cts_post.tcl), so fill is fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1
# The platform's metal fill shapes (2 x 5 um, 1.2 um apart) left Metal1 to
# Metal4 at 26 to 33% global density against the kit's 35%. The project's
# rules add shapes down to 1 x 1 um at 0.48 um spacing (the kit allows 1 um
# and 0.42 um), which gave 37 to 43% on the first routed sector. Metal5
# keeps larger shapes, since small ones took it to 57.5% of its 60% limit.
# The platform sets its own rules after this file is read, hence the
# override.
override export FILL_CONFIG = $(PROJECT_ROOT)/flow/common/fill.json
