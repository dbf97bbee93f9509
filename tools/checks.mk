# OWN CHECKS IN POPPY
# Included by the Makefile after TOP_RTL is set. CHECK_REPLACE names module files that take the
# place of the RTL files of the same module, for a trial run while a file is missing.
CHECKS := build/checks
CHECK_KIT := tests/xcheck/kit.f
CHECK_REPLACE ?=
sim_check = tools/sim_check.sh $(CHECKS)/$(1) '$(2)' $(addprefix --replace ,$(CHECK_REPLACE) $(3)) --

XCHECK_BENCH := tests/xcheck/rop_xcheck_tb.sv --top rop_xcheck_tb
LATENCY_BENCH := tests/latency/rop_latency_tb.sv --top rop_latency_tb

# Gate level runs from X with the cell models and no timing.
XCHECK_SYNTH_NETLISTS := build/rop_top/1_synth.v build/rop_partition/1_synth.v
XCHECK_ROUTED_NETLISTS := build/rop_top/6_final.v build/rop_partition/6_final.v

.PHONY: xcheck xcheck-synth xcheck-routed xcheck-bad latency latency-bad

# NO UNKNOWN CONTROL OUTPUT AFTER RESET
xcheck:
	$(call sim_check,xcheck_rtl,XCHECK PASS,) -f $(CHECK_KIT) $(TOP_RTL) $(XCHECK_BENCH)

xcheck-synth: $(XCHECK_SYNTH_NETLISTS)
	$(call sim_check,xcheck_synth,XCHECK PASS,) -f $(CHECK_KIT) -nospecify $(XCHECK_SYNTH_NETLISTS) $(XCHECK_BENCH)

xcheck-routed: $(XCHECK_ROUTED_NETLISTS)
	$(call sim_check,xcheck_routed,XCHECK PASS,) -f $(CHECK_KIT) -nospecify $(XCHECK_ROUTED_NETLISTS) $(XCHECK_BENCH)

# Drain port whose occupancy lost its reset, must fail
xcheck-bad:
	$(call sim_check,xcheck_bad,XCHECK PASS,tests/cases/xcheck_drain_port_unreset.sv) -f $(CHECK_KIT) $(TOP_RTL) $(XCHECK_BENCH)

# LATENCY FROM THE LAST BIN READ TO THE FRAMER
latency:
	$(call sim_check,latency,LATENCY PASS,) -f $(CHECK_KIT) $(TOP_RTL) $(LATENCY_BENCH)

# Bound below the measured latency, must fail
latency-bad:
	$(call sim_check,latency_bad,LATENCY PASS,) -f $(CHECK_KIT) $(TOP_RTL) -f tests/cases/latency_bound_below.f $(LATENCY_BENCH)
