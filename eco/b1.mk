# Revision B1, a script on the routed base top. Included from the main
# Makefile after flow/top.mk, whose TOP_ORFS it runs.

.PHONY: b1 b1-ports b1-signoff b1-check b1-check-bad

B1_BASE ?= build/dm_top/results/asap7/dm_top/base
B1_WORK := build/b1
B1_RESULTS := $(B1_WORK)/results/asap7/dm_top/b1
B1_REPORTS := $(B1_WORK)/reports/asap7/dm_top/b1
B1_SDC := constraints/dm_top_b1.func.sdc
B1_ORFS = $(TOP_ORFS) WORK_HOME=$(CURDIR)/$(B1_WORK) FLOW_VARIANT=b1 \
  B1_BASE=$(abspath $(B1_BASE)) B1_SDC=$(CURDIR)/$(B1_SDC)

# The script writes the routed and filled database, and the flow's final
# stage then writes the netlist, the SPEF and the merged GDS from it.
b1: $(B1_RESULTS)/6_final.gds

$(B1_RESULTS)/6_final.gds: $(B1_BASE)/6_final.odb $(B1_BASE)/6_final.spef eco/b1.tcl $(B1_SDC) \
    constraints/dm_top.func.sdc
	rm -f $(B1_RESULTS)/6_*
	$(B1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/b1.tcl RUN_LOG_NAME_STEM=6_0_b1
	cp $(B1_RESULTS)/6_1_fill.sdc $(B1_RESULTS)/6_final.sdc
	$(B1_ORFS) do-6_report do-gds

# amplitude port slack under the B1 budgets, on the base and on B1
b1_ports = $(B1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/b1_ports.tcl RUN_LOG_NAME_STEM=6_ports_$(1) \
  PORTS_ODB=$(abspath $(2))/6_final.odb PORTS_SPEF=$(abspath $(2))/6_final.spef \
  PORTS_SDC=$(CURDIR)/$(B1_SDC) PORTS_REPORT=$(CURDIR)/$(B1_REPORTS)/ports_$(1).txt

b1-ports: b1
	mkdir -p $(B1_REPORTS)
	$(call b1_ports,base,$(B1_BASE))
	$(call b1_ports,b1,$(B1_RESULTS))

# changed instances at every level, against the base's merged GDS
B1_LIMITS = --level dm_top=4 --level dm_lane=1 --level dm_dematcher=1
B1_COUNT = $(PYTHON_EXE) eco/b1_count.py $(B1_LIMITS)

b1-check: b1
	set -o pipefail; $(B1_COUNT) $(B1_BASE)/6_final.gds $(B1_RESULTS)/6_final.gds | tee $(B1_REPORTS)/changes_by_level.txt

# A copy of B1 with 2% of the lane's cells moved by one site must fail.
b1-check-bad: b1
	mkdir -p $(B1_WORK)/check
	$(PYTHON_EXE) eco/b1_bad_copy.py $(B1_RESULTS)/6_final.gds dm_lane 50 $(B1_WORK)/check/lane_moved.gds
	if $(B1_COUNT) $(B1_BASE)/6_final.gds $(B1_WORK)/check/lane_moved.gds > $(B1_WORK)/check/lane_moved.txt; then \
	  cat $(B1_WORK)/check/lane_moved.txt; echo "change count passed a lane with 2% of its cells moved"; exit 1; fi
	cat $(B1_WORK)/check/lane_moved.txt
	grep -q "^dm_lane .*FAIL" $(B1_WORK)/check/lane_moved.txt
	@echo "change count rejects the lane with 2% of its cells moved"

# The sign-off step of make signoff. The change count and the sign-off run
# both run whatever the other gives, and the step passes only on both.
# B1_SIGNOFF_VARS passes -D entries, for a trial on another base. Make is
# called by name, so that make -n lists the step without running it.
B1_SIGNOFF_VARS ?=
B1_SIGNOFF_OUT ?= build/signoff/dm_top_b1

b1-signoff: b1
	mkdir -p $(SIGNOFF_STEPS_DIR)
	status=0; \
	make --no-print-directory b1-ports b1-check || status=1; \
	signoff run signoff/dm_top_b1.toml -j $(THREADS) $(addprefix -D ,$(B1_SIGNOFF_VARS)) --out $(B1_SIGNOFF_OUT) \
	  | tee $(SIGNOFF_STEPS_DIR)/dm_top_b1.verdict; \
	tail -n 1 $(SIGNOFF_STEPS_DIR)/dm_top_b1.verdict | grep -q "^SIGNOFF PASS" || status=1; \
	exit $$status
