# Top flow settings

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LEVEL_DIR := $(PROJECT)/flow/lfc_top
export COMMON_DIR := $(PROJECT)/flow/common

export DESIGN_NAME = lfc_top
export DESIGN_NICKNAME = lfc_top
export PLATFORM = ihp-sg13g2

# Hardened partition: its abstract and timing views, one corner each
export PARTITION_VIEWS ?= $(PROJECT)/build/lfc_partition/views
PARTITION_LEF = $(PARTITION_VIEWS)/lfc_partition.lef

# Cosine table and output buffer macros, read from the kit where they lie
export COSINE_MASTER = RM_IHPSG13_1P_1024x16_c2_bm_bist
export FIFO_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = $(COSINE_MASTER) $(FIFO_MASTER)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PARTITION_LEF)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(wildcard $(PARTITION_VIEWS)/lfc_partition.gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(PARTITION_VIEWS)/lfc_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(PARTITION_VIEWS)/lfc_partition_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(PARTITION_VIEWS)/lfc_partition_typ.lib

# Repair setup at the slow corner and hold at the fast one
export CORNERS = slow fast

# Synthesis. Every module named in a Liberty view is a black box, so the partition and
# the SRAMs are known by their views alone. The partition's RTL is left out, because its
# bank wrapper names a macro that the top does not read.
TOP_UNITS = lfc_pkg lfc_top scan_clock_control motion_unit stream_merger \
  output_fifo ring_node jtag_tap mbist_controller lfc_clock_gate lfc_clock_mux \
  lfc_reset_sync lfc_sync lfc_sram_1p1024x16 lfc_sram_2p512x32
export VERILOG_FILES = $(foreach unit,$(TOP_UNITS),$(PROJECT)/rtl/$(unit).sv)
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export SDC_FILE = $(PROJECT)/constraints/lfc_top/flow.sdc

# The same file under a name of its own: ORFS unsets SDC_FILE after synthesis
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 9708
export ABC_AREA = 1

# Map against the slow corner, which sign-off times
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
#
# The die follows the partition outline in the order of the data flow, west to east:
# a margin for the ring and scan pins, partitions 0 and 1 with a channel between
# them, the top's own region, partitions 2 and 3 with the same channel, and the east
# margin. Below the partitions, 26.46 um (seven rows) take the pixel wires with their port
# buffers and one pair of TopMetal2 straps, which feeds those rows, since the partitions'
# TopMetal1 obstruction leaves nothing else to reach. Above them, 90.72 um (24 rows) carry
# the links between the partitions and the top region, about 120 signals of each partition
# on Metal3 and Metal5, two partitions side by side next to the top region.
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PARTITION_LEF) 2>/dev/null)
export PARTITION_CHANNEL = 39.84
export TOP_REGION_WIDTH = 1200.00
export SOUTH_CHANNEL = 26.46
export NORTH_CHANNEL = 90.72
DIE_WIDTH := $(shell echo $(PARTITION_SIZE) | awk '{ printf "%.2f", 4 * $$1 + 4 * $(PARTITION_CHANNEL) + $(TOP_REGION_WIDTH) }')
DIE_HEIGHT := $(shell echo $(PARTITION_SIZE) | awk '{ printf "%.2f", $$2 + $(SOUTH_CHANNEL) + $(NORTH_CHANNEL) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 4.80 3.78 $(shell echo $(DIE_WIDTH) | awk '{ printf "%.2f", $$1 - 4.80 }') $(shell echo $(DIE_HEIGHT) | awk '{ printf "%.2f", $$1 - 3.78 }')
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/keepout.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/taps.tcl

# Pin channels around the SRAMs, and the keep-out on their sides, narrower on the
# pin side where the capture registers sit
export SRAM_PIN_CHANNEL = 80
export SRAM_HALO = 20
export SRAM_PIN_HALO = 5

# Placement. The top's chains are stitched after global placement, one on each phase,
# and setup is repaired once the long links are buffered.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0

# Place without the routability loop. Its estimate counted 69% of the top's tiles overflowed,
# inflated the cells by 117% and diverged (GPL-0305, run 038), while the top's cells fill only
# a small part of the strip beside the partitions and its global route has no overflow.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan.tcl
export POST_RESIZE_TCL = $(LEVEL_DIR)/repair.tcl

# Keep repair from cloning the clock gates: shift.sdc names the phase clocks on the gates' own
# outputs, and a clone left partitions on the ungated clock in shift
export SKIP_GATE_CLONING = 1

# Leave out the flow's metric reports. In run 022 the global-route report's register-to-register
# report_checks ran for an hour without an end, as OpenSTA does when an input gates the clock
# ahead of a port's reference pin; sign-off and the project's reports time the stages instead.
export SKIP_REPORT_METRICS = 1

# Clock tree: the kit's fanout limit of 8 binds the tree too. The trunks to the partitions run
# about 5 mm, where buffers every 100 um gave 4.1 ns of latency at the partition clock pins and
# 6.5 ns at the top's registers once balanced; 400 um is nearer the best spacing of a
# repeated wire here.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_wires.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 0.10

# Global routing, after the partition pins get their antenna diodes
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/antenna.tcl

# Routing and fill: decap cells break Metal1 spacing here
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Routed-database repair: reroute all nets of an SRAM or partition that the repair reaches,
# since the incremental route found no access point at the output FIFO's pins otherwise
export ECO_MACRO_REROUTE = 1
# and hold the fast corner 0.05 ns clear, since the rerouted hold buffers of run 027 lost 0.06 ns
# against the repair's estimate (-0.039 ns at sign-off on the output FIFO's BIST address)
export ECO_HOLD_MARGIN = 0.05
