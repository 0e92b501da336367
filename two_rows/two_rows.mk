# Release 5.0: the released 4.0 partition placed four times in two rows
# The top keeps the RTL, constraints, pins and function of release 4.0 and
# gets a new outline from its own floorplan in flow/write_formatter_50, for a
# region at most 3,100 um tall. The partition is that of release 4.0,
# unchanged, seen through its released views.
T50_TOP := $(TOP)_50
T50_LEVELS := $(T50_TOP)
D40_MODULE_$(T50_TOP) := $(TOP)
D40_RELEASED_PINS_$(T50_TOP) := two_rows/$(TOP).pins

.PHONY: two-rows two-rows-views doc-picture-50 $(T50_TOP) $(foreach s,synth $(STAGES) gds,$(T50_TOP)-$(s))

# MACROS AND CONSTRAINTS
$(eval $(BUILD)/$(T50_TOP)/%: SRAM := $(D40_SRAM))
$(eval $(BUILD)/$(T50_TOP)/%: SRAM_LEF := $(D40_SRAM_LEF))
$(eval $(BUILD)/$(T50_TOP)/%: SRAM_SLOW_LIB := $(D40_SRAM_SLOW_LIB))
$(eval $(BUILD)/$(T50_TOP)/%: SRAM_FAST_LIB := $(D40_SRAM_FAST_LIB))
$(eval $(BUILD)/$(T50_TOP)/%: SRAM_TYP_LIB := $(D40_SRAM_TYP_LIB))
$(eval $(BUILD)/$(T50_TOP)/%: SRAM_GDS := $(D40_SRAM_GDS))
MACRO_LEFS_$(T50_TOP) := $(D40_PARTITION_LEF)
MACRO_GDS_$(T50_TOP) := $(D40_PARTITION_GDS) $(D40_SRAM_GDS)
BLACKBOXES_$(T50_TOP) := $(PARTITION)
$(foreach c,$(CORNERS),$(eval MACRO_LIBS_$(T50_TOP)_$(c) := $(D40_VIEW_DIR)/$(PARTITION)_$(c).lib))
MACRO_LIBS_$(T50_TOP) := $(foreach c,$(CORNERS),$(MACRO_LIBS_$(T50_TOP)_$(c)))
D40_SDC_$(T50_TOP) = $(SDC_$(TOP))
D40_SHIFT_SDC_$(T50_TOP) := $(SHIFT_SDC_$(TOP))
D40_SDC_FILES_$(T50_TOP) := $(SDC_FILES_$(TOP))

# SYNTHESIS, LAYOUT AND VIEWS
# By the rules of release 4.0, from the same sources
$(eval $(call d40_synth_rules,$(T50_TOP)))
$(foreach s,$(STAGES),$(eval $(call d40_stage_rules,$(T50_TOP),$(s))))
$(eval $(call d40_gds_rules,$(T50_TOP)))
$(eval $(call d40_view_rules,$(T50_TOP)))

two-rows-views: $(D40_VIEWS_$(T50_TOP))
two-rows: $(T50_TOP)-gds two-rows-views

# The top's spare areas reuse the cluster layout of release 4.0.
$(foreach s,$(STAGES),$(eval $(BUILD)/$(T50_TOP)/$(s).sum: flow/write_formatter_40/spares.tcl))

# CHECKS OF RELEASE 5.0
include two_rows/checks.mk
