# DESIGN
export DESIGN_NAME = rdir
export DESIGN_NICKNAME = rdir
export PLATFORM = asap7

export RDIR_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export RDIR_FLOW = $(RDIR_ROOT)/flow

# A trial run may point RDIR_RTL at a copy of the RTL, so that edits under way don't restart it
export RDIR_RTL ?= $(RDIR_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RDIR_RTL)/*.sv))
export SYNTH_HDL_FRONTEND = slang

# SDC_FILE is unset after synthesis, so the hooks read the constraints under a name of their own.
export SDC_FILE = $(RDIR_ROOT)/constraints/func.sdc
export RDIR_SDC = $(SDC_FILE)
# The SDC then leaves scan_en free rather than held at 0, so that repair also sees the shift paths.
export RDIR_FLOW_SDC = 1

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# The macros have only a typical view, which serves both corners under a larger derate (see the SDC).
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT, and SLVT is left to the critical paths.
# The stock adder map (FAx1, HAxp5) and the generic ABC pass before mapping give slower logic at this size.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# DONT_USE_CELLS comes from make's command line (flow/flow.mk), because the platform assigns it with '='.

# FLOORPLAN
# flow/floorplan.py writes DIE_AREA and CORE_AREA from the synthesized area.
-include $(WORK_HOME)/floorplan-$(FLOW_VARIANT).mk

export FOOTPRINT_TCL = $(RDIR_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RDIR_FLOW)/macros.tcl
export PDN_TCL = $(RDIR_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(RDIR_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PARASITICS
export LAYER_PARASITICS_FILE = $(RDIR_FLOW)/parasitics.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location once cells are placed; flow/scan_stitch.tcl also connects the supplies
# of the buffers that placement added, which have none until a global_connect
export POST_GLOBAL_PLACE_TCL = $(RDIR_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(RDIR_FLOW)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(RDIR_FLOW)/connect.tcl
export PRE_DETAIL_PLACE_TCL = $(RDIR_FLOW)/detail_place.tcl
# One site of room on each side of every cell at legalization, for pin access on M1 and M2: run r11's first
# detailed-route pass left 8,748 end-of-line keep-out violations on M2 alone. Logic takes about 30% of the
# room beside the macros, so the padding costs no core area.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# CLOCK TREE
# An SLVT BUFx12 tree with leaf clusters of up to 24 sinks within 60 um: the LVT tree with the default clusters
# reached 434 ps at the slow corner. CTS_ARGS replaces the flow's own arguments.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
                  -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(RDIR_FLOW)/pre_cts.tcl
# The SDC is read again after the tree, so that port budgets count from the built tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RDIR_FLOW)/post_cts.tcl
# Hold inside the block reads 4 to 6 ps worse in flat timing of the tile, so repair leaves 10 ps.
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(RDIR_FLOW)/global_route.tcl

# DETAILED ROUTE
# Two passes (0 and 1), for a first full pass to GDS: in run r13 the router's first pass took 58 minutes on
# 8 threads and left 24,560 violations, and its second pass needed 9 minutes for every tenth of the block.
export DETAILED_ROUTE_END_ITERATION = 1
