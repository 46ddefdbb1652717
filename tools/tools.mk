# Team tools

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# Synthesis: OUT_DIR THREADS SDC FILES...
SYNTHESIZE = SYNTH_TOP=$(DESIGN) SYNTH_MACROS="$(SRAMS)" $(GATESYN) tools/synth.tcl

# Reference model of the RTL for the equivalence check: OUT FILES...
EQUIV_REFERENCE = $(GATESYN) ref --top $(DESIGN) --lib $(SLOW_STDCELL_LIB) $(foreach m,$(SRAMS),--lib $(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) --remove-port scan_out -o

# Equivalence check of a job file, and the writer of that file
EQUIVALENCE = $(EQCHECK) --config
EQUIV_JOB = python3 tools/equiv_job.py

# Layout tool for one-off Tcl scripts
LAYOUT_TCL = $(LAYPNR) -exit

# The flow's stages, run by the layout tool
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) \
    SKIP_REPORT_METRICS=1 -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
