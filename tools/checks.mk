# OWN CHECKS IN POPPY
# Included by the Makefile after TOP_RTL is set. The checks read the released RTL (CHECK_TOP_RTL and
# CHECK_PARTITION_RTL) and the released layouts (FINAL_PARTITION and FINAL_TOP), which the Makefile
# names. CHECK_REPLACE names module files that take the place of the RTL files of the same module,
# for a trial run while a file is missing.
CHECKS := build/checks
CHECK_KIT := tests/xcheck/kit.f
CHECK_REPLACE ?=
sim_check = tools/sim_check.sh $(CHECKS)/$(1) '$(2)' $(addprefix --replace ,$(CHECK_REPLACE) $(3)) --

XCHECK_BENCH := tests/xcheck/rop_xcheck_tb.sv --top rop_xcheck_tb
LATENCY_BENCH := tests/latency/rop_latency_tb.sv --top rop_latency_tb

# Gate level runs from X with the cell models and no timing.
XCHECK_SYNTH_NETLISTS := $(TOP)/1_synth.v $(FINAL_PARTITION)/1_synth.v
XCHECK_ROUTED_NETLISTS := $(FINAL_TOP)/6_final.v $(FINAL_PARTITION)/6_final.v

.PHONY: xcheck xcheck-synth xcheck-routed xcheck-bad latency latency-bad

# NO UNKNOWN CONTROL OUTPUT AFTER RESET
xcheck: $(CHECK_TOP_RTL)
	$(call sim_check,xcheck_rtl,XCHECK PASS,) -f $(CHECK_KIT) $(CHECK_TOP_RTL) $(XCHECK_BENCH)

xcheck-synth: $(XCHECK_SYNTH_NETLISTS)
	$(call sim_check,xcheck_synth,XCHECK PASS,) -f $(CHECK_KIT) -nospecify $(XCHECK_SYNTH_NETLISTS) $(XCHECK_BENCH)

xcheck-routed: $(XCHECK_ROUTED_NETLISTS)
	$(call sim_check,xcheck_routed,XCHECK PASS,) -f $(CHECK_KIT) -nospecify $(XCHECK_ROUTED_NETLISTS) $(XCHECK_BENCH)

# Drain port whose occupancy lost its reset, must fail
xcheck-bad: $(CHECK_TOP_RTL)
	$(call sim_check,xcheck_bad,XCHECK PASS,tests/cases/xcheck_drain_port_unreset.sv) -f $(CHECK_KIT) $(CHECK_TOP_RTL) $(XCHECK_BENCH)

# LATENCY FROM THE LAST BIN READ TO THE FRAMER
latency: $(CHECK_TOP_RTL)
	$(call sim_check,latency,LATENCY PASS,) -f $(CHECK_KIT) $(CHECK_TOP_RTL) $(LATENCY_BENCH)

# Bound below the measured latency, must fail
latency-bad: $(CHECK_TOP_RTL)
	$(call sim_check,latency_bad,LATENCY PASS,) -f $(CHECK_KIT) $(CHECK_TOP_RTL) -f tests/cases/latency_bound_below.f $(LATENCY_BENCH)

# MERGE NODE ALONE
# One directed case for each counterexample of the merge model, then a random run from
# MERGE_NODE_SEED. Each bad case is a copy of the node with one rule taken out by a patch, and must
# fail in the case and check named beside it. After a + follows a line that its log must also
# hold, so that a fault meant for the random run shows that the directed cases pass it.
MERGE_NODE_CHECKS := $(CHECKS)/merge_node
MERGE_NODE_SEED ?= 1
MERGE_NODE_SOURCES := -f $(CHECK_KIT) rtl/rop_pkg.sv rtl/rop_clock_gate.sv rtl/rop_merge_node.sv \
  tests/merge/rop_merge_node_tb.sv --top rop_merge_node_tb \
  +seed=$(MERGE_NODE_SEED)
MERGE_NODE_PATCH ?=
MERGE_NODE_BAD_CASES := \
  forward_by_watermark:case_1_order: \
  watermark_not_held:case_2_watermark: \
  heads_compare_without_wrap:case_3_order: \
  watermark_compare_without_wrap:case_4_bound: \
  release_past_watermark:case_5_release:_.*_still_low_on_the_second_edge \
  watermark_unregistered:case_5_release:_.*_high_on_the_first_edge \
  skid_overrun:case_1_lost: \
  skid_kept:case_1_duplicated: \
  watermark_stuck:case_2_watermark_progress: \
  arrival_waits:case_1_bound:_.*_was_due_on_the_edge_before \
  tie_to_input_1:case_1_tie: \
  ready_through:case_1_registered:_.*_went_from_.*_between_edges \
  output_overwritten:case_1_handshake: \
  empty_stuck:case_1_empty:_empty_0_while \
  empty_late:case_1_empty:_empty_1_while_the_node_holds_1_ \
  skid_overwritten_both_refused:random_lost:+directed_PASS_5_cases

.PHONY: merge-node merge-node-bad merge-node-bad-fails

merge-node:
	$(call sim_check,merge_node/rtl,MERGE NODE PASS,) $(MERGE_NODE_SOURCES)

# The node patched with tests/cases/merge_node_$(MERGE_NODE_PATCH).patch
merge-node-bad:
	rm -rf $(MERGE_NODE_CHECKS)/$(MERGE_NODE_PATCH)
	mkdir -p $(MERGE_NODE_CHECKS)/$(MERGE_NODE_PATCH)
	cp rtl/rop_merge_node.sv $(MERGE_NODE_CHECKS)/$(MERGE_NODE_PATCH)/rop_merge_node.sv
	patch --silent $(MERGE_NODE_CHECKS)/$(MERGE_NODE_PATCH)/rop_merge_node.sv tests/cases/merge_node_$(MERGE_NODE_PATCH).patch
	$(call sim_check,merge_node/$(MERGE_NODE_PATCH),MERGE NODE PASS,$(MERGE_NODE_CHECKS)/$(MERGE_NODE_PATCH)/rop_merge_node.sv) \
	  $(MERGE_NODE_SOURCES)

# Each bad case must fail, and its log must hold the failure named for it.
merge-node-bad-fails:
	@failed=0; \
	for entry in $(MERGE_NODE_BAD_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; also=; \
	  case $$rest in *+*) also="MERGE NODE $$(echo $${rest#*+} | tr _ ' ')"; rest=$${rest%%+*};; esac; \
	  expect="MERGE NODE FAIL $$(echo $$rest | tr _ ' ')"; log=$(MERGE_NODE_CHECKS)/$$name/sim.log; \
	  if $(MAKE) --no-print-directory merge-node-bad MERGE_NODE_PATCH=$$name > /dev/null 2>&1; then \
	    echo "$$name: bad case passed"; failed=1; \
	  elif grep -q "$$expect" $$log 2> /dev/null && { [ -z "$$also" ] || grep -q "$$also" $$log; }; then \
	    echo "$$name: fails as intended, $$(grep -m1 "$$expect" $$log)"; \
	  else \
	    echo "$$name: failed without '$$expect'$${also:+ and '$$also'} (log $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# REGISTER BLOCK ALONE
# Every count register read over AXI4-Lite against the value at the partition ports. The bad case is
# a copy of the block patched by tests/cases/registers_return_count_bit.patch, which holds bit 2 of
# LATE[5] at 0 in the return stage, and must fail on that register.
REGISTERS_CHECKS := $(CHECKS)/registers
REGISTERS_SOURCES := -f $(CHECK_KIT) rtl/rop_pkg.sv rtl/rop_clock_gate.sv rtl/rop_reset_gate.sv rtl/rop_pipeline.sv \
  rtl/rop_gated_pipeline.sv rtl/rop_axi_slave.sv rtl/rop_register_file.sv rtl/rop_reg_block.sv \
  tests/registers/rop_registers_tb.sv --top rop_registers_tb

.PHONY: registers registers-bad registers-bad-fails

registers:
	$(call sim_check,registers/rtl,REGISTERS PASS,) $(REGISTERS_SOURCES)

registers-bad:
	rm -rf $(REGISTERS_CHECKS)/return_count_bit
	mkdir -p $(REGISTERS_CHECKS)/return_count_bit
	cp rtl/rop_reg_block.sv $(REGISTERS_CHECKS)/return_count_bit/rop_reg_block.sv
	patch --silent $(REGISTERS_CHECKS)/return_count_bit/rop_reg_block.sv tests/cases/registers_return_count_bit.patch
	$(call sim_check,registers/return_count_bit,REGISTERS PASS,$(REGISTERS_CHECKS)/return_count_bit/rop_reg_block.sv) \
	  $(REGISTERS_SOURCES)

registers-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory registers-bad,REGISTERS FAIL LATE.5. read 0x0000ddd9 expected 0x0000dddd)

# PARTITION WATERMARK
# Region 1 held behind region 0 by the link, then WINDOW raised while the partition is empty with
# RUN at 0, and a hit at the shown watermark. The bad case is the partition with region 1's
# next-timestamp register loaded in every cycle (tests/cases/mutant_clusterer_next_ts.patch), which
# must send a record at the watermark that it has shown.
WATERMARK_CHECKS := $(CHECKS)/watermark
WATERMARK_SOURCES := -f $(CHECK_KIT) $(CHECK_PARTITION_RTL) tests/partition/rop_watermark_tb.sv --top rop_watermark_tb

.PHONY: watermark watermark-bad watermark-bad-fails

watermark: $(CHECK_PARTITION_RTL)
	$(call sim_check,watermark/rtl,WATERMARK PASS,) $(WATERMARK_SOURCES)

watermark-bad: $(CHECK_PARTITION_RTL)
	rm -rf $(WATERMARK_CHECKS)/next_ts
	mkdir -p $(WATERMARK_CHECKS)/next_ts/rtl
	cp rtl/rop_clusterer.sv rtl/rop_partition.sv $(WATERMARK_CHECKS)/next_ts/rtl
	patch --silent -p1 -d $(WATERMARK_CHECKS)/next_ts < tests/cases/mutant_clusterer_next_ts.patch
	$(call sim_check,watermark/next_ts,WATERMARK PASS,$(WATERMARK_CHECKS)/next_ts/rtl/rop_clusterer.sv \
	  $(WATERMARK_CHECKS)/next_ts/rtl/rop_partition.sv) $(WATERMARK_SOURCES)

watermark-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory watermark-bad,WATERMARK FAIL record ts [0-9]* at or below watermark [0-9]* shown before it)

# SURVIVING MUTANTS AGAINST THE RTL
# Each surviving mutant is a patch in tests/cases, applied to copies of the files that it names.
# The mutated RTL is compared with the synthesized netlist of the unchanged RTL at the level's
# ports, from the same reset, after a control job has proved the unchanged RTL equal to that
# netlist. Only an equal verdict passes. The partitions are boxes at the top, and the inputs are
# free, so a difference may need inputs that the design never receives, and is read from its
# trace. The bad case is the register block's return stage patch, which must come out not equal.
MUTANT_BUDGET_S ?= 1200
mutant_equivalence = tools/eqcheck_mutants.sh $(1) $(2) '$(3)' '$(4)' tests/cases/$(5).patch $(6) $(THREADS) \
  $(MUTANT_BUDGET_S)

# Region 1's next-timestamp survivor came out not equal at rec_done_ts, with a bx_bcid that runs back
# and forth; the watermark testbench shows the same difference on inputs that the interface allows,
# so it has no target here.
.PHONY: mutant-equivalence-top mutant-equivalence-bad mutant-equivalence-bad-fails

mutant-equivalence-top: $(TOP)/1_synth.v
	$(call mutant_equivalence,framer_empty,rop_top,$(TOP_RTL),rop_partition,mutant_framer_empty,$<)

mutant-equivalence-bad: $(TOP)/1_synth.v
	$(call mutant_equivalence,return_count_bit,rop_top,$(TOP_RTL),rop_partition,registers_return_count_bit,$<)

mutant-equivalence-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory mutant-equivalence-bad,return_count_bit mutant: eqcheck exit 1.*NOT-EQUIVALENT)

# FLAT TIMING AND CLOCK TREE OVER BOTH LEVELS
# One session for each corner and mode, on the routed netlists and parasitics of both levels.
FLAT_TOP_NETLIST ?= $(FINAL_TOP)/6_final.v
FLAT_PARTITION_NETLIST ?= $(FINAL_PARTITION)/6_final.v
# Each corner reads the parasitics that the flow scaled for it.
flat_top_spef = $(FINAL_TOP)/6_final_$(1).spef
flat_partition_spef = $(FINAL_PARTITION)/6_final_$(1).spef
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(foreach corner,slow fast,$(call flat_top_spef,$(corner)) \
  $(call flat_partition_spef,$(corner)))

# $(call flat_check,SCRIPT,NAME,CORNER,MODE,EDIT): runs one session, prints its lines from the
# first verdict or table on, and passes only on exit 0 with the script's PASS line.
flat_check = (mkdir -p $(CHECKS) && \
  FLAT_CORNER=$(3) FLAT_MODE=$(4) FLAT_EDIT=$(5) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(3)) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(call flat_partition_spef,$(3)) \
  FLAT_REPORT=$(CHECKS)/$(2)_$(3)_$(4).rpt \
  $(LAYOUT) checks/$(1).tcl > $(CHECKS)/$(2)_$(3)_$(4).log 2>&1; status=$$?; \
  sed -n '/^\(FLAT TIMING\|CLOCK TREE\)/,$$p' $(CHECKS)/$(2)_$(3)_$(4).log | grep -v '^wrote '; \
  [ $$status -eq 0 ] && grep -q '^\(FLAT TIMING\|CLOCK TREE\) PASS' $(CHECKS)/$(2)_$(3)_$(4).log)

.PHONY: flat-timing flat-timing-bad flat-timing-bad-fails clock-tree clock-tree-bad clock-tree-bad-fails \
  port-budgets port-budgets-bad port-budgets-margin-bad port-budgets-bad-fails utilization utilization-bad utilization-low utilization-bad-fails scan scan-bad scan-bad-fails \
  standalone-compare standalone-compare-bad-loosen standalone-compare-bad-tighten standalone-compare-bad-fails \
  standalone-timing standalone-timing-first-budgets standalone-timing-bad standalone-timing-bad-fails own-checks

# NO NEGATIVE SLACK AT ANY INSTANCE'S PORTS
flat-timing: $(FLAT_INPUTS)
	@failed=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    $(call flat_check,flat_timing,flat_timing,$${corner},$${mode},) || failed=1; \
	  done; \
	done; \
	exit $$failed

# A 1 ns bound on every path into the first instance, must fail at its ports
flat-timing-bad: $(FLAT_INPUTS)
	@$(call flat_check,flat_timing,flat_timing_bad,slow,func,tests/cases/flat_timing_bad.tcl)

flat-timing-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory flat-timing-bad,setup slack .* at .* input pins)

# PARTITION PORT BUDGETS IN ALL FOUR CONTEXTS
# The outside delay at each instance's pins against the partition's constraints of the same mode.
port_budget_check = (mkdir -p $(CHECKS) && \
  FLAT_CORNER=$(2) FLAT_MODE=$(3) BUDGET_EXTRA=$(4) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(call flat_partition_spef,$(2)) \
  $(LAYOUT) checks/port_budgets.tcl > $(CHECKS)/$(1)_$(2)_$(3).log 2>&1; status=$$?; \
  sed -n '/^port /,$$p' $(CHECKS)/$(1)_$(2)_$(3).log; \
  [ $$status -eq 0 ] && grep -q '^PORT BUDGETS PASS' $(CHECKS)/$(1)_$(2)_$(3).log)

port-budgets: $(FLAT_INPUTS)
	@failed=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    $(call port_budget_check,port_budgets,$${corner},$${mode},) || failed=1; \
	  done; \
	done; \
	exit $$failed

# Drain inputs budgeted at 3.0 ns, must fail
port-budgets-bad: $(FLAT_INPUTS)
	@$(call port_budget_check,port_budgets_bad,slow,func,tests/cases/port_budgets_tight.sdc)

# Drain inputs budgeted 0.02 ns over their latest arrival, must fail on the margin
port-budgets-margin-bad: $(FLAT_INPUTS)
	@$(call port_budget_check,port_budgets_margin_bad,slow,func,tests/cases/port_budgets_margin.sdc)

port-budgets-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory port-budgets-bad,drain_.* max delay .* outside its budget 3.000)
	@$(call fails_with,$(MAKE) --no-print-directory port-budgets-margin-bad,drain_.* max delay .* within 0.0[0-4][0-9] ns of its budget 4.870)

# INSERTION AND SKEW FROM clk_core TO EVERY FLOP AND SRAM
clock-tree: $(FLAT_INPUTS)
	@failed=0; \
	for corner in slow fast; do \
	  $(call flat_check,clock_tree,clock_tree,$${corner},func,) || failed=1; \
	done; \
	exit $$failed

# One instance's clock root 1 ns slower, must fail on skew
clock-tree-bad: $(FLAT_INPUTS)
	@$(call flat_check,clock_tree,clock_tree_bad,slow,func,tests/cases/clock_tree_bad.tcl)

clock-tree-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory clock-tree-bad,skew .* over)

# PARTITION RESET NET
# A report, not a check: the tree from the reset gate to the reset pins, with its recovery and
# removal slack, one corner a session on the final layout.
.PHONY: reset-net
reset-net: $(FINAL_PARTITION)/6_final.odb
	@mkdir -p $(CHECKS); for corner in slow fast; do \
	  RESET_CORNER=$$corner RESET_DB=$(FINAL_PARTITION)/6_final.odb RESET_SPEF=$(FINAL_PARTITION)/6_final_$$corner.spef \
	    RESET_SDCS="constraints/rop_partition.sdc constraints/rop_partition_func.sdc" \
	    $(LAYOUT) checks/reset_net.tcl > $(CHECKS)/reset_net_$$corner.log 2>&1; status=$$?; \
	  grep '^level\|^RESET NET' $(CHECKS)/reset_net_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

# EARLIEST PATHS INTO THE TOP'S REGISTERS
# A report for the hold buffers, not a check: each top register's earliest path at the fast corner,
# both clock paths, the pin where they part and the hold buffers on the data path. HOLD_PATHS_REFERENCE
# names another layout's report, whose registers of the same name are set beside them.
HOLD_PATHS_MODE ?= func
HOLD_PATHS_PIN ?= D
HOLD_PATHS_REPORT := $(CHECKS)/hold_paths_$(HOLD_PATHS_MODE)_$(HOLD_PATHS_PIN).tsv
HOLD_PATHS_REFERENCE ?=

.PHONY: hold-paths
hold-paths: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS) && FLAT_CORNER=fast FLAT_MODE=$(HOLD_PATHS_MODE) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TOP_SPEF=$(call flat_top_spef,fast) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_PARTITION_SPEF=$(call flat_partition_spef,fast) HOLD_PATHS_REPORT=$(HOLD_PATHS_REPORT) \
	  HOLD_PATHS_PIN=$(HOLD_PATHS_PIN) $(LAYOUT) checks/hold_paths.tcl > $(HOLD_PATHS_REPORT:.tsv=.log) 2>&1; \
	  status=$$?; grep '^HOLD PATHS' $(HOLD_PATHS_REPORT:.tsv=.log); [ $$status -eq 0 ]
	@python3 checks/hold_paths_summary.py $(HOLD_PATHS_REPORT) $(HOLD_PATHS_REFERENCE) > $(HOLD_PATHS_REPORT:.tsv=_summary.tsv)
	@echo "wrote $(HOLD_PATHS_REPORT:.tsv=_summary.tsv)"

# STANDALONE CONSTRAINTS AGAINST THE SOURCE
# Two sessions for each corner, mode and budget version on the partition's final netlist: the
# source constraints with the helper, then the committed standalone file, which compares its port
# figures with the source's.
STANDALONE_CHECK_NETLIST ?= $(FINAL_PARTITION)/6_final.v
STANDALONE_CHECK_SPEFS := $(FINAL_PARTITION)/6_final.spef $(FINAL_PARTITION)/6_final_slow.spef $(FINAL_PARTITION)/6_final_fast.spef

standalone_committed = constraints/standalone/$(1)/rop_partition_$(2)_$(3).sdc

# $(call standalone_check,NAME,CORNER,MODE,SOURCES,STANDALONE)
standalone_check = (mkdir -p $(CHECKS) && rm -f $(CHECKS)/$(1)_$(2)_$(3).source $(CHECKS)/$(1)_$(2)_$(3).log && \
  export STANDALONE_CORNER=$(2) STANDALONE_MODE=$(3) STANDALONE_NETLIST=$(STANDALONE_CHECK_NETLIST) \
    STANDALONE_SPEF=$(call handoff_spef,$(FINAL_PARTITION),$(2)) && \
  STANDALONE_SIDE=source STANDALONE_SDC='$(4)' STANDALONE_TABLE=$(CHECKS)/$(1)_$(2)_$(3).source \
    $(LAYOUT) checks/standalone_sdc.tcl > $(CHECKS)/$(1)_$(2)_$(3).source.log 2>&1; source_status=$$?; \
  grep '^STANDALONE SDC' $(CHECKS)/$(1)_$(2)_$(3).source.log || tail -5 $(CHECKS)/$(1)_$(2)_$(3).source.log; \
  STANDALONE_SIDE=standalone STANDALONE_SDC=$(5) STANDALONE_TABLE=$(CHECKS)/$(1)_$(2)_$(3).standalone \
    STANDALONE_AGAINST=$(CHECKS)/$(1)_$(2)_$(3).source \
    $(LAYOUT) checks/standalone_sdc.tcl > $(CHECKS)/$(1)_$(2)_$(3).log 2>&1; status=$$?; \
  grep '^\(  \|STANDALONE SDC\)' $(CHECKS)/$(1)_$(2)_$(3).log || tail -5 $(CHECKS)/$(1)_$(2)_$(3).log; \
  [ $$source_status -eq 0 ] && [ $$status -eq 0 ] && grep -q '^STANDALONE SDC PASS' $(CHECKS)/$(1)_$(2)_$(3).log)

standalone-compare: $(STANDALONE_CHECK_NETLIST) $(STANDALONE_CHECK_SPEFS)
	@failed=0; \
	$(foreach version,$(STANDALONE_VERSIONS),$(foreach mode,$(STANDALONE_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  echo "$(version):"; \
	  $(call standalone_check,standalone_$(version),$(corner),$(mode),$(call standalone_sources,$(version),$(mode)),$(call standalone_committed,$(version),$(mode),$(corner))) \
	    || failed=1; ))) \
	exit $$failed

# One drain_ready budget in a copy of the slow functional file, loosened by 0.01 ns or tightened past
# its credit, must fail at that port
standalone-compare-bad-loosen standalone-compare-bad-tighten: standalone-compare-bad-%: $(STANDALONE_CHECK_NETLIST) $(STANDALONE_CHECK_SPEFS)
	@mkdir -p $(CHECKS) && \
	python3 tests/cases/standalone_sdc_bad.py $* $(call standalone_committed,current,func,slow) \
	  $(CHECKS)/standalone_sdc_$*.sdc && \
	$(call standalone_check,standalone_$*,slow,func,$(call standalone_sources,current,func),$(CHECKS)/standalone_sdc_$*.sdc)

standalone-compare-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory standalone-compare-bad-loosen,drain_ready.* max .* looser than the budget from the reference)
	@$(call fails_with,$(MAKE) --no-print-directory standalone-compare-bad-tighten,drain_ready.* max .* stricter. past the credit)

# PARTITION ALONE UNDER EACH STANDALONE FILE
# The final netlist with its parasitics at the file's corner, no other constraints read.
# $(call standalone_timing,NAME,CORNER,MODE,FILE)
standalone_timing = (mkdir -p $(CHECKS) && \
  STANDALONE_CORNER=$(2) STANDALONE_MODE=$(3) STANDALONE_SDC=$(4) STANDALONE_REPORT=$(CHECKS)/$(1)_$(3)_$(2).rpt \
  STANDALONE_NETLIST=$(STANDALONE_CHECK_NETLIST) STANDALONE_SPEF=$(call handoff_spef,$(FINAL_PARTITION),$(2)) \
  $(LAYOUT) checks/standalone_timing.tcl > $(CHECKS)/$(1)_$(3)_$(2).log 2>&1; status=$$?; \
  grep '^\(  \|STANDALONE TIMING\)' $(CHECKS)/$(1)_$(3)_$(2).log || tail -5 $(CHECKS)/$(1)_$(3)_$(2).log; \
  [ $$status -eq 0 ] && grep -q '^STANDALONE TIMING PASS' $(CHECKS)/$(1)_$(3)_$(2).log)

# The current budgets must hold at every port. The first budgets, which the layout was not closed
# to, are timed for the record, and pass as long as each session reaches its verdict.
standalone-timing: $(STANDALONE_CHECK_NETLIST) $(STANDALONE_CHECK_SPEFS)
	@failed=0; \
	$(foreach mode,$(STANDALONE_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call standalone_timing,standalone_timing_current,$(corner),$(mode),$(call standalone_committed,current,$(mode),$(corner))) \
	    || failed=1; )) \
	exit $$failed

standalone-timing-first-budgets: $(STANDALONE_CHECK_NETLIST) $(STANDALONE_CHECK_SPEFS)
	@failed=0; \
	$(foreach mode,$(STANDALONE_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call standalone_timing,standalone_timing_first_budgets,$(corner),$(mode),$(call standalone_committed,first_budgets,$(mode),$(corner))) \
	    > $(CHECKS)/standalone_timing_first_budgets.out; \
	  grep '^STANDALONE TIMING' $(CHECKS)/standalone_timing_first_budgets.out; \
	  grep -q '^STANDALONE TIMING \(PASS\|FAIL\) $(corner) $(mode):' $(CHECKS)/standalone_timing_first_budgets.out || failed=1; )) \
	exit $$failed

# A drain_ready budget 2 ns over its slack in a copy of the slow functional file, must fail there
standalone-timing-bad: $(STANDALONE_CHECK_NETLIST) $(STANDALONE_CHECK_SPEFS)
	@mkdir -p $(CHECKS) && \
	python3 tests/cases/standalone_sdc_bad.py overload $(call standalone_committed,current,func,slow) \
	  $(CHECKS)/standalone_sdc_overload.sdc && \
	$(call standalone_timing,standalone_timing_overload,slow,func,$(CHECKS)/standalone_sdc_overload.sdc)

standalone-timing-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory standalone-timing-bad,drain_ready.* setup -[0-9])

# PARTITION UTILIZATION
UTILIZATION_DEF ?= $(FINAL_PARTITION)/6_final.def
utilization_check = (mkdir -p $(CHECKS) && UTILIZATION_DEF=$(UTILIZATION_DEF) UTILIZATION_EDIT=$(2) \
  $(LAYOUT) checks/utilization.tcl > $(CHECKS)/$(1).log 2>&1; status=$$?; \
  grep '^UTILIZATION' $(CHECKS)/$(1).log; \
  [ $$status -eq 0 ] && grep -q '^UTILIZATION PASS' $(CHECKS)/$(1).log)

utilization: $(UTILIZATION_DEF)
	@$(call utilization_check,utilization,)

# Core a tenth smaller, must fail
utilization-bad: $(UTILIZATION_DEF)
	@$(call utilization_check,utilization_bad,tests/cases/utilization_bad.tcl)

# Core a tenth larger, must fail
utilization-low: $(UTILIZATION_DEF)
	@$(call utilization_check,utilization_low,tests/cases/utilization_low.tcl)

utilization-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory utilization-bad,UTILIZATION FAIL .*limit)
	@$(call fails_with,$(MAKE) --no-print-directory utilization-low,UTILIZATION FAIL .*limit)

# SCAN SHIFT THROUGH EVERY CHAIN
# The chains are traced through both levels for their flop counts, then shifted in the simulator
# on the flat netlists.
SCAN_TOP_NETLIST ?= $(FINAL_TOP)/6_final.v
SCAN_PARTITION_NETLIST ?= $(FINAL_PARTITION)/6_final.v
SCAN_BENCH := tests/scan/rop_scan_tb.sv --top rop_scan_tb

scan: $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)
	mkdir -p $(CHECKS)/scan
	python3 tests/scan/scan_chains.py --top $(SCAN_TOP_NETLIST) --partition $(SCAN_PARTITION_NETLIST) \
	  --package $(CHECKS)/scan/rop_scan_chains.sv
	$(call sim_check,scan,SCAN PASS,) -f $(CHECK_KIT) -nospecify $(CHECKS)/scan/rop_scan_chains.sv \
	  $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) $(SCAN_BENCH)

# One chain link cut in a copy of the top's netlist, must fail in the shift
scan-bad: $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)
	mkdir -p $(CHECKS)/scan_bad
	python3 tests/scan/scan_chains.py --top $(SCAN_TOP_NETLIST) --partition $(SCAN_PARTITION_NETLIST) \
	  --package $(CHECKS)/scan_bad/rop_scan_chains.sv
	python3 tests/cases/scan_cut_link.py $(SCAN_TOP_NETLIST) $(CHECKS)/scan_bad/rop_top_cut.v
	$(call sim_check,scan_bad,SCAN PASS,) -f $(CHECK_KIT) -nospecify $(CHECKS)/scan_bad/rop_scan_chains.sv \
	  $(CHECKS)/scan_bad/rop_top_cut.v $(SCAN_PARTITION_NETLIST) $(SCAN_BENCH)

scan-bad-fails:
	@$(call fails_with,$(MAKE) --no-print-directory scan-bad,SCAN FAIL chain)

# ALL OWN CHECKS ON THE ROUTED DESIGN
OWN_CHECKS := flat-timing flat-timing-bad-fails port-budgets port-budgets-bad-fails clock-tree clock-tree-bad-fails \
  utilization utilization-bad-fails \
  scan scan-bad-fails standalone-compare standalone-compare-bad-fails standalone-timing standalone-timing-first-budgets \
  standalone-timing-bad-fails
own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

# CELLS BY UNIT
# Each level is synthesized again with its modules kept, once optimised across their borders and
# once with the borders kept, and set beside its own synthesis. A report with no verdict.
UNIT_SIZES := $(BUILD)/unit_sizes
PARTITION_COUNTS := $(PARTITION)/reports/synth_counts.txt
TOP_COUNTS := $(TOP)/reports/synth_counts.txt

.PHONY: unit-sizes
unit-sizes: $(PARTITION)/1_synth.v $(TOP)/1_synth.v
	@$(call unit_sizes,rop_partition,constraints/rop_partition.sdc,$(UNIT_SIZES)/rop_partition/across,$(PARTITION_RTL),,$(PARTITION_COUNTS),across)
	@$(call unit_sizes,rop_partition,constraints/rop_partition.sdc,$(UNIT_SIZES)/rop_partition/kept,$(PARTITION_RTL),,$(PARTITION_COUNTS),kept)
	@$(call unit_sizes,rop_top,constraints/rop_top.sdc,$(UNIT_SIZES)/rop_top/across,$(TOP_RTL),rop_partition,$(TOP_COUNTS),across)
	@$(call unit_sizes,rop_top,constraints/rop_top.sdc,$(UNIT_SIZES)/rop_top/kept,$(TOP_RTL),rop_partition,$(TOP_COUNTS),kept)
	@for report in $(UNIT_SIZES)/rop_partition/across $(UNIT_SIZES)/rop_partition/kept $(UNIT_SIZES)/rop_top/across $(UNIT_SIZES)/rop_top/kept; do \
	  cat $${report}/reports/unit_sizes.txt; \
	  echo; \
	done
