# SYNTHESIS
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
SYNTH_EFFORT := medium

# Flops stay DFFHQN, which has a scan twin (DFFHQx4 has none). Scan flops, lockup latches and clock gates
# come from the RTL and the scan step, and the HB delay cells are left to hold repair.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL*

# synth_command: top, parameters, SDC, netlist, stages folder, reports folder, reset ports
synth_command = SYNTH_TOP=$(1) SYNTH_PARAMETERS="$(2)" SYNTH_RTL="$(RTL)" SYNTH_SDC=$(3) \
  SYNTH_CELL_LIBS="$(SLOW_SEQ_LIBS) $(SLOW_LOGIC_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_OUT=$(4) SYNTH_STAGES=$(5) \
  SYNTH_REPORTS=$(6) SYNTH_RESETS="$(7)" THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# LAYOUT
PNR := laypnr
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -1)

# pnr_command: script, log
pnr_command = $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# EQUIVALENCE
EQCHECK := eqcheck
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null | head -1)
EQCHECK_WALL_S := 3600

# equivalence_command: top, parameters, netlist or database, folder, synthesis stages
equivalence_command = DESIGN=$(1) PARAMETERS="$(2)" SOURCE=$(3) EQCHECK_DIR=$(4) STAGES=$(5) \
  RTL="$(RTL)" LIBS="$(LAYOUT_SEQ_LIBS) $(SLOW_LOGIC_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
  CLOCKS="$(or $(EQ_CLOCKS),clk ring_clk tck)" SCAN_ENABLE=scan_en SCAN_OUTPUTS=scan_out WALL_S=$(EQCHECK_WALL_S) \
  SYNTH=$(SYNTH) PNR=$(PNR) EQCHECK=$(EQCHECK) THREADS=$(THREADS) bash tools/eqcheck.sh

# SIMULATOR
# The four-state simulator runs the bench on request (tests/run_bench.sh with SIMULATOR=four-state).
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null | head -1)

# TOOL CHECK
# CI fails here first when a tool of the flow is missing.
tools-check:
	@for tool in $(SYNTH) $(PNR) $(EQCHECK) poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $(SYNTH_VERSION); $(PNR_VERSION); $(EQCHECK_VERSION); $(SIMULATOR_VERSION)"
.PHONY: tools-check
