# HAND-OFF VIEWS
# Each level's views come from the layout that sign-off judged and from its
# sign-off folder. The layout, GDS and mode constraints are held to the
# sign-off report by content, so a file rebuilt after sign-off stops the
# target. The views are written into an empty folder, which takes its final
# name only once the check passes.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_JOBS ?= 4
HANDOFF_CHECK = python3 flow/handoff/check.py
HANDOFF_MODES = func shift bist
HANDOFF_CORNERS = slow typ fast
SECTOR_SIGNOFF ?= build/signoff/sector
PAMPERO_SIGNOFF ?= build/signoff/pampero

# CORNERS
# Sign-off's corner names, which name its parasitics. The SRAMs' fast
# models are characterised at -55 C, the cells' at -40 C.
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_SRAM_slow = slow_1p08V_125C
HANDOFF_SRAM_typ = typ_1p20V_25C
HANDOFF_SRAM_fast = fast_1p32V_m55C
handoff_cells = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(HANDOFF_CORNER_$(1)).lib
handoff_sram = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_$(HANDOFF_SRAM_$(2)).lib
handoff_libs_sector = $(call handoff_cells,$(1)) $(call handoff_sram,RM_IHPSG13_2P_512x32_c2_bm_bist,$(1))
handoff_libs_pampero = $(call handoff_cells,$(1)) $(call handoff_sram,RM_IHPSG13_1P_512x16_c2_bm_bist,$(1)) \
  $(SECTOR_VIEW_DIR)/sector_$(1).lib
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(1)/parasitics/$(HANDOFF_CORNER_$(corner)).spef)

# $(1) level, $(2) its sign-off folder, $(3) its final database, $(4) its
# GDS, $(5) a folder whose abstract and timing models are shipped as they are
handoff_views = \
  rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/$(1).part $(HANDOFF_DIR)/logs/$(1) \
  && mkdir -p $(HANDOFF_DIR)/$(1).part $(HANDOFF_DIR)/logs/$(1) \
  && $(MAKE) --no-print-directory -j$(HANDOFF_JOBS) -f flow/handoff/views.mk \
       LEVEL=$(1) PART=$(HANDOFF_DIR)/$(1).part LOGS=$(HANDOFF_DIR)/logs/$(1) \
       SIGNOFF=$(2) LAYOUT_ODB=$(3) GDS=$(4) READY_VIEWS=$(5) \
       CORNERS="$(HANDOFF_CORNERS)" MODES="$(HANDOFF_MODES)" \
       $(foreach corner,$(HANDOFF_CORNERS),CORNER_$(corner)=$(HANDOFF_CORNER_$(corner)) \
         LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))") \
  && $(HANDOFF_CHECK) views $(HANDOFF_DIR)/$(1).part --level $(1) \
       --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
  && mv $(HANDOFF_DIR)/$(1).part $(HANDOFF_DIR)/$(1) \
  && echo "hand-off views of $(1) in $(HANDOFF_DIR)/$(1)"

.PHONY: handoff handoff-sector handoff-pampero handoff-selftest

handoff:
	status=0; \
	$(MAKE) --no-print-directory handoff-sector || status=1; \
	$(MAKE) --no-print-directory handoff-pampero || status=1; \
	exit $$status

# The sector's abstract and timing models are those of make sector-abstract,
# with which the top was built and signed off.
handoff-sector:
	$(HANDOFF_CHECK) inputs --report $(SECTOR_SIGNOFF)/report.json \
	  --judged $(SECTOR_RESULTS)/6_final.odb $(SECTOR_RESULTS)/6_final.gds \
	    $(foreach mode,$(HANDOFF_MODES),constraints/sector_$(mode).sdc) \
	  --present $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_sector,$(corner))) \
	  --derived $(SECTOR_SIGNOFF)/layout/final.odb $(SECTOR_SIGNOFF)/layout/final.v \
	    $(call handoff_spefs,$(SECTOR_SIGNOFF)) $(PAMPERO_SECTOR_VIEWS) \
	  --newer-than $(SECTOR_RESULTS)/6_final.odb
	$(call handoff_views,sector,$(SECTOR_SIGNOFF),$(SECTOR_RESULTS)/6_final.odb,$(SECTOR_RESULTS)/6_final.gds,$(SECTOR_VIEW_DIR))

# The sector's views and GDS are held to the top's report too, as the top's
# flow and sign-off read them.
handoff-pampero:
	$(HANDOFF_CHECK) inputs --report $(PAMPERO_SIGNOFF)/report.json \
	  --judged $(PAMPERO_RESULTS)/6_final.odb $(PAMPERO_FILLED) \
	    $(foreach mode,$(HANDOFF_MODES),constraints/pampero_$(mode).sdc) \
	    $(SECTOR_RESULTS)/6_final.gds $(PAMPERO_SECTOR_VIEWS) \
	  --present $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_pampero,$(corner))) \
	  --derived $(PAMPERO_SIGNOFF)/layout/final.odb $(PAMPERO_SIGNOFF)/layout/final.v \
	    $(call handoff_spefs,$(PAMPERO_SIGNOFF)) \
	  --newer-than $(PAMPERO_RESULTS)/6_final.odb
	$(call handoff_views,pampero,$(PAMPERO_SIGNOFF),$(PAMPERO_RESULTS)/6_final.odb,$(PAMPERO_FILLED))

# SELFTEST CASES
# The passing views of the selftest are those of a small block, built by the
# flow in tests/cases/handoff/generator and written by the same scripts as
# the levels' views. Its parasitics are the project's own extraction, scaled
# for the corners as sign-off scales them. The spoiled views are derived
# from the passing ones. The views hold a netlist and parasitics of a
# generated layout, so they are rebuilt in the work folder for every
# selftest and never kept in the repository. The block's GDS holds the
# kit's cells, so the selftest writes a stand-in.
HANDOFF_CASES_WORK ?= $(CURDIR)/build/handoff_cases
HANDOFF_CASES_BUILT = $(HANDOFF_CASES_WORK)/cases
HANDOFF_CASES_FLOW = $(CURDIR)/$(HANDOFF_CASES)/generator
HANDOFF_CASES_RESULTS = $(HANDOFF_CASES_WORK)/orfs/results/ihp-sg13g2/block/base
HANDOFF_CASES_VIEWS = $(HANDOFF_CASES_WORK)/views
HANDOFF_CASES_LOGS = $(HANDOFF_CASES_WORK)/logs
HANDOFF_CASES_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(HANDOFF_CASES_FLOW)/config.mk WORK_HOME=$(HANDOFF_CASES_WORK)/orfs NUM_CORES=4

# $(1) log, $(2) script in flow/handoff, $(3) its environment
handoff_cases_run = env $(3) openroad -exit -no_init -threads 1 flow/handoff/$(2) \
  > $(HANDOFF_CASES_LOGS)/$(1).log 2>&1 \
  || { tail -n 30 $(HANDOFF_CASES_LOGS)/$(1).log; echo "FAIL $(1), see $(HANDOFF_CASES_LOGS)/$(1).log"; exit 1; }

.PHONY: handoff-cases

handoff-cases:
	rm -rf $(HANDOFF_CASES_WORK) && mkdir -p $(HANDOFF_CASES_VIEWS) $(HANDOFF_CASES_LOGS)
	$(HANDOFF_CASES_ORFS) finish > $(HANDOFF_CASES_LOGS)/flow.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_CASES_LOGS)/flow.log; exit 1; }

	ECO_SOURCE_ODB=6_final.odb ECO_SPEF=$(HANDOFF_CASES_VIEWS)/block_typ.spef \
	  $(HANDOFF_CASES_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract_spef.tcl RUN_LOG_NAME_STEM=6_extract \
	  > $(HANDOFF_CASES_LOGS)/extract.log 2>&1 || { tail -n 30 $(HANDOFF_CASES_LOGS)/extract.log; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(HANDOFF_CASES_VIEWS)/block_typ.spef > $(HANDOFF_CASES_VIEWS)/block_slow.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(HANDOFF_CASES_VIEWS)/block_typ.spef > $(HANDOFF_CASES_VIEWS)/block_fast.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(HANDOFF_CASES_VIEWS)/block_slow.spef
	cp $(HANDOFF_CASES_RESULTS)/6_final.v $(HANDOFF_CASES_VIEWS)/block.v

	@$(foreach mode,$(HANDOFF_MODES),echo "writing block_$(mode).sdc" && $(call handoff_cases_run,sdc_$(mode),write_sdc.tcl, \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_cells,$(corner))" \
	    HANDOFF_SPEF_$(corner)=$(HANDOFF_CASES_VIEWS)/block_$(corner).spef) \
	  HANDOFF_ODB=$(HANDOFF_CASES_RESULTS)/6_final.odb HANDOFF_MODE_SDC=$(HANDOFF_CASES_FLOW)/block_$(mode).sdc \
	  HANDOFF_SDC=$(HANDOFF_CASES_VIEWS)/block_$(mode).sdc) &&) true
	@$(foreach corner,$(HANDOFF_CORNERS),echo "writing block_$(corner).lib" && $(call handoff_cases_run,liberty_$(corner),write_liberty.tcl, \
	  HANDOFF_LIBS="$(call handoff_cells,$(corner))" HANDOFF_ODB=$(HANDOFF_CASES_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_CASES_VIEWS)/block_$(corner).spef HANDOFF_MODE_SDC=$(HANDOFF_CASES_VIEWS)/block_func.sdc \
	  HANDOFF_LIBRARY=block_$(corner) HANDOFF_CELL=block HANDOFF_LIB=$(HANDOFF_CASES_VIEWS)/block_$(corner).lib) &&) true
	@echo "writing block.lef" && $(call handoff_cases_run,lef,write_lef.tcl, \
	  HANDOFF_ODB=$(HANDOFF_CASES_RESULTS)/6_final.odb HANDOFF_LEF=$(HANDOFF_CASES_VIEWS)/block.lef)

	python3 $(HANDOFF_CASES)/generator/cases.py $(HANDOFF_CASES_VIEWS) $(HANDOFF_CASES_BUILT)

# SELFTEST
# A small block whose views are each spoiled in one way. The good set must
# pass, and each spoiled one must fail with its own message. The views come
# from make handoff-cases, and only the cases written by hand are kept here.
HANDOFF_CASES = tests/cases/handoff
HANDOFF_SELFTEST_WORK = $(HANDOFF_CASES_WORK)/selftest

# $(1) case, $(2) view put in place of the good one, as FILE:VIEW
handoff_case = mkdir -p $(HANDOFF_SELFTEST_WORK)/$(1) \
  && cp $(HANDOFF_CASES_BUILT)/good/* $(HANDOFF_SELFTEST_WORK)/gds/block.gds $(HANDOFF_SELFTEST_WORK)/$(1)/ \
  $(foreach swap,$(2),&& cp $(word 1,$(subst :, ,$(swap))) \
    $(HANDOFF_SELFTEST_WORK)/$(1)/$(word 2,$(subst :, ,$(swap))))

# $(1) case, $(2) pass or fail, $(3) pattern, $(4) check arguments
handoff_expect = log=$(HANDOFF_SELFTEST_WORK)/$(1).log; \
  if $(HANDOFF_CHECK) $(4) >$$log 2>&1; then result=pass; else result=fail; fi; \
  if [ $$result = $(2) ] && grep -q '$(3)' $$log; then echo "$(1): $(2) as expected"; \
  else echo "$(1): expected $(2) with '$(3)', got $$result"; tail -n 20 $$log; exit 1; fi

handoff-selftest: handoff-cases
	@rm -rf $(HANDOFF_SELFTEST_WORK) && mkdir -p $(HANDOFF_SELFTEST_WORK)/gds
	@python3 $(HANDOFF_CASES)/make_gds.py $(HANDOFF_SELFTEST_WORK)/gds/block.gds
	@$(call handoff_case,good)
	@$(call handoff_expect,good,pass,^HANDOFF VIEWS PASS$$,views $(HANDOFF_SELFTEST_WORK)/good --level block)
	@$(call handoff_case,fast_with_slow_delays,$(HANDOFF_CASES_BUILT)/block_slow_as_fast.lib:block_fast.lib)
	@$(call handoff_expect,fast_with_slow_delays,fail,^FAIL clock to output at fast not below slow in 4 of 4 tables,\
	  views $(HANDOFF_SELFTEST_WORK)/fast_with_slow_delays --level block)
	@$(call handoff_case,typ_with_slow_delays,$(HANDOFF_CASES_BUILT)/block_slow_as_typ.lib:block_typ.lib)
	@$(call handoff_expect,typ_with_slow_delays,fail,^FAIL clock to output at typ not between fast and slow in 4 of 4 tables,\
	  views $(HANDOFF_SELFTEST_WORK)/typ_with_slow_delays --level block)
	@$(call handoff_case,lef_without_pin,$(HANDOFF_CASES_BUILT)/block_no_result.lef:block.lef)
	@$(call handoff_expect,lef_without_pin,fail,^FAIL block.lef: 1 netlist ports have no pin (result\[1\]),\
	  views $(HANDOFF_SELFTEST_WORK)/lef_without_pin --level block)
	@$(call handoff_case,empty_spef,$(HANDOFF_CASES)/empty.txt:block_typ.spef)
	@$(call handoff_expect,empty_spef,fail,^FAIL empty view block_typ.spef$$,\
	  views $(HANDOFF_SELFTEST_WORK)/empty_spef --level block)
	@$(call handoff_case,supply_as_signal_pin,$(HANDOFF_CASES_BUILT)/block_supply_pin.lib:block_typ.lib)
	@$(call handoff_expect,supply_as_signal_pin,fail,^FAIL block_typ.lib: supplies as signal pins (VDD)$$,\
	  views $(HANDOFF_SELFTEST_WORK)/supply_as_signal_pin --level block)
	@$(call handoff_case,no_pg_pin,$(HANDOFF_CASES_BUILT)/block_no_pg_pin.lib:block_typ.lib)
	@$(call handoff_expect,no_pg_pin,fail,^FAIL block_typ.lib: no pg_pin groups$$,\
	  views $(HANDOFF_SELFTEST_WORK)/no_pg_pin --level block)
	@$(call handoff_case,tree_not_measured,$(HANDOFF_CASES_BUILT)/block_short_tree.lib:block_slow.lib)
	@$(call handoff_expect,tree_not_measured,fail,^FAIL block_slow.lib: clk clock tree paths differ from block_slow_clock_tree.txt in 1 of 4,\
	  views $(HANDOFF_SELFTEST_WORK)/tree_not_measured --level block)
	@$(call handoff_case,tree_of_ideal_clock,$(HANDOFF_CASES_BUILT)/block_ideal_clock_tree.txt:block_fast_clock_tree.txt)
	@$(call handoff_expect,tree_of_ideal_clock,fail,^FAIL block_fast.lib: clk has clock tree paths. but its clock is ideal,\
	  views $(HANDOFF_SELFTEST_WORK)/tree_of_ideal_clock --level block)
	@$(call handoff_case,sdc_with_machine_path,$(HANDOFF_CASES_BUILT)/block_source.sdc:block_shift.sdc)
	@$(call handoff_expect,sdc_with_machine_path,fail,^FAIL block_shift.sdc: refers to a file on this machine$$,\
	  views $(HANDOFF_SELFTEST_WORK)/sdc_with_machine_path --level block)
	@$(call handoff_expect,rebuilt_layout,fail,^FAIL good/block.lef differs from the file that sign-off judged,\
	  inputs --report $(HANDOFF_CASES)/report.json --root $(HANDOFF_CASES_BUILT) --judged $(HANDOFF_CASES_BUILT)/good/block.lef)
	@$(call handoff_expect,missing_input,fail,^FAIL missing input $(HANDOFF_CASES)/block.odb$$,\
	  inputs --report $(HANDOFF_CASES)/report.json --judged $(HANDOFF_CASES)/block.odb)
	@echo "HANDOFF SELFTEST PASS"
