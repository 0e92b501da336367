# HAND-OFF
# GDS, LEF, Liberty, netlist, parasitics and stand-alone constraints of both
# levels, their IR reports and the skew report. The views are taken from
# HANDOFF_FROM and the sign-off outputs from HANDOFF_SIGNOFF, so that a stored
# copy of a signed-off build can stand in for the build. HANDOFF_TOP_FROM and
# HANDOFF_TOP_SIGNOFF take the top from other folders, such as an ECO's, with
# the partition still from HANDOFF_FROM.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_FROM ?= $(BUILD)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_TOP_FROM ?= $(HANDOFF_FROM)/$(TOP)
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/$(TOP)
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_MODES := band_a band_b scan_shift
HANDOFF_SKEW_REPORT = $(CHECK_DIR)/timing/skew_report.txt

# The plain open timer writes the constraints and times the hand-off. A port
# may be timed kinder than at sign-off by HANDOFF_TOLERANCE at most, and more
# pessimistic by HANDOFF_PESSIMISM at most. The budgets are rounded to 0.1 ps
# away from the kind side and the same timer reads the same parasitics, so
# the 1 ps covers only arithmetic. The router's own timer put the reference
# register's arrival 0.6 ps from the plain one's, and a later timer may too.
HANDOFF_TIMER ?= sta
HANDOFF_TOLERANCE ?= 0.001
HANDOFF_PESSIMISM ?= 0.05
run_handoff_timer = timeout $(CHECK_TIMEOUT) $(HANDOFF_TIMER) -no_init -no_splash -exit

HANDOFF_LEVEL_FROM_$(PARTITION) = $(HANDOFF_FROM)/$(PARTITION)
HANDOFF_LEVEL_FROM_$(TOP) = $(HANDOFF_TOP_FROM)
HANDOFF_LEVEL_SIGNOFF_$(PARTITION) = $(HANDOFF_SIGNOFF)/$(PARTITION)
HANDOFF_LEVEL_SIGNOFF_$(TOP) = $(HANDOFF_TOP_SIGNOFF)

.PHONY: handoff-collect handoff-views handoff-constraints check-handoff check-handoff-case

# LIBERTY AND PARASITICS OF EACH CORNER
# The parasitics are the sign-off run's own extraction, which it names by the
# kit's corner (slow_1p08V_125C).
HANDOFF_KIT_slow := SLOW
HANDOFF_KIT_typ := TYP
HANDOFF_KIT_fast := FAST
$(foreach corner,$(CORNERS),\
	$(eval HANDOFF_LIBS_$(PARTITION)_$(corner) = $$($(HANDOFF_KIT_$(corner))_LIB) $$(SRAM_$(HANDOFF_KIT_$(corner))_LIB))\
	$(eval HANDOFF_LIBS_$(TOP)_$(corner) = $$($(HANDOFF_KIT_$(corner))_LIB) $$(HANDOFF_FROM)/$(PARTITION)/$(PARTITION)_$(corner).lib)\
	$(eval HANDOFF_KIT_CORNER_$(corner) = $$(patsubst sg13g2_stdcell_%.lib,%,$$(notdir $$($(HANDOFF_KIT_$(corner))_LIB)))))
handoff_spef = $(HANDOFF_LEVEL_SIGNOFF_$(1))/parasitics/$(HANDOFF_KIT_CORNER_$(2)).spef
handoff_signoff_timing = $(HANDOFF_LEVEL_SIGNOFF_$(1))/timing/$(2)/$(HANDOFF_KIT_CORNER_$(3))

# STAND-ALONE CONSTRAINTS
# One file for each level, mode and corner, written in the plain open timer
# from the level's netlist and the sign-off parasitics, with the port budgets
# that the committed SDC counts from a reference register given as numbers.
# Each mode's file is read from the level's own SDC of that mode, the one that
# the flow and the sign-off run read, so that a release's exceptions reach
# the hand-off.
handoff_mode_sdc = $(let MODE,$(2),$(SDC_$(1)))
HANDOFF_SDCS := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	$(HANDOFF_WORK)/$(level)/$(mode)_$(corner).sdc)))

# A stamp of each level's netlist, parasitics and folders, so that the files
# are written again when the level comes from another folder, such as an
# ECO's, whatever the files' dates.
define handoff_sources_rule
$(HANDOFF_WORK)/$(1)/sources.sum: FORCE
	$$(call stamp,$(HANDOFF_LEVEL_FROM_$(1))/final.v $(HANDOFF_LEVEL_SIGNOFF_$(1))/layout/final.v \
		$(foreach corner,$(CORNERS),$(call handoff_spef,$(1),$(corner))),$(HANDOFF_LEVEL_FROM_$(1)) $(HANDOFF_LEVEL_SIGNOFF_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_sources_rule,$(level))))

define handoff_sdc_rule
$(HANDOFF_WORK)/$(1)/$(2)_$(3).sdc: $(HANDOFF_WORK)/$(1)/sources.sum $(HANDOFF_LEVEL_FROM_$(1))/final.v $(call handoff_spef,$(1),$(3)) \
		$(call handoff_signoff_timing,$(1),$(2),$(3))/sta.tsv $(call handoff_mode_sdc,$(1),$(2)) $(SDC_FILES_$(1)) \
		scripts/handoff_sdc.tcl $(filter $(HANDOFF_FROM)/%,$(HANDOFF_LIBS_$(1)_$(3)))
	@mkdir -p $$(@D)
	@echo "hand-off constraints of $(1), $(2), $(3) corner"
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$(call handoff_mode_sdc,$(1),$(2)) SDC_HELPER=$(SDC_HELPER) HANDOFF_SDC=$$@ \
		LIBERTY="$(HANDOFF_LIBS_$(1)_$(3))" NETLIST=$(HANDOFF_LEVEL_FROM_$(1))/final.v \
		SPEF=$(call handoff_spef,$(1),$(3)) SIGNOFF_TIMING=$(call handoff_signoff_timing,$(1),$(2),$(3)) \
		TOLERANCE_NS=$(HANDOFF_TOLERANCE) $$(run_handoff_timer) scripts/handoff_sdc.tcl > $$@.log 2>&1 \
		|| { grep -h '^HANDOFF SDC FAIL' $$@.log || tail -5 $$@.log; exit 1; }
	@if grep -q '^Warning' $$@.log; then \
		grep '^Warning' $$@.log; echo "$$@.log: the constraints do not read cleanly"; rm -f $$@; exit 1; fi
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

handoff-constraints: $(HANDOFF_SDCS)

# IR REPORTS
# A summary of the sign-off run's static analysis of both rails, with the feed
# points that it took: the top's power configuration, the partition's own
# TopMetal1 pins. HANDOFF_FEED_MARGIN_$(TOP) is set when only the strap ends
# within that margin of the die's edge feed the top.
HANDOFF_FEED_POINTS_$(TOP) ?= signoff/$(TOP).power.toml

define handoff_ir_rule
$(HANDOFF_WORK)/$(1)/ir_report.txt: scripts/handoff_ir.py signoff/$(1).limits.toml $(HANDOFF_FEED_POINTS_$(1)) \
		$$(wildcard $(HANDOFF_LEVEL_SIGNOFF_$(1))/ir/*)
	@mkdir -p $$(@D)
	@python3 scripts/handoff_ir.py --level $(1) --ir-dir $(HANDOFF_LEVEL_SIGNOFF_$(1))/ir \
		--def $(HANDOFF_LEVEL_SIGNOFF_$(1))/layout/final.def --limits signoff/$(1).limits.toml \
		$(addprefix --feed-points ,$(HANDOFF_FEED_POINTS_$(1))) $(addprefix --feed-edge-margin ,$(HANDOFF_FEED_MARGIN_$(1))) --out $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_ir_rule,$(level))))

# The report must fail on the top's feed points with the first VSS point moved
# to y = 0, where no strap of the analysis lies, with the count unchanged.
HANDOFF_IR_CASE_DIR = $(CHECK_DIR)/cases/handoff_ir
.PHONY: check-handoff-ir-case
check-handoff-ir-case: $(HANDOFF_WORK)/$(TOP)/ir_report.txt
	@rm -rf $(HANDOFF_IR_CASE_DIR)
	@mkdir -p $(HANDOFF_IR_CASE_DIR)
	@sed -f tests/cases/handoff/feed_point_off_strap.sed $(HANDOFF_FEED_POINTS_$(TOP)) > $(HANDOFF_IR_CASE_DIR)/power.toml
	@! cmp -s $(HANDOFF_FEED_POINTS_$(TOP)) $(HANDOFF_IR_CASE_DIR)/power.toml \
		&& ! python3 scripts/handoff_ir.py --level $(TOP) --ir-dir $(HANDOFF_LEVEL_SIGNOFF_$(TOP))/ir \
			--def $(HANDOFF_LEVEL_SIGNOFF_$(TOP))/layout/final.def --limits signoff/$(TOP).limits.toml \
			--feed-points $(HANDOFF_IR_CASE_DIR)/power.toml --out $(HANDOFF_IR_CASE_DIR)/ir_report.txt \
			> $(HANDOFF_IR_CASE_DIR)/report.log 2>&1 \
		&& grep -h '^IR REPORT FAIL: VSS: the analysis has no feed point at TopMetal2 ([0-9.]*, 0.00)' $(HANDOFF_IR_CASE_DIR)/report.log \
		|| { cat $(HANDOFF_IR_CASE_DIR)/report.log; echo "tests/cases/handoff/feed_point_off_strap.sed does not fail as it must"; exit 1; }
	@echo "tests/cases/handoff/feed_point_off_strap.sed fails as it must"

# COLLECTION
# With the default HANDOFF_FROM the flow first brings both levels and their
# views up to date.
handoff-views: $(if $(filter $(BUILD),$(HANDOFF_FROM)),route views $(TOP_LEF) $(TOP_LIBS)) \
		$(HANDOFF_SDCS) $(foreach level,$(LEVELS),$(HANDOFF_WORK)/$(level)/ir_report.txt)
	@$(foreach level,$(LEVELS),\
		rm -rf $(HANDOFF)/$(level) \
		&& mkdir -p $(HANDOFF)/$(level)/constraints \
		&& cp $(HANDOFF_LEVEL_FROM_$(level))/final.gds $(HANDOFF)/$(level)/$(level).gds \
		&& cp $(HANDOFF_LEVEL_FROM_$(level))/final.v $(HANDOFF)/$(level)/$(level).v \
		&& cp $(HANDOFF_LEVEL_FROM_$(level))/$(level).lef $(HANDOFF)/$(level)/ \
		$(foreach corner,$(CORNERS),\
			&& cp $(HANDOFF_LEVEL_FROM_$(level))/$(level)_$(corner).lib $(HANDOFF)/$(level)/ \
			&& cp $(call handoff_spef,$(level),$(corner)) $(HANDOFF)/$(level)/$(level)_$(corner).spef) \
		&& cp $(HANDOFF_WORK)/$(level)/*.sdc $(HANDOFF)/$(level)/constraints/ \
		&& cp $(HANDOFF_WORK)/$(level)/ir_report.txt $(HANDOFF)/$(level)/ &&) true

handoff-collect: handoff-views
	@test -f $(HANDOFF_SKEW_REPORT) || { echo "no skew report $(HANDOFF_SKEW_REPORT): run make check-timing"; exit 1; }
	@cp $(HANDOFF_SKEW_REPORT) $(HANDOFF)/
	@echo "hand-off views in $(HANDOFF)"

# SIGN-OFF PORT SLACKS
# The sign-off run lists only the worst path to each endpoint, so its netlist,
# parasitics and constraints as its timer held them are timed again in the
# plain timer. Every endpoint must then match the run's table within
# HANDOFF_TOLERANCE before each port's slacks are taken.
HANDOFF_REFERENCES := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	$(HANDOFF_WORK)/reference/$(level)_$(mode)_$(corner).tsv)))

define handoff_reference_rule
$(HANDOFF_WORK)/reference/$(1)_$(2)_$(3).tsv: $(HANDOFF_WORK)/$(1)/sources.sum $(HANDOFF_LEVEL_SIGNOFF_$(1))/layout/final.v \
		$(call handoff_spef,$(1),$(3)) \
		$(call handoff_signoff_timing,$(1),$(2),$(3))/sta.tsv $(call handoff_signoff_timing,$(1),$(2),$(3))/effective.sdc \
		scripts/handoff_reference.tcl scripts/port_slacks.tcl $(filter $(HANDOFF_FROM)/%,$(HANDOFF_LIBS_$(1)_$(3)))
	@mkdir -p $$(@D)
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBERTY="$(HANDOFF_LIBS_$(1)_$(3))" NETLIST=$(HANDOFF_LEVEL_SIGNOFF_$(1))/layout/final.v \
		SPEF=$(call handoff_spef,$(1),$(3)) SIGNOFF_TIMING=$(call handoff_signoff_timing,$(1),$(2),$(3)) \
		TOLERANCE_NS=$(HANDOFF_TOLERANCE) OUT_FILE=$$@ $$(run_handoff_timer) scripts/handoff_reference.tcl > $$(@:.tsv=.log) 2>&1 \
		|| { grep -h '^HANDOFF REFERENCE FAIL' $$(@:.tsv=.log) || tail -5 $$(@:.tsv=.log); exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	$(eval $(call handoff_reference_rule,$(level),$(mode),$(corner))))))

# HAND-OFF TIMING
# Each level, mode and corner is timed in a session that reads only the
# hand-off's netlist, Liberty, parasitics and constraints, and every port's
# worst setup and hold slack is held against the sign-off run's. So is the
# worst slack of every endpoint inside the level, which fails a hand-off file
# that lacks an exception of the sign-off constraints. The table gives each
# bus and check, and the level's own endpoints as one group for each check,
# the worst slacks, the most that a slack is kinder than at sign-off and the
# most that it is more pessimistic.
HANDOFF_CHECK_DIR = $(CHECK_DIR)/handoff

handoff_view_libs_$(PARTITION) = $(HANDOFF_LIBS_$(PARTITION)_$(1))
handoff_view_libs_$(TOP) = $($(HANDOFF_KIT_$(1))_LIB) $(HANDOFF)/$(PARTITION)/$(PARTITION)_$(1).lib

# $(call run_handoff_timing,LEVEL,MODE,CORNER,SDC,OUT_STEM)
run_handoff_timing = LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBERTY="$(call handoff_view_libs_$(1),$(3))" \
	NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef HANDOFF_SDC=$(strip $(4)) \
	REFERENCE=$(HANDOFF_WORK)/reference/$(1)_$(2)_$(3).tsv SIGNOFF_TIMING=$(call handoff_signoff_timing,$(1),$(2),$(3)) \
	TOLERANCE_NS=$(HANDOFF_TOLERANCE) \
	PESSIMISM_NS=$(HANDOFF_PESSIMISM) OUT_FILE=$(strip $(5)).tsv \
	$(run_handoff_timer) scripts/handoff_timing.tcl > $(strip $(5)).log 2>&1

HANDOFF_TABLE_HEADER := level\tmode\tcorner\tports\tdirection\tcheck\tcount\thand-off\tsign-off\tmost_kinder\tmost_pessimistic\tverdict

check-handoff: handoff-views $(HANDOFF_REFERENCES)
	@rm -rf $(HANDOFF_CHECK_DIR)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=0; \
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
		( $(call run_handoff_timing,$(level),$(mode),$(corner),$(HANDOFF)/$(level)/constraints/$(mode)_$(corner).sdc,\
			$(HANDOFF_CHECK_DIR)/$(level)_$(mode)_$(corner)) ) \
		|| { grep -h '^HANDOFF TIMING FAIL' $(HANDOFF_CHECK_DIR)/$(level)_$(mode)_$(corner).log \
			|| echo "HANDOFF TIMING FAIL $(level) $(mode) $(corner): see $(HANDOFF_CHECK_DIR)/$(level)_$(mode)_$(corner).log"; \
			failed=1; };))) \
	{ printf '$(HANDOFF_TABLE_HEADER)\n'; cat $(HANDOFF_CHECK_DIR)/*.tsv; } | column -t > $(HANDOFF_CHECK_DIR)/summary.txt; \
	grep -h '^HANDOFF TIMING PASS' $(HANDOFF_CHECK_DIR)/*.log; \
	echo "port groups in $(HANDOFF_CHECK_DIR)/summary.txt"; \
	if [ $$failed = 0 ]; then echo "HANDOFF TIMING PASS"; else echo "HANDOFF TIMING FAIL"; exit 1; fi

# The check must fail on each edited copy of the top's band A file at the slow
# corner: one names a port that the top does not have, one gives the input
# budgets from the clock pin instead of from the reference register, one makes
# a single input 5 ps kinder than at sign-off and one makes another 60 ps more
# pessimistic. A release can take the cases of another level and mode.
HANDOFF_CASE_DIR = $(CHECK_DIR)/cases/handoff
HANDOFF_CASE_LEVEL ?= $(TOP)
HANDOFF_CASE_MODE ?= band_a
HANDOFF_CASE_SDC = $(HANDOFF)/$(HANDOFF_CASE_LEVEL)/constraints/$(HANDOFF_CASE_MODE)_slow.sdc
HANDOFF_CASES ?= unknown_port budget_from_pin one_port_kinder one_port_pessimistic
HANDOFF_CASE_unknown_port := does not read cleanly
HANDOFF_CASE_budget_from_pin := kinder than sign-off
HANDOFF_CASE_one_port_kinder := kinder than sign-off by more than [0-9.]* ns at 1 of [0-9]* port checks, the most at s_axis_tvalid input setup
HANDOFF_CASE_one_port_pessimistic := more pessimistic than sign-off by more than [0-9.]* ns at 1 of [0-9]* port checks, the most at s_axis_tlast input setup

check-handoff-case: handoff-views $(HANDOFF_WORK)/reference/$(HANDOFF_CASE_LEVEL)_$(HANDOFF_CASE_MODE)_slow.tsv
	@rm -rf $(HANDOFF_CASE_DIR)
	@mkdir -p $(HANDOFF_CASE_DIR)
	@$(foreach case,$(HANDOFF_CASES),\
		( sed -f tests/cases/handoff/$(case).sed $(HANDOFF_CASE_SDC) > $(HANDOFF_CASE_DIR)/$(case).sdc \
			&& ! cmp -s $(HANDOFF_CASE_SDC) $(HANDOFF_CASE_DIR)/$(case).sdc \
			&& ! ( $(call run_handoff_timing,$(HANDOFF_CASE_LEVEL),$(HANDOFF_CASE_MODE),slow,$(HANDOFF_CASE_DIR)/$(case).sdc,$(HANDOFF_CASE_DIR)/$(case)) ) \
			&& grep -h '^HANDOFF TIMING FAIL .*$(HANDOFF_CASE_$(case))' $(HANDOFF_CASE_DIR)/$(case).log ) \
		|| { echo "tests/cases/handoff/$(case).sed does not fail as it must"; exit 1; }; \
		echo "tests/cases/handoff/$(case).sed fails as it must";)
