# PROJECT CHECKS
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_SEED ?= 1

SIM_CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call check_verdict,NAME,LOG) right after the command: prints the log's
# verdict, or a failure when the log has none.
check_verdict = status=$$?; \
	grep -h '^$(1) \(PASS\|FAIL\)' $(2) || echo "$(1) FAIL: no verdict in $(2) (exit $$status)"; \
	test $$status = 0 && grep -q '^$(1) PASS' $(2)

# FOUR-STATE RESET
# $(call sim_reset_state,SOURCES,LOG): SOURCES is the RTL, or the package and
# the netlists of both levels.
sim_reset_state = timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim -nospecify --threads $(CHECK_THREADS) \
	--top reset_state_tb --seed $(CHECK_SEED) +seed=$(CHECK_SEED) \
	$(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(1) tests/reset_state_tb.sv > $(2) 2>&1; \
	$(call check_verdict,RESET STATE,$(2))

# SCAN SHIFT
# $(call sim_scan_shift,LEVEL,NETLISTS,LENGTHS,LOG): LENGTHS holds one
# +lengthN plusarg a chain.
sim_scan_shift = timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim -nospecify --threads $(CHECK_THREADS) \
	--top scan_shift_tb -GLEVEL='"$(1)"' -GCHAINS=$$(grep -c '^+length' $(3)) \
	--seed $(CHECK_SEED) +seed=$(CHECK_SEED) -f $(3) \
	$(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(2) tests/scan_shift_tb.sv > $(4) 2>&1; \
	$(call check_verdict,SCAN SHIFT,$(4))

# EXTRA TESTBENCH
# $(call sim_bench,TOP,SOURCES,PLUSARGS,LOG): one run of a testbench on the
# design in SOURCES. The simulator's exit status is kept.
sim_bench = timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	--top $(1) --seed $(CHECK_SEED) +define+FUNCTIONAL --timescale 1ns/1ps \
	$(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(2) $(3) > $(4) 2>&1

# ROUTER SESSIONS
run_check_session = timeout $(CHECK_TIMEOUT) $(PNR_TOOL) -no_init -no_splash -exit -threads $(CHECK_THREADS)

# $(call run_flat_timing,MODE,CORNER,OUT_DIR,TOP_NETLIST,PARTITION_NETLIST,TOP_SPEF,PARTITION_SPEF)
run_flat_timing = rm -f $(3)/$(1)_$(2).tsv; \
	MODE=$(1) CORNER=$(2) OUT_DIR=$(3) TOP_NETLIST=$(strip $(4)) PARTITION_NETLIST=$(strip $(5)) \
	TOP_SPEF=$(strip $(6)) PARTITION_SPEF=$(strip $(7)) \
	$(run_check_session) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1 \
	|| { grep -h '^FLAT TIMING FAIL' $(3)/$(1)_$(2).log || echo "FLAT TIMING FAIL $(1)_$(2): see $(3)/$(1)_$(2).log"; false; }

# $(call run_utilization,LEVEL,DATABASE,MACRO_LEFS,LOG)
run_utilization = LEVEL=$(1) DATABASE=$(2) MACRO_LEFS="$(3)" $(run_check_session) scripts/utilization.tcl > $(4) 2>&1; \
	$(call check_verdict,UTILIZATION,$(4))

# $(call run_parasitics,LEVEL,DATABASE,MACRO_LEFS,OUT_DIR): netlist and SPEF
# of one database of the flow, for flat timing without a sign-off run.
run_parasitics = LEVEL=$(1) DATABASE=$(2) MACRO_LEFS="$(3)" OUT_DIR=$(4) RC_SETTINGS=$(RC_SETTINGS) \
	$(run_check_session) scripts/parasitics.tcl > $(4)/$(1).log 2>&1 \
	|| { tail -5 $(4)/$(1).log; exit 1; }

# TOOLS PRESENT
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
