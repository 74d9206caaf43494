# Top-level flow

.PHONY: top-record top-netlist top-synth top-floorplan top-place top-cts top-route top-final top-groute top-partition-defs \
  top-floorplan-check top-floorplan-check-bad top-early

TOP_WORK := build/dm_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/dm_top/base

# partition views (LEF, Liberty per corner); LANE_VIEWS and DEMATCHER_VIEWS
# may name other folders
LANE_VIEWS ?= $(CURDIR)/build/dm_lane/results/asap7/dm_lane/base
DEMATCHER_VIEWS ?= $(CURDIR)/build/dm_dematcher/results/asap7/dm_dematcher/base

# The platform sets DONT_USE_CELLS itself, so ours go on the command line.
# DFFHQx4 has no scan twin, and every flop must take a scan flop later.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Each partition's mean register clock arrival behind its clock pin, from
# its slow view's session, for the top's clock balance
PARTITION_INSERTION_PS = dm_lane=$(shell cat $(LANE_VIEWS)/dm_lane_insertion_slow.txt 2>/dev/null) \
  dm_dematcher=$(shell cat $(DEMATCHER_VIEWS)/dm_dematcher_insertion_slow.txt 2>/dev/null)

# The memories inside the partitions have no layout of their own, the
# register files included, so the GDS merge allows every fake macro empty.
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/dm_top/config.mk \
  PARTITION_INSERTION_PS='$(PARTITION_INSERTION_PS)' \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  LANE_VIEWS=$(LANE_VIEWS) DEMATCHER_VIEWS=$(DEMATCHER_VIEWS) \
  NUM_CORES=$(THREADS) \
  ADDITIONAL_GDS="$(LANE_VIEWS)/6_final.gds $(DEMATCHER_VIEWS)/6_final.gds" \
  GDS_ALLOW_EMPTY='fake.*' \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

# The netlist needs no partition view, the database does. The stage guard
# keeps results whose inputs' content is unchanged.
top-record:
	STAGE_INPUTS_RECORD=1 flow/scripts/stage_inputs.sh $(TOP_INPUTS)

top-netlist:
	flow/scripts/stage_inputs.sh $(TOP_INPUTS)
	$(TOP_ORFS) $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v

TOP_INPUTS = $(TOP_RESULTS) \
	  $(sort $(wildcard rtl/*.sv)) flow/dm_top/config.mk flow/dm_top/synth_blackboxes.tcl \
	  constraints/dm_top.func.sdc -- \
	  flow/dm_top/config.mk flow/dm_top/floorplan.tcl flow/dm_top/pins.tcl flow/dm_top/pdn.tcl \
	  flow/dm_top/place_repair.tcl constraints/dm_top.func.sdc \
	  $(addprefix flow/scripts/,scan_insert.tcl scan_swap_hook.tcl scan_stitch_hook.tcl) -- \
	  flow/dm_top/pre_cts.tcl flow/dm_top/clock_trunk.tcl flow/dm_top/post_cts.tcl \
	  $(addprefix flow/scripts/,partition_post_cts.tcl macro_clock.tcl clock_balance.tcl)

# The database holds the partitions' LEFs and the later stages time with
# their Liberty, but the stage guard above dates every kept result after the
# views. So a change in any view drops the results from 1_synth.odb on.
TOP_VIEWS = $(LANE_VIEWS)/dm_lane.lef $(DEMATCHER_VIEWS)/dm_dematcher.lef \
  $(foreach corner,slow fast,$(LANE_VIEWS)/dm_lane_$(corner).lib $(DEMATCHER_VIEWS)/dm_dematcher_$(corner).lib) \
  $(LANE_VIEWS)/dm_lane_insertion_slow.txt $(DEMATCHER_VIEWS)/dm_dematcher_insertion_slow.txt

top-synth: top-netlist
	sha256sum $(TOP_VIEWS) > $(TOP_RESULTS)/.view_inputs.new
	if ! cmp -s $(TOP_RESULTS)/.view_inputs.new $(TOP_RESULTS)/.view_inputs; then \
	  rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*; \
	  echo "partition views changed: results from 1_synth.odb on dropped"; fi
	mv $(TOP_RESULTS)/.view_inputs.new $(TOP_RESULTS)/.view_inputs
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

# Global route on the placed top, ahead of the clock tree, for the
# mid-channel congestion, the worst setup paths and the pictures.
top-groute: top-place
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run OR_ARGS=-gui \
	  RUN_SCRIPT=$(CURDIR)/flow/dm_top/congestion.tcl RUN_LOG_NAME_STEM=3_7_congestion

# floorplan check
# The partitions' placed databases give their utilization.
TOP_CHECK := $(TOP_WORK)/check
LANE_PLACED ?= build/dm_lane/results/asap7/dm_lane/base/3_place.odb
DEMATCHER_PLACED ?= build/dm_dematcher/results/asap7/dm_dematcher/base/3_place.odb
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_CHECK_LEFS = $(LANE_VIEWS)/dm_lane.lef $(DEMATCHER_VIEWS)/dm_dematcher.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeregfile_64x64.lef
write_def = ODB_FILE=$(1) DEF_FILE=$(2) openroad -exit -no_init -no_splash \
  $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1
TOP_CHECK_ARGS = --lef $(TOP_CHECK_LEFS) \
  --partition dm_lane=$(TOP_CHECK)/dm_lane.def \
  --partition dm_dematcher=$(TOP_CHECK)/dm_dematcher.def

# A partition that is not placed leaves no DEF, and the check then fails on
# its utilization.
top-partition-defs:
	mkdir -p $(TOP_CHECK)
	rm -f $(TOP_CHECK)/dm_lane.def $(TOP_CHECK)/dm_dematcher.def
	-$(call write_def,$(LANE_PLACED),$(TOP_CHECK)/dm_lane.def)
	-$(call write_def,$(DEMATCHER_PLACED),$(TOP_CHECK)/dm_dematcher.def)

top-floorplan-check: top-floorplan top-partition-defs
	$(call write_def,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_CHECK)/dm_top.def)
	python3 scripts/check_floorplan.py --top $(TOP_CHECK)/dm_top.def $(TOP_CHECK_ARGS)

# The same floorplan with a 33 um west strip must fail on its west channels.
TOP_BAD := $(TOP_WORK)/bad_floorplan
TOP_BAD_RESULTS := $(TOP_BAD)/results/asap7/dm_top/base
top-floorplan-check-bad: top-synth top-partition-defs
	mkdir -p $(TOP_BAD_RESULTS)
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_BAD_RESULTS)/
	$(TOP_ORFS) WORK_HOME=$(CURDIR)/$(TOP_BAD) WEST_STRIP_UM=33 do-2_1_floorplan
	$(call write_def,$(TOP_BAD_RESULTS)/2_1_floorplan.odb,$(TOP_CHECK)/dm_top_west33.def)
	if python3 scripts/check_floorplan.py --top $(TOP_CHECK)/dm_top_west33.def \
	  $(TOP_CHECK_ARGS) > $(TOP_CHECK)/west33.txt; then \
	  cat $(TOP_CHECK)/west33.txt; echo "floorplan check passed a 33 um west strip"; exit 1; fi
	cat $(TOP_CHECK)/west33.txt
	grep -q "west to die edge .*FAIL" $(TOP_CHECK)/west33.txt
	@echo "floorplan check rejects the 33 um west strip"

# Early sign-off on the placed top, else on its netlist. CI builds no
# partition view, so there it judges the netlist.
TOP_EARLY_INPUT = $(firstword $(wildcard $(TOP_RESULTS)/3_place.odb) $(TOP_RESULTS)/1_2_yosys.v)

top-early: top-netlist
	signoff run signoff/dm_top.toml -j $(THREADS) --early $(TOP_EARLY_INPUT) \
	  --out build/signoff/dm_top.early

early: top-early
