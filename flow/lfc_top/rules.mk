# Top stages

TOP_RESULTS = $(call results,lfc_top)
TOP_REPORTS = $(call reports,lfc_top)

# The partition's placed views; point PARTITION_VIEWS elsewhere to try other views. Every
# stage that times or places the partition reads them, so each lists them among its inputs.
PARTITION_VIEWS ?= $(BUILD)/lfc_partition/views
export PARTITION_VIEWS
TOP_VIEWS = $(addprefix $(PARTITION_VIEWS)/,lfc_partition.lef lfc_partition_slow.lib lfc_partition_typ.lib lfc_partition_fast.lib)
# The partition's mean register latency at each corner, against which the tree stage sets the
# delay ahead of each partition's clock pin
TOP_VIEW_LATENCIES = $(addprefix $(PARTITION_VIEWS)/,lfc_partition_slow_latency.tcl lfc_partition_fast_latency.tcl)

# What the flow reads of the constraints; the mode files are for sign-off and the timing report
TOP_CONSTRAINTS = $(PROJECT)/constraints/lfc_top/flow.sdc /opt/signoff/sdc.tcl
TOP_MODES = func shift capture mbist
TOP_LIBRARY = $(PROJECT)/flow/common/placement.tcl $(PROJECT)/flow/common/scan.tcl \
  $(PROJECT)/flow/lfc_top/setup.tcl

$(eval $(call flow_stage,top,lfc_top,synth,,synth,\
  do-yosys-canonicalize do-yosys do-1_synth,\
  $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_2_yosys.v,\
  $(TOP_CONSTRAINTS) $(TOP_VIEWS)))

$(eval $(call flow_stage,top,lfc_top,floorplan,synth,floorplan,\
  do-floorplan,\
  $(TOP_RESULTS)/2_floorplan.odb,\
  $(TOP_LIBRARY) $(PROJECT)/flow/lfc_top/pins.tcl $(TOP_VIEWS)))

# Global placement, where the top's chains are stitched
$(eval $(call flow_stage,top,lfc_top,gplace,floorplan,place,\
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,\
  $(TOP_RESULTS)/3_3_place_gp.odb,\
  $(TOP_LIBRARY) $(TOP_VIEWS)))

$(eval $(call flow_stage,top,lfc_top,place,gplace,place,\
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,\
  $(TOP_RESULTS)/3_place.odb,\
  $(TOP_VIEWS)))

$(eval $(call flow_stage,top,lfc_top,cts,place,cts,\
  do-cts,\
  $(TOP_RESULTS)/4_cts.odb,\
  $(TOP_CONSTRAINTS) $(TOP_VIEWS) $(TOP_VIEW_LATENCIES)))

# Global route alone, where congestion and the repaired timing are judged
$(eval $(call flow_stage,top,lfc_top,grt,cts,grt,\
  do-5_1_grt,\
  $(TOP_RESULTS)/5_1_grt.odb,\
  $(PROJECT)/flow/lfc_top/antenna.tcl $(PROJECT)/flow/common/antenna.tcl))

$(eval $(call flow_stage,top,lfc_top,route,grt,route,\
  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,\
  $(TOP_RESULTS)/5_route.odb))

# The last slew, capacitance and timing misses of the extracted routing are repaired on the
# routed database, as at the partition. The GDS merge takes the routed partition's layout from
# its views.
$(eval $(call flow_stage,top,lfc_top,final,route,final,\
  do-6_1_fill do-6_1_fill.sdc \
    run RUN_SCRIPT=$(PROJECT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
    do-6_final.sdc do-6_report do-gds,\
  $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v,\
  $(PROJECT)/flow/common/eco_extract.tcl $(PROJECT)/flow/common/eco.tcl $(PROJECT)/flow/common/spef.tcl \
  $(TOP_CONSTRAINTS) $(PARTITION_VIEWS)/lfc_partition.gds))

# Placed timing of every mode at the slow corner, and a picture of the placed strip
TOP_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
  $(PARTITION_VIEWS)/lfc_partition_slow.lib

.PHONY: top-place-timing top-place-image
top-place-timing: top-place
	for mode in $(TOP_MODES); do \
	  TOP_MODE=$$mode TOP_DATABASE=$(TOP_RESULTS)/3_place.odb TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" \
	    $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(PROJECT)/flow/lfc_top/report_timing.tcl \
	    > $(TOP_REPORTS)/place_timing_$$mode.rpt 2>&1; \
	  grep '^mode ' $(TOP_REPORTS)/place_timing_$$mode.rpt; \
	done

# KLayout reads no macro from a LEF given after the kit's SRAM LEFs, so the partition's goes first
TOP_IMAGE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PARTITION_VIEWS)/lfc_partition.lef \
  $(foreach sram,RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

top-place-image: top-place
	TOP_DATABASE=$(TOP_RESULTS)/3_place.odb TOP_DEF=$(TOP_RESULTS)/3_place.def \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(PROJECT)/flow/lfc_top/write_def.tcl
	$(PYTHON_EXE) $(PROJECT)/flow/lfc_top/image.py $(TOP_RESULTS)/3_place.def $(TOP_REPORTS)/3_place.png $(TOP_IMAGE_LEFS)

# Views of the routed block for the chip: an abstract, a timing model per corner in a session
# of its own, and its layout, netlist and parasitics
TOP_VIEWS_DIR = $(BUILD)/lfc_top/views
$(foreach corner,slow typ fast,$(eval $(call flow_stage,top,lfc_top,view-$(corner),final,place,\
  run RUN_SCRIPT=$(PROJECT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) \
    VIEW_SOURCE=6_final VIEW_SDC=$(PROJECT)/constraints/lfc_top/views.sdc VIEWS_DIR=$(TOP_VIEWS_DIR),\
  $(TOP_VIEWS_DIR)/lfc_top_$(corner).lib $(if $(filter slow,$(corner)),$(TOP_VIEWS_DIR)/lfc_top.lef),\
  $(PROJECT)/flow/common/views.tcl $(PROJECT)/flow/common/spef.tcl $(PROJECT)/constraints/lfc_top/views.sdc)))

.PHONY: top-views
top-views: top-view-slow top-view-typ top-view-fast
$(eval $(call handoff_level,top,lfc_top))

# Picture of the final strip, from the DEF that the final report writes
.PHONY: top-final-image
top-final-image: top-final
	$(PYTHON_EXE) $(PROJECT)/flow/lfc_top/image.py $(TOP_RESULTS)/6_final.def $(TOP_REPORTS)/6_final.png $(TOP_IMAGE_LEFS)
