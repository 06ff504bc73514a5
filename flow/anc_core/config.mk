# DESIGN
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS = $(TOP_ROOT)/flow/scripts

export DESIGN_NAME = anc_core
export DESIGN_NICKNAME = anc_core
export PLATFORM = asap7

export SDC_FILE = $(TOP_ROOT)/constraints/anc_core.func.sdc

# The partitions are hardened macros; rules.mk names the folder that holds their abstract
export TOP_PARTITION_VIEWS ?= $(TOP_ROOT)/build/anc_partition/results/asap7/anc_partition/base
TOP_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
TOP_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export ADDITIONAL_LEFS = $(TOP_PARTITION_VIEWS)/anc_partition.lef $(TOP_SRAM_LEF)
export ADDITIONAL_LIBS = $(TOP_PARTITION_VIEWS)/anc_partition_slow.lib $(TOP_SRAM_LIB)

# The clock gate wrapper instantiates ICGx1_ASAP7_75t_R, so RVT must be loaded
export ASAP7_USE_VT = LVT RVT SLVT

# The platform assigns DONT_USE_CELLS outright. DFFHQx4 and DFFLQx4 have no scan twin, and
# DFFASRHQNx1 has none either, so an asynchronous reset stops synthesis instead of escaping scan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# The SRAM has a typical view only, so it stands in both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_PARTITION_VIEWS)/anc_partition_slow.lib $(TOP_SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_PARTITION_VIEWS)/anc_partition_fast.lib $(TOP_SRAM_LIB)

# SYNTHESIS
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_outline.tcl
export TOP_CHANNEL = 12.0
# M5 track offset and pitch, as the platform's make_tracks.tcl lays them out
export TOP_PIN_TRACKS = 0.012 0.048
export TOP_ASPECT = 1.6
export TOP_SPINE_MIN = 46.0

# Every plain flop becomes a scan flop, except the shift rotation counter and the reset
# synchronizers, which stay out of the chains
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_scan_replace.tcl
export TOP_SCAN_EXCLUDE = u_shift_rotation/* *reset*sync/*

export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export TOP_SRAM_MARGIN = 4.0
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_stream.tcl
export TOP_CLOCK_ROOT_CELLS = u_core_clock_mux/* u_register_clock_mux/* partition_gates*u_gate/u_cell \
	u_top_gate/u_cell u_register_gate/u_cell

export PRE_IO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
# The stream's pins on the west and east edges keep to M4: on M6 the pin placer put five of each
# side on the spine's M6 supply straps, which the router cannot clear (run t6)
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M7
export TOP_SOUTH_REACH = 40.0

# The top's logic sits in the spine. At 0.50 its densest 10 um bins held 53% of cells after
# placement and 80% after the tree (the clock root, with the tree's buffers and the hold cells), and
# detailed routing took about an hour a pass on four threads (run t4). The placer spreads to 0.35.
export PLACE_DENSITY = 0.35

# Repair aims inside the slew and capacitance limits: the routed top (run t6) read up to 60%
# more slew on long nets than the estimates after global routing
export SLEW_MARGIN = 25
export CAP_MARGIN = 10

# One segment for each scan_in port, stitched in placement order between the port and the
# partition chain that the RTL connects to it
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl
export TOP_SCAN_COLUMN = 6.0
export TOP_SCAN_SYNC_FIRST = *_sync/first*

# CLOCK TREE
# The tree builder takes each partition's insertion delay from its Liberty view, which it does
# unless told otherwise. The SRAMs' clock pins stay off the tree until it is built.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_clock_prepare.tcl
export TOP_PARTITION_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_MAX_WIRE_LENGTH = 100

# The stream's first and last stages get a branch of their own from a copy of the top's group
# gate, built after the tree. SLVT cells, a handful, keep it inside the 350 ps insertion limit.
export TOP_STREAM_GATE = ICGx4_ASAP7_75t_SL
export TOP_STREAM_PORT_FLOPS = u_stream/stage1* u_stream/stage4*
export TOP_STREAM_PORT_FLOP_COUNT = 260
export TOP_STREAM_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TOP_STREAM_LEAF_BUFFER = BUFx12f_ASAP7_75t_SL
export TOP_STREAM_TRUNK_STEP = 100
export TOP_STREAM_LEAF_FANOUT = 33

# Timing repair waits for POST_CTS_TCL, which reads the constraints again once the port budgets
# can count from the tree. ORFS no longer holds SDC_FILE at that point.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_clock_repair.tcl
export TOP_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
export TOP_HOLD_DELAY_CELL = HB4xp67_ASAP7_75t_L
export TOP_HOLD_DELAY_PS = 60
export TOP_STREAM_FIRST_STAGE = u_stream/stage1*
export TOP_STREAM_HOLD_MARGIN = 45

# Delay after the register clock mux, up to this many buffers, balances its flops against the
# core flops in test mode
export TOP_TEST_SKEW_BUFFER = BUFx24_ASAP7_75t_L
export TOP_TEST_SKEW_BUFFERS = 24

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_route_layers.tcl

# The stage reports' report_checks -from never ended on t8's global route: test_mode selects the
# clock ahead of the reference pin of its scan_clk hold budget. The earlier stages' reports ended
# and no database depends on them, so the setting sits here, where the stage that hung begins.
export SKIP_REPORT_METRICS = 1

# FINAL
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final_rc.tcl

# The ECO after routing repairs slew and hold from extracted parasitics, with these margins in
# percent and ps
export TOP_ECO_SLEW_MARGIN = 10
export TOP_ECO_HOLD_MARGIN = 5

# The partition's own layout goes into the top's GDS; the SRAMs stay empty cells, as the kit has them
export ADDITIONAL_GDS = $(TOP_PARTITION_VIEWS)/6_final.gds
