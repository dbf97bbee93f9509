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


PARTITION_FLOW := flow/common.tcl flow/tracks.tcl flow/scan.tcl flow/reports.tcl flow/partition/settings.tcl

.PHONY: all synth-partition synth-top floorplan-partition scan-partition pdn-partition place-partition \
	check-partition eqcheck-partition early-partition early-top design-partition design-top ci signoff

all: place-partition synth-top

# SYNTHESIS
synth-partition: $(PARTITION)/1_synth.v
synth-top: $(TOP)/1_synth.v

$(PARTITION)/1_synth.v: $(PARTITION_RTL) constraints/rop_partition.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,rop_partition,constraints/rop_partition.sdc,$(PARTITION),$(PARTITION_RTL),,)

# The partition is a black box until its timing view exists.
$(TOP)/1_synth.v: $(TOP_RTL) constraints/rop_top.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,rop_top,constraints/rop_top.sdc,$(TOP),$(TOP_RTL),rop_partition,)

# PARTITION LAYOUT
floorplan-partition: $(PARTITION)/2_1_floorplan.odb
scan-partition: $(PARTITION)/2_2_scan_replace.odb
pdn-partition: $(PARTITION)/2_3_pdn.odb
place-partition: $(PARTITION)/3_3_place.odb

$(PARTITION)/2_1_floorplan.odb: $(PARTITION)/1_synth.v flow/partition/floorplan.tcl $(PARTITION_FLOW) constraints/rop_partition.sdc
	$(call layout,rop_partition,flow/partition/floorplan.tcl,2_1_floorplan)

$(PARTITION)/2_2_scan_replace.odb: $(PARTITION)/2_1_floorplan.odb flow/partition/scan_replace.tcl
	$(call layout,rop_partition,flow/partition/scan_replace.tcl,2_2_scan_replace)

$(PARTITION)/2_3_pdn.odb: $(PARTITION)/2_2_scan_replace.odb flow/partition/pdn.tcl
	$(call layout,rop_partition,flow/partition/pdn.tcl,2_3_pdn)

$(PARTITION)/3_3_place.odb: $(PARTITION)/2_3_pdn.odb flow/partition/place.tcl flow/partition/scan_stitch.tcl
	$(call layout,rop_partition,flow/partition/place.tcl,3_3_place)

# CHECKS
check-partition: $(PARTITION)/3_3_place.odb
	CHECK_LEVEL=partition CHECK_DEF=$(PARTITION)/3_3_place.def $(LAYOUT) flow/check_floorplan.tcl

eqcheck-partition: $(PARTITION)/3_3_place.odb
	$(call equivalence,rop_partition,rop_partition,$(PARTITION_RTL),$(PARTITION)/3_3_place.v)

early-partition: $(PARTITION)/3_3_place.odb
	signoff run signoff/rop_partition.toml --early $(PARTITION)/3_3_place.def

early-top: $(TOP)/1_synth.v
	signoff run signoff/rop_top.toml --early $(TOP)/1_synth.v

design-partition:
	signoff run signoff/rop_partition.toml --only lock,design,bench

design-top:
	signoff run signoff/rop_top.toml --only lock,design,bench

# CONTINUOUS INTEGRATION
ci: design-partition design-top place-partition check-partition eqcheck-partition early-partition early-top

# SIGN-OFF
signoff:
	signoff run signoff/rop_partition.toml
	signoff run signoff/rop_top.toml
