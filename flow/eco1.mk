PYTHON ?= python3

.PHONY: eco1-copy eco1-function eco1-frozen-fails eco1-mutant

# PATCHED COPIES
# The design check needs the flow configuration that design.json names, and
# make cases needs the Makefile, so both go into each copy.
ECO1_BUILD ?= $(CURDIR)/build/eco1
ECO1_PATCHES = $(CURDIR)/eco
ECO1_SOURCES = rtl tb model tests doc signoff design.json constraints flow Makefile

define eco1_copy
	rm -rf $(1) && mkdir -p $(1)
	rsync -a $(addprefix $(CURDIR)/,$(ECO1_SOURCES)) $(1)/
	$(foreach patch,$(2),patch -p1 -s -d $(1) < $(ECO1_PATCHES)/eco1_$(patch).patch &&) true
	$(MAKE) -s -C $(1) cases > /dev/null
endef

eco1-copy:
	$(call eco1_copy,$(ECO1_BUILD)/src,rtl bench doc)

# FUNCTION OF THE PATCHED COPY
# The lock step is left out. It compares the project with a folder beside
# the project's root, which a copy does not have.
eco1-function: eco1-copy
	cd $(ECO1_BUILD)/src && $(PYTHON) -m unittest discover -s model -p 'test_*.py'
	cd $(ECO1_BUILD)/src && signoff run signoff/pampero.toml --only design,bench,coverage,mutants -j 4 \
	  --out ../function

# PATCHED BENCH ON THE FROZEN RTL
# The bench must fail in the ring run on reads of RANGE_MISS or FRAME_ABORT.
eco1-frozen-fails:
	$(call eco1_copy,$(ECO1_BUILD)/frozen,bench doc)
	cd $(ECO1_BUILD)/frozen && { signoff run signoff/pampero.toml --only design,bench -j 4 \
	  --out ../frozen-bench > ../frozen-bench.log 2>&1; true; }
	tail -n 1 $(ECO1_BUILD)/frozen-bench.log
	grep -q 'SIGNOFF FAIL' $(ECO1_BUILD)/frozen-bench.log
	grep -lE '^FAIL .*read of 000[45]' $(ECO1_BUILD)/frozen-bench/bench/*.log | grep -q 'test=ring'

# PATCHED RTL WITH A RUN TERM DROPPED
# One copy for each count enable, and the bench must fail on each.
ECO1_MUTANTS = miss newer older
ECO1_DROP_miss = s/(frame_range || !run_pin)/frame_range/
ECO1_DROP_newer = s/(abort \&\& run_stage\[2\])/abort/
ECO1_DROP_older = s/(abort_older \&\& run_stage\[3\])/abort_older/

eco1-mutant-%:
	$(call eco1_copy,$(ECO1_BUILD)/mutant-$*,rtl bench doc)
	cp $(ECO1_BUILD)/mutant-$*/rtl/top/cluster_in.sv $(ECO1_BUILD)/mutant-$*.patched.sv
	sed -i '$(ECO1_DROP_$*)' $(ECO1_BUILD)/mutant-$*/rtl/top/cluster_in.sv
	! cmp -s $(ECO1_BUILD)/mutant-$*/rtl/top/cluster_in.sv $(ECO1_BUILD)/mutant-$*.patched.sv
	cd $(ECO1_BUILD)/mutant-$* && { signoff run signoff/pampero.toml --only bench -j 4 \
	  --out ../mutant-$*-bench > ../mutant-$*-bench.log 2>&1; true; }
	grep -q 'SIGNOFF FAIL' $(ECO1_BUILD)/mutant-$*-bench.log
	@echo "$*: caught"

eco1-mutant: $(addprefix eco1-mutant-,$(ECO1_MUTANTS))
