# ECO 1: UNDERFLOW_TRACKS on the routed top of release 1.0
# The patches in eco/underflow_tracks are applied to a copy of rtl/ and tb/,
# which the ECO's synthesis and sign-off configuration read. The 1.0 sources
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
