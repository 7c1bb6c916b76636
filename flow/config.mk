export DESIGN_NAME     = jpf
export DESIGN_NICKNAME = jpf
export PLATFORM        = asap7

# Sources
VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export VERILOG_FILES
export SDC_FILE            = constraints/jpf_flow.sdc
# The later stages unset SDC_FILE, and the clock-tree hook reads the constraints again.
export JPF_FLOW_SDC       := $(SDC_FILE)
export SYNTH_HDL_FRONTEND  = slang

# ORFS takes the ABC clock from the first -period in the SDC, which is a variable there.
export ABC_CLOCK_PERIOD_IN_PS = 943

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first so that flops and clock buffers are LVT. The stock adder map
# (FAx1, HAxp5) and ABC inside Yosys's own synth give slow carry chains at this size.
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0

# Floorplan
# Core 327.24 x 218.16 um (6060 sites by 808 rows, 3:2) inside a 2.16 um margin.
# The retimed base netlist has 23,421 um2 of standard cells after the scan
# swap. At 50% by the specification's definition they need 46,842 um2 of free
# core, and the macros with their halos and the keep-out with its halo take
# 24,529 um2 more.
export DIE_AREA          = 0 0 331.56 222.48
export CORE_AREA         = 2.16 2.16 329.40 220.32
export FOOTPRINT_TCL     = flow/floorplan.tcl
export PIN_ORDER_FILE    = flow/jpf.pins
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_HALO        = 2
export MACRO_PLACE_HALO  = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export KEEPOUT_SIZE      = 25
export KEEPOUT_HALO      = 2
export UTILIZATION_TARGET = 50
export PDN_TCL           = flow/pdn.tcl

# Placement
# Global placement is driven by routability alone, and the resize stage right
# after repairs the design on the real placement. Routability-driven at 8
# threads, global placement takes 15 minutes, the resize stage 20 and detailed
# placement 5, to -278 ps (TNS -171.4 ns) on core_clk. Timing-driven, the
# stock script first removes every buffer but the held scan_en tree (15,609),
# which gives select nets such as the egress FIFO's read pointer their full
# fanout again (3,355 pins), and its first repair then spent over 8 minutes in
# their parasitics without a line of progress at 4 threads. With every buffer
# held, that repair stops with RSZ-3006.
export PLACE_DENSITY      = 0.62
# The descriptor queue's flops are placed as two arrays before global
# placement, one slot a row.
export PRE_GLOBAL_PLACE_TCL = flow/queue_array.tcl
# The base's south channel mouths are kept at half density for global
# placement (runs/29_south_channel_mouths.rst). The final revision sets 0.
export SOUTH_MOUTH_DENSITY ?= 50
export GPL_TIMING_DRIVEN  = 0
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export SCAN_CHAINS        = 12
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl
# Slew and capacitance are repaired with a margin from the resize stage on, so
# that the repair after routing is small. Without it the third pass left 2,502
# slew misses at SS on the routed layout.
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# Clock trees
# BUFx12f in LVT on M5 wire estimates, with the SRAMs as sinks of the tree.
# The hook balances the clock gates' branches against the register tree,
# repairs setup and hold, and keeps a non-default rule on the trunks only.
export PRE_CTS_TCL            = flow/clock_tree.tcl
export POST_CTS_TCL           = flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr root_only \
                                -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L
# Hold is repaired 5 ps past zero, for the difference between estimated and
# extracted parasitics.
export HOLD_SLACK_MARGIN      = 5

# Global routing
# The flow's own repair after global routing would run setup repair without
# a bound, so the hook repairs instead, as after the clock trees. Routing must
# end without overflow, and detailed routing starts only from such a route.
# The ASAP7 technology LEF has no antenna rules, so antenna repair has nothing
# to judge and is skipped.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = flow/route_setup.tcl
# The router stops at the first pass without overflow. The base's route takes
# over 30 passes, so the router may take 80.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 80 -congestion_report_iter_step 5 -verbose
export SKIP_ANTENNA_REPAIR     = 1
export POST_GLOBAL_ROUTE_TCL   = flow/route_repair.tcl

# Routing
# M1 carries the cells' pins and rails, so signal routing starts on M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Detailed routing stops after iteration 16 and writes its database, and the
# ECO's detailed route then goes on from it to its own end iteration. The
# router writes nothing until it ends, and on this design its iterations 0
# to 16 take over four hours and can leave a short that later iterations
# only circle, so the database is saved once the violations are down to a few.
export DETAILED_ROUTE_END_ITERATION = 16

# Reports
export PRE_FINAL_REPORT_TCL  = flow/layer_rc.tcl
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl

# The stock metrics report at the end of every stage times the whole design
# again, about eight minutes a stage at this size, and nothing reads it.
export SKIP_REPORT_METRICS = 1

# Fixed thread count, so that runs repeat
export NUM_CORES = 8
