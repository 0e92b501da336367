# Release 3.1: release 3.0 with spare cells
# Both levels take the netlists of release 3.0 and its flow settings, and a
# flow step adds clusters of spare cells (flow/spare_cells.tcl). The levels
# keep their module names and the pins of release 3.0.
S31_PARTITION := $(PARTITION)_31
S31_TOP := $(TOP)_31
S31_LEVELS := $(S31_PARTITION) $(S31_TOP)
S31_FROM_$(S31_PARTITION) := $(G150_PARTITION)
S31_FROM_$(S31_TOP) := $(G150_TOP)
S31_MODULE_$(S31_PARTITION) := $(PARTITION)
S31_MODULE_$(S31_TOP) := $(TOP)
S31_FLOW := flow/spare_cells.tcl

.PHONY: spares spares-views spares-power spares-release spares-signoff spares-checks handoff-3.1 \
	$(foreach l,$(S31_LEVELS),$(l) $(foreach s,synth $(STAGES) gds,$(l)-$(s)))

# MACROS
S31_VIEW_DIR := $(BUILD)/$(S31_PARTITION)
S31_PARTITION_LEF := $(S31_VIEW_DIR)/$(PARTITION).lef
S31_PARTITION_GDS := $(S31_VIEW_DIR)/final.gds
MACRO_LEFS_$(S31_PARTITION) := $(MACRO_LEFS_$(PARTITION))
MACRO_GDS_$(S31_PARTITION) := $(MACRO_GDS_$(PARTITION))
MACRO_LEFS_$(S31_TOP) := $(S31_PARTITION_LEF)
MACRO_GDS_$(S31_TOP) := $(S31_PARTITION_GDS) $(SRAM_GDS)
$(foreach c,$(CORNERS),$(eval MACRO_LIBS_$(S31_PARTITION)_$(c) := $(MACRO_LIBS_$(PARTITION)_$(c))))
$(foreach c,$(CORNERS),$(eval MACRO_LIBS_$(S31_TOP)_$(c) := $(S31_VIEW_DIR)/$(PARTITION)_$(c).lib))
$(foreach l,$(S31_LEVELS),$(eval MACRO_LIBS_$(l) := $(foreach c,$(CORNERS),$(MACRO_LIBS_$(l)_$(c)))))

# $(call s31_env,LEVEL)
s31_env = SPEED_GRADE=$(G150_GRADE) LEVEL=$(S31_MODULE_$(1)) FLOW_LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) \
	NETLIST=$(BUILD)/$(1)/synth.v RELEASED_PINS=$(G150_RELEASED_PINS_$(S31_FROM_$(1))) \
	SDC=$(SDC_$(S31_MODULE_$(1))) SHIFT_SDC=$(SHIFT_SDC_$(S31_MODULE_$(1))) $(call macro_env,$(1))

# NETLISTS
# The synthesized netlists of release 3.0, unchanged
define s31_synth_rules
$(BUILD)/$(1)/synth.v: $(BUILD)/$(S31_FROM_$(1))/synth.v
	@mkdir -p $(BUILD)/$(1)
	@cmp -s $$< $$@ || cp $$< $$@

$(1)-synth: $(BUILD)/$(1)/synth.v
endef
$(foreach l,$(S31_LEVELS),$(eval $(call s31_synth_rules,$(l))))

# LAYOUT STAGES
define s31_stage_rules
$(BUILD)/$(1)/$(2).sum: $(BUILD)/$(1)/$(STAGE_INPUT_$(2)) flow/$(2).tcl $(wildcard flow/$(1)/*.tcl) \
		$(wildcard flow/$(S31_FROM_$(1))/*.tcl) $(wildcard flow/$(S31_MODULE_$(1))/*.tcl) $(S31_FLOW) $(FLOW_COMMON) \
		$(SDC_FILES_$(S31_MODULE_$(1))) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) \
		$(if $(filter floorplan,$(2)),flow/released_pins.tcl $(G150_RELEASED_PINS_$(S31_FROM_$(1)))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(SDC_$(S31_MODULE_$(1))) grade $(G150_GRADE))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@echo "$(2) of $(1)"
	@$(call s31_env,$(1)) $$(call run_stage,flow/$(2).tcl,$(BUILD)/$(1)/$(2).log)

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef
$(foreach l,$(S31_LEVELS),$(foreach s,$(STAGES),$(eval $(call s31_stage_rules,$(l),$(s)))))

define s31_gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py $(MACRO_GDS_$(1))
	@echo "gds of $(1)"
	@$$(call run_gds,$(BUILD)/$(1)/final.def,$$@,$(CELL_LEF) $(MACRO_LEFS_$(1)),$(CELL_GDS) $(MACRO_GDS_$(1)),$(BUILD)/$(1)/gds.log)

$(1)-gds: $(BUILD)/$(1)/final.gds
$(1): $(BUILD)/$(1)/final.gds
endef
$(foreach l,$(S31_LEVELS),$(eval $(call s31_gds_rules,$(l))))

# VIEWS
# One timing view for each corner, each in a session of its own
define s31_view_rules
$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/final.odb flow/views.tcl $(FLOW_COMMON) $(SDC_FILES_$(S31_MODULE_$(1))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),final grade $(G150_GRADE))

$(BUILD)/$(1)/$(S31_MODULE_$(1)).lef: $(BUILD)/$(1)/views.sum
	@echo "abstract of $(1)"
	@$(call s31_env,$(1)) VIEW_STAGE=final VIEW=lef VIEW_FILE=$$@ $$(call run_stage,flow/views.tcl,$(BUILD)/$(1)/view_lef.log)

$(BUILD)/$(1)/$(S31_MODULE_$(1))_%.lib: $(BUILD)/$(1)/views.sum
	@echo "$$* timing view of $(1)"
	@$(call s31_env,$(1)) VIEW_STAGE=final VIEW=$$* VIEW_FILE=$$@ $$(call run_stage,flow/views.tcl,$(BUILD)/$(1)/view_$$*.log)

S31_VIEWS_$(1) := $(BUILD)/$(1)/$(S31_MODULE_$(1)).lef $(foreach c,$(CORNERS),$(BUILD)/$(1)/$(S31_MODULE_$(1))_$(c).lib)
endef
$(foreach l,$(S31_LEVELS),$(eval $(call s31_view_rules,$(l))))

spares-views: $(S31_VIEWS_$(S31_PARTITION)) $(S31_VIEWS_$(S31_TOP))
spares: $(S31_TOP)-gds spares-views

# The chip grid feeds the top of release 3.1 at the same straps as release 1.0.
spares-power: $(BUILD)/$(S31_TOP)/final.odb
	@python3 scripts/power_sources.py $(BUILD)/$(S31_TOP)/final.def $(BUILD)/$(S31_TOP)/power.toml
	@cmp -s $(BUILD)/$(S31_TOP)/power.toml signoff/$(TOP).power.toml || \
		{ echo "signoff/$(TOP).power.toml differs from the routed straps of $(S31_TOP)"; exit 1; }

# RELEASE 3.1
# A folder of links presents release 3.1 to the project's checks and the
# hand-off under the usual level names.
S31_RELEASE := $(BUILD)/release_3_1
spares-release:
	@mkdir -p $(S31_RELEASE)/signoff
	@ln -sfn ../$(S31_PARTITION) $(S31_RELEASE)/$(PARTITION)
	@ln -sfn ../$(S31_TOP) $(S31_RELEASE)/$(TOP)
	@ln -sfn ../../signoff/$(S31_PARTITION) $(S31_RELEASE)/signoff/$(PARTITION)
	@ln -sfn ../../signoff/$(S31_TOP) $(S31_RELEASE)/signoff/$(TOP)

spares-signoff: spares grade-150-src spares-power
	@status=0; \
	signoff run signoff/$(S31_PARTITION).toml || status=1; \
	signoff run signoff/$(S31_TOP).toml || status=1; \
	exit $$status

# The release's checks read the constraints at its grade and keep their
# hand-off files in its own folder.
S31_CHECK_VARS = SPEED_GRADE=$(G150_GRADE) BUILD=$(S31_RELEASE) RTL_FILES="$(G150_RTL_FILES)" \
	HANDOFF_FROM=$(S31_RELEASE)/. HANDOFF=$(S31_RELEASE)/handoff

spares-checks: spares-release
	@$(MAKE) -s -k $(S31_CHECK_VARS) checks

handoff-3.1: spares-release
	@$(MAKE) -s $(S31_CHECK_VARS) HANDOFF=$(BUILD)/handoff_3_1 handoff-collect
	@echo "release 3.1 from commit $$(git rev-parse --short HEAD)" > $(BUILD)/handoff_3_1/release.txt
