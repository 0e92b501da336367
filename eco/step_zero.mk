# Release 3.2: the top of revision 3.2 laid out by the flow of the 3.1 top
# The patch in eco/step_zero is applied to a copy of the sources of revision
# 3.0, which the level's synthesis, its sign-off configuration and the extra
# testbench read. Releases 3.0 and 3.1 keep their sources, so their databases
# rebuild as they were.
E32_TOP := $(TOP)_32
E32_DIR := $(BUILD)/$(E32_TOP)
E32_SRC := $(BUILD)/eco32/src
E32_PATCHES := $(sort $(wildcard eco/step_zero/*.patch))
E32_RTL_FILES = $(patsubst rtl/%,$(E32_SRC)/rtl/%,$(RTL_FILES)) \
	$(addprefix $(E32_SRC)/rtl/,$(filter-out $(notdir $(RTL_FILES)),$(notdir $(wildcard $(E32_SRC)/rtl/*.sv))))

.PHONY: eco32-src eco32-synth

# PATCHED SOURCES
# The bench is the one of the 150 MHz grade, unchanged.
$(E32_SRC).sum: $(G150_SRC)/applied $(E32_PATCHES) FORCE
	$(call stamp,$(G150_SRC)/rtl/*.sv $(G150_SRC)/tb/*.sv $(E32_PATCHES),$(E32_PATCHES))

$(E32_SRC)/applied: $(E32_SRC).sum
	@echo "sources of release 3.2"
	@rm -rf $(E32_SRC)
	@mkdir -p $(E32_SRC)
	@cp -r $(G150_SRC)/rtl $(G150_SRC)/tb $(E32_SRC)/
	@for patch in $(E32_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -p1 -d $(E32_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco32-src: $(E32_SRC)/applied

# SYNTHESIS OF THE PATCHED RTL
# At the speed grade of release 3.0
$(E32_DIR)/synth.sum: $(E32_SRC)/applied $(SDC_FILES_$(TOP)) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(E32_SRC)/rtl/*.sv $(SDC_FILES_$(TOP)) tools/synth.tcl tools/tools.mk,$(BLACKBOXES_$(TOP)) $(SDC_$(TOP)) grade $(G150_GRADE))

$(E32_DIR)/synth.v: $(E32_DIR)/synth.sum
	@mkdir -p $(E32_DIR)/synth
	@echo "synthesis of $(E32_TOP)"
	@SPEED_GRADE=$(G150_GRADE) RTL_DIR=$(E32_SRC)/rtl SYNTH_FILES="$(E32_RTL_FILES)" SYNTH_SDC=$(SDC_$(TOP)) \
		SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" MACRO_SLOW_LIBS= MACRO_LEFS= $(call run_synth,$(TOP),$(E32_DIR)/synth)
	@cp $(E32_DIR)/synth/netlist.v $@

eco32-synth: $(E32_DIR)/synth.v

# LAYOUT
# Every stage of the 3.1 top's flow, with its settings, spare clusters and the
# pins of release 3.0, on the netlist of revision 3.2. The metal-only ECO that
# once made this level on the routed 3.1 top (eco/step_zero/spare_patch.tcl,
# flow/spare_eco.tcl, scripts/find_nets.py) is not part of the build.
MACRO_LEFS_$(E32_TOP) := $(MACRO_LEFS_$(S31_TOP))
MACRO_GDS_$(E32_TOP) := $(MACRO_GDS_$(S31_TOP))
$(foreach c,$(CORNERS),$(eval MACRO_LIBS_$(E32_TOP)_$(c) := $(MACRO_LIBS_$(S31_TOP)_$(c))))
MACRO_LIBS_$(E32_TOP) := $(MACRO_LIBS_$(S31_TOP))
E32_ENV = SPEED_GRADE=$(G150_GRADE) LEVEL=$(TOP) FLOW_LEVEL=$(S31_TOP) BUILD_DIR=$(E32_DIR) NETLIST=$(E32_DIR)/synth.v \
	RELEASED_PINS=$(G150_RELEASED_PINS_$(G150_TOP)) SDC=$(SDC_$(TOP)) SHIFT_SDC=$(SHIFT_SDC_$(TOP)) \
	$(call macro_env,$(S31_TOP))

define e32_stage_rules
$(E32_DIR)/$(1).sum: $(E32_DIR)/$(STAGE_INPUT_$(1)) flow/$(1).tcl $(wildcard flow/$(S31_TOP)/*.tcl) \
		$(wildcard flow/$(G150_TOP)/*.tcl) $(wildcard flow/$(TOP)/*.tcl) $(S31_FLOW) $(FLOW_COMMON) \
		$(SDC_FILES_$(TOP)) $(MACRO_LEFS_$(E32_TOP)) $(MACRO_LIBS_$(E32_TOP)) \
		$(if $(filter floorplan,$(1)),flow/released_pins.tcl $(G150_RELEASED_PINS_$(G150_TOP))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(SDC_$(TOP)) grade $(G150_GRADE))

$(E32_DIR)/$(1).odb: $(E32_DIR)/$(1).sum
	@echo "$(1) of $(E32_TOP)"
	@$(E32_ENV) $$(call run_stage,flow/$(1).tcl,$(E32_DIR)/$(1).log)

eco32-$(1): $(E32_DIR)/$(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call e32_stage_rules,$(stage))))

$(E32_DIR)/final.gds: $(E32_DIR)/final.odb flow/gds.py $(MACRO_GDS_$(E32_TOP))
	@echo "gds of $(E32_TOP)"
	@$(call run_gds,$(E32_DIR)/final.def,$@,$(CELL_LEF) $(MACRO_LEFS_$(E32_TOP)),$(CELL_GDS) $(MACRO_GDS_$(E32_TOP)),$(E32_DIR)/gds.log)

# VIEWS
# The abstract and one timing view for each corner, each in a session of its own
$(E32_DIR)/views.sum: $(E32_DIR)/final.odb flow/views.tcl $(FLOW_COMMON) $(SDC_FILES_$(TOP)) FORCE
	$(call stamp,$(filter-out FORCE,$^),final grade $(G150_GRADE))

$(E32_DIR)/$(TOP).lef: $(E32_DIR)/views.sum
	@echo "abstract of $(E32_TOP)"
	@$(E32_ENV) VIEW_STAGE=final VIEW=lef VIEW_FILE=$@ $(call run_stage,flow/views.tcl,$(E32_DIR)/view_lef.log)

$(E32_DIR)/$(TOP)_%.lib: $(E32_DIR)/views.sum
	@echo "$* timing view of $(E32_TOP)"
	@$(E32_ENV) VIEW_STAGE=final VIEW=$* VIEW_FILE=$@ $(call run_stage,flow/views.tcl,$(E32_DIR)/view_$*.log)

.PHONY: eco32-locked-bench eco32-gds eco32-views eco32 eco32-power eco32-release eco32-signoff eco32-checks \
	handoff-3.2 $(E32_TOP) $(E32_TOP)-gds
eco32-gds: $(E32_DIR)/final.gds
eco32-views: $(E32_DIR)/$(TOP).lef $(foreach c,$(CORNERS),$(E32_DIR)/$(TOP)_$(c).lib)
eco32: eco32-gds eco32-final eco32-views eco32-synth
$(E32_TOP) $(E32_TOP)-gds: eco32-gds

eco32-power: $(E32_DIR)/final.odb
	@python3 scripts/power_sources.py $(E32_DIR)/final.def $(E32_DIR)/power.toml
	@cmp -s $(E32_DIR)/power.toml signoff/$(TOP).power.toml || \
		{ echo "signoff/$(TOP).power.toml differs from the routed straps of $(E32_TOP)"; exit 1; }

# RELEASE 3.2
# The 3.1 partition with the ECO top, under the usual level names
E32_RELEASE := $(BUILD)/release_3_2
eco32-release:
	@mkdir -p $(E32_RELEASE)/signoff
	@ln -sfn ../$(S31_PARTITION) $(E32_RELEASE)/$(PARTITION)
	@ln -sfn ../$(E32_TOP) $(E32_RELEASE)/$(TOP)
	@ln -sfn ../../signoff/$(S31_PARTITION) $(E32_RELEASE)/signoff/$(PARTITION)
	@ln -sfn ../../signoff/$(E32_TOP) $(E32_RELEASE)/signoff/$(TOP)

eco32-signoff: eco32 eco32-src eco32-power
	@signoff run signoff/$(E32_TOP).toml

E32_CHECK_VARS = SPEED_GRADE=$(G150_GRADE) BUILD=$(E32_RELEASE) RTL_FILES="$(E32_RTL_FILES)" \
	HANDOFF_FROM=$(E32_RELEASE)/. HANDOFF=$(E32_RELEASE)/handoff

eco32-checks: eco32-release
	@$(MAKE) -s -k $(E32_CHECK_VARS) checks

handoff-3.2: eco32-release
	@$(MAKE) -s $(E32_CHECK_VARS) HANDOFF=$(BUILD)/handoff_3_2 handoff-collect
	@echo "release 3.2 from commit $$(git rev-parse --short HEAD)" > $(BUILD)/handoff_3_2/release.txt

# LOCKED BENCH
# The locked bench, with write clock A at 7.272 ns, on the 3.2 RTL and netlists
# of the top, by the sign-off command's own function checks.
eco32-locked-bench: eco32-src
	@signoff run signoff/$(E32_TOP).toml --only $(G150_LOCKED_CHECKS) -D design=$(E32_TOP)_locked \
		--out $(BUILD)/signoff/$(E32_TOP)_locked > $(BUILD)/signoff_$(E32_TOP)_locked.log 2>&1; \
		status=$$?; tail -1 $(BUILD)/signoff_$(E32_TOP)_locked.log; exit $$status
