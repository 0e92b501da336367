# RESET PATHS
# Registers that a reset of the write domain keeps must take no data, enable or
# clock gate enable from a register that the same reset clears at any time in
# the host cycle. The synthesized netlists of both levels are traced together.
RESET_PATHS_DIR := $(BUILD)/reset_paths
RESET_PATHS_RELEASES := 1.0 1.1 2.0 3.0 3.2 4.0
RESET_PATHS_KEPT := entry_q trim_q u_registers.sticky_q \
	$(foreach name,target step interval switch first band,u_registers.$(name)_q)
$(foreach release,$(RESET_PATHS_RELEASES),$(eval RESET_PATHS_KEPT_$(release) := $(RESET_PATHS_KEPT) u_registers.underflow_tracks_q))
RESET_PATHS_KEPT_1.0 := $(RESET_PATHS_KEPT)

RESET_PATHS_TOP_1.0 := $(BUILD)/$(TOP)/synth.v
RESET_PATHS_PARTITION_1.0 := $(BUILD)/$(PARTITION)/synth.v
RESET_PATHS_TOP_1.1 := $(ECO1_DIR)/synth.v
RESET_PATHS_PARTITION_1.1 := $(BUILD)/$(PARTITION)/synth.v
RESET_PATHS_TOP_2.0 := $(BUILD)/$(LP_TOP)/synth.v
RESET_PATHS_PARTITION_2.0 := $(BUILD)/$(LP_PARTITION)/synth.v
RESET_PATHS_TOP_3.0 := $(BUILD)/$(G150_TOP)/synth.v
RESET_PATHS_PARTITION_3.0 := $(BUILD)/$(G150_PARTITION)/synth.v
RESET_PATHS_TOP_3.2 := $(E32_DIR)/synth.v
RESET_PATHS_PARTITION_3.2 := $(BUILD)/$(G150_PARTITION)/synth.v
RESET_PATHS_TOP_4.0 := $(BUILD)/$(D40_TOP)/synth.v
RESET_PATHS_PARTITION_4.0 := $(BUILD)/$(D40_PARTITION)/synth.v
$(foreach release,$(RESET_PATHS_RELEASES),$(eval RESET_PATHS_SRAM_$(release) := $(SRAM_SLOW_LIB)))
RESET_PATHS_SRAM_4.0 := $(D40_SRAM_SLOW_LIB)

# A pass needs the exit status and the verdict line both, so a run cut short
# never passes.
# $(call run_reset_paths,LEVEL,TOP_NETLIST,PARTITION_NETLIST,SRAM_LIB,KEPT,REPORT)
run_reset_paths = LEVEL=$(1) TOP_NETLIST=$(2) PARTITION_NETLIST=$(3) SRAM_SLOW_LIB=$(4) KEPT_REGISTERS='$(5)' REPORT=$(6) \
	sta -no_init -no_splash -exit scripts/reset_paths.tcl > $(basename $(6)).log 2>&1; status=$$?; \
	grep '^RESET PATHS ' $(basename $(6)).log || tail -5 $(basename $(6)).log; \
	test $$status = 0 && grep -qx 'RESET PATHS PASS $(1)' $(basename $(6)).log

.PHONY: check-reset-paths check-reset-paths-case $(addprefix check-reset-paths-,$(RESET_PATHS_RELEASES))

check-reset-paths: $(addprefix check-reset-paths-,$(RESET_PATHS_RELEASES))

define reset_paths_rule
check-reset-paths-$(1): $(RESET_PATHS_TOP_$(1)) $(RESET_PATHS_PARTITION_$(1))
	@mkdir -p $(RESET_PATHS_DIR)
	@$$(call run_reset_paths,$(1),$(RESET_PATHS_TOP_$(1)),$(RESET_PATHS_PARTITION_$(1)),$(RESET_PATHS_SRAM_$(1)),$(RESET_PATHS_KEPT_$(1)),$(RESET_PATHS_DIR)/$(1).rpt)
endef
$(foreach release,$(RESET_PATHS_RELEASES),$(eval $(call reset_paths_rule,$(release))))

# BAD INPUT
# The 1.0 top with the register stage of partition 0 cleared by either reset,
# as before the mend. Its cfg_valid_q gates the partition's table clocks.
RESET_CASE := tests/cases/reset_paths/stage_write_reset
RESET_CASE_DIR := $(BUILD)/reset_paths_case
RESET_CASE_RTL = $(patsubst rtl/%,$(RESET_CASE_DIR)/rtl/%,$(RTL_FILES))

$(RESET_CASE_DIR)/$(TOP)/synth.v: $(RTL_FILES) $(RESET_CASE).sed $(SDC_FILES_$(TOP)) tools/synth.tcl tools/tools.mk
	@rm -rf $(RESET_CASE_DIR)/rtl $(RESET_CASE_DIR)/$(TOP)
	@mkdir -p $(RESET_CASE_DIR)/$(TOP)/synth
	@cp -r rtl $(RESET_CASE_DIR)/
	@sed -f $(RESET_CASE).sed rtl/$(TOP).sv > $(RESET_CASE_DIR)/rtl/$(TOP).sv
	@! cmp -s rtl/$(TOP).sv $(RESET_CASE_DIR)/rtl/$(TOP).sv || { echo "$(RESET_CASE).sed changes nothing"; exit 1; }
	@echo "synthesis of $(TOP) with $(RESET_CASE).sed"
	@RTL_DIR=$(RESET_CASE_DIR)/rtl SYNTH_FILES="$(RESET_CASE_RTL)" SYNTH_SDC=$(SDC_$(TOP)) SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" \
		MACRO_SLOW_LIBS= MACRO_LEFS= $(call run_synth,$(TOP),$(RESET_CASE_DIR)/$(TOP)/synth)
	@cp $(RESET_CASE_DIR)/$(TOP)/synth/netlist.v $@

check-reset-paths-case: $(RESET_CASE_DIR)/$(TOP)/synth.v $(RESET_PATHS_PARTITION_1.0)
	@! ( $(call run_reset_paths,1.0,$<,$(RESET_PATHS_PARTITION_1.0),$(SRAM_SLOW_LIB),$(RESET_PATHS_KEPT),$(RESET_CASE_DIR)/1.0.rpt) )
	@grep -q '^RESET PATHS FAIL 1\.0: [0-9]* paths$$' $(RESET_CASE_DIR)/1.0.log
	@sed -n '/^PATHS WITH INDICES FOLDED$$/,/^$$/p' $(RESET_CASE_DIR)/1.0.rpt | sed '1d;$$d' | diff - $(RESET_CASE).expected
	@echo "$(RESET_CASE).sed fails as it must"
