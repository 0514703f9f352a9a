# Partition flow settings

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LEVEL_DIR := $(PROJECT)/flow/lfc_partition
export COMMON_DIR := $(PROJECT)/flow/common

export DESIGN_NAME = lfc_partition
export DESIGN_NICKNAME = lfc_partition
export PLATFORM = ihp-sg13g2

# Bank macro, read from the kit where it lies
export BANK_MASTER = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK_MASTER).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK_MASTER).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK_MASTER)_typ_1p20V_25C.lib

# Repair setup at the slow corner and hold at the fast one
export CORNERS = slow fast

# Synthesis
# The partition's own units, so that a change to a unit of the top alone leaves its stages as
# they are
PARTITION_UNITS = lfc_pkg lfc_partition bank_control coder_lane lfc_clock_mux lfc_reset_sync \
  lfc_sram_1p1024x64 lfc_sync mbist_engine packer pixel_input predictor ring_node writeback_buffer
export VERILOG_FILES ?= $(foreach unit,$(PARTITION_UNITS),$(PROJECT)/rtl/$(unit).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT)/constraints/lfc_partition/flow.sdc

# The same file under a name of its own: ORFS unsets SDC_FILE after synthesis
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 9708
export ABC_AREA = 1

# Map against the slow corner, which sign-off times
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
#
# Outline for the specification's 54% utilization: run 017's routed partition has 815,544 um2
# of final cells (antenna diodes left out), which need 1,510,267 um2 of core less the four banks
# (1,055,785 um2), so a core of 2.566 mm2. 244 rows of 5,796 sites (2,782.08 by 922.32 um) give that, with a die
# of 2,801.28 by 937.44 um at 2.99:1. The exact 3:1 dies on the row grid either side of it
# fill 53.6% and 54.4%, too close to the half-point limits for a netlist that still changes.
# Margins of 20 sites and two rows hold the pins clear of the rails.
export DIE_AREA = 0 0 2801.28 937.44
export CORE_AREA = 9.60 7.56 2791.68 929.88
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/keepout.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Keep-out around each bank: on the sides that face logic, and narrower on the
# pin side, where the read capture and write data registers sit in the channel
export BANK_HALO = 20
export BANK_PIN_HALO = 5

# Rows along each pin row of the east banks that stay open for their registers, where the
# rest of that channel is blocked
export BANK_REGISTER_BAND = 40

# Placement. Scan chains are stitched after global placement, by the flops' places.
# Timing-driven global placement keeps the predictor's long paths together: without it
# they missed by 1.95 ns after repair, with it the worst path missed by 0.10 ns.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place.tcl

# Clock tree: the kit's fanout limit of 8 binds the tree too
# A buffer distance of 200 um gave 1.95 ns of latency at the slow corner, against 2.41 ns at
# 100 um, with every bank still inside its advance window (run 009)
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LEVEL_DIR)/bank_clock_detach.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl
# Slew and capacitance margins for repair: without them the extracted routing broke the
# capacitance limit on five buffers and a bank output, and the slew limit on a bank input
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Hold margin: at 0.05 ns the fast corner still missed by 0.038 ns at global route (run 009)
export HOLD_SLACK_MARGIN = 0.10

# Global routing, after the bank inputs on long nets get their antenna diodes
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/antenna.tcl

# Routing and fill: decap cells break Metal1 spacing here
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
