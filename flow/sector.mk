# SECTOR PARTITION
SECTOR_WORK := $(CURDIR)/build/sector/orfs
SECTOR_RESULTS := $(SECTOR_WORK)/results/ihp-sg13g2/sector/base
SECTOR_VIEWS := $(CURDIR)/build/sector/views
SECTOR_PLACED_ODB := $(SECTOR_RESULTS)/3_place.odb
SECTOR_CORES ?= 12
SECTOR_SDC_FILE := $(CURDIR)/constraints/sector.sdc

# The platform allows repair to swap only cells of one outline, which left
# a port buffer of drive 2 on a 751 fF net and reset buffers of drive 1 on
# 1.6 mm runs. The platform sets it unconditionally, so it is overridden on
# the command line.
SECTOR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/sector/config.mk \
  WORK_HOME=$(SECTOR_WORK) \
  NUM_CORES=$(SECTOR_CORES) \
  MATCH_CELL_FOOTPRINT=0

.PHONY: sector-synth sector-floorplan sector-place sector-cts sector-grt sector-route sector-final \
  sector-abstract sector-gpl-ci sector-congestion sector-placed-netlist sector-scan-flush

sector-synth:
	$(SECTOR_ORFS) synth

sector-floorplan:
	$(SECTOR_ORFS) floorplan

sector-place:
	$(SECTOR_ORFS) place

sector-cts:
	$(SECTOR_ORFS) cts

sector-grt:
	$(SECTOR_ORFS) $(SECTOR_RESULTS)/5_1_grt.odb

sector-route:
	$(SECTOR_ORFS) route

# POST-ROUTE ECO
# A scripted round on the routed database, followed by an incremental
# detailed route: antenna diodes in free sites with every cell held, then
# spare groups in the tiles that repair grew (antenna_eco.tcl). It rewrites
# 5_2_route.odb, so a marker newer than the detailed route's log says it is
# done; a new route redoes it.
# The round eco_timing.tcl is not part of the flow. It repairs slew,
# capacitance, setup and hold against the routed sector's own extraction,
# drives weak drivers harder and routes the whole sector again from new
# guides, with antenna diodes inside that route. Its first version wrote
# the database after an extraction in the same session, which dropped the
# router's minimum-area patches (22,057 M2.d, 4,188 M3.d and 1,776 M4.d
# markers); it now writes the database first. The flow ends with the
# smaller round below (sector-eco-final).
.PHONY: sector-eco sector-eco-timing

SECTOR_ECO_DONE = $(SECTOR_RESULTS)/5_2_eco.done
SECTOR_ROUTE_LOG = $(SECTOR_WORK)/logs/ihp-sg13g2/sector/base/5_2_route.log

sector-eco: sector-route
	if [ ! $(SECTOR_ECO_DONE) -nt $(SECTOR_ROUTE_LOG) ]; then \
	  $(SECTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sector/antenna_eco.tcl RUN_LOG_NAME_STEM=5_2_antenna_eco \
	  && touch $(SECTOR_ECO_DONE); \
	else echo "sector ECO is up to date"; fi

sector-eco-timing: sector-eco
	$(SECTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sector/eco_timing.tcl RUN_LOG_NAME_STEM=5_2_eco_timing

# LAST VIOLATIONS
# The sector is finished once and extracted in a session of its own, the
# corners' capacitance scaled by 1.14 (slow) and 0.86 (fast), 2% beyond
# sign-off's 1.12 and 0.88: at sign-off's own factors the round left a
# flop at 300.4 fF (at most 300) and an SRAM pin at 1.021 ns of slew. The round (flow/common/eco_final.tcl) then mends what that
# extraction shows on the routed database, and the sector is finished
# again.
SECTOR_ECO_FINAL_DONE = $(SECTOR_RESULTS)/5_2_eco_final.done
SECTOR_ECO_SPEF = $(CURDIR)/build/sector/eco_spef

.PHONY: sector-eco-final

sector-eco-final: sector-eco
	if [ ! $(SECTOR_ECO_FINAL_DONE) -nt $(SECTOR_ECO_DONE) ]; then \
	  $(SECTOR_ORFS) finish && mkdir -p $(SECTOR_ECO_SPEF) \
	  && ECO_SOURCE_ODB=6_final.odb ECO_SPEF=$(SECTOR_ECO_SPEF)/typ.spef \
	     $(SECTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract_spef.tcl RUN_LOG_NAME_STEM=5_2_eco_extract \
	  && sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.14 PF/' $(SECTOR_ECO_SPEF)/typ.spef > $(SECTOR_ECO_SPEF)/slow.spef \
	  && sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.86 PF/' $(SECTOR_ECO_SPEF)/typ.spef > $(SECTOR_ECO_SPEF)/fast.spef \
	  && grep -q '^\*C_UNIT 1.14 PF$$' $(SECTOR_ECO_SPEF)/slow.spef \
	  && ECO_PASS=1 ECO_SPEF_DIR=$(SECTOR_ECO_SPEF) ECO_SDC=$(SECTOR_SDC_FILE) \
	     $(SECTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_final.tcl RUN_LOG_NAME_STEM=5_2_eco_final \
	  && { [ "$$(cat $(SECTOR_RESULTS)/5_2_eco_final.clock)" = 0 ] || $(MAKE) --no-print-directory sector-eco-pass2; } \
	  && $(MAKE) --no-print-directory sector-eco-pass2 ECO_LAST_PASS=3 \
	  && $(MAKE) --no-print-directory sector-eco-pass2 ECO_LAST_PASS=4 \
	  && $(MAKE) --no-print-directory sector-eco-pass2 ECO_LAST_PASS=5 \
	  && $(MAKE) --no-print-directory sector-eco-pass2 ECO_LAST_PASS=6 \
	  && python3 scripts/check_tiles.py $(SECTOR_RESULTS)/5_2_route.odb \
	  && touch $(SECTOR_ECO_FINAL_DONE); \
	else echo "sector's last ECO is up to date"; fi

# The second pass works from a new extraction, so hold is repaired with the
# first pass's clock buffers and their wires in place. It runs only when the
# first pass added clock buffers. Third and fourth passes, each from a new
# extraction, mend what the pass before left (the second left 0.05 ns of
# setup and 0.07 ns of hold, the third 0.09 ns of setup and port registers
# 0.514 ns from their mean). The fourth left strip-input registers 0.508 ns
# after the port registers' mean, behind clock wires routed round SRAM 0:
# the fifth puts repeaters on those detours (LATE PORT REGISTERS in
# eco_final.tcl), and the sixth mends timing on a new extraction with the
# repeaters' wires in place.
# Every pass ends with a decap top-up, and the tiles are checked on the last
# pass's layout before the sector is finished: a tile under 8% stops the
# flow ahead of the GDS. A pass that changed no net leaves the next one the
# same extraction, so the passes after it are skipped: in the fourth clean
# run, passes 4 to 6 changed nothing and took 18 minutes.
.PHONY: sector-eco-pass2

ECO_LAST_PASS ?= 2

sector-eco-pass2:
	if [ "$$(cat $(SECTOR_RESULTS)/5_2_eco_final.changed)" = 0 ]; then \
	  echo "ECO pass $(ECO_LAST_PASS) skipped: the pass before it changed no net"; \
	else \
	  $(SECTOR_ORFS) finish \
	    && ECO_SOURCE_ODB=6_final.odb ECO_SPEF=$(SECTOR_ECO_SPEF)/typ.spef \
	       $(SECTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract_spef.tcl RUN_LOG_NAME_STEM=5_2_eco_extract$(ECO_LAST_PASS) \
	    && sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.14 PF/' $(SECTOR_ECO_SPEF)/typ.spef > $(SECTOR_ECO_SPEF)/slow.spef \
	    && sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.86 PF/' $(SECTOR_ECO_SPEF)/typ.spef > $(SECTOR_ECO_SPEF)/fast.spef \
	    && grep -q '^\*C_UNIT 1.14 PF$$' $(SECTOR_ECO_SPEF)/slow.spef \
	    && ECO_PASS=$(ECO_LAST_PASS) ECO_SPEF_DIR=$(SECTOR_ECO_SPEF) ECO_SDC=$(SECTOR_SDC_FILE) \
	       $(SECTOR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_final.tcl RUN_LOG_NAME_STEM=5_2_eco_final$(ECO_LAST_PASS); \
	fi

sector-final: sector-eco-final
	$(SECTOR_ORFS) finish

# Each corner's view is written in a session of its own. With several corners
# loaded, write_timing_model gives the fast view the slow clock to output,
# which would hide hold misses at the top.
# The routed views serve the top's flow. CI's short run of the top takes
# views of the placed sector instead (sector-abstract-placed), which have
# the same pins and size but ideal clocks.
SECTOR_ABSTRACT = \
	mkdir -p $(SECTOR_VIEWS); \
	for corner in slow fast typ; do \
	  $(SECTOR_ORFS) ABSTRACT_SOURCE=$(1) CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(SECTOR_RESULTS)/sector_$$corner.lib $(SECTOR_VIEWS)/sector_$$corner.lib || exit 1; \
	  rm -f $(SECTOR_VIEWS)/sector_$${corner}_clock_tree.txt; \
	  HANDOFF_CLOCK_TREE=$(SECTOR_VIEWS)/sector_$${corner}_clock_tree.txt $(SECTOR_ORFS) ABSTRACT_SOURCE=$(1) CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/handoff/sector_clock_tree.tcl RUN_LOG_NAME_STEM=generate_abstract_clock_tree_$$corner run || exit 1; \
	  python3 flow/handoff/rewrite_liberty.py $(SECTOR_VIEWS)/sector_$$corner.lib $(SECTOR_VIEWS)/sector_$$corner.lib \
	    --clock-tree $(SECTOR_VIEWS)/sector_$${corner}_clock_tree.txt || exit 1; \
	done; \
	cp $(SECTOR_RESULTS)/sector.lef $(SECTOR_VIEWS)/sector.lef

.PHONY: sector-abstract-placed

sector-abstract: sector-final
	$(call SECTOR_ABSTRACT,6_final)

sector-abstract-placed: sector-place
	$(call SECTOR_ABSTRACT,3_place)

# CI stops at global placement, where the checks in flow/sector/checks.tcl run.
sector-gpl-ci:
	$(SECTOR_ORFS) 3_3_place_gp

# Global route of the placed sector, to judge congestion over the SRAMs
# before the clock tree. The report lists every overflowing tile.
SECTOR_REPORTS := $(CURDIR)/build/sector/reports

sector-congestion: sector-place
	mkdir -p $(SECTOR_REPORTS)
	set -o pipefail; CONGESTION_ODB=$(SECTOR_PLACED_ODB) \
	CONGESTION_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
	CONGESTION_REPORT=$(SECTOR_REPORTS)/congestion.rpt \
	SECTOR_SDC=$(CURDIR)/constraints/sector.sdc SECTOR_FLOW_DIR=$(CURDIR)/flow/sector \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	openroad -exit -no_init -threads $(SECTOR_CORES) $(CURDIR)/flow/sector/congestion.tcl \
	  2>&1 | tee $(SECTOR_REPORTS)/congestion.log

# Placed netlist and its scan shift simulation through all seven chains
SECTOR_PLACED_V := $(CURDIR)/build/sector/sector_placed.v

sector-placed-netlist: sector-place
	printf 'read_db %s\nwrite_verilog %s\n' $(SECTOR_PLACED_ODB) $(SECTOR_PLACED_V) \
	  | openroad -exit -no_init

sector-scan-flush: sector-placed-netlist
	$(MAKE) --no-print-directory scan-flush NETLIST=$(SECTOR_PLACED_V) TOP=sector \
	  SCAN_FLUSH_WORK=$(CURDIR)/build/sector/scan_flush

# OWN CHECKS OF THE ROUTED SECTOR
# Scan flush through the final netlist, decap and spares per tile, and the
# floorplan and scan targets. Each runs even when an earlier one fails.
# Band utilization is bounded before repair, so it is judged on the global
# placement and only reported on the routed sector.
SECTOR_FINAL = $(SECTOR_RESULTS)/6_final

.PHONY: sector-own-checks

sector-own-checks:
	status=0; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(SECTOR_FINAL).v TOP=sector \
	  SCAN_FLUSH_WORK=$(CURDIR)/build/sector/scan_flush_final SCAN_HIGH=scan_en,test_mode,rst_n || status=1; \
	python3 scripts/check_tiles.py $(SECTOR_FINAL).odb || status=1; \
	python3 scripts/check_targets.py --config flow/sector/config.mk --odb $(SECTOR_RESULTS)/3_3_place_gp.odb || status=1; \
	python3 scripts/check_targets.py --config flow/sector/config.mk --odb $(SECTOR_FINAL).odb --repaired || status=1; \
	exit $$status
