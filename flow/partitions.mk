# Hardened partitions, built with ORFS under build/NAME

PARTITIONS := dm_lane dm_dematcher
FLOW_HOME ?= /opt/orfs/flow
PARTITION_THREADS ?= 4
# partitions whose final stage starts from the repair on the routed database
# The dematcher's final stage takes its router's own database. Its repair
# rounds below stay in the tree, outside the build, and run with
# PARTITION_ECO="dm_lane dm_dematcher": on the thirteenth pass's router
# database their first two rounds routed clean but left setup at -219.8
# and -172.9 ps on their extracted wires, against the router's -97.2 ps
# (runs/dm_dematcher/eco.rst, fourteenth pass).
PARTITION_ECO ?= dm_lane

# Settings of the repair on the routed database, by partition
# (ECO_ROUTE_MODE in flow/scripts/eco_round.tcl), for the dematcher when
# PARTITION_ECO names it. The dematcher's touched
# nets are routed in the global router's corridors, clear of the memories,
# with only new and resized cells moved, and its setup repair keeps 10 ps
# for the new wires. Its
# second round levels the clock groups to 30 ps round the flops' mean, not
# the specification's 20: on the first local round's wires 20 ps meant 38
# clock edits in the first pass (49 in all) and 30 ps 13, every touched net
# costs router passes at about 10 minutes each there, and the flat window
# needs only the late memory pins and the earliest groups
# (runs/dm_dematcher/eco.rst). Its rounds run on 12 threads, the count that
# made its databases, since the detailed router's result depends on it. A
# buffer that its levelling puts behind a leaf buffer takes the leaf's own
# master (clock_level.tcl).
PARTITION_ECO_ARGS_dm_dematcher ?= ECO_ROUTE_MODE=local SETUP_SLACK_MARGIN=10 CLOCK_LEVEL_WINDOW_PS=30 \
  CLOCK_LEVEL_LEAF_MASTER=driver NUM_CORES=12
partition_eco_args = $(PARTITION_ECO_ARGS_$(1))
# Rounds on the extracted wires of the round before, from the second to this
# one (partition_eco_post.tcl); each runs only where the round before left a
# miss. The lane's sign-off stands on two; the dematcher's second round left
# a setup and a clock slew miss on nets that it made or resized
# (runs/dm_dematcher/eco.rst, eleventh pass).
PARTITION_ECO_ROUNDS_dm_dematcher ?= 3
partition_eco_rounds = $(or $(PARTITION_ECO_ROUNDS_$(1)),2)

# Every stage of a partition runs on a fixed thread count, whatever THREADS
# or PARTITION_THREADS say, since global placement and the detailed router
# give a different database on a different count: the lane on 4 threads, the
# count of its signed-off rounds, and the dematcher on 11, the count of its
# committed route (its rounds on 12, above).
PARTITION_ROUTE_ARGS_dm_lane ?= NUM_CORES=4
PARTITION_ROUTE_ARGS_dm_dematcher ?= NUM_CORES=11
# the settings, where a partition has any, join the digests of the rounds
partition_eco_settings = $(if $(call partition_eco_args,$(1)),echo "$(call partition_eco_args,$(1))";)

include flow/partition_cells.mk

# Hold is repaired after the tree and again on the routed database, so the
# repair after global route is skipped.
partition_flow = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(PARTITION_THREADS) \
  SKIP_INCREMENTAL_REPAIR=1 \
  DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
  $(if $(wildcard flow/$(1)/global_route.tcl),PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/$(1)/global_route.tcl) \
  $(if $(wildcard flow/$(1)/clock_tree.tcl),PRE_CTS_TCL=$(CURDIR)/flow/$(1)/clock_tree.tcl) \
  MACRO_CLOCK_WINDOW_PS=$(MACRO_CLOCK_WINDOW_PS) \
  $(PARTITION_ROUTE_ARGS_$(1))

# Memory clock pins end within this much of their registers' mean arrival
# at SS (the specification's clock budget gives each partition +-20 ps).
MACRO_CLOCK_WINDOW_PS ?= 20

partition_results = build/$(1)/results/asap7/$(1)/base

# the RTL that a partition reads, for the stage guard
partition_rtl = rtl/dm_pkg.sv rtl/dm_clock_gate.sv rtl/dm_index_buffer.sv rtl/dm_row_ram.sv \
  $(sort $(if $(filter dm_lane,$(1)),$(wildcard rtl/dm_lane*.sv),$(wildcard rtl/dm_dematcher.sv rtl/dm_dem_*.sv)))

# hooks that the layout stages source
PARTITION_LAYOUT_SCRIPTS := $(addprefix flow/scripts/, partition_pdn.tcl partition_place_repair.tcl \
  partition_util.tcl scan_insert.tcl scan_swap_hook.tcl scan_stitch_hook.tcl)
PARTITION_CTS_SCRIPTS := $(addprefix flow/scripts/, partition_pre_cts.tcl partition_post_cts.tcl \
  macro_clock.tcl clock_balance.tcl partition_grt.tcl)

# A partition's own global-route script replaces PRE_GLOBAL_ROUTE_TCL and
# sources the shared one, and its own clock tree script replaces PRE_CTS_TCL.
partition_route_scripts = $(wildcard flow/$(1)/global_route.tcl) \
  $(if $(filter dm_dematcher,$(1)),flow/scripts/clock_slew_repair.tcl flow/scripts/port_repeaters.tcl)
partition_cts_scripts = $(wildcard flow/$(1)/clock_tree.tcl)

# results folder, then synthesis, layout, clock tree and route inputs
partition_inputs = $(call partition_results,$(1)) \
  $(call partition_rtl,$(1)) flow/$(1)/config.mk flow/partition_cells.mk -- \
  flow/$(1)/config.mk $(filter-out $(call partition_route_scripts,$(1)) $(call partition_cts_scripts,$(1)),$(wildcard flow/$(1)/*.tcl)) \
  $(PARTITION_LAYOUT_SCRIPTS) constraints/$(1).func.sdc -- \
  $(PARTITION_CTS_SCRIPTS) $(call partition_cts_scripts,$(1)) -- \
  $(call partition_route_scripts,$(1))

# stage targets
# Each leaves its database in build/NAME/results/asap7/NAME/base, from
# 1_synth.odb (and 1_2_yosys.v) to 6_final.odb and 6_final.gds.
define partition_stages
.PHONY: $(1)-synth $(1)-record $(1)-floorplan $(1)-gpl $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-early $(1)-clean

$(1)-synth:
	flow/scripts/stage_inputs.sh $$(call partition_inputs,$(1))
	$(call partition_flow,$(1)) synth

# Records the inputs' digests and keeps every result, after the lists above
# were rearranged without a change to any stage's inputs.
$(1)-record:
	STAGE_INPUTS_RECORD=1 flow/scripts/stage_inputs.sh $$(call partition_inputs,$(1))

$(1)-floorplan: $(1)-synth
	$(call partition_flow,$(1)) floorplan

$(1)-gpl: $(1)-floorplan
	$(call partition_flow,$(1)) 3_3_place_gp

$(1)-place: $(1)-gpl
	$(call partition_flow,$(1)) place

$(1)-cts: $(1)-place
	$(call partition_flow,$(1)) cts

$(1)-grt: $(1)-cts
	$(call partition_flow,$(1)) grt

$(1)-route: $(1)-cts
	$(call partition_flow,$(1)) route

# Timing repair on the routed database, redone when the router's result or
# the repair scripts changed: a first round on the router's wires and, where
# its extracted wires leave a miss, a second round on them, and so on up to
# partition_eco_rounds. The last round's database stands in for the
# router's in the final stage of the partitions in PARTITION_ECO.
$(1)-eco: $(1)-route
	results=$$(call partition_results,$(1)); \
	digest=$$$$( ($(call partition_eco_settings,$(1)) cat flow/scripts/partition_extract.tcl flow/scripts/partition_eco.tcl flow/scripts/eco_round.tcl flow/scripts/clock_slew_repair.tcl flow/scripts/port_repeaters.tcl) | sha256sum | cut -d' ' -f1); \
	if [ ! $$$$results/5_4_eco.odb -nt $$$$results/5_2_route.odb ] || \
	   [ "$$$$digest" != "$$$$(cat $$$$results/.eco_inputs 2>/dev/null)" ]; then \
	  $(call partition_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_extract.tcl \
	    RUN_LOG_NAME_STEM=5_4_extract || exit 1; \
	  $(call partition_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco $(call partition_eco_args,$(1)) || exit 1; \
	  echo $$$$digest > $$$$results/.eco_inputs; \
	fi; \
	prev=5_4_eco; \
	for round in $$$$(seq 2 $(call partition_eco_rounds,$(1))); do \
	  out=5_$$$$((round + 3))_eco; \
	  stamp=$$$$results/.eco_post_inputs$$$$([ $$$$round = 2 ] || echo _$$$$round); \
	  post=$$$$( ($(call partition_eco_settings,$(1)) cat flow/scripts/partition_eco_post.tcl flow/scripts/partition_eco_extract.tcl flow/scripts/eco_round.tcl flow/scripts/clock_slew_repair.tcl flow/scripts/clock_level.tcl flow/scripts/clock_balance.tcl $$$$results/$$$$prev.odb) | sha256sum | cut -d' ' -f1); \
	  if [ ! -f $$$$results/$$$$out.odb ] || [ "$$$$post" != "$$$$(cat $$$$stamp 2>/dev/null)" ]; then \
	    rm -f $$$$results/$$$$out.odb $$$$results/$$$$out.spef; \
	    if [ $$$$round -gt 2 ] && [ ! -f $$$$results/$$$$prev.spef ]; then \
	      echo "eco round $$$$round: not needed, round $$$$((round - 1)) changed nothing"; \
	      cp $$$$results/$$$$prev.odb $$$$results/$$$$out.odb; \
	    else \
	      $(call partition_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_eco_post.tcl \
	        RUN_LOG_NAME_STEM=$$$$out ECO_ROUND=$$$$round ECO_IN=$$$$prev ECO_OUT=$$$$out \
	        $(call partition_eco_args,$(1)) || exit 1; \
	      if ! cmp -s $$$$results/$$$$prev.odb $$$$results/$$$$out.odb; then \
	        $(call partition_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_eco_extract.tcl \
	          RUN_LOG_NAME_STEM=5_$$$$((round + 3))_extract ECO_OUT=$$$$out || exit 1; \
	      fi; \
	    fi; \
	    echo $$$$post > $$$$stamp; \
	  fi; \
	  prev=$$$$out; \
	done; \
	cmp -s $$$$results/$$$$prev.odb $$$$results/5_route.odb || cp $$$$results/$$$$prev.odb $$$$results/5_route.odb

$(1)-final: $(1)-route $(if $(filter $(1),$(PARTITION_ECO)),$(1)-eco)
	$(call partition_flow,$(1)) finish

$(1)-clean:
	rm -rf build/$(1)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_stages,$(partition))))

# early sign-off
# The lane is placed in CI, so its constraints are judged on the placed
# database. The dematcher is judged on its synthesized netlist.
dm_lane-early: dm_lane-gpl
	signoff run signoff/dm_lane.toml -j $(THREADS) --early $(call partition_results,dm_lane)/3_3_place_gp.odb --out build/signoff/dm_lane.early

dm_dematcher-early: dm_dematcher-synth
	signoff run signoff/dm_dematcher.toml -j $(THREADS) --early $(call partition_results,dm_dematcher)/1_2_yosys.v --out build/signoff/dm_dematcher.early

# CI flow: the lane through global placement, with its constraints, macros,
# supplies and floorplan targets judged there
.PHONY: ci-flow ci-lane-checks partitions-early
ci-flow partitions-early: PARTITION_THREADS = $(THREADS)
ci-flow: dm_lane-early ci-lane-checks

ci-lane-checks: dm_lane-gpl
	$(MAKE) --no-print-directory dm_lane-place-check dm_lane-floorplan-check FLOORPLAN_CHECK_STAGE=3_3_place_gp

partitions-early: dm_lane-early dm_dematcher-early

early: partitions-early

# placement report: slack, area and worst paths under build/NAME/report
REPORT_STAGE ?= 3_place

define partition_report
.PHONY: $(1)-report
$(1)-report:
	QT_QPA_PLATFORM=offscreen $(call partition_flow,$(1)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_report.tcl \
	  REPORT_ODB=$(REPORT_STAGE).odb REPORT_SDC=$(REPORT_STAGE).sdc \
	  REPORT_DIR=$(CURDIR)/build/$(1)/report OR_ARGS=-gui
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_report,$(partition))))

# abstract views
# LEF and Liberty (slow, typ, fast) from the routed database and its SPEF,
# one corner in each session, because with several corners loaded every view
# takes the slow corner's clock-to-output. They land beside the database,
# where the top looks for them. ABSTRACT_STAGE=3_place gives the ideal-clock
# views that the top's early placement used.
ABSTRACT_STAGE ?= 6_final
ABSTRACT_CORNERS := slow typ fast

define partition_abstract
.PHONY: $(1)-abstract
$(1)-abstract: $(call partition_results,$(1))/$(ABSTRACT_STAGE).odb
	for corner in $(ABSTRACT_CORNERS); do \
	  $(call partition_flow,$(1)) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	    CORNERS=$$$$corner TYP_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	    || exit 1; \
	done
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_abstract,$(partition))))

# global route of the placed partition: congestion figures and map under
# build/NAME/report
define partition_congestion
.PHONY: $(1)-congestion
$(1)-congestion:
	mkdir -p $(CURDIR)/build/$(1)/report
	QT_QPA_PLATFORM=offscreen $(call partition_flow,$(1)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_congestion.tcl \
	  REPORT_DIR=$(CURDIR)/build/$(1)/report OR_ARGS=-gui
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_congestion,$(partition))))
