export DESIGN_NAME = attn_engine
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
# The flow times both modes in one session with scan_en free. Sign-off reads func.sdc and shift.sdc.
export SDC_FILE = constraints/flow.sdc
export FLOW_SDC = constraints/flow.sdc

export MEMORY_MACROS = fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MEMORY_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MEMORY_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner. Later stages time and repair the slow and the fast corner together.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. The stock adder map and Yosys's own ABC pass give
# slow adders at this clock, so both are off and the flow's ABC run maps for delay.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = flow/synth.tcl
# The platform's area script maps for delay as well, and gave fewer cells than the speed script here.
export ABC_AREA = 1

# FLOORPLAN
# The outline was frozen with the RTL: the core of 256.608 by 171.180 um gave 55.95% utilization to the
# netlist of run r3, within a 2.16 um margin.
export DIE_AREA = 0 0 260.928 175.500
export CORE_AREA = 2.16 2.16 258.768 173.340
export UTILIZATION_TARGET = 0.56
export ASPECT_RATIO = 1.5
export CHANNEL_UM = 15
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Timing repair before placement works on wire-load estimates and took minutes, so the floorplan only
# removes the synthesis buffers and timing is repaired once cells have places.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FOOTPRINT_TCL = flow/floorplan.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_channels.tcl

# ROUTING LAYERS
# Signals route on M2 to M7, with M1 inside the cells. M8 and M9 carry only supply.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
# The placer's timing mode is off: with the routability mode it took 43 of the 50 minutes of global
# placement (run r1). The routability mode is on since run r23. Without it (runs r2 to r22) global routing
# needed 46 extra rip-up iterations to clear overflow, and the 344 nets that it routed more than 50 um
# beyond 1.3 times their half perimeter clustered round the north-edge memories and in front of the code
# memories (run r21). They carry 132 of the 136 nets of sign-off's slew misses at SS and the net that costs
# the worst setup path 214 ps (run r21: 243 um of wire over a half perimeter of 78 um, by the zero memory).
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = flow/place_post.tcl
export SCAN_CHAINS = 8

# CLOCK TREE
# The tree is built of LVT BUFx12 and routed from M5 up. Repair waits for the hook after the tree, where
# the constraints are read again with the tree's mean arrival.
export MIN_CLK_ROUTING_LAYER = M5
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Layer capacities for global routing (flow/grt_pre.tcl).
export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl
# The flow's repair at global routing took about 45 minutes for setup, and its hold pass reroutes after each
# move (about 2.4 s an endpoint, some 4 hours here). Timing is repaired on the routed database instead
# (flow/eco.tcl), with extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 30

# FINISHING
export PRE_FINAL_REPORT_TCL = flow/final_rc.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1
