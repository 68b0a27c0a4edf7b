# ============================================================================
# Makefile : oahu_sfd build, flow and checks
# ============================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
export PDK_ROOT FLOW_HOME
SAMPLE_BITS ?= 1
RUN         ?= main
THREADS     ?= 8
ITERATIONS  ?= 50

SRAM        := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELLS       := build/cells
SRAM_VIEWS  := build/flow/sram
WORK        := $(CURDIR)/build/flow/$(RUN)
RESULTS     := $(WORK)/results/sky130hd/oahu_sfd/base
REPORTS     := $(WORK)/reports/sky130hd/oahu_sfd/base
LOGS        := $(WORK)/logs/sky130hd/oahu_sfd/base
PLACED      := $(RESULTS)/3_place.odb

ORFS = env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/oahu_sfd/config.mk WORK_HOME=$(WORK) SAMPLE_BITS=$(SAMPLE_BITS) \
       $(if $(filter scratch,$(RUN)),SCRATCH=1)
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: placed-exists cells check-cells sram-views synth floorplan place cts groute route final probe-groute flow timing \
        picture picture-final detours congestion guide-map final-exists signed-exists views check-netlists hold-area scan-enable-check check-final-floorplan signoff \
        check-floorplan early ci-flow scratch clean-flow

# ============================================================================
# Approved cells
# ============================================================================

cells: $(CELLS)/approved.txt

$(CELLS)/approved.txt: scripts/approved_cells.py
	$(PYTHON) scripts/approved_cells.py derive --out $(CELLS)

# The check must reject the bad netlist before it is trusted on the flow's.
check-cells: cells
	@if $(PYTHON) scripts/approved_cells.py check tests/cases/approved_bad.v; then \
	    echo "check-cells: approved_bad.v passed, so the check is broken"; exit 1; fi
	$(PYTHON) scripts/approved_cells.py check $(wildcard $(RESULTS)/1_2_yosys.v) $(wildcard $(PLACED))

# ============================================================================
# Run-time SRAM views
# ============================================================================

# The LEF gets antenna gate area on every input, and the Liberty loses the
# 0.04 ns slew limit that no cell meets (the SDC holds those pins instead).
sram-views: $(SRAM_VIEWS)/$(SRAM).lef $(SRAM_VIEWS)/$(SRAM).lib

$(SRAM_VIEWS)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(SRAM_VIEWS)/$(SRAM).lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# ============================================================================
# Flow stages
# ============================================================================

RTL       := $(if $(filter scratch,$(RUN)),build/flow/scratch/scratch.sv,$(wildcard rtl/oahu_sfd.sv rtl/sfd_*.sv))
STAMPS    := $(WORK)/stamps
CTS       := $(RESULTS)/4_cts.odb
GROUTED   := $(RESULTS)/5_1_grt.odb
ROUTED    := $(RESULTS)/5_route.odb
FINAL     := $(RESULTS)/6_final.odb
FINAL_GDS := $(RESULTS)/6_final.gds

# Settings of one stage: the config.mk sections under the given titles, without
# their comments and blank lines, so that a comment reruns nothing
settings = awk -v titles='$(1)' -f flow/lib/settings.awk flow/oahu_sfd/config.mk

# A stage runs again when the content of its inputs changes, not their dates,
# so a new checkout over a kept build folder reuses every stage still valid.
define stage-inputs
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ $(2); } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage-inputs,synth,cat $(RTL) flow/oahu_sfd/synth.tcl constraints/oahu_sfd.sdc $(CELLS)/dont_use.txt; \
    $(call settings,Libraries|Synthesis|Run); echo $(SAMPLE_BITS)))
$(eval $(call stage-inputs,floorplan,cat flow/oahu_sfd/outline.tcl flow/oahu_sfd/setup.tcl flow/oahu_sfd/floorplan.tcl \
    flow/oahu_sfd/scan_replace.tcl flow/oahu_sfd/macros.tcl flow/oahu_sfd/tapcell.tcl flow/oahu_sfd/pdn.tcl \
    flow/lib/geometry.tcl; $(call settings,Floorplan|Repair|Run)))
$(eval $(call stage-inputs,place,cat flow/oahu_sfd/sram_pins.tcl flow/oahu_sfd/sram_release.tcl flow/oahu_sfd/scan_enable_tree.tcl flow/oahu_sfd/sram_buffers.tcl flow/oahu_sfd/pins.tcl flow/oahu_sfd/scan.tcl flow/oahu_sfd/place.tcl \
    flow/oahu_sfd/place_seed.tcl flow/oahu_sfd/place_plan.txt flow/oahu_sfd/setup.tcl; \
    $(call settings,Placement|Repair|Run); echo $(PLACE_DENSITY)))
$(eval $(call stage-inputs,cts,cat flow/oahu_sfd/clock_setup.tcl flow/oahu_sfd/transport.tcl flow/oahu_sfd/clock_tree.tcl flow/oahu_sfd/clock.tcl flow/oahu_sfd/hold_local.tcl; $(call settings,Clock tree and repair|Repair|Run)))
$(eval $(call stage-inputs,groute,cat flow/oahu_sfd/route.tcl flow/oahu_sfd/straighten.tcl flow/oahu_sfd/clock_tree.tcl flow/oahu_sfd/antenna.tcl; $(call settings,Routing|Repair|Run)))
$(eval $(call stage-inputs,route,$(call settings,Routing|Run)))
$(eval $(call stage-inputs,finish,$(call settings,Finish|Run)))
$(eval $(call stage-inputs,eco,cat flow/oahu_sfd/eco.tcl flow/oahu_sfd/eco_extract.tcl flow/oahu_sfd/route.tcl flow/oahu_sfd/setup.tcl \
    constraints/oahu_sfd.sdc $(CELLS)/dont_use.txt $(FINAL); $(call settings,Libraries|Repair|Routing|Finish|Run|ECO)))

.PHONY: FORCE
FORCE:

# The derived cell list is an input of synthesis.
$(STAMPS)/synth.sha: | cells

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(PLACED)
cts: $(CTS)
groute: $(GROUTED)
route: $(ROUTED)
final: $(FINAL_GDS)

# The flow's own targets check dates, so each stage calls its do- target.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha | cells sram-views
	$(ORFS) clean_synth synth
	@grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt | tail -2 | tee $(REPORTS)/synth_count.txt

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan do-floorplan

$(PLACED): $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) clean_place do-place

$(CTS): $(PLACED) $(STAMPS)/cts.sha
	$(ORFS) clean_cts do-cts

$(GROUTED): $(CTS) $(STAMPS)/groute.sha
	$(ORFS) clean_route do-5_1_grt

# Detailed routing runs alone, on 12 threads.
$(ROUTED): $(GROUTED) $(STAMPS)/route.sha
	NUM_CORES=12 $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FINAL_GDS): $(ROUTED) $(STAMPS)/finish.sha
	$(ORFS) clean_finish do-finish do-gds

# ECO on the routed database, written as the variant eco beside base
ECO_RESULTS       := $(WORK)/results/sky130hd/oahu_sfd/eco
ECO_GDS           := $(ECO_RESULTS)/6_final.gds
ECO_ROUTE_THREADS ?= 8
ECO_THREADS       ?= 4

.PHONY: eco
eco: $(ECO_GDS)

# The ECO starts from the final database, which the flow builds first where it
# is missing or out of date; the stamp holds that database, so a new one
# brings a new ECO. Only detailed routing takes ECO_ROUTE_THREADS (8, so that a
# sign-off run fits beside it).
$(STAMPS)/eco.sha: | $(FINAL_GDS)

$(ECO_GDS): $(STAMPS)/eco.sha $(FINAL_GDS)
	$(ORFS) FLOW_VARIANT=eco clean_finish
	NUM_CORES=$(ECO_ROUTE_THREADS) ECO_THREADS=$(ECO_THREADS) ECO_BASE=$(FINAL) \
	    $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/oahu_sfd/eco.tcl RUN_LOG_NAME_STEM=5_eco run
	NUM_CORES=$(ECO_THREADS) $(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	@grep -E "^(setup|hold|max)" $(WORK)/reports/sky130hd/oahu_sfd/eco/eco.rpt

# Before the clock tree, only to judge congestion
probe-groute: placed-exists
	set -o pipefail; ITERATIONS=$(ITERATIONS) ODB=$(PLACED) ROUTED=$(RESULTS)/3_probe_grt.odb CONGESTION=$(REPORTS)/probe_congestion.rpt \
	    $(OPENROAD) flow/lib/groute.tcl 2>&1 | tee $(LOGS)/probe_groute.log

flow: place timing picture check-floorplan

scratch:
	$(MAKE) RUN=scratch place

clean-flow:
	rm -rf $(WORK)

# ============================================================================
# Reports
# ============================================================================

# Reports read the database as built and never start the flow again.
placed-exists:
	@test -f $(PLACED) || { echo "no placed database $(PLACED): run make place"; exit 1; }

timing: placed-exists
	@mkdir -p $(REPORTS)
	for mode in func shift; do \
	    MODE=$$mode ODB=$(PLACED) REPORT=$(REPORTS)/placed_timing_$$mode.rpt $(OPENROAD) flow/lib/report_timing.tcl \
	        > $(LOGS)/placed_timing_$$mode.log 2>&1 || exit 1; \
	    grep -E "^(mode|wns|tns|hold_wns)" $(REPORTS)/placed_timing_$$mode.rpt; done

picture: placed-exists
	ODB=$(PLACED) IMAGE=$(REPORTS)/placed.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/lib/picture.tcl

picture-final: signed-exists
	ODB=$(SIGNED) IMAGE=$(REPORTS)/final.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/picture.tcl

# Routed nets far longer than their pins, on the signed database
detours: signed-exists
	ODB=$(SIGNED) OUT=$(REPORTS)/detours.txt $(OPENROAD) scripts/detours.tcl

congestion:
	@test -f $(GROUTED) || { echo "run make groute first"; exit 1; }
	ODB=$(GROUTED) IMAGE=$(REPORTS)/congestion.png HEATMAP=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/lib/picture.tcl

# Detours and demand of the global routes (guides), with a demand map
guide-map:
	@test -f $(RESULTS)/route.guide -a -f $(GROUTED) || { echo "run make groute first"; exit 1; }
	ODB=$(GROUTED) OUT=$(REPORTS)/macro_outlines.txt $(OPENROAD) flow/lib/macro_outlines.tcl > /dev/null
	set -o pipefail; $(PYTHON) scripts/route_guides.py $(RESULTS)/route.guide --macros $(REPORTS)/macro_outlines.txt \
	    --map $(REPORTS)/guide_map.png | tee $(REPORTS)/guide_detours.txt

check-floorplan: placed-exists
	ODB=$(PLACED) FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CONFIG=flow/oahu_sfd/config.mk \
	    $(OPENROAD) scripts/check_floorplan.tcl

early: placed-exists
	signoff run signoff/oahu_sfd.toml --early $(PLACED)

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS   := build/views
NOTCH   := $(shell echo 'source flow/oahu_sfd/outline.tcl; namespace eval outline { \
               puts "$$notch_x $$notch_y $$die_width $$die_height" }' | tclsh)
CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80

final-exists:
	@test -f $(FINAL) -a -f $(FINAL_GDS) || { echo "no final database $(FINAL): run make final"; exit 1; }

# The hand-off database is the ECO's: sign-off, the own checks and the views read it.
SIGNED     := $(ECO_RESULTS)/6_final.odb
SIGNED_GDS := $(ECO_GDS)

signed-exists:
	@test -f $(SIGNED) -a -f $(SIGNED_GDS) || { echo "no ECO database $(SIGNED): run make eco"; exit 1; }

include flow/views/views.mk

# ============================================================================
# Own checks on the final database
# ============================================================================

NETLISTS := $(RESULTS)/1_2_yosys.v $(PLACED) $(CTS) $(GROUTED) $(FINAL) $(wildcard $(SIGNED))

check-netlists: cells
	@if $(PYTHON) scripts/approved_cells.py check tests/cases/approved_bad.v; then \
	    echo "check-netlists: approved_bad.v passed, so the check is broken"; exit 1; fi
	$(PYTHON) scripts/approved_cells.py check $(NETLISTS)

# The check must fail on a database whose hold cells exceed a 0.1% share, and
# with every class of hold cell left out, so that each is named nowhere.
hold-area: signed-exists
	@if ODB=$(SIGNED) LIMIT_PCT=0.1 $(OPENROAD) scripts/hold_area.tcl > /dev/null 2>&1; then \
	    echo "hold-area: a 0.1% limit passed, so the check is broken"; exit 1; fi
	@if ODB=$(SIGNED) HOLD_CLASSES_DROP="repair_timing hold_local eco_hold eco_hold2 delay_cell" \
	        $(OPENROAD) scripts/hold_area.tcl > /dev/null 2>&1; then \
	    echo "hold-area: no hold class passed, so the check is broken"; exit 1; fi
	ODB=$(SIGNED) $(OPENROAD) scripts/hold_area.tcl

# Shift-mode pairings of scan_en at every SCE pin on the slow extraction. The
# check must fail on constraints without the false paths of the other clock.
SCAN_EN_BAD := build/scan_enable_bad

scan-enable-check: signed-exists sram-views
	@rm -rf $(SCAN_EN_BAD) && mkdir -p $(SCAN_EN_BAD)
	sed '/-through \[get_ports scan_en\]/d' constraints/oahu_sfd.sdc > $(SCAN_EN_BAD)/oahu_sfd.sdc
	@if cmp -s constraints/oahu_sfd.sdc $(SCAN_EN_BAD)/oahu_sfd.sdc; then \
	    echo "scan-enable-check: the bad constraints equal the real ones"; exit 1; fi
	@if SDC=$(SCAN_EN_BAD)/oahu_sfd.sdc ODB=$(SIGNED) SPEF=$(ECO_RESULTS)/eco_slow.spef SRAM_LIB=$(SRAM_VIEWS)/$(SRAM).lib \
	        $(OPENROAD) scripts/scan_enable_check.tcl > $(SCAN_EN_BAD)/check.log 2>&1; then \
	    echo "scan-enable-check: the bad constraints passed, so the check is broken"; exit 1; fi
	ODB=$(SIGNED) SPEF=$(ECO_RESULTS)/eco_slow.spef SRAM_LIB=$(SRAM_VIEWS)/$(SRAM).lib \
	    $(OPENROAD) scripts/scan_enable_check.tcl

check-final-floorplan: signed-exists
	ODB=$(SIGNED) FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CONFIG=flow/oahu_sfd/config.mk \
	    $(OPENROAD) scripts/check_floorplan.tcl

# ============================================================================
# Sign-off
# ============================================================================

# Everything from a clean checkout to GDS and the ECO, then the command and the
# own checks on the ECO database.
# Each step runs even when an earlier one fails, and the target fails at the end.
signoff: eco
	@failed=""; \
	signoff run signoff/oahu_sfd.toml --out build/signoff/oahu_sfd || failed="$$failed signoff"; \
	for target in check-netlists hold-area scan-enable-check check-floorplan check-final-floorplan scan-sim scan-sim-bad reset-sim reset-sim-bad \
	        views views-place-check views-place-check-bad views-timing-check views-timing-check-bad; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	echo "make signoff: failed:$${failed:- none}"; test -z "$$failed"

# ============================================================================
# Continuous integration
# ============================================================================

# CI runs the flow through global placement and legalizes it without design
# repair (ci_place.tcl). A constraint that matches nothing only warns in
# OpenSTA, so the log is read.
CI_PLACED := $(RESULTS)/3_ci_placed.odb

# Without timing-driven placement, whose virtual repair takes most of the
# 48 minutes of global placement: the checks below judge constraints, cells,
# floorplan and scan, not timing.
ci-flow: floorplan
	$(ORFS) GPL_TIMING_DRIVEN=0 clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ODB=$(RESULTS)/3_3_place_gp.odb OUT=$(CI_PLACED) $(OPENROAD) flow/lib/ci_place.tcl > $(LOGS)/ci_place.log 2>&1 \
	    || { tail -n 20 $(LOGS)/ci_place.log; exit 1; }
	for mode in func shift; do \
	    MODE=$$mode ODB=$(CI_PLACED) $(OPENROAD) flow/lib/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks_$$mode.log; \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	    ! grep -E "STA-[0-9]+.*(not found|matched nothing)" $(LOGS)/ci_checks_$$mode.log || exit 1; done
	@if $(PYTHON) scripts/approved_cells.py check tests/cases/approved_bad.v; then \
	    echo "ci-flow: approved_bad.v passed, so the check is broken"; exit 1; fi
	$(PYTHON) scripts/approved_cells.py check $(RESULTS)/1_2_yosys.v $(CI_PLACED)
	ODB=$(CI_PLACED) FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CONFIG=flow/oahu_sfd/config.mk \
	    $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/oahu_sfd.toml --early $(CI_PLACED)

# Everything that runs on every landing: model tests, the sign-off groups that
# need only the sources, and the flow through global placement
ci:
	bash scripts/ci.sh

# ============================================================================
# Scan shift and reset simulations
# ============================================================================

ODB         ?= $(SIGNED)
SCAN_DIR    := build/scan_sim
SCAN_CELLS  := $(SCAN_DIR)/cells.v
SCAN_TAG     = $(subst /,_,$(patsubst $(CURDIR)/build/flow/%,%,$(basename $(abspath $(ODB)))))
SCAN_NET     = $(SCAN_DIR)/$(SCAN_TAG).v
SCAN_REPORT  = $(REPORTS)/scan_chains.txt
SCAN_SIM     = $(PYTHON) scripts/scan_sim.py --netlist $(SCAN_NET) --cells $(SCAN_CELLS) --report $(SCAN_REPORT)
LIBERTY_TT  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RESET_DIR   := build/reset_sim

.PHONY: scan-netlist scan-sim scan-sim-bad reset-sim reset-sim-bad

# The clock gates have no function in the Liberty and are modelled in tb/scan.
$(SCAN_CELLS): $(LIBERTY_TT)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

scan-netlist:
	@test -f $(ODB) || { echo "no database $(ODB)"; echo "SCAN FAIL"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	ODB=$(ODB) NETLIST=$(SCAN_NET) openroad -no_init -no_splash -threads 4 -exit scripts/write_netlist.tcl \
	    > $(SCAN_DIR)/$(SCAN_TAG)_netlist.log 2>&1 || { tail -5 $(SCAN_DIR)/$(SCAN_TAG)_netlist.log; echo "SCAN FAIL"; exit 1; }

scan-sim: scan-netlist $(SCAN_CELLS)
	$(SCAN_SIM) --work $(SCAN_DIR)/$(SCAN_TAG)

# The flop named in the case keeps its SCD link but loses scan enable.
scan-sim-bad: scan-netlist $(SCAN_CELLS)
	@if $(SCAN_SIM) --case tests/cases/scan_sce_low.txt --work $(SCAN_DIR)/$(SCAN_TAG)_bad; then \
	    echo "scan-sim-bad: scan_sce_low.txt passed, so the check is broken"; exit 1; fi

reset-sim:
	bash scripts/reset_sim.sh rtl $(RESET_DIR)/rtl

# Only status 1 is the testbench's own RESET FAIL. Any other status means the
# simulation did not run.
reset-sim-bad:
	@rm -rf $(RESET_DIR)/bad_rtl && mkdir -p $(RESET_DIR)/bad_rtl
	cp rtl/oahu_sfd.sv rtl/sfd_*.sv $(RESET_DIR)/bad_rtl/
	sed -i -f tests/cases/reset_ts_valid.sed $(RESET_DIR)/bad_rtl/*.sv
	@if diff -rq rtl $(RESET_DIR)/bad_rtl > /dev/null; then \
	    echo "reset-sim-bad: reset_ts_valid.sed changed nothing"; exit 1; fi
	@bash scripts/reset_sim.sh $(RESET_DIR)/bad_rtl $(RESET_DIR)/bad; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "reset-sim-bad: expected RESET FAIL, got status $$status"; exit 1; fi

# ============================================================================
# Bench runs of known RTL misses and with bound checks
# ============================================================================

# Runs that fail on the current RTL stay out of the sign-off bench list and
# are listed here until a fix lands. staged_config (design review, finding
# 45) left it with 0c04707, sample_reset_cir_valid with 4111e9a,
# hclk_reset_copy (finding 28) with 3cb665f, sample_reset_return (finding
# 29) with 43bd323, timeout_edge (finding 46) with 1191395 and read_at_end
# (finding 49) with f96328a and 2b1e8a7, after which timeout_edge and
# read_at_end joined the group timeout_read. An empty list still builds the
# bench and passes. RTL_DIR points the build at another copy of the sources.
# This build also binds the lane clock check of tb/checks into the
# accumulator, which the sign-off bench may not do. It is compiled without
# optimization: the build takes under a minute instead of seven, and these
# runs take seconds either way.
RTL_DIR     ?= rtl
BENCH_JOBS  ?= 4
MISSES_DIR  := build/bench_misses

MISSES      :=

# Runs that commit blocks near a frame's end, judged with the bound checks
CHECK_RUNS  := workload timeout_read

.PHONY: bench-rtl bench-misses bench-checks bench-checks-bad

bench-rtl:
	@mkdir -p $(MISSES_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    --top-module oahu_sfd_tb --Mdir $(MISSES_DIR)/obj -o bench \
	    $(RTL_DIR)/oahu_sfd.sv $(RTL_DIR)/sfd_*.sv tb/models/$(SRAM).v tb/scan/sky130_fd_sc_hd__sdlclkp.v \
	    tb/oahu_sfd_tb.sv tb/checks/sfd_lane_clock_check.sv > $(MISSES_DIR)/build.log 2>&1 || { tail -n 20 $(MISSES_DIR)/build.log; exit 1; }

# Runs each test of the list; a run fails unless its last line is BENCH PASS
# and no line says BENCH FAIL.
bench-list = failed=""; for test in $(1); do \
	    log=$(MISSES_DIR)/$$test.log; \
	    $(MISSES_DIR)/obj/bench +test=$$test +period_ns=12.019 > $$log 2>&1; \
	    grep -v "^- " $$log | tail -n 8; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	        failed="$$failed $$test"; fi; done; \
	echo "$(2) on $(RTL_DIR): failed:$${failed:- none}"; test -z "$$failed"

bench-misses: bench-rtl
	@$(call bench-list,$(MISSES),bench-misses)

bench-checks: bench-rtl
	@$(call bench-list,$(CHECK_RUNS),bench-checks)

# The copy holds the lane clock gate off 4 cycles in 64, so bench-checks must
# fail on it, and by the lane clock check.
CHECKS_BAD_DIR := build/bench_checks_bad

bench-checks-bad:
	@rm -rf $(CHECKS_BAD_DIR) && mkdir -p $(CHECKS_BAD_DIR)
	cp rtl/oahu_sfd.sv rtl/sfd_*.sv $(CHECKS_BAD_DIR)/
	sed -i -f tests/cases/lane_gate_held.sed $(CHECKS_BAD_DIR)/sfd_accumulator.sv
	@if diff -q rtl/sfd_accumulator.sv $(CHECKS_BAD_DIR)/sfd_accumulator.sv > /dev/null; then \
	    echo "bench-checks-bad: lane_gate_held.sed changed nothing"; exit 1; fi
	@rm -f $(MISSES_DIR)/*.log
	@if $(MAKE) --no-print-directory bench-checks RTL_DIR=$(CHECKS_BAD_DIR); then \
	    echo "bench-checks-bad: the held gate passed, so the check is broken"; exit 1; fi
	@grep -c "with the lane clock gated" $(MISSES_DIR)/*.log || { \
	    echo "bench-checks-bad: failed, but not by the lane clock check"; exit 1; }
