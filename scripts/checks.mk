# PROJECT CHECKS
CHECK_DIR := $(BUILD)/checks
CHECK_CORNERS := slow fast
CHECK_MODES := band_a band_b scan_shift
RESET_NETLIST_STAGE ?= synth
SCAN_STAGE ?= final
UTILIZATION_STAGE ?= final

.PHONY: checks check-reset check-reset-netlist check-scan check-timing check-utilization check-cases \
	$(foreach level,$(LEVELS),check-scan-$(level))

checks: check-reset check-reset-netlist check-scan check-timing check-utilization cell-count check-handoff

# FOUR-STATE RESET
check-reset:
	@mkdir -p $(CHECK_DIR)/reset_rtl
	@$(call sim_reset_state,$(RTL_FILES),$(CHECK_DIR)/reset_rtl/sim.log)

check-reset-netlist:
	@mkdir -p $(CHECK_DIR)/reset_netlist
	@$(call sim_reset_state,rtl/wf_pkg.sv $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(RESET_NETLIST_STAGE).v),$(CHECK_DIR)/reset_netlist/sim.log)

# SCAN SHIFT
# Chain lengths come from the stitch reports and are held against the netlists.
SCAN_NETLISTS_$(PARTITION) = $(BUILD)/$(PARTITION)/$(SCAN_STAGE).v
SCAN_NETLISTS_$(TOP) = $(SCAN_NETLISTS_$(PARTITION)) $(BUILD)/$(TOP)/$(SCAN_STAGE).v
SCAN_REPORTS_$(PARTITION) = --partition-report $(BUILD)/$(PARTITION)/reports/scan_chains.tsv
SCAN_REPORTS_$(TOP) = $(SCAN_REPORTS_$(PARTITION)) --top-report $(BUILD)/$(TOP)/reports/scan_chains.tsv

check-scan: $(foreach level,$(LEVELS),check-scan-$(level))

define scan_rule
check-scan-$(1):
	@mkdir -p $(CHECK_DIR)/scan_$(1)
	@python3 scripts/scan_lengths.py --level $(1) $$(SCAN_REPORTS_$(1)) $$(addprefix --netlist ,$$(SCAN_NETLISTS_$(1))) \
		--out $(CHECK_DIR)/scan_$(1)/lengths.f
	@$$(call sim_scan_shift,$(1),$$(SCAN_NETLISTS_$(1)),$(CHECK_DIR)/scan_$(1)/lengths.f,$(CHECK_DIR)/scan_$(1)/sim.log)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rule,$(level))))

# FLAT TIMING AND CLOCK TARGETS
# Every partition's scan-shift constraints give the scan clock a window of
# 0.1 ns at its two clock pins (CLOCK PIN ARRIVALS), and flat timing in scan
# shift holds each copy's pins to it.
SHIFT_PIN_WINDOW ?= 0.1
export SHIFT_PIN_WINDOW
# By default the netlists and parasitics of the sign-off runs of both levels;
# FLAT_FROM=STAGE takes a database of the flow instead, extracted when routed
# and estimated when placed.
FLAT_FROM ?= signoff
SIGNOFF_DIR ?= $(BUILD)/signoff
ifeq ($(FLAT_FROM),signoff)
flat_netlist = $(SIGNOFF_DIR)/$(1)/layout/final.v
# The sign-off command names its parasitics by the kit's corner.
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
flat_spef = $(SIGNOFF_DIR)/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef
else
flat_netlist = $(CHECK_DIR)/parasitics/$(1).v
flat_spef = $(CHECK_DIR)/parasitics/$(1).spef
endif

check-timing:
	@mkdir -p $(CHECK_DIR)/timing $(CHECK_DIR)/parasitics
ifneq ($(FLAT_FROM),signoff)
	@$(foreach level,$(LEVELS),$(call run_parasitics,$(level),$(BUILD)/$(level)/$(FLAT_FROM).odb,$(MACRO_LEFS_$(level)),$(CHECK_DIR)/parasitics) &&) true
endif
	@failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),( $(call run_flat_timing,$(mode),$(corner),$(CHECK_DIR)/timing,\
		$(call flat_netlist,$(TOP)),$(call flat_netlist,$(PARTITION)),\
		$(call flat_spef,$(TOP),$(corner)),$(call flat_spef,$(PARTITION),$(corner))) ) || failed=1;)) \
	python3 scripts/timing_summary.py $(CHECK_DIR)/timing --report $(CHECK_DIR)/timing/skew_report.txt && test $$failed = 0

# UTILIZATION
# The partition's floorplan against its starting figure, then both levels as built.
check-utilization:
	@mkdir -p $(CHECK_DIR)/utilization
	@failed=0; \
	( $(call run_utilization,$(PARTITION),$(BUILD)/$(PARTITION)/floorplan.odb,$(MACRO_LEFS_$(PARTITION)),$(CHECK_DIR)/utilization/$(PARTITION)_floorplan.log) ) || failed=1; \
	$(foreach level,$(LEVELS),( $(call run_utilization,$(level),$(BUILD)/$(level)/$(UTILIZATION_STAGE).odb,$(MACRO_LEFS_$(level)),$(CHECK_DIR)/utilization/$(level)_$(UTILIZATION_STAGE).log) ) || failed=1;) \
	test $$failed = 0

# BAD INPUTS
# Each check must fail on its own case in tests/cases, with its own verdict.
CASE_DIR = $(CHECK_DIR)/cases
CASE_ROOT = $(CASE_DIR)/utilization/root

.PHONY: check-cases check-reset-case check-scan-case check-timing-case check-utilization-case

check-cases: check-reset-case check-scan-case check-timing-case check-utilization-case check-cells-case \
	check-handoff-case check-handoff-ir-case check-reset-paths-case

check-reset-case:
	@rm -rf $(CASE_DIR)/reset
	@mkdir -p $(CASE_DIR)/reset
	@cp -r rtl $(CASE_DIR)/reset/
	@patch -s -p1 -d $(CASE_DIR)/reset < tests/cases/reset_state/unreset_count.patch
	@! ( $(call sim_reset_state,$(addprefix $(CASE_DIR)/reset/,$(RTL_FILES)),$(CASE_DIR)/reset/sim.log) ) \
		&& grep -q '^RESET STATE FAIL: [1-9]' $(CASE_DIR)/reset/sim.log
	@echo "tests/cases/reset_state/unreset_count.patch fails as it must"

check-scan-case:
	@mkdir -p $(CASE_DIR)/scan
	@python3 scripts/scan_lengths.py --level $(PARTITION) --partition-report tests/cases/scan_shift/broken_chain.tsv \
		--netlist tests/cases/scan_shift/broken_chain.v --out $(CASE_DIR)/scan/lengths.f
	@! ( $(call sim_scan_shift,$(PARTITION),tests/cases/scan_shift/broken_chain.v,$(CASE_DIR)/scan/lengths.f,$(CASE_DIR)/scan/sim.log) ) \
		&& grep -q '^SCAN SHIFT FAIL: 1 of' $(CASE_DIR)/scan/sim.log
	@echo "tests/cases/scan_shift/broken_chain.v fails as it must"

# The netlists are edited in place of their clock trees, and keep the
# parasitics of the netlists before the edit. The delayed sink must break the
# scan-shift trees as well as the bands' domains. The register clocked ahead
# of its test mux loses its clock in scan shift alone, so one session shows it.
check-timing-case:
	@rm -rf $(CASE_DIR)/timing $(CASE_DIR)/timing_chain
	@mkdir -p $(CASE_DIR)/timing $(CASE_DIR)/timing_chain
ifneq ($(FLAT_FROM),signoff)
	@$(foreach level,$(LEVELS),$(call run_parasitics,$(level),$(BUILD)/$(level)/$(FLAT_FROM).odb,$(MACRO_LEFS_$(level)),$(CHECK_DIR)/parasitics) &&) true
endif
	@sed -f tests/cases/flat_timing/sink_delayed.sed $(call flat_netlist,$(PARTITION)) > $(CASE_DIR)/timing/$(PARTITION).v
	@grep -q delayed_clock_8 $(CASE_DIR)/timing/$(PARTITION).v
	@$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),( $(call run_flat_timing,$(mode),$(corner),$(CASE_DIR)/timing,\
		$(call flat_netlist,$(TOP)),$(CASE_DIR)/timing/$(PARTITION).v,\
		$(call flat_spef,$(TOP),$(corner)),$(call flat_spef,$(PARTITION),$(corner))) ) &&)) true
	@! python3 scripts/timing_summary.py $(CASE_DIR)/timing > $(CASE_DIR)/timing/summary.txt; cat $(CASE_DIR)/timing/summary.txt
	@grep -q '^CLOCK INSERTION FAIL: [0-9.]* ns on' $(CASE_DIR)/timing/summary.txt
	@grep -q '^CLOCK SKEW FAIL: [0-9.]* ns on .*over the limit in .*scan_shift_slow, scan_shift_fast$$' $(CASE_DIR)/timing/summary.txt
	@grep -q '^TRACK SKEW FAIL: [0-9.]* ns across' $(CASE_DIR)/timing/summary.txt
	@echo "tests/cases/flat_timing/sink_delayed.sed fails as it must"
	@sed -f tests/cases/flat_timing/register_before_test_mux.sed $(call flat_netlist,$(TOP)) > $(CASE_DIR)/timing_chain/$(TOP).v
	@grep -q '\.CLK(wclk_a)' $(CASE_DIR)/timing_chain/$(TOP).v
	@! ( $(call run_flat_timing,scan_shift,slow,$(CASE_DIR)/timing_chain,\
		$(CASE_DIR)/timing_chain/$(TOP).v,$(call flat_netlist,$(PARTITION)),\
		$(call flat_spef,$(TOP),slow),$(call flat_spef,$(PARTITION),slow)) )
	@grep -q '^FLAT TIMING FAIL scan_shift_slow: no clock reaches u_side_a_reset_sync\.stage2_q\S*/CLK$$' \
		$(CASE_DIR)/timing_chain/scan_shift_slow.log
	@echo "tests/cases/flat_timing/register_before_test_mux.sed fails as it must"

# A window of pin arrivals narrower than the top keeps to must fail the flat
# scan-shift timing of a release whose partition constraints give one. The
# case reads the layouts as they are, with the window at 5 ps.
NARROW_PIN_WINDOW := 0.005
.PHONY: check-pin-window-case
check-pin-window-case:
	@rm -rf $(CASE_DIR)/pin_window
	@mkdir -p $(CASE_DIR)/pin_window
	@! ( export SHIFT_PIN_WINDOW=$(NARROW_PIN_WINDOW); $(call run_flat_timing,scan_shift,fast,$(CASE_DIR)/pin_window,\
		$(call flat_netlist,$(TOP)),$(call flat_netlist,$(PARTITION)),\
		$(call flat_spef,$(TOP),fast),$(call flat_spef,$(PARTITION),fast)) )
	@grep -q "^FLAT TIMING FAIL scan_shift_fast: u_partition_[0-9]: wclk arrives -*[0-9.]* ns after host_clk, beyond the partition's window of $(NARROW_PIN_WINDOW) ns$$" \
		$(CASE_DIR)/pin_window/scan_shift_fast.log
	@echo "a pin window of $(NARROW_PIN_WINDOW) ns fails as it must"

# The partition's floorplan is rebuilt by the flow in a copy of the project,
# from the synthesized netlist at hand, with the patched settings. The copy
# takes the folder of every make include, so that a release added later is
# never left out of it.
CASE_FOLDERS = flow constraints rtl signoff $(filter-out ./,$(sort $(dir $(MAKEFILE_LIST))))
check-utilization-case:
	@rm -rf $(CASE_DIR)/utilization
	@mkdir -p $(CASE_ROOT)/build/$(PARTITION)
	@cp -r Makefile $(CASE_FOLDERS) $(CASE_ROOT)/
	@patch -s -p1 -d $(CASE_ROOT) < tests/cases/utilization/start.patch
	@cp -p $(BUILD)/$(PARTITION)/synth.v $(BUILD)/$(PARTITION)/synth.sum $(CASE_ROOT)/build/$(PARTITION)/
	@$(MAKE) -s -C $(CASE_ROOT) BUILD=build THREADS=$(CHECK_THREADS) $(PARTITION)-floorplan > $(CASE_DIR)/utilization/flow.log 2>&1 \
		|| { tail -5 $(CASE_DIR)/utilization/flow.log; exit 1; }
	@! ( $(call run_utilization,$(PARTITION),$(CASE_ROOT)/build/$(PARTITION)/floorplan.odb,$(MACRO_LEFS_$(PARTITION)),$(CASE_DIR)/utilization/check.log) ) \
		&& grep -q '^UTILIZATION FAIL $(PARTITION) floorplan:' $(CASE_DIR)/utilization/check.log
	@echo "tests/cases/utilization/start.patch fails as it must"

# LAYOUT DIGESTS
# The final DEF and GDS of every level, so that one clean build can be held
# against another. runs/layout_digests.txt holds those of the last release run.
LAYOUT_LEVELS = $(PARTITION) $(TOP) $(ECO1) $(LP_LEVELS) $(G150_LEVELS) $(S31_LEVELS) $(E32_TOP) $(D40_LEVELS) $(T50_LEVELS)
.PHONY: layout-digests
layout-digests:
	@cd $(BUILD) && { echo "# final DEF and GDS of each level, written by make layout-digests"; \
		sha256sum $(foreach l,$(LAYOUT_LEVELS),$(l)/final.def $(l)/final.gds); } > layout_digests.txt
	@diff runs/layout_digests.txt $(BUILD)/layout_digests.txt \
		&& echo "the layouts equal those of runs/layout_digests.txt byte for byte"

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	@scripts/ci.sh

# SIGN-OFF
# Both levels from a clean build to GDS, the sign-off command at each level, then the
# project's own checks. The top's feed points follow its routed straps, so the committed
# list must equal the one written from this build.
.PHONY: signoff signoff-power
signoff-power: $(BUILD)/$(TOP)/final.odb
	@python3 scripts/power_sources.py $(BUILD)/$(TOP)/final.def $(BUILD)/$(TOP)/power.toml
	@cmp -s $(BUILD)/$(TOP)/power.toml signoff/$(TOP).power.toml || \
		{ echo "signoff/$(TOP).power.toml differs from the routed straps: copy $(BUILD)/$(TOP)/power.toml"; exit 1; }

# Every check runs, and the target fails at the end if any of them failed.
# The sign-off runs go in four lanes, each partition ahead of its tops, since
# a top's sign-off reads its partition's report: releases 1.0 and 1.1 in one,
# releases 2.0, 4.0 and 5.0 in another, release 3.0 in a third and releases
# 3.1 and 3.2 in a fourth. Five partition runs side by side took 48 of the
# 47 GB, and the kernel ended one (run R104), so no more than four run at
# once. The project's checks then run in six lanes, one for each of releases
# 1.0 and 1.1, 2.0, 3.0, 3.1 and 3.2, 4.0 and 5.0. Each lane's output is kept
# in a log of its own and shown when all are done.
SIGNOFF_LANE_1 := $(PARTITION) $(TOP) $(ECO1)
SIGNOFF_LANE_2 := $(LP_PARTITION) $(D40_PARTITION) $(LP_TOP) $(D40_TOP) $(T50_LEVELS)
SIGNOFF_LANE_3 := $(G150_LEVELS)
SIGNOFF_LANE_4 := $(S31_LEVELS) $(E32_TOP)
# The sign-off command now and then fails to start one of its benches, with
# 'prlimit: failed to execute ... Text file busy' (the 1.1 top in run R102,
# the 1.0 partition in R105). Only a run that failed with that message is
# made once more; its first log is kept beside the second, and the lane says
# so. Every other failure stands.
SIGNOFF_START_FAULT := did not start: prlimit: failed to execute .*: Text file busy
signoff_lane = s=0; for name in $(1); do \
		signoff run signoff/$$name.toml > $(BUILD)/signoff_$$name.log 2>&1; status=$$?; \
		if [ $$status != 0 ] && grep -q '$(SIGNOFF_START_FAULT)' $(BUILD)/signoff_$$name.log; then \
			mv $(BUILD)/signoff_$$name.log $(BUILD)/signoff_$$name.first.log; \
			echo "$$name: the sign-off command did not start a bench (Text file busy), so it runs again;" \
				"the first log is $(BUILD)/signoff_$$name.first.log"; \
			signoff run signoff/$$name.toml > $(BUILD)/signoff_$$name.log 2>&1; status=$$?; \
		fi; \
		[ $$status = 0 ] || s=1; \
		tail -1 $(BUILD)/signoff_$$name.log; \
	done; exit $$s

# Both lanes take the patched sources as made before them, so that neither
# rewrites their stamps while the other reads them.
SIGNOFF_HELD_SOURCES = -o $(ECO1_SRC)/applied -o $(LP_SRC)/applied -o $(G150_SRC)/applied -o $(E32_SRC)/applied \
	-o $(D40_SRC)/applied

signoff: route views signoff-power eco1 eco1-src low-power low-power-src low-power-power low-power-pins \
		grade-150 grade-150-src grade-150-power spares spares-power eco32 eco32-src eco32-power \
		deep-fifo deep-fifo-src deep-fifo-power two-rows two-rows-power
	@status=0; \
	( $(call signoff_lane,$(SIGNOFF_LANE_1)) ) > $(BUILD)/signoff_lane_1.log 2>&1 & first=$$!; \
	( $(call signoff_lane,$(SIGNOFF_LANE_2)) ) > $(BUILD)/signoff_lane_2.log 2>&1 & second=$$!; \
	( $(call signoff_lane,$(SIGNOFF_LANE_3)) ) > $(BUILD)/signoff_lane_3.log 2>&1 & third=$$!; \
	( $(call signoff_lane,$(SIGNOFF_LANE_4)) ) > $(BUILD)/signoff_lane_4.log 2>&1 & fourth=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	wait $$third || status=1; \
	wait $$fourth || status=1; \
	cat $(BUILD)/signoff_lane_1.log $(BUILD)/signoff_lane_2.log $(BUILD)/signoff_lane_3.log $(BUILD)/signoff_lane_4.log; \
	( s=0; $(MAKE) -s -k $(SIGNOFF_HELD_SOURCES) HANDOFF=$(BUILD)/handoff_1_0 checks check-cases pictures || s=1; \
		$(MAKE) -s -k $(SIGNOFF_HELD_SOURCES) eco1-checks $(ECO1_DIR)/$(PICTURE_STAGE).png check-reset-paths-1.0 \
			check-reset-paths-1.1 || s=1; exit $$s ) \
		> $(BUILD)/checks_lane_1.log 2>&1 & first=$$!; \
	$(MAKE) -s -k $(SIGNOFF_HELD_SOURCES) low-power-checks handoff check-extra check-extra-mutants check-reset-paths-2.0 \
		$(foreach l,$(LP_LEVELS),$(BUILD)/$(l)/$(PICTURE_STAGE).png) \
		> $(BUILD)/checks_lane_2.log 2>&1 & second=$$!; \
	$(MAKE) -s -k $(SIGNOFF_HELD_SOURCES) grade-150-checks handoff-3.0 check-extra-150 check-extra-mutants-150 check-reset-paths-3.0 \
		check-locked-bench-150 grade-150-locked-bench $(foreach l,$(G150_LEVELS),$(BUILD)/$(l)/$(PICTURE_STAGE).png) \
		> $(BUILD)/checks_lane_3.log 2>&1 & third=$$!; \
	$(MAKE) -s -k $(SIGNOFF_HELD_SOURCES) spares-checks eco32-checks handoff-3.1 handoff-3.2 check-spares check-spares-case \
		check-extra-32 check-extra-mutants-32 check-locked-bench-32 eco32-locked-bench check-reset-paths-3.2 \
		$(foreach l,$(S31_LEVELS) $(E32_TOP),$(BUILD)/$(l)/$(PICTURE_STAGE).png) \
		> $(BUILD)/checks_lane_4.log 2>&1 & fourth=$$!; \
	$(MAKE) -s -k $(SIGNOFF_HELD_SOURCES) deep-fifo-checks deep-fifo-check-spares deep-fifo-spares-case deep-fifo-check-case \
		deep-fifo-pin-window-case handoff-4.0 check-extra-40 check-extra-mutants-40 check-locked-bench-40 check-reset-paths-4.0 \
		deep-fifo-locked-bench $(foreach l,$(D40_LEVELS),$(BUILD)/$(l)/$(PICTURE_STAGE).png) \
		> $(BUILD)/checks_lane_5.log 2>&1 & fifth=$$!; \
	$(MAKE) -s -k $(SIGNOFF_HELD_SOURCES) two-rows-checks two-rows-pin-window-case two-rows-check-spares two-rows-spares-case \
		two-rows-floorplan-check two-rows-floorplan-case handoff-5.0 $(BUILD)/$(T50_TOP)/$(PICTURE_STAGE).png \
		> $(BUILD)/checks_lane_6.log 2>&1 & sixth=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	wait $$third || status=1; \
	wait $$fourth || status=1; \
	wait $$fifth || status=1; \
	wait $$sixth || status=1; \
	cat $(BUILD)/checks_lane_1.log $(BUILD)/checks_lane_2.log $(BUILD)/checks_lane_3.log $(BUILD)/checks_lane_4.log \
		$(BUILD)/checks_lane_5.log $(BUILD)/checks_lane_6.log; \
	exit $$status

# EXTRA TESTBENCH
# Directed cases beside the locked bench, on the sources and the synthesized
# netlists of releases 2.0, 3.0, 3.2 and 4.0. The harness is the release's locked
# one with its bench class replaced. The bound checkers need the sequencer's,
# the host registers' and the write pipeline's own signals, so they run on the
# RTL alone, with the extra cases and with every run of the release's locked
# bench.
EXTRA_TESTS := steer_after_high steer_single_drift command_load step_zero_jump stop_while_steering reset_keeps_writes reset_drops_held
EXTRA_SEEDS ?= 1 2 3
EXTRA_LOCKED_TESTS := workload band_switch ramp precompensation run_control configuration resets reset_sweep \
	clock_failure burst_switch underflow_tracks underflow_resets

# $(call extra_checkers,LATENCY,RELEASE): the checkers, with the latency
# checker expecting LATENCY cycles from the bit buffer to the pins, and the
# release's checker of the ramp's cycles
extra_checkers = tests/sequencer_load_check.sv tests/command_hold_check.sv $(EXTRA_RAMP_CHECK_$(2)) \
	$(EXTRA_RESET_CHECK_$(2)) +define+LATENCY_CYCLES=$(1) tests/latency_check.sv

# RELEASES
# The targets of release 2.0 carry no suffix. Its netlists are synthesized
# when needed, while those of releases 3.0 and 3.2 come from their own flows
# alone. Release 3.2 pairs the partition of release 3.0, synthesized from the
# 3.0 sources, with the top synthesized from its own. Release 4.0 takes both
# netlists from its own flow, on the 512-word SRAM.
EXTRA_RELEASES := low_power grade_150 eco32 deep_fifo
EXTRA_SUFFIX_low_power :=
EXTRA_SUFFIX_grade_150 := -150
EXTRA_SUFFIX_eco32 := -32
EXTRA_SUFFIX_deep_fifo := -40
EXTRA_NAME_low_power := extra
EXTRA_NAME_grade_150 := extra_150
EXTRA_NAME_eco32 := extra_32
EXTRA_NAME_deep_fifo := extra_40
EXTRA_SRC_low_power := $(LP_SRC)
EXTRA_SRC_grade_150 := $(G150_SRC)
EXTRA_SRC_eco32 := $(E32_SRC)
EXTRA_SRC_deep_fifo := $(D40_SRC)
EXTRA_RTL_low_power = $(LP_RTL_FILES)
EXTRA_RTL_grade_150 = $(G150_RTL_FILES)
EXTRA_RTL_eco32 = $(E32_RTL_FILES)
EXTRA_RTL_deep_fifo = $(D40_RTL_FILES)
EXTRA_NETLISTS_low_power := $(BUILD)/$(LP_PARTITION)/synth.v $(BUILD)/$(LP_TOP)/synth.v
EXTRA_NETLISTS_grade_150 := $(BUILD)/$(G150_PARTITION)/synth.v $(BUILD)/$(G150_TOP)/synth.v
EXTRA_NETLISTS_eco32 := $(BUILD)/$(G150_PARTITION)/synth.v $(E32_DIR)/synth.v
EXTRA_NETLISTS_deep_fifo := $(BUILD)/$(D40_PARTITION)/synth.v $(BUILD)/$(D40_TOP)/synth.v
EXTRA_NETLIST_SOURCES_eco32 := $(G150_SRC)/rtl $(E32_SRC)/rtl
EXTRA_SYNTHESIS_low_power := $(EXTRA_NETLISTS_low_power)
EXTRA_SYNTHESIS_grade_150 :=
EXTRA_SYNTHESIS_eco32 :=
EXTRA_SYNTHESIS_deep_fifo :=
EXTRA_LATENCY_low_power := 6
EXTRA_LATENCY_grade_150 := 7
EXTRA_LATENCY_eco32 := 7
EXTRA_LATENCY_deep_fifo := 7

# Release 3.2 moves the ratio of a change with step 0 in the first cycle of
# the ramp, so its ramps are held to their cycles by another checker, with a
# case of its own.
EXTRA_RAMP_CHECK_low_power := tests/step_zero_check.sv
EXTRA_RAMP_CHECK_grade_150 := tests/step_zero_check.sv
EXTRA_RAMP_CHECK_eco32 := tests/ramp_cycle_check.sv
EXTRA_RAMP_CHECK_deep_fifo := tests/ramp_cycle_check.sv
EXTRA_TESTS_eco32 := $(EXTRA_TESTS) step_zero_first_cycle

# Release 4.0 doubles the FIFO. Its cases fill one track to the full level
# before the grid runs, checked at the ports and by a checker bound to every
# partition, and apply each reset with a deep FIFO whose pointer has wrapped.
# The netlists keep the partition as a module of its own, so the level
# checker runs with the cases on the RTL and on the netlists, and the reset
# checker of in_ready in every run of the release, the locked bench's
# included. The runs simulate the 512-word SRAM.
EXTRA_TESTS_deep_fifo := $(EXTRA_TESTS_eco32) full_fifo deep_resets
EXTRA_CASE_CHECKERS_deep_fifo := tests/fifo_level_check.sv
EXTRA_RESET_CHECK_deep_fifo := tests/ready_reset_check.sv
$(foreach kind,check-extra-rtl check-extra-netlist check-extra-mutants check-locked-bench,$(kind)-40): SRAM := $(D40_SRAM)

# The release of the target at hand, set for each target below
EXTRA_NAME = $(EXTRA_NAME_$(EXTRA_RELEASE))
EXTRA_SRC = $(EXTRA_SRC_$(EXTRA_RELEASE))
EXTRA_RTL = $(EXTRA_RTL_$(EXTRA_RELEASE))
EXTRA_NETLISTS = $(EXTRA_NETLISTS_$(EXTRA_RELEASE))
EXTRA_NETLIST_SOURCES = $(or $(EXTRA_NETLIST_SOURCES_$(EXTRA_RELEASE)),$(foreach netlist,$(EXTRA_NETLISTS),$(EXTRA_SRC)/rtl))
EXTRA_RELEASE_TESTS = $(or $(EXTRA_TESTS_$(EXTRA_RELEASE)),$(EXTRA_TESTS))
EXTRA_HARNESS = $(CHECK_DIR)/$(EXTRA_NAME)/steering_tb.sv
EXTRA_LOCKED_BENCH = $(EXTRA_SRC)/tb/wf_model.sv $(EXTRA_SRC)/tb/wf_bench.sv
EXTRA_BENCH = $(EXTRA_LOCKED_BENCH) tests/steering_bench.sv $(EXTRA_HARNESS) $(EXTRA_CASE_CHECKERS_$(EXTRA_RELEASE))
EXTRA_CHECKERS = $(call extra_checkers,$(EXTRA_LATENCY_$(EXTRA_RELEASE)),$(EXTRA_RELEASE))

# Each of the four write pipelines must close an RTL run with its count at the
# release's latency, so that a run in which the latency checker is not bound,
# or is bound with another latency, fails.
EXTRA_PIPELINES := 4
EXTRA_LATENCY_LINE = ^write pipeline: [0-9]* transitions of [0-9]* cells checked at a latency of $(EXTRA_LATENCY_$(EXTRA_RELEASE)) cycles in

# Each mutant is a patch on a copy of the release's sources, with the case
# that must fail on it and a line of the failure that it must give. A mutant
# runs at every release unless its releases are named, and a release may give
# it another case or failure (EXTRA_MUTANT_TEST_mutant_release and
# EXTRA_MUTANT_FAILURE_mutant_release). The latency mutants patch nothing and
# set the latency checker one cycle off instead. The source mutants patch
# nothing and take the RTL of another release: the RTL of releases 3.0 and 3.1
# under the checkers of release 3.2, and the RTL of release 3.2 under the case
# of release 4.0, which brings its own file list and SRAM model.
EXTRA_LATENCY_MUTANTS := latency_one_less latency_one_more
EXTRA_SOURCE_MUTANTS := step_zero_rule_3_1 release_3_2
EXTRA_MUTANTS := $(basename $(notdir $(wildcard tests/mutants/*.patch))) $(EXTRA_LATENCY_MUTANTS) $(EXTRA_SOURCE_MUTANTS)
EXTRA_MUTANT_TEST_shadow_phase_bit9 := steer_after_high
EXTRA_MUTANT_FAILURE_shadow_phase_bit9 := no grid history stands at ratio 08000 in band 0 with the phase in [16/64
EXTRA_MUTANT_TEST_held_command_load := command_load
EXTRA_MUTANT_FAILURE_held_command_load := sequencer: held command changed outside an accepting cycle
EXTRA_MUTANT_TEST_command_copy_load := command_load
EXTRA_MUTANT_FAILURE_command_copy_load := host registers: command data changed without a toggle
EXTRA_MUTANT_TEST_held_never := reset_drops_held
EXTRA_MUTANT_FAILURE_held_never := a read taken before a write-clock reset was answered after it
EXTRA_MUTANT_TEST_command_kept := reset_drops_held
EXTRA_MUTANT_FAILURE_command_kept := a start taken before a write-clock reset was carried out after it
EXTRA_MUTANT_TEST_step_zero_one_lsb := step_zero_jump
EXTRA_MUTANT_FAILURE_step_zero_one_lsb := sequencer: a change with step 0 passed through ratio
EXTRA_MUTANT_FAILURE_step_zero_one_lsb_eco32 := sequencer: a ramp within the band passed through ratio
EXTRA_MUTANT_FAILURE_step_zero_one_lsb_deep_fifo := $(EXTRA_MUTANT_FAILURE_step_zero_one_lsb_eco32)
EXTRA_MUTANT_TEST_step_zero_no_wait := step_zero_jump
EXTRA_MUTANT_FAILURE_step_zero_no_wait := sequencer: a jump with step 0 came before its interval
EXTRA_MUTANT_FAILURE_step_zero_no_wait_eco32 := sequencer: a ramp step within the band came early
EXTRA_MUTANT_FAILURE_step_zero_no_wait_deep_fifo := $(EXTRA_MUTANT_FAILURE_step_zero_no_wait_eco32)
EXTRA_MUTANT_TEST_pipeline_extra_stage := step_zero_jump
EXTRA_MUTANT_FAILURE_pipeline_extra_stage := write pipeline: a transition is at the pins
EXTRA_MUTANT_RELEASES_pipeline_extra_stage := grade_150 eco32 deep_fifo
EXTRA_MUTANT_TEST_step_zero_rule_3_1 := step_zero_first_cycle
EXTRA_MUTANT_FAILURE_step_zero_rule_3_1 := sequencer: a ramp step within the band came late
EXTRA_MUTANT_SOURCE_step_zero_rule_3_1 := $(G150_SRC)
EXTRA_MUTANT_RELEASES_step_zero_rule_3_1 := eco32
EXTRA_MUTANT_TEST_step_zero_compare_bit19 := step_zero_first_cycle
EXTRA_MUTANT_FAILURE_step_zero_compare_bit19 := sequencer: a ramp step within the band came early
EXTRA_MUTANT_RELEASES_step_zero_compare_bit19 := eco32 deep_fifo
EXTRA_MUTANT_TEST_step_zero_old_clock_only := step_zero_first_cycle
EXTRA_MUTANT_FAILURE_step_zero_old_clock_only := sequencer: a ramp step on the new clock came late
EXTRA_MUTANT_RELEASES_step_zero_old_clock_only := eco32 deep_fifo
EXTRA_MUTANT_TEST_step_zero_not_old_clock := step_zero_first_cycle
EXTRA_MUTANT_FAILURE_step_zero_not_old_clock := sequencer: a ramp step on the old clock came late
EXTRA_MUTANT_RELEASES_step_zero_not_old_clock := eco32 deep_fifo
EXTRA_MUTANT_RELEASES_capture_one_cycle_early := deep_fifo
EXTRA_MUTANT_TEST_latency_one_less := step_zero_jump
EXTRA_MUTANT_FAILURE_latency_one_less := write pipeline: a transition is at the pins
EXTRA_MUTANT_SHIFT_latency_one_less := -1
EXTRA_MUTANT_TEST_latency_one_more := step_zero_jump
EXTRA_MUTANT_FAILURE_latency_one_more := write pipeline: a transition is at the pins
EXTRA_MUTANT_SHIFT_latency_one_more := 1

# Release 4.0: the sign-off bench's own runs catch the rule of release 3.1 and
# the step 0 rule on one ramp alone, by the model's window and the new clock's
# cycle, the full-FIFO case catches the 3.2 RTL, whose in_ready falls at half
# the level, and a write address that wraps at 256 words, and the reset
# checker two faults of the flush: one track's in_ready that does not wait for
# it, and a clear of the FIFO host sides that comes a host cycle late.
EXTRA_MUTANT_TEST_step_zero_interval_only := ramp
EXTRA_MUTANT_FAILURE_step_zero_interval_only := a change with step 0 has not reached ratio
EXTRA_MUTANT_RELEASES_step_zero_interval_only := deep_fifo
EXTRA_MUTANT_TEST_step_zero_old_clock_only_deep_fifo := band_switch
EXTRA_MUTANT_FAILURE_step_zero_old_clock_only_deep_fifo := a band change with step 0: the grid runs at
EXTRA_MUTANT_TEST_step_zero_not_old_clock_deep_fifo := band_switch
EXTRA_MUTANT_FAILURE_step_zero_not_old_clock_deep_fifo := a change with step 0 has not reached ratio 0b333
EXTRA_MUTANT_TEST_release_3_2 := full_fifo
EXTRA_MUTANT_FAILURE_release_3_2 := track 6 stopped taking beats after
EXTRA_MUTANT_SOURCE_release_3_2 := $(E32_SRC)
EXTRA_MUTANT_RTL_release_3_2 = $(patsubst $(E32_SRC)/%,$(D40_SRC)/%,$(E32_RTL_FILES))
EXTRA_MUTANT_MODELS_release_3_2 := $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v
EXTRA_MUTANT_RELEASES_release_3_2 := deep_fifo
EXTRA_MUTANT_TEST_flush_done_one_track := deep_resets
EXTRA_MUTANT_FAILURE_flush_done_one_track := the tracks of a partition leave the flush apart
EXTRA_MUTANT_RELEASES_flush_done_one_track := deep_fifo
EXTRA_MUTANT_TEST_host_fifo_reset_late := deep_resets
EXTRA_MUTANT_FAILURE_host_fifo_reset_late := is high at host edge 4 of a reset of the write domain
EXTRA_MUTANT_RELEASES_host_fifo_reset_late := deep_fifo
# The capture of the two-cycle SRAM read one cycle early reads the same words
# in a simulation without delays, so only the read side's assertion fails on
# it, and the failure names that file.
EXTRA_MUTANT_TEST_capture_one_cycle_early := step_zero_jump
EXTRA_MUTANT_FAILURE_capture_one_cycle_early := elastic_fifo_read.sv:
EXTRA_MUTANT_TEST_fifo_address_wrap_256 := full_fifo
EXTRA_MUTANT_FAILURE_fifo_address_wrap_256 := east pins match no grid history
EXTRA_MUTANT_RELEASES_fifo_address_wrap_256 := deep_fifo

# The mutants and their cases at the release of the target at hand
EXTRA_RELEASE_MUTANTS = $(foreach mutant,$(EXTRA_MUTANTS),\
	$(if $(filter $(EXTRA_RELEASE),$(or $(EXTRA_MUTANT_RELEASES_$(mutant)),$(EXTRA_RELEASES))),$(mutant)))
mutant_test = $(or $(EXTRA_MUTANT_TEST_$(1)_$(EXTRA_RELEASE)),$(EXTRA_MUTANT_TEST_$(1)))
mutant_failure = $(or $(EXTRA_MUTANT_FAILURE_$(1)_$(EXTRA_RELEASE)),$(EXTRA_MUTANT_FAILURE_$(1)))
EXTRA_MUTANT_TESTS = $(sort $(foreach mutant,$(EXTRA_RELEASE_MUTANTS),$(call mutant_test,$(mutant))))

define extra_release
$(CHECK_DIR)/$(EXTRA_NAME_$(1))/steering_tb.sv check-extra-rtl$(EXTRA_SUFFIX_$(1)) check-extra-netlist$(EXTRA_SUFFIX_$(1)) \
	check-extra-mutants$(EXTRA_SUFFIX_$(1)): EXTRA_RELEASE := $(1)
$(CHECK_DIR)/$(EXTRA_NAME_$(1))/steering_tb.sv: $(EXTRA_SRC_$(1))/applied tests/steering_tb.sed
check-extra$(EXTRA_SUFFIX_$(1)): check-extra-rtl$(EXTRA_SUFFIX_$(1)) check-extra-netlist$(EXTRA_SUFFIX_$(1))
check-extra-rtl$(EXTRA_SUFFIX_$(1)) check-extra-netlist$(EXTRA_SUFFIX_$(1)) check-extra-mutants$(EXTRA_SUFFIX_$(1)): \
	$(EXTRA_SRC_$(1))/applied $(CHECK_DIR)/$(EXTRA_NAME_$(1))/steering_tb.sv
check-extra-netlist$(EXTRA_SUFFIX_$(1)): $(EXTRA_SYNTHESIS_$(1))
endef
$(foreach release,$(EXTRA_RELEASES),$(eval $(call extra_release,$(release))))

extra_targets = $(foreach release,$(EXTRA_RELEASES),$(1)$(EXTRA_SUFFIX_$(release)))

.PHONY: $(foreach kind,check-extra check-extra-rtl check-extra-netlist check-extra-mutants,$(call extra_targets,$(kind))) \
	check-locked-bench-150 check-locked-bench-32 check-locked-bench-40

# HARNESS
$(foreach release,$(EXTRA_RELEASES),$(CHECK_DIR)/$(EXTRA_NAME_$(release))/steering_tb.sv):
	@mkdir -p $(@D)
	@sed -f tests/steering_tb.sed $(EXTRA_SRC)/tb/write_formatter_tb.sv > $@.new
	@for line in '^module steering_tb;$$' '^  import steering_bench::\*;$$' '^  extra_bench bench;$$' \
		'^    bench\.run_case();$$'; do \
		grep -q "$$line" $@.new || { echo "tests/steering_tb.sed no longer fits the harness of $(EXTRA_SRC): $$line"; exit 1; }; \
	done
	@mv $@.new $@

# $(call bench_runs,NAME,TOP,SOURCES,TESTS,SEEDS[,LINE]): every test at every
# seed, one line a run, added to the shell's counts of passed and failed runs.
# With LINE, a run passes only when each write pipeline has printed it once.
# The logs go to $(CHECK_DIR)/NAME.
bench_runs = mkdir -p $(CHECK_DIR)/$(1); \
	for test in $(4); do for seed in $(5); do \
		log=$(CHECK_DIR)/$(1)/$$test.$$seed.log; \
		if ( $(call sim_bench,$(2),$(3),+test=$$test +seed=$$seed,$$log) ) && grep -q '^BENCH PASS$$' $$log \
			$(if $(strip $(6)),&& test "$$(grep -c '$(strip $(6))' $$log)" = $(EXTRA_PIPELINES)); then \
			passed=$$((passed + 1)); echo "EXTRA PASS $(1) $$test seed $$seed"; \
		else \
			failed=$$((failed + 1)); echo "EXTRA FAIL $(1) $$test seed $$seed: see $$log"; grep -i -m 3 error $$log; \
			$(if $(strip $(6)),echo "$$(grep -c '$(strip $(6))' $$log) of $(EXTRA_PIPELINES) write pipelines were checked at a latency of $(EXTRA_LATENCY_$(EXTRA_RELEASE)) cycles";) \
		fi; \
	done; done

# $(call bench_count,NAME): the closing count, failing when any run failed
bench_count = echo "$(1): $$passed passed, $$failed failed"; test $$failed = 0

# $(call netlists_ready,NETLISTS,RTL_DIRS): every netlist is there and was
# synthesized from the RTL in its folder of RTL_DIRS (one a netlist, in the
# same order) as it now stands, or a line says why not
netlists_ready = ready=1; \
	set -- $(2); \
	for netlist in $(1); do \
		stamp=$${netlist%.v}.sum; rtl=$$1; test -z "$$rtl" || shift; \
		if ! test -s $$netlist; then \
			echo "EXTRA FAIL $$netlist is missing"; ready=0; \
		elif test -z "$$rtl"; then \
			echo "EXTRA FAIL no source folder is given for $$netlist"; ready=0; \
		elif ! { test $$netlist -nt $$stamp && grep -q "^[0-9a-f]\{64\}  $$rtl/" $$stamp \
				&& grep "^[0-9a-f]\{64\}  $$rtl/" $$stamp | sha256sum -c --quiet --status; }; then \
			echo "EXTRA FAIL $$netlist was not synthesized from $$rtl as it stands"; ready=0; \
		fi; \
	done; \
	test $$ready = 1

# RUNS
# A netlist run that cannot be made counts as one failed run.
$(call extra_targets,check-extra-rtl):
	@passed=0; failed=0; \
	$(call bench_runs,$(EXTRA_NAME)/rtl,steering_tb,$(EXTRA_RTL) $(EXTRA_BENCH) $(EXTRA_CHECKERS),$(EXTRA_RELEASE_TESTS),$(EXTRA_SEEDS),\
		$(EXTRA_LATENCY_LINE)); \
	$(call bench_runs,$(EXTRA_NAME)/locked_rtl,write_formatter_tb,$(EXTRA_RTL) $(EXTRA_LOCKED_BENCH) \
		$(EXTRA_SRC)/tb/write_formatter_tb.sv $(EXTRA_CHECKERS),$(EXTRA_LOCKED_TESTS),1,$(EXTRA_LATENCY_LINE)); \
	$(call bench_count,$@)

$(call extra_targets,check-extra-netlist):
	@passed=0; failed=0; \
	if $(call netlists_ready,$(EXTRA_NETLISTS),$(EXTRA_NETLIST_SOURCES)); then \
		$(call bench_runs,$(EXTRA_NAME)/netlist,steering_tb,$(EXTRA_SRC)/rtl/wf_pkg.sv $(EXTRA_NETLISTS) $(EXTRA_BENCH) \
			$(EXTRA_RESET_CHECK_$(EXTRA_RELEASE)),$(EXTRA_RELEASE_TESTS),$(EXTRA_SEEDS)); \
	else \
		failed=$$((failed + 1)); \
	fi; \
	$(call bench_count,$@)

# MUTANTS
# The unpatched case at each seed is run first. A mutant is caught when its
# case fails at every seed with its own failure, which the unpatched run at
# that seed must not give. Modules that a patch adds follow the release's list.
mutant_references = mkdir -p $(CHECK_DIR)/$(EXTRA_NAME)/mutant_reference; \
	for test in $(EXTRA_MUTANT_TESTS); do for seed in $(EXTRA_SEEDS); do \
		( $(call sim_bench,steering_tb,$(EXTRA_RTL) $(EXTRA_BENCH) $(EXTRA_CHECKERS),+test=$$test +seed=$$seed,\
			$(CHECK_DIR)/$(EXTRA_NAME)/mutant_reference/$$test.$$seed.log) ); \
	done; done

# $(call extra_mutant,MUTANT)
extra_mutant = test -n '$(call mutant_test,$(1))' && test -n '$(call mutant_failure,$(1))' \
		|| { echo "MUTANT MISSED $(1): no case or failure is registered for it"; exit 1; }; \
	copy=$(CHECK_DIR)/$(EXTRA_NAME)/mutant_$(1); rm -rf $$copy; mkdir -p $$copy; \
	cp -r $(or $(EXTRA_MUTANT_SOURCE_$(1)),$(EXTRA_SRC))/rtl $$copy/ || { echo "MUTANT MISSED $(1): no sources"; exit 1; }; \
	$(if $(filter $(1),$(EXTRA_LATENCY_MUTANTS) $(EXTRA_SOURCE_MUTANTS)),,patch --quiet --no-backup-if-mismatch -p1 -d $$copy < tests/mutants/$(1).patch \
		|| { echo "tests/mutants/$(1).patch does not apply"; exit 1; };) \
	latency=$$(( $(EXTRA_LATENCY_$(EXTRA_RELEASE)) + $(or $(EXTRA_MUTANT_SHIFT_$(1)),0) )); \
	files="$(patsubst $(EXTRA_SRC)/%,$$copy/%,$(or $(EXTRA_MUTANT_RTL_$(1)),$(EXTRA_RTL))) $(EXTRA_MUTANT_MODELS_$(1))"; \
	for file in $$copy/rtl/*.sv; do case " $$files " in *" $$file "*) ;; *) test -e $(EXTRA_SRC)/rtl/$$(basename $$file) || files="$$files $$file";; esac; done; \
	missed=0; \
	for seed in $(EXTRA_SEEDS); do \
		log=$$copy/$(call mutant_test,$(1)).$$seed.log; \
		reference=$(CHECK_DIR)/$(EXTRA_NAME)/mutant_reference/$(call mutant_test,$(1)).$$seed.log; \
		if ( $(call sim_bench,steering_tb,$$files $(EXTRA_BENCH) $(call extra_checkers,$$latency,$(EXTRA_RELEASE)),+test=$(call mutant_test,$(1)) +seed=$$seed,$$log) ) \
			&& grep -q '^BENCH PASS$$' $$log; then \
			missed=1; echo "MUTANT MISSED $(1): $(call mutant_test,$(1)) seed $$seed passes"; \
		elif ! grep -q "^test $(call mutant_test,$(1)) seed $$seed:" $$reference; then \
			missed=1; echo "MUTANT MISSED $(1): the unpatched run at seed $$seed did not finish, see $$reference"; \
		elif grep -q -F '$(call mutant_failure,$(1))' $$reference; then \
			missed=1; echo "MUTANT MISSED $(1): the unpatched run at seed $$seed gives the same failure"; \
		elif grep -q -F '$(call mutant_failure,$(1))' $$log; then \
			echo "MUTANT CAUGHT $(1): $(call mutant_test,$(1)) seed $$seed"; grep -m 1 -F '$(call mutant_failure,$(1))' $$log; \
		else \
			missed=1; echo "MUTANT MISSED $(1): $(call mutant_test,$(1)) seed $$seed fails without its own failure, see $$log"; \
		fi; \
	done; \
	test $$missed = 0

$(call extra_targets,check-extra-mutants):
	@$(mutant_references); \
	caught=0; missed=0; \
	$(foreach mutant,$(EXTRA_RELEASE_MUTANTS),if ( $(call extra_mutant,$(mutant)) ); then caught=$$((caught + 1)); \
		else missed=$$((missed + 1)); fi;) \
	echo "$@: $$caught passed, $$missed failed"; test $$missed = 0

# LOCKED BENCH ON RELEASES 3.0, 3.2 AND 4.0
# The bench of release 2.0, with write clock A at 7.272 ns, runs as the
# sign-off command runs it, with no checker bound, on the release's RTL and
# netlists. Its runs are those of the 2.0 design file.
LOCKED_BENCH_2_0 = $(LP_SRC)/tb/wf_model.sv $(LP_SRC)/tb/wf_bench.sv $(LP_SRC)/tb/write_formatter_tb.sv

check-locked-bench-150: EXTRA_RELEASE := grade_150
check-locked-bench-150: $(LP_SRC)/applied $(G150_SRC)/applied
check-locked-bench-32: EXTRA_RELEASE := eco32
check-locked-bench-32: $(LP_SRC)/applied $(G150_SRC)/applied $(E32_SRC)/applied
check-locked-bench-40: EXTRA_RELEASE := deep_fifo
check-locked-bench-40: $(LP_SRC)/applied $(D40_SRC)/applied

check-locked-bench-150 check-locked-bench-32 check-locked-bench-40:
	@test "$$(grep -o '+test=[a-z_]*' designs/$(LP_TOP).json | sed 's/^+test=//' | xargs)" = "$(strip $(EXTRA_LOCKED_TESTS))" \
		|| { echo "EXTRA_LOCKED_TESTS differs from the runs of designs/$(LP_TOP).json"; exit 1; }
	@passed=0; failed=0; \
	$(call bench_runs,$(EXTRA_NAME)/locked_2_0_rtl,write_formatter_tb,$(EXTRA_RTL) $(LOCKED_BENCH_2_0),$(EXTRA_LOCKED_TESTS),1); \
	if $(call netlists_ready,$(EXTRA_NETLISTS),$(EXTRA_NETLIST_SOURCES)); then \
		$(call bench_runs,$(EXTRA_NAME)/locked_2_0_netlist,write_formatter_tb,$(EXTRA_SRC)/rtl/wf_pkg.sv $(EXTRA_NETLISTS) \
			$(LOCKED_BENCH_2_0),$(EXTRA_LOCKED_TESTS),1); \
	else \
		failed=$$((failed + 1)); \
	fi; \
	$(call bench_count,$@)

# SPARE CELLS
# The final DEF of each level of releases 3.1 and 3.2 against the spare plan:
# clusters, the mix in each, the largest distance from a logic cell to the
# nearest cluster centre (SPARE_DISTANCE_<level>, in um), tie-offs and
# placement status. Only a level marked as an ECO may have spares in use.
# SPARE_ALL_CELLS_<level> measures every placed cell in place of those of the
# synthesized netlist.
# SPARE_BUILD is the build that holds the DEFs, and SPARE_DEF_<level> names
# one file in place of a final DEF.
# Release 4.0 is checked by deep-fifo-check-spares, apart from make signoff,
# which builds releases 1.0 to 3.2.
SPARE_LEVELS ?= $(PARTITION)_31 $(TOP)_31 $(E32_TOP)
SPARE_BUILD ?= $(BUILD)
SPARE_DIR = $(CHECK_DIR)/spares
SPARE_MIX := nor4_1:5 nand3_1:1 nand2_1:2 nor2_1:2 inv_1:2 mux2_1:1 xor2_1:1 a21oi_1:1 o21ai_1:1 dfrbpq_1:1 \
	dlygate4sd3_1:1 buf_2:1 tie:7

SPARE_CLUSTERS_$(PARTITION)_31 ?= 42
SPARE_DISTANCE_$(PARTITION)_31 ?= 220
SPARE_LEFS_$(PARTITION)_31 ?= $(MACRO_LEFS_$(PARTITION))
SPARE_CLUSTERS_$(TOP)_31 ?= 15
SPARE_DISTANCE_$(TOP)_31 ?= 250
SPARE_LEFS_$(TOP)_31 ?= $(SPARE_BUILD)/$(PARTITION)_31/$(PARTITION).lef
SPARE_CLUSTERS_$(E32_TOP) ?= $(SPARE_CLUSTERS_$(TOP)_31)
SPARE_DISTANCE_$(E32_TOP) ?= $(SPARE_DISTANCE_$(TOP)_31)
SPARE_LEFS_$(E32_TOP) ?= $(SPARE_LEFS_$(TOP)_31)
SPARE_ECO_$(E32_TOP) ?= 1

spare_def = $(or $(SPARE_DEF_$(1)),$(SPARE_BUILD)/$(1)/final.def)

# $(call run_spares,LEVEL,DEF,OUT_DIR[,CLUSTERS]): the table in
# OUT_DIR/LEVEL.txt, shown before the verdict. CLUSTERS takes the place of
# the level's planned cluster count.
run_spares = rm -f $(3)/$(1).txt; \
	LEVEL=$(1) DEF=$(2) MACRO_LEFS="$(SPARE_LEFS_$(1))" SPARE_MIX="$(SPARE_MIX)" SPARE_NETLIST=$(if $(SPARE_ALL_CELLS_$(1)),,$(SPARE_BUILD)/$(1)/synth.v) \
	SPARE_CLUSTERS="$(or $(4),$(SPARE_CLUSTERS_$(1)))" \
	SPARE_DISTANCE="$(SPARE_DISTANCE_$(1))" SPARE_ECO="$(SPARE_ECO_$(1))" REPORT=$(3)/$(1).txt \
	$(run_check_session) scripts/check_spares.tcl > $(3)/$(1).log 2>&1; \
	status=$$?; test ! -f $(3)/$(1).txt || { cat $(3)/$(1).txt; echo; }; (exit $$status); \
	$(call check_verdict,SPARES,$(3)/$(1).log)

.PHONY: check-spares check-spares-case $(foreach level,$(SPARE_LEVELS),check-spares-$(level))

check-spares:
	@mkdir -p $(SPARE_DIR)
	@failed=0; \
	$(foreach level,$(SPARE_LEVELS),( $(call run_spares,$(level),$(call spare_def,$(level)),$(SPARE_DIR)) ) || failed=1;) \
	test $$failed = 0

define spares_rule
check-spares-$(1):
	@mkdir -p $(SPARE_DIR)
	@$$(call run_spares,$(1),$$(call spare_def,$(1)),$(SPARE_DIR))
endef
$(foreach level,$(sort $(SPARE_LEVELS) $(D40_SPARE_LEVELS)),$(eval $(call spares_rule,$(level))))

# The partition's DEF with cluster c00 taken out, its components and their
# pins on every net, must fail on the cluster count. The plan for this run is
# the number of clusters in the DEF, so that the case holds whatever count
# the plan sets. The header's component count is lowered to match, because
# the check refuses a header that disagrees with the components.
SPARE_CASE_LEVEL ?= $(PARTITION)_31
SPARE_CASE_DIR = $(CASE_DIR)/spares/$(SPARE_CASE_LEVEL)
SPARE_CASE_DEF = $(SPARE_CASE_DIR)/$(SPARE_CASE_LEVEL).def
check-spares-case:
	@rm -rf $(SPARE_CASE_DIR)
	@mkdir -p $(SPARE_CASE_DIR)
	@source=$(call spare_def,$(SPARE_CASE_LEVEL)); \
	sed -n '/^COMPONENTS /,/^END COMPONENTS/p' $$source > $(SPARE_CASE_DIR)/components.txt || exit 1; \
	clusters=$$(sed -n 's/^ *- spare_c\([0-9][0-9]\)_.*/\1/p' $(SPARE_CASE_DIR)/components.txt | sort -u | wc -l); \
	removed=$$(grep -c '^ *- spare_c00_' $(SPARE_CASE_DIR)/components.txt); \
	test "$$removed" -gt 0 || { echo "$$source holds no cluster c00"; exit 1; }; \
	sed -f tests/cases/spares/cluster_removed.sed $$source \
		| awk -v removed=$$removed '/^COMPONENTS [0-9]+ ;$$/ && !done { $$2 -= removed; done = 1 } { print }' > $(SPARE_CASE_DEF); \
	! ( $(call run_spares,$(SPARE_CASE_LEVEL),$(SPARE_CASE_DEF),$(SPARE_CASE_DIR),$$clusters) ) \
		&& grep -q "^SPARES FAIL $(SPARE_CASE_LEVEL): $$((clusters - 1)) clusters, fewer than the plan's $$clusters$$" \
			$(SPARE_CASE_DIR)/$(SPARE_CASE_LEVEL).log
	@echo "tests/cases/spares/cluster_removed.sed fails as it must"
