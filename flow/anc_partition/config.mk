# DESIGN
PARTITION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_SCRIPTS = $(PARTITION_ROOT)/flow/scripts

export DESIGN_NAME = anc_partition
export DESIGN_NICKNAME = anc_partition
export PLATFORM = asap7

export SDC_FILE = $(PARTITION_ROOT)/constraints/anc_partition.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LVT gives the flops and clock buffers. RVT is loaded only for the ICGx1_ASAP7_75t_R that the
# clock gate wrapper names, and is otherwise barred.
export ASAP7_USE_VT = LVT RVT SLVT

# The platform assigns DONT_USE_CELLS outright. DFFHQx4 and DFFLQx4 have no scan twin, and
# DFFASRHQNx1 has none either, so an asynchronous reset stops synthesis instead of escaping scan.
# Synthesis maps to LVT alone; repair may then move critical cells to SLVT.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* *_ASAP7_75t_R
PARTITION_SYNTH_DONT_USE = *_ASAP7_75t_SL
override export DONT_USE_CELLS = $(PARTITION_DONT_USE) $(if $(filter synth,$(PARTITION_STAGE)),$(PARTITION_SYNTH_DONT_USE))

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export CORNER = WC

# Flat synthesis with ABC's delay script. Against hierarchical synthesis without ABC it placed
# 57,451 cells in 6,805 um2 at +66 ps, where that gave 83,242 cells in 9,262 um2 at +9 ps.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS =

# The kit's adder map gives FAx1 and HAxp5, slow cells that repair may not resize
export ADDER_MAP_FILE =

# FLOORPLAN
# Outline from the measured cell area. The lane channels widen until four copies, the column
# channel and a spine of PARTITION_SPINE_MIN (46 um for the bias and schedule SRAMs, and 4 um of
# margin) fit a die of PARTITION_DIE_ASPECT. The growth from the scan netlist to the final layout (clock
# tree, hold buffers, repair) is 8 to 24% on this kit; it is to be set from the first routed run.
export PRE_FLOORPLAN_TCL = $(PARTITION_SCRIPTS)/partition_outline.tcl
export PARTITION_UTILIZATION = 53
export PARTITION_LANE_CHANNEL = 24.0
export PARTITION_COLUMN_CHANNEL = 12.0
export PARTITION_SPINE_MIN = 50.0
export PARTITION_DIE_ASPECT = 1.6
export PARTITION_CELL_GROWTH = 1.15
export PARTITION_STRIP_MIN = 30.0

# Instance name patterns kept out of the chains; the partition has no synchronizer
export POST_FLOORPLAN_TCL = $(PARTITION_SCRIPTS)/scan_replace.tcl
export SCAN_EXCLUDE =

export MACRO_PLACEMENT_TCL = $(PARTITION_SCRIPTS)/partition_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PARTITION_SCRIPTS)/partition_tapcell.tcl
export PDN_TCL = $(PARTITION_SCRIPTS)/partition_pdn.tcl

# Repair margins, read from the floorplan's repair on (hold clamped to 0 there). With 0 for setup,
# p7 routed to -2.9 ps (odd_phase to a lane's odd_accept, mended by the ECO to +5.2 ps). A hold
# margin of 20 ps made the tree stage's repair add buffers by the thousand with no change in TNS
# (stuck at the port inputs of the late-clocked issue registers), where 10 ps converged.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(PARTITION_SCRIPTS)/partition_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.55

export POST_GLOBAL_PLACE_TCL = $(PARTITION_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 8

# Repair with estimated wires left 8 pins of run p6 within the kit's 320 ps, and routing took
# them to 327 ps. Repair after placement and after global routing aims 10% inside the limits.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# CLOCK TREE
# The SRAMs leave the clock net before the tree and join its register leaves after it. Timing is
# repaired after that, once the SDC has been read again, since the port budgets count from the
# mean clock arrival, which exists only once the tree is built.
export PRE_CTS_TCL = $(PARTITION_SCRIPTS)/partition_cts_prepare.tcl
export POST_CTS_TCL = $(PARTITION_SCRIPTS)/partition_cts_repair.tcl
export PARTITION_SDC = $(PARTITION_ROOT)/constraints/anc_partition.func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L


# GLOBAL ROUTE
# The platform's layer adjustment of 0.25 left every layer under 35% used on the placed trial

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(PARTITION_SCRIPTS)/partition_decap.tcl
export PARTITION_DECAP_SHARE = 0.1

# Decaps are placed before detailed routing, so only fillers remain for the empty sites
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# FINISHING
export POST_FINAL_REPORT_TCL = $(PARTITION_SCRIPTS)/partition_final_timing.tcl

# The ECO between fill and final report gives SLVT twins to the combinational cells of every path
# within this many ps of missing setup, and to the drivers of nets over the slew limit
export PARTITION_ECO_SETUP_MARGIN = 15

# ABSTRACT
# The top's views, one corner to a session: slow (WC), fast (BC) and typ (TC)
export ABSTRACT_LIB_FILES = $($(ABSTRACT_KIT_CORNER)_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
