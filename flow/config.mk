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
# -nordff keeps the queues' read pointers as registers of their own: merged into the memories' read ports,
# they came back from memory_map under generated names that the RTL comparison could not pair.
export SYNTH_ARGS = -noabc -nordff
# The flow's script with flip-flops named after their registers, for the RTL comparison (see the script)
export SYNTH_SCRIPT = $(RDIR_FLOW)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1176

# DONT_USE_CELLS comes from make's command line (flow/flow.mk), because the platform assigns it with '='.

# FLOORPLAN
# The outline is frozen with the RTL (doc/plan.rst, Outline): 52% starting utilization at 1.5:1 from the
# frozen RTL's synthesis, derived once by flow/floorplan.py, with 2.16 um from die to core on each side.
export DIE_AREA = 0 0 252.936 170.100
export CORE_AREA = 2.160 2.160 250.776 167.940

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
# One site of room on each side of every cell, for pin access on M1 and M2: run r11's first detailed-route
# pass left 8,748 end-of-line keep-out violations on M2 alone. Global placement pads too, so that it spreads
# the cells as legalization will see them (run r13 padded only at legalization).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# The target density is the padded cells' mean density over the free room, plus their growth to the routed
# block (doc/plan.rst, Placement density): 0.44 at placement and 0.48 routed, where run r13 packed the logic
# north of the comb to the platform's 0.60 before padding.
export PLACE_DENSITY = 0.48

# Repair leaves 20% of the slew and capacitance limits, which routing took back in run r13 (worst 0.404 ns
# against 0.32 at SS)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
# An SLVT BUFx12 tree with leaf clusters of up to 24 sinks within 60 um: the LVT tree with the default clusters
# reached 434 ps at the slow corner. CTS_ARGS replaces the flow's own arguments.
# The tree is built for the nets of the two clock ports alone, so that the clock gates, cloned beside their
# registers by flow/pre_cts.tcl, stand at the leaf level with no tree of their own; their clusters are of up
# to 10 gates within 80 um. Buffers stand at most 40 um apart along the tree's wires: without them the tree
# stage of run r30 read 327.1 ps and 90.7 ps at SS (flow variant tF), with them 311.3 ps and 73.9 ps (tK).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
                  -macro_clustering_size 10 -macro_clustering_max_diameter 80 \
                  -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
                  -clk_nets {clk cfg_clk} -distance_between_buffers 40
export PRE_CTS_TCL = $(RDIR_FLOW)/pre_cts.tcl
# The SDC is read again after the tree, so that port budgets count from the built tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RDIR_FLOW)/post_cts.tcl
# Hold inside the block reads 4 to 6 ps worse in flat timing of the tile, so sign-off must leave 10 ps. Repair
# to 10 ps after the tree gave +3.8 ps at sign-off in run r13, so it repairs to 16.
export HOLD_SLACK_MARGIN = 16

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(RDIR_FLOW)/global_route.tcl
# Its clock-layer line (set_routing_layers -clock M4 and up) changed no guide in run r24: the leaf clock nets
# still took M2 and M3. It stays, so that run r24's layout is what this script builds. The leaf nets that
# break the clock-pin slew limit are split in the ECO stage (flow/clock_split.tcl).
# The flow's repair after global routing ends each round with an incremental route that stops on any overflow
# (GRT-0116 after 448 slew buffers in run r19), so the repair runs in a hook whose incremental routes leave the
# last few overflowing gcells to the detailed router.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(RDIR_FLOW)/post_global_route.tcl

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(RDIR_FLOW)/pre_detail_route.tcl
# The router runs its full passes, at the thread count that make's NUM_CORES pins (12 for the recorded runs).
