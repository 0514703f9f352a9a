# Partition stages

PARTITION_RESULTS = $(call results,lfc_partition)
# What the flow reads of the constraints; the mode files are for sign-off
PARTITION_CONSTRAINTS = $(addprefix $(PROJECT)/constraints/lfc_partition/,flow.sdc margins.sdc ports.sdc crossings.sdc) \
  /opt/signoff/sdc.tcl
PARTITION_LIBRARY = $(PROJECT)/flow/common/placement.tcl $(PROJECT)/flow/common/scan.tcl \
  $(PROJECT)/flow/lfc_partition/setup.tcl

$(eval $(call flow_stage,partition,lfc_partition,synth,,synth,\
  do-yosys-canonicalize do-yosys do-1_synth,\
  $(PARTITION_RESULTS)/1_synth.odb $(PARTITION_RESULTS)/1_2_yosys.v,\
  $(PARTITION_CONSTRAINTS)))

$(eval $(call flow_stage,partition,lfc_partition,floorplan,synth,floorplan,\
  do-floorplan,\
  $(PARTITION_RESULTS)/2_floorplan.odb,\
  $(PARTITION_LIBRARY) $(PROJECT)/flow/lfc_partition/pins.tcl))

# Global placement, where the scan chains are stitched
$(eval $(call flow_stage,partition,lfc_partition,gplace,floorplan,place,\
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,\
  $(PARTITION_RESULTS)/3_3_place_gp.odb,\
  $(PARTITION_LIBRARY) $(PROJECT)/flow/lfc_partition/scan.tcl))

$(eval $(call flow_stage,partition,lfc_partition,place,gplace,place,\
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,\
  $(PARTITION_RESULTS)/3_place.odb))

$(eval $(call flow_stage,partition,lfc_partition,cts,place,cts,\
  do-cts,\
  $(PARTITION_RESULTS)/4_cts.odb,\
  $(PARTITION_CONSTRAINTS)))

# Global route alone, where congestion and the repaired timing are judged, after the bank
# inputs on long nets get their antenna diodes
$(eval $(call flow_stage,partition,lfc_partition,grt,cts,grt,\
  do-5_1_grt,\
  $(PARTITION_RESULTS)/5_1_grt.odb,\
  $(PROJECT)/flow/common/antenna.tcl))

$(eval $(call flow_stage,partition,lfc_partition,route,grt,route,\
  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,\
  $(PARTITION_RESULTS)/5_route.odb))

# The last slew, capacitance and timing misses of the extracted routing are repaired on the
# routed database, ahead of the final report
$(eval $(call flow_stage,partition,lfc_partition,final,route,final,\
  do-6_1_fill do-6_1_fill.sdc \
    run RUN_SCRIPT=$(PROJECT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
    do-6_final.sdc do-6_report do-gds,\
  $(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.gds $(PARTITION_RESULTS)/6_final.v,\
  $(PROJECT)/flow/common/eco_extract.tcl $(PROJECT)/flow/common/eco.tcl $(PROJECT)/flow/common/spef.tcl $(PROJECT)/flow/lfc_partition/eco_constraints.tcl \
    $(PARTITION_CONSTRAINTS)))

# Views of the partition for the top: an abstract and a timing model per corner, each corner
# written in an OpenROAD session of its own. They come from the routed partition, with its
# layout and netlist; PARTITION_VIEW_STAGE=place or grt gives earlier views, so that the top
# can be tried before the partition is routed.
PARTITION_VIEWS_DIR = $(BUILD)/lfc_partition/views
PARTITION_VIEW_STAGE ?= final
PARTITION_VIEW_SOURCE = $(word 2,$(subst :, ,$(filter $(PARTITION_VIEW_STAGE):%,place:3_place grt:5_1_grt final:6_final)))
$(foreach corner,slow typ fast,$(eval $(call flow_stage,partition,lfc_partition,view-$(corner),$(PARTITION_VIEW_STAGE),place,\
  run RUN_SCRIPT=$(PROJECT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) \
    VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) VIEW_SDC=$(PROJECT)/constraints/lfc_partition/views.sdc VIEWS_DIR=$(PARTITION_VIEWS_DIR),\
  $(PARTITION_VIEWS_DIR)/lfc_partition_$(corner).lib $(PARTITION_VIEWS_DIR)/lfc_partition_$(corner)_latency.tcl \
    $(if $(filter slow,$(corner)),$(PARTITION_VIEWS_DIR)/lfc_partition.lef),\
  $(PROJECT)/flow/common/views.tcl $(PROJECT)/flow/common/spef.tcl $(PROJECT)/constraints/lfc_partition/views.sdc)))

.PHONY: partition-views
partition-views: partition-view-slow partition-view-typ partition-view-fast

# Checks of the globally placed partition, the database that CI keeps for the early sign-off.
# Every check runs, and the target fails at the end if any of them failed.
PARTITION_PLACED = $(BUILD)/lfc_partition/placed.odb
PARTITION_MODES = flow func shift capture mbist
partition_check = CHECK_DATABASE=$(PARTITION_PLACED) $(call orfs,lfc_partition) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: partition-checks
partition-checks: partition-gplace
	cp $(PARTITION_RESULTS)/3_3_place_gp.odb $(PARTITION_PLACED)
	failed=""; \
	for mode in $(PARTITION_MODES); do \
	  CHECK_MODE=$$mode CHECK_SDC=constraints/lfc_partition/$$mode.sdc \
	    $(call partition_check,$(PROJECT)/flow/common/check_constraints.tcl,check_$$mode) || failed="$$failed $$mode"; \
	done; \
	$(call partition_check,$(PROJECT)/flow/common/check_placed.tcl,check_placed) || failed="$$failed placed"; \
	$(call partition_check,$(PROJECT)/scripts/check_floorplan.py,check_floorplan) || failed="$$failed floorplan"; \
	if [ -n "$$failed" ]; then echo "partition-checks: failed:$$failed"; exit 1; fi; \
	echo "partition-checks: all passed"

# CI: the partition through global placement, then its checks
.PHONY: ci-flow
ci-flow: partition-checks

# Placed timing at the slow corner: failing register groups, worst paths and the bank paths
.PHONY: partition-place-report
partition-place-report: partition-place
	$(call orfs,lfc_partition) run RUN_SCRIPT=$(PROJECT)/flow/lfc_partition/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_timing REPORT_SOURCE=3_place CORNERS=slow
	cp $(call logs,lfc_partition)/report_timing.log $(call reports,lfc_partition)/3_place_timing.rpt

# Pictures of the placed partition and of its routing congestion. Usable tracks per routing
# cell of 7.2 um follow the layer adjustments in flow/common/fastroute.tcl.
PARTITION_REPORTS = $(call reports,lfc_partition)
PARTITION_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

.PHONY: partition-place-image
partition-place-image: partition-place
	$(call orfs,lfc_partition) run RUN_SCRIPT=$(PROJECT)/flow/lfc_partition/image.tcl RUN_LOG_NAME_STEM=image \
	  IMAGE_SOURCE=3_place
	$(PYTHON_EXE) $(PROJECT)/flow/common/layout_image.py $(PARTITION_REPORTS)/3_place.def \
	  $(PARTITION_REPORTS)/3_place.png 1200 $(PARTITION_LEFS)
	$(PYTHON) $(PROJECT)/flow/common/congestion_map.py $(PARTITION_REPORTS)/3_place.guide \
	  $(PARTITION_REPORTS)/3_place_congestion.png Metal2:5.25 Metal3:9.4 Metal4:12.75 Metal5:14.45

# Hand-off: GDS, LEF, Liberty and SPEF per corner, the netlist and the netlist that LVS reads,
# and one plain SDC per mode, written from the final database of a level
HANDOFF = $(BUILD)/handoff
MODES = func shift capture mbist
define handoff_level
.PHONY: $(1)-handoff
$(1)-handoff: $(1)-views
	rm -rf $(HANDOFF)/$(2)
	mkdir -p $(HANDOFF)/$(2)
	cp $(BUILD)/$(2)/views/$(2).gds $(BUILD)/$(2)/views/$(2).lef $(BUILD)/$(2)/views/$(2).v \
	  $(BUILD)/$(2)/views/$(2)_lvs.v \
	  $(foreach corner,slow typ fast,$(BUILD)/$(2)/views/$(2)_$(corner).lib $(BUILD)/$(2)/views/$(2)_$(corner).spef) \
	  $(HANDOFF)/$(2)/
	for mode in $(MODES); do \
	  $$(call orfs,$(2)) run RUN_SCRIPT=$(PROJECT)/flow/common/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$$$mode \
	    CORNERS=slow MODE_SDC=$(PROJECT)/constraints/$(2)/$$$$mode.sdc HANDOFF_SDC=$(HANDOFF)/$(2)/$(2)_$$$$mode.sdc; \
	done
	ls -l $(HANDOFF)/$(2)
endef
$(eval $(call handoff_level,partition,lfc_partition))

# Picture of the final partition, from the DEF that the final report writes
.PHONY: partition-final-image
partition-final-image: partition-final
	LAYOUT_LAYERS=Metal2.drawing,Metal3.drawing,OUTLINE $(PYTHON_EXE) $(PROJECT)/flow/common/layout_image.py $(PARTITION_RESULTS)/6_final.def \
	  $(PARTITION_REPORTS)/6_final.png 1200 $(PARTITION_LEFS)
