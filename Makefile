include tools/tools.mk

PARTITION := track_partition
TOP := write_formatter
LEVELS := $(PARTITION) $(TOP)
BUILD := build
MODE ?= band_a
FLOW_STRICT ?= 1
export FLOW_STRICT
RC_SETTINGS ?= $(PLATFORM_DIR)/setRC.tcl

RTL_FILES ?= rtl/wf_pkg.sv $(filter-out rtl/wf_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_$(PARTITION) ?= constraints/$(PARTITION)/$(MODE).sdc
SDC_$(TOP) ?= constraints/$(TOP)/$(MODE).sdc

STAGES := floorplan scan_swap power_grid global_place scan_stitch detail_place
STAGE_INPUT_floorplan := synth.v
STAGE_INPUT_scan_swap := floorplan.odb
STAGE_INPUT_power_grid := scan_swap.odb
STAGE_INPUT_global_place := power_grid.odb
STAGE_INPUT_scan_stitch := global_place.odb
STAGE_INPUT_detail_place := scan_stitch.odb

# Macros seen by each level: the partition holds the SRAMs, the top holds the
# partition's abstract from its own placed database.
MACRO_LEFS_$(PARTITION) := $(SRAM_LEF)
MACRO_LIBS_$(PARTITION) := $(SRAM_SLOW_LIB)
MACRO_LEFS_$(TOP) := $(BUILD)/$(PARTITION)/abstract.lef
MACRO_LIBS_$(TOP) := $(BUILD)/$(PARTITION)/abstract_slow.lib
BLACKBOXES_$(TOP) := $(PARTITION)

FLOW_COMMON := flow/common.tcl flow/kit.tcl $(RC_SETTINGS)

.PHONY: help all synth place pictures ci-place check check-case equivalence clean FORCE $(foreach l,$(LEVELS),$(l) $(foreach s,synth $(STAGES),$(l)-$(s)))
.DELETE_ON_ERROR:
.SECONDARY:

help:
	@echo "Targets:"
	@echo "  synth                     synthesize both levels"
	@echo "  place                     both levels through detailed placement"
	@echo "  LEVEL-STAGE               one level up to one stage, for LEVEL in $(LEVELS)"
	@echo "                            and STAGE in synth $(STAGES)"
	@echo "  ci-place                  $(PARTITION) through detailed placement, then the floorplan and"
	@echo "                            scan check and check-case"
	@echo "  check                     floorplan and scan check of both placed levels"
	@echo "  check-case                the check must fail on the bad layout in tests/cases"
	@echo "  pictures                  layout pictures of both placed levels"
	@echo "  equivalence               the placed partition netlist against its RTL"
	@echo "  clean                     remove $(BUILD)/$(PARTITION) and $(BUILD)/$(TOP)"
	@echo "Variables: MODE=$(MODE), THREADS=$(THREADS), RTL_FILES, SDC_<level>, SYNTH_PARAMETERS_<level>, BUILD"
	@echo "Every stage writes $(BUILD)/<level>/<stage>.odb and reruns only when the content of its inputs changes."

all: place
synth: $(PARTITION)-synth $(TOP)-synth
place: $(PARTITION)-detail_place $(TOP)-detail_place

# CONTENT STAMPS
# A stamp is rewritten only when the hashes of its inputs change, so targets
# behind it follow content and not dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# SYNTHESIS
define synth_rules
$(BUILD)/$(1)/synth.sum: $(RTL_FILES) $$(SDC_$(1)) tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$(RTL_FILES) $$(SDC_$(1)) tools/synth.tcl tools/tools.mk,$(RTL_FILES) $(BLACKBOXES_$(1)) $(SYNTH_PARAMETERS_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synthesis of $(1)"
	@SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS_$(1))" SYNTH_SDC=$$(SDC_$(1)) SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
		MACRO_SLOW_LIBS="$(filter-out $(BUILD)/%,$(MACRO_LIBS_$(1)))" \
		MACRO_LEFS="$(filter-out $(BUILD)/%,$(MACRO_LEFS_$(1)))" \
		$$(call run_synth,$(1),$(BUILD)/$(1)/synth)
	@cp $(BUILD)/$(1)/synth/netlist.v $$@
	@grep -E "FLOW-040" $(BUILD)/$(1)/synth/synth.log || true

$(1)-synth: $(BUILD)/$(1)/synth.v
endef
$(foreach l,$(LEVELS),$(eval $(call synth_rules,$(l))))

# LAYOUT STAGES
define stage_rules
$(BUILD)/$(1)/$(2).sum: $(BUILD)/$(1)/$(STAGE_INPUT_$(2)) flow/$(2).tcl $(wildcard flow/$(1)/*.tcl) $(FLOW_COMMON) $$(SDC_$(1)) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@echo "$(2) of $(1)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=$$(SDC_$(1)) \
		MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_SLOW_LIBS="$(MACRO_LIBS_$(1))" RC_SETTINGS=$(RC_SETTINGS) \
		$$(call run_stage,flow/$(2).tcl,$(BUILD)/$(1)/$(2).log)

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef
$(foreach l,$(LEVELS),$(foreach s,$(STAGES),$(eval $(call stage_rules,$(l),$(s)))))

# PARTITION VIEWS
# The top sees the partition through its abstract and timing view, written
# from the partition's latest stage.
ABSTRACT_STAGE ?= detail_place
$(BUILD)/$(PARTITION)/abstract.sum: $(BUILD)/$(PARTITION)/$(ABSTRACT_STAGE).odb flow/abstract.tcl $(FLOW_COMMON) $(SDC_$(PARTITION)) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/$(PARTITION)/abstract.lef $(BUILD)/$(PARTITION)/abstract_slow.lib &: $(BUILD)/$(PARTITION)/abstract.sum
	@echo "abstract of $(PARTITION)"
	@LEVEL=$(PARTITION) BUILD_DIR=$(BUILD)/$(PARTITION) SDC=$(SDC_$(PARTITION)) ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
		MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" MACRO_SLOW_LIBS="$(MACRO_LIBS_$(PARTITION))" RC_SETTINGS=$(RC_SETTINGS) \
		$(call run_stage,flow/abstract.tcl,$(BUILD)/$(PARTITION)/abstract.log)

# PICTURES
PICTURE_WIDTH ?= 1200
$(BUILD)/%/detail_place.png: $(BUILD)/%/detail_place.odb flow/picture.tcl
	@echo "picture of $*"
	@MACRO_LEFS="$(MACRO_LEFS_$*)" PICTURE_DEF=$(BUILD)/$*/detail_place.def PICTURE_PNG=$@ \
		PICTURE_WIDTH=$(PICTURE_WIDTH) $(call run_picture,flow/picture.tcl,$(BUILD)/$*/picture.log)

pictures: $(foreach l,$(LEVELS),$(BUILD)/$(l)/detail_place.png)

# FLOORPLAN AND SCAN CHECK
CHECK_LEFS_$(PARTITION) := $(CELL_LEF) $(SRAM_LEF)
CHECK_LEFS_$(TOP) := $(CELL_LEF) $(BUILD)/$(PARTITION)/abstract.lef
CHECK_STAGE ?= detail_place
check_layout = tclsh scripts/check_layout.tcl $(1) $(BUILD)/$(1)/floorplan.def $(BUILD)/$(1)/$(2).def $(CHECK_LEFS_$(1))

check: $(PARTITION)-$(CHECK_STAGE) $(TOP)-$(CHECK_STAGE)
	@$(call check_layout,$(PARTITION),$(CHECK_STAGE))
	@$(call check_layout,$(TOP),$(CHECK_STAGE))

# The check must fail on the bad layout in tests/cases, with exactly the
# failures listed beside it.
CHECK_CASE := tests/cases/check_layout/bad_partition
check-case:
	@mkdir -p $(BUILD)
	@tclsh scripts/check_layout.tcl $(PARTITION) $(CHECK_CASE).def $(CHECK_CASE).def $(CELL_LEF) $(SRAM_LEF) \
		> $(BUILD)/check_case.log; status=$$?; \
	if [ $$status -eq 1 ] && sed -n 's/^FAIL //p' $(BUILD)/check_case.log | diff - $(CHECK_CASE).expected; then \
		echo "check-case: 1 passed, 0 failed"; \
	else \
		cat $(BUILD)/check_case.log; echo "check-case: 0 passed, 1 failed"; exit 1; \
	fi

# CI runs the partition through global placement, the scan stitch and the
# legal placement that follow it, then both checks.
ci-place: $(PARTITION)-detail_place check-case
	@$(call check_layout,$(PARTITION),detail_place)

# EQUIVALENCE
# The partition's placed netlist against its RTL.
EQUIVALENCE_CLOCKS_$(PARTITION) := host_clk, wclk
equivalence: $(PARTITION)-detail_place
	@echo "equivalence of $(PARTITION)"
	@$(call run_equivalence,$(PARTITION),$(BUILD)/$(PARTITION)/detail_place.v,$(realpath $(BUILD))/$(PARTITION)/equivalence,$(EQUIVALENCE_CLOCKS_$(PARTITION)),$(BUILD)/$(PARTITION)/synth/stages)

$(PARTITION): $(PARTITION)-detail_place
$(TOP): $(TOP)-detail_place

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP)

FORCE:
