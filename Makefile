# Dunoon-DM build: one target per stage. Outputs go to build/.
SHELL := /bin/bash
export THREADS ?= 4

.PHONY: all test cases model-check bench early signoff clean

all: test

include flow/partitions.mk
include flow/top.mk
include checks/scan_reset.mk
include checks/timing.mk
include checks/placement.mk
include checks/signoff.mk
-include eco/b1.mk
include flow/handoff.mk

cases:
	python3 model/make_cases.py

model-check:
	python3 model/selftest.py

bench:
	signoff run signoff/dm_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

test: model-check reset-xcheck reset-xcheck-bad bench ci-flow place-check-bad partition-floorplan-check-bad early

clean:
	rm -rf build/*

# whole layout: both partitions to GDS, their routed views, then the top
.PHONY: layout signoff-dm_lane signoff-dm_dematcher signoff-dm_top signoff-all vt-check vt-check-bad

layout:
	$(MAKE) dm_lane-final PARTITION_THREADS=$(THREADS)
	$(MAKE) dm_dematcher-final PARTITION_THREADS=$(THREADS)
	$(MAKE) dm_lane-abstract dm_dematcher-abstract PARTITION_THREADS=$(THREADS)
	$(MAKE) top-final

# full sign-off of each level, into build/signoff/NAME, where the top's
# levels check looks for the partitions' runs
signoff-dm_lane signoff-dm_dematcher signoff-dm_top: signoff-%:
	signoff run signoff/$*.toml -j $(THREADS)

signoff-all: signoff-dm_lane signoff-dm_dematcher signoff-dm_top

# SLVT share of each routed level
LEVEL_DEFS = dm_lane=build/dm_lane/results/asap7/dm_lane/base/6_final.def \
  dm_dematcher=build/dm_dematcher/results/asap7/dm_dematcher/base/6_final.def \
  dm_top=build/dm_top/results/asap7/dm_top/base/6_final.def

vt-check:
	python3 scripts/check_vt.py --lef $(TOP_CHECK_LEFS) $(addprefix --level ,$(LEVEL_DEFS))

# The check must fail on a lane whose cells are all SLVT, and on one whose
# smallest cells are SLVT, over the limit by count and under it by area.
VT_BAD_LANE = build/dm_lane/results/asap7/dm_lane/base/6_final.def

vt-check-bad:
	mkdir -p build/checks_vt
	sed -E 's/(_ASAP7_75t_)(L|R) /\1SL /' $(VT_BAD_LANE) > build/checks_vt/dm_lane_all_slvt.def
	python3 scripts/vt_bad_case.py --lef $(TOP_CHECK_LEFS) --def $(VT_BAD_LANE) \
	  --out build/checks_vt/dm_lane_small_slvt.def
	for case in all_slvt small_slvt; do \
	  if python3 scripts/check_vt.py --lef $(TOP_CHECK_LEFS) \
	    --level dm_lane_$$case=build/checks_vt/dm_lane_$$case.def; then \
	    echo "SLVT check passed the $$case lane"; exit 1; fi; \
	done
	@echo "SLVT check rejects both bad lanes"
