# ============================================================================
# Makefile : oahu_sfd build, flow and checks
# ============================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
SAMPLE_BITS ?= 1
RUN         ?= main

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
OPENROAD = openroad -no_init -no_splash -threads 8 -exit

.PHONY: placed-exists cells check-cells sram-views synth floorplan place groute flow timing picture congestion \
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
# Flow through global placement
# ============================================================================

RTL        := $(if $(filter scratch,$(RUN)),build/flow/scratch/scratch.sv,$(wildcard rtl/oahu_sfd.sv rtl/sfd_*.sv))
FLOW_FILES := $(wildcard flow/oahu_sfd/*.tcl) flow/lib/geometry.tcl flow/oahu_sfd/config.mk constraints/oahu_sfd.sdc

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(PLACED)
groute: $(RESULTS)/5_1_grt.odb

$(RESULTS)/1_synth.odb: $(RTL) constraints/oahu_sfd.sdc flow/oahu_sfd/config.mk flow/oahu_sfd/synth.tcl | cells sram-views
	$(ORFS) clean_synth synth
	@grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt | tail -2 | tee $(REPORTS)/synth_count.txt

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOW_FILES)
	$(ORFS) clean_floorplan floorplan

$(PLACED): $(RESULTS)/2_floorplan.odb
	$(ORFS) clean_place place

# Before the clock tree, only to judge congestion
$(RESULTS)/5_1_grt.odb: | placed-exists
	set -o pipefail; ODB=$(PLACED) ROUTED=$@ CONGESTION=$(REPORTS)/congestion.rpt $(OPENROAD) flow/lib/groute.tcl \
	    2>&1 | tee $(LOGS)/groute.log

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

congestion:
	@test -f $(RESULTS)/5_1_grt.odb || { echo "run make groute first"; exit 1; }
	ODB=$(RESULTS)/5_1_grt.odb IMAGE=$(REPORTS)/congestion.png HEATMAP="Routing Congestion" QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/lib/picture.tcl

check-floorplan: placed-exists
	ODB=$(PLACED) FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CONFIG=flow/oahu_sfd/config.mk \
	    $(OPENROAD) scripts/check_floorplan.tcl

early: placed-exists
	signoff run signoff/oahu_sfd.toml --early $(PLACED)

# ============================================================================
# Continuous integration
# ============================================================================

# A constraint that matches nothing only warns in OpenSTA, so the log is read.
ci-flow: place
	for mode in func shift; do \
	    MODE=$$mode ODB=$(PLACED) $(OPENROAD) flow/lib/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks_$$mode.log; \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	    ! grep -E "STA-[0-9]+.*(not found|matched nothing)" $(LOGS)/ci_checks_$$mode.log || exit 1; done
	$(MAKE) check-cells check-floorplan
	signoff run signoff/oahu_sfd.toml --early $(PLACED)

# Everything that runs on every landing: model tests, the sign-off groups that
# need only the sources, and the flow through global placement
ci:
	bash scripts/ci.sh
