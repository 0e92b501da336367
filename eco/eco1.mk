# Release 1.1: UNDERFLOW_TRACKS, the top of revision 1.1 laid out by the flow
# of the 1.0 top
# The patches in eco/underflow_tracks are applied to a copy of rtl/ and tb/,
# which the level's synthesis and sign-off configuration read. The 1.0 sources
# and scripts are not touched, so the 1.0 databases rebuild as they were.
ECO1 := $(TOP)_eco1
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_SRC := $(BUILD)/eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/underflow_tracks/*.patch))
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv))
ECO1_RTL_FILES = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES)) \
	$(addprefix $(ECO1_SRC)/rtl/,$(filter-out $(notdir $(RTL_FILES)),$(notdir $(wildcard $(ECO1_SRC)/rtl/*.sv))))

.PHONY: eco1-src eco1-synth

# PATCHED SOURCES
$(ECO1_SRC).sum: $(ECO1_SOURCES) $(ECO1_PATCHES) FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO1_PATCHES),$(ECO1_PATCHES))

$(ECO1_SRC)/applied: $(ECO1_SRC).sum
	@echo "sources of $(ECO1)"
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco1-src: $(ECO1_SRC)/applied

# SYNTHESIS OF THE PATCHED RTL
$(ECO1_DIR)/synth.sum: $(ECO1_SRC)/applied $(SDC_FILES_$(TOP)) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(ECO1_SRC)/rtl/*.sv $(SDC_FILES_$(TOP)) tools/synth.tcl tools/tools.mk,$(BLACKBOXES_$(TOP)) $(SDC_$(TOP)))

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.sum
	@mkdir -p $(ECO1_DIR)/synth
	@echo "synthesis of $(ECO1)"
	@RTL_DIR=$(ECO1_SRC)/rtl SYNTH_FILES="$(ECO1_RTL_FILES)" SYNTH_SDC=$(SDC_$(TOP)) SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" \
		MACRO_SLOW_LIBS= MACRO_LEFS= $(call run_synth,$(TOP),$(ECO1_DIR)/synth)
	@cp $(ECO1_DIR)/synth/netlist.v $@

eco1-synth: $(ECO1_DIR)/synth.v

# LAYOUT
# Every stage of the 1.0 top's flow, with its settings and released pins, on
# the netlist of revision 1.1. The functional ECO that once made this level on the routed 1.0
# top (scripts/eco_patch.py, flow/functional_eco.tcl) is not part of the build.
MACRO_LEFS_$(ECO1) := $(MACRO_LEFS_$(TOP))
ECO1_ENV = LEVEL=$(TOP) BUILD_DIR=$(ECO1_DIR) NETLIST=$(ECO1_DIR)/synth.v SDC=$(SDC_$(TOP)) SHIFT_SDC=$(SHIFT_SDC_$(TOP)) \
	RELEASED_PINS=$(RELEASED_PINS_$(TOP)) $(call macro_env,$(TOP))

define eco1_stage_rules
$(ECO1_DIR)/$(1).sum: $(ECO1_DIR)/$(STAGE_INPUT_$(1)) flow/$(1).tcl $(wildcard flow/$(TOP)/*.tcl) $(FLOW_COMMON) $(SDC_FILES_$(TOP)) \
		$(MACRO_LEFS_$(TOP)) $(MACRO_LIBS_$(TOP)) $(if $(filter floorplan,$(1)),flow/released_pins.tcl $(RELEASED_PINS_$(TOP))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$(SDC_$(TOP)))

$(ECO1_DIR)/$(1).odb: $(ECO1_DIR)/$(1).sum
	@echo "$(1) of $(ECO1)"
	@$(ECO1_ENV) $$(call run_stage,flow/$(1).tcl,$(ECO1_DIR)/$(1).log)

eco1-$(1): $(ECO1_DIR)/$(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call eco1_stage_rules,$(stage))))

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.odb flow/gds.py $(MACRO_GDS_$(TOP))
	@echo "gds of $(ECO1)"
	@$(call run_gds,$(ECO1_DIR)/final.def,$@,$(CELL_LEF) $(MACRO_LEFS_$(TOP)),$(CELL_GDS) $(MACRO_GDS_$(TOP)),$(ECO1_DIR)/gds.log)

.PHONY: eco1-route eco1-gds
eco1-route: $(ECO1_DIR)/detail_route.odb
eco1-gds: $(ECO1_DIR)/final.gds

# VIEWS
ECO1_LEF := $(ECO1_DIR)/$(TOP).lef
ECO1_LIBS := $(foreach c,$(CORNERS),$(ECO1_DIR)/$(TOP)_$(c).lib)
$(ECO1_DIR)/views.sum: $(ECO1_DIR)/final.odb flow/views.tcl $(FLOW_COMMON) $(SDC_FILES_$(TOP)) FORCE
	$(call stamp,$(filter-out FORCE,$^),final)

$(ECO1_LEF): $(ECO1_DIR)/views.sum
	@echo "abstract of $(ECO1)"
	@$(ECO1_ENV) VIEW_STAGE=final VIEW=lef VIEW_FILE=$@ $(call run_stage,flow/views.tcl,$(ECO1_DIR)/view_lef.log)

$(ECO1_DIR)/$(TOP)_%.lib: $(ECO1_DIR)/views.sum
	@echo "$* timing view of $(ECO1)"
	@$(ECO1_ENV) VIEW_STAGE=final VIEW=$* VIEW_FILE=$@ $(call run_stage,flow/views.tcl,$(ECO1_DIR)/view_$*.log)

.PHONY: eco1 eco1-views eco1-release eco1-signoff eco1-checks
eco1-views: $(ECO1_LEF) $(ECO1_LIBS)
eco1: $(ECO1_DIR)/final.gds eco1-views

# RELEASE 1.1
# Release 1.1 is the 1.0 partition with the ECO top. A folder of links
# presents it to the project's checks and the hand-off under the usual level
# names, so that they run unchanged on the ECO's layout and sign-off run.
ECO1_RELEASE := $(BUILD)/release_1_1
eco1-release:
	@mkdir -p $(ECO1_RELEASE)/signoff
	@ln -sfn ../$(PARTITION) $(ECO1_RELEASE)/$(PARTITION)
	@ln -sfn ../$(ECO1) $(ECO1_RELEASE)/$(TOP)
	@ln -sfn ../../signoff/$(PARTITION) $(ECO1_RELEASE)/signoff/$(PARTITION)
	@ln -sfn ../../signoff/$(ECO1) $(ECO1_RELEASE)/signoff/$(TOP)

eco1-signoff: eco1 eco1-src
	@signoff run signoff/$(ECO1).toml

# The release folder's layouts are never rebuilt from it: the hand-off reads
# them by a path that no stage rule names.
ECO1_CHECK_VARS = BUILD=$(ECO1_RELEASE) RTL_FILES="$(ECO1_RTL_FILES)" HANDOFF_FROM=$(ECO1_RELEASE)/. \
	HANDOFF=$(BUILD)/handoff_1_1

eco1-checks: eco1-release
	@$(MAKE) -s -k $(ECO1_CHECK_VARS) checks

# make handoff-1.1 collects release 1.1, and make handoff-collect the views
# of the build folder as it stands, which is release 1.0.
.PHONY: handoff-1.1
handoff-1.1: eco1-release
	@$(MAKE) -s $(ECO1_CHECK_VARS) handoff-collect
	@echo "release 1.1 from commit $$(git rev-parse --short HEAD)" > $(BUILD)/handoff_1_1/release.txt
