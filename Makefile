DESIGN := psp_detector
NUM_SURVIVORS ?= 8

# SPEED GRADES
# Both grades are the same RTL, constraints and scripts, built in folders of their own. The clk period is the one
# setting that differs: make takes it from the grade's design description, and every tool that reads the
# constraints gets it as CLK_PERIOD_PS. psp_detector is the 1.175 GHz block of release 1.1. Each grade keeps a
# fixed thread count, so that its runs repeat exactly, and the two together fill the machine's 15 cores.
GRADES := psp_detector psp_detector_1250mhz
GRADE ?= psp_detector
DESCRIPTION_psp_detector := design.json
DESCRIPTION_psp_detector_1250mhz := design_1250mhz.json
THREADS_psp_detector := 8
THREADS_psp_detector_1250mhz := 7
# One layout setting is the grade's own: a buffer at each clock pin ahead of the tree's root (flow/cts.tcl),
# which keeps the clock port nets short for the timing models. The 1.175 GHz layout is frozen as released.
CLOCK_PORT_BUFFERS_psp_detector_1250mhz := 1
DESCRIPTION := $(DESCRIPTION_$(GRADE))
THREADS := $(THREADS_$(GRADE))
$(if $(DESCRIPTION),,$(error GRADE=$(GRADE) is not one of $(GRADES)))
CLK_PERIOD_PS := $(shell python3 -c 'import json, sys; print(round(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"] * 1000))' $(DESCRIPTION))
$(if $(filter-out 0,$(CLK_PERIOD_PS)),,$(error no clk period in $(DESCRIPTION)))
BUILD_DIR := build/$(GRADE)
export BUILD_DIR THREADS GRADE CLK_PERIOD_PS DESCRIPTION

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# SOURCES
RTL := rtl/psp_pkg.sv $(sort $(filter-out rtl/psp_pkg.sv,$(wildcard rtl/*.sv)))
MODES := func shift capture mbist
SDC := $(foreach mode,$(MODES),constraints/$(DESIGN).$(mode).sdc)
SDC_PARTS := $(filter-out $(SDC),$(wildcard constraints/*.sdc))
FLOW_STAGES := floorplan pdn scan_swap place cts route eco finish final views
FLOW_SHARED := $(filter-out $(FLOW_STAGES:%=flow/%.tcl),$(wildcard flow/*.tcl))

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_SEQ_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
LAYOUT_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SLOW_LOGIC_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_256x32.lib

# CONTENT STAMPS
# A stage's .sha holds the hash of its command and its inputs' content. It is rewritten only when that hash
# changes, so a stage reruns when an input's content changes, not when its date does.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

# BOTH GRADES
# make, make signoff and make ci run for each grade in a make of its own, the two side by side. Each grade's
# output is printed when it ends. The two whole sign-offs together ran out of the machine's 47 GB, so make
# signoff builds both layouts and views side by side and then signs off one grade after the other.
all: ; $(MAKE) -j 2 -Orecurse $(GRADES:%=all-%)
$(GRADES:%=all-%): all-%:
	$(MAKE) GRADE=$* final

signoff:
	$(MAKE) -j 2 -Orecurse $(GRADES:%=views-%)
	status=0; for grade in $(GRADES); do $(MAKE) GRADE=$$grade signoff-grade || status=1; done; exit $$status
$(GRADES:%=views-%): views-%:
	$(MAKE) GRADE=$* views
$(GRADES:%=signoff-%): signoff-%:
	$(MAKE) GRADE=$* signoff-grade

ci: tools-check
	$(MAKE) -j 2 -Orecurse $(GRADES:%=ci-%)
$(GRADES:%=ci-%): ci-%:
	$(MAKE) GRADE=$* ci-grade

.PHONY: all signoff ci $(GRADES:%=all-%) $(GRADES:%=views-%) $(GRADES:%=signoff-%) $(GRADES:%=ci-%)

# SYNTHESIS
RESETS := rst_n ring_rst_n trst_n
SYNTH_SDC := constraints/$(DESIGN).func.sdc $(SDC_PARTS)
SYNTH_DESIGN = $(call synth_command,$(DESIGN),NUM_SURVIVORS=$(NUM_SURVIVORS),constraints/$(DESIGN).func.sdc,$(BUILD_DIR)/1_synth.v,$(BUILD_DIR)/synth_stages,$(BUILD_DIR)/reports/synth,$(RESETS))

$(BUILD_DIR)/1_synth.sha: FORCE
	$(call stamp,CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(SYNTH_DESIGN) $(SYNTH_VERSION),$(RTL) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk)

# The flat copy of the functional SDC has its parts inlined, for tools that read one file.
$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.sdc &: $(BUILD_DIR)/1_synth.sha
	@echo "synthesis of $(DESIGN) at NUM_SURVIVORS=$(NUM_SURVIVORS), log in $(BUILD_DIR)/1_synth.log"
	@rm -rf $(BUILD_DIR)/synth_stages
	@$(SYNTH_DESIGN) > $(BUILD_DIR)/1_synth.log 2>&1 || { tail -30 $(BUILD_DIR)/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(BUILD_DIR)/1_synth.log || true
	@awk '/^source \$$constraints\// { file = $$2; sub(/^\$$constraints/, "constraints", file); \
	        while ((getline line < file) > 0) print line; close(file); next } { print }' \
	  constraints/$(DESIGN).func.sdc > $(BUILD_DIR)/1_synth.sdc

synth: $(BUILD_DIR)/1_synth.v
.PHONY: synth

# LAYOUT STAGES
# Each flow script reads the previous stage's database from BUILD_DIR and writes its own .odb and .def.
PNR_ENV = SDC_FILE=constraints/$(DESIGN).func.sdc CLK_PERIOD_PS=$(CLK_PERIOD_PS)$(if $(CLOCK_PORT_BUFFERS_$(GRADE)), CLOCK_PORT_BUFFERS=1)

define flow_stage
$(BUILD_DIR)/$(2).sha: $(3) FORCE
	@test -f flow/$(1).tcl || { echo "flow/$(1).tcl is missing: the $(1) stage has no script yet"; exit 1; }
	$$(call stamp,$(PNR_ENV) $(call pnr_command,flow/$(1).tcl,$(BUILD_DIR)/$(2).log) $(PNR_VERSION),flow/$(1).tcl $(FLOW_SHARED) $(SYNTH_SDC) $(3))

$(BUILD_DIR)/$(2).odb $(BUILD_DIR)/$(2).def &: $(BUILD_DIR)/$(2).sha
	@echo "$(1): flow/$(1).tcl, log in $(BUILD_DIR)/$(2).log"
	@$(PNR_ENV) $(call pnr_command,flow/$(1).tcl,$(BUILD_DIR)/$(2).log) > /dev/null || { tail -20 $(BUILD_DIR)/$(2).log; exit 1; }
	@test -s $(BUILD_DIR)/$(2).odb -a -s $(BUILD_DIR)/$(2).def
endef

$(eval $(call flow_stage,floorplan,2_floorplan,$(BUILD_DIR)/1_synth.v))
$(eval $(call flow_stage,pdn,3_pdn,$(BUILD_DIR)/2_floorplan.odb))
$(eval $(call flow_stage,scan_swap,4_scan,$(BUILD_DIR)/3_pdn.odb))
$(eval $(call flow_stage,place,5_place,$(BUILD_DIR)/4_scan.odb))

$(eval $(call flow_stage,cts,6_cts,$(BUILD_DIR)/5_place.odb))
$(eval $(call flow_stage,route,7_route,$(BUILD_DIR)/6_cts.odb))
$(eval $(call flow_stage,eco,8_eco,$(BUILD_DIR)/7_route.odb))

# The last stage fills the rows, trims the wire ends beside the macros' supply rails in the DEF, and writes the
# final database, netlist and GDS from that DEF.
FINAL := $(addprefix $(BUILD_DIR)/final.,odb def v gds)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

$(BUILD_DIR)/final.sha: $(BUILD_DIR)/8_eco.odb FORCE
	$(call stamp,$(PNR_ENV) $(call pnr_command,flow/finish.tcl,$(BUILD_DIR)/final.log) $(PNR_VERSION),flow/finish.tcl flow/final.tcl flow/trim_pin_ends.py flow/stream_gds.py $(FLOW_SHARED) $(BUILD_DIR)/8_eco.odb)

$(FINAL) &: $(BUILD_DIR)/final.sha
	@echo "finish: flow/finish.tcl, flow/trim_pin_ends.py and flow/final.tcl, logs in $(BUILD_DIR)/final*.log"
	@$(PNR_ENV) $(call pnr_command,flow/finish.tcl,$(BUILD_DIR)/finish.log) > /dev/null || { tail -20 $(BUILD_DIR)/finish.log; exit 1; }
	@python3 flow/trim_pin_ends.py --def $(BUILD_DIR)/9_finish.def --out $(BUILD_DIR)/final.def --lef $(MACRO_LEFS) \
	  | tee $(BUILD_DIR)/final_trim.log
	@$(PNR_ENV) $(call pnr_command,flow/final.tcl,$(BUILD_DIR)/final.log) > /dev/null || { tail -20 $(BUILD_DIR)/final.log; exit 1; }
	@for file in $(FINAL); do test -s $$file || { echo "$$file was not written"; exit 1; }; done

floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_cts.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/8_eco.odb
final: $(FINAL)
.PHONY: floorplan pdn scan place cts route eco final

# EQUIVALENCE
# The latest netlist of the flow (the last stage's database, else the synthesized netlist) is proved against
# the RTL with scan held off.
LAST_STAGE = $(lastword $(BUILD_DIR)/1_synth.v $(wildcard $(BUILD_DIR)/[2-9]_*.odb))

equivalence:
	@test -f $(BUILD_DIR)/1_synth.v || { echo "no netlist yet: run make synth first"; exit 1; }
	@$(call equivalence_command,$(DESIGN),NUM_SURVIVORS=$(NUM_SURVIVORS),$(LAST_STAGE),$(BUILD_DIR)/equivalence,$(BUILD_DIR)/synth_stages)
.PHONY: equivalence

# EARLY SIGN-OFF
# Constraints and taps of the placed design, with the sign-off's own output folder.
early: $(BUILD_DIR)/5_place.def
	signoff run signoff/$(GRADE).toml --early $(BUILD_DIR)/5_place.def --out $(BUILD_DIR)/early -j $(THREADS)
.PHONY: early

# BENCH
# The testbench's own script builds it with Verilator and runs each plusargs entry of the design description,
# at its clk period: the grade's (make bench GRADE=psp_detector_1250mhz), or any other that DESCRIPTION names.
bench:
	@test -f tb/$(DESIGN)_tb.sv || { echo "tb/$(DESIGN)_tb.sv is missing: no bench to run"; exit 1; }
	@test -f $(DESCRIPTION) || { echo "$(DESCRIPTION) is missing: it lists the bench's sources and runs"; exit 1; }
	@test -f tests/run_bench.sh || { echo "tests/run_bench.sh is missing: nothing runs the bench"; exit 1; }
	BENCH_OUT=$(abspath $(BUILD_DIR))/bench DESCRIPTION=$(DESCRIPTION) THREADS=$(THREADS) bash tests/run_bench.sh
.PHONY: bench

# TRIAL SYNTHESIS
# A unit synthesized alone, with registered ports on one clk: make unit UNIT=extension_selector NUM_SURVIVORS=5
UNIT ?= extension_selector
UNIT_DIR = $(BUILD_DIR)/units/$(UNIT)_m$(NUM_SURVIVORS)

unit:
	@mkdir -p $(UNIT_DIR)
	@echo "synthesis of $(UNIT) alone at NUM_SURVIVORS=$(NUM_SURVIVORS), log in $(UNIT_DIR)/synth.log"
	@$(call synth_command,$(UNIT),NUM_SURVIVORS=$(NUM_SURVIVORS),constraints/unit.sdc,$(UNIT_DIR)/netlist.v,$(UNIT_DIR)/stages,$(UNIT_DIR),) \
	  > $(UNIT_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(UNIT_DIR)/synth.log
	@NETLIST=$(UNIT_DIR)/netlist.v DESIGN=$(UNIT) MODE=unit SDC=constraints/unit.sdc REPORT=$(UNIT_DIR)/timing.txt \
	  LIBS="$(SLOW_SEQ_LIBS) $(SLOW_LOGIC_LIBS) $(MACRO_LIBS)" \
	  $(call pnr_command,tools/timing_report.tcl,$(UNIT_DIR)/timing.log) > /dev/null
	@grep -E '^(worst|tns)' $(UNIT_DIR)/timing.txt
.PHONY: unit

# The whole design with its modules kept, for cells by unit.
HIER_DIR = $(BUILD_DIR)/units/hierarchy_m$(NUM_SURVIVORS)

hierarchy:
	@mkdir -p $(HIER_DIR)
	@echo "synthesis of $(DESIGN) with its modules kept, log in $(HIER_DIR)/synth.log"
	@SYNTH_KEEP_HIERARCHY=1 $(call synth_command,$(DESIGN),NUM_SURVIVORS=$(NUM_SURVIVORS),constraints/$(DESIGN).func.sdc,$(HIER_DIR)/netlist.v,$(HIER_DIR)/stages,$(HIER_DIR),$(RESETS)) \
	  > $(HIER_DIR)/synth.log 2>&1 || { tail -20 $(HIER_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(HIER_DIR)/synth.log
.PHONY: hierarchy

# Cells by threshold voltage and timing of the synthesized netlist at the slow corner, one run for each mode.
synth-report:
	@test -f $(BUILD_DIR)/1_synth.v || { echo "no netlist yet: run make synth first"; exit 1; }
	@mkdir -p $(BUILD_DIR)/reports/synth
	@awk '$$1 ~ /_ASAP7_75t_(R|L|SL)$$/ { n = split($$1, part, "_"); vt[part[n]]++; all++ } \
	      $$1 ~ /^fake/ { macros++ } \
	      END { printf "cells %d (RVT %d, LVT %d, SLVT %d, %.1f%% SLVT), macros %d\n", \
	            all, vt["R"], vt["L"], vt["SL"], 100 * vt["SL"] / all, macros }' \
	  $(BUILD_DIR)/1_synth.v | tee $(BUILD_DIR)/reports/synth/vt.txt
	@for mode in $(MODES); do \
	  NETLIST=$(BUILD_DIR)/1_synth.v DESIGN=$(DESIGN) MODE=$$mode SDC=constraints/$(DESIGN).$$mode.sdc \
	    REPORT=$(BUILD_DIR)/reports/synth/timing_$$mode.txt LIBS="$(SLOW_SEQ_LIBS) $(SLOW_LOGIC_LIBS) $(MACRO_LIBS)" \
	    $(call pnr_command,tools/timing_report.tcl,$(BUILD_DIR)/reports/synth/timing_$$mode.log) > /dev/null || exit 1; \
	  grep -E '^(MODE|wns|tns|worst)' $(BUILD_DIR)/reports/synth/timing_$$mode.txt; \
	done
.PHONY: synth-report

# HAND-OFF VIEWS
# LEF abstract, a timing model and parasitics for each corner, the final netlist, GDS, the SDC of each mode and
# the scan description. The corner sessions come first, since each mode's SDC is resolved on their parasitics.
VIEWS_DIR := $(BUILD_DIR)/views

# The scan description gives the chains, their elements and the test protocol of the final layout. It is
# remade only when the database, the generator or the test modes' constraints change, and make scan-sim
# simulates the final netlist against it. The chain table of doc/test.rst is written with it.
SCAN_DESCRIPTION := $(VIEWS_DIR)/$(GRADE).scan
SCAN_TABLE := $(VIEWS_DIR)/scan_chains.inc
SCAN_SDC := constraints/$(DESIGN).shift.sdc constraints/$(DESIGN).capture.sdc

$(VIEWS_DIR)/scan.sha: FORCE
	@test -s $(BUILD_DIR)/final.odb || { echo "FAIL scan-description: no final database $(BUILD_DIR)/final.odb"; exit 1; }
	$(call stamp,scan_description,$(BUILD_DIR)/final.odb scripts/scan_description.tcl flow/settings.tcl $(SCAN_SDC))

$(SCAN_DESCRIPTION) $(SCAN_TABLE) &: $(VIEWS_DIR)/scan.sha
	@echo "scan description: scripts/scan_description.tcl, log in $(VIEWS_DIR)/scan_description.log"
	@LAYOUT=$(BUILD_DIR)/final.odb SCAN_DESCRIPTION=$(SCAN_DESCRIPTION) SCAN_TABLE=$(SCAN_TABLE) \
	  SHIFT_SDC=constraints/$(DESIGN).shift.sdc CAPTURE_SDC=constraints/$(DESIGN).capture.sdc \
	  $(call pnr_command,scripts/scan_description.tcl,$(VIEWS_DIR)/scan_description.log) > /dev/null \
	  || { tail -5 $(VIEWS_DIR)/scan_description.log; echo "FAIL scan-description: see $(VIEWS_DIR)/scan_description.log"; exit 1; }
	@tail -1 $(VIEWS_DIR)/scan_description.log

scan-description: $(SCAN_DESCRIPTION)
.PHONY: scan-description

# The scan description reads the final database, so the two are made in order under make -j.
.NOTPARALLEL: views
views: $(FINAL) $(SCAN_DESCRIPTION)
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/$(GRADE).* $(VIEWS_DIR)/$(GRADE)_*
	@for corner in slow fast; do \
	  echo "views: $$corner corner, log in $(VIEWS_DIR)/views_$$corner.log"; \
	  CORNER=$$corner $(call pnr_command,flow/views.tcl,$(VIEWS_DIR)/views_$$corner.log) > /dev/null \
	    || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	@for mode in $(MODES); do \
	  echo "views: $$mode constraints, log in $(VIEWS_DIR)/views_$$mode.log"; \
	  MODE=$$mode $(call pnr_command,flow/views.tcl,$(VIEWS_DIR)/views_$$mode.log) > /dev/null \
	    || { tail -20 $(VIEWS_DIR)/views_$$mode.log; exit 1; }; \
	done
	cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/$(GRADE).gds
	cp $(BUILD_DIR)/final.v $(VIEWS_DIR)/$(GRADE).v
	@for view in $(GRADE).lef $(GRADE)_slow.lib $(GRADE)_fast.lib $(GRADE)_slow.spef $(GRADE)_fast.spef \
	    $(MODES:%=$(GRADE).%.sdc); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "views: $(VIEWS_DIR)/$$view was not written"; exit 1; }; \
	done
	@ls $(VIEWS_DIR)

# The interface views that the repository keeps in views/, and the chain table of the test notes, renewed from
# the last build after a new layout.
INTERFACE_VIEWS := $(GRADE).lef $(GRADE)_slow.lib $(GRADE)_fast.lib $(MODES:%=$(GRADE).%.sdc)
CHAIN_TABLE_psp_detector := doc/scan_chains.inc
CHAIN_TABLE_psp_detector_1250mhz := doc/scan_chains_1250mhz.inc

update-views:
	@for view in $(INTERFACE_VIEWS); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "no $(VIEWS_DIR)/$$view: run make views first"; exit 1; }; \
	done
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(INTERFACE_VIEWS)) views/
	cp $(SCAN_TABLE) $(CHAIN_TABLE_$(GRADE))
.PHONY: update-views

# PICTURE
# The routed layout of each grade for the README, the floorplan notes and the release notes, drawn by OpenROAD.
PICTURE_psp_detector := doc/images/routed.png
PICTURE_psp_detector_1250mhz := doc/images/routed_1250mhz.png

picture: $(FINAL)
	DEF_FILE=$(BUILD_DIR)/final.def IMAGE_FILE=$(PICTURE_$(GRADE)) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/picture.log; exit 1; }

# The placed design for the floorplan notes (doc/images/placement.png).
placement-picture: $(BUILD_DIR)/5_place.def
	DEF_FILE=$(BUILD_DIR)/5_place.def IMAGE_FILE=doc/images/placement.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl > $(BUILD_DIR)/placement_picture.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/placement_picture.log; exit 1; }
.PHONY: picture placement-picture

# Static drop maps of both rails with the bumps (doc/images/drop_VDD.png, drop_VSS.png), drawn from the node
# voltages of the sign-off's ir check.
IR_REPORTS ?= $(BUILD_DIR)/signoff/ir

drop-maps:
	@for net in VDD VSS; do \
	  test -s $(IR_REPORTS)/$$net.voltage.csv || { echo "no node voltages $(IR_REPORTS)/$$net.voltage.csv"; exit 1; }; \
	  python3 scripts/drop_map.py $(IR_REPORTS)/$$net.voltage.csv --net $$net --sources $(BUILD_DIR)/power_sources.toml \
	    --die $$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000 }' $(BUILD_DIR)/final.def) \
	    --image doc/images/drop_$$net.png || exit 1; \
	done
.PHONY: drop-maps

# SIGN-OFF
# The whole sign-off command on the grade's final layout, then the project's own checks. With RECORD=1 the run
# also writes its main figures to runs/signoff.csv, which later runs are held to.
# Its verdict is kept while the own checks run, and make fails if either failed.
signoff-grade: views
	status=0; \
	signoff run signoff/$(GRADE).toml --out $(BUILD_DIR)/signoff -j $(THREADS) $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k slack check-floorplan scan-sim four-state slvt-share clock-report scan-enable macro-spacing view-check macro-power || status=1; \
	exit $$status

.PHONY: views signoff-grade

# OWN CHECKS
# Slack of the latest layout in each mode (setup at the slow corner, hold at the fast one), held against
# signoff/pending: the final database once the flow has written it, else the last stage's. Clocks are
# propagated once the trees are built, and routed wires are extracted (flow/settings.tcl, TIMING OF A LAYOUT).
# The floorplan and scan targets of the placed design.
SLACK_LAYOUT = $(lastword $(wildcard $(BUILD_DIR)/[2-9]_*.odb) $(wildcard $(BUILD_DIR)/final.odb))

slack:
	@test -n "$(SLACK_LAYOUT)" || { echo "no layout database yet: run make place first"; exit 1; }
	@mkdir -p $(BUILD_DIR)/reports
	@rm -f $(BUILD_DIR)/reports/slack.txt
	@for mode in $(MODES); do \
	  LAYOUT=$(SLACK_LAYOUT) MODE=$$mode REPORT=$(BUILD_DIR)/reports/slack.txt \
	    $(call pnr_command,scripts/stage_slack.tcl,$(BUILD_DIR)/reports/slack_$$mode.log) > /dev/null || exit 1; \
	  grep -h -E '^\S+ read with|timed on' $(BUILD_DIR)/reports/slack_$$mode.log \
	    || { echo "FAIL slack: $(BUILD_DIR)/reports/slack_$$mode.log does not say how clocks and wires were timed"; exit 1; }; \
	done
	@echo "slack of $(notdir $(SLACK_LAYOUT)):"
	python3 scripts/check_slack.py $(BUILD_DIR)/reports/slack.txt signoff/pending $(GRADE)

check-floorplan: $(BUILD_DIR)/5_place.odb
	@mkdir -p $(BUILD_DIR)/reports
	$(call pnr_command,scripts/check_floorplan.tcl,$(BUILD_DIR)/reports/check_floorplan.log) > /dev/null \
	  || { grep -E '^(PASS|FAIL|floorplan)' $(BUILD_DIR)/reports/check_floorplan.log; exit 1; }
	@grep -E '^(FAIL|floorplan)' $(BUILD_DIR)/reports/check_floorplan.log

# Scan shift and reset state of the final netlist in the simulator, with cell models made from the kit's
# Liberty; the SLVT share of the final netlist; clock trees of the final database. Each prints PASS or FAIL.
include tools/simulation.mk

CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_THREADS := 3
CELL_MODELS = $(CHECKS_DIR)/cells.v
MODEL_LIBS := $(LAYOUT_SEQ_LIBS) $(SLOW_LOGIC_LIBS)
BLOCK_MODELS := $(wildcard models/*.sv)
MODEL_PACKAGE := tb/bench_models.sv
SLVT_LIMIT := 25

# The models are remade only when the netlist or the generator changes. They leave out the macros and the
# cells that have a model of their own in models/.
$(CHECKS_DIR)/cells.sha: FORCE
	@test -s $(BUILD_DIR)/final.v || { echo "FAIL $(CHECK): no final netlist $(BUILD_DIR)/final.v"; exit 1; }
	$(call stamp,liberty_models $(MODEL_LIBS),$(BUILD_DIR)/final.v scripts/liberty_models.py)

$(CELL_MODELS): $(CHECKS_DIR)/cells.sha
	@python3 scripts/liberty_models.py --netlist $(BUILD_DIR)/final.v --skip $(notdir $(basename $(BLOCK_MODELS))) \
	  --out $@ $(MODEL_LIBS) \
	  || { echo "FAIL $(CHECK): no cell models for the final netlist"; exit 1; }

scan-sim: CHECK = scan-sim
scan-sim: SCAN_DIR = $(CHECKS_DIR)/scan
scan-sim: SHIFT_PLUSARGS = +pattern=$(SCAN_DIR)/pattern.hex +cycles=$$cycles
scan-sim: $(CELL_MODELS) $(SCAN_DESCRIPTION)
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_shift.py prepare --description $(SCAN_DESCRIPTION) --netlist $(BUILD_DIR)/final.v \
	  --plan $(SCAN_DIR)/plan.txt --pattern $(SCAN_DIR)/pattern.hex --probes $(SCAN_DIR)/probes.sv
	@printf '%s\n' tb/scan_shift_tb.sv $(SCAN_DIR)/probes.sv $(BUILD_DIR)/final.v $(CELL_MODELS) $(MODEL_PACKAGE) \
	  $(BLOCK_MODELS) > $(SCAN_DIR)/files.f
	@cycles=$$(awk '$$1 == "cycles" { print $$2 }' $(SCAN_DIR)/plan.txt); \
	  $(call sim_command,scan_shift_tb,$(SCAN_DIR)/files.f,$(SCAN_DIR)/shift.log,$(SHIFT_PLUSARGS),$(CHECK_THREADS)) \
	  || { tail -5 $(SCAN_DIR)/shift.log || true; \
	       echo "FAIL scan-sim: the shift simulation did not run, see $(SCAN_DIR)/shift.log"; exit 1; }
	@python3 scripts/scan_shift.py check --description $(SCAN_DESCRIPTION) --log $(SCAN_DIR)/shift.log \
	  --report $(SCAN_DIR)/report.txt

four-state: CHECK = four-state
four-state: RESET_DIR = $(CHECKS_DIR)/reset
four-state: $(CELL_MODELS)
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' tb/reset_state_tb.sv $(BUILD_DIR)/final.v $(CELL_MODELS) $(MODEL_PACKAGE) $(BLOCK_MODELS) > $(RESET_DIR)/files.f
	@$(call sim_command,reset_state_tb,$(RESET_DIR)/files.f,$(RESET_DIR)/reset.log,,$(CHECK_THREADS)) \
	  || { tail -5 $(RESET_DIR)/reset.log || true; \
	       echo "FAIL four-state: the reset simulation did not run, see $(RESET_DIR)/reset.log"; exit 1; }
	@grep -E '^(OUTPUT|DATA|FAIL|PASS)' $(RESET_DIR)/reset.log | head -40 || true
	@grep -q '^PASS four-state' $(RESET_DIR)/reset.log && ! grep -q '^FAIL' $(RESET_DIR)/reset.log \
	  || { echo "FAIL four-state: a control output was x, z or high, or the run gave no verdict"; exit 1; }

slvt-share:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/vt_share.py --limit $(SLVT_LIMIT) --report $(CHECKS_DIR)/vt_share.txt $(BUILD_DIR)/final.v

# Our M4 wire ends against the macros' M4 supply rails, at the layer's end-to-end spacing. The GDS holds the
# macros as empty cells, so the rails come from their LEF.
macro-spacing:
	@test -s $(BUILD_DIR)/final.gds || { echo "FAIL macro-spacing: no final GDS $(BUILD_DIR)/final.gds"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	$${PYTHON_EXE:-python3} scripts/macro_pin_spacing.py $(BUILD_DIR)/final.gds --macros fakeregfile_128x64 fakeram7_256x32 \
	  --platform $(PLATFORM_DIR) --report $(CHECKS_DIR)/macro_spacing.txt

# The report times every mode at every corner in sessions of their own, on the extracted wires.
clock-report: THREADS := $(CHECK_THREADS)
clock-report: CLOCK_DIR = $(CHECKS_DIR)/clock
clock-report:
	@test -s $(BUILD_DIR)/final.odb || { echo "FAIL clock-report: no final database $(BUILD_DIR)/final.odb"; exit 1; }
	@mkdir -p $(CLOCK_DIR)
	@LAYOUT=$(BUILD_DIR)/final.odb REPORT=$(CLOCK_DIR)/clock_report.txt ROUTED_ONLY=1 \
	  $(call pnr_command,scripts/clock_report.tcl,$(CLOCK_DIR)/clock_report.log) > /dev/null \
	  || { grep -E 'UNREACHED|[Ff]ailed|[Ee]rror|UNREAD' $(CLOCK_DIR)/clock_report.log | head -20 || true; \
	       grep -s -E '^FAIL clock-report' $(CLOCK_DIR)/clock_report.txt || true; \
	       echo "FAIL clock-report: see $(CLOCK_DIR)/clock_report.log"; exit 1; }
	@grep -E '^\S+ +\S+ +\S+ +(sinks|setup skew)' $(CLOCK_DIR)/clock_report.txt
	@grep -E '^PASS clock-report' $(CLOCK_DIR)/clock_report.txt \
	  || { echo "FAIL clock-report: the report has no summary"; exit 1; }

# Every scan flop's and clock gate's SE pin timed from scan_en in shift mode, on the final database with the
# views' parasitics.
scan-enable: THREADS := $(CHECK_THREADS)
scan-enable:
	@test -s $(BUILD_DIR)/final.odb || { echo "FAIL scan-enable: no final database $(BUILD_DIR)/final.odb"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@REPORT=$(CHECKS_DIR)/scan_enable.txt SHIFT_SDC=constraints/$(DESIGN).shift.sdc \
	  $(call pnr_command,scripts/scan_enable_report.tcl,$(CHECKS_DIR)/scan_enable.log) > /dev/null \
	  || { grep -s -E '^FAIL|UNTIMED' $(CHECKS_DIR)/scan_enable.txt | head -12 || true; \
	       echo "FAIL scan-enable: see $(CHECKS_DIR)/scan_enable.log"; exit 1; }
	@grep -E '^(slow|fast) ' $(CHECKS_DIR)/scan_enable.txt
	@tail -1 $(CHECKS_DIR)/scan_enable.txt

# Each macro's power on the workload, from the instance power report of the last sign-off run, against the
# figure that the specification assumes for it.
POWER_REPORT ?= $(BUILD_DIR)/signoff/power/instances.tsv

macro-power:
	@test -s $(POWER_REPORT) || { echo "FAIL macro-power: no instance power report $(POWER_REPORT)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@status=0; python3 scripts/macro_power.py $(POWER_REPORT) --least fakeregfile_128x64 3.0 \
	  --least fakeram7_256x32 2.0 > $(CHECKS_DIR)/macro_power.txt || status=1; \
	  tail -3 $(CHECKS_DIR)/macro_power.txt; exit $$status

# The abstract and the timing model around the block alone against the final database with its parasitics, in
# a session of its own for each side and corner: port slacks of the functional SDC, the ports on their edges,
# the obstructions and the supply pins under the bumps. Each mode's SDC is then read alone on the final database.
VIEW_TOLERANCE := 5.0

view-check: THREADS := $(CHECK_THREADS)
view-check: VIEW_CHECK_DIR = $(CHECKS_DIR)/views
view-check:
	@for view in $(GRADE).lef $(GRADE)_slow.lib $(GRADE)_fast.lib $(GRADE)_slow.spef $(GRADE)_fast.spef \
	    $(MODES:%=$(GRADE).%.sdc); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "FAIL view-check: no $(VIEWS_DIR)/$$view, run make views"; exit 1; }; \
	done
	@mkdir -p $(VIEW_CHECK_DIR)
	@python3 scripts/view_check.py prepare --sdc $(VIEWS_DIR)/$(GRADE).func.sdc --lib $(VIEWS_DIR)/$(GRADE)_slow.lib \
	  --dir $(VIEW_CHECK_DIR)
	@for corner in slow fast; do for side in budget flat views; do \
	  rm -f $(VIEW_CHECK_DIR)/$$side.$$corner.txt; \
	  CHECK_CORNER=$$corner CHECK_SIDE=$$side CHECK_DIR=$(VIEW_CHECK_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	    $(call pnr_command,scripts/view_check.tcl,$(VIEW_CHECK_DIR)/$$side.$$corner.log) > /dev/null \
	    && test -s $(VIEW_CHECK_DIR)/$$side.$$corner.txt \
	    || { tail -5 $(VIEW_CHECK_DIR)/$$side.$$corner.log | cut -c1-300; \
	         echo "FAIL view-check: the $$side session at the $$corner corner failed"; exit 1; }; \
	done; done
	@for mode in $(MODES); do \
	  rm -f $(VIEW_CHECK_DIR)/mode.$$mode.slow.txt; \
	  CHECK_CORNER=slow CHECK_SIDE=mode CHECK_MODE=$$mode CHECK_DIR=$(VIEW_CHECK_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	    $(call pnr_command,scripts/view_check.tcl,$(VIEW_CHECK_DIR)/mode.$$mode.slow.log) > /dev/null \
	    && test -s $(VIEW_CHECK_DIR)/mode.$$mode.slow.txt \
	    || { tail -5 $(VIEW_CHECK_DIR)/mode.$$mode.slow.log | cut -c1-300; \
	         echo "FAIL view-check: the $$mode constraints did not read at the slow corner"; exit 1; }; \
	done
	@python3 scripts/view_check.py compare --views $(VIEWS_DIR) --dir $(VIEW_CHECK_DIR) --lef $(VIEWS_DIR)/$(GRADE).lef \
	  --netlist $(VIEWS_DIR)/$(GRADE).v --sources flow/power_sources.toml --tolerance $(VIEW_TOLERANCE) --modes $(MODES) \
	  --grade $(GRADE) --clk-period $(CLK_PERIOD_PS) \
	  --report $(VIEW_CHECK_DIR)/report.txt

.PHONY: scan-sim four-state slvt-share clock-report scan-enable macro-spacing macro-power view-check

# FAULTS
# The sign-off's fault entries damage built files in its own copy of the project. These damage the database
# that DATABASE names, and run on no database by default: a clock net cut, one input buffer mirrored in the
# placed database, and one delay cell ahead of the clock pin of the flop with the least hold slack.
define damage_target
$(1): THREADS := $$(CHECK_THREADS)
$(1):
	@test -n "$$(DATABASE)" || { echo "DATABASE must name the database to damage"; exit 1; }
	@DATABASE=$$(DATABASE) $$(call pnr_command,tests/faults/$(2).tcl,$$(DATABASE).$(2).log) > /dev/null \
	  || { tail -5 $$(DATABASE).$(2).log; exit 1; }
	@grep '^$(3) ' $$(DATABASE).$(2).log
endef

$(eval $(call damage_target,cut-clock-net,cut_clock_net,cut))
$(eval $(call damage_target,mirror-macro,mirror_macro,mirrored))
$(eval $(call damage_target,delay-clock-pin,delay_clock_pin,delayed))

.PHONY: cut-clock-net mirror-macro delay-clock-pin

# FUNCTION CHECKS OF THE SIGN-OFF
function:
	signoff run signoff/$(GRADE).toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff_function -j $(THREADS)

# CONTINUOUS INTEGRATION
# The sign-off's function checks, the flow from RTL to GDS, the early sign-off on the placed design, the
# floorplan and scan check, slack of the finished layout against the pending list, equivalence of the finished
# netlist with the RTL, and the own checks of the final netlist and GDS.
ci-grade: function
	$(MAKE) final
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) slack
	$(MAKE) equivalence
	$(MAKE) -k scan-sim four-state slvt-share clock-report macro-spacing

.PHONY: slack check-floorplan function ci-grade

clean:
	rm -rf $(BUILD_DIR)
.PHONY: clean
