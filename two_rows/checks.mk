# Release 5.0: the project's checks on the two-row top
.PHONY: two-rows-power two-rows-release two-rows-checks two-rows-pin-window-case two-rows-check-spares \
	two-rows-spares-case two-rows-floorplan-check two-rows-floorplan-case two-rows-ci-floorplan handoff-5.0 \
	check-scan-top check-utilization-top

# FEED POINTS
# The chip grid feeds the top at the ends of its TopMetal2 straps within the
# core margin of the die's west and east edges, as in release 4.0.
T50_FEED_MARGIN := $(D40_FEED_MARGIN)
two-rows-power: $(BUILD)/$(T50_TOP)/final.odb
	@python3 scripts/power_sources.py --edge-margin $(T50_FEED_MARGIN) $(BUILD)/$(T50_TOP)/final.def $(BUILD)/$(T50_TOP)/power.toml
	@cmp -s $(BUILD)/$(T50_TOP)/power.toml signoff/$(T50_TOP).power.toml || \
		{ echo "signoff/$(T50_TOP).power.toml differs from the routed straps of $(T50_TOP)"; exit 1; }

# RELEASE 5.0
# The 4.0 partition and the new top under the usual level names
T50_RELEASE := $(BUILD)/release_5_0
two-rows-release:
	@mkdir -p $(T50_RELEASE)/signoff
	@ln -sfn ../$(D40_PARTITION) $(T50_RELEASE)/$(PARTITION)
	@ln -sfn ../$(T50_TOP) $(T50_RELEASE)/$(TOP)
	@ln -sfn ../../signoff/$(D40_PARTITION) $(T50_RELEASE)/signoff/$(PARTITION)
	@ln -sfn ../../signoff/$(T50_TOP) $(T50_RELEASE)/signoff/$(TOP)

# The variables of release 4.0, with the new top's feed points and folders
T50_CHECK_VARS = SPEED_GRADE=$(D40_GRADE) BUILD=$(T50_RELEASE) RTL_FILES="$(D40_RTL_FILES)" $(D40_SRAM_VARS) \
	'SDC_$(PARTITION)=constraints/$(D40_PARTITION)/$$(MODE).sdc' SDC_FILES_$(PARTITION)="$(D40_SDC_FILES_$(D40_PARTITION))" \
	SHIFT_SDC_$(PARTITION)=$(D40_SHIFT_SDC_$(D40_PARTITION)) \
	FLAT_EXCEPTIONS="$(D40_FLAT_EXCEPTIONS)" \
	HANDOFF_FEED_POINTS_$(TOP)=signoff/$(T50_TOP).power.toml HANDOFF_FEED_MARGIN_$(TOP)=$(T50_FEED_MARGIN) \
	HANDOFF_FROM=$(T50_RELEASE)/. HANDOFF=$(T50_RELEASE)/handoff

# CHECKS
# The partition's own scan shift and utilization are those of release 4.0,
# checked in its lane. Flat timing, the cell count and the hand-off take both
# levels, because the top's figures depend on the partition's.
check-scan-top: check-scan-$(TOP)

check-utilization-top:
	@mkdir -p $(CHECK_DIR)/utilization
	@$(call run_utilization,$(TOP),$(BUILD)/$(TOP)/$(UTILIZATION_STAGE).odb,$(MACRO_LEFS_$(TOP)),$(CHECK_DIR)/utilization/$(TOP)_$(UTILIZATION_STAGE).log)

T50_CHECKS := check-reset check-reset-netlist check-scan-top check-timing check-utilization-top cell-count check-handoff \
	check-handoff-ir-case

two-rows-checks: two-rows-release
	@$(MAKE) -s -k $(T50_CHECK_VARS) $(T50_CHECKS)

two-rows-pin-window-case: two-rows-release
	@$(MAKE) -s $(T50_CHECK_VARS) check-pin-window-case

handoff-5.0: two-rows-release
	@$(MAKE) -s $(T50_CHECK_VARS) HANDOFF=$(BUILD)/handoff_5_0 handoff-collect
	@echo "release 5.0 from commit $$(git rev-parse --short HEAD)" > $(BUILD)/handoff_5_0/release.txt

# SPARE CELLS
# Every placed cell of the top against its clusters. The count is the
# floorplan's, as its spare log gives it (spares: N clusters laid).
SPARE_CLUSTERS_$(T50_TOP) ?= 27
SPARE_DISTANCE_$(T50_TOP) ?= 250
SPARE_LEFS_$(T50_TOP) ?= $(D40_PARTITION_LEF)
SPARE_ALL_CELLS_$(T50_TOP) ?= 1

two-rows-check-spares:
	@$(MAKE) -s SPARE_LEVELS="$(T50_TOP)" check-spares

two-rows-spares-case:
	@$(MAKE) -s SPARE_CASE_LEVEL=$(T50_TOP) check-spares-case

# FLOORPLAN CHECK
# Outline, pin sides and order, partition orientations and routing layers of
# the top, read from the DEF of one stage as it stands. On a routed stage the
# check also reads the wires. Neither target makes the stage, so that a lane
# of make signoff never rewrites the stamps that another lane reads.
T50_FLOORPLAN_STAGE ?= final
T50_FLOORPLAN_DIR ?= $(BUILD)/$(T50_TOP)
T50_FLOORPLAN_LEF ?= $(D40_PARTITION_LEF)
T50_FLOORPLAN_DEF = $(T50_FLOORPLAN_DIR)/$(T50_FLOORPLAN_STAGE).def
T50_ROUTED_STAGES := detail_route eco final
check_two_rows = tclsh scripts/check_two_rows.tcl $(T50_TOP) $(1) $(T50_FLOORPLAN_LEF)

two-rows-floorplan-check:
	@$(call check_two_rows,$(T50_FLOORPLAN_DEF))

# The check must fail on the top with one partition mirrored about the y axis
# and one PHY port moved to the west edge, with exactly the failures listed
# beside the case. On a routed stage it must also fail on one TopMetal1 wire
# moved to TopMetal2, with that failure alone.
T50_CASE_DIR = $(CHECK_DIR)/cases/two_rows_floorplan
T50_CASE := tests/cases/two_rows_floorplan/mirrored_partition
T50_WIRE_CASE := tests/cases/two_rows_floorplan/wire_on_top_metal2
two-rows-floorplan-case:
	@rm -rf $(T50_CASE_DIR)
	@mkdir -p $(T50_CASE_DIR)
	@awk -f $(T50_CASE).awk $(T50_FLOORPLAN_DEF) > $(T50_CASE_DIR)/mirrored_partition.def
	@$(call check_two_rows,$(T50_CASE_DIR)/mirrored_partition.def) > $(T50_CASE_DIR)/mirrored_partition.log; status=$$?; \
	if [ $$status -eq 1 ] && sed -n 's/^FAIL //p' $(T50_CASE_DIR)/mirrored_partition.log | diff - $(T50_CASE).expected; then \
		echo "$(T50_CASE).awk fails as it must"; \
	else \
		cat $(T50_CASE_DIR)/mirrored_partition.log; echo "$(T50_CASE).awk: the check did not give exactly the failures of $(T50_CASE).expected"; exit 1; \
	fi
ifneq ($(filter $(T50_ROUTED_STAGES),$(T50_FLOORPLAN_STAGE)),)
	@awk -f $(T50_WIRE_CASE).awk $(T50_FLOORPLAN_DEF) > $(T50_CASE_DIR)/wire_on_top_metal2.def
	@! cmp -s $(T50_FLOORPLAN_DEF) $(T50_CASE_DIR)/wire_on_top_metal2.def || \
		{ echo "$(T50_WIRE_CASE).awk found no TopMetal1 wire in $(T50_FLOORPLAN_DEF)"; exit 1; }
	@$(call check_two_rows,$(T50_CASE_DIR)/wire_on_top_metal2.def) > $(T50_CASE_DIR)/wire_on_top_metal2.log; status=$$?; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL ' $(T50_CASE_DIR)/wire_on_top_metal2.log) -eq 1 ] && \
		grep -q '^FAIL routing: wires on TopMetal2, above TopMetal1, in 1 signal nets, such as ' $(T50_CASE_DIR)/wire_on_top_metal2.log; then \
		echo "$(T50_WIRE_CASE).awk fails as it must"; \
	else \
		cat $(T50_CASE_DIR)/wire_on_top_metal2.log; echo "$(T50_WIRE_CASE).awk: the check did not fail on the TopMetal2 wire alone"; exit 1; \
	fi
endif

# FLOORPLAN IN CI
# CI routes no partition, so the top's floorplan there reads the 4.0
# partition's abstract and slow timing view written from its placed
# database, the only views that the floorplan stage reads. Both views and
# the floorplan stand in folders of their own, so that the routed level's
# views and layout are never replaced.
T50_CI_VIEW_DIR := $(BUILD)/$(D40_PARTITION)_placed_views
T50_CI_LEF := $(T50_CI_VIEW_DIR)/$(PARTITION).lef
T50_CI_LIB := $(T50_CI_VIEW_DIR)/$(PARTITION)_slow.lib
T50_CI_DIR := $(BUILD)/$(T50_TOP)_ci

$(T50_CI_VIEW_DIR)/views.sum: $(BUILD)/$(D40_PARTITION)/detail_place.odb flow/views.tcl $(FLOW_COMMON) \
		$(D40_SDC_FILES_$(D40_PARTITION)) FORCE
	$(call stamp,$(filter-out FORCE,$^),detail_place grade $(D40_GRADE) $(D40_SRAM))

$(T50_CI_LEF): $(T50_CI_VIEW_DIR)/views.sum
	@echo "abstract of $(D40_PARTITION) at detailed placement"
	@$(call d40_env,$(D40_PARTITION)) VIEW_STAGE=detail_place VIEW=lef VIEW_FILE=$@ \
		$(call run_stage,flow/views.tcl,$(T50_CI_VIEW_DIR)/view_lef.log)

$(T50_CI_LIB): $(T50_CI_VIEW_DIR)/views.sum
	@echo "slow timing view of $(D40_PARTITION) at detailed placement"
	@$(call d40_env,$(D40_PARTITION)) VIEW_STAGE=detail_place VIEW=slow VIEW_FILE=$@ \
		$(call run_stage,flow/views.tcl,$(T50_CI_VIEW_DIR)/view_slow.log)

$(T50_CI_DIR)/floorplan.sum: $(BUILD)/$(T50_TOP)/synth.v flow/floorplan.tcl $(wildcard flow/$(T50_TOP)/*.tcl) \
		$(wildcard flow/$(TOP)/*.tcl) flow/write_formatter_40/spares.tcl $(D40_FLOW) $(FLOW_COMMON) \
		$(D40_SDC_FILES_$(T50_TOP)) $(T50_CI_LEF) $(T50_CI_LIB) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(D40_SDC_$(T50_TOP)) grade $(D40_GRADE) $(D40_SRAM))

$(T50_CI_DIR)/floorplan.odb: $(T50_CI_DIR)/floorplan.sum
	@echo "floorplan of $(T50_TOP) on the placed partition's views"
	@SPEED_GRADE=$(D40_GRADE) LEVEL=$(TOP) FLOW_LEVEL=$(T50_TOP) BUILD_DIR=$(T50_CI_DIR) NETLIST=$(BUILD)/$(T50_TOP)/synth.v \
		SDC=$(D40_SDC_$(T50_TOP)) SHIFT_SDC=$(D40_SHIFT_SDC_$(T50_TOP)) $(D40_SRAM_VARS) RC_SETTINGS=$(RC_SETTINGS) \
		MACRO_LEFS=$(T50_CI_LEF) MACRO_SLOW_LIBS=$(T50_CI_LIB) $(call run_stage,flow/floorplan.tcl,$(T50_CI_DIR)/floorplan.log)

two-rows-ci-floorplan: $(T50_CI_DIR)/floorplan.odb
	@$(MAKE) -s T50_FLOORPLAN_DIR=$(T50_CI_DIR) T50_FLOORPLAN_STAGE=floorplan T50_FLOORPLAN_LEF=$(T50_CI_LEF) \
		two-rows-floorplan-check two-rows-floorplan-case
