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
  $(PARTITION_LIBRARY)))

$(eval $(call flow_stage,partition,lfc_partition,place,gplace,place,\
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,\
  $(PARTITION_RESULTS)/3_place.odb))

$(eval $(call flow_stage,partition,lfc_partition,cts,place,cts,\
  do-cts,\
  $(PARTITION_RESULTS)/4_cts.odb,\
  $(PARTITION_CONSTRAINTS)))

$(eval $(call flow_stage,partition,lfc_partition,route,cts,grt route,\
  do-route,\
  $(PARTITION_RESULTS)/5_route.odb))

$(eval $(call flow_stage,partition,lfc_partition,final,route,final,\
  do-finish do-gds,\
  $(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.gds $(PARTITION_RESULTS)/6_final.v))

# Views, one corner a session: with several corners loaded every view gets the slow clock-to-output
$(foreach corner,slow typ fast,$(eval $(call flow_stage,partition,lfc_partition,view-$(corner),final,generate_abstract,\
  do-generate_abstract CORNERS=$(corner),\
  $(PARTITION_RESULTS)/lfc_partition_$(corner).lib $(PARTITION_RESULTS)/lfc_partition.lef)))

.PHONY: partition-views
partition-views: partition-view-slow partition-view-typ partition-view-fast
