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
	check-handoff-case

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

# The partition's floorplan is rebuilt by the flow in a copy of the project,
# from the synthesized netlist at hand, with the patched settings.
check-utilization-case:
	@rm -rf $(CASE_DIR)/utilization
	@mkdir -p $(CASE_ROOT)/build/$(PARTITION)
	@cp -r Makefile tools flow constraints rtl signoff scripts eco low_power $(CASE_ROOT)/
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
LAYOUT_LEVELS = $(PARTITION) $(TOP) $(ECO1) $(LP_LEVELS)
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
# Releases 1.0 and 1.1 go in one lane and release 2.0 in another, each run
# after the levels it holds. Each lane's output is kept in a log of its own
# and shown when both are done.
SIGNOFF_LANE_1 := $(PARTITION) $(TOP) $(ECO1)
SIGNOFF_LANE_2 := $(LP_PARTITION) $(LP_TOP)
signoff_lane = s=0; for name in $(1); do \
		signoff run signoff/$$name.toml > $(BUILD)/signoff_$$name.log 2>&1 || s=1; \
		tail -1 $(BUILD)/signoff_$$name.log; \
	done; exit $$s

# Both lanes take the patched sources as made before them, so that neither
# rewrites their stamps while the other reads them.
SIGNOFF_HELD_SOURCES = -o $(ECO1_SRC)/applied -o $(LP_SRC)/applied

signoff: route views signoff-power eco1 eco1-src low-power low-power-src low-power-power low-power-pins
	@status=0; \
	( $(call signoff_lane,$(SIGNOFF_LANE_1)) ) > $(BUILD)/signoff_lane_1.log 2>&1 & first=$$!; \
	( $(call signoff_lane,$(SIGNOFF_LANE_2)) ) > $(BUILD)/signoff_lane_2.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat $(BUILD)/signoff_lane_1.log $(BUILD)/signoff_lane_2.log; \
	( s=0; $(MAKE) -s -k $(SIGNOFF_HELD_SOURCES) HANDOFF=$(BUILD)/handoff_1_0 checks check-cases pictures || s=1; \
		$(MAKE) -s -k $(SIGNOFF_HELD_SOURCES) eco1-checks $(ECO1_DIR)/$(PICTURE_STAGE).png || s=1; exit $$s ) \
		> $(BUILD)/checks_lane_1.log 2>&1 & first=$$!; \
	$(MAKE) -s -k $(SIGNOFF_HELD_SOURCES) low-power-checks handoff check-extra check-extra-mutants \
		$(foreach l,$(LP_LEVELS),$(BUILD)/$(l)/$(PICTURE_STAGE).png) \
		> $(BUILD)/checks_lane_2.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat $(BUILD)/checks_lane_1.log $(BUILD)/checks_lane_2.log; \
	exit $$status

# EXTRA TESTBENCH
# Directed cases beside the locked bench, on the sources and the synthesized
# netlists of release 2.0. The harness is the locked one with its bench class
# replaced. The bound checker needs the sequencer's own registers, so it runs
# on the RTL alone, with the extra cases and with every run of the locked
# bench.
EXTRA_DIR := $(CHECK_DIR)/extra
EXTRA_TESTS := steer_after_high steer_single_drift command_load
EXTRA_SEEDS ?= 1 2 3
EXTRA_LOCKED_TESTS := workload band_switch ramp precompensation run_control configuration resets reset_sweep \
	clock_failure burst_switch underflow_tracks underflow_resets
EXTRA_HARNESS := $(EXTRA_DIR)/steering_tb.sv
LOCKED_BENCH = $(LP_SRC)/tb/wf_model.sv $(LP_SRC)/tb/wf_bench.sv
EXTRA_BENCH = $(LOCKED_BENCH) tests/steering_bench.sv $(EXTRA_HARNESS)
EXTRA_CHECKERS := tests/sequencer_load_check.sv tests/command_hold_check.sv
EXTRA_NETLISTS := $(BUILD)/$(LP_PARTITION)/synth.v $(BUILD)/$(LP_TOP)/synth.v

# Each mutant is a patch on a copy of the 2.0 sources, with the run that must
# fail on it and a line of the failure that it must give.
EXTRA_MUTANTS := $(basename $(notdir $(wildcard tests/mutants/*.patch)))
EXTRA_MUTANT_TEST_shadow_phase_bit9 := steer_after_high
EXTRA_MUTANT_FAILURE_shadow_phase_bit9 := no grid history stands at ratio 08000 in band 0 with the phase in [16/64
EXTRA_MUTANT_TEST_held_command_load := command_load
EXTRA_MUTANT_FAILURE_held_command_load := sequencer: held command changed outside an accepting cycle
EXTRA_MUTANT_TEST_command_copy_load := command_load
EXTRA_MUTANT_FAILURE_command_copy_load := host registers: command data changed without a toggle

.PHONY: check-extra check-extra-rtl check-extra-netlist check-extra-mutants

$(EXTRA_HARNESS): $(LP_SRC)/applied tests/steering_tb.sed
	@mkdir -p $(@D)
	@sed -f tests/steering_tb.sed $(LP_SRC)/tb/write_formatter_tb.sv > $@.new
	@for line in '^module steering_tb;$$' '^  import steering_bench::\*;$$' '^  extra_bench bench;$$' \
		'^    bench\.run_case();$$'; do \
		grep -q "$$line" $@.new || { echo "tests/steering_tb.sed no longer fits the harness: $$line"; exit 1; }; \
	done
	@mv $@.new $@

# $(call bench_runs,NAME,TOP,SOURCES,TESTS,SEEDS): every test at every seed,
# one line a run and a closing count
bench_runs = mkdir -p $(EXTRA_DIR)/$(1); passed=0; failed=0; \
	for test in $(4); do for seed in $(5); do \
		log=$(EXTRA_DIR)/$(1)/$$test.$$seed.log; \
		if ( $(call sim_bench,$(2),$(3),+test=$$test +seed=$$seed,$$log) ) && grep -q '^BENCH PASS$$' $$log; then \
			passed=$$((passed + 1)); echo "EXTRA PASS $(1) $$test seed $$seed"; \
		else \
			failed=$$((failed + 1)); echo "EXTRA FAIL $(1) $$test seed $$seed: see $$log"; grep -i -m 3 error $$log; \
		fi; \
	done; done; \
	echo "check-extra $(1): $$passed passed, $$failed failed"; test $$failed = 0

check-extra: check-extra-rtl check-extra-netlist

check-extra-rtl: $(LP_SRC)/applied $(EXTRA_HARNESS)
	@failed=0; \
	( $(call bench_runs,rtl,steering_tb,$(LP_RTL_FILES) $(EXTRA_BENCH) $(EXTRA_CHECKERS),$(EXTRA_TESTS),$(EXTRA_SEEDS)) ) \
		|| failed=1; \
	( $(call bench_runs,locked_rtl,write_formatter_tb,$(LP_RTL_FILES) $(LOCKED_BENCH) $(LP_SRC)/tb/write_formatter_tb.sv \
		$(EXTRA_CHECKERS),$(EXTRA_LOCKED_TESTS),1) ) || failed=1; \
	test $$failed = 0

check-extra-netlist: $(LP_SRC)/applied $(EXTRA_HARNESS) $(EXTRA_NETLISTS)
	@$(call bench_runs,netlist,steering_tb,$(LP_SRC)/rtl/wf_pkg.sv $(EXTRA_NETLISTS) $(EXTRA_BENCH),$(EXTRA_TESTS),$(EXTRA_SEEDS))

# $(call extra_mutant,MUTANT): the patched copy must fail its run at every
# seed, with its own failure. Modules that the patch adds follow the 2.0 list.
extra_mutant = copy=$(EXTRA_DIR)/mutant_$(1); rm -rf $$copy; mkdir -p $$copy; cp -r $(LP_SRC)/rtl $$copy/; \
	patch --quiet --no-backup-if-mismatch -p1 -d $$copy < tests/mutants/$(1).patch \
		|| { echo "tests/mutants/$(1).patch does not apply"; exit 1; }; \
	files="$(patsubst $(LP_SRC)/%,$$copy/%,$(LP_RTL_FILES))"; \
	for file in $$copy/rtl/*.sv; do test -e $(LP_SRC)/rtl/$$(basename $$file) || files="$$files $$file"; done; \
	missed=0; \
	for seed in $(EXTRA_SEEDS); do \
		log=$$copy/$(EXTRA_MUTANT_TEST_$(1)).$$seed.log; \
		if ( $(call sim_bench,steering_tb,$$files $(EXTRA_BENCH) $(EXTRA_CHECKERS),+test=$(EXTRA_MUTANT_TEST_$(1)) +seed=$$seed,$$log) ) \
			&& grep -q '^BENCH PASS$$' $$log; then \
			missed=1; echo "MUTANT MISSED $(1): $(EXTRA_MUTANT_TEST_$(1)) seed $$seed passes"; \
		elif grep -q -F '$(EXTRA_MUTANT_FAILURE_$(1))' $$log; then \
			echo "MUTANT CAUGHT $(1): $(EXTRA_MUTANT_TEST_$(1)) seed $$seed"; grep -m 1 -F '$(EXTRA_MUTANT_FAILURE_$(1))' $$log; \
		else \
			missed=1; echo "MUTANT MISSED $(1): $(EXTRA_MUTANT_TEST_$(1)) seed $$seed fails without its own failure, see $$log"; \
		fi; \
	done; \
	test $$missed = 0

check-extra-mutants: check-extra-rtl
	@caught=0; missed=0; \
	$(foreach mutant,$(EXTRA_MUTANTS),if ( $(call extra_mutant,$(mutant)) ); then caught=$$((caught + 1)); \
		else missed=$$((missed + 1)); fi;) \
	echo "check-extra-mutants: $$caught passed, $$missed failed"; test $$missed = 0
