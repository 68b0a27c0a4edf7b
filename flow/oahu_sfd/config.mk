# ============================================================================
# config.mk : OpenROAD-flow-scripts settings for oahu_sfd
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
CELLS_DIR   := $(PROJECT_DIR)/build/cells
SRAM_DIR    := $(PROJECT_DIR)/build/flow/sram
KIT_LIB     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM        := sky130_sram_1kbyte_1rw1r_32x256_8

export DESIGN_NAME     = oahu_sfd
export DESIGN_NICKNAME = oahu_sfd
export PLATFORM        = sky130hd
export FLOW_DIR
export PROJECT_DIR

# ============================================================================
# Libraries
# ============================================================================

export ADDITIONAL_LEFS = $(SRAM_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/$(SRAM).lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Approved cells: the derived exclusions, plus every storage cell but dfxtp,
# whose scan twin sdfxtp is the only approved one, and the delay cells that
# hold repair must not use.
SCANLESS = dfbbp_1 dfrbp_1 dfrbp_2 dfrtp_1 dfrtp_2 dfrtp_4 dfsbp_1 dfsbp_2 dfstp_1 dfstp_2 dfstp_4 \
           dfxbp_1 dfxbp_2 edfxbp_1 edfxtp_1 dlrbp_1 dlrbp_2 dlrtp_1 dlrtp_2 dlrtp_4 dlxbp_1 dlxtp_1
export DONT_USE_CELLS = $(shell cat $(CELLS_DIR)/dont_use.txt 2>/dev/null) $(addprefix sky130_fd_sc_hd__,$(SCANLESS))

# ============================================================================
# Synthesis
# ============================================================================

SAMPLE_BITS ?= 1
ifeq ($(SCRATCH),1)
export VERILOG_FILES = $(PROJECT_DIR)/build/flow/scratch/scratch.sv
else
export VERILOG_FILES = $(PROJECT_DIR)/rtl/oahu_sfd.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/sfd_*.sv))
export VERILOG_TOP_PARAMS = SAMPLE_BITS $(SAMPLE_BITS)
endif
export SDC_FILE            = $(PROJECT_DIR)/constraints/oahu_sfd.sdc
export OAHU_SDC            = $(SDC_FILE)
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 0

# Synthesis recipe, compared at SAMPLE_BITS 1 by cells and unplaced slack at ss
#   ABC delay script, no adder map                  78,568 cells   +1.64 ns
#   the same with Booth multipliers                 74,012 cells   +3.28 ns
#   ABC speed script, no adder map                  51,025 cells   -6.54 ns
#   Booth, full adders everywhere                   52,287 cells   -3.04 ns
#   Booth, full adders outside detector and search  64,683 cells   +2.35 ns
# Every recipe builds adders as Kogge-Stone carry trees (the stock -extra-map).
# The last recipe is used. Full-adder cells halve the correlator's trees, which
# hold their period in three stages, while in the detector's products a chain
# of full adders misses it by 3 ns, so synth.tcl keeps them out of the fan-in
# of the detector and search registers.
export ABC_AREA     = 1
export SYNTH_ARGS   = -noabc -booth
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl

# ============================================================================
# Repair
# ============================================================================

# Read by the timing repair of every stage from the floorplan to the global
# route (the flow's repair_timing_helper), so each of their stamps holds them.
export HOLD_SLACK_MARGIN      = 0.1
# Setup repair keeps the repeaters of design repair: in r12 its buffer
# removal took the three buf_6 repeaters off u_cir3's din0[0] net, which then
# ran 1,576 um from one buf_8 at 1.415 ns of slew.
export SKIP_BUFFER_REMOVAL    = 1

# ============================================================================
# Floorplan
# ============================================================================

OUTLINE = $(shell echo 'source $(FLOW_DIR)/outline.tcl; namespace eval outline { \
              puts "0 0 $$die_width $$die_height $$margin_x $$margin_y [expr {$$die_width - $$margin_x}] [expr {$$die_height - $$margin_y}]" }' | tclsh)
export DIE_AREA  = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/setup.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO    = 6 6

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# ============================================================================
# Placement
# ============================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/sram_pins.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan.tcl
# The global placement starts from the register plan (place_seed.tcl).
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/place_seed.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/sram_release.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/setup.tcl
# At 0.40 the hub was packed so tightly that global routing cleared its overflow
# by sending 2-pin nets of 300 um round the SRAM rows (up to 4.7 mm routed), and
# the extracted setup fell to -2.6 ns. With the flow's route settings on the
# placed databases (ideal clocks), 0.25 gave -1.09 ns against -2.02 at 0.40,
# and 145 mm of detours on 2-pin nets against 282 (run r11).
export PLACE_DENSITY                ?= 0.25
export GPL_ROUTABILITY_DRIVEN        = 0
# The placement starts from r15's register plan (place_seed.tcl), which r15's
# timing-driven placement made, so this one spreads the seed by wirelength
# alone. From a seed, the timing-driven mode starts its first repair at once
# (overflow 0.57), and in run r20 that repair had not ended after 95 minutes.
export GPL_TIMING_DRIVEN             = 0
# Released (0), the planned registers follow the wirelength: in r21 frame
# control's registers moved from r15's 614,700 um to 1,989,645 um, and setup
# after the tree's repair read -0.589 ns (r15: -0.917). Held through global
# placement (1, run r21h), they keep r15's arrangement at 33% more HPWL, and
# the resize stage's repair took 132 minutes against r21's 81 for -0.537 ns
# after the tree. r21 is the run taken to routing, so they are released.
export PLACE_SEED_HOLD               = 0

# ============================================================================
# Clock tree and repair
# ============================================================================

export PRE_CTS_TCL            = $(FLOW_DIR)/clock_setup.tcl
# Transport registers (data from a register through repeaters alone) whose
# loads' centroid lies more than TRANSPORT_REACH um away are moved to it
# before the tree (transport.tcl). Empty turns it off. At 200 (run r23) it
# moved 221 registers, their inputs and scan links grew, and the global
# route ended with 134 overflows and 15% more wire than r22. From r25 the
# moved registers are relinked in their scan chains near their new places,
# and only the groups that TRANSPORT_GROUPS (a regular expression) names
# move. Until r32 that was u_accumulator.y_positions, behind which half of
# r24's failing endpoints lay. Since the detector registers its CIR taps and
# live lanes at its input (h_s8, y_s8) and the first path its row data
# (read_taps), those registers are the ones that carry data across the die.
export TRANSPORT_REACH        = 200
export TRANSPORT_GROUPS       = ^u_(detector\.(h_s8|y_s8)|first_path\.read_taps)
# The detector's window registers (window_s9) are fed by logic, and move to
# their loads as well (TRANSPORT_LOGIC_GROUPS): they feed the window masks
# and the pair sums, some 400 um from where wirelength puts them, and the
# pair-sum paths behind them are mostly wire.
export TRANSPORT_LOGIC_GROUPS = ^u_detector\.window_s9
export CTS_BUF_LIST           = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
# One tree for registers, gates and SRAMs: without -no_insertion_delay the
# builder gives gates and SRAMs a tree of their own and balances it with 86
# delay buffers. Dummy loads are off the approved clock cells. CTS_ARGS
# replaces the stock arguments, so they are repeated.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_insertion_delay \
                                -macro_clustering_size 2 -macro_clustering_max_diameter 200 \
                                -buf_list "$(CTS_BUF_LIST)"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/clock.tcl
# The clock inputs of the SRAM read-data registers are grafted to arrive
# READ_LEAD ns before the median leaf, so that the paths they launch into the
# accumulator and detector gain it. On r15's routed database (ss, extracted)
# the read path from the macros had 3.53 ns to spare at worst, while the
# paths that the read registers launch missed by up to 1.490 ns (into the
# banks' write data), 0.957 (tap registers), 0.823 (first-path magnitudes)
# and 0.765 (detector rails), with 111 of the 192 registers 0.3 ns late
# rather than ahead. At 1.5 ns the read path keeps about 2 ns.
export READ_LEAD              = 1.5
# The SRAM write clocks (clk0) can be grafted to arrive WRITE_LAG ns after the
# median SRAM clock. At 1.0 (run r17) the global route read -2.061 ns before
# repair against -1.605 without, and the write data is now registered (S8),
# so the lag is off.
export WRITE_LAG              = 0.0
# Leaf balance (clock_tree::balance): leaf drivers that arrive more than
# BALANCE_TOLERANCE ns before the BALANCE_QUANTILE of all leaf drivers'
# arrivals get clkbuf_2 stages ahead of them. Empty turns it off.
export BALANCE_QUANTILE       = 0.75
export BALANCE_TOLERANCE      = 0.10
# Hold cells go to the pins that need them where the pin's setup slack on
# placement parasitics exceeds a dlygate4sd3_1's delay at ss (1.1 ns) by this
# reserve for the routes (hold_local.tcl)
export HOLD_LOCAL_SETUP_RESERVE = 1.0

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/route.tcl
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 50 -allow_congestion -verbose
# Repeater chains that the repair on the global routes strung along a detour
# keep one repeater per STRAIGHTEN_SPACING um of the shortest path round the
# SRAMs (straighten.tcl); the repair itself spaced wire buffers up to about
# 600 um apart on r25.
export STRAIGHTEN_SPACING           = 500
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Design and timing repair on the global routes' parasitics, which carry the
# detours that placement cannot foresee: at r10 the repair waited for the routed
# database, and the extracted slew and setup misses then needed a second
# detailed route. route.tcl gives this repair a slew and capacitance margin.
export SKIP_INCREMENTAL_REPAIR      = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ============================================================================
# Finish
# ============================================================================

export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# ============================================================================
# Run
# ============================================================================

# Detailed routing runs alone and takes 12 threads; every other stage takes 8.
export NUM_CORES          ?= 8
export SKIP_REPORT_METRICS = 1

# ============================================================================
# ECO
# ============================================================================

# Repair margins on the routed database
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN  = 0.05
export ECO_TNS_PERCENT  = 100
# Setup repair on the routed database runs up to this many failing endpoints.
# On r30's routed database it repaired 214 endpoints (after the slow-net
# buffers) to +0.017 ns on placement estimates in 43 s.
export ECO_SETUP_ENDPOINTS = 400
# The second round's setup repair runs where the worst slack is under this
# and aims at it (ns), since the extraction after its route reads less than
# its estimates (eco.tcl).
export ECO_SETUP_MARGIN2   = 0.15
# Clock buffers that drive a register clock pin slower than this at ss get a
# twin (eco.tcl); the sign-off limit is 150 ps at tt, where slews run about
# two thirds of their ss values.
export ECO_CLOCK_SLEW   = 0.2
# Other clock inputs (buffers, gates, SRAM clock pins) are held under the
# 0.5 ns limit at ss with 10% to spare.
export ECO_CLOCK_NET_SLEW = 0.45
# Signal nets with a load over this at ss get a repeater (eco.tcl)
export ECO_SLEW           = 0.48
# An SRAM output loaded with more than this share of its Liberty limit (percent)
# at either corner, on the extraction, gets a buffer at the pin (eco.tcl).
export ECO_SRAM_CAP       = 80
