# Simulation targets

SIM_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
             $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
             $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
             tb/cells/sg13g2_slgcp_1.v
SIM_RTL = $(sort $(wildcard rtl/*.v))
SIM_BUILD = build/sim
BENCH_RUN ?= +test=edges +case=edges

.PHONY: bench-fourstate fourstate

# One testbench run in Poppy, in four states
bench-fourstate:
	@mkdir -p $(SIM_BUILD)
	@echo "four-state run: $(BENCH_RUN)"
	@poppy sim -DFUNCTIONAL $(SIM_MODELS) $(SIM_RTL) tb/moresca_trk_tb.sv --top moresca_trk_tb --seed 1 \
	    $(BENCH_RUN) +period_ns=8.138 > $(SIM_BUILD)/bench_fourstate.log 2>&1; \
	  status=$$?; grep -v -e '^- ' -e 'has no time unit' $(SIM_BUILD)/bench_fourstate.log; \
	  test $$status -eq 0 && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/bench_fourstate.log && \
	  test "$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $(SIM_BUILD)/bench_fourstate.log | tail -n 1)" = "BENCH PASS"

# Control outputs known after reset, in Poppy
fourstate:
	@mkdir -p $(SIM_BUILD)
	@poppy sim -DFUNCTIONAL $(SIM_MODELS) $(SIM_RTL) tb/fourstate_tb.sv --top moresca_trk_fourstate_tb --seed 1 \
	    > $(SIM_BUILD)/fourstate.log 2>&1; \
	  status=$$?; grep -v 'has no time unit' $(SIM_BUILD)/fourstate.log; \
	  test $$status -eq 0 && test "$$(grep -v '^ *$$' $(SIM_BUILD)/fourstate.log | tail -n 1)" = "BENCH PASS"
