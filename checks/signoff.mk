# Every level from its sources to GDS, the sign-off command on each, and
# the project's own checks, with a table of the steps

.PHONY: signoff

SIGNOFF_STEPS_DIR = build/signoff/steps
SIGNOFF_SUMMARY = build/signoff/summary.txt

# Steps call make by name rather than through $(MAKE), so that make -n lists
# them without running them.
SIGNOFF_MAKE = make --no-print-directory THREADS=$(THREADS) PARTITION_THREADS=$(THREADS) \
  TIMING_SESSIONS=$(THREADS)

SIGNOFF_LANE = $(call partition_results,dm_lane)
SIGNOFF_DEMATCHER = $(call partition_results,dm_dematcher)
SIGNOFF_NETLISTS = $(SIGNOFF_LANE)/6_final.v $(SIGNOFF_DEMATCHER)/6_final.v $(TOP_RESULTS)/6_final.v

# Steps in order, each a target. A step runs after any failure before it,
# and one whose inputs are missing fails without running.
SIGNOFF_STEPS = dm_lane-final dm_dematcher-final dm_lane-abstract dm_dematcher-abstract top-final \
  signoff-verdict-dm_lane signoff-verdict-dm_dematcher signoff-verdict-dm_top \
  flat-timing clock-skew scan-shift-dm_lane scan-shift-dm_dematcher scan-shift-dm_top \
  reset-xcheck vt-check dm_lane-place-check dm_dematcher-place-check \
  dm_lane-floorplan-check dm_dematcher-floorplan-check top-floorplan-check \
  $(if $(wildcard eco/b1.mk),b1-signoff)

SIGNOFF_INPUTS_b1-signoff = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.spef
SIGNOFF_INPUTS_dm_lane-abstract = $(SIGNOFF_LANE)/6_final.odb
SIGNOFF_INPUTS_dm_dematcher-abstract = $(SIGNOFF_DEMATCHER)/6_final.odb
SIGNOFF_INPUTS_top-final = $(TOP_VIEWS) $(LANE_VIEWS)/6_final.gds $(DEMATCHER_VIEWS)/6_final.gds
SIGNOFF_INPUTS_signoff-verdict-dm_lane = $(SIGNOFF_LANE)/6_final.odb $(SIGNOFF_LANE)/6_final.gds
SIGNOFF_INPUTS_signoff-verdict-dm_dematcher = $(SIGNOFF_DEMATCHER)/6_final.odb $(SIGNOFF_DEMATCHER)/6_final.gds
SIGNOFF_INPUTS_signoff-verdict-dm_top = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)
SIGNOFF_INPUTS_flat-timing = $(SIGNOFF_NETLISTS)
SIGNOFF_INPUTS_clock-skew = $(SIGNOFF_NETLISTS)
SIGNOFF_INPUTS_scan-shift-dm_lane = $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS)
SIGNOFF_INPUTS_scan-shift-dm_dematcher = $(SCAN_DEMATCHER_NETLIST) $(SCAN_DEMATCHER_CHAINS)
SIGNOFF_INPUTS_scan-shift-dm_top = $(SIGNOFF_NETLISTS) $(SCAN_LANE_CHAINS) $(SCAN_DEMATCHER_CHAINS) \
  $(SCAN_TOP_CHAINS)
SIGNOFF_INPUTS_vt-check = $(foreach level,$(LEVEL_DEFS),$(lastword $(subst =, ,$(level)))) \
  $(LANE_VIEWS)/dm_lane.lef $(DEMATCHER_VIEWS)/dm_dematcher.lef
SIGNOFF_INPUTS_dm_lane-place-check = $(SIGNOFF_LANE)/$(PLACE_CHECK_STAGE).odb
SIGNOFF_INPUTS_dm_dematcher-place-check = $(SIGNOFF_DEMATCHER)/$(PLACE_CHECK_STAGE).odb
SIGNOFF_INPUTS_dm_lane-floorplan-check = $(SIGNOFF_LANE)/$(FLOORPLAN_CHECK_STAGE).odb
SIGNOFF_INPUTS_dm_dematcher-floorplan-check = $(SIGNOFF_DEMATCHER)/$(FLOORPLAN_CHECK_STAGE).odb
SIGNOFF_INPUTS_top-floorplan-check = $(LANE_PLACED) $(DEMATCHER_PLACED) $(TOP_RESULTS)/2_floorplan.odb \
  $(LANE_VIEWS)/dm_lane.lef $(DEMATCHER_VIEWS)/dm_dematcher.lef

define signoff_step
	scripts/signoff_summary.sh step $(SIGNOFF_STEPS_DIR) $(1) '$(strip $(SIGNOFF_INPUTS_$(1)))' $(SIGNOFF_MAKE) $(1)

endef

# The two partitions' flows are the longest steps and share nothing, so they
# run side by side (4 threads for the lane, 11 and 12 for the dematcher,
# pinned in flow/partitions.mk); the other steps run one after another.
SIGNOFF_SIDE_BY_SIDE = dm_lane-final dm_dematcher-final

signoff:
	rm -rf $(SIGNOFF_STEPS_DIR)
	$(foreach step,$(SIGNOFF_SIDE_BY_SIDE),$(strip $(call signoff_step,$(step))) &) wait
	$(foreach step,$(filter-out $(SIGNOFF_SIDE_BY_SIDE),$(SIGNOFF_STEPS)),$(call signoff_step,$(step)))
	scripts/signoff_summary.sh table $(SIGNOFF_STEPS_DIR) $(SIGNOFF_SUMMARY) $(SIGNOFF_STEPS)

# A level is signed off only by SIGNOFF PASS, though OPEN and PARTIAL exit 0.
# Each run writes to build/signoff/NAME, where the top's levels check reads
# the partitions' runs.
signoff-verdict-%:
	mkdir -p $(SIGNOFF_STEPS_DIR)
	signoff run signoff/$*.toml -j $(THREADS) | tee $(SIGNOFF_STEPS_DIR)/$*.verdict
	tail -n 1 $(SIGNOFF_STEPS_DIR)/$*.verdict | grep -q "^SIGNOFF PASS"
