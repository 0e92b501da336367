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
SHIFT_SDC_$(PARTITION) := constraints/$(PARTITION)/scan_shift.sdc
SHIFT_SDC_$(TOP) := constraints/$(TOP)/scan_shift.sdc

# Everything that a level's constraints source, for the content stamps
SDC_HELPER := /opt/signoff/sdc.tcl
SDC_FILES_$(PARTITION) := $(sort $(wildcard constraints/$(PARTITION)/*.sdc)) constraints/speed_grade.sdc $(SDC_HELPER)
SDC_FILES_$(TOP) := $(sort $(wildcard constraints/$(TOP)/*.sdc)) constraints/speed_grade.sdc $(SDC_HELPER)

STAGES := floorplan scan_swap power_grid global_place scan_stitch detail_place clock_tree shift_hold global_route detail_route eco final
STAGE_INPUT_floorplan := synth.v
STAGE_INPUT_scan_swap := floorplan.odb
STAGE_INPUT_power_grid := scan_swap.odb
STAGE_INPUT_global_place := power_grid.odb
STAGE_INPUT_scan_stitch := global_place.odb
STAGE_INPUT_detail_place := scan_stitch.odb
STAGE_INPUT_clock_tree := detail_place.odb
STAGE_INPUT_shift_hold := clock_tree.odb
STAGE_INPUT_global_route := shift_hold.odb
STAGE_INPUT_detail_route := global_route.odb
STAGE_INPUT_eco := detail_route.odb
STAGE_INPUT_final := eco.odb

# Macros seen by each level: the partition holds the SRAMs, the top holds the
# partition through its hand-off views.
CORNERS := slow typ fast
VIEW_DIR := $(BUILD)/$(PARTITION)
PARTITION_LEF := $(VIEW_DIR)/$(PARTITION).lef
PARTITION_GDS := $(VIEW_DIR)/final.gds
MACRO_LEFS_$(PARTITION) := $(SRAM_LEF)
MACRO_LIBS_$(PARTITION)_slow := $(SRAM_SLOW_LIB)
MACRO_LIBS_$(PARTITION)_typ := $(SRAM_TYP_LIB)
MACRO_LIBS_$(PARTITION)_fast := $(SRAM_FAST_LIB)
MACRO_GDS_$(PARTITION) := $(SRAM_GDS)
MACRO_LEFS_$(TOP) := $(PARTITION_LEF)
$(foreach c,$(CORNERS),$(eval MACRO_LIBS_$(TOP)_$(c) := $(VIEW_DIR)/$(PARTITION)_$(c).lib))
MACRO_GDS_$(TOP) := $(PARTITION_GDS) $(SRAM_GDS)
BLACKBOXES_$(TOP) := $(PARTITION)
MACRO_LIBS_$(PARTITION) := $(foreach c,$(CORNERS),$(MACRO_LIBS_$(PARTITION)_$(c)))
MACRO_LIBS_$(TOP) := $(foreach c,$(CORNERS),$(MACRO_LIBS_$(TOP)_$(c)))

# $(call macro_env,LEVEL)
macro_env = MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_SLOW_LIBS="$(MACRO_LIBS_$(1)_slow)" \
	MACRO_TYP_LIBS="$(MACRO_LIBS_$(1)_typ)" MACRO_FAST_LIBS="$(MACRO_LIBS_$(1)_fast)" RC_SETTINGS=$(RC_SETTINGS)

FLOW_COMMON := flow/common.tcl flow/kit.tcl $(RC_SETTINGS)

# The GDS is streamed with KLayout's Python module.
PYTHON_EXE ?= python3
# $(call run_gds,DEF,GDS,LEFS,CELL_GDS,LOG)
run_gds = $(PYTHON_EXE) flow/gds.py --def $(1) --out $(2) --map $(LAYER_MAP) --lef $(TECH_LEF) $(3) --gds $(4) > $(5) 2>&1 \
	|| { tail -20 $(5); exit 1; }

.PHONY: help all synth place route views handoff gds pictures doc-picture ci-place check check-case equivalence clean FORCE \
	$(foreach l,$(LEVELS),$(l) $(foreach s,synth $(STAGES) gds,$(l)-$(s)))
.DELETE_ON_ERROR:
.SECONDARY:

help:
	@echo "Targets:"
	@echo "  synth                     synthesize both levels"
	@echo "  place                     both levels through detailed placement"
	@echo "  route                     both levels to their final database and GDS"
	@echo "  views                     the partition's abstract and timing views for the top"
	@echo "  handoff                   GDS, LEF, Liberty, netlist, SPEF, stand-alone SDC, IR and skew"
	@echo "                            reports of release 2.0 in $(BUILD)/handoff"
	@echo "  handoff-1.1               the same of release 1.1 (the 1.0 partition and the ECO top) in $(BUILD)/handoff_1_1"
	@echo "  handoff-collect           the same views of the build folder as it stands (release 1.0)"
	@echo "  eco1-src, eco1-synth      the sources of revision 1.1 patched from eco/, and their synthesis"
	@echo "  eco1-route                the 1.1 top through detailed routing"
	@echo "  eco1                      the 1.1 top to its final database, GDS and views"
	@echo "  eco1-signoff, eco1-checks the sign-off command and the project's checks on release 1.1"
	@echo "  low-power-src, low-power  the sources of revision 2.0, and both levels of release 2.0 to GDS and views"
	@echo "  low-power-signoff         the sign-off command on both levels of release 2.0"
	@echo "  low-power-checks          the project's checks on release 2.0"
	@echo "  low-power-equivalence     the 2.0 netlists against those of release 1.1"
	@echo "  grade-150-src, grade-150  the sources of revision 3.0 (write clock A at 150 MHz), and both levels"
	@echo "                            of release 3.0 to GDS and views"
	@echo "  grade-150-signoff         the sign-off command on both levels of release 3.0"
	@echo "  grade-150-checks          the project's checks on release 3.0"
	@echo "  grade-150-locked-bench    the sign-off command's function checks of release 3.0 with the locked bench"
	@echo "  handoff-3.0               the hand-off views of release 3.0 in $(BUILD)/handoff_3_0"
	@echo "  two-rows-power            the 5.0 top's feed points against signoff/$(T50_TOP).power.toml"
	@echo "  two-rows-release          links in $(BUILD)/release_5_0 to the 4.0 partition and the 5.0 top"
	@echo "  two-rows-checks           the project's checks on release 5.0"
	@echo "  two-rows-pin-window-case  flat scan-shift timing of release 5.0 must fail with a 5 ps pin window"
	@echo "  two-rows-check-spares, two-rows-spares-case"
	@echo "                            the 5.0 top against its spare plan, and the check on one cluster taken out"
	@echo "  two-rows-floorplan-check, two-rows-floorplan-case"
	@echo "                            outline, pin sides and order, partition orientations and layers of the"
	@echo "                            5.0 top at T50_FLOORPLAN_STAGE (final), and the check on its bad inputs"
	@echo "  two-rows-ci-floorplan     the 5.0 top's floorplan on views of the placed 4.0 partition, and its check"
	@echo "  handoff-5.0               the hand-off views of release 5.0 in $(BUILD)/handoff_5_0"
	@echo "  two-rows, doc-picture-50  the 5.0 top to GDS and views, and doc/layout_50.png from it and a partition"
	@echo "  LEVEL-STAGE               one level up to one stage, for LEVEL in $(LEVELS)"
	@echo "                            and STAGE in synth $(STAGES) gds"
	@echo "                            or LEVEL in $(LP_LEVELS) $(G150_LEVELS)"
	@echo "  ci-place                  $(PARTITION) through detailed placement, then the floorplan and"
	@echo "                            scan check and check-case"
	@echo "  check                     floorplan and scan check of both placed levels"
	@echo "  check-case                the check must fail on the bad layout in tests/cases"
	@echo "  pictures                  layout pictures of both routed levels"
	@echo "  doc-picture               doc/layout.png from the pictures of both levels"
	@echo "  equivalence               the placed partition netlist against its RTL"
	@echo "  cell-count                placed cells of each level by class, and of the whole design"
	@echo "  checks, check-cases       the project's own checks, and each on its bad input"
	@echo "  check-reset-paths         kept registers of releases 1.0 to 4.0 against registers that the write reset clears"
	@echo "  check-reset-paths-case    the check must fail on tests/cases/reset_paths/stage_write_reset.sed"
	@echo "  check-extra               the extra testbench on the 2.0 RTL and synthesized netlists, and its"
	@echo "                            checker in the locked bench's runs on the 2.0 RTL"
	@echo "  check-extra-mutants       the extra testbench must fail on each mutant in tests/mutants"
	@echo "  check-extra-150, check-extra-mutants-150, check-locked-bench-150"
	@echo "                            the same on release 3.0, and every run of the locked bench on its RTL"
	@echo "                            and netlists"
	@echo "  check-timing              flat timing and clock targets across both levels, on the sign-off run"
	@echo "  ci                        the checks of continuous integration"
	@echo "  check-handoff             the hand-off constraints in a plain timer against sign-off"
	@echo "  signoff                   releases 1.0 to 5.0 to GDS, the sign-off command at all thirteen levels,"
	@echo "                            every own check on releases 1.0 to 5.0"
	@echo "  layout-digests            digests of every level's final DEF and GDS, held against runs/layout_digests.txt"
	@echo "  clean                     remove $(BUILD)/$(PARTITION) and $(BUILD)/$(TOP)"
	@echo "Variables: MODE=$(MODE), THREADS=$(THREADS), VIEW_STAGE=$(VIEW_STAGE), RTL_FILES, SDC_<level>,"
	@echo "  SYNTH_PARAMETERS_<level>, BUILD"
	@echo "Every stage writes $(BUILD)/<level>/<stage>.odb and reruns only when the content of its inputs changes."

all: route
synth: $(PARTITION)-synth $(TOP)-synth
place: $(PARTITION)-detail_place $(TOP)-detail_place
route: $(PARTITION)-gds $(TOP)-gds
views: $(PARTITION_LEF) $(MACRO_LIBS_$(TOP))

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
$(BUILD)/$(1)/synth.sum: $(RTL_FILES) $(SDC_FILES_$(1)) tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$(RTL_FILES) $(SDC_FILES_$(1)) tools/synth.tcl tools/tools.mk,$(RTL_FILES) $(BLACKBOXES_$(1)) $(SYNTH_PARAMETERS_$(1)) $$(SDC_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synthesis of $(1)"
	@SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS_$(1))" SYNTH_SDC=$$(SDC_$(1)) SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
		MACRO_SLOW_LIBS="$(filter-out $(BUILD)/%,$(MACRO_LIBS_$(1)_slow))" \
		MACRO_LEFS="$(filter-out $(BUILD)/%,$(MACRO_LEFS_$(1)))" \
		$$(call run_synth,$(1),$(BUILD)/$(1)/synth)
	@cp $(BUILD)/$(1)/synth/netlist.v $$@
	@grep -E "FLOW-040" $(BUILD)/$(1)/synth/synth.log || true

$(1)-synth: $(BUILD)/$(1)/synth.v
endef
$(foreach l,$(LEVELS),$(eval $(call synth_rules,$(l))))

# LAYOUT STAGES
# Both levels keep the pins of their first layouts, as released with 1.0.
RELEASED_PINS_$(PARTITION) := low_power/$(PARTITION).pins
RELEASED_PINS_$(TOP) := low_power/$(TOP).pins

define stage_rules
$(BUILD)/$(1)/$(2).sum: $(BUILD)/$(1)/$(STAGE_INPUT_$(2)) flow/$(2).tcl $(wildcard flow/$(1)/*.tcl) $(FLOW_COMMON) $(SDC_FILES_$(1)) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) \
		$(if $(filter floorplan,$(2)),flow/released_pins.tcl $(RELEASED_PINS_$(1))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$(SDC_$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@echo "$(2) of $(1)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=$$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) \
		RELEASED_PINS=$(RELEASED_PINS_$(1)) $(call macro_env,$(1)) \
		$$(call run_stage,flow/$(2).tcl,$(BUILD)/$(1)/$(2).log)

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef
$(foreach l,$(LEVELS),$(foreach s,$(STAGES),$(eval $(call stage_rules,$(l),$(s)))))

# GDS
# The routed DEF is streamed with the cells' and macros' layouts merged in.
define gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py $(MACRO_GDS_$(1))
	@echo "gds of $(1)"
	@$$(call run_gds,$(BUILD)/$(1)/final.def,$$@,$(CELL_LEF) $(MACRO_LEFS_$(1)),$(CELL_GDS) $(MACRO_GDS_$(1)),$(BUILD)/$(1)/gds.log)

$(1)-gds: $(BUILD)/$(1)/final.gds
endef
$(foreach l,$(LEVELS),$(eval $(call gds_rules,$(l))))

# PARTITION VIEWS
# The top sees the partition through its abstract and one timing view for
# each corner, each written in a session of its own with that corner alone.
VIEW_STAGE ?= final
$(BUILD)/$(PARTITION)/views.sum: $(BUILD)/$(PARTITION)/$(VIEW_STAGE).odb flow/views.tcl $(FLOW_COMMON) $(SDC_FILES_$(PARTITION)) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VIEW_STAGE))

$(PARTITION_LEF): $(BUILD)/$(PARTITION)/views.sum
	@echo "abstract of $(PARTITION)"
	@LEVEL=$(PARTITION) BUILD_DIR=$(BUILD)/$(PARTITION) SDC=$(SDC_$(PARTITION)) VIEW_STAGE=$(VIEW_STAGE) VIEW=lef \
		VIEW_FILE=$@ $(call macro_env,$(PARTITION)) $(call run_stage,flow/views.tcl,$(BUILD)/$(PARTITION)/view_lef.log)

$(VIEW_DIR)/$(PARTITION)_%.lib: $(BUILD)/$(PARTITION)/views.sum
	@echo "$* timing view of $(PARTITION)"
	@LEVEL=$(PARTITION) BUILD_DIR=$(BUILD)/$(PARTITION) SDC=$(SDC_$(PARTITION)) VIEW_STAGE=$(VIEW_STAGE) VIEW=$* \
		VIEW_FILE=$@ $(call macro_env,$(PARTITION)) $(call run_stage,flow/views.tcl,$(BUILD)/$(PARTITION)/view_$*.log)

# TOP VIEWS
# The top's own abstract and timing views for chip integration, written like
# the partition's, one corner a session.
TOP_LEF := $(BUILD)/$(TOP)/$(TOP).lef
TOP_LIBS := $(foreach c,$(CORNERS),$(BUILD)/$(TOP)/$(TOP)_$(c).lib)
$(BUILD)/$(TOP)/views.sum: $(BUILD)/$(TOP)/$(VIEW_STAGE).odb flow/views.tcl $(FLOW_COMMON) $(SDC_FILES_$(TOP)) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VIEW_STAGE))

$(TOP_LEF): $(BUILD)/$(TOP)/views.sum
	@echo "abstract of $(TOP)"
	@LEVEL=$(TOP) BUILD_DIR=$(BUILD)/$(TOP) SDC=$(SDC_$(TOP)) VIEW_STAGE=$(VIEW_STAGE) VIEW=lef \
		VIEW_FILE=$@ $(call macro_env,$(TOP)) $(call run_stage,flow/views.tcl,$(BUILD)/$(TOP)/view_lef.log)

$(BUILD)/$(TOP)/$(TOP)_%.lib: $(BUILD)/$(TOP)/views.sum
	@echo "$* timing view of $(TOP)"
	@LEVEL=$(TOP) BUILD_DIR=$(BUILD)/$(TOP) SDC=$(SDC_$(TOP)) VIEW_STAGE=$(VIEW_STAGE) VIEW=$* \
		VIEW_FILE=$@ $(call macro_env,$(TOP)) $(call run_stage,flow/views.tcl,$(BUILD)/$(TOP)/view_$*.log)

# HAND-OFF
include scripts/handoff.mk

# ECO OF RELEASE 1.1
include eco/eco1.mk

# RELEASE 2.0
include low_power/low_power.mk

# RELEASE 3.0
include grade_150/grade_150.mk

# RELEASE 3.1
include spares/spares.mk

# RELEASE 3.2
include eco/step_zero.mk

# RELEASE 4.0
include deep_fifo/deep_fifo.mk

# RELEASE 5.0
include two_rows/two_rows.mk

# PICTURES
PICTURE_WIDTH ?= 1200
PICTURE_STAGE ?= final
$(BUILD)/%/$(PICTURE_STAGE).png: $(BUILD)/%/$(PICTURE_STAGE).odb flow/picture.tcl
	@echo "picture of $*"
	@MACRO_LEFS="$(MACRO_LEFS_$*)" PICTURE_DEF=$(BUILD)/$*/$(PICTURE_STAGE).def PICTURE_PNG=$@ \
		PICTURE_WIDTH=$(PICTURE_WIDTH) $(call run_picture,flow/picture.tcl,$(BUILD)/$*/picture.log)

pictures: $(foreach l,$(LEVELS),$(BUILD)/$(l)/$(PICTURE_STAGE).png)

# The README's picture: the routed top of release 3.1 beside one routed
# partition, with the spare clusters marked. Release 3.2 differs from it in
# wires alone.
doc-picture: $(BUILD)/$(S31_TOP)/$(PICTURE_STAGE).png $(BUILD)/$(S31_PARTITION)/$(PICTURE_STAGE).png scripts/mark_spares.py
	@for level in $(S31_TOP) $(S31_PARTITION); do \
		python3 scripts/mark_spares.py --def $(BUILD)/$$level/$(PICTURE_STAGE).def --picture $(BUILD)/$$level/$(PICTURE_STAGE).png \
			--out $(BUILD)/$$level/spares.png || exit 1; \
	done
	@python3 scripts/layout_picture.py --out doc/layout.png $(BUILD)/$(S31_TOP)/spares.png $(BUILD)/$(S31_PARTITION)/spares.png

# The picture of release 4.0 in the same form, from its first full pass
doc-picture-40: $(BUILD)/$(D40_TOP)/$(PICTURE_STAGE).png $(BUILD)/$(D40_PARTITION)/$(PICTURE_STAGE).png scripts/mark_spares.py
	@for level in $(D40_TOP) $(D40_PARTITION); do \
		python3 scripts/mark_spares.py --def $(BUILD)/$$level/$(PICTURE_STAGE).def --picture $(BUILD)/$$level/$(PICTURE_STAGE).png \
			--out $(BUILD)/$$level/spares.png || exit 1; \
	done
	@python3 scripts/layout_picture.py --out doc/layout_40.png $(BUILD)/$(D40_TOP)/spares.png $(BUILD)/$(D40_PARTITION)/spares.png

# The picture of release 5.0 in the same form: its top beside the 4.0 partition
doc-picture-50: $(BUILD)/$(T50_TOP)/$(PICTURE_STAGE).png $(BUILD)/$(D40_PARTITION)/$(PICTURE_STAGE).png scripts/mark_spares.py
	@for level in $(T50_TOP) $(D40_PARTITION); do \
		python3 scripts/mark_spares.py --def $(BUILD)/$$level/$(PICTURE_STAGE).def --picture $(BUILD)/$$level/$(PICTURE_STAGE).png \
			--out $(BUILD)/$$level/spares.png || exit 1; \
	done
	@python3 scripts/layout_picture.py --out doc/layout_50.png $(BUILD)/$(T50_TOP)/spares.png $(BUILD)/$(D40_PARTITION)/spares.png

# FLOORPLAN AND SCAN CHECK
CHECK_LEFS_$(PARTITION) := $(CELL_LEF) $(SRAM_LEF)
CHECK_LEFS_$(TOP) := $(CELL_LEF) $(PARTITION_LEF)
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

$(PARTITION): $(PARTITION)-gds
$(TOP): $(TOP)-gds

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP)

FORCE:

# PROJECT CHECKS
include tools/checks.mk
include scripts/checks.mk
include scripts/cells.mk
include scripts/reset_paths.mk
