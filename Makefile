THREADS ?= 4
BUILD ?= build

include tools/tools.mk

PARTITION := $(BUILD)/rop_partition
TOP := $(BUILD)/rop_top

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PARTITION_RTL := $(call design_files,designs/rop_partition.json)
TOP_RTL := $(call design_files,design.json)

# RELEASED DESIGN
# The own checks, the hand-off and the views for sign-off read the final layouts of both levels and
# the RTL of rtl/.
FINAL_PARTITION ?= $(PARTITION)
FINAL_TOP ?= $(TOP)
CHECK_TOP_RTL ?= $(TOP_RTL)
CHECK_PARTITION_RTL ?= $(PARTITION_RTL)

include tools/checks.mk
include model/model.mk

.DEFAULT_GOAL := all

# CONTENT STAMPS
# Stages are redone when the content of their inputs or settings changes, never on dates alone: the
# build folder may be new or moved, and a checkout dates every file anew. Each stage's stamp holds
# the hashes of its inputs and its settings, and is rewritten only when those differ, so a touched
# but unchanged file redoes nothing.
.PHONY: FORCE
FORCE:

%.sha256: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(STAMP_SETTINGS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $(basename $@))"; fi

stamp = $(BUILD)/$(1)/stamps/$(2).sha256
STAMP_SETTINGS = threads=$(THREADS) platform=$(PLATFORM_DIR) pdk=$(PDK_ROOT) \
  synthesis=$(SYNTHESIS) layout=$(LAYOUT) hold_repair=$(HOLD_REPAIR_OPTIONS) $(STAGE_SETTINGS)

# STAGE FAILURES
# A stage that fails its own checks after saving its database leaves a mark, so the next run redoes
# it. With FLOW_CHECKS=keep, as in make signoff, the saved database is kept and the build goes on,
# so that sign-off judges the furthest layout there is. The marks are listed at the end.
FLOW_CHECKS ?= stop
failure_mark = $(BUILD)/$(1)/$(2).failed
redo_failed = $(if $(filter stop,$(FLOW_CHECKS)),$(wildcard $(call failure_mark,$(1),$(2))))

# $(call stage,LEVEL,SCRIPT,LOG,ENVIRONMENT)
stage = rm -f $(call failure_mark,$(1),$(3)); \
  if ! $(if $(filter rop_top,$(1)),$(TOP_VIEWS)) $(4) $(call layout,$(1),$(2),$(3)); then \
    tail -40 $(BUILD)/$(1)/$(3).log | tee $(call failure_mark,$(1),$(3)); \
    if [ $(FLOW_CHECKS) = keep ] && [ $@ -nt $< ]; then echo "$(1) $(3): checks failed, database kept"; else exit 1; fi; \
  fi

# FLOW FILES
SDC_HELPER := $(wildcard /opt/signoff/sdc.tcl)
FLOW_SHARED := $(filter-out flow/check_floorplan.tcl flow/picture.tcl flow/endpoints.tcl flow/spef_timing.tcl \
  flow/standalone_sdc.tcl,$(wildcard flow/*.tcl))
PARTITION_SETTINGS := $(FLOW_SHARED) flow/partition/settings.tcl constraints/rop_partition.sdc $(SDC_HELPER)
TOP_SETTINGS := $(FLOW_SHARED) flow/top/settings.tcl flow/top/modes.tcl constraints/rop_top.sdc constraints/rop_top_shift.sdc $(SDC_HELPER)

# ECO ROUNDS
# An ECO round repairs the routed layout on its extracted parasitics before finishing. ECO=0 finishes
# straight from the route.
ECO ?= 1
FINISH_FROM := $(if $(filter 1,$(ECO)),5_3_eco,5_2_route)

.PHONY: all synth-partition synth-top \
	floorplan-partition scan-partition pdn-partition place-partition cts-partition grt-partition \
	route-partition eco-partition finish-partition gds-partition abstract-partition views-partition \
	floorplan-top scan-top pdn-top place-top cts-top grt-top route-top eco-top finish-top gds-top \
	check-partition check-partition-bad check-top check-top-bad equivalence-partition \
	xcheck-bad-fails latency-bad-fails bench-take-bad bench-trail-bad bench-framer-bad \
	bench-take-bad-fails bench-trail-bad-fails bench-framer-bad-fails bench-bounds-bad-fails \
	early-partition early-top design-partition design-top picture-partition picture-top \
	signoff signoff-build signoff-partition signoff-top flow-failures handoff handoff-timing standalone-sdc ci tools-present \
	power-units power-units-bad-fails

all: gds-partition views-partition gds-top

# SYNTHESIS
synth-partition: $(PARTITION)/1_synth.v
synth-top: $(TOP)/1_synth.v

$(PARTITION)/1_synth.v: $(call stamp,rop_partition,1_synth)
	$(call synthesize,rop_partition,constraints/rop_partition.sdc,$(PARTITION),$(PARTITION_RTL),,) || { rm -f $@; exit 1; }

$(call stamp,rop_partition,1_synth): $(PARTITION_RTL) constraints/rop_partition.sdc $(SDC_HELPER) tools/synth.tcl

# The partition stays a black box, so that the top can be synthesized before the partition's views exist.
$(TOP)/1_synth.v: $(call stamp,rop_top,1_synth)
	$(call synthesize,rop_top,constraints/rop_top.sdc,$(TOP),$(TOP_RTL),rop_partition,) || { rm -f $@; exit 1; }

$(call stamp,rop_top,1_synth): $(TOP_RTL) constraints/rop_top.sdc $(SDC_HELPER) tools/synth.tcl

# PARTITION LAYOUT
floorplan-partition: $(PARTITION)/2_1_floorplan.odb
scan-partition: $(PARTITION)/2_2_scan_replace.odb
pdn-partition: $(PARTITION)/2_3_pdn.odb
place-partition: $(PARTITION)/3_3_place.odb
cts-partition: $(PARTITION)/4_1_cts.odb
grt-partition: $(PARTITION)/5_1_grt.odb
route-partition: $(PARTITION)/5_2_route.odb
eco-partition: $(PARTITION)/5_3_eco.odb
finish-partition: $(PARTITION)/6_final.odb
gds-partition: $(PARTITION)/6_final.gds

$(PARTITION)/2_1_floorplan.odb: $(call stamp,rop_partition,2_1_floorplan) $(call redo_failed,rop_partition,2_1_floorplan)
	$(call stage,rop_partition,flow/partition/floorplan.tcl,2_1_floorplan)

$(call stamp,rop_partition,2_1_floorplan): $(PARTITION)/1_synth.v flow/partition/floorplan.tcl $(PARTITION_SETTINGS)
$(call stamp,rop_partition,2_1_floorplan): private STAGE_SETTINGS = core_rows=$(CORE_ROWS)

$(PARTITION)/2_2_scan_replace.odb: $(call stamp,rop_partition,2_2_scan_replace) $(call redo_failed,rop_partition,2_2_scan_replace)
	$(call stage,rop_partition,flow/partition/scan_replace.tcl,2_2_scan_replace)

$(call stamp,rop_partition,2_2_scan_replace): $(PARTITION)/2_1_floorplan.odb flow/partition/scan_replace.tcl $(PARTITION_SETTINGS)

$(PARTITION)/2_3_pdn.odb: $(call stamp,rop_partition,2_3_pdn) $(call redo_failed,rop_partition,2_3_pdn)
	$(call stage,rop_partition,flow/partition/pdn.tcl,2_3_pdn)

$(call stamp,rop_partition,2_3_pdn): $(PARTITION)/2_2_scan_replace.odb flow/partition/pdn.tcl $(PARTITION_SETTINGS)

# Placement ends with the flow's rules: an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin fails it.
$(PARTITION)/3_3_place.odb: $(call stamp,rop_partition,3_3_place) $(call redo_failed,rop_partition,3_3_place)
	$(call stage,rop_partition,flow/partition/place.tcl,3_3_place)

$(call stamp,rop_partition,3_3_place): $(PARTITION)/2_3_pdn.odb flow/partition/place.tcl flow/partition/scan_stitch.tcl \
  $(PARTITION_SETTINGS)

$(PARTITION)/4_1_cts.odb: $(call stamp,rop_partition,4_1_cts) $(call redo_failed,rop_partition,4_1_cts)
	$(call stage,rop_partition,flow/partition/cts.tcl,4_1_cts)

$(call stamp,rop_partition,4_1_cts): $(PARTITION)/3_3_place.odb flow/partition/cts.tcl $(PARTITION_SETTINGS)

# Global route alone, to judge timing and congestion before the detailed route.
$(PARTITION)/5_1_grt.odb: $(call stamp,rop_partition,5_1_grt) $(call redo_failed,rop_partition,5_1_grt)
	$(call stage,rop_partition,flow/partition/route.tcl,5_1_grt,GLOBAL_ROUTE_ONLY=1)

$(call stamp,rop_partition,5_1_grt): $(PARTITION)/4_1_cts.odb flow/partition/route.tcl $(PARTITION_SETTINGS)

$(PARTITION)/5_2_route.odb: $(call stamp,rop_partition,5_2_route) $(call redo_failed,rop_partition,5_2_route)
	$(call stage,rop_partition,flow/partition/route.tcl,5_2_route)

$(call stamp,rop_partition,5_2_route): $(PARTITION)/4_1_cts.odb flow/partition/route.tcl $(PARTITION_SETTINGS)

$(PARTITION)/5_3_eco.odb: $(call stamp,rop_partition,5_3_eco) $(call redo_failed,rop_partition,5_3_eco)
	$(call stage,rop_partition,flow/partition/eco.tcl,5_3_eco,ECO_FROM=5_2_route)

$(call stamp,rop_partition,5_3_eco): $(PARTITION)/5_2_route.odb flow/partition/eco.tcl $(PARTITION_SETTINGS)

$(PARTITION)/6_final.odb: $(call stamp,rop_partition,6_final) $(call redo_failed,rop_partition,6_final)
	$(call stage,rop_partition,flow/partition/finish.tcl,6_final,FINISH_FROM=$(FINISH_FROM))

$(call stamp,rop_partition,6_final): $(PARTITION)/$(FINISH_FROM).odb flow/partition/finish.tcl $(PARTITION_SETTINGS)
$(call stamp,rop_partition,6_final): private STAGE_SETTINGS = finish_from=$(FINISH_FROM)

$(PARTITION)/6_final.gds: $(call stamp,rop_partition,6_final_gds)
	DEF_FILE=$(PARTITION)/6_final.def GDS_FILE=$@ python3 flow/gds_merge.py

$(call stamp,rop_partition,6_final_gds): $(PARTITION)/6_final.odb flow/gds_merge.py

# The finishing stage writes the layout, netlist and parasitics beside its database.
$(PARTITION)/6_final.def $(PARTITION)/6_final.v $(PARTITION)/6_final.spef $(PARTITION)/6_final_slow.spef \
  $(PARTITION)/6_final_fast.spef: $(PARTITION)/6_final.odb ;

# PARTITION VIEWS
# The top reads the partition's abstract and its timing views from the finished layout, each corner
# written in a session of its own. The slow session also writes the abstract.
PARTITION_LEF := $(PARTITION)/rop_partition.lef
PARTITION_LIBS := $(PARTITION)/rop_partition_slow.lib $(PARTITION)/rop_partition_typ.lib \
  $(PARTITION)/rop_partition_fast.lib
abstract-partition: $(PARTITION_LEF) $(PARTITION)/rop_partition_slow.lib
views-partition: $(PARTITION_LEF) $(PARTITION_LIBS)

# $(call view,CORNER,LEVEL)
view = $(call stage,$(2),flow/partition/abstract.tcl,abstract_$(1),ABSTRACT_STAGE=6_final ABSTRACT_CORNER=$(1))
written = @[ $(1) -nt $< ] || { echo "the abstract stage wrote no $(1)"; exit 1; }

# $(call partition_views,LEVEL)
define partition_views
$(BUILD)/$(1)/rop_partition.lef $(BUILD)/$(1)/rop_partition_slow.lib &: $(call stamp,$(1),views)
	$$(call view,slow,$(1))
	$$(call written,$(BUILD)/$(1)/rop_partition.lef)
	$$(call written,$(BUILD)/$(1)/rop_partition_slow.lib)
	$$(call written,$(BUILD)/$(1)/rop_partition_slow.budgets)

$(BUILD)/$(1)/rop_partition_typ.lib: $(call stamp,$(1),views)
	$$(call view,typ,$(1))
	$$(call written,$$@)

$(BUILD)/$(1)/rop_partition_fast.lib: $(call stamp,$(1),views)
	$$(call view,fast,$(1))
	$$(call written,$$@)
	$$(call written,$(BUILD)/$(1)/rop_partition_fast.budgets)

$(call stamp,$(1),views): $(BUILD)/$(1)/6_final.odb flow/partition/abstract.tcl flow/budgets.tcl \
  $(PARTITION_SETTINGS)
endef

$(eval $(call partition_views,rop_partition))

$(PARTITION)/rop_partition_slow.budgets: $(PARTITION)/rop_partition_slow.lib ;
$(PARTITION)/rop_partition_fast.budgets: $(PARTITION)/rop_partition_fast.lib ;

# BUDGET VIEWS
# The partition's own views give the top its real timing, so the top's repair stops wherever the
# whole path meets and may take more than its budget where the partition meets its own with room to
# spare. The top's flow reads views whose port arcs are the budgets instead, counted from the mean
# register clock arrival that each corner's session measured. Sign-off and flat timing read the real
# views and netlists.
$(PARTITION)/rop_partition_budget_%.lib: $(PARTITION)/rop_partition_%.lib $(PARTITION)/rop_partition_%.budgets \
  flow/budget_view.py
	python3 flow/budget_view.py --view $< --budgets $(PARTITION)/rop_partition_$*.budgets \
	  --library rop_partition_budget_$* --out $@

# TOP LAYOUT
# The top's stages read the partition's abstract and budget views.
TOP_VIEWS = PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION)/rop_partition_budget_slow.lib \
  PARTITION_LIB_FAST=$(PARTITION)/rop_partition_budget_fast.lib


floorplan-top: $(TOP)/2_1_floorplan.odb
scan-top: $(TOP)/2_2_scan_replace.odb
pdn-top: $(TOP)/2_3_pdn.odb
place-top: $(TOP)/3_3_place.odb
cts-top: $(TOP)/4_1_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
finish-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

$(TOP)/2_1_floorplan.odb: $(call stamp,rop_top,2_1_floorplan) $(call redo_failed,rop_top,2_1_floorplan)
	$(call stage,rop_top,flow/top/floorplan.tcl,2_1_floorplan)

$(call stamp,rop_top,2_1_floorplan): $(TOP)/1_synth.v $(PARTITION_LEF) $(PARTITION)/rop_partition_budget_slow.lib \
  flow/top/floorplan.tcl $(TOP_SETTINGS)
$(call stamp,rop_top,2_1_floorplan): private STAGE_SETTINGS = top_band_height=$(TOP_BAND_HEIGHT)

$(TOP)/2_2_scan_replace.odb: $(call stamp,rop_top,2_2_scan_replace) $(call redo_failed,rop_top,2_2_scan_replace)
	$(call stage,rop_top,flow/top/scan_replace.tcl,2_2_scan_replace)

$(call stamp,rop_top,2_2_scan_replace): $(TOP)/2_1_floorplan.odb flow/top/scan_replace.tcl $(TOP_SETTINGS)

$(TOP)/2_3_pdn.odb: $(call stamp,rop_top,2_3_pdn) $(call redo_failed,rop_top,2_3_pdn)
	$(call stage,rop_top,flow/top/pdn.tcl,2_3_pdn)

$(call stamp,rop_top,2_3_pdn): $(TOP)/2_2_scan_replace.odb flow/top/pdn.tcl $(TOP_SETTINGS)

$(TOP)/3_3_place.odb: $(call stamp,rop_top,3_3_place) $(call redo_failed,rop_top,3_3_place)
	$(call stage,rop_top,flow/top/place.tcl,3_3_place)

$(call stamp,rop_top,3_3_place): $(TOP)/2_3_pdn.odb flow/top/place.tcl flow/top/scan_stitch.tcl $(TOP_SETTINGS)

# From the clock tree on, both corners are read, so the partition's fast view joins.
$(TOP)/4_1_cts.odb: $(call stamp,rop_top,4_1_cts) $(call redo_failed,rop_top,4_1_cts)
	$(call stage,rop_top,flow/top/cts.tcl,4_1_cts)

$(call stamp,rop_top,4_1_cts): $(TOP)/3_3_place.odb $(PARTITION)/rop_partition_budget_fast.lib flow/top/cts.tcl \
  $(TOP_SETTINGS)

$(TOP)/5_1_grt.odb: $(call stamp,rop_top,5_1_grt) $(call redo_failed,rop_top,5_1_grt)
	$(call stage,rop_top,flow/top/route.tcl,5_1_grt,GLOBAL_ROUTE_ONLY=1)

$(call stamp,rop_top,5_1_grt): $(TOP)/4_1_cts.odb flow/top/route.tcl $(TOP_SETTINGS)

$(TOP)/5_2_route.odb: $(call stamp,rop_top,5_2_route) $(call redo_failed,rop_top,5_2_route)
	$(call stage,rop_top,flow/top/route.tcl,5_2_route)

$(call stamp,rop_top,5_2_route): $(TOP)/4_1_cts.odb flow/top/route.tcl $(TOP_SETTINGS)

$(TOP)/5_3_eco.odb: $(call stamp,rop_top,5_3_eco) $(call redo_failed,rop_top,5_3_eco)
	$(call stage,rop_top,flow/top/eco.tcl,5_3_eco,ECO_FROM=5_2_route)

$(call stamp,rop_top,5_3_eco): $(TOP)/5_2_route.odb flow/top/eco.tcl $(TOP_SETTINGS)

$(TOP)/6_final.odb: $(call stamp,rop_top,6_final) $(call redo_failed,rop_top,6_final)
	$(call stage,rop_top,flow/top/finish.tcl,6_final,FINISH_FROM=$(FINISH_FROM))

$(call stamp,rop_top,6_final): $(TOP)/$(FINISH_FROM).odb flow/top/finish.tcl $(TOP_SETTINGS)
$(call stamp,rop_top,6_final): private STAGE_SETTINGS = finish_from=$(FINISH_FROM)

# The assembled GDS holds the partition's layout in place of its abstract.
$(TOP)/6_final.gds: $(call stamp,rop_top,6_final_gds)
	DEF_FILE=$(TOP)/6_final.def GDS_FILE=$@ EXTRA_LEFS=$(PARTITION_LEF) \
	  EXTRA_GDS=$(PARTITION)/6_final.gds python3 flow/gds_merge.py

$(call stamp,rop_top,6_final_gds): $(TOP)/6_final.odb $(PARTITION_LEF) $(PARTITION)/6_final.gds flow/gds_merge.py

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final_slow.spef $(TOP)/6_final_fast.spef: \
  $(TOP)/6_final.odb ;

# ENDPOINT SLACKS
# The flow's setup and hold slack at every endpoint of a saved stage (ENDPOINT_STAGE, 6_final by
# default), for comparison with sign-off's, into ENDPOINT_FILE if given. They read what is built and
# rebuild nothing.
.PHONY: endpoints-partition endpoints-top
endpoints-partition:
	$(call layout,rop_partition,flow/endpoints.tcl,endpoints)

endpoints-top:
	$(TOP_VIEWS) $(call layout,rop_top,flow/endpoints.tcl,endpoints)

# FLOORPLAN AND SCAN CHECKS
# Each bad case edits the placed design, and the check must then run to its end and report a miss.
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_EDIT=$(3) $(LAYOUT) flow/check_floorplan.tcl
CHECK_MISSED := floorplan check: [0-9]* passed, [1-9][0-9]* failed

# $(call fails_with,COMMAND,PATTERN)
fails_with = output=$$($(1) 2>&1); status=$$?; echo "$$output"; \
  if [ $$status -eq 0 ]; then echo "bad case passed"; exit 1; fi; \
  echo "$$output" | grep -q '$(2)' || { echo "bad case failed without '$(2)'"; exit 1; }

check-partition: $(PARTITION)/3_3_place.odb
	$(call check_floorplan,partition,$(PARTITION)/3_3_place.def,)

check-partition-bad: $(PARTITION)/3_3_place.odb
	@$(call fails_with,$(call check_floorplan,partition,$(PARTITION)/3_3_place.def,tests/cases/floorplan_bad_partition.tcl),$(CHECK_MISSED))

check-top: $(TOP)/3_3_place.odb
	PARTITION_LEF=$(PARTITION_LEF) $(call check_floorplan,top,$(TOP)/3_3_place.def,)

check-top-bad: $(TOP)/3_3_place.odb
	@$(call fails_with,PARTITION_LEF=$(PARTITION_LEF) $(call check_floorplan,top,$(TOP)/3_3_place.def,tests/cases/floorplan_bad_top.tcl),$(CHECK_MISSED))

# BAD CASES OF THE OWN SIMULATIONS
xcheck-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory xcheck-bad,XCHECK FAIL [0-9]* unknown)

latency-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory latency-bad,LATENCY FAIL .* bound)

# BOUNDS OF THE BENCH'S LAG RUN
# The testbench on the kit's cell and SRAM models, for the bad cases of its bound checks. Each case
# file holds the plusargs of one run with one bound set below what the design reaches.
BENCH_DIR := $(BUILD)/bench
BENCH := $(BENCH_DIR)/obj/bench
BENCH_FILES := tb/rop_model.sv tb/rop_axi.sv tb/rop_tb.sv
KIT_MODELS := -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

$(BENCH): $(TOP_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j $(THREADS) \
	  --x-initial unique --x-assign unique --top-module rop_tb --Mdir $(BENCH_DIR)/obj -o bench \
	  $(KIT_MODELS) $(TOP_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# $(call bench_case,NAME): the run of tests/cases/NAME.args, which passes only with its BENCH PASS line
bench_case = $(BENCH) +verilator+seed+1 +verilator+rand+reset+1 $$(cat tests/cases/$(1).args) +period_ns=8.333 \
  > $(BENCH_DIR)/$(1).log 2>&1; status=$$?; grep -E '^(ERROR|BENCH)' $(BENCH_DIR)/$(1).log | head -5; \
  [ $$status -eq 0 ] && tail -5 $(BENCH_DIR)/$(1).log | grep -q '^BENCH PASS'

bench-take-bad: $(BENCH)
	@$(call bench_case,bench_take_bound_below)

bench-trail-bad: $(BENCH)
	@$(call bench_case,bench_trail_bound_below)

bench-framer-bad: $(BENCH)
	@$(call bench_case,bench_framer_bound_below)

bench-take-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory bench-take-bad,take bound: .* bound 3$$)

bench-trail-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory bench-trail-bad,trail bound: .* bound 0$$)

bench-framer-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory bench-framer-bad,framer bound: .* bound 0 blocks)

bench-bounds-bad-fails: bench-take-bad-fails bench-trail-bad-fails bench-framer-bad-fails

# SATURATING COUNTERS' BAD CASES
# The bench on a copy of rtl/, alone and with each of the five faults in
# tests/cases/saturation_NAME.patch. The drops run with +saturation saturates the overflow counts
# and the lag run with +saturation the late counts of all eight regions. Both runs must pass on the
# plain copy. Each fault of an overflow count must fail the drops run with its
# message, the early count with a second region's message too, and each fault of a late count must
# fail the lag run with its own message. Each copy has a folder of its own. The six benches build
# four side by side on a quarter of THREADS each, and the faulty runs go four side by side.
SATURATION := $(BUILD)/saturation
SATURATION_CASES := stuck wraps early region1_bit6
SATURATION_LATE_CASES := stuck wraps early part1_late_never
SATURATION_BENCHES := $(foreach name,rtl $(sort $(SATURATION_CASES) $(SATURATION_LATE_CASES)),$(SATURATION)/$(name)/obj/bench)
SATURATION_THREADS := $(shell echo $$(( $(THREADS) / 4 > 1 ? $(THREADS) / 4 : 1 )))
SATURATION_MESSAGE_stuck := register 0x40 reads 0x0000fffe. expected 0x0000ffff after 65535 overflow drops
SATURATION_MESSAGE_wraps := register 0x40 reads 0x00000027. expected 0x0000ffff after 65575 overflow drops
SATURATION_MESSAGE_early := register 0x40 reads 0x0000ffff. expected 0x0000fffe after 65534 overflow drops
SATURATION_ALSO_early := register 0x48 reads 0x0000ffff. expected 0x0000fffe after 65534 overflow drops
SATURATION_MESSAGE_region1_bit6 := register 0x48 reads 0x0000ffbf. expected 0x0000fffe after 65534 overflow drops
SATURATION_LATE_MESSAGE_stuck := register 0x44 reads 0x0000fffe. expected 0x0000ffff after 65535 late drops
SATURATION_LATE_MESSAGE_wraps := register 0x44 reads 0x00000063. expected 0x0000ffff after 65635 late drops
SATURATION_LATE_MESSAGE_early := register 0x44 reads 0x0000ffff. expected 0x0000fffe after 65534 late drops
SATURATION_LATE_MESSAGE_part1_late_never := register 0x5c reads 0x00000063. expected 0x0000ffff after 65635 late drops

# $(call saturation_build,NAME,PATCHES)
saturation_build = rm -rf $(SATURATION)/$(1) && mkdir -p $(SATURATION)/$(1) && cp -r rtl $(SATURATION)/$(1)/rtl && \
  for file in $(2); do patch --silent -p1 -d $(SATURATION)/$(1) < $$file || exit 1; done && \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j $(SATURATION_THREADS) \
  --x-initial unique --x-assign unique --top-module rop_tb --Mdir $(SATURATION)/$(1)/obj -o bench \
  $(KIT_MODELS) $(addprefix $(SATURATION)/$(1)/,$(TOP_RTL)) $(BENCH_FILES) > $(SATURATION)/$(1)/build.log 2>&1 || \
  { tail -20 $(SATURATION)/$(1)/build.log; rm -f $(SATURATION)/$(1)/obj/bench; exit 1; }

# $(call saturation_run,NAME,TEST): the run with +saturation, which passes only with its BENCH PASS line
saturation_run = $(SATURATION)/$(1)/obj/bench +verilator+seed+1 +test=$(2) +saturation +period_ns=8.333 \
  > $(SATURATION)/$(1)/$(2).log 2>&1; status=$$?; grep -E '^(ERROR|BENCH)' $(SATURATION)/$(1)/$(2).log | head -5; \
  [ $$status -eq 0 ] && tail -5 $(SATURATION)/$(1)/$(2).log | grep -q '^BENCH PASS'

$(SATURATION)/rtl/obj/bench: $(TOP_RTL) $(BENCH_FILES)
	@$(call saturation_build,rtl,)

$(SATURATION)/%/obj/bench: $(TOP_RTL) $(BENCH_FILES) tests/cases/saturation_%.patch
	@$(call saturation_build,$*,tests/cases/saturation_$*.patch)

.PHONY: saturation-benches saturation-bench saturation-bad-fails saturation-rtl-drops saturation-rtl-lag \
  $(addprefix saturation-bad-,$(SATURATION_CASES)) $(addprefix saturation-fails-,$(SATURATION_CASES)) \
  $(addprefix saturation-bad-late-,$(SATURATION_LATE_CASES)) $(addprefix saturation-fails-late-,$(SATURATION_LATE_CASES))

# The bad cases of the late rule and of the bench's own runs build here too, beside the others.
saturation-benches:
	@$(MAKE) --no-print-directory -j 4 $(SATURATION_BENCHES) $(SATURATION)/late_half_range/obj/bench $(BENCH_FAULT_BENCHES)

saturation-bench: saturation-benches
	@$(MAKE) --no-print-directory -j 2 saturation-rtl-drops saturation-rtl-lag

saturation-rtl-drops saturation-rtl-lag: saturation-rtl-%:
	@$(call saturation_run,rtl,$*)

$(addprefix saturation-bad-,$(SATURATION_CASES)): saturation-bad-%: $(SATURATION)/%/obj/bench
	@$(call saturation_run,$*,drops)

$(addprefix saturation-bad-late-,$(SATURATION_LATE_CASES)): saturation-bad-late-%: $(SATURATION)/%/obj/bench
	@$(call saturation_run,$*,lag)

$(addprefix saturation-fails-,$(SATURATION_CASES)): saturation-fails-%:
	@$(call fails_with,$(MAKE) --no-print-directory saturation-bad-$*,$(SATURATION_MESSAGE_$*))
	@$(if $(SATURATION_ALSO_$*),grep -q '$(SATURATION_ALSO_$*)' $(SATURATION)/$*/drops.log || \
	  { echo "bad case failed without '$(SATURATION_ALSO_$*)'"; exit 1; })

$(addprefix saturation-fails-late-,$(SATURATION_LATE_CASES)): saturation-fails-late-%:
	@$(call fails_with,$(MAKE) --no-print-directory saturation-bad-late-$*,$(SATURATION_LATE_MESSAGE_$*))

saturation-bad-fails: saturation-benches
	@$(MAKE) --no-print-directory -j 4 $(addprefix saturation-fails-,$(SATURATION_CASES)) \
	  $(addprefix saturation-fails-late-,$(SATURATION_LATE_CASES))

# LATE RULE RUNS AND THEIR BAD CASE
# The runs late_old_hit (a hit 2,100 BX old) and late_far_behind (every region over 2,048 BX
# behind), on the plain copy of rtl/ and on a copy whose writer decides late drops by the half-range
# compare of ts with rd_ts, tests/cases/late_half_range.patch. Both runs must pass on the first and
# fail on the second with their messages. Sign-off's bench list is full, so the runs are also its
# extra bench for coverage and mutants.
LATE_RUNS := late_old_hit late_far_behind
LATE_MESSAGE_late_old_hit := LATE\[2\] reads 0, expected 1
LATE_MESSAGE_late_far_behind := LATE\[0\] reads [1-9][0-9]*, expected 0

# $(call late_run,NAME,TEST): a run without +saturation, which passes only with its BENCH PASS line
late_run = $(SATURATION)/$(1)/obj/bench +verilator+seed+1 +test=$(2) +period_ns=8.333 \
  > $(SATURATION)/$(1)/$(2).log 2>&1; status=$$?; grep -E '^(ERROR|BENCH)' $(SATURATION)/$(1)/$(2).log | head -5; \
  [ $$status -eq 0 ] && tail -5 $(SATURATION)/$(1)/$(2).log | grep -q '^BENCH PASS'

$(SATURATION)/late_half_range/obj/bench: $(TOP_RTL) $(BENCH_FILES) tests/cases/late_half_range.patch
	@$(call saturation_build,late_half_range,tests/cases/late_half_range.patch)

.PHONY: late-bench late-bad-fails $(addprefix late-rtl-,$(LATE_RUNS)) $(addprefix late-bad-,$(LATE_RUNS)) \
  $(addprefix late-fails-,$(LATE_RUNS))

late-bench: $(SATURATION)/rtl/obj/bench
	@$(MAKE) --no-print-directory -j 2 $(addprefix late-rtl-,$(LATE_RUNS))

$(addprefix late-rtl-,$(LATE_RUNS)): late-rtl-%:
	@$(call late_run,rtl,$*)

$(addprefix late-bad-,$(LATE_RUNS)): late-bad-%: $(SATURATION)/late_half_range/obj/bench
	@$(call late_run,late_half_range,$*)

$(addprefix late-fails-,$(LATE_RUNS)): late-fails-%:
	@$(call fails_with,$(MAKE) --no-print-directory late-bad-$*,$(LATE_MESSAGE_$*))

late-bad-fails: $(SATURATION)/late_half_range/obj/bench
	@$(MAKE) --no-print-directory -j 2 $(addprefix late-fails-,$(LATE_RUNS))

# FAULTS FOR THE BENCH'S OWN RUNS
# Each fault is tests/cases/NAME.patch on a copy of rtl/, and one run of sign-off's bench list must
# fail on it with its message. The runs themselves pass on the plain RTL in sign-off's bench check.
# The two AXI faults change a response while bready or rready is 0, which only the config run's
# held responses show.
BENCH_FAULTS := axi_write_response_any_write axi_read_response_every_edge
BENCH_FAULT_BENCHES := $(foreach name,$(BENCH_FAULTS),$(SATURATION)/$(name)/obj/bench)
BENCH_FAULT_TEST_axi_write_response_any_write := config
BENCH_FAULT_MESSAGE_axi_write_response_any_write := bvalid 1 bresp 2 at the edge after a write response with bresp 0 was not taken
BENCH_FAULT_TEST_axi_read_response_every_edge := config
BENCH_FAULT_MESSAGE_axi_read_response_every_edge := rvalid 1 rresp 2 rdata 0x00000000 at the edge after a read response with rresp 0 rdata 0x01010101 was not taken

$(BENCH_FAULT_BENCHES): $(SATURATION)/%/obj/bench: $(TOP_RTL) $(BENCH_FILES) tests/cases/%.patch
	@$(call saturation_build,$*,tests/cases/$*.patch)

.PHONY: bench-faults-bad-fails $(addprefix bench-fault-,$(BENCH_FAULTS)) $(addprefix bench-fails-,$(BENCH_FAULTS))

$(addprefix bench-fault-,$(BENCH_FAULTS)): bench-fault-%: $(SATURATION)/%/obj/bench
	@$(call late_run,$*,$(BENCH_FAULT_TEST_$*))

$(addprefix bench-fails-,$(BENCH_FAULTS)): bench-fails-%:
	@$(call fails_with,$(MAKE) --no-print-directory bench-fault-$*,$(BENCH_FAULT_MESSAGE_$*))

bench-faults-bad-fails: $(BENCH_FAULT_BENCHES)
	@$(MAKE) --no-print-directory -j 4 $(addprefix bench-fails-,$(BENCH_FAULTS))

# EQUIVALENCE OF THE PLACED PARTITION
equivalence-partition: $(PARTITION)/3_3_place.odb
	$(call equivalence,rop_partition,rop_partition,$(PARTITION_RTL),$(PARTITION)/3_3_place.v)

# SIGN-OFF
# Each run writes to a folder of its own. The configurations find the build through the variable
# build.
SIGNOFF_OUT := $(BUILD)/signoff
signoff_run = signoff run signoff/$(1).toml -D build=$(BUILD) -j $(THREADS)

early-partition: $(PARTITION)/3_3_place.odb
	$(call signoff_run,rop_partition) --early $(PARTITION)/3_3_place.def --out $(SIGNOFF_OUT)/rop_partition.early

early-top: $(TOP)/1_synth.v
	$(call signoff_run,rop_top) --early $(TOP)/1_synth.v --out $(SIGNOFF_OUT)/rop_top.early

design-partition:
	$(call signoff_run,rop_partition) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/rop_partition.design

design-top:
	$(call signoff_run,rop_top) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/rop_top.design

signoff-partition:
	$(call signoff_run,rop_partition) --out $(SIGNOFF_OUT)/rop_partition

signoff-top:
	$(call signoff_run,rop_top) --out $(SIGNOFF_OUT)/rop_top

# POWER BY UNIT
# Each level's power by unit and class, its clock gating by unit, its ungated register banks and its
# hold buffers by path, from the sign-off folders of the last run. SIGNOFF_DIR may name those of
# another build.
SIGNOFF_DIR ?= $(SIGNOFF_OUT)
POWER_UNITS := $(CHECKS)/power_units

# POWER_RUNS names the runs' folders.
POWER_RUNS ?= rop_partition rop_top
power-units:
	python3 checks/power_units.py --level rop_partition --signoff $(SIGNOFF_DIR)/$(word 1,$(POWER_RUNS)) --out $(POWER_UNITS)
	python3 checks/power_units.py --level rop_top --signoff $(SIGNOFF_DIR)/$(word 2,$(POWER_RUNS)) \
	  --partition-signoff $(SIGNOFF_DIR)/$(word 1,$(POWER_RUNS)) --out $(POWER_UNITS)

# A partition netlist with an instance that no rule places, must fail
power-units-bad-fails:
	@$(call fails_with,python3 checks/power_units.py --level rop_partition \
	  --signoff tests/cases/power_units_unplaced --out $(POWER_UNITS)/bad,cannot place instance spare_inverter)

# Stages whose own checks failed while the build went on.
flow-failures:
	@marks="$(wildcard $(PARTITION)/*.failed $(TOP)/*.failed)"; \
	if [ -n "$$marks" ]; then echo "stages that failed their checks: $$marks"; exit 1; fi

# SPARE REPORT
.PHONY: spare-report spare-report-bad-fails

# Every spare cell of each level's final DEF with its place, region and use, as a table and a
# summary. The report fails on a spare tie without loads or with a load that is no spare, and on a
# spare input that is on no net.
SPARE_REPORT := $(BUILD)/checks/spare_report
SPARE_REPORT_PARTITION_DEF ?= $(PARTITION)/6_final.def
SPARE_REPORT_TOP_DEF ?= $(TOP)/6_final.def
SPARE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# $(call spare_report,LEVEL,DEF,OUT,LEFS)
spare_report = $(PYTHON_EXE) checks/spare_report.py --level $(1) --def $(2) --lef $(SPARE_LEFS) $(4) \
  --csv $(3).csv --summary $(3).txt

spare-report: $(addprefix $(SPARE_REPORT)/,rop_partition.csv rop_partition.txt rop_top.csv rop_top.txt)

$(SPARE_REPORT)/rop_partition.csv $(SPARE_REPORT)/rop_partition.txt &: $(SPARE_REPORT_PARTITION_DEF) checks/spare_report.py
	@mkdir -p $(SPARE_REPORT)
	@$(call spare_report,rop_partition,$(SPARE_REPORT_PARTITION_DEF),$(SPARE_REPORT)/rop_partition) || \
	  { rm -f $(SPARE_REPORT)/rop_partition.csv $(SPARE_REPORT)/rop_partition.txt; exit 1; }

$(SPARE_REPORT)/rop_top.csv $(SPARE_REPORT)/rop_top.txt &: $(SPARE_REPORT_TOP_DEF) $(PARTITION_LEF) checks/spare_report.py
	@mkdir -p $(SPARE_REPORT)
	@$(call spare_report,rop_top,$(SPARE_REPORT_TOP_DEF),$(SPARE_REPORT)/rop_top,$(PARTITION_LEF)) || \
	  { rm -f $(SPARE_REPORT)/rop_top.csv $(SPARE_REPORT)/rop_top.txt; exit 1; }

# A spare inverter and its tie added to the partition's DEF must pass, and the same with the
# spare's output joined to a net that a cell drives must fail.
spare-report-bad-fails:
	@mkdir -p $(SPARE_REPORT)/bad
	$(PYTHON_EXE) tests/cases/spare_connect_output.py $(SPARE_REPORT_PARTITION_DEF) $(SPARE_REPORT)/bad/left.def \
	  $(SPARE_REPORT)/bad/joined.def
	$(call spare_report,rop_partition,$(SPARE_REPORT)/bad/left.def,$(SPARE_REPORT)/bad/left)
	@$(call fails_with,$(call spare_report,rop_partition,$(SPARE_REPORT)/bad/joined.def,$(SPARE_REPORT)/bad/joined),output Y is on net .* which has another driver)

# Every level from the checkout to GDS with its ECO round, the hand-off folder and the pictures, then
# the command at each level and the own checks. Every step runs, and the target fails if any of them
# failed.
SIGNOFF_CHECKS := signoff-partition signoff-top power-units power-units-bad-fails \
  check-partition check-partition-bad check-top check-top-bad \
  equivalence-partition spare-report spare-report-bad-fails saturation-bench saturation-bad-fails \
  late-bench late-bad-fails bench-faults-bad-fails \
  xcheck xcheck-bad-fails xcheck-synth xcheck-routed latency latency-bad-fails \
  bench-bounds-bad-fails merge-node merge-node-bad-fails registers registers-bad-fails watermark watermark-bad-fails \
  flat-timing flat-timing-bad-fails port-budgets port-budgets-bad-fails clock-tree clock-tree-bad-fails \
  utilization utilization-bad-fails scan scan-bad-fails standalone-compare standalone-compare-bad-fails \
  standalone-timing standalone-timing-first-budgets standalone-timing-bad-fails handoff-timing flow-failures

signoff-build:
	-$(MAKE) --no-print-directory -k FLOW_CHECKS=keep gds-partition views-partition standalone-sdc gds-top \
	  spare-report handoff picture-partition picture-top

signoff: signoff-build
	$(MAKE) --no-print-directory -k FLOW_CHECKS=keep $(SIGNOFF_CHECKS)

# HAND-OFF
# The partition's views for chip integration, its standalone constraints, both levels' final
# netlists and parasitics, and the assembled layout.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast

# STANDALONE CONSTRAINTS
# The partition's constraints for each corner, mode and budget version, with the reference
# register's clock arrival written out, so that they read without the sign-off helper. make
# standalone-sdc builds them from the final layout, and sign-off compares the copies committed in
# constraints/standalone with them.
STANDALONE := $(BUILD)/standalone
STANDALONE_VERSIONS := current first_budgets
STANDALONE_MODES := func shift
STANDALONE_NAMES := $(foreach version,$(STANDALONE_VERSIONS),$(foreach mode,$(STANDALONE_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(version)/rop_partition_$(mode)_$(corner).sdc)))
STANDALONE_FILES := $(addprefix $(STANDALONE)/,$(STANDALONE_NAMES))

# $(call standalone_sources,VERSION,MODE)
standalone_sources = $(addprefix constraints/$(if $(filter first_budgets,$(1)),first_budgets/),\
  $(if $(filter func,$(2)),rop_partition.sdc rop_partition_func.sdc,rop_partition_shift.sdc))
STANDALONE_SOURCES := $(sort $(foreach version,$(STANDALONE_VERSIONS),$(foreach mode,$(STANDALONE_MODES),\
  $(call standalone_sources,$(version),$(mode)))))

# The stem is VERSION/rop_partition_MODE_CORNER.
standalone_version = $(patsubst %/,%,$(dir $(1)))
standalone_mode = $(word 3,$(subst _, ,$(notdir $(1))))
standalone_corner = $(word 4,$(subst _, ,$(notdir $(1))))

standalone-sdc: $(STANDALONE_FILES)

$(STANDALONE)/%.sdc: $(call stamp,rop_partition,standalone)
	@mkdir -p $(@D)
	STANDALONE_CORNER=$(call standalone_corner,$*) \
	  STANDALONE_SOURCES='$(call standalone_sources,$(call standalone_version,$*),$(call standalone_mode,$*))' \
	  STANDALONE_NETLIST=$(FINAL_PARTITION)/6_final.v \
	  STANDALONE_SPEF=$(call handoff_spef,$(FINAL_PARTITION),$(call standalone_corner,$*)) \
	  STANDALONE_OUT=$@ \
	  $(LAYOUT) flow/standalone_sdc.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

$(call stamp,rop_partition,standalone): $(FINAL_PARTITION)/6_final.v $(FINAL_PARTITION)/6_final.spef \
  $(FINAL_PARTITION)/6_final_slow.spef $(FINAL_PARTITION)/6_final_fast.spef flow/standalone_sdc.tcl \
  flow/budgets.tcl $(STANDALONE_SOURCES) $(SDC_HELPER)

# PARASITICS BY CORNER
# $(call handoff_spef,LEVEL,CORNER) names a level's parasitics at one extraction corner. The flow
# extracts at nominal RC, which is the typical corner's, and scales the capacitance for the others.
handoff_spef = $(if $(filter typ,$(2)),$(1)/6_final.spef,$(1)/6_final_$(2).spef)

# The hand-off carries the current budgets only. The final layout fails hold under the first
# budgets, which stay in the repository as the record of the rebudget.
HANDOFF_STANDALONE := $(filter current/%,$(STANDALONE_NAMES))

HANDOFF_FILES := $(HANDOFF)/rop_partition.gds $(HANDOFF)/rop_partition.lef \
  $(HANDOFF)/rop_partition_slow.lib $(HANDOFF)/rop_partition_typ.lib $(HANDOFF)/rop_partition_fast.lib \
  $(HANDOFF)/rop_partition.v $(HANDOFF)/rop_partition.spef $(HANDOFF)/rop_partition.sdc \
  $(HANDOFF)/rop_partition_func.sdc $(HANDOFF)/rop_partition_shift.sdc $(HANDOFF)/rop_top.gds \
  $(addprefix $(HANDOFF)/standalone/,$(HANDOFF_STANDALONE)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rop_partition_$(corner).spef $(HANDOFF)/rop_top_$(corner).spef) \
  $(HANDOFF)/rop_top.v $(HANDOFF)/rop_top.spef \
  $(addprefix $(HANDOFF)/spare_cells/,rop_partition.csv rop_partition.txt rop_top.csv rop_top.txt)

# The hand-off also carries the spare cell reports.
handoff: $(HANDOFF_FILES)

$(HANDOFF)/rop_partition.gds: $(FINAL_PARTITION)/6_final.gds
$(HANDOFF)/rop_partition.lef: $(FINAL_PARTITION)/rop_partition.lef
$(HANDOFF)/rop_partition_slow.lib: $(FINAL_PARTITION)/rop_partition_slow.lib
$(HANDOFF)/rop_partition_typ.lib: $(FINAL_PARTITION)/rop_partition_typ.lib
$(HANDOFF)/rop_partition_fast.lib: $(FINAL_PARTITION)/rop_partition_fast.lib
$(HANDOFF)/rop_partition.v: $(FINAL_PARTITION)/6_final.v
$(HANDOFF)/rop_partition.spef: $(FINAL_PARTITION)/6_final.spef
$(HANDOFF)/rop_partition_slow.spef: $(call handoff_spef,$(FINAL_PARTITION),slow)
$(HANDOFF)/rop_partition_typ.spef: $(call handoff_spef,$(FINAL_PARTITION),typ)
$(HANDOFF)/rop_partition_fast.spef: $(call handoff_spef,$(FINAL_PARTITION),fast)
$(HANDOFF)/rop_partition.sdc: constraints/rop_partition.sdc
$(HANDOFF)/rop_partition_func.sdc: constraints/rop_partition_func.sdc
$(HANDOFF)/rop_partition_shift.sdc: constraints/rop_partition_shift.sdc
$(HANDOFF)/rop_top.gds: $(FINAL_TOP)/6_final.gds
$(HANDOFF)/rop_top.v: $(FINAL_TOP)/6_final.v
$(HANDOFF)/rop_top.spef: $(FINAL_TOP)/6_final.spef
$(HANDOFF)/rop_top_slow.spef: $(call handoff_spef,$(FINAL_TOP),slow)
$(HANDOFF)/rop_top_typ.spef: $(call handoff_spef,$(FINAL_TOP),typ)
$(HANDOFF)/rop_top_fast.spef: $(call handoff_spef,$(FINAL_TOP),fast)
SPARE_HANDOFF := $(addprefix $(HANDOFF)/spare_cells/,rop_partition.csv rop_partition.txt rop_top.csv rop_top.txt)
$(SPARE_HANDOFF): $(HANDOFF)/spare_cells/%: $(SPARE_REPORT)/%
$(addprefix $(HANDOFF)/standalone/,$(HANDOFF_STANDALONE)): $(HANDOFF)/standalone/%: constraints/standalone/%

$(HANDOFF_FILES):
	@mkdir -p $(@D)
	cp $< $@

# The flat timing and the port budgets of the last own checks, one log for each corner and mode, and
# the partition's slack by port group under each current standalone file.
HANDOFF_TIMING := $(foreach corner,slow fast,$(foreach mode,func shift,\
  flat_timing_$(corner)_$(mode).log flat_timing_$(corner)_$(mode).rpt port_budgets_$(corner)_$(mode).log))

handoff-timing:
	@mkdir -p $(HANDOFF)/flat_timing
	@for file in $(HANDOFF_TIMING); do \
	  [ -f $(CHECKS)/$$file ] || { echo "no $(CHECKS)/$$file: run make flat-timing port-budgets"; exit 1; }; \
	  cp $(CHECKS)/$$file $(HANDOFF)/flat_timing/; \
	done
	@mkdir -p $(HANDOFF)/standalone_timing
	@for name in $(basename $(subst /,_,$(HANDOFF_STANDALONE))); do \
	  file=$(CHECKS)/standalone_timing_$$(echo $$name | sed 's/rop_partition_//').rpt; \
	  [ -f $$file ] || { echo "no $$file: run make standalone-timing"; exit 1; }; \
	  cp $$file $(HANDOFF)/standalone_timing/; \
	done

# PICTURES
# The placed and the final layout of each level.
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1).def PICTURE_PNG=$(1).png $(2) openroad -no_init -exit flow/picture.tcl

picture-partition: $(PARTITION)/3_3_place.odb $(PARTITION)/6_final.odb
	$(call picture,$(PARTITION)/3_3_place,)
	$(call picture,$(PARTITION)/6_final,)

picture-top: $(TOP)/3_3_place.odb $(TOP)/6_final.odb
	$(call picture,$(TOP)/3_3_place,PARTITION_LEF=$(PARTITION_LEF))
	$(call picture,$(TOP)/6_final,PARTITION_LEF=$(PARTITION_LEF))

# CONTINUOUS INTEGRATION
ci:
	.ci/run

tools-present:
	@for command in $(TOOL_COMMANDS) signoff openroad python3 sha256sum; do \
	  command -v $$command > /dev/null || { echo "not installed: $$command"; exit 1; }; \
	done
