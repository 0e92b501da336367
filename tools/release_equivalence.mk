# EQUIVALENCE OF RELEASE 2.0 WITH RELEASE 1.1
# The synthesized netlist of release 2.0 against that of release 1.1, register by register, with the clock gates taken as enables. The gates
# of registers whose value may differ while nothing reads it are held open in
# a copy of the 2.0 netlist, so that those registers load as in 1.1; the
# testbench covers them. Boxes (the SRAMs, and the partition at the top) are
# compared at their pins.
LP_EQUIVALENCE_DIR = $(realpath $(BUILD))/low_power/equivalence
lp_empty :=
lp_space := $(lp_empty) $(lp_empty)
lp_comma := ,
LP_GOLDEN_$(LP_PARTITION) = $(BUILD)/$(PARTITION)/synth.v
LP_GOLDEN_$(LP_TOP) = $(ECO1_DIR)/synth.v
LP_BOXES_$(LP_PARTITION) = $(SRAM_SLOW_LIB)
LP_BOXES_$(LP_TOP) = $(SRAM_SLOW_LIB) $(LP_VIEW_DIR)/$(PARTITION)_slow.lib
LP_CLOCKS_$(LP_PARTITION) := host_clk, wclk
LP_CLOCKS_$(LP_TOP) := host_clk, wclk_a, wclk_b, scan_clk

define lp_equivalence_rules
.PHONY: $(1)-equivalence
$(1)-equivalence: $(BUILD)/$(1)/synth.v $$(LP_GOLDEN_$(1)) $$(LP_BOXES_$(1))
	@echo "equivalence of $(1) with release 1.1"
	@rm -rf $(LP_EQUIVALENCE_DIR)/$(1) && mkdir -p $(LP_EQUIVALENCE_DIR)/$(1)/in
	@cp $$(LP_GOLDEN_$(1)) $(LP_EQUIVALENCE_DIR)/$(1)/in/golden.v
	@python3 scripts/hold_gates_open.py $(BUILD)/$(1)/synth.v $(LP_EQUIVALENCE_DIR)/$(1)/in/candidate.v \
		$(addprefix --gate ,$(LP_HELD_GATES_$(1))) > $(LP_EQUIVALENCE_DIR)/$(1)/held.log
	@sed -e 's|@TOP@|$(LP_MODULE_$(1))|g' -e 's|@LIBERTY@|$$(subst $$(lp_space),$$(lp_comma) ,$$(abspath $(SLOW_LIB) $$(LP_BOXES_$(1))))|' \
		-e 's|@CLOCKS@|$(LP_CLOCKS_$(1))|' -e 's|@THREADS@|$(THREADS)|' tools/release_equivalence.yaml \
		> $(LP_EQUIVALENCE_DIR)/$(1)/job.yaml
	@cd $(LP_EQUIVALENCE_DIR)/$(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$$$?; \
		grep -h 'Verdict' run.log || tail -5 run.log; exit $$$$status
endef
$(foreach l,$(LP_EQUIVALENCE_LEVELS),$(eval $(call lp_equivalence_rules,$(l))))

.PHONY: low-power-equivalence
low-power-equivalence: $(foreach l,$(LP_EQUIVALENCE_LEVELS),$(l)-equivalence)
