# Hand-off views of the base and of revision B1

.PHONY: handoff handoff-b1 handoff-layout handoff-collect handoff-b1-collect

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typ fast

# final databases, which may name other folders
HANDOFF_LANE ?= $(call partition_results,dm_lane)
HANDOFF_DEMATCHER ?= $(call partition_results,dm_dematcher)
HANDOFF_TOP ?= $(TOP_RESULTS)
HANDOFF_B1 ?= $(B1_RESULTS)

HANDOFF_PARTITION_SDC := $(foreach level,dm_lane dm_dematcher,$(foreach mode,func shift,constraints/$(level).$(mode).sdc))
HANDOFF_BASE_SDC := constraints/dm_top.func.sdc constraints/dm_top.shift.sdc
# B1's files source the base's from their own folder.
HANDOFF_B1_SDC := constraints/dm_top_b1.func.sdc constraints/dm_top_b1.shift.sdc $(HANDOFF_BASE_SDC)

# Every file that a folder takes: $(1) the top's results, $(2) its SDC files,
# $(3) the folder of its scan chain list
handoff_inputs = $(1)/6_final.gds \
  $(foreach results,$(1) $(HANDOFF_LANE) $(HANDOFF_DEMATCHER),$(addprefix $(results)/,6_final.v 6_final.spef 6_final.sdc)) \
  $(3)/scan_chains.txt $(HANDOFF_LANE)/scan_chains.txt $(HANDOFF_DEMATCHER)/scan_chains.txt \
  $(HANDOFF_LANE)/dm_lane.lef $(HANDOFF_DEMATCHER)/dm_dematcher.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/dm_lane_$(corner).lib $(HANDOFF_DEMATCHER)/dm_dematcher_$(corner).lib) \
  $(2) $(HANDOFF_PARTITION_SDC)

# One level: $(1) folder, $(2) results, $(3) level, $(4) name of its
# written SDC. The kit has one RC rules file, so every corner of a level gets
# the same extraction, under each corner's name as hard links to one copy.
define handoff_level
	cp $(2)/6_final.v $(1)/verilog/$(3).v
	cp $(2)/6_final.spef $(1)/spef/$(3)_slow.rcx_patterns.spef
	ln $(1)/spef/$(3)_slow.rcx_patterns.spef $(1)/spef/$(3)_typ.rcx_patterns.spef
	ln $(1)/spef/$(3)_slow.rcx_patterns.spef $(1)/spef/$(3)_fast.rcx_patterns.spef
	cp $(2)/6_final.sdc $(1)/sdc/$(4).func.flow.sdc
endef

# One folder: $(1) revision, $(2) the top's results, $(3) the top's SDC
# name, $(4) the top's SDC files, $(5) the folder of the top's scan chain
# list, $(6) lines on where the revision comes from. The folder is built
# beside the old one and replaces it only when complete.
define handoff_collect
	@missing=0; \
	for file in $(call handoff_inputs,$(2),$(4),$(5)); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "handoff: $(1) not collected"; exit 1; fi
	rm -rf $(HANDOFF_DIR)/$(1).new
	mkdir -p $(addprefix $(HANDOFF_DIR)/$(1).new/,gds verilog lef lib spef sdc scan)
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1).new/gds/dm_top.gds
	$(call handoff_level,$(HANDOFF_DIR)/$(1).new,$(2),dm_top,$(3))
	$(call handoff_level,$(HANDOFF_DIR)/$(1).new,$(HANDOFF_LANE),dm_lane,dm_lane)
	$(call handoff_level,$(HANDOFF_DIR)/$(1).new,$(HANDOFF_DEMATCHER),dm_dematcher,dm_dematcher)
	cp $(5)/scan_chains.txt $(HANDOFF_DIR)/$(1).new/scan/dm_top_scan_chains.txt
	cp $(HANDOFF_LANE)/scan_chains.txt $(HANDOFF_DIR)/$(1).new/scan/dm_lane_scan_chains.txt
	cp $(HANDOFF_DEMATCHER)/scan_chains.txt $(HANDOFF_DIR)/$(1).new/scan/dm_dematcher_scan_chains.txt
	cp $(HANDOFF_LANE)/dm_lane.lef $(HANDOFF_DEMATCHER)/dm_dematcher.lef $(HANDOFF_DIR)/$(1).new/lef/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/dm_lane_$(corner).lib $(HANDOFF_DEMATCHER)/dm_dematcher_$(corner).lib) \
	  $(HANDOFF_DIR)/$(1).new/lib/
	cp $(4) $(HANDOFF_PARTITION_SDC) $(HANDOFF_DIR)/$(1).new/sdc/
	commit=$$(git describe --always --dirty) && printf '%s\n' \
	  "Dunoon-DM hand-off views, revision $(1)" "" \
	  $(6) \
	  "Collected at commit $$commit from these final databases:" \
	  "  dm_top        $(abspath $(2))" \
	  "  dm_lane       $(abspath $(HANDOFF_LANE))" \
	  "  dm_dematcher  $(abspath $(HANDOFF_DEMATCHER))" \
	  "What is signed off and what is open is in the README and signoff/pending" \
	  "of that commit. Timing through the memories rests on their typical-only" \
	  "views and is an estimate." "" \
	  "gds/dm_top.gds" \
	  "  The top merged with both partitions' GDS. The memories (fakeram7_64x256," \
	  "  fakeregfile_64x64) have no layout in the kit and stay empty cells." \
	  "verilog/LEVEL.v" \
	  "  Final netlist of each level. The top holds dm_lane four times." \
	  "lef/LEVEL.lef" \
	  "  Partition abstracts, with M1 to M6 blocked over the whole outline." \
	  "lib/LEVEL_CORNER.lib" \
	  "  Partition timing at slow (SS), typ (TT) and fast (FF), taken on the" \
	  "  routed database with its clock tree and SPEF." \
	  "spef/LEVEL_CORNER.rcx_patterns.spef" \
	  "  The kit has one OpenRCX rules file (rcx_patterns.rules) with a single" \
	  "  model, so the three corners of a level are one extraction. They are hard" \
	  "  links to one file and share a digest in MANIFEST. The top's SPEF holds" \
	  "  its own nets, with the partitions as macros." \
	  "sdc/LEVEL.MODE.sdc" \
	  "  Mode constraints (func, shift) as sign-off reads them. They source" \
	  "  /opt/signoff/sdc.tcl of the sign-off installation, whose at_mean_arrival" \
	  "  picks the reference register of the port budgets." \
	  "sdc/LEVEL.func.flow.sdc (the top's: $(3).func.flow.sdc)" \
	  "  The functional mode as the flow's final stage wrote it, with every budget" \
	  "  resolved to its reference register. It leaves the scan controls free," \
	  "  where the func mode holds them at 0." \
	  "scan/LEVEL_scan_chains.txt" \
	  "  Order of every scan chain of the level." \
	  "MANIFEST" \
	  "  sha256, size in bytes and name of every other file." \
	  > $(HANDOFF_DIR)/$(1).new/README
	cd $(HANDOFF_DIR)/$(1).new && find . -type f ! -name MANIFEST -printf '%P\n' | LC_ALL=C sort | \
	  while read -r file; do \
	    printf '%s %11d %s\n' "$$(sha256sum "$$file" | cut -c1-64)" "$$(stat -c %s "$$file")" "$$file" || exit 1; \
	  done > MANIFEST
	rm -rf $(HANDOFF_DIR)/$(1)
	mv $(HANDOFF_DIR)/$(1).new $(HANDOFF_DIR)/$(1)
	@echo "handoff: $(HANDOFF_DIR)/$(1), $$(wc -l < $(HANDOFF_DIR)/$(1)/MANIFEST) files"
endef

# lines of the README on the revision, each in quotes
HANDOFF_BASE_NOTE := "The base, every level from its own flow and the top on the partitions' views."
HANDOFF_B1_NOTE := "Revision B1, eco/b1.tcl on the routed base top. It changes no partition" \
  "cell and no register, so the partitions' views and every scan chain list" \
  "are the base's."

# Builds are called by name rather than through $(MAKE), so that make -n
# lists them without running the flow. The layout runs once for both
# folders.
handoff-layout:
	make --no-print-directory layout

handoff: handoff-layout
	$(call handoff_collect,base,$(HANDOFF_TOP),dm_top,$(HANDOFF_BASE_SDC),$(HANDOFF_TOP),$(HANDOFF_BASE_NOTE))

handoff-b1: handoff-layout
	make --no-print-directory b1
	$(call handoff_collect,b1,$(HANDOFF_B1),dm_top_b1,$(HANDOFF_B1_SDC),$(HANDOFF_TOP),$(HANDOFF_B1_NOTE))

# the collection alone, on databases that already exist
handoff-collect:
	$(call handoff_collect,base,$(HANDOFF_TOP),dm_top,$(HANDOFF_BASE_SDC),$(HANDOFF_TOP),$(HANDOFF_BASE_NOTE))

handoff-b1-collect:
	$(call handoff_collect,b1,$(HANDOFF_B1),dm_top_b1,$(HANDOFF_B1_SDC),$(HANDOFF_TOP),$(HANDOFF_B1_NOTE))
