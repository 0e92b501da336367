# Release 3.0: both levels of release 2.0 built anew for write clock A at 150 MHz
# The patches in grade_150/ are applied to a copy of the sources of revision
# 2.0, and the levels keep their module names and their pins, so that the chip
# takes them in place of release 2.0. Their flow settings are in
# flow/LEVEL_150, and every tool that reads the constraints gets SPEED_GRADE.
G150_PARTITION := $(PARTITION)_150
G150_TOP := $(TOP)_150
G150_LEVELS := $(G150_PARTITION) $(G150_TOP)
G150_GRADE := 150
G150_SRC := $(BUILD)/grade_150/src
G150_PATCHES := $(sort $(wildcard grade_150/*.patch))
G150_RTL_FILES = $(patsubst rtl/%,$(G150_SRC)/rtl/%,$(RTL_FILES)) \
	$(addprefix $(G150_SRC)/rtl/,$(filter-out $(notdir $(RTL_FILES)),$(notdir $(wildcard $(G150_SRC)/rtl/*.sv))))
G150_MODULE_$(G150_PARTITION) := $(PARTITION)
G150_MODULE_$(G150_TOP) := $(TOP)

.PHONY: grade-150-src grade-150 grade-150-views grade-150-signoff grade-150-checks grade-150-release \
	grade-150-power grade-150-locked-bench handoff-3.0 $(foreach l,$(G150_LEVELS),$(l) $(foreach s,synth $(STAGES) gds,$(l)-$(s)))

# PATCHED SOURCES
# The bench of this grade is the locked bench with the clock and gap figures of
# write clock A at 150 MHz, written by scripts/grade_bench.py.
$(G150_SRC).sum: $(LP_SRC)/applied $(G150_PATCHES) scripts/grade_bench.py FORCE
	$(call stamp,$(LP_SRC)/rtl/*.sv $(LP_SRC)/tb/*.sv $(G150_PATCHES) scripts/grade_bench.py,$(G150_PATCHES))

$(G150_SRC)/applied: $(G150_SRC).sum
	@echo "sources of release 3.0"
	@rm -rf $(G150_SRC)
	@mkdir -p $(G150_SRC)/tb
	@cp -r $(LP_SRC)/rtl $(G150_SRC)/
	@for patch in $(G150_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -p1 -d $(G150_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/grade_bench.py --grade $(G150_GRADE) --from $(LP_SRC)/tb --to $(G150_SRC)/tb
	@touch $@

grade-150-src: $(G150_SRC)/applied

# MACROS
G150_VIEW_DIR := $(BUILD)/$(G150_PARTITION)
G150_PARTITION_LEF := $(G150_VIEW_DIR)/$(PARTITION).lef
G150_PARTITION_GDS := $(G150_VIEW_DIR)/final.gds
MACRO_LEFS_$(G150_PARTITION) := $(MACRO_LEFS_$(PARTITION))
MACRO_GDS_$(G150_PARTITION) := $(MACRO_GDS_$(PARTITION))
MACRO_LEFS_$(G150_TOP) := $(G150_PARTITION_LEF)
MACRO_GDS_$(G150_TOP) := $(G150_PARTITION_GDS) $(SRAM_GDS)
BLACKBOXES_$(G150_TOP) := $(PARTITION)
$(foreach c,$(CORNERS),$(eval MACRO_LIBS_$(G150_PARTITION)_$(c) := $(MACRO_LIBS_$(PARTITION)_$(c))))
$(foreach c,$(CORNERS),$(eval MACRO_LIBS_$(G150_TOP)_$(c) := $(G150_VIEW_DIR)/$(PARTITION)_$(c).lib))
$(foreach l,$(G150_LEVELS),$(eval MACRO_LIBS_$(l) := $(foreach c,$(CORNERS),$(MACRO_LIBS_$(l)_$(c)))))

# Release 2.0 kept the pins of release 1.0, so its pin lists serve here too.
# The sign-off command holds the layouts to those of release 2.0.
G150_RELEASED_PINS_$(G150_PARTITION) := $(LP_RELEASED_PINS_$(LP_PARTITION))
G150_RELEASED_PINS_$(G150_TOP) := $(LP_RELEASED_PINS_$(LP_TOP))

# $(call g150_env,LEVEL)
g150_env = SPEED_GRADE=$(G150_GRADE) LEVEL=$(G150_MODULE_$(1)) FLOW_LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) \
	NETLIST=$(BUILD)/$(1)/synth.v RELEASED_PINS=$(G150_RELEASED_PINS_$(1)) \
	SDC=$(SDC_$(G150_MODULE_$(1))) SHIFT_SDC=$(SHIFT_SDC_$(G150_MODULE_$(1))) $(call macro_env,$(1))

# SYNTHESIS
define g150_synth_rules
$(BUILD)/$(1)/synth.sum: $(G150_SRC)/applied $(SDC_FILES_$(G150_MODULE_$(1))) tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$(G150_SRC)/rtl/*.sv $(SDC_FILES_$(G150_MODULE_$(1))) tools/synth.tcl tools/tools.mk,$(BLACKBOXES_$(1)) $(SDC_$(G150_MODULE_$(1))) grade $(G150_GRADE))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synthesis of $(1)"
	@SPEED_GRADE=$(G150_GRADE) RTL_DIR=$(G150_SRC)/rtl SYNTH_FILES="$$(G150_RTL_FILES)" SYNTH_SDC=$(SDC_$(G150_MODULE_$(1))) \
		SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
		MACRO_SLOW_LIBS="$(filter-out $(BUILD)/%,$(MACRO_LIBS_$(1)_slow))" \
		MACRO_LEFS="$(filter-out $(BUILD)/%,$(MACRO_LEFS_$(1)))" \
		$$(call run_synth,$(G150_MODULE_$(1)),$(BUILD)/$(1)/synth)
	@cp $(BUILD)/$(1)/synth/netlist.v $$@

$(1)-synth: $(BUILD)/$(1)/synth.v
endef
$(foreach l,$(G150_LEVELS),$(eval $(call g150_synth_rules,$(l))))

# LAYOUT STAGES
define g150_stage_rules
$(BUILD)/$(1)/$(2).sum: $(BUILD)/$(1)/$(STAGE_INPUT_$(2)) flow/$(2).tcl $(wildcard flow/$(1)/*.tcl) \
		$(wildcard flow/$(G150_MODULE_$(1))/*.tcl) $(FLOW_COMMON) $(SDC_FILES_$(G150_MODULE_$(1))) $(MACRO_LEFS_$(1)) \
		$(MACRO_LIBS_$(1)) $(if $(filter floorplan,$(2)),flow/released_pins.tcl $(G150_RELEASED_PINS_$(1))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(SDC_$(G150_MODULE_$(1))) grade $(G150_GRADE))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@echo "$(2) of $(1)"
	@$(call g150_env,$(1)) $$(call run_stage,flow/$(2).tcl,$(BUILD)/$(1)/$(2).log)

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef
$(foreach l,$(G150_LEVELS),$(foreach s,$(STAGES),$(eval $(call g150_stage_rules,$(l),$(s)))))

define g150_gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py $(MACRO_GDS_$(1))
	@echo "gds of $(1)"
	@$$(call run_gds,$(BUILD)/$(1)/final.def,$$@,$(CELL_LEF) $(MACRO_LEFS_$(1)),$(CELL_GDS) $(MACRO_GDS_$(1)),$(BUILD)/$(1)/gds.log)

$(1)-gds: $(BUILD)/$(1)/final.gds
$(1): $(BUILD)/$(1)/final.gds
endef
$(foreach l,$(G150_LEVELS),$(eval $(call g150_gds_rules,$(l))))

# VIEWS
# Each level's abstract and one timing view for each corner, each written in
# a session of its own with that corner alone
define g150_view_rules
$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/final.odb flow/views.tcl $(FLOW_COMMON) $(SDC_FILES_$(G150_MODULE_$(1))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),final grade $(G150_GRADE))

$(BUILD)/$(1)/$(G150_MODULE_$(1)).lef: $(BUILD)/$(1)/views.sum
	@echo "abstract of $(1)"
	@$(call g150_env,$(1)) VIEW_STAGE=final VIEW=lef VIEW_FILE=$$@ $$(call run_stage,flow/views.tcl,$(BUILD)/$(1)/view_lef.log)

$(BUILD)/$(1)/$(G150_MODULE_$(1))_%.lib: $(BUILD)/$(1)/views.sum
	@echo "$$* timing view of $(1)"
	@$(call g150_env,$(1)) VIEW_STAGE=final VIEW=$$* VIEW_FILE=$$@ $$(call run_stage,flow/views.tcl,$(BUILD)/$(1)/view_$$*.log)

G150_VIEWS_$(1) := $(BUILD)/$(1)/$(G150_MODULE_$(1)).lef $(foreach c,$(CORNERS),$(BUILD)/$(1)/$(G150_MODULE_$(1))_$(c).lib)
endef
$(foreach l,$(G150_LEVELS),$(eval $(call g150_view_rules,$(l))))

grade-150-views: $(G150_VIEWS_$(G150_PARTITION)) $(G150_VIEWS_$(G150_TOP))
grade-150: $(G150_TOP)-gds grade-150-views

# The chip grid feeds the top of release 3.0 at the same straps as release 1.0.
grade-150-power: $(BUILD)/$(G150_TOP)/final.odb
	@python3 scripts/power_sources.py $(BUILD)/$(G150_TOP)/final.def $(BUILD)/$(G150_TOP)/power.toml
	@cmp -s $(BUILD)/$(G150_TOP)/power.toml signoff/$(TOP).power.toml || \
		{ echo "signoff/$(TOP).power.toml differs from the routed straps of $(G150_TOP)"; exit 1; }

# RELEASE 3.0
# A folder of links presents release 3.0 to the project's checks and the
# hand-off under the usual level names.
G150_RELEASE := $(BUILD)/release_3_0
grade-150-release:
	@mkdir -p $(G150_RELEASE)/signoff
	@ln -sfn ../$(G150_PARTITION) $(G150_RELEASE)/$(PARTITION)
	@ln -sfn ../$(G150_TOP) $(G150_RELEASE)/$(TOP)
	@ln -sfn ../../signoff/$(G150_PARTITION) $(G150_RELEASE)/signoff/$(PARTITION)
	@ln -sfn ../../signoff/$(G150_TOP) $(G150_RELEASE)/signoff/$(TOP)

grade-150-signoff: grade-150 grade-150-src grade-150-power
	@status=0; \
	signoff run signoff/$(G150_PARTITION).toml || status=1; \
	signoff run signoff/$(G150_TOP).toml || status=1; \
	exit $$status

# The release's checks read the constraints at its grade and keep their
# hand-off files in its own folder.
G150_CHECK_VARS = SPEED_GRADE=$(G150_GRADE) BUILD=$(G150_RELEASE) RTL_FILES="$(G150_RTL_FILES)" \
	HANDOFF_FROM=$(G150_RELEASE)/. HANDOFF=$(G150_RELEASE)/handoff

grade-150-checks: grade-150-release
	@$(MAKE) -s -k $(G150_CHECK_VARS) checks

handoff-3.0: grade-150-release
	@$(MAKE) -s $(G150_CHECK_VARS) HANDOFF=$(BUILD)/handoff_3_0 handoff-collect
	@echo "release 3.0 from commit $$(git rev-parse --short HEAD)" > $(BUILD)/handoff_3_0/release.txt

# LOCKED BENCH
# The locked bench, with write clock A at 7.272 ns, on the 3.0 RTL and both
# netlists of each level, and the mutants that it catches, by the sign-off
# command's own function checks with the locked-bench designs.
G150_LOCKED_CHECKS := design,bench,gatesim,mutants
grade-150-locked-bench: grade-150-src
	@status=0; \
	for level in $(G150_LEVELS); do \
		signoff run signoff/$$level.toml --only $(G150_LOCKED_CHECKS) -D design=$${level}_locked \
			--out $(BUILD)/signoff/$${level}_locked > $(BUILD)/signoff_$${level}_locked.log 2>&1 || status=1; \
		tail -1 $(BUILD)/signoff_$${level}_locked.log; \
	done; \
	exit $$status

# EQUIVALENCE
# The placed partition of release 3.0 against its own RTL, as for release 1.0
.PHONY: $(G150_PARTITION)-placed-equivalence g150-placed-equivalence
$(G150_PARTITION)-placed-equivalence: $(G150_PARTITION)-detail_place
	@$(MAKE) -s RTL_FILES="$(G150_RTL_FILES)" g150-placed-equivalence

g150-placed-equivalence:
	@echo "equivalence of $(G150_PARTITION)"
	@$(call run_equivalence,$(PARTITION),$(BUILD)/$(G150_PARTITION)/detail_place.v,$(realpath $(BUILD))/$(G150_PARTITION)/equivalence,$(EQUIVALENCE_CLOCKS_$(PARTITION)),$(BUILD)/$(G150_PARTITION)/synth/stages)
