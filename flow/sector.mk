# SECTOR PARTITION
SECTOR_WORK := $(CURDIR)/build/sector/orfs
SECTOR_RESULTS := $(SECTOR_WORK)/results/ihp-sg13g2/sector/base
SECTOR_VIEWS := $(CURDIR)/build/sector/views
SECTOR_PLACED_ODB := $(SECTOR_RESULTS)/3_place.odb
SECTOR_CORES ?= 8

SECTOR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/sector/config.mk \
  WORK_HOME=$(SECTOR_WORK) \
  NUM_CORES=$(SECTOR_CORES)

.PHONY: sector-synth sector-floorplan sector-place sector-abstract sector-gpl-ci

sector-synth:
	$(SECTOR_ORFS) synth

sector-floorplan:
	$(SECTOR_ORFS) floorplan

sector-place:
	$(SECTOR_ORFS) place

# Each corner's view is written in a session of its own. With several corners
# loaded, write_timing_model gives the fast view the slow clock to output,
# which would hide hold misses at the top.
sector-abstract: sector-place
	mkdir -p $(SECTOR_VIEWS)
	for corner in slow fast typ; do \
	  $(SECTOR_ORFS) ABSTRACT_SOURCE=3_place CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(SECTOR_RESULTS)/sector_$$corner.lib $(SECTOR_VIEWS)/sector_$$corner.lib || exit 1; \
	done
	cp $(SECTOR_RESULTS)/sector.lef $(SECTOR_VIEWS)/sector.lef

# CI stops at global placement, where the checks in flow/sector/checks.tcl run.
sector-gpl-ci:
	$(SECTOR_ORFS) 3_3_place_gp
