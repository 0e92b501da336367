# CELL COUNT
# Placed cells of each level by class, and of the whole design with every copy
# of the partition. The partition runs first, since the top reads its counts.
CELL_DIR = $(CHECK_DIR)/cells
CELL_STAGE ?= final
CELL_CASE := tests/cases/cell_count/stray_cells.def

# $(call run_cell_count,LEVEL,DATABASE,MACRO_LEFS,BLOCK_COUNTS,OUT_DIR)
run_cell_count = LEVEL=$(1) DATABASE=$(2) MACRO_LEFS="$(3)" BLOCK_COUNTS="$(4)" OUT_DIR=$(5) \
	$(run_check_session) scripts/cell_count.tcl > $(5)/$(1).log 2>&1; \
	$(call check_verdict,CELL COUNT,$(5)/$(1).log)

.PHONY: cell-count check-cells-case

cell-count:
	@rm -rf $(CELL_DIR)
	@mkdir -p $(CELL_DIR)
	@$(call run_cell_count,$(PARTITION),$(BUILD)/$(PARTITION)/$(CELL_STAGE).odb,$(MACRO_LEFS_$(PARTITION)),,$(CELL_DIR))
	@$(call run_cell_count,$(TOP),$(BUILD)/$(TOP)/$(CELL_STAGE).odb,$(MACRO_LEFS_$(TOP)),$(CELL_DIR)/$(PARTITION).tsv,$(CELL_DIR))
	@cat $(CELL_DIR)/$(PARTITION).txt > $(CELL_DIR)/cell_count.txt
	@echo >> $(CELL_DIR)/cell_count.txt
	@cat $(CELL_DIR)/$(TOP).txt >> $(CELL_DIR)/cell_count.txt
	@echo "wrote $(CELL_DIR)/cell_count.txt"

# BAD INPUT
# A spare cell that no rule knows and a tree buffer whose name also reads as
# hold padding must stop the count.
check-cells-case:
	@rm -rf $(CHECK_DIR)/cases/cells
	@mkdir -p $(CHECK_DIR)/cases/cells
	@! ( $(call run_cell_count,$(PARTITION),$(CELL_CASE),$(MACRO_LEFS_$(PARTITION)),,$(CHECK_DIR)/cases/cells) ) \
		&& grep -q '^CELL COUNT FAIL $(PARTITION): instances in no class or in more than one: 2,' $(CHECK_DIR)/cases/cells/$(PARTITION).log
	@echo "$(CELL_CASE) fails as it must"
