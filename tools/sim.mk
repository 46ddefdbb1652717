# Simulation targets

SIM_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SIM_SRAM_DIR)/$(RING_SRAM).v \
             $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
             $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
             tb/cells/sg13g2_slgcp_1.v

# The two-lane block, its low-power revision (VARIANT lp or lp_shrink) on release 1.1's sources, its
# metal-only change (VARIANT lp_eco or lp_shrink_eco) and its speed grade (VARIANT fast or
# fast_shrink) on release 2.1's sources, its compact derivative (VARIANT compact) on release 2.1's
# sources with its own ring, or with DESIGN=moresca_trk3 the three-lane derivative on release 1.1's
# sources
DESIGN ?= moresca_trk
ifeq ($(DESIGN),moresca_trk3)
SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/moresca_trk3.json"))["files"]))')
SIM_SOURCES = $(BUILD)/eco/src/patched
SIM_BENCH = $(BUILD)/eco/src/tb/moresca_trk_tb.sv
SIM_TOP_DEFINE = -DMORESCA_TRK3
SIM_BUILD = build/sim/moresca_trk3
BENCH_RUN ?= +test=edges +case=three_lanes/edges
else ifneq ($(filter lp lp_shrink,$(VARIANT)),)
SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/moresca_trk_lp.json"))["files"]))')
SIM_SOURCES = $(BUILD)/eco/src/patched
SIM_BENCH = $(BUILD)/eco/src/tb/moresca_trk_tb.sv
SIM_TOP_DEFINE =
SIM_BUILD = build/sim/$(VARIANT)
BENCH_RUN ?= +test=edges +case=edges
else ifneq ($(filter lp_eco lp_shrink_eco fast fast_shrink compact,$(VARIANT)),)
SIM_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    designs/moresca_trk_$(if $(filter compact,$(VARIANT)),compact,lp_eco).json)
SIM_SOURCES = $(BUILD)/eco21/src/patched
SIM_BENCH = $(BUILD)/eco21/src/tb/moresca_trk_tb.sv
SIM_TOP_DEFINE =
SIM_BUILD = build/sim/$(VARIANT)
BENCH_RUN ?= +test=held_status +case=held_prompts
else
SIM_RTL = $(sort $(wildcard rtl/*.v))
SIM_SOURCES =
SIM_BENCH = tb/moresca_trk_tb.sv
SIM_TOP_DEFINE =
SIM_BUILD = build/sim
BENCH_RUN ?= +test=edges +case=edges
endif
SIM_DEFINES = -DFUNCTIONAL $(SIM_TOP_DEFINE)

.PHONY: bench-fourstate fourstate fourstate-fails scan-shift scan-shift-fails

# One testbench run in Poppy, in four states
bench-fourstate: $(SIM_SOURCES)
	@mkdir -p $(SIM_BUILD)
	@echo "four-state run of $(DESIGN): $(BENCH_RUN)"
	@poppy sim $(SIM_DEFINES) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) --top moresca_trk_tb --seed 1 \
	    $(BENCH_RUN) +period_ns=8.138 > $(SIM_BUILD)/bench_fourstate.log 2>&1; \
	  status=$$?; grep -v -e '^- ' -e 'has no time unit' $(SIM_BUILD)/bench_fourstate.log; \
	  test $$status -eq 0 && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/bench_fourstate.log && \
	  test "$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $(SIM_BUILD)/bench_fourstate.log | tail -n 1)" = "BENCH PASS"

# Control outputs known after reset, in Poppy
fourstate: $(SIM_SOURCES)
	@mkdir -p $(SIM_BUILD)
	@echo "four-state check of $(DESIGN)"
	@poppy sim $(SIM_DEFINES) $(SIM_MODELS) $(SIM_RTL) tb/fourstate_tb.sv --top moresca_trk_fourstate_tb --seed 1 \
	    > $(SIM_BUILD)/fourstate.log 2>&1; \
	  status=$$?; grep -v 'has no time unit' $(SIM_BUILD)/fourstate.log; \
	  test $$status -eq 0 && test "$$(grep -v '^ *$$' $(SIM_BUILD)/fourstate.log | tail -n 1)" = "BENCH PASS"

# The check must fail when the resets are never asserted
fourstate-fails: $(SIM_SOURCES)
	@mkdir -p $(SIM_BUILD)
	@poppy sim $(SIM_DEFINES) $(SIM_MODELS) $(SIM_RTL) tb/fourstate_tb.sv --top moresca_trk_fourstate_tb --seed 1 \
	    +no_reset > $(SIM_BUILD)/fourstate_no_reset.log 2>&1; \
	  status=$$?; grep -e 'four-state check' -e 'BENCH' $(SIM_BUILD)/fourstate_no_reset.log; \
	  test $$status -ne 0 && grep -q "BENCH FAIL unknown control outputs" $(SIM_BUILD)/fourstate_no_reset.log
	@echo "fourstate-fails: the run without resets was rejected"

# Scan shift through every chain of the routed netlist, with the kit's cell models
SIM_CELL_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ifeq ($(DESIGN),moresca_trk3)
NETLIST ?= $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk3/$(VARIANT)/6_final.v
CHAINS ?= $(FLOW_WORK)/reports/ihp-sg13g2/moresca_trk3/$(VARIANT)/scan_chains.rpt
SCAN_SHIFT_BUILD = build/scan_shift/moresca_trk3
else
NETLIST ?= $(RESULTS)/6_final.v
CHAINS ?= $(REPORTS)/scan_chains.rpt
SCAN_SHIFT_BUILD = build/scan_shift/$(VARIANT)
endif
SCAN_SHIFT_MODELS = $(SIM_CELL_DIR)/sg13g2_udp.v $(SIM_CELL_DIR)/sg13g2_stdcell.v \
                    $(filter-out tb/cells/%,$(SIM_MODELS))

# Shift with the table of a chain report: REPORT DIR
scan_shift_run = mkdir -p $(2) && \
    python3 scripts/scan_shift.py --chains $(1) --netlist $(NETLIST) --out $(2)/scan_chains.svh > $(2)/scan_shift.log 2>&1 && \
    timeout 300 poppy sim -nospecify --threads 4 $(SIM_TOP_DEFINE) -I $(2) $(SCAN_SHIFT_MODELS) $(NETLIST) \
        tb/scan_shift_tb.sv --top scan_shift_tb --seed 1 >> $(2)/scan_shift.log 2>&1

scan-shift:
	@start=$$SECONDS; $(call scan_shift_run,$(CHAINS),$(SCAN_SHIFT_BUILD)); \
	  status=$$?; cat $(SCAN_SHIFT_BUILD)/scan_shift.log; echo "scan shift: $$((SECONDS - start)) s"; \
	  test $$status -eq 0 && test "$$(grep -v '^ *$$' $(SCAN_SHIFT_BUILD)/scan_shift.log | tail -n 1)" = \
	      "SCAN SHIFT PASS: 16 of 16 chains"

# The shift must reject a chain report with one length off by one
scan-shift-fails:
	@mkdir -p $(SCAN_SHIFT_BUILD)/bad_report
	awk '$$1 == "chain" && $$2 == 7 { $$4 = $$4 + 1 } { print }' $(CHAINS) > $(SCAN_SHIFT_BUILD)/bad_report/scan_chains.rpt
	@$(call scan_shift_run,$(SCAN_SHIFT_BUILD)/bad_report/scan_chains.rpt,$(SCAN_SHIFT_BUILD)/bad_report); \
	  status=$$?; grep -e '^chain' -e 'SCAN SHIFT' -e 'scan shift: ' $(SCAN_SHIFT_BUILD)/bad_report/scan_shift.log; \
	  test $$status -eq 1 && \
	  grep -q "FAIL: measured length [0-9]* differs from the report's" $(SCAN_SHIFT_BUILD)/bad_report/scan_shift.log && \
	  grep -q "SCAN SHIFT FAIL" $(SCAN_SHIFT_BUILD)/bad_report/scan_shift.log
	@echo "scan-shift-fails: the wrong chain length was rejected"

# Clock gate enable share of the low-power netlist in the sustained workload
ENABLE_SHARE_NETLIST ?= $(BUILD)/lp/synth/moresca_trk.v
ENABLE_SHARE_BUILD = $(BUILD)/power/enable_share

# The kit's cell file is read as a library, so that the bench's clock gate model stands
enable-share:
	@mkdir -p $(ENABLE_SHARE_BUILD)
	@python3 scripts/enable_share.py probe $(ENABLE_SHARE_NETLIST) $(ENABLE_SHARE_BUILD)/probe.sv
	@echo "gate-level workload run of $(ENABLE_SHARE_NETLIST)"
	@start=$$SECONDS; timeout 1800 poppy sim -nospecify --threads 4 -DFUNCTIONAL \
	    $(SIM_CELL_DIR)/sg13g2_udp.v -v $(SIM_CELL_DIR)/sg13g2_stdcell.v $(SIM_MODELS) $(ENABLE_SHARE_NETLIST) \
	    tb/moresca_trk_tb.sv $(ENABLE_SHARE_BUILD)/probe.sv --top moresca_trk_tb --top enable_probe --seed 1 \
	    +test=workload +case=sustained +period_ns=8.138 > $(ENABLE_SHARE_BUILD)/sim.log 2>&1; \
	  status=$$?; grep -v -e '^ENABLE ' -e 'has no time unit' $(ENABLE_SHARE_BUILD)/sim.log | tail -n 25; \
	  echo "gate-level run: $$((SECONDS - start)) s, exit $$status"; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(ENABLE_SHARE_BUILD)/sim.log
	@python3 scripts/enable_share.py report $(ENABLE_SHARE_NETLIST) $(ENABLE_SHARE_BUILD)/sim.log

# Release 2.1's held-flag cases on a netlist of the new RTL, with the kit's cell models, or with
# NETLIST=rtl on its RTL together with the probe of the hold's capture cycle
HELD_SOURCES = $(BUILD)/eco21/src
HELD_RUN ?= +test=held_status +case=held_prompts
HELD_THREADS ?= 4
HELD_PERIOD = $(if $(filter fast fast_shrink,$(VARIANT)),7.233,8.138)
HELD_BUILD = $(BUILD)/held/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))
ifeq ($(NETLIST),rtl)
HELD_DUT = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               designs/moresca_trk_$(if $(filter compact,$(VARIANT)),compact,lp_eco).json) \
           $(HELD_SOURCES)/tb/held_capture_probe.sv --top held_capture_probe
HELD_BUILD = $(BUILD)/held/rtl
else
HELD_DUT = -nospecify $(SIM_CELL_DIR)/sg13g2_udp.v -v $(SIM_CELL_DIR)/sg13g2_stdcell.v $(NETLIST)
endif

.PHONY: bench-netlist
bench-netlist: $(HELD_SOURCES)/patched
	@mkdir -p $(HELD_BUILD)
	@echo "held-flag cases on $(NETLIST): $(HELD_RUN)"
	@start=$$SECONDS; timeout 1800 poppy sim --threads $(HELD_THREADS) -DFUNCTIONAL $(SIM_MODELS) $(HELD_DUT) \
	    $(HELD_SOURCES)/tb/moresca_trk_tb.sv --top moresca_trk_tb --seed 1 \
	    $(HELD_RUN) +period_ns=$(HELD_PERIOD) > $(HELD_BUILD)/sim.log 2>&1; \
	  status=$$?; grep -v -e '^- ' -e 'has no time unit' -e '^cycle [0-9]*: phase' $(HELD_BUILD)/sim.log | tail -n 60; \
	  echo "held-flag run: $$((SECONDS - start)) s, exit $$status"; \
	  test $$status -eq 0 && ! grep -q 'BENCH FAIL' $(HELD_BUILD)/sim.log && \
	  test "$$(grep -v -e '^- ' -e '^FIGURE ' -e '^HELD CAPTURE' -e '^ *$$' $(HELD_BUILD)/sim.log | tail -n 1)" = "BENCH PASS"
	@if [ "$(NETLIST)" = rtl ]; then grep -q '^HELD CAPTURE total: lane 0 [1-9][0-9]*, lane 1 [1-9]' $(HELD_BUILD)/sim.log \
	    || { echo "bench-netlist: no hold met the capture cycle of a read in both lanes"; exit 1; }; fi

# APB access time at the core clock of release 3.0 on release 2.1's sources, or with
# APB_RATE_PERIOD=8.138 at the nominal clock
APB_RATE_BUILD = $(BUILD)/apb_rate
APB_RATE_PERIOD ?= 7.233
APB_RATE_RUN ?=
APB_RATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/moresca_trk_lp_eco.json"))["files"]))')

# One run of the bench: PERIOD LOG
apb_rate_run = mkdir -p $(APB_RATE_BUILD) && \
    timeout 300 poppy sim -DFUNCTIONAL $(SIM_MODELS) $(APB_RATE_RTL) tb/moresca_trk_apb_rate_tb.sv \
        --top moresca_trk_apb_rate_tb --seed 1 $(APB_RATE_RUN) +period_ns=$(1) > $(2) 2>&1

.PHONY: apb-rate apb-rate-fails
apb-rate: $(HELD_SOURCES)/patched
	@echo "APB access time with clk at $(APB_RATE_PERIOD) ns and pclk at 20 ns"
	@start=$$(date +%s%N); $(call apb_rate_run,$(APB_RATE_PERIOD),$(APB_RATE_BUILD)/clk_$(APB_RATE_PERIOD).log); \
	  status=$$?; grep -v 'has no time unit' $(APB_RATE_BUILD)/clk_$(APB_RATE_PERIOD).log; \
	  echo "apb-rate: $$((($$(date +%s%N) - start) / 1000000)) ms, exit $$status"; \
	  test $$status -eq 0 && test "$$(grep -v '^ *$$' $(APB_RATE_BUILD)/clk_$(APB_RATE_PERIOD).log | tail -n 1)" = "BENCH PASS"

# The bound must be missed with the core clock at a sixteenth of its nominal rate, as from a
# wrong divider, because the handshake then takes several slow core cycles
APB_RATE_SLOW_PERIOD = 130.208
APB_RATE_SLOW_LOG = $(APB_RATE_BUILD)/clk_slow.log
apb-rate-fails: $(HELD_SOURCES)/patched
	@$(call apb_rate_run,$(APB_RATE_SLOW_PERIOD),$(APB_RATE_SLOW_LOG)); \
	  status=$$?; grep -e '^APB rate' -e 'largest' -e '^BENCH' $(APB_RATE_SLOW_LOG); grep -m 3 '^ERROR' $(APB_RATE_SLOW_LOG); \
	  test $$status -ne 0 && \
	  grep -v '^ *$$' $(APB_RATE_SLOW_LOG) | tail -n 1 | grep -q '^BENCH FAIL APB .* took [0-9]* access cycles, above the bound of 16$$' && \
	  ! grep '^ERROR' $(APB_RATE_SLOW_LOG) | grep -v 'access cycles, above the bound of 16$$'
	@echo "apb-rate-fails: the core clock at $(APB_RATE_SLOW_PERIOD) ns was rejected for the access time bound"

# Unit bench of the compact derivative's ring, on its own sources or with one ring source swapped
RING_BENCH_BUILD = $(BUILD)/unit/ring
RING_BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/moresca_trk_compact.json"))["files"]))')
RING_BENCH_MODELS = $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                    $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                    $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                    tb/cells/sg13g2_slgcp_1.v
RING_FAULT_PATCH = tests/cases/ring_faults/write_order.patch

# One run of the bench: RING LOG
ring_bench_run = mkdir -p $(dir $(2)) && \
    timeout 300 poppy sim -DFUNCTIONAL $(RING_BENCH_MODELS) $(filter-out rtl/compact/trk_ring.v,$(RING_BENCH_RTL)) $(1) \
        tests/unit/ring/trk_ring_tb.sv --top trk_ring_tb --seed 1 > $(2) 2>&1

.PHONY: ring-bench ring-bench-fails
ring-bench: $(HELD_SOURCES)/patched
	@echo "ring bench of the compact derivative"
	@start=$$(date +%s%N); $(call ring_bench_run,rtl/compact/trk_ring.v,$(RING_BENCH_BUILD)/ring_bench.log); \
	  status=$$?; grep -v 'has no time unit' $(RING_BENCH_BUILD)/ring_bench.log; \
	  echo "ring-bench: $$((($$(date +%s%N) - start) / 1000000)) ms, exit $$status"; \
	  test $$status -eq 0 && test "$$(grep -v '^ *$$' $(RING_BENCH_BUILD)/ring_bench.log | tail -n 1)" = "RING BENCH PASS"

# The bench must reject a ring that writes a new beat ahead of the waiting ones
ring-bench-fails: $(HELD_SOURCES)/patched
	@rm -rf $(RING_BENCH_BUILD)/fault
	@mkdir -p $(RING_BENCH_BUILD)/fault
	cp rtl/compact/trk_ring.v $(RING_BENCH_BUILD)/fault/trk_ring.v
	patch -s $(RING_BENCH_BUILD)/fault/trk_ring.v < $(RING_FAULT_PATCH)
	@start=$$(date +%s%N); $(call ring_bench_run,$(RING_BENCH_BUILD)/fault/trk_ring.v,$(RING_BENCH_BUILD)/fault/ring_bench.log); \
	  status=$$?; grep -e '^ERROR \[' -e '^ring bench: ' -e 'RING BENCH' $(RING_BENCH_BUILD)/fault/ring_bench.log; \
	  echo "ring-bench-fails: $$((($$(date +%s%N) - start) / 1000000)) ms, exit $$status"; \
	  test $$status -ne 0 && \
	  grep -v '^ *$$' $(RING_BENCH_BUILD)/fault/ring_bench.log | tail -n 1 | \
	      grep -q "^RING BENCH FAIL word [0-9]* reads [0-9a-f]* at the ring's output, expected [0-9a-f]*$$"
	@echo "ring-bench-fails: the ring that writes a new beat ahead of the waiting ones was rejected"

# Pace of the pairing decisions, against the bounds of the interface specification: two lanes
# within 19 cycles of a discarded seed, three lanes within 17 on lane 0 and 25 on lane 1
PACE_BUILD = $(BUILD)/unit/pairing
PACE_RTL = rtl/trk_dispatch.v rtl/trk_lane_control.v rtl/trk_pipe.v rtl/trk_sram_256x64.v
PACE_MODELS = $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# One run of the bench: LANES PLUSARGS LOG
pace_run = mkdir -p $(PACE_BUILD) && \
    timeout 300 poppy sim -nospecify $(PACE_MODELS) $(PACE_RTL) tests/unit/pairing/pairing_pace_tb.sv \
        --top pairing_pace_tb -G LANES=$(1) --seed 1 $(2) > $(3) 2>&1; \
    status=$$?; grep -e '^pairing pace' -e '^ERROR' -e '^PAIRING PACE' $(3); \
    test $$status -eq 0 && test "$$(grep -v '^ *$$' $(3) | tail -n 1)" = "PAIRING PACE PASS"

.PHONY: pairing-pace pairing-pace-fails
pairing-pace:
	@$(call pace_run,2,+seed=2 +favoured=1 +bound0=19 +bound1=19,$(PACE_BUILD)/two_lanes.log)
	@$(call pace_run,3,+seed=1 +bound0=17 +bound1=25,$(PACE_BUILD)/three_lanes.log)
	@grep -q 'lane 1, .* largest gap 19 cycles' $(PACE_BUILD)/two_lanes.log \
	    || { echo "pairing-pace: the two-lane run did not reach its bound"; exit 1; }
	@echo "pairing-pace: every lane within its bound"

# The bench must reject the two-lane run against a bound one cycle short
pairing-pace-fails:
	@$(call pace_run,2,+seed=2 +favoured=1 +bound0=19 +bound1=18,$(PACE_BUILD)/two_lanes_short.log); test $$? -ne 0
	@grep -q '^ERROR lane 1 took 19 cycles between decisions, above the bound of 18$$' $(PACE_BUILD)/two_lanes_short.log
	@echo "pairing-pace-fails: the bound one cycle short was rejected"
