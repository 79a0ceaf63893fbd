export DESIGN_NAME = attn_engine
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE = constraints/func.sdc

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

# FLOORPLAN
export UTILIZATION_TARGET = 0.56
export ASPECT_RATIO = 1.5
export CORE_MARGIN_UM = 2.16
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
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SCAN_CHAINS = 8

# REPORTS
export SKIP_REPORT_METRICS = 1
