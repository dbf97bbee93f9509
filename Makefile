THREADS ?= 2
BUILD ?= build

include tools/tools.mk

PARTITION := $(BUILD)/rop_partition
TOP := $(BUILD)/rop_top

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PARTITION_RTL := $(call design_files,designs/rop_partition.json)
TOP_RTL := $(call design_files,design.json)

include tools/checks.mk
include model/model.mk

COMMON_FLOW := flow/common.tcl flow/tracks.tcl flow/scan.tcl flow/reports.tcl
CORNER_FLOW := $(COMMON_FLOW) flow/layout.tcl
PARTITION_FLOW := $(COMMON_FLOW) flow/partition/settings.tcl
TOP_FLOW := $(COMMON_FLOW) flow/top/settings.tcl

# The top's stages read the partition's views.
PARTITION_VIEWS := $(PARTITION)/rop_partition.lef $(PARTITION)/rop_partition_slow.lib
$(TOP)/%: export PARTITION_LEF = $(PARTITION)/rop_partition.lef
$(TOP)/%: export PARTITION_LIB = $(PARTITION)/rop_partition_slow.lib

.PHONY: all synth-partition synth-top floorplan-partition scan-partition pdn-partition place-partition \
	cts-partition route-partition finish-partition gds-partition abstract-partition \
	floorplan-top scan-top pdn-top place-top cts-top route-top finish-top gds-top \
	check-partition check-partition-bad check-top check-top-bad equivalence-partition \
	early-partition early-top design-partition design-top picture-partition picture-top ci tools-present signoff

all: gds-partition gds-top

# SYNTHESIS
synth-partition: $(PARTITION)/1_synth.v
synth-top: $(TOP)/1_synth.v

$(PARTITION)/1_synth.v: $(PARTITION_RTL) constraints/rop_partition.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,rop_partition,constraints/rop_partition.sdc,$(PARTITION),$(PARTITION_RTL),,)

# The partition stays a black box, so that the top can be synthesized before the partition's views exist.
$(TOP)/1_synth.v: $(TOP_RTL) constraints/rop_top.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,rop_top,constraints/rop_top.sdc,$(TOP),$(TOP_RTL),rop_partition,)

# PARTITION LAYOUT
floorplan-partition: $(PARTITION)/2_1_floorplan.odb
scan-partition: $(PARTITION)/2_2_scan_replace.odb
pdn-partition: $(PARTITION)/2_3_pdn.odb
place-partition: $(PARTITION)/3_3_place.odb
cts-partition: $(PARTITION)/4_1_cts.odb
route-partition: $(PARTITION)/5_2_route.odb
finish-partition: $(PARTITION)/6_final.odb
gds-partition: $(PARTITION)/6_final.gds
abstract-partition: $(PARTITION_VIEWS)

$(PARTITION)/2_1_floorplan.odb: $(PARTITION)/1_synth.v flow/partition/floorplan.tcl $(PARTITION_FLOW) constraints/rop_partition.sdc
	$(call layout,rop_partition,flow/partition/floorplan.tcl,2_1_floorplan)

$(PARTITION)/2_2_scan_replace.odb: $(PARTITION)/2_1_floorplan.odb flow/partition/scan_replace.tcl
	$(call layout,rop_partition,flow/partition/scan_replace.tcl,2_2_scan_replace)

$(PARTITION)/2_3_pdn.odb: $(PARTITION)/2_2_scan_replace.odb flow/partition/pdn.tcl
	$(call layout,rop_partition,flow/partition/pdn.tcl,2_3_pdn)

$(PARTITION)/3_3_place.odb: $(PARTITION)/2_3_pdn.odb flow/partition/place.tcl flow/partition/scan_stitch.tcl
	$(call layout,rop_partition,flow/partition/place.tcl,3_3_place)

$(PARTITION)/4_1_cts.odb: $(PARTITION)/3_3_place.odb flow/partition/cts.tcl $(CORNER_FLOW)
	$(call layout,rop_partition,flow/partition/cts.tcl,4_1_cts)

$(PARTITION)/5_2_route.odb: $(PARTITION)/4_1_cts.odb flow/partition/route.tcl
	$(call layout,rop_partition,flow/partition/route.tcl,5_2_route)

$(PARTITION)/6_final.odb: $(PARTITION)/5_2_route.odb flow/partition/finish.tcl
	$(call layout,rop_partition,flow/partition/finish.tcl,6_final)

$(PARTITION)/6_final.gds: $(PARTITION)/6_final.odb flow/gds_merge.py
	DEF_FILE=$(PARTITION)/6_final.def GDS_FILE=$@ python3 flow/gds_merge.py

# The views come from the finished layout, one corner a session.
$(PARTITION_VIEWS) &: $(PARTITION)/6_final.odb flow/partition/abstract.tcl
	ABSTRACT_STAGE=6_final $(call layout,rop_partition,flow/partition/abstract.tcl,abstract)

# TOP LAYOUT
floorplan-top: $(TOP)/2_1_floorplan.odb
scan-top: $(TOP)/2_2_scan_replace.odb
pdn-top: $(TOP)/2_3_pdn.odb
place-top: $(TOP)/3_3_place.odb
cts-top: $(TOP)/4_1_cts.odb
route-top: $(TOP)/5_2_route.odb
finish-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(PARTITION_VIEWS) flow/top/floorplan.tcl $(TOP_FLOW) constraints/rop_top.sdc
	$(call layout,rop_top,flow/top/floorplan.tcl,2_1_floorplan)

$(TOP)/2_2_scan_replace.odb: $(TOP)/2_1_floorplan.odb flow/top/scan_replace.tcl
	$(call layout,rop_top,flow/top/scan_replace.tcl,2_2_scan_replace)

$(TOP)/2_3_pdn.odb: $(TOP)/2_2_scan_replace.odb flow/top/pdn.tcl
	$(call layout,rop_top,flow/top/pdn.tcl,2_3_pdn)

$(TOP)/3_3_place.odb: $(TOP)/2_3_pdn.odb flow/top/place.tcl flow/top/scan_stitch.tcl
	$(call layout,rop_top,flow/top/place.tcl,3_3_place)

$(TOP)/4_1_cts.odb: $(TOP)/3_3_place.odb flow/top/cts.tcl $(CORNER_FLOW)
	$(call layout,rop_top,flow/top/cts.tcl,4_1_cts)

$(TOP)/5_2_route.odb: $(TOP)/4_1_cts.odb flow/top/route.tcl
	$(call layout,rop_top,flow/top/route.tcl,5_2_route)

$(TOP)/6_final.odb: $(TOP)/5_2_route.odb flow/top/finish.tcl
	$(call layout,rop_top,flow/top/finish.tcl,6_final)

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PARTITION)/6_final.gds flow/gds_merge.py
	DEF_FILE=$(TOP)/6_final.def GDS_FILE=$@ EXTRA_LEFS=$(PARTITION)/rop_partition.lef \
	  EXTRA_GDS=$(PARTITION)/6_final.gds python3 flow/gds_merge.py

# FLOORPLAN AND SCAN CHECKS
# Each bad case edits the placed design, and the check must then fail.
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_EDIT=$(3) $(LAYOUT) flow/check_floorplan.tcl

check-partition: $(PARTITION)/3_3_place.odb
	$(call check_floorplan,partition,$(PARTITION)/3_3_place.def,)

check-partition-bad: $(PARTITION)/3_3_place.odb
	! $(call check_floorplan,partition,$(PARTITION)/3_3_place.def,tests/cases/floorplan_bad_partition.tcl)

check-top: $(TOP)/3_3_place.odb
	PARTITION_LEF=$(PARTITION)/rop_partition.lef $(call check_floorplan,top,$(TOP)/3_3_place.def,)

check-top-bad: $(TOP)/3_3_place.odb
	! PARTITION_LEF=$(PARTITION)/rop_partition.lef $(call check_floorplan,top,$(TOP)/3_3_place.def,tests/cases/floorplan_bad_top.tcl)

# EQUIVALENCE OF THE PLACED PARTITION
equivalence-partition: $(PARTITION)/3_3_place.odb
	$(call equivalence,rop_partition,rop_partition,$(PARTITION_RTL),$(PARTITION)/3_3_place.v)

# SIGN-OFF
early-partition: $(PARTITION)/3_3_place.odb
	signoff run signoff/rop_partition.toml --early $(PARTITION)/3_3_place.def

early-top: $(TOP)/1_synth.v
	signoff run signoff/rop_top.toml --early $(TOP)/1_synth.v

design-partition:
	signoff run signoff/rop_partition.toml --only lock,design,bench

design-top:
	signoff run signoff/rop_top.toml --only lock,design,bench

# Every level from the checkout to GDS, the command at each level, then the own checks.
signoff: gds-partition abstract-partition gds-top
	signoff run signoff/rop_partition.toml
	signoff run signoff/rop_top.toml
	$(MAKE) check-partition check-top xcheck xcheck-routed latency

# PICTURES
picture-partition: $(PARTITION)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PARTITION)/6_final.def PICTURE_PNG=$(PARTITION)/6_final.png \
	  openroad -no_init -exit flow/picture.tcl

picture-top: $(TOP)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/6_final.def PICTURE_PNG=$(TOP)/6_final.png \
	  PARTITION_LEF=$(PARTITION)/rop_partition.lef openroad -no_init -exit flow/picture.tcl

# CONTINUOUS INTEGRATION
ci:
	.ci/run

tools-present:
	@for command in $(TOOL_COMMANDS) signoff openroad; do \
	  command -v $$command > /dev/null || { echo "not installed: $$command"; exit 1; }; \
	done
