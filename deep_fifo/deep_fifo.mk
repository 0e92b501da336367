# Release 4.0: both levels built anew with 512-word FIFOs
# The patches in deep_fifo/ are applied to a copy of the sources of revision
# 3.2. The levels keep their module names, ports and clocks, and get new
# outlines from their own floorplans in flow/LEVEL_40. Write clock A runs at
# 150 MHz, as in release 3.0.
D40_PARTITION := $(PARTITION)_40
D40_TOP := $(TOP)_40
D40_LEVELS := $(D40_PARTITION) $(D40_TOP)
D40_GRADE := $(G150_GRADE)
D40_SRC := $(BUILD)/deep_fifo/src
D40_PATCHES := $(sort $(wildcard deep_fifo/*.patch))
D40_MODULE_$(D40_PARTITION) := $(PARTITION)
D40_MODULE_$(D40_TOP) := $(TOP)

# Packages first, then the modules, as for release 1.0
D40_RTL_FILES = $(D40_SRC)/rtl/wf_pkg.sv $(filter-out %/wf_pkg.sv,$(sort $(wildcard $(D40_SRC)/rtl/*_pkg.sv))) \
	$(filter-out %_pkg.sv,$(sort $(wildcard $(D40_SRC)/rtl/*.sv)))

.PHONY: deep-fifo-src deep-fifo deep-fifo-views deep-fifo-power deep-fifo-release deep-fifo-signoff deep-fifo-checks \
	deep-fifo-locked-bench deep-fifo-handoff-case deep-fifo-pin-window-case handoff-4.0 $(foreach l,$(D40_LEVELS),$(l) $(foreach s,synth $(STAGES) gds,$(l)-$(s)))

# PATCHED SOURCES
$(D40_SRC).sum: $(E32_SRC)/applied $(D40_PATCHES) FORCE
	$(call stamp,$(E32_SRC)/rtl/*.sv $(E32_SRC)/tb/*.sv $(D40_PATCHES),$(D40_PATCHES))

$(D40_SRC)/applied: $(D40_SRC).sum
	@echo "sources of release 4.0"
	@rm -rf $(D40_SRC)
	@mkdir -p $(D40_SRC)
	@cp -r $(E32_SRC)/rtl $(E32_SRC)/tb $(D40_SRC)/
	@for patch in $(D40_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -E -p1 -d $(D40_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

deep-fifo-src: $(D40_SRC)/applied

# MACROS
# The 512-word SRAM replaces the kit's 256-word one in every tool that a level
# of this release runs.
D40_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
D40_SRAM_LEF := $(KIT_REF)/sg13g2_sram/lef/$(D40_SRAM).lef
D40_SRAM_SLOW_LIB := $(KIT_REF)/sg13g2_sram/lib/$(D40_SRAM)_slow_1p08V_125C.lib
D40_SRAM_FAST_LIB := $(KIT_REF)/sg13g2_sram/lib/$(D40_SRAM)_fast_1p32V_m55C.lib
D40_SRAM_TYP_LIB := $(KIT_REF)/sg13g2_sram/lib/$(D40_SRAM)_typ_1p20V_25C.lib
D40_SRAM_GDS := $(KIT_REF)/sg13g2_sram/gds/$(D40_SRAM).gds
D40_SRAM_VARS = SRAM=$(D40_SRAM) SRAM_LEF=$(D40_SRAM_LEF) SRAM_SLOW_LIB=$(D40_SRAM_SLOW_LIB) \
	SRAM_FAST_LIB=$(D40_SRAM_FAST_LIB) SRAM_TYP_LIB=$(D40_SRAM_TYP_LIB) SRAM_GDS=$(D40_SRAM_GDS)
$(foreach l,$(D40_LEVELS),$(eval $(BUILD)/$(l)/%: SRAM := $(D40_SRAM)) \
	$(eval $(BUILD)/$(l)/%: SRAM_LEF := $(D40_SRAM_LEF)) \
	$(eval $(BUILD)/$(l)/%: SRAM_SLOW_LIB := $(D40_SRAM_SLOW_LIB)) \
	$(eval $(BUILD)/$(l)/%: SRAM_FAST_LIB := $(D40_SRAM_FAST_LIB)) \
	$(eval $(BUILD)/$(l)/%: SRAM_TYP_LIB := $(D40_SRAM_TYP_LIB)) \
	$(eval $(BUILD)/$(l)/%: SRAM_GDS := $(D40_SRAM_GDS)))

D40_VIEW_DIR := $(BUILD)/$(D40_PARTITION)
D40_PARTITION_LEF := $(D40_VIEW_DIR)/$(PARTITION).lef
D40_PARTITION_GDS := $(D40_VIEW_DIR)/final.gds
MACRO_LEFS_$(D40_PARTITION) := $(D40_SRAM_LEF)
MACRO_GDS_$(D40_PARTITION) := $(D40_SRAM_GDS)
MACRO_LIBS_$(D40_PARTITION)_slow := $(D40_SRAM_SLOW_LIB)
MACRO_LIBS_$(D40_PARTITION)_typ := $(D40_SRAM_TYP_LIB)
MACRO_LIBS_$(D40_PARTITION)_fast := $(D40_SRAM_FAST_LIB)
MACRO_LEFS_$(D40_TOP) := $(D40_PARTITION_LEF)
MACRO_GDS_$(D40_TOP) := $(D40_PARTITION_GDS) $(D40_SRAM_GDS)
BLACKBOXES_$(D40_TOP) := $(PARTITION)
$(foreach c,$(CORNERS),$(eval MACRO_LIBS_$(D40_TOP)_$(c) := $(D40_VIEW_DIR)/$(PARTITION)_$(c).lib))
$(foreach l,$(D40_LEVELS),$(eval MACRO_LIBS_$(l) := $(foreach c,$(CORNERS),$(MACRO_LIBS_$(l)_$(c)))))

# CONSTRAINTS
# The partition's modes add the two-cycle SRAM read to those of release 3.0.
D40_SDC_$(D40_PARTITION) = constraints/$(D40_PARTITION)/$(MODE).sdc
D40_SDC_$(D40_TOP) = $(SDC_$(TOP))
D40_SHIFT_SDC_$(D40_PARTITION) := constraints/$(D40_PARTITION)/scan_shift.sdc
D40_SHIFT_SDC_$(D40_TOP) := $(SHIFT_SDC_$(TOP))
D40_SDC_FILES_$(D40_PARTITION) := $(sort $(wildcard constraints/$(D40_PARTITION)/*.sdc)) $(SDC_FILES_$(PARTITION))
D40_SDC_FILES_$(D40_TOP) := $(SDC_FILES_$(TOP))

# The top keeps the pins of its first layout, released with 4.0, which its
# placer would otherwise move with any change of the netlist. The partition
# places every pin by its own rule.
D40_RELEASED_PINS_$(D40_TOP) := deep_fifo/$(TOP).pins

# $(call d40_env,LEVEL)
d40_env = SPEED_GRADE=$(D40_GRADE) LEVEL=$(D40_MODULE_$(1)) FLOW_LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) \
	NETLIST=$(BUILD)/$(1)/synth.v SDC=$(D40_SDC_$(1)) SHIFT_SDC=$(D40_SHIFT_SDC_$(1)) $(D40_SRAM_VARS) \
	$(if $(D40_RELEASED_PINS_$(1)),RELEASED_PINS=$(D40_RELEASED_PINS_$(1))) $(call macro_env,$(1))

# SYNTHESIS
define d40_synth_rules
$(BUILD)/$(1)/synth.sum: $(D40_SRC)/applied $(D40_SDC_FILES_$(1)) tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$(D40_SRC)/rtl/*.sv $(D40_SDC_FILES_$(1)) tools/synth.tcl tools/tools.mk,$(BLACKBOXES_$(1)) $(D40_SDC_$(1)) grade $(D40_GRADE) $(D40_SRAM))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synthesis of $(1)"
	@SPEED_GRADE=$(D40_GRADE) RTL_DIR=$(D40_SRC)/rtl SYNTH_FILES="$$(D40_RTL_FILES)" SYNTH_SDC=$(D40_SDC_$(1)) \
		SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" $(D40_SRAM_VARS) \
		MACRO_SLOW_LIBS="$(filter-out $(BUILD)/%,$(MACRO_LIBS_$(1)_slow))" \
		MACRO_LEFS="$(filter-out $(BUILD)/%,$(MACRO_LEFS_$(1)))" \
		$$(call run_synth,$(D40_MODULE_$(1)),$(BUILD)/$(1)/synth)
	@cp $(BUILD)/$(1)/synth/netlist.v $$@

$(1)-synth: $(BUILD)/$(1)/synth.v
endef
$(foreach l,$(D40_LEVELS),$(eval $(call d40_synth_rules,$(l))))

# LAYOUT STAGES
D40_FLOW := flow/spare_cells.tcl
define d40_stage_rules
$(BUILD)/$(1)/$(2).sum: $(BUILD)/$(1)/$(STAGE_INPUT_$(2)) flow/$(2).tcl $(wildcard flow/$(1)/*.tcl) \
		$(wildcard flow/$(D40_MODULE_$(1))/*.tcl) $(D40_FLOW) $(FLOW_COMMON) $(D40_SDC_FILES_$(1)) $(MACRO_LEFS_$(1)) \
		$(MACRO_LIBS_$(1)) $(if $(filter floorplan,$(2)),$(if $(D40_RELEASED_PINS_$(1)),flow/released_pins.tcl $(D40_RELEASED_PINS_$(1)))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(D40_SDC_$(1)) grade $(D40_GRADE) $(D40_SRAM))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@echo "$(2) of $(1)"
	@$(call d40_env,$(1)) $$(call run_stage,flow/$(2).tcl,$(BUILD)/$(1)/$(2).log)

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef
$(foreach l,$(D40_LEVELS),$(foreach s,$(STAGES),$(eval $(call d40_stage_rules,$(l),$(s)))))

define d40_gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py $(MACRO_GDS_$(1))
	@echo "gds of $(1)"
	@$$(call run_gds,$(BUILD)/$(1)/final.def,$$@,$(CELL_LEF) $(MACRO_LEFS_$(1)),$(CELL_GDS) $(MACRO_GDS_$(1)),$(BUILD)/$(1)/gds.log)

$(1)-gds: $(BUILD)/$(1)/final.gds
$(1): $(BUILD)/$(1)/final.gds
endef
$(foreach l,$(D40_LEVELS),$(eval $(call d40_gds_rules,$(l))))

# VIEWS
# The abstract and one timing view for each corner, each written in a session
# of its own with that corner alone
define d40_view_rules
$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/final.odb flow/views.tcl $(FLOW_COMMON) $(D40_SDC_FILES_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),final grade $(D40_GRADE) $(D40_SRAM))

$(BUILD)/$(1)/$(D40_MODULE_$(1)).lef: $(BUILD)/$(1)/views.sum
	@echo "abstract of $(1)"
	@$(call d40_env,$(1)) VIEW_STAGE=final VIEW=lef VIEW_FILE=$$@ $$(call run_stage,flow/views.tcl,$(BUILD)/$(1)/view_lef.log)

$(BUILD)/$(1)/$(D40_MODULE_$(1))_%.lib: $(BUILD)/$(1)/views.sum
	@echo "$$* timing view of $(1)"
	@$(call d40_env,$(1)) VIEW_STAGE=final VIEW=$$* VIEW_FILE=$$@ $$(call run_stage,flow/views.tcl,$(BUILD)/$(1)/view_$$*.log)

D40_VIEWS_$(1) := $(BUILD)/$(1)/$(D40_MODULE_$(1)).lef $(foreach c,$(CORNERS),$(BUILD)/$(1)/$(D40_MODULE_$(1))_$(c).lib)
endef
$(foreach l,$(D40_LEVELS),$(eval $(call d40_view_rules,$(l))))

deep-fifo-views: $(D40_VIEWS_$(D40_PARTITION)) $(D40_VIEWS_$(D40_TOP))
deep-fifo: $(D40_TOP)-gds deep-fifo-views

# The chip grid feeds the top of release 4.0 at the ends of its TopMetal2
# straps, as in release 1.0, on its own outline. Only the ends within the
# top's west and east core margin of the die's edge count, because the two
# short VSS straps in the channels end inside the die, where the chip grid
# cannot reach.
D40_FEED_MARGIN := 4.8
deep-fifo-power: $(BUILD)/$(D40_TOP)/final.odb
	@python3 scripts/power_sources.py --edge-margin $(D40_FEED_MARGIN) $(BUILD)/$(D40_TOP)/final.def $(BUILD)/$(D40_TOP)/power.toml
	@cmp -s $(BUILD)/$(D40_TOP)/power.toml signoff/$(D40_TOP).power.toml || \
		{ echo "signoff/$(D40_TOP).power.toml differs from the routed straps of $(D40_TOP)"; exit 1; }

# RELEASE 4.0
# A folder of links presents release 4.0 to the project's checks and the
# hand-off under the usual level names.
D40_RELEASE := $(BUILD)/release_4_0
deep-fifo-release:
	@mkdir -p $(D40_RELEASE)/signoff
	@ln -sfn ../$(D40_PARTITION) $(D40_RELEASE)/$(PARTITION)
	@ln -sfn ../$(D40_TOP) $(D40_RELEASE)/$(TOP)
	@ln -sfn ../../signoff/$(D40_PARTITION) $(D40_RELEASE)/signoff/$(PARTITION)
	@ln -sfn ../../signoff/$(D40_TOP) $(D40_RELEASE)/signoff/$(TOP)

deep-fifo-signoff: deep-fifo deep-fifo-src deep-fifo-power
	@status=0; \
	signoff run signoff/$(D40_PARTITION).toml > $(BUILD)/signoff_$(D40_PARTITION).log 2>&1 || status=1; \
	tail -1 $(BUILD)/signoff_$(D40_PARTITION).log; \
	signoff run signoff/$(D40_TOP).toml > $(BUILD)/signoff_$(D40_TOP).log 2>&1 || status=1; \
	tail -1 $(BUILD)/signoff_$(D40_TOP).log; \
	exit $$status

# Flat timing reads the partition's two-cycle SRAM read in the bands.
D40_FLAT_EXCEPTIONS := band_a:constraints/$(D40_PARTITION)/sram_read.sdc band_b:constraints/$(D40_PARTITION)/sram_read.sdc

# The release's checks read the constraints at its grade, its SRAM's views,
# and keep their hand-off files in its own folder. The partition's SDC is
# passed with its mode unexpanded, in quotes, so that the hand-off writes
# each mode from its own file.
D40_CHECK_VARS = SPEED_GRADE=$(D40_GRADE) BUILD=$(D40_RELEASE) RTL_FILES="$(D40_RTL_FILES)" $(D40_SRAM_VARS) \
	'SDC_$(PARTITION)=constraints/$(D40_PARTITION)/$$(MODE).sdc' SDC_FILES_$(PARTITION)="$(D40_SDC_FILES_$(D40_PARTITION))" \
	SHIFT_SDC_$(PARTITION)=$(D40_SHIFT_SDC_$(D40_PARTITION)) \
	FLAT_EXCEPTIONS="$(D40_FLAT_EXCEPTIONS)" \
	HANDOFF_FEED_POINTS_$(TOP)=signoff/$(D40_TOP).power.toml HANDOFF_FEED_MARGIN_$(TOP)=$(D40_FEED_MARGIN) \
	HANDOFF_FROM=$(D40_RELEASE)/. HANDOFF=$(D40_RELEASE)/handoff

# The hand-off check must fail on the partition's band A file at the slow
# corner with the two-cycle read's multicycle paths taken out, at each of the
# 128 capture registers. This case and that of the top's IR report run with
# the release's checks.
D40_HANDOFF_CASE_VARS = HANDOFF_CASE_LEVEL=$(PARTITION) HANDOFF_CASE_MODE=band_a HANDOFF_CASES=two_cycle_read_dropped
HANDOFF_CASE_two_cycle_read_dropped := more pessimistic than sign-off by more than [0-9.]* ns at 128 of [0-9]* endpoint checks \
	inside the level, the most at g_track.[0-3].\.u_read\.capture_q.* setup

deep-fifo-checks: deep-fifo-release
	@$(MAKE) -s -k $(D40_CHECK_VARS) $(D40_HANDOFF_CASE_VARS) checks check-handoff-case check-handoff-ir-case

deep-fifo-handoff-case: deep-fifo-release
	@$(MAKE) -s $(D40_CHECK_VARS) $(D40_HANDOFF_CASE_VARS) check-handoff-case check-handoff-ir-case

deep-fifo-pin-window-case: deep-fifo-release
	@$(MAKE) -s $(D40_CHECK_VARS) check-pin-window-case

handoff-4.0: deep-fifo-release
	@$(MAKE) -s $(D40_CHECK_VARS) HANDOFF=$(BUILD)/handoff_4_0 handoff-collect
	@echo "release 4.0 from commit $$(git rev-parse --short HEAD)" > $(BUILD)/handoff_4_0/release.txt

# LOCKED BENCH
# The locked bench, with write clock A at 7.272 ns, on the 4.0 RTL and both
# netlists of each level, by the sign-off command's own function checks.
deep-fifo-locked-bench: deep-fifo-src
	@status=0; \
	for level in $(D40_LEVELS); do \
		signoff run signoff/$$level.toml --only $(G150_LOCKED_CHECKS) -D design=$${level}_locked \
			--out $(BUILD)/signoff/$${level}_locked > $(BUILD)/signoff_$${level}_locked.log 2>&1 || status=1; \
		tail -1 $(BUILD)/signoff_$${level}_locked.log; \
	done; \
	exit $$status

# FLOORPLAN, SCAN AND EQUIVALENCE IN CI
# The placed partition of release 4.0 against its own RTL, and the floorplan
# and scan check on it
.PHONY: $(D40_PARTITION)-placed-equivalence d40-placed-equivalence deep-fifo-ci-place
$(D40_PARTITION)-placed-equivalence: $(D40_PARTITION)-detail_place
	@$(MAKE) -s RTL_FILES="$(D40_RTL_FILES)" $(D40_SRAM_VARS) d40-placed-equivalence

d40-placed-equivalence:
	@echo "equivalence of $(D40_PARTITION)"
	@$(call run_equivalence,$(PARTITION),$(BUILD)/$(D40_PARTITION)/detail_place.v,$(realpath $(BUILD))/$(D40_PARTITION)/equivalence,$(EQUIVALENCE_CLOCKS_$(PARTITION)),$(BUILD)/$(D40_PARTITION)/synth/stages)

deep-fifo-ci-place: $(D40_PARTITION)-detail_place
	@tclsh scripts/check_layout.tcl $(D40_PARTITION) $(BUILD)/$(D40_PARTITION)/floorplan.def \
		$(BUILD)/$(D40_PARTITION)/detail_place.def $(CELL_LEF) $(D40_SRAM_LEF)

# SPARE CELLS
# Both levels' spares against the plan of release 3.1, with every placed
# cell measured, port and repair buffers included. The top holds 18 clusters
# along the spine and one beside each PHY group.
D40_SPARE_LEVELS := $(D40_PARTITION) $(D40_TOP)
SPARE_CLUSTERS_$(D40_TOP) ?= 22
SPARE_DISTANCE_$(D40_TOP) ?= 250
SPARE_LEFS_$(D40_TOP) ?= $(D40_PARTITION_LEF)
SPARE_ALL_CELLS_$(D40_TOP) ?= 1
SPARE_CLUSTERS_$(D40_PARTITION) ?= 32
SPARE_DISTANCE_$(D40_PARTITION) ?= 220
SPARE_LEFS_$(D40_PARTITION) ?= $(D40_SRAM_LEF)
SPARE_ALL_CELLS_$(D40_PARTITION) ?= 1

.PHONY: deep-fifo-check-spares
deep-fifo-check-spares:
	@$(MAKE) -s SPARE_LEVELS="$(D40_SPARE_LEVELS)" check-spares

# The floorplan check must fail on the placed partition with one row added in
# its west channel, on that row alone.
D40_CHECK_CASE_DIR = $(BUILD)/checks/cases/check_layout_40
.PHONY: deep-fifo-check-case
deep-fifo-check-case: $(D40_PARTITION)-detail_place
	@mkdir -p $(D40_CHECK_CASE_DIR)
	@awk -f tests/cases/check_layout/west_channel_row.awk $(BUILD)/$(D40_PARTITION)/detail_place.def \
		$(BUILD)/$(D40_PARTITION)/detail_place.def > $(D40_CHECK_CASE_DIR)/west_channel_row.def
	@tclsh scripts/check_layout.tcl $(D40_PARTITION) $(BUILD)/$(D40_PARTITION)/floorplan.def \
		$(D40_CHECK_CASE_DIR)/west_channel_row.def $(CELL_LEF) $(D40_SRAM_LEF) > $(D40_CHECK_CASE_DIR)/check.log; status=$$?; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL ' $(D40_CHECK_CASE_DIR)/check.log) -eq 1 ] && \
		grep -q '^FAIL keep-out: the row at .* lies in the west channel beside ' $(D40_CHECK_CASE_DIR)/check.log; then \
		echo "tests/cases/check_layout/west_channel_row.awk fails as it must"; \
	else \
		cat $(D40_CHECK_CASE_DIR)/check.log; echo "tests/cases/check_layout/west_channel_row.awk: the check did not fail on the west channel row alone"; exit 1; \
	fi

# The spare check on the partition with its cluster c00 taken out
.PHONY: deep-fifo-spares-case
deep-fifo-spares-case:
	@$(MAKE) -s SPARE_CASE_LEVEL=$(D40_PARTITION) check-spares-case
