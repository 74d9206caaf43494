# Scan shift simulation of each level's final netlist, and the four-state
# reset simulation of the RTL

.PHONY: scan-shift-dm_lane scan-shift-dm_dematcher scan-shift-dm_top scan-shift-bad \
  reset-xcheck reset-xcheck-bad

FLOW_HOME ?= /opt/orfs/flow
SCAN_PLATFORM_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog
SCAN_WORK := build/checks_scan
SCAN_MEMORY_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeregfile_64x64.sv

# final netlists and the chain order that the flow wrote beside them
SCAN_LANE_RESULTS ?= build/dm_lane/results/asap7/dm_lane/base
SCAN_DEMATCHER_RESULTS ?= build/dm_dematcher/results/asap7/dm_dematcher/base
SCAN_TOP_RESULTS ?= build/dm_top/results/asap7/dm_top/base
SCAN_LANE_NETLIST ?= $(SCAN_LANE_RESULTS)/6_final.v
SCAN_DEMATCHER_NETLIST ?= $(SCAN_DEMATCHER_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(SCAN_TOP_RESULTS)/6_final.v
SCAN_LANE_CHAINS ?= $(SCAN_LANE_RESULTS)/scan_chains.txt
SCAN_DEMATCHER_CHAINS ?= $(SCAN_DEMATCHER_RESULTS)/scan_chains.txt
SCAN_TOP_CHAINS ?= $(SCAN_TOP_RESULTS)/scan_chains.txt
SCAN_LANE_OUT ?= $(SCAN_WORK)/dm_lane

# Chains are SOURCE:SINK:MEMBERS. A member is a partition instance, whose
# whole chain is spliced in, or a clock port, whose scan flops of the level
# itself are counted.
SCAN_TOP_CHAIN_PLAN := scan_in[0]:scan_out[0]:u_lane_xi,u_lane_xq \
  scan_in[1]:scan_out[1]:u_lane_yi,u_lane_yq \
  scan_in[2]:scan_out[2]:u_dematcher,clk \
  scan_in[3]:scan_out[3]:ring_clk

# $(1) level, $(2) output folder, $(3) netlists, $(4) chain plan, $(5) chain
# reports as MODULE=FILE. A broken chain still goes through the simulation,
# so that both verdicts are seen.
define scan_shift
	rm -rf $(2)
	mkdir -p $(2)
	python3 checks/scan/cells.py --platform $(SCAN_PLATFORM_VERILOG) --out $(2)/cells.v $(3)
	python3 checks/scan/chains.py --top $(1) $(foreach netlist,$(3),--netlist $(netlist)) \
	  $(foreach chain,$(4),--chain '$(chain)') $(foreach report,$(5),--report $(report)) \
	  --out $(2) > $(2)/chains.log; echo $$? > $(2)/chains.status; cat $(2)/chains.log
	iverilog -g2012 -o $(2)/shift.vvp -I $(2) -s scan_shift_tb checks/scan/scan_shift_tb.sv \
	  checks/scan/sequential_cells.v $(2)/cells.v $(SCAN_MEMORY_MODELS) $(3)
	vvp -n $(2)/shift.vvp | tee $(2)/shift.log
	test "$$(cat $(2)/chains.status)" = 0
	grep -q "^SCAN SHIFT PASS" $(2)/shift.log
endef

scan-shift-dm_lane:
	$(call scan_shift,dm_lane,$(SCAN_LANE_OUT),$(SCAN_LANE_NETLIST),scan_in:scan_out:clk,\
	  dm_lane=$(SCAN_LANE_CHAINS))

scan-shift-dm_dematcher:
	$(call scan_shift,dm_dematcher,$(SCAN_WORK)/dm_dematcher,$(SCAN_DEMATCHER_NETLIST),\
	  scan_in:scan_out:clk,dm_dematcher=$(SCAN_DEMATCHER_CHAINS))

scan-shift-dm_top:
	$(call scan_shift,dm_top,$(SCAN_WORK)/dm_top,\
	  $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(SCAN_DEMATCHER_NETLIST),$(SCAN_TOP_CHAIN_PLAN),\
	  dm_top=$(SCAN_TOP_CHAINS) dm_lane=$(SCAN_LANE_CHAINS) dm_dematcher=$(SCAN_DEMATCHER_CHAINS))

# The lane's netlist with its chain cut at the middle flop (SI tied low), and
# with the middle flop bypassed, must both fail in the trace and in the
# simulation.
scan-shift-bad:
	for fault in cut bypass; do \
	  mkdir -p $(SCAN_WORK)/bad_$$fault; \
	  python3 checks/scan/break_chain.py --top dm_lane --fault $$fault \
	    $(SCAN_LANE_NETLIST) $(SCAN_WORK)/bad_$$fault/dm_lane.v || exit 1; \
	  if $(MAKE) --no-print-directory -f checks/scan_reset.mk scan-shift-dm_lane \
	      SCAN_LANE_NETLIST=$(SCAN_WORK)/bad_$$fault/dm_lane.v \
	      SCAN_LANE_CHAINS=$(SCAN_LANE_CHAINS) \
	      SCAN_LANE_OUT=$(SCAN_WORK)/bad_$$fault/check > $(SCAN_WORK)/bad_$$fault/make.log 2>&1; then \
	    echo "scan check passed the $$fault chain"; exit 1; fi; \
	  grep -E "FAIL|wrong" $(SCAN_WORK)/bad_$$fault/make.log; \
	  grep -qE "scan: FAIL chain 0: chain (breaks|forks)" $(SCAN_WORK)/bad_$$fault/make.log || exit 1; \
	  grep -q "^SCAN SHIFT FAIL" $(SCAN_WORK)/bad_$$fault/make.log || exit 1; \
	done
	@echo "scan check rejects the cut and the bypassed chain"

# Reset check
# Icarus says "sorry" for constant selects in always_comb, which only widen
# the process's sensitivity. Those lines are kept out of the console.
RESET_WORK := build/checks_reset
RESET_RTL := rtl/dm_pkg.sv $(filter-out rtl/dm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESET_BENCH := $(SCAN_MEMORY_MODELS) checks/reset/clock_gate.v checks/reset/reset_xcheck_tb.sv

# $(1) output folder, $(2) RTL files
define reset_xcheck
	mkdir -p $(1)
	iverilog -g2012 -o $(1)/reset.vvp -s reset_xcheck_tb $(2) $(RESET_BENCH) > $(1)/iverilog.log 2>&1 \
	  || { cat $(1)/iverilog.log; exit 1; }
	grep -v "sorry: constant selects in always_\* processes" $(1)/iverilog.log || true
	vvp -n $(1)/reset.vvp | tee $(1)/reset.log
endef

reset-xcheck:
	$(call reset_xcheck,$(RESET_WORK)/rtl,$(RESET_RTL))
	grep -q "^RESET XCHECK PASS" $(RESET_WORK)/rtl/reset.log

# A copy of the RTL whose run bit has no reset must fail with unknown outputs.
RESET_BAD := $(RESET_WORK)/no_run_reset
reset-xcheck-bad:
	rm -rf $(RESET_BAD)
	mkdir -p $(RESET_BAD)/rtl
	cp rtl/*.sv $(RESET_BAD)/rtl/
	sed -i '/^ *run <= 1.b0;$$/d' $(RESET_BAD)/rtl/dm_top_registers.sv
	if cmp -s rtl/dm_top_registers.sv $(RESET_BAD)/rtl/dm_top_registers.sv; then \
	  echo "no reset of run found to remove"; exit 1; fi
	$(call reset_xcheck,$(RESET_BAD),$(subst rtl/,$(RESET_BAD)/rtl/,$(RESET_RTL)))
	if grep -q "^RESET XCHECK PASS" $(RESET_BAD)/reset.log; then \
	  echo "reset check passed the RTL without the run reset"; exit 1; fi
	grep -q "^reset: FAIL .*after reset: .* [xz]" $(RESET_BAD)/reset.log
	@echo "reset check rejects the RTL without the run reset"
