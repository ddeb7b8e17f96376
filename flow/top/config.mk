# rke_top flow settings

export TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = rke_top
export DESIGN_NICKNAME = rke_top
export PLATFORM = asap7

# Partition views
# The partition is hardened and enters the top as a LEF and one Liberty file
# a corner. make top-part-views writes them from the partition's database.
PART_VIEWS ?= $(TOP_ROOT)/build/part/views
export PART_LEF ?= $(PART_VIEWS)/rke_part.lef
export PART_SLOW_LIB ?= $(PART_VIEWS)/rke_part_SS.lib
export PART_FAST_LIB ?= $(PART_VIEWS)/rke_part_FF.lib
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_SLOW_LIB)

# Synthesis
RTL_LISTS = $(TOP_ROOT)/rtl/common/files.f $(TOP_ROOT)/rtl/top/files.f
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/,$(shell grep -hv -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(RTL_LISTS)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rke_part
export SDC_FILE = $(TOP_ROOT)/flow/top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_FAST_LIB)

# Floorplan
# Two rows of four partitions, the north row mirrored, with the spine
# between them. Every size below is a multiple of the 0.432 um step that
# puts the partition pins on the top's M5 tracks and its edges on sites.
# The edge strips (16 rows each) hold the engine port buffers between the
# die edge and the partitions' engine pins.
export TOP_EDGE_STRIP = 4.32
export TOP_WEST_CHANNEL = 10.368
export TOP_PARTITION_GAP = 9.936
export TOP_SPINE_CHANNEL = 9.72
export TOP_SPINE_HEIGHT = 30.24
export TOP_WEST_STRIP_SITES = 48
PART_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PART_LEF) 2>/dev/null)
ifeq ($(PART_SIZE),)
  $(error No partition outline in $(PART_LEF): run make top-part-views first)
endif
TOP_WIDTH := $(shell echo $(PART_SIZE) | awk '{printf "%.3f", $(TOP_WEST_CHANNEL) + 4 * $$1 + 3 * $(TOP_PARTITION_GAP)}')
TOP_HEIGHT := $(shell echo $(PART_SIZE) | awk '{printf "%.3f", 2 * $$2 + 2 * $(TOP_SPINE_CHANNEL) + $(TOP_SPINE_HEIGHT) + 2 * $(TOP_EDGE_STRIP)}')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/top/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_ROOT)/flow/top/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL = $(TOP_ROOT)/flow/top/pdn_post.tcl

# Placement and scan chains
# Timing-driven global placement stops on an STA assertion in its rebuffering
# (RequiredCmp::requiredsSave) at its second reweighting, near 20% overflow,
# so the nets are reweighted once only.
export PLACE_DENSITY = 0.55
export GLOBAL_PLACEMENT_ARGS ?= -timing_driven_net_reweight_overflow 64
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/top/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/top/report.tcl
export TOP_REPORTS = $(WORK_HOME)/reports

# Clock tree
# Repair waits for POST_CTS_TCL, which reads the SDC again on the built tree.
# Repair clones no gate, because a clone of a shift phase driver takes its
# loads away from the phase clock.
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_GATE_CLONING = 1
export PRE_CTS_TCL = $(TOP_ROOT)/flow/top/cts_pre.tcl
export POST_CTS_TCL = $(TOP_ROOT)/flow/top/cts_post.tcl

# Global route
# The hook balances the two partitions of each shift phase on the routed
# phase nets and reports the stage.
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/top/grt_post.tcl
export TOP_FLOW_SDC = $(TOP_ROOT)/flow/top/flow.sdc
export HOLD_SLACK_MARGIN = 10
export TOP_HOLD_REPAIR ?= 1
export TOP_HOLD_BUFFER_PERCENT = 10
ifeq ($(TOP_HOLD_REPAIR),0)
  export SKIP_INCREMENTAL_REPAIR = 1
endif

# Final report and layout
export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/top/final.tcl
PART_GDS ?=
ifneq ($(PART_GDS),)
  export ADDITIONAL_GDS = $(PART_GDS)
else
  # The placed views have no layout, so the partitions stay empty cells in the GDS.
  export GDS_ALLOW_EMPTY = rke_part|fakeram.*
endif

# Skip the stock metric reports, whose path searches from the mode inputs,
# which select the clock, can run without end. report.tcl writes the figures.
export SKIP_REPORT_METRICS = 1

# Routing layers
# Clock nets stay on M4 and above, as the tree's M5 estimate assumes.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

