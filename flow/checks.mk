# PROJECT CHECKS
CHECKS_MK := $(lastword $(MAKEFILE_LIST))
CHECKS_WORK ?= $(CURDIR)/build/checks
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_CASES = tests/cases/own_checks

KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS = $(KIT_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(KIT_SRAMS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $(wildcard $(KIT_SRAMS)/*_core_behavioral_bm_bist*.v) $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v

# IHP's flop and latch models switch Q in the same time step as the clock, so a
# flop behind a clock buffer takes its neighbour's new value. Netlists are
# therefore copied with those cells renamed to models that give Q 100 ps.
DELAYED_CELLS = scripts/reset_sim/delayed_cells.v
DELAY_FLOPS = sed -E 's/\<(sg13g2_(s?df|dl[lh])[a-z]*_[12])\>/\1_delayed/g'

.PHONY: reset-sim reset-sweep scan-flush check-tiles check-tm2 own-checks-selftest

# RESET SIMULATION
NETLIST ?=
RESET_RTL_ROOT ?= .
RESET_SIM_WORK ?= $(CHECKS_WORK)/reset_sim
RESET_RTL = $(addprefix $(RESET_RTL_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

reset-sim:
	@mkdir -p $(RESET_SIM_WORK) && rm -f $(RESET_SIM_WORK)/reset.vvp $(RESET_SIM_WORK)/reset.log
ifeq ($(NETLIST),)
	set -o pipefail; iverilog -g2012 -DFUNCTIONAL -s reset_tb -o $(RESET_SIM_WORK)/reset.vvp \
	  scripts/reset_sim/reset_tb.sv $(RESET_RTL) $(KIT_MODELS) 2>&1 | { grep -v ': sorry: ' || true; }
else
	cat $(NETLIST) | $(DELAY_FLOPS) > $(RESET_SIM_WORK)/netlist.v
	set -o pipefail; iverilog -g2012 -DFUNCTIONAL -s reset_tb -o $(RESET_SIM_WORK)/reset.vvp \
	  scripts/reset_sim/reset_tb.sv $(RESET_SIM_WORK)/netlist.v $(DELAYED_CELLS) $(KIT_MODELS) 2>&1 | { grep -v ': sorry: ' || true; }
endif
	set -o pipefail; vvp -n $(RESET_SIM_WORK)/reset.vvp | tee $(RESET_SIM_WORK)/reset.log
	grep -q '^RESET SIM PASS' $(RESET_SIM_WORK)/reset.log

# RESET SWEEP
# Built with the options of the sign-off bench. The bench's main initial block
# becomes one C++ function of over 100,000 lines, which takes gcc about seven
# minutes at -O1, so its file is compiled at -O0 without the precompiled header.
# The random starts fill every flop, memory and bench variable from the seed.
RESET_SWEEP_RTL_ROOT ?= .
RESET_SWEEP_WORK ?= $(CHECKS_WORK)/reset_sweep
RESET_SWEEP_JOBS ?= 3
RESET_SWEEP_RTL = $(addprefix $(RESET_SWEEP_RTL_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RESET_SWEEP_SRAMS = $(KIT_SRAMS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v $(KIT_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RESET_SWEEP_FLAGS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench --top-module pampero_tb \
  -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000
RESET_SWEEP_RUNS = zero random11 random12
RESET_SWEEP_ARGS_zero = +verilator+seed+1
RESET_SWEEP_ARGS_random11 = +verilator+rand+reset+2 +verilator+seed+11 +seed=11 +random_start
RESET_SWEEP_ARGS_random12 = +verilator+rand+reset+2 +verilator+seed+12 +seed=12 +random_start
RESET_SWEEP_BAD = 'BENCH FAIL|^FAIL|%Error|Assertion failed'

reset-sweep:
	@rm -rf $(RESET_SWEEP_WORK) && mkdir -p $(RESET_SWEEP_WORK)
	verilator $(RESET_SWEEP_FLAGS) --Mdir $(RESET_SWEEP_WORK)/obj \
	  $(addprefix -I$(RESET_SWEEP_RTL_ROOT)/,rtl/common rtl/sector rtl/top) \
	  $(RESET_SWEEP_SRAMS) scripts/reset_sweep/kit_cells.v $(RESET_SWEEP_RTL) tb/pampero_tb.sv > $(RESET_SWEEP_WORK)/build.log 2>&1 \
	  || { tail -n 20 $(RESET_SWEEP_WORK)/build.log; exit 1; }
	printf 'OPT_FAST = -O1\nOPT_GLOBAL = -O1\n%s.o: OPT_FAST = -O0\n%s.o: VK_PCH_I_FAST =\n' \
	  $$(grep -l '^VlCoroutine Vbench___024root___eval_initial__TOP__Vtiming__0__1(' $(RESET_SWEEP_WORK)/obj/*.cpp \
	  | xargs -n 1 basename -s .cpp | sed 'p') > $(RESET_SWEEP_WORK)/obj/options.mk
	$(MAKE) -s -C $(RESET_SWEEP_WORK)/obj -f Vbench.mk -f options.mk -j $(RESET_SWEEP_JOBS) \
	  > $(RESET_SWEEP_WORK)/compile.log 2>&1 || { tail -n 20 $(RESET_SWEEP_WORK)/compile.log; exit 1; }
	$(foreach run,$(RESET_SWEEP_RUNS),$(RESET_SWEEP_WORK)/obj/bench $(RESET_SWEEP_ARGS_$(run)) \
	  +test=reset_sweep +period_ns=8.333 > $(RESET_SWEEP_WORK)/$(run).log 2>&1 & ) wait
	@failed=0; for run in $(RESET_SWEEP_RUNS); do \
	  log=$(RESET_SWEEP_WORK)/$$run.log; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE $(RESET_SWEEP_BAD) $$log; then \
	    echo "$$run: BENCH PASS, $$(grep -o 'walltime [0-9.]* s' $$log)"; \
	  else \
	    echo "$$run: failed"; grep -E $(RESET_SWEEP_BAD) $$log | head -n 20; tail -n 3 $$log; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESET SWEEP PASS"; else echo "RESET SWEEP FAIL"; exit 1; fi

# SCAN SHIFT SIMULATION
TOP ?= pampero
SCAN_IN_PORT ?= scan_in
SCAN_OUT_PORT ?= scan_out
SCAN_HIGH ?= scan_en,test_mode,rst_n,ring_rst_n
SCAN_FLUSH_WORK ?= $(CHECKS_WORK)/scan_flush

scan-flush:
	@test -n "$(NETLIST)" || { echo "SCAN FLUSH FAIL: give NETLIST=..."; exit 1; }
	@mkdir -p $(SCAN_FLUSH_WORK) && rm -f $(SCAN_FLUSH_WORK)/scan.vvp $(SCAN_FLUSH_WORK)/scan.log
	cat $(NETLIST) | $(DELAY_FLOPS) > $(SCAN_FLUSH_WORK)/netlist.v
	python3 scripts/scan_flush/make_wrapper.py $(SCAN_FLUSH_WORK)/netlist.v --top $(TOP) \
	  --scan-in $(SCAN_IN_PORT) --scan-out $(SCAN_OUT_PORT) --high $(SCAN_HIGH) --output $(SCAN_FLUSH_WORK)/scan_dut.sv
	set -o pipefail; iverilog -g2012 -DFUNCTIONAL -s scan_flush_tb -o $(SCAN_FLUSH_WORK)/scan.vvp \
	  $(SCAN_FLUSH_WORK)/scan_dut.sv scripts/scan_flush/scan_flush_tb.sv $(SCAN_FLUSH_WORK)/netlist.v \
	  $(DELAYED_CELLS) $(KIT_MODELS) 2>&1 | { grep -v ': sorry: ' || true; }
	set -o pipefail; vvp -n $(SCAN_FLUSH_WORK)/scan.vvp | tee $(SCAN_FLUSH_WORK)/scan.log
	grep -q '^SCAN FLUSH PASS' $(SCAN_FLUSH_WORK)/scan.log

# DECAP AND SPARES PER TILE
check-tiles:
	@test -n "$(DB)" || { echo "CHECK TILES FAIL: give DB=..."; exit 1; }
	python3 scripts/check_tiles.py $(DB)

# TOPMETAL2 SPACING
check-tm2:
	@test -n "$(GDS)" || { echo "CHECK TM2 FAIL: give GDS=..."; exit 1; }
	PYTHONDONTWRITEBYTECODE=1 $(CHECKS_PYTHON) scripts/check_tm2.py $(GDS)

# SELFTEST
# $(call expect,CASE,pass or fail,TEXT,COMMAND) runs COMMAND and requires both its result and TEXT in its output.
SELFTEST_WORK = $(CHECKS_WORK)/selftest
expect = log=$(SELFTEST_WORK)/$(1).log; \
  if $(4) >$$log 2>&1; then result=pass; else result=fail; fi; \
  if [ $$result = $(2) ] && grep -q '$(3)' $$log; then echo "$(1): $(2) as expected"; \
  else echo "$(1): expected $(2) with '$(3)', got $$result"; tail -n 20 $$log; exit 1; fi

SELFTEST_MAKE = $(MAKE) --no-print-directory -f $(CHECKS_MK)
SCAN_CASES = $(CHECKS_CASES)/scan_flush
TILE_CASES = $(CHECKS_CASES)/tiles
TM2_CASES = $(CHECKS_CASES)/tm2
SPEF_CASES = $(CHECKS_CASES)/spef_open
TILE_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef

own-checks-selftest:
	@rm -rf $(SELFTEST_WORK) && mkdir -p $(SELFTEST_WORK)/rtl_copy

	@$(call expect,reset_rtl,pass,RESET SIM PASS,$(SELFTEST_MAKE) reset-sim RESET_SIM_WORK=$(SELFTEST_WORK)/reset_rtl)

	@cp -r rtl $(SELFTEST_WORK)/rtl_copy/
	@patch -s -d $(SELFTEST_WORK)/rtl_copy -p1 < $(CHECKS_CASES)/reset_sim/result_valid_no_reset.patch
	@$(call expect,reset_no_reset,fail,^X: res_valid,$(SELFTEST_MAKE) reset-sim \
	  RESET_RTL_ROOT=$(SELFTEST_WORK)/rtl_copy RESET_SIM_WORK=$(SELFTEST_WORK)/reset_no_reset)

	@$(call expect,scan_good,pass,^chain 0: 4 flops,$(SELFTEST_MAKE) scan-flush \
	  NETLIST=$(SCAN_CASES)/good_chains.v TOP=own_scan SCAN_FLUSH_WORK=$(SELFTEST_WORK)/scan_good)
	@$(call expect,scan_cut,fail,^chain 1: pattern not returned,$(SELFTEST_MAKE) scan-flush \
	  NETLIST=$(SCAN_CASES)/cut_chain.v TOP=own_scan SCAN_FLUSH_WORK=$(SELFTEST_WORK)/scan_cut)

	@$(call expect,tiles_good,pass,CHECK TILES PASS,python3 scripts/check_tiles.py $(TILE_CASES)/good.def)
	@$(call expect,tiles_decap,fail,^decap in 100 um tiles.*FAIL,python3 scripts/check_tiles.py $(TILE_CASES)/decap_starved.def)
	@$(call expect,tiles_spares,fail,^spares in 150 um tiles.*FAIL,python3 scripts/check_tiles.py $(TILE_CASES)/no_spares.def)
	@printf 'read_lef %s\nread_lef %s\nread_def %s\nwrite_db %s\n' $(TILE_LEFS)/sg13g2_tech.lef \
	  $(TILE_LEFS)/sg13g2_stdcell.lef $(TILE_CASES)/decap_starved.def $(SELFTEST_WORK)/decap_starved.odb \
	  > $(SELFTEST_WORK)/to_odb.tcl
	@openroad -exit -no_init $(SELFTEST_WORK)/to_odb.tcl > $(SELFTEST_WORK)/to_odb.log 2>&1
	@$(call expect,tiles_odb,fail,^decap in 100 um tiles.*FAIL,python3 scripts/check_tiles.py $(SELFTEST_WORK)/decap_starved.odb)
	@$(call expect,tiles_missing,fail,cannot read,python3 scripts/check_tiles.py $(SELFTEST_WORK)/missing.def)

	@PYTHONDONTWRITEBYTECODE=1 $(CHECKS_PYTHON) $(TM2_CASES)/make_gds.py $(SELFTEST_WORK)/tm2
	@$(call expect,tm2_def_clean,pass,CHECK TM2 PASS,$(CHECKS_PYTHON) scripts/check_tm2.py $(TM2_CASES)/clean.def)
	@$(call expect,tm2_def_close,fail,^TM2.bR: 4.000 um apart over 60.0 um,$(CHECKS_PYTHON) scripts/check_tm2.py $(TM2_CASES)/close_straps.def)
	@$(call expect,tm2_gds_clean,pass,CHECK TM2 PASS,$(CHECKS_PYTHON) scripts/check_tm2.py $(SELFTEST_WORK)/tm2/clean.gds)
	@$(call expect,tm2_gds_close,fail,^TM2.bR: 4.000 um apart over 60.0 um,$(CHECKS_PYTHON) scripts/check_tm2.py $(SELFTEST_WORK)/tm2/close_straps.gds)
	@$(call expect,tm2_missing,fail,cannot read,$(CHECKS_PYTHON) scripts/check_tm2.py $(SELFTEST_WORK)/missing.gds)

	@$(call expect,spef_tree,pass,^no open net,sh -c 'test -z "$$(python3 flow/common/spef_open_nets.py $(SPEF_CASES)/tree.spef)" && echo no open net')
	@$(call expect,spef_island,pass,^tie_low flop/RESET_B$$,python3 flow/common/spef_open_nets.py $(SPEF_CASES)/island.spef)
	@$(call expect,spef_missing,fail,No such file,python3 flow/common/spef_open_nets.py $(SELFTEST_WORK)/missing.spef)

	@echo "OWN CHECKS SELFTEST PASS"

# STRICT ANTENNA DECK
# The kit's antenna.drc credits a gate with a diode that only a higher metal
# joins, so a net across a hardened block's edge can pass it. The stricter
# copy is derived from the kit's deck at run time and kept in the work folder.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_WORK ?= $(CHECKS_WORK)/antenna_strict
ANTENNA_THREADS ?= 4
ANTENNA_CASES = tests/cases/antenna_strict
ANTENNA_DERIVE = { echo "\# Generated by make antenna-strict from $(ANTENNA_DECKS)/antenna.drc"; \
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc; }

.PHONY: antenna-strict antenna-strict-selftest

antenna-strict:
	@test -n "$(GDS)" || { echo "ANTENNA STRICT FAIL: give GDS=..."; exit 1; }
	@test -f "$(GDS)" || { echo "ANTENNA STRICT FAIL: cannot read $(GDS)"; exit 1; }
	@mkdir -p $(ANTENNA_WORK)
	$(ANTENNA_DERIVE) > $(ANTENNA_WORK)/antenna_strict.drc
	set -o pipefail; PYTHONDONTWRITEBYTECODE=1 $(CHECKS_PYTHON) scripts/check_antenna_strict.py $(GDS) --top $(TOP) \
	  --deck $(ANTENNA_WORK)/antenna_strict.drc --work $(ANTENNA_WORK) --threads $(ANTENNA_THREADS) \
	  2>&1 | tee $(ANTENNA_WORK)/check.log

antenna-strict-selftest:
	@mkdir -p $(SELFTEST_WORK)
	@$(ANTENNA_DERIVE) > $(SELFTEST_WORK)/antenna_strict.drc
	@$(call expect,antenna_deck,pass,STRICT DECK OK,$(CHECKS_PYTHON) scripts/check_antenna_strict.py --deck $(SELFTEST_WORK)/antenna_strict.drc)
	@$(call expect,antenna_kit_deck,fail,lacks the strict edit,$(CHECKS_PYTHON) scripts/check_antenna_strict.py --deck $(ANTENNA_DECKS)/antenna.drc)
	@$(call expect,antenna_clean,pass,ANTENNA STRICT PASS,$(CHECKS_PYTHON) scripts/check_antenna_strict.py --report $(ANTENNA_CASES)/clean.lyrdb)
	@$(call expect,antenna_within,pass,^every marker is a metal ratio of at most 220,$(CHECKS_PYTHON) scripts/check_antenna_strict.py --report $(ANTENNA_CASES)/within_limit.lyrdb)
	@$(call expect,antenna_over,fail,^worst of them: 231.4 (Ant.b_Metal2) at pampero,$(CHECKS_PYTHON) scripts/check_antenna_strict.py --report $(ANTENNA_CASES)/over_limit.lyrdb)
	@$(call expect,antenna_via,fail,^worst of them: 21.5 (Ant.d_Via1) at sector,$(CHECKS_PYTHON) scripts/check_antenna_strict.py --report $(ANTENNA_CASES)/via_ratio.lyrdb)
	@$(call expect,antenna_no_ratio,fail,no antenna ratio to read,$(CHECKS_PYTHON) scripts/check_antenna_strict.py --report $(ANTENNA_CASES)/no_ratio.lyrdb)
	@$(call expect,antenna_truncated,fail,cannot parse report,$(CHECKS_PYTHON) scripts/check_antenna_strict.py --report $(ANTENNA_CASES)/truncated.lyrdb)
	@$(call expect,antenna_missing,fail,cannot read report,$(CHECKS_PYTHON) scripts/check_antenna_strict.py --report $(SELFTEST_WORK)/missing.lyrdb)
	@$(call expect,antenna_no_gds,fail,cannot read,$(MAKE) --no-print-directory -f $(CHECKS_MK) antenna-strict \
	  GDS=$(SELFTEST_WORK)/missing.gds ANTENNA_WORK=$(SELFTEST_WORK)/antenna_no_gds)
	@echo "ANTENNA STRICT SELFTEST PASS"
