# ==============================================================================
# config.mk  OpenROAD flow settings for scs_chip
# ==============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ==============================================================================
# Design and kit
# ==============================================================================

export PLATFORM             = ihp-sg13g2
export DESIGN_NAME          = scs_chip
export DESIGN_NICKNAME      = scs_chip

# The package goes first because every other module imports it
RTL_MODULES                 = $(sort $(filter-out %/scs_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES       ?= $(PROJECT_DIR)/rtl/scs_pkg.sv $(RTL_MODULES)

# SDC_FILE is dropped from the environment after synthesis, so the later
# steps read the constraints under a name of their own
export SDC_FILE            ?= $(FLOW_DIR)/sdc/scs_chip.sdc
export SCS_SDC_FILE         = $(SDC_FILE)

export PLATFORM_TCL         = $(FLOW_DIR)/tcl/setup.tcl

SRAM_DIR                    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS                       = RM_IHPSG13_1P_512x64_c2_bm_bist \
                              RM_IHPSG13_1P_512x32_c2_bm_bist \
                              RM_IHPSG13_2P_512x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
export ADDITIONAL_GDS       = $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
export ADDITIONAL_SLOW_LIBS = $(SRAMS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(SRAMS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(SRAMS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)

# Every step after synthesis times both corners, macros and pads included
export CORNERS              = slow fast

# Estimated parasitics of each corner as sign-off extracts them (rc.tcl)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/tcl/rc.tcl

# Every repair keeps 20% below the slew and capacitance limits. After the
# route of route_frozen, 44 SRAM inputs and nets sized on estimates lay just
# over their limits once extracted (sign-off max_slew, max_capacitance).
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# A non-empty list makes the slang front end take every Liberty cell,
# macros and pads included, as a black box
export ADDITIONAL_LIBS         = $(ADDITIONAL_SLOW_LIBS)

# Mapped at the slow corner, where every target holds
export LIB_FILES               = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS  = 8510

# The speed script of ABC gives slower logic on this kit than the area one
export ABC_AREA                = 1

# ABC would otherwise use input pads as buffers
export DONT_USE_CELLS          = sg13g2_IOPad*

# ==============================================================================
# Floorplan
# ==============================================================================

# Outline derived in floorplan.tcl, frozen at 53% core utilization
export DIE_AREA             = 0 0 2680 2933.28
export CORE_AREA            = 360 362.88 2319.84 2570.40

export FOOTPRINT_TCL        = $(FLOW_DIR)/tcl/floorplan.tcl
export MAKE_TRACKS          = $(FLOW_DIR)/tcl/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/tcl/routing.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/tcl/scan.tcl

export IO_LENGTH            = 180
export IO_BONDPAD_NAME      = bondpad_70x70
export IO_BONDPAD_SIZE      = 70
export IO_SEALRING_OFFSET   = 70

export REMOVE_ABC_BUFFERS   = 1
export TIE_SEPARATION       = 5

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# ==============================================================================
# Power grid
# ==============================================================================

export PDN_TCL              = $(FLOW_DIR)/tcl/pdn.tcl

# ==============================================================================
# Placement
# ==============================================================================

export DONT_BUFFER_PORTS      = 1
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/tcl/place_setup.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/tcl/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/tcl/supply.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

# The fanout limit of 8 in Liberty binds the clock nets too. CTS_ARGS takes
# the place of the separate settings, so they are repeated there as flags.
# Without a fixed distance between buffers the register tree is 6 to 9 cells
# deep in place of 12 to 16, and leaf clusters of 100 um at most hold the
# ungated leaves within about 0.45 ns of each other before balancing. The
# few roots that the tree builder leaves above 8 loads are split in
# clock_finish.tcl. The tree builder's dummy loads (227 inverters on the
# leaves) cost 0.44 mW at sign-off in release 1.0.1 and balanced nothing that
# clock_balance.tcl does not: without them the tree stage read 0.6 mW less
# clock power and the same skew (0.264 against 0.258 ns).
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 100
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                                -dont_use_dummy_load

export PRE_CTS_TCL            = $(FLOW_DIR)/tcl/clock_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/tcl/clock_finish.tcl

# Timing is repaired in clock_finish.tcl once the constraints have been read
# again on the built tree
export SKIP_CTS_REPAIR_TIMING = 1

# Repair works on estimated parasitics, so it aims 80 ps above zero to leave
# room for the extracted layout. On the final database of release 1.0.1 the
# estimates read from 0.155 ns less to 0.192 ns more hold than sign-off, by
# endpoint, with medians of 0 to 0.08 ns by endpoint group (run record
# "Power recovery", hold correlation); the ECO repairs the rest on the
# extracted layout.
export HOLD_SLACK_MARGIN      = 0.08

# ==============================================================================
# Global route
# ==============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/tcl/groute_setup.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/tcl/antennas.tcl

# The stock antenna repair runs without a ratio margin, so antennas.tcl
# takes its place
export SKIP_ANTENNA_REPAIR    = 1

# ==============================================================================
# Detailed route
# ==============================================================================

# Plain fillers only, no decap cells. They go in after the router, whose
# antenna repair needs free sites for its diodes.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2

# ==============================================================================
# Final
# ==============================================================================

# Metal fill from flow/fill.json (given in the Makefile) goes into the
# database, so the router's checker sees it. Active and poly fill and the
# seal ring are added to the GDS.
export USE_FILL               = 1

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/tcl/final_names.tcl
