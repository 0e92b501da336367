# Release 3.2: a metal-only ECO on the routed top of release 3.1
# The patch in eco/step_zero is applied to a copy of the sources of revision
# 3.0, which the ECO's synthesis, its sign-off configuration and the extra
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
# The reference for equivalence, at the speed grade of release 3.0
$(E32_DIR)/synth.sum: $(E32_SRC)/applied $(SDC_FILES_$(TOP)) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(E32_SRC)/rtl/*.sv $(SDC_FILES_$(TOP)) tools/synth.tcl tools/tools.mk,$(BLACKBOXES_$(TOP)) $(SDC_$(TOP)) grade $(G150_GRADE))

$(E32_DIR)/synth.v: $(E32_DIR)/synth.sum
	@mkdir -p $(E32_DIR)/synth
	@echo "synthesis of $(E32_TOP)"
	@SPEED_GRADE=$(G150_GRADE) RTL_DIR=$(E32_SRC)/rtl SYNTH_FILES="$(E32_RTL_FILES)" SYNTH_SDC=$(SDC_$(TOP)) \
		SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" MACRO_SLOW_LIBS= MACRO_LEFS= $(call run_synth,$(TOP),$(E32_DIR)/synth)
	@cp $(E32_DIR)/synth/netlist.v $@

eco32-synth: $(E32_DIR)/synth.v
