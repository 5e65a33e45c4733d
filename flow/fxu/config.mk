# -----------------------------------------------------------------------------
# config.mk  Layout settings of the top fxu
# -----------------------------------------------------------------------------

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
PORT_ABSTRACT ?= $(PROJECT_DIR)/build/flow/fxu_port/abstract
PORT_GDS      ?= $(PROJECT_DIR)/build/flow/fxu_port/results/asap7/fxu_port/base/6_final.gds

export DESIGN_NAME   = fxu
export PLATFORM      = asap7
export VERILOG_FILES = $(PROJECT_DIR)/build/flow/fxu/synth/fxu.v
export LEVEL_SDC     = $(PROJECT_DIR)/constraints/fxu.func.sdc
export SDC_FILE      = $(LEVEL_SDC)

# -----------------------------------------------------------------------------
# Libraries, macros and corners
# -----------------------------------------------------------------------------
export ASAP7_USE_VT     = RVT LVT
export CORNER           = WC
export CORNERS          = slow fast
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PORT_ABSTRACT)/fxu_port.lef
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PORT_ABSTRACT)/fxu_port_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PORT_ABSTRACT)/fxu_port_fast.lib
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PORT_ABSTRACT)/fxu_port_slow.lib
export ADDITIONAL_GDS   = $(PORT_GDS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export DIE_AREA           = 0 0 717.012 322.65
export CORE_AREA          = 2.16 2.16 714.852 320.49
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export FASTROUTE_TCL      = $(FLOW_DIR)/fxu/fastroute.tcl
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/fxu/floorplan.tcl
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(FLOW_DIR)/fxu/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/scripts/save_floorplan.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5
export PLACE_PINS_ARGS       = -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/fxu/pins.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/fxu/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/save_place.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Timing is repaired in the hook, after the constraints are read again on
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 5
# The SRAM inputs and scan hops need hold delay, which the delay cells give
# at two to three times a BUFx2's delay for their area.
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PRE_CTS_TCL            = $(FLOW_DIR)/fxu/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl

# SRAM and partition clock pins are tapped into the built tree at their
# planned arrival, with the scheduled offsets of the table.
export CTS_TAP_MACROS         = 1
export CTS_TAP_BUFFER         = BUFx12f_ASAP7_75t_R
export CTS_TAP_GATE           = ICGx3_ASAP7_75t_R
export CTS_TAP_DELAY          = BUFx2_ASAP7_75t_R
export CTS_OFFSETS            = $(FLOW_DIR)/fxu/offsets.csv

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/save_route.tcl

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/fxu/pre_final.tcl

# -----------------------------------------------------------------------------
# Clock tree hooks
# -----------------------------------------------------------------------------
# Each SRAM tap is buffered at its SRAM pin and beside the tree net that it
# hangs on, and is aimed 40 ps early at the tree stage. After global routing
# the hook sets every tap again to the offsets table on the routed wires,
# with delay stages and the size of the pin buffer.
export CTS_TAP_DRIVER        = BUFx6f_ASAP7_75t_R
export CTS_TAP_FEED          = BUFx12f_ASAP7_75t_R
export CTS_TAP_MARGIN        = 40
export CTS_TAP_DRIVERS       = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
                               BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R \
                               BUFx12f_ASAP7_75t_R
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/clock_taps.tcl
