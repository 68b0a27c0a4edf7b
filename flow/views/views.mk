# ============================================================================
# views.mk : hand-off views and their read-back checks
# ============================================================================

VIEWS_CHECK   := build/views_check
MODEL_CORNERS := ss_100C_1v60 ff_n40C_1v95
STA            = sta -no_init -no_splash -exit

.PHONY: views views-figures views-place-check views-place-check-bad views-timing-check views-timing-check-bad

# ============================================================================
# Views
# ============================================================================

# Each corner gets its own extraction: ss the slow one, ff the fast one and tt
# the typical. The mode files in the views read the copy of the SDC beside them.
# For the routed database before the ECO, give SIGNED, SIGNED_GDS and these
# three (the ECO's extraction of its base and the flow's typical one).
SPEF_SLOW    ?= $(ECO_RESULTS)/eco_slow.spef
SPEF_FAST    ?= $(ECO_RESULTS)/eco_fast.spef
SPEF_TYPICAL ?= $(ECO_RESULTS)/6_final.spef
views: signed-exists sram-views
	@mkdir -p $(VIEWS)
	cp $(SIGNED_GDS) $(VIEWS)/oahu_sfd.gds
	ODB=$(SIGNED) OUT=$(VIEWS)/oahu_sfd.v $(OPENROAD) flow/views/netlist.tcl > $(VIEWS)/netlist.log 2>&1
	for corner in $(CORNERS); do \
	    case $$corner in ss_*) spef=$(SPEF_SLOW);; ff_*) spef=$(SPEF_FAST);; tt_*) spef=$(SPEF_TYPICAL);; *) exit 1;; esac; \
	    cp $$spef $(VIEWS)/oahu_sfd_$$corner.spef || exit 1; done
	cp constraints/oahu_sfd.sdc $(VIEWS)/
	for mode in func shift; do \
	    sed 's#constraints/oahu_sfd.sdc#[file dirname [info script]]/oahu_sfd.sdc#' constraints/oahu_sfd.$$mode.sdc \
	        > $(VIEWS)/oahu_sfd.$$mode.sdc; \
	    grep -q "info script" $(VIEWS)/oahu_sfd.$$mode.sdc || exit 1; done
	ODB=$(SIGNED) OUT=$(VIEWS)/oahu_sfd_bloated.lef $(OPENROAD) flow/views/abstract.tcl > $(VIEWS)/abstract.log 2>&1
	$(PYTHON) flow/views/lef_notch.py $(VIEWS)/oahu_sfd_bloated.lef --notch $(NOTCH) --free met5 --out $(VIEWS)/oahu_sfd.lef
	grep -v -e set_driving_cell -e set_load constraints/oahu_sfd.sdc > $(VIEWS)/model.sdc
	for corner in $(CORNERS); do \
	    CORNER=$$corner ODB=$(SIGNED) SPEF=$(VIEWS)/oahu_sfd_$$corner.spef MODEL_SDC=$(VIEWS)/model.sdc \
	        OUT=$(VIEWS)/oahu_sfd_$$corner.lib $(OPENROAD) flow/views/timing_model.tcl \
	        > $(VIEWS)/timing_model_$$corner.log 2>&1 || exit 1; \
	    test -s $(VIEWS)/oahu_sfd_$$corner.lib || exit 1; done
	ls -l $(VIEWS)

# Clock latency of the port registers by port group, one corner a session, for the
# integration notes
views-figures: signed-exists sram-views
	@mkdir -p $(VIEWS_CHECK)
	for corner in $(CORNERS); do \
	    CORNER=$$corner ODB=$(SIGNED) SPEF=$(VIEWS)/oahu_sfd_$$corner.spef OUT=$(VIEWS_CHECK)/figures_$$corner.txt \
	        $(OPENROAD) flow/views/figures.tcl > $(VIEWS_CHECK)/figures_$$corner.log 2>&1 \
	        || { tail -n 5 $(VIEWS_CHECK)/figures_$$corner.log; exit 1; }; \
	    cat $(VIEWS_CHECK)/figures_$$corner.txt; done

# ============================================================================
# Two copies placed from the abstract
# ============================================================================

PLACE_CHECK = LEF=$(1) WORK=$(VIEWS_CHECK) PDK_ROOT=$(PDK_ROOT) $(OPENROAD) flow/views/place_check.tcl

views-place-check:
	@mkdir -p $(VIEWS_CHECK)
	set -o pipefail; $(call PLACE_CHECK,$(VIEWS)/oahu_sfd.lef) 2>&1 | tee $(VIEWS_CHECK)/place_check.log

# Each bad abstract must fail on its own item: a crash or another miss does not count.
views-place-check-bad:
	@mkdir -p $(VIEWS_CHECK)/bad
	$(PYTHON) tests/cases/bad_views.py notch $(VIEWS)/oahu_sfd.lef $(VIEWS_CHECK)/bad/notch_obstructed.lef --notch $(NOTCH)
	$(PYTHON) tests/cases/bad_views.py pin $(VIEWS)/oahu_sfd.lef $(VIEWS_CHECK)/bad/pin_off_edge.lef
	@for case in notch_obstructed:notch pin_off_edge:fe_start; do \
	    name=$${case%%:*}; item=$${case#*:}; log=$(VIEWS_CHECK)/bad/place_check_$$name.log; \
	    $(call PLACE_CHECK,$(VIEWS_CHECK)/bad/$$name.lef) > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL .*$$item" $$log || ! grep -q "^PLACE CHECK FAIL" $$log; then \
	        echo "views-place-check-bad: $$name.lef did not fail on $$item (status $$status), so the check is broken"; exit 1; fi; \
	    grep "^FAIL" $$log; echo "views-place-check-bad: $$name.lef fails as it must"; done

# ============================================================================
# Port timing of the model against the layout
# ============================================================================

PORT_TIMING := $(VIEWS_CHECK)/port_timing

$(PORT_TIMING)/layout_%.txt: $(VIEWS)/oahu_sfd.v $(VIEWS)/oahu_sfd_%.spef $(SRAM_VIEWS)/$(SRAM).lib \
                             flow/views/port_timing.tcl flow/views/port_timing.sdc
	@mkdir -p $(@D)
	SIDE=layout CORNER=$* NETLIST=$(VIEWS)/oahu_sfd.v SPEF=$(VIEWS)/oahu_sfd_$*.spef SRAM_LIB=$(SRAM_VIEWS)/$(SRAM).lib \
	    PDK_ROOT=$(PDK_ROOT) OUT=$@.part $(STA) flow/views/port_timing.tcl > $(@D)/layout_$*.log 2>&1 \
	    || { tail -n 5 $(@D)/layout_$*.log; exit 1; }
	mv $@.part $@

MODEL_TIMING = $(PYTHON) flow/views/port_timing.py wrapper $(1) $(2).v && \
               SIDE=model CORNER=$(3) MODEL=$(1) WRAPPER=$(2).v OUT=$(2).txt $(STA) flow/views/port_timing.tcl \
                   > $(2).log 2>&1 || { tail -n 5 $(2).log; exit 1; }

views-timing-check: $(foreach corner,$(MODEL_CORNERS),$(PORT_TIMING)/layout_$(corner).txt)
	$(foreach corner,$(MODEL_CORNERS),$(call MODEL_TIMING,$(VIEWS)/oahu_sfd_$(corner).lib,$(PORT_TIMING)/model_$(corner),$(corner));)
	set -o pipefail; $(PYTHON) flow/views/port_timing.py compare $(PORT_TIMING) $(MODEL_CORNERS) \
	    | tee $(PORT_TIMING)/compare.txt

# One setup table of the ss model is 0.2 ns late, and its port must fail.
views-timing-check-bad: $(PORT_TIMING)/layout_ss_100C_1v60.txt
	@mkdir -p $(PORT_TIMING)/bad
	cp $(PORT_TIMING)/layout_ss_100C_1v60.txt $(PORT_TIMING)/bad/
	$(PYTHON) tests/cases/bad_views.py arc $(VIEWS)/oahu_sfd_ss_100C_1v60.lib $(PORT_TIMING)/bad/oahu_sfd_ss_100C_1v60.lib
	$(call MODEL_TIMING,$(PORT_TIMING)/bad/oahu_sfd_ss_100C_1v60.lib,$(PORT_TIMING)/bad/model_ss_100C_1v60,ss_100C_1v60)
	@$(PYTHON) flow/views/port_timing.py compare $(PORT_TIMING)/bad ss_100C_1v60 > $(PORT_TIMING)/bad/compare.txt; status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "hwdata\[13\] .*FAIL" $(PORT_TIMING)/bad/compare.txt; then \
	        cat $(PORT_TIMING)/bad/compare.txt; \
	        echo "views-timing-check-bad: the shifted hwdata[13] setup did not fail (status $$status), so the check is broken"; exit 1; fi; \
	    grep "hwdata\[13\]" $(PORT_TIMING)/bad/compare.txt; echo "views-timing-check-bad: the shifted arc fails as it must"
