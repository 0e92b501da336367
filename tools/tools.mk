# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

THREADS ?= 8

# KIT
# The cells' views are the open flow's copies of the kit, which the sign-off
# command reads too. The two-port SRAM comes from the kit itself.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
EXTRACTION_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEF := $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
SRAM_SLOW_LIB := $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_FAST_LIB := $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
SRAM_TYP_LIB := $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_GDS := $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds
export PDK_ROOT TECH_LEF CELL_LEF SLOW_LIB FAST_LIB TYP_LIB SRAM SRAM_LEF SRAM_SLOW_LIB SRAM_FAST_LIB SRAM_TYP_LIB \
	EXTRACTION_RULES

# Scan flops are left to the scan swap after the floorplan, and the clock
# gate is only used through its wrapper.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2

# SYNTHESIS
# $(call run_synth,LEVEL,OUT_DIR)
run_synth = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }

# PLACE AND ROUTE
# Warnings by which the router tells that a constraint names nothing or does
# nothing; under FLOW_STRICT=1 any of them fails the stage.
UNMATCHED_CODES := STA-0101 STA-0138 STA-0349 STA-0351 STA-0361 STA-0363 STA-0366 STA-0471 STA-0472 STA-0473

# $(call run_stage,SCRIPT,LOG)
run_stage = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	|| { grep -E '^\[?(ERROR|Error)|^Error' $(2) | head -20; exit 1; }; \
	if [ "$$FLOW_STRICT" = 1 ] && grep $(foreach code,$(UNMATCHED_CODES),-e $(code)) $(2); then \
		echo "$(2): the constraints name something that is not there"; exit 1; fi

# Pictures come from the open tool, which reads DEF only.
run_picture = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below. Scan is held off and
# the scan outputs, which the RTL ties low, are left out on both sides.
# $(call run_equivalence,LEVEL,NETLIST,FOLDER,CLOCKS,STAGES)
run_equivalence = rm -rf $(3) && mkdir -p $(3)/in && cp -r $(5) $(3)/in/stages \
	&& $(SYNTH_TOOL) ref --top $(1) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
		--threads $(THREADS) -o $(3)/in/reference.v $(RTL_FILES) > $(3)/reference.log 2>&1 \
	&& python3 tools/drop_outputs.py $(2) $(3)/in/netlist.v scan_out \
	&& sed -e 's|@TOP@|$(1)|g' -e 's|@LIBERTY@|$(SLOW_LIB), $(SRAM_SLOW_LIB)|' \
		-e 's|@CLOCKS@|$(4)|' -e 's|@THREADS@|$(THREADS)|' tools/equivalence.yaml > $(3)/job.yaml \
	&& cd $(3) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -5 $(3)/run.log; exit $$status
