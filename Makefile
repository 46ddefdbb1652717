# Moresca-TRK build

THREADS ?= 8
VARIANT ?= base
BUILD := build

# The two-lane block of releases 1.0 and 1.1, its low-power revision of
# release 2.0 (VARIANT lp or lp_shrink), its speed grade of release 3.0
# (VARIANT fast or fast_shrink), its compact derivative of release 4.0
# (VARIANT compact), or the three-lane derivative
DESIGN ?= moresca_trk
ifeq ($(DESIGN),moresca_trk3)
  DESIGN_JSON ?= designs/moresca_trk3.json
  FLOW_CONFIG = flow/moresca_trk3.mk
  SYNTH_DIR = $(BUILD)/trk3/synth
else ifneq ($(filter lp lp_shrink,$(VARIANT)),)
  DESIGN_JSON ?= designs/moresca_trk_lp.json
  FLOW_CONFIG = flow/moresca_trk_lp.mk
  SYNTH_DIR = $(BUILD)/lp/synth
else ifneq ($(filter lp_eco lp_shrink_eco,$(VARIANT)),)
  DESIGN_JSON ?= designs/moresca_trk_lp_eco.json
  FLOW_CONFIG = flow/moresca_trk_lp.mk
  SYNTH_DIR = $(BUILD)/lp_eco/synth
else ifneq ($(filter fast fast_shrink,$(VARIANT)),)
  DESIGN_JSON ?= designs/moresca_trk_fast.json
  FLOW_CONFIG = flow/moresca_trk_fast.mk
  SYNTH_DIR = $(BUILD)/fast/synth
else ifeq ($(VARIANT),compact)
  DESIGN_JSON ?= designs/moresca_trk_compact.json
  FLOW_CONFIG = flow/moresca_trk_compact.mk
  SYNTH_DIR = $(BUILD)/compact/synth
else
  DESIGN_JSON ?= design.json
  FLOW_CONFIG = flow/config.mk
  SYNTH_DIR = $(BUILD)/synth
endif
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
ECO_SRC = $(BUILD)/eco/src
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RING_SRAM = RM_IHPSG13_1P_512x$(if $(filter compact,$(VARIANT)),64,32)_c2_bm_bist
export SRAMS = $(RING_SRAM) RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RELEASE_SDC = constraints/moresca_trk_func.sdc
FUNC_SDC = $(if $(filter fast fast_shrink,$(VARIANT)),constraints/moresca_trk_fast_func.sdc,$(RELEASE_SDC))
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(error $(DESIGN_JSON) is missing))

FLOW_WORK = $(CURDIR)/$(BUILD)/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(VARIANT)
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/$(VARIANT)
LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(VARIANT)

POWER_SOURCES = signoff/$(DESIGN)$(if $(filter lp%,$(VARIANT)),_lp)$(if $(filter fast%,$(VARIANT)),_fast)$(if $(filter compact,$(VARIANT)),_compact)$(if \
    $(findstring shrink,$(VARIANT)),_shrink)_power.toml

include tools/tools.mk

.PHONY: all synth floorplan place cts route final ci-flow check-placed check-placed-fails check-floorplan check-floorplan-fails \
    utilization clocks clocks-fails pin-identity pin-identity-fails handoff handoff-views picture lane-picture early equiv bench signoff \
    signoff-variant signoff-1.0 signoff-1.1 signoff-1.2 release-defs ring-gates ring-gates-fails congestion-picture signoff-4.0 compact-signoff-variant compact-pin-order compact-pin-order-fails release eco-sources eco-synth eco-variant eco-frozen eco eco-signoff-variant eco-pin-identity ci clean \
    clocks-insertion-fails signoff-2.0 lp-signoff-variant lp-pin-identity power-breakdown held-sources metal-eco metal-slack signoff-2.1 metal-signoff-variant metal-pin-identity metal-checks-fail metal-picture

all: place

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(DESIGN_JSON) $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_GATING) $(SYNTHESIZE) $(SYNTH_DIR) $(THREADS) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cell_report.py $@ > $(SYNTH_DIR)/cells_by_module.rpt
	cat $(SYNTH_DIR)/cells_by_module.rpt

# Release 2.0 synthesis: release 1.1's RTL with clock gates inferred on every
# register bank but those that the clock check groups with an SRAM or a port
LP_UNGATED = $(BUILD)/lp/ungated_registers.txt
LP_SYNTH_SDC = constraints/moresca_trk_lp_synthesis.sdc
ifneq ($(filter lp lp_shrink lp_eco lp_shrink_eco fast fast_shrink,$(VARIANT)),)
SYNTH_GATING = SYNTH_UNGATED=$(LP_UNGATED) SYNTH_GATING_SDC=$(LP_SYNTH_SDC) SYNTH_GATE_MIN_BITS=4 SYNTH_GATE_MAX_BITS=8
$(SYNTH_NETLIST): $(LP_UNGATED) $(LP_SYNTH_SDC)
endif
COMPACT_UNGATED_DIR = $(BUILD)/compact/ungated
COMPACT_UNGATED = $(BUILD)/compact/ungated_registers.txt
ifeq ($(VARIANT),compact)
SYNTH_GATING = SYNTH_UNGATED=$(COMPACT_UNGATED) SYNTH_GATING_SDC=$(LP_SYNTH_SDC) SYNTH_GATE_MIN_BITS=4 SYNTH_GATE_MAX_BITS=8
$(SYNTH_NETLIST): $(COMPACT_UNGATED) $(LP_SYNTH_SDC)
endif
$(LP_UNGATED): $(BUILD)/eco/synth/moresca_trk.v flow/ungated_registers.tcl flow/clock_plan.tcl
	@mkdir -p $(dir $@)
	NETLIST=$< OUT=$@ $(LAYOUT_TCL) flow/ungated_registers.tcl > $(BUILD)/lp/ungated_registers.log 2>&1 \
	    || { tail -20 $(BUILD)/lp/ungated_registers.log; exit 1; }
	grep '^ungated_registers:' $(BUILD)/lp/ungated_registers.log

# Release 4.0 keeps release 2.0's gating scope, with its ungated list drawn
# from an ungated synthesis of its own RTL, whose ring registers release 1.1's
# netlist cannot name
$(COMPACT_UNGATED_DIR)/moresca_trk.v: $(RTL_FILES) $(DESIGN_JSON) $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(COMPACT_UNGATED_DIR)
	$(SYNTHESIZE) $(COMPACT_UNGATED_DIR) $(THREADS) $(FUNC_SDC) $(RTL_FILES) > $(COMPACT_UNGATED_DIR)/synth.log 2>&1 \
	    || { tail -20 $(COMPACT_UNGATED_DIR)/synth.log; exit 1; }
$(COMPACT_UNGATED): $(COMPACT_UNGATED_DIR)/moresca_trk.v flow/ungated_registers.tcl flow/clock_plan.tcl
	NETLIST=$< OUT=$@ $(LAYOUT_TCL) flow/ungated_registers.tcl > $(BUILD)/compact/ungated_registers.log 2>&1 \
	    || { tail -20 $(BUILD)/compact/ungated_registers.log; exit 1; }
	grep '^ungated_registers:' $(BUILD)/compact/ungated_registers.log

# No inferred gate may clock a register within four cells of a ring SRAM
ring-gates: $(SYNTH_NETLIST)
	@test "$(VARIANT)" = compact || { echo "ring-gates: VARIANT must be compact"; exit 1; }
	NETLIST=$(SYNTH_NETLIST) $(LAYOUT_TCL) flow/ring_gates.tcl > $(BUILD)/compact/ring_gates.log 2>&1; \
	    status=$$?; grep '^ring_gates:' $(BUILD)/compact/ring_gates.log | tail -3; test $$status -eq 0

# The listing must name the ring's registers when the ungated list is empty
COMPACT_ALL_GATED_DIR = $(BUILD)/compact/all_gated
ring-gates-fails:
	@test "$(VARIANT)" = compact || { echo "ring-gates-fails: VARIANT must be compact"; exit 1; }
	@mkdir -p $(COMPACT_ALL_GATED_DIR)
	: > $(COMPACT_ALL_GATED_DIR)/ungated_registers.txt
	SYNTH_UNGATED=$(COMPACT_ALL_GATED_DIR)/ungated_registers.txt SYNTH_GATING_SDC=$(LP_SYNTH_SDC) SYNTH_GATE_MIN_BITS=4 \
	    SYNTH_GATE_MAX_BITS=8 $(SYNTHESIZE) $(COMPACT_ALL_GATED_DIR) $(THREADS) $(FUNC_SDC) $(RTL_FILES) \
	    > $(COMPACT_ALL_GATED_DIR)/synth.log 2>&1 || { tail -20 $(COMPACT_ALL_GATED_DIR)/synth.log; exit 1; }
	NETLIST=$(COMPACT_ALL_GATED_DIR)/moresca_trk.v $(LAYOUT_TCL) flow/ring_gates.tcl > $(COMPACT_ALL_GATED_DIR)/ring_gates.log 2>&1; \
	    test $$? -eq 1
	grep '^ring_gates: [0-9]* of' $(COMPACT_ALL_GATED_DIR)/ring_gates.log
	grep -q 'u_ring.queue0.* is clocked by .*clockgate' $(COMPACT_ALL_GATED_DIR)/ring_gates.log
	@echo "ring-gates-fails: the ring's write queue behind inferred gates was listed"

# The derivative's RTL is release 1.1's patched copy
$(ECO_SRC)/rtl/%.v: | $(ECO_SRC)/patched ;

# Release 2.1: the held flag and ID version 0x02, patched onto a copy of
# release 1.1's patched sources, so that releases 1.0 to 2.0 keep theirs.
# Its synthesis, with release 2.0's clock gating, serves the comparisons.
ECO21_SRC = $(BUILD)/eco21/src
ECO21_PATCHES = eco/held_status_rtl.patch $(wildcard eco/held_status_bench.patch)
held-sources: $(ECO21_SRC)/patched
$(ECO21_SRC)/patched: $(ECO_SRC)/patched $(ECO21_PATCHES)
	rm -rf $(ECO21_SRC)
	mkdir -p $(ECO21_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO21_SRC)/
	for patch in $(ECO21_PATCHES); do patch -s -d $(ECO21_SRC) -p1 < $$patch || exit 1; done
	touch $@
$(ECO21_SRC)/rtl/%.v: | $(ECO21_SRC)/patched ;

# Netlist and constraints for the flow, which then runs from its first stage
$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	@mkdir -p $(RESULTS)
	cp $< $@
	@rm -f $(RESULTS)/1_synth.odb
$(RESULTS)/1_2_yosys.sdc: $(FUNC_SDC)
	@mkdir -p $(RESULTS)
	cp $< $@
	@rm -f $(RESULTS)/1_synth.odb

# Stage inputs that the flow itself does not track
$(RESULTS)/2_1_floorplan.odb: flow/config.mk $(FLOW_CONFIG) flow/layout_plan.tcl flow/pins.tcl flow/tracks.tcl \
    flow/routing_layers.tcl flow/scan_swap.tcl
	@rm -f $@
$(RESULTS)/2_2_floorplan_macro.odb: flow/layout_plan.tcl flow/macros.tcl
	@rm -f $@
$(RESULTS)/3_1_place_gp_skip_io.odb: flow/scan_stitch.tcl
	@rm -f $@
$(RESULTS)/4_1_cts.odb: flow/cts_post.tcl flow/clock_plan.tcl $(if $(filter fast% compact,$(VARIANT)),flow/capture_place.tcl)
	@rm -f $@
ifneq ($(filter lp lp_shrink fast fast_shrink compact,$(VARIANT)),)
HOOK_STAGES = $(RESULTS)/3_3_place_gp.odb $(RESULTS)/5_1_grt.odb
$(RESULTS)/3_3_place_gp.odb: flow/spare_cells.tcl
	@rm -f $@
$(RESULTS)/5_1_grt.odb: flow/sram_input_buffers.tcl
	@rm -f $@
endif

# Layout stages
floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(LAYOUT) floorplan

place: floorplan $(RESULTS)/3_1_place_gp_skip_io.odb $(filter %/3_3_place_gp.odb,$(HOOK_STAGES))
	$(LAYOUT) place
	ODB=$(RESULTS)/3_3_place_gp.odb DEF=$(RESULTS)/3_3_place_gp.def $(LAYOUT_TCL) flow/write_def.tcl
	ODB=$(RESULTS)/3_place.odb DEF=$(RESULTS)/3_place.def $(LAYOUT_TCL) flow/write_def.tcl

# Later stages
cts: place $(RESULTS)/4_1_cts.odb
	$(LAYOUT) cts

route: cts $(filter %/5_1_grt.odb,$(HOOK_STAGES))
	$(LAYOUT) route

final: route
	$(LAYOUT) finish
ifneq ($(filter fast fast_shrink,$(VARIANT)),)
	$(MAKE) --no-print-directory $(RESULTS)/6_0_insertion.done
endif
ifeq ($(VARIANT),compact)
	$(MAKE) --no-print-directory $(RESULTS)/6_0_electrical.done
endif
	python3 scripts/power_sources.py $(RESULTS)/6_final.def $(POWER_SOURCES)

# An ECO stage after routing, once on each routed layout: the speed grade's
# clock insertion (insertion) or the compact derivative's slew and load
# (electrical), each run by flow/STAGE_eco.tcl
$(RESULTS)/6_0_%.done: $(RESULTS)/5_3_fillcell.odb flow/%_eco.tcl flow/eco_reroute.tcl
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/$*_eco.tcl RUN_LOG_NAME_STEM=6_0_$* > $(LOGS)/$*.log 2>&1 \
	    || { tail -20 $(LOGS)/$*.log; exit 1; }
	grep '^$*:' $(LOGS)/$*.log
	if grep -q '^$*: wrote' $(LOGS)/$*.log; then $(LAYOUT) do-6_report do-gds; fi
	touch $@

# The CI flow stops after global placement
ci-flow: floorplan $(RESULTS)/3_1_place_gp_skip_io.odb
	$(LAYOUT) $(RESULTS)/3_3_place_gp.odb
	ODB=$(RESULTS)/3_3_place_gp.odb DEF=$(RESULTS)/3_3_place_gp.def NETLIST=$(RESULTS)/3_3_place_gp.v \
	    $(LAYOUT_TCL) flow/write_def.tcl
	$(MAKE) --no-print-directory check-placed

check-placed:
	RESULTS=$(RESULTS) $(LAYOUT_TCL) flow/check_grid.tcl
	SDC=$(CURDIR)/$(FUNC_SDC) RESULTS=$(RESULTS) $(LAYOUT_TCL) flow/check_placed.tcl

# The check must reject a constraint that matches nothing
check-placed-fails:
	SDC=$(CURDIR)/tests/cases/unmatched_constraint.sdc RESULTS=$(RESULTS) $(LAYOUT_TCL) flow/check_placed.tcl \
	    > $(BUILD)/unmatched_constraint.log 2>&1; test $$? -eq 1
	grep -q "FAIL SDC: .*no_such_port" $(BUILD)/unmatched_constraint.log
	@echo "check-placed-fails: the unmatched constraint was rejected"

# Release 1.1's layout that a low-power revision replaces, release 2.1's for
# the speed grade, empty for the others
REPLACED_VARIANT = $(if $(filter lp lp_eco,$(VARIANT)),base_eco,$(if $(filter lp_shrink lp_shrink_eco,$(VARIANT)),shrink_eco,$(if \
    $(filter fast,$(VARIANT)),lp_eco,$(if $(filter fast_shrink,$(VARIANT)),lp_shrink_eco))))
# Release 1.1's layout of the same outline, whose insertion the chip's tree is balanced against
INSERTION_VARIANT = $(if $(filter fast fast_shrink,$(VARIANT)),$(if $(findstring shrink,$(VARIANT)),shrink_eco,base_eco),$(REPLACED_VARIANT))

# Floorplan and scan targets; a low-power revision keeps release 1.1's outline
DROP_IN_DEF = $(if $(REPLACED_VARIANT),$(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/$(REPLACED_VARIANT)/6_final.def)
check-floorplan:
	python3 scripts/check_floorplan.py --def $(RESULTS)/$(if $(filter lp%_eco,$(VARIANT)),6_final,3_3_place_gp).def --config $(FLOW_CONFIG) \
	    --variant $(VARIANT) --netlist $(SYNTH_NETLIST) --chains $(REPORTS)/scan_chains.rpt \
	    $(if $(DROP_IN_DEF),--drop-in $(DROP_IN_DEF))

# The check must reject a floorplan with known faults, each by its own message
check-floorplan-fails:
	@mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk \
	    --netlist tests/cases/floorplan_bad.v --chains tests/cases/floorplan_bad_chains.rpt \
	    > $(BUILD)/floorplan_bad.log; test $$? -eq 1
	grep -q "is MX, not R0" $(BUILD)/floorplan_bad.log
	grep -q "smp_valid is not on the north edge" $(BUILD)/floorplan_bad.log
	grep -q "outside the band" $(BUILD)/floorplan_bad.log
	grep -q "uses TopMetal2" $(BUILD)/floorplan_bad.log
	grep -q "chains on clk are unbalanced" $(BUILD)/floorplan_bad.log
	grep -q "has no 40 um placement keep-out" $(BUILD)/floorplan_bad.log
	grep -q "lane 0 has only 0.0 % of its cell area in its own column" $(BUILD)/floorplan_bad.log
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/moresca_trk_lp.mk \
	    --variant lp --netlist tests/cases/floorplan_bad.v --chains tests/cases/floorplan_bad_chains.rpt \
	    --drop-in tests/cases/dropin_reference.def > $(BUILD)/floorplan_bad_dropin.log; test $$? -eq 1
	grep -q "die .* differs from the replaced layout's" $(BUILD)/floorplan_bad_dropin.log
	grep -q "rows span None" $(BUILD)/floorplan_bad_dropin.log
	grep -q "reported only" $(BUILD)/floorplan_bad_dropin.log
	@echo "check-floorplan-fails: the faulty floorplan was rejected on each fault"

utilization:
	python3 scripts/utilization.py --netlist $(SYNTH_NETLIST) --config $(FLOW_CONFIG) --variant $(VARIANT) \
	    $(RESULTS)/3_3_place_gp.def $(RESULTS)/3_place.def $(RESULTS)/6_final.def

# Layout picture of the latest routed or placed database
picture:
	DEF=$(firstword $(wildcard $(RESULTS)/6_final.def $(RESULTS)/3_place.def)) PICTURE=$(BUILD)/$(DESIGN)_$(VARIANT).png \
	    klayout -zz -r scripts/layout_picture.py

# Placement picture with each lane's cells in their own colour
lane-picture:
	DEF=$(firstword $(wildcard $(RESULTS)/6_final.def $(RESULTS)/3_place.def)) PICTURE=$(BUILD)/$(DESIGN)_$(VARIANT)_lanes.png \
	    klayout -zz -r scripts/lane_picture.py

# Routing congestion of the placed design, from a global route without the
# clock tree, in OpenROAD's heat map
congestion-picture:
	@mkdir -p $(BUILD)/runtime
	chmod 700 $(BUILD)/runtime
	$(LAYOUT_LEFS) DEF=$(RESULTS)/3_place.def PICTURE=$(BUILD)/$(DESIGN)_$(VARIANT)_congestion.png \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(BUILD)/runtime \
	    openroad -gui -no_splash -exit scripts/congestion_picture.tcl > $(BUILD)/congestion_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/congestion_picture.log; exit 1; }
	grep '^picture:' $(BUILD)/congestion_picture.log

# Clock insertion delay, skew, SRAM clock lead and SRAM slacks of the routed
# design; a low-power revision's port-register insertion against release 1.1's
clock_report = ODB=$(1)/6_final.odb SDC=$(CURDIR)/$(4) SPEF=$(1)/6_final.spef CORNER=$(2) $(5) \
    $(LAYOUT_TCL) flow/report_clocks.tcl > $(3) 2>&1

# The speed grade's SRAM window: read-capture registers 0.3 to 0.8 ns after
# the SRAM clock at the slow corner, and within 60 um of a data pin; the
# compact derivative's capture registers also within 60 um
sram_window = $(if $(filter fast fast_shrink,$(1)),SRAM_LEAD_CAPTURE=1 SRAM_LEAD_SLOW_MIN=0.3 SRAM_LEAD_MAX=0.8 \
    SRAM_CAPTURE_DISTANCE=60,$(if $(filter compact,$(1)),SRAM_CAPTURE_DISTANCE=60))
SRAM_WINDOW = $(call sram_window,$(VARIANT))

# Release 1.1's clock reports, written once for every revision compared with them
REFERENCE_LAYOUTS = base_eco:moresca_trk_eco shrink_eco:moresca_trk_shrink_eco
define REFERENCE_CLOCKS_RULE
$(BUILD)/reports/clocks_$(2)_$(3).log: $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/$(1)/6_final.odb \
    $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/$(1)/6_final.spef $(RELEASE_SDC) flow/report_clocks.tcl \
    flow/clock_plan.tcl flow/corner_libraries.tcl
	@mkdir -p $(BUILD)/reports
	$(call clock_report,$(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/$(1),$(3),$$@.tmp,$(RELEASE_SDC)) \
	    && grep -q '^clocks: PASS' $$@.tmp || { grep '^clocks:' $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach layout,$(REFERENCE_LAYOUTS),$(foreach corner,slow fast, \
    $(eval $(call REFERENCE_CLOCKS_RULE,$(word 1,$(subst :, ,$(layout))),$(word 2,$(subst :, ,$(layout))),$(corner)))))
REFERENCE_REVISION = $(patsubst $(INSERTION_VARIANT):%,%,$(filter $(INSERTION_VARIANT):%,$(REFERENCE_LAYOUTS)))
REFERENCE_CLOCK_LOGS = $(if $(REFERENCE_REVISION),$(foreach corner,slow fast,$(BUILD)/reports/clocks_$(REFERENCE_REVISION)_$(corner).log))

clocks: $(REFERENCE_CLOCK_LOGS)
	@mkdir -p $(BUILD)/reports
	for corner in slow fast; do \
	    $(call clock_report,$(RESULTS),$$corner,$(BUILD)/reports/clocks_$(REVISION)_$$corner.log,$(FUNC_SDC),$(SRAM_WINDOW)); \
	    status=$$?; grep '^clocks:' $(BUILD)/reports/clocks_$(REVISION)_$$corner.log; \
	    test $$status -eq 0 && grep -q '^clocks: PASS' $(BUILD)/reports/clocks_$(REVISION)_$$corner.log || exit 1; \
	done
ifneq ($(INSERTION_VARIANT),)
	for log in $(REFERENCE_CLOCK_LOGS); do \
	    grep -q '^clocks: PASS' $$log || { echo "clocks: FAIL $$log of the replaced layout did not pass"; exit 1; }; \
	done
	python3 scripts/clock_insertion.py --reference $(REFERENCE_CLOCK_LOGS) \
	    --revision $(BUILD)/reports/clocks_$(REVISION)_{slow,fast}.log
endif

# The insertion comparison must reject a port-register mean moved by 60 ps
clocks-insertion-fails:
	@mkdir -p $(BUILD)/reports
	python3 scripts/clock_insertion.py --reference tests/cases/clocks_reference.log --revision tests/cases/clocks_moved.log \
	    > $(BUILD)/reports/clocks_moved.log; test $$? -eq 1
	grep -q "FAIL slow clk port registers moved by +0.060 ns" $(BUILD)/reports/clocks_moved.log
	@echo "clocks-insertion-fails: the moved insertion was rejected"

# The clock check must reject an SRAM lead outside a window that no SRAM meets
clocks-fails:
	@mkdir -p $(BUILD)/reports
	ODB=$(RESULTS)/6_final.odb SDC=$(CURDIR)/$(FUNC_SDC) SPEF=$(RESULTS)/6_final.spef SRAM_LEAD_MAX=0.01 \
	    $(LAYOUT_TCL) flow/report_clocks.tcl > $(BUILD)/reports/clocks_narrow.log 2>&1; test $$? -eq 1
	grep -q "^clocks: FAIL SRAM .* outside 0.00 to 0.01 ns" $(BUILD)/reports/clocks_narrow.log
	@echo "clocks-fails: the narrow lead window was rejected"

# Kept pins of the two revisions, compared in the chip's frame
BASE_DEF = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/base/6_final.def
SHRINK_DEF = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/shrink/6_final.def
BASE_ECO_DEF = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/base_eco/6_final.def
SHRINK_ECO_DEF = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/shrink_eco/6_final.def
comma = ,
pin-identity:
	python3 scripts/pin_identity.py $(BASE_DEF) $(SHRINK_DEF)

# The comparison must reject a west pin moved up by one track
pin-identity-fails:
	@mkdir -p $(BUILD)/reports
	awk '$$1 == "-" { pin = $$2 } pin == "dsc_valid" && $$2 == "FIXED" { $$5 = $$5 + 420 } { print }' \
	    $(SHRINK_DEF) > $(BUILD)/reports/pin_moved.def
	python3 scripts/pin_identity.py $(BASE_DEF) $(BUILD)/reports/pin_moved.def > $(BUILD)/reports/pin_moved.log; \
	    test $$? -eq 1
	grep -q "FAIL port dsc_valid moves" $(BUILD)/reports/pin_moved.log
	python3 scripts/pin_identity.py --same-outline $(SHRINK_DEF) $(BUILD)/reports/pin_moved.def \
	    > $(BUILD)/reports/pin_moved_same.log; test $$? -eq 1
	grep -q "FAIL port dsc_valid moves" $(BUILD)/reports/pin_moved_same.log
	@echo "pin-identity-fails: the moved pin was rejected"

# Hand-off views of both revisions, from their routed databases and sign-off runs
HANDOFF = $(BUILD)/handoff
REVISION = $(DESIGN)$(if $(filter lp%,$(VARIANT)),_lp)$(if $(filter fast%,$(VARIANT)),_fast)$(if $(filter compact,$(VARIANT)),_compact)$(if \
    $(findstring shrink,$(VARIANT)),_shrink)$(if $(filter %_eco,$(VARIANT)),_eco)
REVISION_LETTER = $(if $(findstring shrink,$(VARIANT)),B,A)
VIEW_RELEASE = $(if $(filter compact,$(VARIANT)),4.0,$(if $(filter fast%,$(VARIANT)),3.0,$(if $(filter lp%_eco,$(VARIANT)),2.1,$(if $(filter lp%,$(VARIANT)),2.0,$(if $(filter %_eco,$(VARIANT)),1.1,1.0)))))
VIEW_LABEL = $(if $(filter moresca_trk3,$(DESIGN)),three-lane derivative$(comma) release 1.2,$(if $(filter compact,$(VARIANT)),compact derivative$(comma) release 4.0,$(if $(filter lp%,$(VARIANT)),low-power )$(if $(filter fast%,$(VARIANT)),speed grade )revision $(REVISION_LETTER)$(if $(filter-out 1.0,$(VIEW_RELEASE)),$(comma) release $(VIEW_RELEASE))))
VIEWS = $(HANDOFF)/$(REVISION)
SIGNOFF_OUT = $(BUILD)/signoff/$(REVISION)
VIEW_MODES = func shift
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = constraints/moresca_trk_shift.sdc
VIEW_CORNERS = slow typ fast
CORNER_NAME_slow = slow_1p08V_125C
CORNER_NAME_typ = typ_1p20V_25C
CORNER_NAME_fast = fast_1p32V_m40C
SOURCE_COMMIT := $(shell git describe --always --dirty 2>/dev/null || echo unknown)
VIEW_FILES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc \
        $(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib)) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) \
    $(addprefix $(VIEWS)/$(DESIGN),.lef .v _pins.txt .gds .def .odb) $(VIEWS)/slack_check.txt
SLOW_SESSION_FILES = $(addprefix $(VIEWS)/$(DESIGN),_func_slow.lib .lef .v _pins.txt)

handoff:
	$(MAKE) --no-print-directory handoff-views VARIANT=base
	$(MAKE) --no-print-directory handoff-views VARIANT=shrink
	python3 scripts/pin_identity.py $(BASE_DEF) $(SHRINK_DEF) > $(HANDOFF)/pin_identity.txt; \
	    status=$$?; cat $(HANDOFF)/pin_identity.txt; exit $$status
	$(MAKE) --no-print-directory handoff-views VARIANT=base_eco
	$(MAKE) --no-print-directory handoff-views VARIANT=shrink_eco
	python3 scripts/pin_identity.py $(BASE_ECO_DEF) $(SHRINK_ECO_DEF) > $(HANDOFF)/pin_identity_eco.txt; \
	    status=$$?; cat $(HANDOFF)/pin_identity_eco.txt; exit $$status
	$(MAKE) --no-print-directory handoff-views DESIGN=moresca_trk3 VARIANT=base
	$(MAKE) --no-print-directory handoff-views VARIANT=lp
	$(MAKE) --no-print-directory handoff-views VARIANT=lp_shrink
	$(MAKE) --no-print-directory lp-pin-identity > $(HANDOFF)/pin_identity_lp.txt; \
	    status=$$?; cat $(HANDOFF)/pin_identity_lp.txt; exit $$status
	$(MAKE) --no-print-directory handoff-views VARIANT=lp_eco
	$(MAKE) --no-print-directory handoff-views VARIANT=lp_shrink_eco
	$(MAKE) --no-print-directory metal-pin-identity > $(HANDOFF)/pin_identity_lp_eco.txt; \
	    status=$$?; cat $(HANDOFF)/pin_identity_lp_eco.txt; exit $$status
	$(MAKE) --no-print-directory handoff-views VARIANT=fast
	$(MAKE) --no-print-directory handoff-views VARIANT=fast_shrink
	$(MAKE) --no-print-directory fast-pin-identity > $(HANDOFF)/pin_identity_fast.txt; \
	    status=$$?; cat $(HANDOFF)/pin_identity_fast.txt; exit $$status
	$(MAKE) --no-print-directory handoff-views VARIANT=compact
	$(MAKE) --no-print-directory compact-pin-order > $(HANDOFF)/pin_order_compact.txt; \
	    status=$$?; cat $(HANDOFF)/pin_order_compact.txt; exit $$status
	@echo "handoff: views of both revisions of releases 1.0, 1.1, 2.0, 2.1 and 3.0, of the three-lane derivative and of the compact derivative, written to $(HANDOFF)"

handoff-views: $(VIEW_FILES)
	cat $(VIEWS)/slack_check.txt

# The routed results and the sign-off extraction are taken as they are and never rebuilt here
$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.def:
	@echo "handoff: $@ is missing, run make final VARIANT=$(VARIANT) first"; exit 1
$(SIGNOFF_OUT)/report.json $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_OUT)/parasitics/$(CORNER_NAME_$(corner)).spef):
	@echo "handoff: $@ is missing, run make signoff-variant VARIANT=$(VARIANT) first"; exit 1

# Clock arrivals at the reference registers, one session a mode and corner
define ARRIVALS_RULE
$(VIEWS)/arrivals_$(1)_$(2).txt: $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics/$(CORNER_NAME_$(2)).spef \
    $(MODE_SDC_$(1)) flow/port_arrivals.tcl
	@mkdir -p $(VIEWS) $(HANDOFF)/logs
	ODB=$(RESULTS)/6_final.odb SPEF=$(SIGNOFF_OUT)/parasitics/$(CORNER_NAME_$(2)).spef \
	    SDC=$(CURDIR)/$(MODE_SDC_$(1)) CORNER=$(2) OUT=$$@ \
	    $(LAYOUT_TCL) flow/port_arrivals.tcl > $(HANDOFF)/logs/$(REVISION)_arrivals_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/$(REVISION)_arrivals_$(1)_$(2).log; rm -f $$@; exit 1; }
	grep '^port_arrivals:' $(HANDOFF)/logs/$(REVISION)_arrivals_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call ARRIVALS_RULE,$(mode),$(corner)))))

# Constraints that stand alone, every delay a number, one file a mode and corner
define STANDALONE_RULE
$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(MODE_SDC_$(1)) $(VIEWS)/arrivals_$(1)_$(2).txt scripts/standalone_sdc.py
	python3 scripts/standalone_sdc.py $$< $(VIEWS)/arrivals_$(1)_$(2).txt $(2) \
	    "$(VIEW_LABEL)" \
	    $(SOURCE_COMMIT) > $$@.tmp && mv $$@.tmp $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call STANDALONE_RULE,$(mode),$(corner)))))

# Timing models, one session a mode and corner; the slow functional one also
# writes abstract, netlist and pin table
define MODEL_RULE
$(VIEWS)/$(DESIGN)_$(1)_$(2).lib $(if $(filter func_slow,$(1)_$(2)),$(addprefix $(VIEWS)/$(DESIGN),.lef .v _pins.txt)) &: \
    $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics/$(CORNER_NAME_$(2)).spef $(VIEWS)/$(DESIGN)_$(1)_$(2).sdc flow/handoff.tcl
	@mkdir -p $(VIEWS) $(HANDOFF)/logs
	ODB=$(RESULTS)/6_final.odb SPEF=$(SIGNOFF_OUT)/parasitics/$(CORNER_NAME_$(2)).spef \
	    SDC=$(CURDIR)/$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc MODE=$(1) CORNER=$(2) CELL=$(DESIGN) LIB=$(VIEWS)/$(DESIGN)_$(1)_$(2).lib \
	    $(if $(filter func_slow,$(1)_$(2)),LEF=$(VIEWS)/$(DESIGN).lef NETLIST=$(VIEWS)/$(DESIGN).v \
	        PINS=$(VIEWS)/$(DESIGN)_pins.txt) \
	    $(LAYOUT_TCL) flow/handoff.tcl > $(HANDOFF)/logs/$(REVISION)_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/$(REVISION)_$(1)_$(2).log; rm -f $(VIEWS)/$(DESIGN)_$(1)_$(2).lib; exit 1; }
	grep '^handoff:' $(HANDOFF)/logs/$(REVISION)_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call MODEL_RULE,$(mode),$(corner)))))

# Slack with the stand-alone constraints against the sign-off run
$(VIEWS)/slack_check.txt: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib)) \
    $(SIGNOFF_OUT)/report.json scripts/compare_slack.py
	python3 scripts/compare_slack.py $(SIGNOFF_OUT)/report.json \
	    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/logs/$(REVISION)_$(mode)_$(corner).log)) \
	    > $@.tmp; status=$$?; cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@

# Copy layout and the sign-off extraction of each corner
$(addprefix $(VIEWS)/$(DESIGN).,gds def): $(VIEWS)/$(DESIGN).%: $(RESULTS)/6_final.%
	@mkdir -p $(VIEWS)
	cp $< $@
$(foreach corner,$(VIEW_CORNERS),$(eval $(VIEWS)/$(DESIGN)_$(corner).spef: $(SIGNOFF_OUT)/parasitics/$(CORNER_NAME_$(corner)).spef ; @mkdir -p $(VIEWS) && cp $$< $$@))

# The kit's LEF views, for the scripts that read a routed DEF
LAYOUT_LEFS = TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    MACRO_LEFS="$(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)"

# Database for OpenROAD, which cannot read the layout tool's newer schema
$(VIEWS)/$(DESIGN).odb: $(VIEWS)/$(DESIGN).def flow/write_odb.tcl flow/read_layout.tcl
	@mkdir -p $(HANDOFF)/logs
	$(LAYOUT_LEFS) DEF=$< OUT=$@ \
	    openroad -no_splash -exit flow/write_odb.tcl > $(HANDOFF)/logs/$(REVISION)_odb.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/$(REVISION)_odb.log; rm -f $@; exit 1; }
	grep '^write_odb:' $(HANDOFF)/logs/$(REVISION)_odb.log

# Power by group, unit and SRAM from the sign-off runs of releases 1.1 and 2.0
POWER_RUNS ?= $(addprefix $(BUILD)/signoff/,moresca_trk_eco moresca_trk_shrink_eco moresca_trk_lp moresca_trk_lp_shrink)
POWER_LABELS ?= 1.1-A 1.1-B 2.0-A 2.0-B
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUNS) --labels $(POWER_LABELS)

# Early sign-off on the placed design
early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.def

# Equivalence of the placed netlist with the RTL, run in the real folder behind build/
# The netlists with inferred gates have hints that also say how the gates map to enables.
EQUIV_DIR = $(BUILD)/equiv/$(DESIGN)$(if $(filter lp% compact,$(VARIANT)),_$(VARIANT))
EQUIV_HINTS = $(if $(filter lp% compact,$(VARIANT)),--stages $(SYNTH_DIR)/hints --clock-gates,--stages $(SYNTH_DIR)/stages)
equiv:
	@mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE) $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	$(EQUIV_JOB) --netlist $(RESULTS)/3_3_place_gp.v --top $(DESIGN) --dir $(EQUIV_DIR) $(EQUIV_HINTS) \
	    --threads $(THREADS)
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIVALENCE) job.yaml

bench:
	@if [ -x tb/run_bench.sh ]; then tb/run_bench.sh; else echo "bench: tb/run_bench.sh is missing"; exit 1; fi

# Sign-off of every release. Release 1.1 starts from release 1.0's routed
# databases, so those two run in turn. The three-lane derivative and the
# layouts of releases 2.0, 3.0 and 4.0 run beside them with their logs in
# $(BUILD)/logs. Releases 2.0 and 2.1 read release 1.1's layouts, so they
# follow release 1.1, side by side, each with its two revisions side by side.
# Release 3.0 reads release 2.1's layouts and follows release 2.0 in the same
# way. Release 4.0 runs beside them, and its pin order is compared with
# release 2.1's once that is laid out.
SIGNOFF_CORES ?= 10
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG = signoff/$(REVISION).toml
OWN_CHECKS = check-floorplan utilization clocks scan-shift $(if $(filter moresca_trk3,$(DESIGN)),fourstate)
signoff:
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory held-sources
	$(MAKE) --no-print-directory synth VARIANT=lp
	$(MAKE) --no-print-directory synth VARIANT=lp_eco
	$(MAKE) --no-print-directory synth VARIANT=fast
	$(MAKE) --no-print-directory synth VARIANT=compact
	@start=$$SECONDS; mkdir -p $(BUILD)/logs; rm -f $(BUILD)/logs/*.failed; \
	$(MAKE) --no-print-directory signoff-1.2 SIGNOFF_CORES=4 > $(BUILD)/logs/signoff-1.2.log 2>&1 & derivative=$$!; \
	{ { $(MAKE) --no-print-directory final VARIANT=lp && $(MAKE) --no-print-directory final VARIANT=lp_shrink; } \
	      > $(BUILD)/logs/layout-2.0.log 2>&1 || touch $(BUILD)/logs/layout-2.0.failed; \
	  { $(MAKE) --no-print-directory final VARIANT=fast && $(MAKE) --no-print-directory final VARIANT=fast_shrink; } \
	      > $(BUILD)/logs/layout-3.0.log 2>&1 || touch $(BUILD)/logs/layout-3.0.failed; \
	  $(MAKE) --no-print-directory final VARIANT=compact > $(BUILD)/logs/layout-4.0.log 2>&1 \
	      || touch $(BUILD)/logs/layout-4.0.failed; } & layouts=$$!; \
	failed=""; \
	$(MAKE) --no-print-directory signoff-1.0 SIGNOFF_CORES=6 || failed="$$failed 1.0"; \
	$(MAKE) --no-print-directory signoff-1.1 SIGNOFF_CORES=6 || failed="$$failed 1.1"; \
	wait $$layouts; \
	for release in 2.0 3.0 4.0; do \
	    if [ -f $(BUILD)/logs/layout-$$release.failed ]; then failed="$$failed $$release"; tail -20 $(BUILD)/logs/layout-$$release.log; fi; \
	done; \
	$(MAKE) --no-print-directory compact-signoff-variant VARIANT=compact SIGNOFF_CORES=3 > $(BUILD)/logs/signoff-4.0.log 2>&1 \
	    || touch $(BUILD)/logs/signoff-4.0.failed & compact=$$!; \
	{ $(MAKE) --no-print-directory signoff-2.0 SIGNOFF_CORES=3 > $(BUILD)/logs/signoff-2.0.log 2>&1 \
	      || touch $(BUILD)/logs/signoff-2.0.failed; \
	  $(MAKE) --no-print-directory signoff-3.0 SIGNOFF_CORES=3 > $(BUILD)/logs/signoff-3.0.log 2>&1 \
	      || touch $(BUILD)/logs/signoff-3.0.failed; } & second=$$!; \
	$(MAKE) --no-print-directory signoff-2.1 SIGNOFF_CORES=3 || failed="$$failed 2.1"; \
	wait $$second; \
	for release in 2.0 3.0; do \
	    cat $(BUILD)/logs/signoff-$$release.log; \
	    if [ -f $(BUILD)/logs/signoff-$$release.failed ]; then failed="$$failed $$release"; fi; \
	done; \
	wait $$compact; \
	cat $(BUILD)/logs/signoff-4.0.log; \
	if [ -f $(BUILD)/logs/signoff-4.0.failed ]; then failed="$$failed 4.0"; fi; \
	echo "own check: compact-pin-order"; \
	$(MAKE) --no-print-directory compact-pin-order || failed="$$failed compact-pin-order"; \
	wait $$derivative || failed="$$failed 1.2"; \
	cat $(BUILD)/logs/signoff-1.2.log; \
	echo "signoff: releases 1.0, 1.1, 1.2, 2.0, 2.1, 3.0 and 4.0 took $$(( (SECONDS - start) / 60 )) min"; \
	if [ -n "$$failed" ]; then echo "signoff: failed releases:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off runs and own checks of every release finished"

# Release 1.0: both revisions, each with the checks that sign-off does not
# make, then the checks that span both. Revision B's frozen table reads
# revision A's layout, so revision A goes first.
signoff-1.0:
	@failed=""; \
	for variant in base shrink; do \
	    $(MAKE) --no-print-directory signoff-variant VARIANT=$$variant || failed="$$failed $$variant"; \
	done; \
	for check in fourstate pin-identity; do \
	    echo "own check: $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-1.0: failed:$$failed"; exit 1; fi

# Release 1.1: the ECO of both revisions, each from its release 1.0 database
signoff-1.1:
	@failed=""; \
	for variant in base_eco shrink_eco; do \
	    $(MAKE) --no-print-directory eco-signoff-variant VARIANT=$$variant || failed="$$failed $$variant"; \
	done; \
	echo "own check: eco-pin-identity"; \
	$(MAKE) --no-print-directory eco-pin-identity || failed="$$failed eco-pin-identity"; \
	if [ -n "$$failed" ]; then echo "signoff-1.1: failed:$$failed"; exit 1; fi

# Release 1.2: the three-lane derivative
signoff-1.2:
	$(MAKE) --no-print-directory signoff-variant DESIGN=moresca_trk3

# Release 2.0: the low-power revision in both outlines, each laid out anew in
# release 1.1's outline, then the pin tables against release 1.1's and each other
LP_CHECKS = check-floorplan utilization clocks scan-shift fourstate port-insertion
signoff-2.0:
	@failed=""; \
	$(MAKE) --no-print-directory lp-signoff-variant VARIANT=lp_shrink > $(BUILD)/logs/signoff-2.0-lp_shrink.log 2>&1 & shrunk=$$!; \
	$(MAKE) --no-print-directory lp-signoff-variant VARIANT=lp || failed="$$failed lp"; \
	wait $$shrunk || failed="$$failed lp_shrink"; \
	cat $(BUILD)/logs/signoff-2.0-lp_shrink.log; \
	echo "own check: lp-pin-identity"; \
	$(MAKE) --no-print-directory lp-pin-identity || failed="$$failed lp-pin-identity"; \
	if [ -n "$$failed" ]; then echo "signoff-2.0: failed:$$failed"; exit 1; fi

# Release 1.1's routed database of the same outline, the start of the frozen comparison
LP_START = $(HANDOFF)/moresca_trk$(if $(filter lp_shrink,$(VARIANT)),_shrink)_eco/moresca_trk.odb
ifneq ($(filter lp lp_shrink,$(VARIANT)),)
$(LP_START): $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/$(REPLACED_VARIANT)/6_final.def
	$(MAKE) --no-print-directory $@ VARIANT=$(REPLACED_VARIANT)
endif

lp-signoff-variant: final $(LP_START)
	$(call signoff_and_checks,$(LP_CHECKS))

LP_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/lp
LP_DEF = $(LP_RESULTS)/6_final.def
LP_SHRINK_DEF = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/lp_shrink/6_final.def
lp-pin-identity:
	python3 scripts/pin_identity.py --same-outline $(BASE_ECO_DEF) $(LP_DEF)
	python3 scripts/pin_identity.py --same-outline $(SHRINK_ECO_DEF) $(LP_SHRINK_DEF)
	python3 scripts/pin_identity.py $(LP_DEF) $(LP_SHRINK_DEF)

# Release 2.1: the held flag and ID version 0x02 as a metal-only change on
# release 2.0's routed layout of the same outline (VARIANT=lp_eco or lp_shrink_eco)
METAL_START_VARIANT = $(patsubst %_eco,%,$(VARIANT))
METAL_START = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/$(METAL_START_VARIANT)
METAL_START_CHAINS = $(FLOW_WORK)/reports/ihp-sg13g2/moresca_trk/$(METAL_START_VARIANT)/scan_chains.rpt
METAL_WORK = $(BUILD)/eco21/$(VARIANT)
METAL_LEFS = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),--lef $(SRAM_DIR)/lef/$(sram).lef)
metal-eco:
	@test -n "$(filter lp_eco lp_shrink_eco,$(VARIANT))" || { echo "metal-eco: VARIANT must be lp_eco or lp_shrink_eco"; exit 1; }
	@test -f $(METAL_START)/6_final.odb || { echo "metal-eco: run make final VARIANT=$(METAL_START_VARIANT) first"; exit 1; }
	@rm -rf $(METAL_WORK) $(RESULTS) $(REPORTS) $(LOGS)
	@mkdir -p $(METAL_WORK) $(RESULTS) $(REPORTS) $(LOGS)
	python3 scripts/eco_nodes.py $(METAL_START)/6_final.v $(SLOW_STDCELL_LIB) --queries eco/held_status_nodes.py \
	    --width 2048 --out $(METAL_WORK)/nodes.txt > $(METAL_WORK)/nodes.log || { grep FAIL $(METAL_WORK)/nodes.log; exit 1; }
	grep '^eco_nodes:' $(METAL_WORK)/nodes.log
	python3 scripts/eco_held_map.py --def $(METAL_START)/6_final.def $(METAL_LEFS) --nodes $(METAL_WORK)/nodes.txt \
	    --chains $(METAL_START_CHAINS) --avoid eco/held_status_avoid.txt --variant $(VARIANT) \
	    --edits $(METAL_WORK)/edits.tcl --changes $(METAL_WORK)/changes.json --branches $(METAL_WORK)/branches.tcl \
	    > $(METAL_WORK)/map.log || { tail -5 $(METAL_WORK)/map.log; exit 1; }
	cat $(METAL_WORK)/map.log
	START_ODB=$(METAL_START)/6_final.odb EDITS=$(METAL_WORK)/edits.tcl OUT_DEF=$(METAL_WORK)/edited.def \
	    $(LAYOUT_TCL) flow/eco_metal.tcl > $(METAL_WORK)/edits.log 2>&1 || { tail -5 $(METAL_WORK)/edits.log; exit 1; }
	grep '^eco_metal:' $(METAL_WORK)/edits.log
	python3 scripts/eco_wires.py prune --def $(METAL_WORK)/edited.def --changes $(METAL_WORK)/changes.json \
	    --out $(METAL_WORK)/pruned.def --taps $(METAL_WORK)/taps.tcl > $(METAL_WORK)/prune.log; \
	    status=$$?; grep 'nets cut back\|FAIL' $(METAL_WORK)/prune.log; test $$status -eq 0
	$(LAYOUT_LEFS) DEF=$(METAL_WORK)/pruned.def BRANCHES=$(METAL_WORK)/branches.tcl THREADS=$(THREADS) \
	    TAPS=$(METAL_WORK)/taps.tcl \
	    DRC_REPORT=$(METAL_WORK)/branches_drc.rpt ROUTED_DEF=$(METAL_WORK)/branches.def \
	    $(LAYOUT_TCL) flow/eco_branches.tcl > $(METAL_WORK)/branches.log 2>&1 || { tail -5 $(METAL_WORK)/branches.log; exit 1; }
	grep '^eco_branches:' $(METAL_WORK)/branches.log
	python3 scripts/eco_wires.py splice --def $(METAL_WORK)/pruned.def --routed $(METAL_WORK)/branches.def \
	    --changes $(METAL_WORK)/changes.json --out $(METAL_WORK)/eco.def | tee $(METAL_WORK)/splice.log | tail -1; \
	    test $${PIPESTATUS[0]} -eq 0
	$(LAYOUT_LEFS) DEF=$(METAL_WORK)/eco.def THREADS=$(THREADS) DRC_REPORT=$(METAL_WORK)/eco_drc.rpt \
	    OUT_ODB=$(RESULTS)/6_1_fill.odb \
	    $(LAYOUT_TCL) flow/eco_final.tcl > $(METAL_WORK)/check.log 2>&1 || { tail -5 $(METAL_WORK)/check.log; exit 1; }
	grep '^eco_final:' $(METAL_WORK)/check.log
	cp $(METAL_START)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	$(LAYOUT) do-6_report do-gds > $(METAL_WORK)/final.log 2>&1 || { tail -30 $(METAL_WORK)/final.log; exit 1; }
	python3 scripts/chain_report.py --def $(RESULTS)/6_final.def $(METAL_LEFS) --reference $(METAL_START_CHAINS) \
	    --out $(REPORTS)/scan_chains.rpt

# Picture of the change: macros, spare groups, the cells in use and the changed nets' wires
metal-picture:
	DEF=$(RESULTS)/6_final.def CHANGES=$(METAL_WORK)/changes.json PICTURE=$(BUILD)/$(DESIGN)_$(VARIANT)_change.png \
	    klayout -zz -r scripts/eco_picture.py

# Slack at the change's new endpoints, from the sign-off run's extraction, a
# session for each mode and corner
metal-slack:
	@rm -f $(METAL_WORK)/slack.txt
	endpoints="$$(python3 -c 'import json,sys; f = json.load(open(sys.argv[1]))["flags"]; \
	    pins = [p for lane in f.values() for p in (lane["flop"] + "/D", lane["flop"] + "/SCD", lane["after"] + "/SCD")]; \
	    pins += ["u_core_regs.cross_read_data[24]$$_DFFE_PP_/D", "u_apb_regs.prdata[8]$$_DFFE_PN0P_/D", \
	             "u_apb_regs.prdata[9]$$_DFFE_PN0P_/D"]; \
	    print(" ".join(p.replace("[", "\\[").replace("]", "\\]") for p in pins))' $(METAL_WORK)/changes.json)"; \
	for mode in func shift; do for corner in slow fast; do \
	    extraction=$(CORNER_NAME_slow); [ $$corner = fast ] && extraction=$(CORNER_NAME_fast); \
	    ODB=$(RESULTS)/6_final.odb SDC=$(CURDIR)/constraints/moresca_trk_$$mode.sdc MODE=$$mode CORNER=$$corner \
	        SPEF=$(SIGNOFF_OUT)/parasitics/$$extraction.spef \
	        ENDPOINTS="$$endpoints" $(LAYOUT_TCL) flow/eco_slack.tcl > $(METAL_WORK)/slack_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(METAL_WORK)/slack_$${mode}_$$corner.log; exit 1; }; \
	    grep '^eco_slack:' $(METAL_WORK)/slack_$${mode}_$$corner.log >> $(METAL_WORK)/slack.txt; \
	done; done
	cat $(METAL_WORK)/slack.txt

# The metal-only change's own checks must reject a node that the netlist lacks,
# a branch on Metal4 and a chain that stops short of its scan output
metal-checks-fail:
	@mkdir -p $(BUILD)/metal_checks
	python3 scripts/eco_nodes.py tests/cases/metal_eco/nodes.v $(SLOW_STDCELL_LIB) \
	    --queries tests/cases/metal_eco/nodes_query.py > $(BUILD)/metal_checks/nodes.log; test $$? -eq 1
	grep -q "FAIL no equal net for either" $(BUILD)/metal_checks/nodes.log
	grep -q "equal both both " $(BUILD)/metal_checks/nodes.log
	python3 scripts/eco_wires.py splice --def tests/cases/metal_eco/branch.def \
	    --routed tests/cases/metal_eco/branch_routed.def --changes tests/cases/metal_eco/branch_changes.json \
	    --out $(BUILD)/metal_checks/branch.def > $(BUILD)/metal_checks/splice.log; test $$? -eq 1
	grep -q "FAIL net tap_net changes a shape on Via3 or above: Metal4" $(BUILD)/metal_checks/splice.log
	python3 scripts/chain_report.py --def tests/cases/metal_eco/chains.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --reference tests/cases/metal_eco/chains_reference.rpt --out $(BUILD)/metal_checks/chains.rpt \
	    > $(BUILD)/metal_checks/chains.log; test $$? -eq 1
	grep -q "FAIL chain 1 from scan_in\[1\] ends at None" $(BUILD)/metal_checks/chains.log
	grep -q "chain 0 on clk: 2 flip-flops" $(BUILD)/metal_checks/chains.log
	@echo "metal-checks-fail: the missing node, the Metal4 branch and the broken chain were rejected"

# Release 2.0's routed database as OpenROAD reads it, the start of the frozen comparison
METAL_FROZEN_START = $(HANDOFF)/moresca_trk_lp$(if $(findstring shrink,$(VARIANT)),_shrink)/moresca_trk.odb
ifneq ($(filter lp_eco lp_shrink_eco,$(VARIANT)),)
$(METAL_FROZEN_START): $(METAL_START)/6_final.def flow/write_odb.tcl
	$(MAKE) --no-print-directory $@ VARIANT=$(METAL_START_VARIANT)
endif

# Release 2.1: the metal-only change of both outlines on release 2.0's
# layouts, signed off side by side, then the pin tables against releases 2.0
# and 1.1 and between the outlines
METAL_CHECKS = clocks scan-shift check-floorplan fourstate bench-netlist metal-slack port-insertion
signoff-2.1:
	@failed=""; \
	for variant in lp_eco lp_shrink_eco; do \
	    $(MAKE) --no-print-directory metal-eco VARIANT=$$variant > $(BUILD)/logs/metal-eco-$$variant.log 2>&1 \
	        || { failed="$$failed metal-eco-$$variant"; tail -20 $(BUILD)/logs/metal-eco-$$variant.log; }; \
	done; \
	if [ -z "$$failed" ]; then \
	    $(MAKE) --no-print-directory metal-signoff-variant VARIANT=lp_shrink_eco > $(BUILD)/logs/signoff-2.1-lp_shrink_eco.log 2>&1 & shrunk=$$!; \
	    $(MAKE) --no-print-directory metal-signoff-variant VARIANT=lp_eco || failed="$$failed lp_eco"; \
	    wait $$shrunk || failed="$$failed lp_shrink_eco"; \
	    cat $(BUILD)/logs/signoff-2.1-lp_shrink_eco.log; \
	    echo "own check: metal-pin-identity"; \
	    $(MAKE) --no-print-directory metal-pin-identity || failed="$$failed metal-pin-identity"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff-2.1: failed:$$failed"; exit 1; fi

metal-signoff-variant: $(METAL_FROZEN_START)
	$(call signoff_and_checks,$(METAL_CHECKS),NETLIST=$(RESULTS)/6_final.v)

LP_ECO_DEF = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/lp_eco/6_final.def
LP_SHRINK_ECO_DEF = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/lp_shrink_eco/6_final.def
# Pin tables of a release's two outlines (A, B) against the release before it
# (PREVIOUS_A, PREVIOUS_B) and release 1.1 of the same outline, and between them
define pin_identity_release
	python3 scripts/pin_identity.py --same-outline $(3) $(1)
	python3 scripts/pin_identity.py --same-outline $(4) $(2)
	python3 scripts/pin_identity.py --same-outline $(BASE_ECO_DEF) $(1)
	python3 scripts/pin_identity.py --same-outline $(SHRINK_ECO_DEF) $(2)
	python3 scripts/pin_identity.py $(1) $(2)
endef

metal-pin-identity:
	$(call pin_identity_release,$(LP_ECO_DEF),$(LP_SHRINK_ECO_DEF),$(LP_DEF),$(LP_SHRINK_DEF))

# Setup endpoints by group at one stage (STAGE=3_3_place_gp, 4_1_cts or 6_final),
# or hold at the fast corner with CORNER=fast
STAGE ?= 6_final
GROUPS_CORNER ?= slow
groups:
	@mkdir -p $(BUILD)/reports
	ODB=$(RESULTS)/$(STAGE).odb SDC=$(CURDIR)/$(FUNC_SDC) CORNER=$(GROUPS_CORNER) MARGIN=6.0 \
	    $(if $(filter 6_final,$(STAGE)),SPEF=$(RESULTS)/6_final.spef,$(if $(filter 4_%,$(STAGE)),CLOCK_TREE_BUILT=1)) \
	    $(LAYOUT_TCL) flow/report_groups.tcl > $(BUILD)/reports/groups_$(REVISION)_$(STAGE)_$(GROUPS_CORNER).log 2>&1 \
	    || { tail -5 $(BUILD)/reports/groups_$(REVISION)_$(STAGE)_$(GROUPS_CORNER).log; exit 1; }
	grep '^report_groups:' $(BUILD)/reports/groups_$(REVISION)_$(STAGE)_$(GROUPS_CORNER).log

# Release 3.0: the speed grade in both outlines, each laid out anew at 7.233 ns
# in release 2.1's outline, then the pin tables against releases 2.1 and 1.1
# and between the outlines
FAST_CHECKS = check-floorplan utilization clocks scan-shift fourstate bench-netlist port-insertion
signoff-3.0:
	@failed=""; \
	$(MAKE) --no-print-directory fast-signoff-variant VARIANT=fast_shrink > $(BUILD)/logs/signoff-3.0-fast_shrink.log 2>&1 & shrunk=$$!; \
	$(MAKE) --no-print-directory fast-signoff-variant VARIANT=fast || failed="$$failed fast"; \
	wait $$shrunk || failed="$$failed fast_shrink"; \
	cat $(BUILD)/logs/signoff-3.0-fast_shrink.log; \
	for check in fast-pin-identity apb-rate clocks-window-fails; do \
	    echo "own check: $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-3.0: failed:$$failed"; exit 1; fi

# Release 2.1's routed database of the same outline as OpenROAD reads it, the start of the frozen comparison
FAST_START = $(HANDOFF)/moresca_trk_lp$(if $(findstring shrink,$(VARIANT)),_shrink)_eco/moresca_trk.odb
ifneq ($(filter fast fast_shrink,$(VARIANT)),)
$(FAST_START): $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/$(REPLACED_VARIANT)/6_final.def flow/write_odb.tcl
	$(MAKE) --no-print-directory $@ VARIANT=$(REPLACED_VARIANT)
endif

fast-signoff-variant: final $(FAST_START)
	$(call signoff_and_checks,$(FAST_CHECKS),NETLIST=$(RESULTS)/6_final.v)

FAST_DEF = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/fast/6_final.def
FAST_SHRINK_DEF = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/fast_shrink/6_final.def
fast-pin-identity:
	$(call pin_identity_release,$(FAST_DEF),$(FAST_SHRINK_DEF),$(LP_ECO_DEF),$(LP_SHRINK_ECO_DEF))

# The speed grade's SRAM window must reject release 2.0's revision A, whose
# SRAM clocks lead by 0.10 to 0.36 ns and whose queue capture registers lie far
# from their data pins
clocks-window-fails:
	@mkdir -p $(BUILD)/reports
	$(call clock_report,$(LP_RESULTS),slow,$(BUILD)/reports/clocks_window_lp.log,constraints/moresca_trk_fast_func.sdc,$(call \
	    sram_window,fast)); test $$? -eq 1
	grep -q "^clocks: FAIL SRAM .* outside 0.30 to 0.80 ns" $(BUILD)/reports/clocks_window_lp.log
	grep -q "^clocks: FAIL SRAM .* capture register .* more than 60 um" $(BUILD)/reports/clocks_window_lp.log
	@echo "clocks-window-fails: release 2.0's SRAM leads and capture places were rejected by the speed grade's window"

# Release 4.0: the compact derivative in an outline of its own, then its pin
# order and layers against release 2.1's revision A
COMPACT_CHECKS = check-floorplan utilization clocks scan-shift fourstate bench-netlist ring-gates
signoff-4.0:
	@failed=""; \
	$(MAKE) --no-print-directory compact-signoff-variant VARIANT=compact || failed="$$failed compact"; \
	echo "own check: compact-pin-order"; \
	$(MAKE) --no-print-directory compact-pin-order || failed="$$failed compact-pin-order"; \
	if [ -n "$$failed" ]; then echo "signoff-4.0: failed:$$failed"; exit 1; fi

compact-signoff-variant: final
	$(call signoff_and_checks,$(COMPACT_CHECKS),NETLIST=$(RESULTS)/6_final.v)

# Each edge keeps release 2.1's pin order and layers, and every pin lies on a track
COMPACT_DEF = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/compact/6_final.def
compact-pin-order:
	python3 scripts/pin_identity.py --order $(LP_ECO_DEF) $(COMPACT_DEF)

# The order check must reject two east pins swapped in the placed layout
COMPACT_PLACED_DEF = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/compact/3_3_place_gp.def
compact-pin-order-fails:
	@mkdir -p $(BUILD)/reports
	python3 scripts/swap_pins.py $(COMPACT_PLACED_DEF) pclk rst_n > $(BUILD)/reports/pin_swapped.def
	python3 scripts/pin_identity.py --order $(COMPACT_PLACED_DEF) $(BUILD)/reports/pin_swapped.def \
	    > $(BUILD)/reports/pin_swapped.log; test $$? -eq 1
	grep -q "FAIL the east pins change their order" $(BUILD)/reports/pin_swapped.log
	@echo "compact-pin-order-fails: the swapped pair was rejected"

# Check rebuilt layouts of every release against their release and recorded runs
release-defs:
	md5sum -c runs/release_defs.md5

# The sign-off run of one revision, then its own checks: CHECKS, MAKE_ARGUMENTS
define signoff_and_checks
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in $(1); do \
	    echo "own check: $$check ($(VARIANT))"; \
	    $(MAKE) --no-print-directory $$check VARIANT=$(VARIANT) $(2) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ $(VARIANT): failed:$$failed"; exit 1; fi
endef

signoff-variant: final
	$(call signoff_and_checks,$(OWN_CHECKS))

# Release 1.1: the zero-prompt change, made as an ECO on both routed revisions
# The patches apply to a copy of the sources, so release 1.0 still builds as it was.
ECO_PATCHES = eco/zero_prompt_rtl.patch eco/zero_prompt_bench.patch
ECO_REGISTERS = eco/zero_prompt_registers.txt
ECO_DESIGN = eco/design.json
FROZEN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL = $(if $(wildcard $(ECO_DESIGN)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))
RELEASE_VARIANT = $(patsubst %_eco,%,$(VARIANT))
RELEASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/moresca_trk/$(RELEASE_VARIANT)
RELEASE_VIEWS = $(HANDOFF)/moresca_trk$(if $(filter shrink,$(RELEASE_VARIANT)),_shrink)
ECO_REPORT = $(FLOW_WORK)/reports/ihp-sg13g2/moresca_trk/$(VARIANT)/6_eco.rpt
ECO_FROZEN = signoff/$(REVISION)_frozen.toml

eco-sources: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(ECO_PATCHES) $(FROZEN_RTL) $(wildcard tb/*.sv tb/cells/*.v tests/cases/*/*.hex tests/cases/*/*/*.hex)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

eco-synth: $(BUILD)/eco/synth/moresca_trk.v
$(BUILD)/eco/synth/moresca_trk.v: $(ECO_SRC)/patched $(ECO_DESIGN) $(RELEASE_SDC) tools/synth.tcl
	@mkdir -p $(BUILD)/eco/synth
	$(SYNTHESIZE) $(BUILD)/eco/synth $(THREADS) $(RELEASE_SDC) $(ECO_RTL) > $(BUILD)/eco/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/eco/synth/synth.log; exit 1; }

# Fan-in cones of the changed registers, the same edits for both revisions
$(BUILD)/eco/edits.tcl: $(BUILD)/eco/synth/moresca_trk.v $(ECO_REGISTERS) scripts/eco_cones.py
	python3 scripts/eco_cones.py $< $(SLOW_STDCELL_LIB) $(ECO_REGISTERS) $@

# One revision's ECO on its routed release database: VARIANT=base_eco or shrink_eco
eco-variant: $(BUILD)/eco/edits.tcl
	@test "$(RELEASE_VARIANT)_eco" = "$(VARIANT)" || { echo "eco-variant: VARIANT must be base_eco or shrink_eco"; exit 1; }
	@test -f $(RELEASE_RESULTS)/6_final.odb || { echo "eco-variant: run make final VARIANT=$(RELEASE_VARIANT) first"; exit 1; }
	mkdir -p $(RESULTS)
	cp $(RELEASE_RESULTS)/6_final.odb $(RESULTS)/6_release.odb
	cp $(RELEASE_RESULTS)/6_final.sdc $(RESULTS)/6_release.sdc
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_EDITS=$(CURDIR)/$(BUILD)/eco/edits.tcl \
	    > $(BUILD)/eco/$(VARIANT).log 2>&1 || { tail -30 $(BUILD)/eco/$(VARIANT).log; exit 1; }
	grep '^eco:' $(BUILD)/eco/$(VARIANT).log
	cp $(RESULTS)/6_release.sdc $(RESULTS)/6_1_fill.sdc
	$(LAYOUT) do-6_report do-gds > $(BUILD)/eco/$(VARIANT)_final.log 2>&1 \
	    || { tail -30 $(BUILD)/eco/$(VARIANT)_final.log; exit 1; }
	python3 scripts/eco_frozen.py $(ECO_REPORT) "revision $(REVISION_LETTER)" \
	    | diff - $(ECO_FROZEN) > $(BUILD)/eco/$(VARIANT)_frozen.diff \
	    || { echo "eco-variant: the ECO removed other cells than $(ECO_FROZEN) lists"; head $(BUILD)/eco/$(VARIANT)_frozen.diff; exit 1; }

# Write the list of removed cells again, after a deliberate change of the ECO
eco-frozen:
	python3 scripts/eco_frozen.py $(ECO_REPORT) "revision $(REVISION_LETTER)" > $(ECO_FROZEN)

eco:
	$(MAKE) --no-print-directory eco-variant VARIANT=base_eco
	$(MAKE) --no-print-directory eco-variant VARIANT=shrink_eco

# Release 1.0's routed database as OpenROAD reads it, the start of the frozen comparison
ifneq ($(filter %_eco,$(VARIANT)),)
$(RELEASE_VIEWS)/moresca_trk.odb: $(RELEASE_RESULTS)/6_final.def flow/write_odb.tcl
	$(MAKE) --no-print-directory $@ VARIANT=$(RELEASE_VARIANT)
endif

# Sign-off of one ECO'd revision, with the own checks that apply after an ECO
ECO_CHECKS = clocks scan-shift
eco-signoff-variant: eco-variant $(RELEASE_VIEWS)/moresca_trk.odb
	$(call signoff_and_checks,$(ECO_CHECKS),CHAINS=$(FLOW_WORK)/reports/ihp-sg13g2/moresca_trk/$(RELEASE_VARIANT)/scan_chains.rpt)

eco-pin-identity:
	python3 scripts/pin_identity.py $(BASE_ECO_DEF) $(SHRINK_ECO_DEF)

# Release: every release with the release bars, the own checks, the rebuilt
# layouts of releases 1.0 and 1.1 against their release runs, and the hand-off
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory release-defs
	$(MAKE) --no-print-directory handoff

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/equiv $(BUILD)/signoff

include tools/sim.mk

# Worst port-path slack of each interface from the sign-off run's extraction,
# setup at the slow corner and hold at the fast one, a session for each
.PHONY: port-slack port-insertion port-insertion-fails port-slack-fails
PORT_SLACK = $(BUILD)/port_slack
define PORT_SLACK_RULE
$(PORT_SLACK)/$(REVISION)_$(1).txt: $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics/$(CORNER_NAME_$(1)).spef $(FUNC_SDC) \
    flow/port_slack.tcl flow/corner_libraries.tcl
	@mkdir -p $(PORT_SLACK)
	ODB=$(RESULTS)/6_final.odb SPEF=$(SIGNOFF_OUT)/parasitics/$(CORNER_NAME_$(1)).spef SDC=$(CURDIR)/$(FUNC_SDC) \
	    CORNER=$(1) OUT=$$@ $(LAYOUT_TCL) flow/port_slack.tcl > $(PORT_SLACK)/$(REVISION)_$(1).log 2>&1 \
	    || { grep '^port_slack: FAIL' $(PORT_SLACK)/$(REVISION)_$(1).log || tail -5 $(PORT_SLACK)/$(REVISION)_$(1).log; \
	         rm -f $$@; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call PORT_SLACK_RULE,$(corner))))

port-slack: $(PORT_SLACK)/$(REVISION)_slow.txt $(PORT_SLACK)/$(REVISION)_fast.txt
	cat $^

# Those slacks less the change of port-register insertion against release
# 1.1's layout of the same outline. A negative figure fails release 3.0 and is
# listed as open for the others.
PORT_REFERENCE = moresca_trk$(if $(findstring shrink,$(VARIANT)),_shrink)_eco
port-insertion:
	@test -n "$(filter lp lp_shrink lp_eco lp_shrink_eco fast fast_shrink,$(VARIANT))" \
	    || { echo "port-insertion: VARIANT must be a layout of release 2.0, 2.1 or 3.0"; exit 1; }
	$(MAKE) --no-print-directory port-slack VARIANT=$(VARIANT)
	python3 scripts/port_insertion.py --slow $(PORT_SLACK)/$(REVISION)_slow.txt --fast $(PORT_SLACK)/$(REVISION)_fast.txt \
	    --reference $(foreach corner,slow fast,$(BUILD)/reports/clocks_$(PORT_REFERENCE)_$(corner).log) \
	    --revision $(foreach corner,slow fast,$(BUILD)/reports/clocks_$(REVISION)_$(corner).log) \
	    $(if $(filter fast fast_shrink,$(VARIANT)),--require-positive) | tee $(PORT_SLACK)/$(REVISION)_insertion.txt; \
	    test $${PIPESTATUS[0]} -eq 0

# The comparison must reject an insertion moved by 0.5 ns and a missing port
# path, and the slack session must reject APB outputs left untimed
PORT_CASES = tests/cases/port_insertion
port-insertion-fails:
	@mkdir -p $(PORT_SLACK)
	python3 scripts/port_insertion.py --slow $(PORT_CASES)/slack_slow.txt --fast $(PORT_CASES)/slack_fast.txt \
	    --reference $(PORT_CASES)/clocks_reference.log --revision $(PORT_CASES)/clocks_moved.log --require-positive \
	    > $(PORT_SLACK)/moved.log; test $$? -eq 1
	grep -q "^FAIL west input hold figure -0.457 ns is negative" $(PORT_SLACK)/moved.log
	python3 scripts/port_insertion.py --slow $(PORT_CASES)/slack_slow.txt --fast $(PORT_CASES)/slack_fast_missing.txt \
	    --reference $(PORT_CASES)/clocks_reference.log --revision $(PORT_CASES)/clocks_reference.log \
	    > $(PORT_SLACK)/missing.log; test $$? -eq 1
	grep -q "^FAIL .*slack_fast_missing.txt has no east output hold path" $(PORT_SLACK)/missing.log
	@echo "port-insertion-fails: the moved insertion and the missing port path were rejected"

# The slack session must reject APB outputs left untimed, on a routed layout
port-slack-fails:
	@mkdir -p $(PORT_SLACK)
	ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=$(CURDIR)/$(PORT_CASES)/no_apb_output.sdc CORNER=slow \
	    OUT=$(CURDIR)/$(PORT_SLACK)/no_apb_output.txt $(LAYOUT_TCL) flow/port_slack.tcl > $(PORT_SLACK)/no_apb_output.log 2>&1; \
	    test $$? -eq 1
	grep -q "^port_slack: FAIL east output has no constrained setup path" $(PORT_SLACK)/no_apb_output.log
	@echo "port-slack-fails: the untimed APB outputs were rejected"
