# Flat timing and clock skew across the hierarchy, in OpenSTA

.PHONY: flat-timing flat-timing-bad clock-skew clock-skew-bad

FLOW_HOME ?= /opt/orfs/flow
STA ?= sta
TIMING_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
TIMING_WORK ?= build/checks_timing

# Each session runs one thread, so TIMING_SESSIONS bounds the threads.
TIMING_SESSIONS ?= 4

# libraries
# The flavours are those that any level uses. The memories have one view,
# which serves both corners.
TIMING_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
TIMING_VTS ?= LVT RVT SLVT
TIMING_MEMORY_LIBS ?= $(TIMING_LIB_DIR)/fakeram7_64x256.lib $(TIMING_LIB_DIR)/fakeregfile_64x64.lib
timing_kit_libs = $(foreach vt,$(TIMING_VTS), \
  $(TIMING_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TIMING_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(TIMING_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TIMING_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TIMING_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TIMING_LIBERTY_SS ?= $(call timing_kit_libs,SS) $(TIMING_MEMORY_LIBS)
TIMING_LIBERTY_FF ?= $(call timing_kit_libs,FF) $(TIMING_MEMORY_LIBS)

# The kit's clock gate (ICG) gives its falling arc a condition that, with
# scan_en held high in shift, leaves the gate passing no rising edge in
# OpenSTA, so every gated register would go untimed. The run-time copy drops
# that condition, as sign-off does.
$(TIMING_WORK)/liberty/%.lib: $(TIMING_LIB_DIR)/%.lib
	mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

# netlists and parasitics
# ASAP7 has one extraction rule set, so one SPEF a level serves both corners.
# The flow's own 6_final.spef is taken where it exists, else sign-off's.
timing_results = build/$(1)/results/asap7/$(1)/base
timing_spef = $(firstword $(wildcard $(call timing_results,$(1))/6_final.spef build/signoff/$(1)/parasitics/SS.spef))
TIMING_TOP ?= dm_top
TIMING_PARTITIONS ?= u_lane_xi:dm_lane u_lane_xq:dm_lane u_lane_yi:dm_lane u_lane_yq:dm_lane \
  u_dematcher:dm_dematcher
TIMING_TOP_NETLIST ?= $(call timing_results,dm_top)/6_final.v
TIMING_LANE_NETLIST ?= $(call timing_results,dm_lane)/6_final.v
TIMING_DEMATCHER_NETLIST ?= $(call timing_results,dm_dematcher)/6_final.v
TIMING_NETLISTS ?= $(TIMING_TOP_NETLIST) $(TIMING_LANE_NETLIST) $(TIMING_DEMATCHER_NETLIST)
TIMING_TOP_SPEF ?= $(call timing_spef,dm_top)
TIMING_LANE_SPEF ?= $(call timing_spef,dm_lane)
TIMING_DEMATCHER_SPEF ?= $(call timing_spef,dm_dematcher)
TIMING_SPEF ?= dm_top=$(TIMING_TOP_SPEF) dm_lane=$(TIMING_LANE_SPEF) dm_dematcher=$(TIMING_DEMATCHER_SPEF)

timing_spef_of = $(patsubst $(1)=%,%,$(filter $(1)=%,$(TIMING_SPEF)))
timing_instance_spef = $(foreach entry,$(TIMING_PARTITIONS), \
  $(word 1,$(subst :, ,$(entry)))=$(call timing_spef_of,$(word 2,$(subst :, ,$(entry)))))

# The nets that cross a partition pin, joined across it, go to the folder of
# each check.
timing_join = mkdir -p $(@D) && \
  python3 checks/timing/flat_spef.py --top '$(call timing_spef_of,$(TIMING_TOP))' \
  --partition $(timing_instance_spef) --out $@

# constraints of each mode
TIMING_SDC_func ?= constraints/dm_top.func.sdc
TIMING_SDC_shift ?= constraints/dm_top.shift.sdc

# one sta session: $(1) mode, $(2) corner, $(3) script, $(4) folder, with
# the joined nets in the folder above
timing_sta = @echo "sta $(3): $(1) at $(2), see $(4)/sta.log"; \
  mkdir -p $(4) && \
  TIMING_ROOT=$(CURDIR) TIMING_OUT=$(4) TIMING_THREADS=1 \
  TIMING_LIBERTY='$(TIMING_LIBERTY_$(2))' TIMING_NETLISTS='$(TIMING_NETLISTS)' \
  TIMING_TOP=$(TIMING_TOP) TIMING_PARTITIONS='$(TIMING_PARTITIONS)' TIMING_SPEF='$(TIMING_SPEF)' \
  TIMING_BOUNDARY_SPEF=$(dir $(4))boundary.spef \
  TIMING_SDC='$(TIMING_SDC_$(1))' TIMING_MEMORY_CLOCKS='$(TIMING_MEMORY_CLOCKS)' \
  SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(if $(filter FF,$(2)),fast,slow) \
  $(STA) -no_init -no_splash -exit $(CURDIR)/checks/timing/$(3) > $(4)/sta.log 2>&1 || \
  { grep -h "^ERROR\|^Error" $(4)/sta.log; echo "sta failed, see $(4)/sta.log"; exit 1; }

# flat timing
# Setup and hold of both modes at SS and FF, one session each. The summary
# runs even when a session fails, and reports that run as missing.
FLAT_TIMING_OUT ?= $(TIMING_WORK)/flat
FLAT_TIMING_RUNS := func.SS func.FF shift.SS shift.FF

flat-timing:
	rm -rf $(FLAT_TIMING_OUT)
	$(TIMING_MAKE) -k -j $(TIMING_SESSIONS) $(FLAT_TIMING_RUNS:%=$(FLAT_TIMING_OUT)/%/figures.txt); \
	python3 checks/timing/flat_summary.py --out $(FLAT_TIMING_OUT) $(FLAT_TIMING_RUNS)

$(FLAT_TIMING_OUT)/boundary.spef:
	$(timing_join)

$(FLAT_TIMING_OUT)/%/figures.txt: $(FLAT_TIMING_OUT)/boundary.spef $(TIMING_LIBERTY_SS) $(TIMING_LIBERTY_FF)
	$(call timing_sta,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),flat_timing.tcl,$(@D))

# clock insertion delay and skew
# Functional mode at SS and FF. The limits are the specification's: 595 ps
# of insertion and 100 ps of skew over every clk sink, and 40 ps between the
# top's own clk registers. ring_clk is reported and not judged.
CLOCK_SKEW_OUT ?= $(TIMING_WORK)/clock_skew
CLOCK_SKEW_CORNERS := SS FF
CLOCK_INSERTION_LIMIT_PS ?= 595
CLOCK_SKEW_LIMIT_PS ?= 100
TOP_CLOCK_SKEW_LIMIT_PS ?= 40
TIMING_MEMORY_CLOCKS ?= fakeram7_64x256/clk fakeregfile_64x64/wclk fakeregfile_64x64/rclk

clock-skew:
	rm -rf $(CLOCK_SKEW_OUT)
	$(TIMING_MAKE) -k -j $(TIMING_SESSIONS) $(CLOCK_SKEW_CORNERS:%=$(CLOCK_SKEW_OUT)/%/arrivals.tsv); \
	python3 -B checks/timing/clock_skew.py --out $(CLOCK_SKEW_OUT) --corners $(CLOCK_SKEW_CORNERS) \
	  --partitions $(TIMING_PARTITIONS) --clock clk --insertion-ps $(CLOCK_INSERTION_LIMIT_PS) \
	  --skew-ps $(CLOCK_SKEW_LIMIT_PS) --top-skew-ps $(TOP_CLOCK_SKEW_LIMIT_PS)

$(CLOCK_SKEW_OUT)/boundary.spef:
	$(timing_join)

$(CLOCK_SKEW_OUT)/%/arrivals.tsv: $(CLOCK_SKEW_OUT)/boundary.spef $(TIMING_LIBERTY_SS) $(TIMING_LIBERTY_FF)
	$(call timing_sta,func,$*,clock_arrival.tcl,$(@D))

# broken inputs
# Each case must fail, and for the reason given.
TIMING_BAD := $(TIMING_WORK)/bad

# target $(1) with the overrides $(2) must fail with $(3) in its output;
# $(4) names the case
timing_expect_failure = \
  if $(TIMING_MAKE) $(1) $(2) > $(TIMING_BAD)/$(4).log 2>&1; then \
    cat $(TIMING_BAD)/$(4).log; echo "$(1) passed on $(4)"; exit 1; fi; \
  grep -h "$(3)" $(TIMING_BAD)/$(4).log || \
    { cat $(TIMING_BAD)/$(4).log; echo "$(1) failed on $(4), but not for the expected reason"; exit 1; }; \
  echo "$(1) fails on $(4), as it must"

flat-timing-bad:
	mkdir -p $(TIMING_BAD)
	@$(call timing_expect_failure,flat-timing,TIMING_LANE_SPEF=$(TIMING_BAD)/missing.spef \
	  FLAT_TIMING_OUT=$(TIMING_BAD)/flat_missing_spef,no SPEF for u_lane_xi,missing_lane_spef)
	@$(call timing_expect_failure,flat-timing,TIMING_NETLISTS="$(TIMING_TOP_NETLIST) $(TIMING_LANE_NETLIST)" \
	  FLAT_TIMING_OUT=$(TIMING_BAD)/flat_no_dematcher,does not link,no_dematcher_netlist)
	awk '/^\*D_NET/ { count++; skip = count % 2 == 0 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(TIMING_LANE_SPEF) > $(TIMING_BAD)/lane_half_nets.spef
	@$(call timing_expect_failure,flat-timing,TIMING_LANE_SPEF=$(TIMING_BAD)/lane_half_nets.spef \
	  FLAT_TIMING_OUT=$(TIMING_BAD)/flat_half_nets,lack parasitics,lane_spef_half_nets)
	@$(call timing_expect_failure,flat-timing,FLAT_TIMING_RUNS=shift.SS \
	  TIMING_SDC_shift="$(TIMING_SDC_shift) checks/timing/bad/scan_controls_held.sdc" \
	  FLAT_TIMING_OUT=$(TIMING_BAD)/flat_scan_held,scan_en_setup has no timed path,scan_controls_held)

clock-skew-bad:
	mkdir -p $(TIMING_BAD)
	@$(call timing_expect_failure,clock-skew,TIMING_NETLISTS="$(TIMING_TOP_NETLIST) $(TIMING_DEMATCHER_NETLIST)" \
	  CLOCK_SKEW_OUT=$(TIMING_BAD)/skew_no_lane,does not link,no_lane_netlist)
	@$(call timing_expect_failure,clock-skew,TOP_CLOCK_SKEW_LIMIT_PS=1 \
	  CLOCK_SKEW_OUT=$(TIMING_BAD)/skew_tight_limit,skew. top registers.*FAIL,top_limit_1ps)
