# TOP LEVEL FLOW
PAMPERO_WORK ?= $(CURDIR)/build/pampero
PAMPERO_CORES ?= 8
PAMPERO_ORFS = env TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/pampero/config.mk \
  WORK_HOME=$(PAMPERO_WORK) NUM_CORES=$(PAMPERO_CORES)
SECTOR_VIEW_DIR ?= $(CURDIR)/build/sector/views
PAMPERO_SECTOR_VIEWS = $(addprefix $(SECTOR_VIEW_DIR)/, \
  sector.lef sector_slow.lib sector_fast.lib sector_typ.lib)

.PHONY: pampero-sector-views pampero-synth pampero-floorplan pampero-place

# The sector abstract is built once, by its own flow, when any view is missing.
SECTOR_VIEW_SOURCE ?= sector-abstract

pampero-sector-views:
	@if ! ls $(PAMPERO_SECTOR_VIEWS) >/dev/null 2>&1; then $(MAKE) $(SECTOR_VIEW_SOURCE); fi

pampero-synth: pampero-sector-views
	$(PAMPERO_ORFS) synth

pampero-floorplan: pampero-synth
	$(PAMPERO_ORFS) floorplan

pampero-place: pampero-floorplan
	$(PAMPERO_ORFS) place

# FLOORPLAN AND SCAN TARGETS
PAMPERO_PLACED = $(PAMPERO_WORK)/results/ihp-sg13g2/pampero/base/3_place.odb
CHECK_TARGETS_ARGS ?=

.PHONY: pampero-check-targets check-targets-selftest

pampero-check-targets:
	python3 scripts/check_targets.py --config flow/pampero/config.mk --odb $(PAMPERO_PLACED) $(CHECK_TARGETS_ARGS)

check-targets-selftest:
	bash tests/cases/check_targets/run.sh

# PLACED TIMING AND GLOBAL ROUTE
.PHONY: pampero-groute

pampero-groute: pampero-place
	$(PAMPERO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pampero/placed_report.tcl RUN_LOG_NAME_STEM=5_pampero_groute

# CLOCK TREE TO GDS
# Each target restarts from the stage before it, as ORFS keeps every stage's
# database. pampero-grt is where routing changes are judged.
.PHONY: pampero-cts pampero-grt pampero-route pampero-final

pampero-cts: pampero-place
	$(PAMPERO_ORFS) cts

pampero-grt: pampero-cts
	$(PAMPERO_ORFS) grt

pampero-route: pampero-grt
	$(PAMPERO_ORFS) route

# POST-ROUTE ECO
# A scripted round on the routed top (eco.tcl): against the routed top's
# own extraction it clocks the registers that end short cluster-input paths
# later, drives the nets over their limits harder, repairs setup and hold,
# and routes the whole top again with antenna diodes inside that route. It
# rewrites 5_2_route.odb, so a marker newer than it says it is done; a new
# route redoes it. It is not part of the flow, which ends with the smaller
# round below (pampero-eco-final). Its first version wrote the database
# after its last extraction, which rewrites the loaded wires and drops the
# router's minimum-area patches, so sign-off found thousands of Min Area
# faults; it now writes the database first.
.PHONY: pampero-eco

PAMPERO_RESULTS = $(PAMPERO_WORK)/results/ihp-sg13g2/pampero/base
PAMPERO_ECO_DONE = $(PAMPERO_RESULTS)/5_2_eco.done

pampero-eco: pampero-route
	if [ ! $(PAMPERO_ECO_DONE) -nt $(PAMPERO_RESULTS)/5_2_route.odb ]; then \
	  $(PAMPERO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pampero/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  && touch $(PAMPERO_ECO_DONE); \
	else echo "top ECO is up to date"; fi

# LAST VIOLATIONS
# As in the sector's flow: the top is finished once and extracted in a
# session of its own, the corners' capacitance scaled by 1.12 (slow) and
# 0.88 (fast) as sign-off scales it, the round (flow/common/eco_final.tcl)
# mends what that extraction shows on the routed database, and the top is
# finished again.
PAMPERO_ROUTE_LOG = $(PAMPERO_WORK)/logs/ihp-sg13g2/pampero/base/5_2_route.log

# The first pass balances the top's registers against the sectors' own mean
# register latency at slow, which the sector's sign-off measures, so the
# sector is signed off before the top's last passes (ROOT BALANCE in
# eco_final.tcl).
SECTOR_SIGNOFF_REPORT ?= $(CURDIR)/build/signoff/sector/report.json
SECTOR_LATENCY = python3 -c 'import json, sys; \
  print(json.load(open(sys.argv[1]))["figures"]["clock_arrival_clk_func_slow_1p08V_125C_ns"])' \
  $(SECTOR_SIGNOFF_REPORT)
PAMPERO_ECO_FINAL_DONE = $(PAMPERO_RESULTS)/5_2_eco_final.done
PAMPERO_ECO_SPEF = $(PAMPERO_WORK)/eco_spef

.PHONY: pampero-eco-final

pampero-eco-final: pampero-route
	if [ ! $(PAMPERO_ECO_FINAL_DONE) -nt $(PAMPERO_ROUTE_LOG) ]; then \
	  latency=$$($(SECTOR_LATENCY)) \
	  && $(PAMPERO_ORFS) finish && mkdir -p $(PAMPERO_ECO_SPEF) \
	  && ECO_SOURCE_ODB=6_final.odb ECO_SPEF=$(PAMPERO_ECO_SPEF)/typ.spef \
	     $(PAMPERO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract_spef.tcl RUN_LOG_NAME_STEM=5_2_eco_extract \
	  && sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(PAMPERO_ECO_SPEF)/typ.spef > $(PAMPERO_ECO_SPEF)/slow.spef \
	  && sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(PAMPERO_ECO_SPEF)/typ.spef > $(PAMPERO_ECO_SPEF)/fast.spef \
	  && grep -q '^\*C_UNIT 1.12 PF$$' $(PAMPERO_ECO_SPEF)/slow.spef \
	  && ECO_PASS=1 ECO_SECTOR_LATENCY=$$latency ECO_SPEF_DIR=$(PAMPERO_ECO_SPEF) ECO_SDC=$(CURDIR)/constraints/pampero.sdc ECO_SKIP_BUFFER_REMOVAL=1 \
	     $(PAMPERO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_final.tcl RUN_LOG_NAME_STEM=5_2_eco_final \
	  && $(MAKE) --no-print-directory pampero-eco-pass2 \
	  && $(MAKE) --no-print-directory pampero-eco-pass2 ECO_LAST_PASS=3 \
	  && $(MAKE) --no-print-directory pampero-eco-pass2 ECO_LAST_PASS=4 \
	  && $(MAKE) --no-print-directory pampero-pin-diodes \
	  && python3 scripts/check_tiles.py $(PAMPERO_RESULTS)/5_2_route.odb \
	  && touch $(PAMPERO_ECO_FINAL_DONE); \
	else echo "top's last ECO is up to date"; fi

# Every pass ends with a decap top-up (eco_final.tcl), and the tiles are
# checked on the last pass's layout before the finish. A pass that changed
# no net leaves the next one the same extraction, so the passes after it
# are skipped. Second to fourth
# passes, each from a new extraction, clock the read-address registers
# later within the port-register bar (SHORT INPUT PATHS in eco_final.tcl),
# buffer slow data pins on paths near setup (SLOW DATA PINS) and mend what
# the pass before left. In the fifth pass a second pass
# stopped in its repair on a net of the old read-address logic that the
# first pass had resized (RSZ-0074, no global route to its moved pin).
.PHONY: pampero-eco-pass2

pampero-eco-pass2:
	if [ "$$(cat $(PAMPERO_RESULTS)/5_2_eco_final.changed)" = 0 ]; then \
	  echo "ECO pass $(ECO_LAST_PASS) skipped: the pass before it changed no net"; \
	else \
	  $(PAMPERO_ORFS) finish \
	    && ECO_SOURCE_ODB=6_final.odb ECO_SPEF=$(PAMPERO_ECO_SPEF)/typ.spef \
	       $(PAMPERO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract_spef.tcl RUN_LOG_NAME_STEM=5_2_eco_extract$(ECO_LAST_PASS) \
	    && sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(PAMPERO_ECO_SPEF)/typ.spef > $(PAMPERO_ECO_SPEF)/slow.spef \
	    && sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(PAMPERO_ECO_SPEF)/typ.spef > $(PAMPERO_ECO_SPEF)/fast.spef \
	    && grep -q '^\*C_UNIT 1.12 PF$$' $(PAMPERO_ECO_SPEF)/slow.spef \
	    && ECO_PASS=$(ECO_LAST_PASS) ECO_SPEF_DIR=$(PAMPERO_ECO_SPEF) ECO_SDC=$(CURDIR)/constraints/pampero.sdc ECO_SKIP_BUFFER_REMOVAL=1 \
	       $(PAMPERO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_final.tcl RUN_LOG_NAME_STEM=5_2_eco_final$(ECO_LAST_PASS); \
	fi

# DIODES AT SECTOR AND TABLE INPUTS
# The top's antenna rounds see no gate behind a sector's or a table's input
# pin, so after the last ECO pass block_pin_antennas.py sums, for each such
# pin and each metal from Metal2 up, the metal that the layers up to it join
# to the pin with no diode or driver in that part of the net. A pin over
# PIN_DIODE_LIMIT um2 gets a diode under a wire of that part, which the
# router joins to it (pin_diodes.tcl). Up to three rounds run, each from the
# routed database that the one before wrote; the last report stands in
# reports/block_pins.rpt. At 10 um2 the sector's input buffers
# (sg13g2_buf_1, gate area 0.1807 um2) see a ratio of at most 55 from the
# top's metal, and the tables' inputs about 73: the stricter check's ratio
# of 217.6 at a table input with 29.9 um2 of such metal puts their gate near
# 0.14 um2. The kit's limit is 200, and the rest is left to the metal inside
# the sector or table.
PIN_DIODE_LIMIT ?= 10
PAMPERO_REPORTS = $(PAMPERO_WORK)/reports/ihp-sg13g2/pampero/base
BLOCK_PINS = PYTHONDONTWRITEBYTECODE=1 openroad -python -no_init -exit $(CURDIR)/flow/pampero/block_pin_antennas.py \
  $(PAMPERO_RESULTS)/5_2_route.odb --limit $(PIN_DIODE_LIMIT)

.PHONY: pampero-pin-diodes

pampero-pin-diodes:
	for round in 1 2 3; do \
	  $(BLOCK_PINS) --report $(PAMPERO_REPORTS)/block_pins_$$round.rpt --plan $(PAMPERO_RESULTS)/block_pins_$$round.tcl || exit 1; \
	  if [ ! -s $(PAMPERO_RESULTS)/block_pins_$$round.tcl ]; then break; fi; \
	  PIN_DIODE_ROUND=$$round PIN_DIODE_PLAN=$(PAMPERO_RESULTS)/block_pins_$$round.tcl \
	    $(PAMPERO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pampero/pin_diodes.tcl RUN_LOG_NAME_STEM=5_2_pin_diodes$$round || exit 1; \
	done
	$(BLOCK_PINS) --report $(PAMPERO_REPORTS)/block_pins.rpt

pampero-final: pampero-eco-final
	$(PAMPERO_ORFS) finish
	$(MAKE) --no-print-directory pampero-activ-fill

# ACTIV FILL
# ORFS draws no Activ filler. Filler cells away from logic are taken out
# before the metal fill (filler_trim.tcl), and Activ filler is drawn where
# they stood, on a copy of the final GDS. The copy is remade when the GDS,
# the script or its options change, judged by content rather than by time
# stamp, because ORFS rewrites the GDS on every finish.
PAMPERO_FILLED = $(PAMPERO_WORK)/results/ihp-sg13g2/pampero/base/6_final_filled.gds
ACTIV_FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
ACTIV_FILL_ARGS ?= --top pampero --min-density 0.36 --threads 2
ACTIV_FILL_RUN = PYTHONDONTWRITEBYTECODE=1 $(ACTIV_FILL_PYTHON) flow/pampero/activ_fill.py

.PHONY: pampero-activ-fill activ-fill-selftest

pampero-activ-fill:
	{ sha1sum $(PAMPERO_FINAL).gds flow/pampero/activ_fill.py && echo "$(ACTIV_FILL_ARGS)"; } > $(PAMPERO_FILLED).inputs.new
	if [ -f $(PAMPERO_FILLED) ] && cmp -s $(PAMPERO_FILLED).inputs.new $(PAMPERO_FILLED).inputs; then \
	  echo "$(PAMPERO_FILLED) is up to date"; rm -f $(PAMPERO_FILLED).inputs.new; \
	else \
	  rm -f $(PAMPERO_FILLED) $(PAMPERO_FILLED).inputs; \
	  $(ACTIV_FILL_RUN) $(PAMPERO_FINAL).gds $(PAMPERO_FILLED).part.gds $(ACTIV_FILL_ARGS) \
	    || { rm -f $(PAMPERO_FILLED).part.gds $(PAMPERO_FILLED).inputs.new; exit 1; }; \
	  mv $(PAMPERO_FILLED).part.gds $(PAMPERO_FILLED) && mv $(PAMPERO_FILLED).inputs.new $(PAMPERO_FILLED).inputs; \
	fi

activ-fill-selftest:
	ACTIV_FILL_PYTHON="$(ACTIV_FILL_PYTHON)" bash tests/cases/activ_fill/run.sh

# OWN CHECKS OF THE ROUTED TOP
# The top's final netlist with the sector's is shifted through all 36
# chains and simulated in four states from reset. Decap and spares per tile,
# TM2.bR on the GDS and the floorplan and scan targets follow. Each runs even
# when an earlier one fails.
PAMPERO_FINAL = $(PAMPERO_WORK)/results/ihp-sg13g2/pampero/base/6_final
PAMPERO_CHECKS ?= $(CURDIR)/build/checks
CHIP_NETLIST = $(PAMPERO_CHECKS)/chip_final.v

.PHONY: pampero-own-checks

pampero-own-checks:
	mkdir -p $(dir $(CHIP_NETLIST))
	cat $(PAMPERO_FINAL).v $(SECTOR_RESULTS)/6_final.v > $(CHIP_NETLIST)
	status=0; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(CHIP_NETLIST) TOP=pampero \
	  SCAN_FLUSH_WORK=$(PAMPERO_CHECKS)/scan_final || status=1; \
	$(MAKE) --no-print-directory reset-sim NETLIST=$(CHIP_NETLIST) \
	  RESET_SIM_WORK=$(PAMPERO_CHECKS)/reset_final || status=1; \
	python3 scripts/check_tiles.py $(PAMPERO_FINAL).odb || status=1; \
	$(MAKE) --no-print-directory check-tm2 GDS=$(PAMPERO_FINAL).gds || status=1; \
	python3 scripts/check_targets.py --config flow/pampero/config.mk --odb $(PAMPERO_WORK)/results/ihp-sg13g2/pampero/base/3_3_place_gp.odb || status=1; \
	python3 scripts/check_targets.py --config flow/pampero/config.mk --odb $(PAMPERO_FINAL).odb --repaired || status=1; \
	exit $$status
