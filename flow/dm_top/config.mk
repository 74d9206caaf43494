# ORFS configuration of the top level

export PLATFORM = asap7
export DESIGN_NAME = dm_top
export DESIGN_NICKNAME = dm_top

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_DIR := $(PROJECT_DIR)/flow/dm_top

# partition views, from the partitions' own runs unless the caller names others
LANE_VIEWS ?= $(PROJECT_DIR)/build/dm_lane/results/asap7/dm_lane/base
DEMATCHER_VIEWS ?= $(PROJECT_DIR)/build/dm_dematcher/results/asap7/dm_dematcher/base

# Synthesis reads the partitions' RTL for their ports and keeps them as black
# boxes, so the top's netlist needs no partition view. The memories' and the
# clock gate's views resolve the partitions' own RTL.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_BLACKBOXES = dm_lane dm_dematcher
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/synth_blackboxes.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/dm_top.func.sdc
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(LANE_VIEWS)/dm_lane.lef $(DEMATCHER_VIEWS)/dm_dematcher.lef

# corners
# Synthesis maps at SS. Placement and later stages time SS and FF together,
# each with the partitions' view of that corner.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
  $(LANE_VIEWS)/dm_lane_slow.lib $(DEMATCHER_VIEWS)/dm_dematcher_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(LANE_VIEWS)/dm_lane_fast.lib $(DEMATCHER_VIEWS)/dm_dematcher_fast.lib

# synthesis
# The top's logic is shallow, so LVT (flops and clock buffers) and RVT serve,
# and no SLVT is spent here.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# The outline follows from the partitions' LEF sizes and the channel widths
# in floorplan.tcl, which replaces this starting die. The starting die only
# has to hold every partition.
export DIE_AREA = 0 0 1000 1000
export CORE_AREA = 0 0 1000 1000
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export WEST_STRIP_UM ?= 12
export MID_CHANNEL_UM ?= 11
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# routing layers
# The global router keeps clock nets that drive no register, the trunk
# among them, on M6 and M7. On M4 and M5, where it had put them, the trunk
# came out 12 to 15 ps later after routing than on the tree's estimate.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The global router assigns layers by resistance for its critical nets.
# Without it the rst_n repeater chain along the mid channel went to M2, at
# 1.4 times the resistance that placement estimates, and the TX amplitude
# outputs lost 80 ps between placement and global route.
export ENABLE_RESISTANCE_AWARE = 1

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# The placer diverged at the stock step of 1.05 with the cells packed into
# narrow channels, and converged at 1.02.
export MAX_PLACE_STEP_COEF = 1.02
export POST_RESIZE_TCL = $(TOP_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10

# repair
# Buffering and sizing at placement and global route aim 40% under the slew
# limit and 20% under the capacitance limit, since the top is not repaired
# after routing. The extracted slew of the long nets to the partitions' pins
# came out 1.3 to 1.5 times the global route's estimate: with no margin up
# to 35% over the limit at sign-off, and with 20% still 30% over after
# routing.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# scan
# Chain 2 continues from the dematcher's chain through the top's clk flops,
# and chain 3 holds the ring_clk flops. The synchronizers' first stages stay
# out of the chains.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap_hook.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch_hook.tcl
export SCAN_CHAINS = clk,u_dematcher/scan_out,scan_out[2] ring_clk,scan_in[3],scan_out[3]
export SCAN_EXCLUDE = *_sync/meta*

# clock tree
# Our own trunk feeds the partitions, and the tree builder works only below
# the top's register root and on ring_clk. Repair after the tree is ours.
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export REGISTER_DELAY_STAGES ?= 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
# mean clock arrival of the top's own registers at SS, in ps
export CLOCK_TARGET_PS ?= 540
export PARTITION_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export PARTITION_SDC = $(SDC_FILE)
