# Sezana-MMSE flow settings

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = sezana_mmse
export DESIGN_NICKNAME = sezana_mmse
export PLATFORM        = asap7

# One SDC serves both modes, and the flow closes the functional one
export SDC_FILE     = $(PROJECT_ROOT)/constraints/sezana_mmse.sdc
export SEZANA_SDC   = $(SDC_FILE)
export SIGNOFF_MODE = func
# One layout serves both speed grades, so synthesis and the flow work at the
# 900 MHz grade's core period. The project's scripts that time a grade pass
# CORE_PERIOD_PS themselves.
export CORE_PERIOD_PS ?= 1111
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Sources
RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files.f
RTL_ENTRIES   := $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(RTL_FILE_LIST) 2>/dev/null)
rtl_path       = $(if $(filter /%,$(1)),$(1),$(PROJECT_ROOT)/$(1))

export VERILOG_FILES        = $(foreach entry,$(filter-out +% -%,$(RTL_ENTRIES)),$(call rtl_path,$(entry)))
export VERILOG_INCLUDE_DIRS = $(foreach entry,$(patsubst +incdir+%,%,$(filter +incdir+%,$(RTL_ENTRIES))),$(call rtl_path,$(entry)))

# Macros
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_BLACKBOXES     = fakeregfile_64x64
export SYNTH_HIER_SEPARATOR = /
export SYNTH_ARGS           = -noabc
export ADDER_MAP_FILE       =
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC

# Repair corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# Hold is repaired to 12 ps, which sign-off's extraction has read about 7 ps
# lower, and slew to 10% under the limit, because routed wires added up to 3%
# to the slew that placement estimated (route-2)
export HOLD_SLACK_MARGIN = 12
export SLEW_MARGIN       = 10

# Floorplan
CORE_WIDTH  ?= 225.72
CORE_HEIGHT ?= 150.39
CORE_MARGIN_UM ?= 2.16
export CORE_WIDTH CORE_HEIGHT
export DIE_AREA  = $(shell awk 'BEGIN { printf "0 0 %.3f %.3f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN_UM), $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_UM) }')
export CORE_AREA = $(shell awk 'BEGIN { m = $(CORE_MARGIN_UM); printf "%.3f %.3f %.3f %.3f", m, m, m + $(CORE_WIDTH), m + $(CORE_HEIGHT) }')

export IO_CONSTRAINTS      = $(FLOW_DIR)/io.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/check_supply.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# Macro halos
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# Scan chains, stitched after global placement
export SCAN_CORE_CHAINS   = 8
export SCAN_FABRIC_CHAINS = 1

# Placement
export PLACE_DENSITY       = 0.58
export PLACE_PINS_ARGS     = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_ports.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export MIN_CLK_ROUTING_LAYER = M4

# Clock tree: SLVT buffers from the south pin, no rule from the tree builder
# (grt_pre.tcl sets its own on the trunk), timing repaired in cts_post.tcl
# with the SDC read again once the tree is built. Leaf clusters of 12 sinks
# within 30 um keep the leaf wires short enough for the 60 ps clock slew
# limit at TT; clusters of 30 within 60 um reached 130 ps (route-2).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -sink_clustering_size 12 -sink_clustering_max_diameter 30 -macro_clustering_size 16 -macro_clustering_max_diameter 80 -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export SKIP_REPORT_METRICS  = 1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/drt_pre.tcl
# Repair what extraction of the routed wires still shows, then route the
# changed nets again (flow/eco.tcl). It changes nothing when nothing fails.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco.tcl
