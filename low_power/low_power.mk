# Release 2.0: both levels built anew from the sources of revision 2.0
# The patches in low_power/ are applied to a copy of the sources of revision
# 1.1, and the levels keep their module names, so that the chip takes them in
# place of release 1.1. Their flow settings are in flow/LEVEL_low_power.
LP_PARTITION := $(PARTITION)_low_power
LP_TOP := $(TOP)_low_power
LP_LEVELS := $(LP_PARTITION) $(LP_TOP)
LP_SRC := $(BUILD)/low_power/src
LP_PATCHES := $(sort $(wildcard low_power/*.patch))
LP_RTL_FILES = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL_FILES)) \
	$(addprefix $(LP_SRC)/rtl/,$(filter-out $(notdir $(RTL_FILES)),$(notdir $(wildcard $(LP_SRC)/rtl/*.sv))))
LP_MODULE_$(LP_PARTITION) := $(PARTITION)
LP_MODULE_$(LP_TOP) := $(TOP)

.PHONY: low-power-src low-power low-power-views low-power-signoff low-power-checks low-power-release \
	$(foreach l,$(LP_LEVELS),$(l) $(foreach s,synth $(STAGES) gds,$(l)-$(s)))

# PATCHED SOURCES
$(LP_SRC).sum: $(ECO1_SRC)/applied $(LP_PATCHES) FORCE
	$(call stamp,$(ECO1_SRC)/rtl/*.sv $(ECO1_SRC)/tb/*.sv $(LP_PATCHES),$(LP_PATCHES))

$(LP_SRC)/applied: $(LP_SRC).sum
	@echo "sources of release 2.0"
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -p1 -d $(LP_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

low-power-src: $(LP_SRC)/applied

# MACROS
# The partition holds the SRAMs, and the top holds the partition of release
# 2.0 through its own views.
LP_VIEW_DIR := $(BUILD)/$(LP_PARTITION)
LP_PARTITION_LEF := $(LP_VIEW_DIR)/$(PARTITION).lef
LP_PARTITION_GDS := $(LP_VIEW_DIR)/final.gds
MACRO_LEFS_$(LP_PARTITION) := $(MACRO_LEFS_$(PARTITION))
MACRO_GDS_$(LP_PARTITION) := $(MACRO_GDS_$(PARTITION))
MACRO_LEFS_$(LP_TOP) := $(LP_PARTITION_LEF)
MACRO_GDS_$(LP_TOP) := $(LP_PARTITION_GDS) $(SRAM_GDS)
BLACKBOXES_$(LP_TOP) := $(PARTITION)
$(foreach c,$(CORNERS),$(eval MACRO_LIBS_$(LP_PARTITION)_$(c) := $(MACRO_LIBS_$(PARTITION)_$(c))))
$(foreach c,$(CORNERS),$(eval MACRO_LIBS_$(LP_TOP)_$(c) := $(LP_VIEW_DIR)/$(PARTITION)_$(c).lib))
$(foreach l,$(LP_LEVELS),$(eval MACRO_LIBS_$(l) := $(foreach c,$(CORNERS),$(MACRO_LIBS_$(l)_$(c)))))

# Each level keeps the pins of the layout that it replaces: the 1.0 partition
# and the ECO top, whose pins are those of 1.0.
LP_RELEASED_PINS_$(LP_PARTITION) := low_power/$(PARTITION).pins
LP_RELEASED_PINS_$(LP_TOP) := low_power/$(TOP).pins
LP_RELEASED_DEF_$(LP_PARTITION) := $(BUILD)/$(PARTITION)/final.def
LP_RELEASED_DEF_$(LP_TOP) := $(ECO1_DIR)/final.def

# $(call lp_env,LEVEL)
lp_env = LEVEL=$(LP_MODULE_$(1)) FLOW_LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v \
	RELEASED_PINS=$(LP_RELEASED_PINS_$(1)) \
	SDC=$(SDC_$(LP_MODULE_$(1))) SHIFT_SDC=$(SHIFT_SDC_$(LP_MODULE_$(1))) $(call macro_env,$(1))

# Clock gates of registers that may hold another value than in release 1.1
# while nothing reads them, or that equal it only from reset on (the Gray
# pointers). The partition's equivalence with release 1.1 holds them open.
# The top's one change, the beat register's hold, is an enable of the same
# kind with no gate to hold open, so the testbench alone covers the top.
LP_EQUIVALENCE_LEVELS := $(LP_PARTITION)
LP_HELD_GATES_$(LP_PARTITION) := g_track*.u_read.u_capture_gate.u_cell g_track*.u_read.u_pointer_gate.u_cell \
	g_track*.u_write.u_pointer_gate.u_cell u_high_word_gate.u_cell

# SYNTHESIS
define lp_synth_rules
$(BUILD)/$(1)/synth.sum: $(LP_SRC)/applied $(SDC_FILES_$(LP_MODULE_$(1))) tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$(LP_SRC)/rtl/*.sv $(SDC_FILES_$(LP_MODULE_$(1))) tools/synth.tcl tools/tools.mk,$(BLACKBOXES_$(1)) $(SDC_$(LP_MODULE_$(1))))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synthesis of $(1)"
	@RTL_DIR=$(LP_SRC)/rtl SYNTH_FILES="$$(LP_RTL_FILES)" SYNTH_SDC=$(SDC_$(LP_MODULE_$(1))) SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
		MACRO_SLOW_LIBS="$(filter-out $(BUILD)/%,$(MACRO_LIBS_$(1)_slow))" \
		MACRO_LEFS="$(filter-out $(BUILD)/%,$(MACRO_LEFS_$(1)))" \
		$$(call run_synth,$(LP_MODULE_$(1)),$(BUILD)/$(1)/synth)
	@cp $(BUILD)/$(1)/synth/netlist.v $$@

$(1)-synth: $(BUILD)/$(1)/synth.v
endef
$(foreach l,$(LP_LEVELS),$(eval $(call lp_synth_rules,$(l))))

# LAYOUT STAGES
define lp_stage_rules
$(BUILD)/$(1)/$(2).sum: $(BUILD)/$(1)/$(STAGE_INPUT_$(2)) flow/$(2).tcl $(wildcard flow/$(1)/*.tcl) \
		$(wildcard flow/$(LP_MODULE_$(1))/*.tcl) $(FLOW_COMMON) $(SDC_FILES_$(LP_MODULE_$(1))) $(MACRO_LEFS_$(1)) \
		$(MACRO_LIBS_$(1)) $(if $(filter floorplan,$(2)),flow/released_pins.tcl $(LP_RELEASED_PINS_$(1))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(SDC_$(LP_MODULE_$(1))))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@echo "$(2) of $(1)"
	@$(call lp_env,$(1)) $$(call run_stage,flow/$(2).tcl,$(BUILD)/$(1)/$(2).log)

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef
$(foreach l,$(LP_LEVELS),$(foreach s,$(STAGES),$(eval $(call lp_stage_rules,$(l),$(s)))))

define lp_gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py $(MACRO_GDS_$(1))
	@echo "gds of $(1)"
	@$$(call run_gds,$(BUILD)/$(1)/final.def,$$@,$(CELL_LEF) $(MACRO_LEFS_$(1)),$(CELL_GDS) $(MACRO_GDS_$(1)),$(BUILD)/$(1)/gds.log)

$(1)-gds: $(BUILD)/$(1)/final.gds
$(1): $(BUILD)/$(1)/final.gds
endef
$(foreach l,$(LP_LEVELS),$(eval $(call lp_gds_rules,$(l))))

# VIEWS
# Each level's abstract and one timing view for each corner, each written in
# a session of its own with that corner alone
define lp_view_rules
$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/final.odb flow/views.tcl $(FLOW_COMMON) $(SDC_FILES_$(LP_MODULE_$(1))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),final)

$(BUILD)/$(1)/$(LP_MODULE_$(1)).lef: $(BUILD)/$(1)/views.sum
	@echo "abstract of $(1)"
	@$(call lp_env,$(1)) VIEW_STAGE=final VIEW=lef VIEW_FILE=$$@ $$(call run_stage,flow/views.tcl,$(BUILD)/$(1)/view_lef.log)

$(BUILD)/$(1)/$(LP_MODULE_$(1))_%.lib: $(BUILD)/$(1)/views.sum
	@echo "$$* timing view of $(1)"
	@$(call lp_env,$(1)) VIEW_STAGE=final VIEW=$$* VIEW_FILE=$$@ $$(call run_stage,flow/views.tcl,$(BUILD)/$(1)/view_$$*.log)

LP_VIEWS_$(1) := $(BUILD)/$(1)/$(LP_MODULE_$(1)).lef $(foreach c,$(CORNERS),$(BUILD)/$(1)/$(LP_MODULE_$(1))_$(c).lib)
endef
$(foreach l,$(LP_LEVELS),$(eval $(call lp_view_rules,$(l))))

low-power-views: $(LP_VIEWS_$(LP_PARTITION)) $(LP_VIEWS_$(LP_TOP))
low-power: $(LP_TOP)-gds low-power-views

# The chip grid feeds the top of release 2.0 at the same straps as release 1.0.
.PHONY: low-power-power
low-power-power: $(BUILD)/$(LP_TOP)/final.odb
	@python3 scripts/power_sources.py $(BUILD)/$(LP_TOP)/final.def $(BUILD)/$(LP_TOP)/power.toml
	@cmp -s $(BUILD)/$(LP_TOP)/power.toml signoff/$(TOP).power.toml || \
		{ echo "signoff/$(TOP).power.toml differs from the routed straps of $(LP_TOP)"; exit 1; }

# The committed pins must equal those of the released layouts in this build.
.PHONY: low-power-pins
low-power-pins: $(LP_RELEASED_DEF_$(LP_PARTITION)) $(LP_RELEASED_DEF_$(LP_TOP))
	@$(foreach l,$(LP_LEVELS),python3 scripts/released_pins.py $(LP_RELEASED_DEF_$(l)) $(BUILD)/$(l).pins \
		&& { cmp -s $(BUILD)/$(l).pins $(LP_RELEASED_PINS_$(l)) \
		|| { echo "$(LP_RELEASED_PINS_$(l)) differs from the pins of $(LP_RELEASED_DEF_$(l))"; exit 1; }; } &&) true

# RELEASE 2.0
# A folder of links presents release 2.0 to the project's checks and the
# hand-off under the usual level names, as for release 1.1.
LP_RELEASE := $(BUILD)/release_2_0
low-power-release:
	@mkdir -p $(LP_RELEASE)/signoff
	@ln -sfn ../$(LP_PARTITION) $(LP_RELEASE)/$(PARTITION)
	@ln -sfn ../$(LP_TOP) $(LP_RELEASE)/$(TOP)
	@ln -sfn ../../signoff/$(LP_PARTITION) $(LP_RELEASE)/signoff/$(PARTITION)
	@ln -sfn ../../signoff/$(LP_TOP) $(LP_RELEASE)/signoff/$(TOP)

low-power-signoff: low-power low-power-src low-power-power low-power-pins
	@status=0; \
	signoff run signoff/$(LP_PARTITION).toml || status=1; \
	signoff run signoff/$(LP_TOP).toml || status=1; \
	exit $$status

# The release's checks keep their hand-off files in its own folder, so that
# they never meet those of another release's checks in the other lane.
LP_CHECK_VARS = BUILD=$(LP_RELEASE) RTL_FILES="$(LP_RTL_FILES)" HANDOFF_FROM=$(LP_RELEASE)/. HANDOFF=$(LP_RELEASE)/handoff

low-power-checks: low-power-release
	@$(MAKE) -s -k $(LP_CHECK_VARS) checks

# make handoff collects release 2.0.
.PHONY: handoff
handoff: low-power-release
	@$(MAKE) -s $(LP_CHECK_VARS) HANDOFF=$(BUILD)/handoff handoff-collect
	@echo "release 2.0 from commit $$(git rev-parse --short HEAD)" > $(BUILD)/handoff/release.txt

include tools/release_equivalence.mk

# The placed partition of release 2.0 against its own RTL, as for release 1.0
.PHONY: $(LP_PARTITION)-placed-equivalence lp-placed-equivalence
$(LP_PARTITION)-placed-equivalence: $(LP_PARTITION)-detail_place
	@$(MAKE) -s RTL_FILES="$(LP_RTL_FILES)" lp-placed-equivalence

lp-placed-equivalence:
	@echo "equivalence of $(LP_PARTITION)"
	@$(call run_equivalence,$(PARTITION),$(BUILD)/$(LP_PARTITION)/detail_place.v,$(realpath $(BUILD))/$(LP_PARTITION)/equivalence,$(EQUIVALENCE_CLOCKS_$(PARTITION)),$(BUILD)/$(LP_PARTITION)/synth/stages)
