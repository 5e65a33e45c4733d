# -----------------------------------------------------------------------------
# config.mk  Layout settings of the partition fxu_port
# -----------------------------------------------------------------------------

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME   = fxu_port
export PLATFORM      = asap7
export VERILOG_FILES = $(PROJECT_DIR)/build/flow/fxu_port/synth/fxu_port.v
export LEVEL_SDC     = $(PROJECT_DIR)/constraints/fxu_port.func.sdc
export SDC_FILE      = $(LEVEL_SDC)

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
export ASAP7_USE_VT   = RVT LVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export DIE_AREA           = 0 0 142.02 59.13
export CORE_AREA          = 0.54 0.54 141.48 58.59
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/pre_floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/fxu_port/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/fxu_port/floorplan.tcl
export PDN_TCL            = $(FLOW_DIR)/fxu_port/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/scripts/save_floorplan.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.72
export IO_PLACER_H           = M4
export IO_PLACER_V           = M3
export PLACE_PINS_ARGS       = -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/fxu_port/pins.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/save_place.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Timing is repaired in the hook, after the constraints are read again on
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/save_route.tcl
