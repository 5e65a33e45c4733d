# -----------------------------------------------------------------------------
# Makefile  Models, synthesis and layout of the exchange unit
# -----------------------------------------------------------------------------

THREADS ?= 8
BUILD   := build/flow

include tools/flow.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/equiv.mk
-include tools/latency.mk

# The included rules come first, so the default goal is named.
.DEFAULT_GOAL := all

.PHONY: all model synth-port floorplan-port place-port cts-port route-port final-port \
        abstract-port synth-top floorplan-top place-top cts-top route-top final-top \
        abstract-top timing-port timing-top pictures ci ci-function ci-early-port \
        ci-early-top ci-floorplan ci-layout-port ci-layout-top ci-sim check-floorplan signoff FORCE
.DELETE_ON_ERROR:

all: final-port final-top abstract-top timing-port timing-top pictures

# Final timing of each level, one mode and corner a session
timing-port: $(foreach scene,$(FINAL_SCENES),$(PORT_TIMING)/$(scene).log)
timing-top: $(foreach scene,$(FINAL_SCENES),$(TOP_TIMING)/$(scene).log)

model:
	$(MAKE) -C model

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------
COMMON_RTL := rtl/fxu_sync.v rtl/fxu_reset_sync.v rtl/fxu_clock_gate.v \
              rtl/fxu_clock_mux.v rtl/fxu_async_fifo.v rtl/fxu_sram.v
PORT_RTL   := rtl/fxu_port.v $(sort $(wildcard rtl/port_*.v)) $(COMMON_RTL)
TOP_RTL    := rtl/fxu.v $(filter-out rtl/fxu.v rtl/fxu_port.v $(addprefix rtl/,$(notdir $(COMMON_RTL))), \
              $(sort $(wildcard rtl/fxu_*.v))) $(COMMON_RTL)

PORT_SDC ?= constraints/fxu_port.func.sdc
TOP_SDC  ?= constraints/fxu.func.sdc

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stamp is rewritten only when the content of its inputs changes, so that
# a stage is redone on a real change and not on a new date alone.
# $(call stamp,stamp file,inputs)
define stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

# -----------------------------------------------------------------------------
# Partition fxu_port
# -----------------------------------------------------------------------------
PORT_WORK    := $(BUILD)/fxu_port
PORT_NETLIST := $(PORT_WORK)/synth/fxu_port.v
PORT_RESULTS := $(PORT_WORK)/results/asap7/fxu_port/base
PORT_CONFIG  := flow/fxu_port/config.mk

# Inputs of each stage
PORT_FLOORPLAN := $(PORT_CONFIG) $(PORT_SDC) flow/fxu_port/floorplan.tcl flow/fxu_port/pins.tcl \
                  flow/fxu_port/pdn.tcl flow/scripts/pre_floorplan.tcl flow/scripts/scan_swap.tcl \
                  flow/scripts/save_floorplan.tcl
PORT_PLACE     := $(PORT_CONFIG) $(PORT_SDC) flow/fxu_port/pins.tcl flow/scripts/place_repair.tcl \
                  flow/scripts/save_place.tcl flow/scripts/scan_stitch.tcl
PORT_CTS       := $(PORT_CONFIG) $(PORT_SDC) flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl
PORT_ROUTE     := $(PORT_CONFIG) flow/scripts/save_route.tcl

$(eval $(call stamp,$(PORT_WORK)/stamps/synth,$(PORT_RTL) $(PORT_SDC) tools/synth.tcl))
$(eval $(call stamp,$(PORT_WORK)/stamps/floorplan,$(PORT_FLOORPLAN)))
$(eval $(call stamp,$(PORT_WORK)/stamps/place,$(PORT_PLACE)))
$(eval $(call stamp,$(PORT_WORK)/stamps/cts,$(PORT_CTS)))
$(eval $(call stamp,$(PORT_WORK)/stamps/route,$(PORT_ROUTE)))

synth-port: $(PORT_NETLIST)
floorplan-port: $(PORT_RESULTS)/2_floorplan.odb
place-port: $(PORT_RESULTS)/3_place.odb
cts-port: $(PORT_RESULTS)/4_cts.odb
route-port: $(PORT_RESULTS)/5_route.odb
final-port: $(PORT_RESULTS)/6_final.gds

$(PORT_NETLIST): $(PORT_WORK)/stamps/synth
	$(call synthesize,fxu_port,$@,$(PORT_RTL),$(PORT_SDC))

$(PORT_RESULTS)/2_floorplan.odb: $(PORT_NETLIST) $(PORT_WORK)/stamps/floorplan
	rm -rf $(PORT_RESULTS) $(PORT_WORK)/logs $(PORT_WORK)/reports
	mkdir -p $(PORT_RESULTS)
	cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	$(call layout,$(PORT_WORK),$(PORT_CONFIG),do-1_synth do-floorplan)

$(PORT_RESULTS)/3_place.odb: $(PORT_RESULTS)/2_floorplan.odb $(PORT_WORK)/stamps/place
	$(call layout,$(PORT_WORK),$(PORT_CONFIG),do-place)

$(PORT_RESULTS)/4_cts.odb: $(PORT_RESULTS)/3_place.odb $(PORT_WORK)/stamps/cts
	$(call layout,$(PORT_WORK),$(PORT_CONFIG),do-cts)

$(PORT_RESULTS)/5_route.odb: $(PORT_RESULTS)/4_cts.odb $(PORT_WORK)/stamps/route
	$(call layout,$(PORT_WORK),$(PORT_CONFIG),do-route)

$(PORT_RESULTS)/6_final.gds: $(PORT_RESULTS)/5_route.odb
	$(call layout,$(PORT_WORK),$(PORT_CONFIG),do-finish do-gds)

# Timing views and outline for the top, one corner a session
PORT_ABSTRACT := $(PORT_WORK)/abstract
PORT_VIEWS    := $(PORT_ABSTRACT)/fxu_port.lef $(PORT_ABSTRACT)/fxu_port_slow.lib \
                 $(PORT_ABSTRACT)/fxu_port_fast.lib $(PORT_ABSTRACT)/fxu_port_typical.lib

abstract-port: $(PORT_VIEWS)

# The views, and the top's netlist and layout after them, are written again
# only when the content of their constraints or script changes.
$(eval $(call stamp,$(PORT_WORK)/stamps/views,$(PORT_SDC) flow/scripts/abstract.tcl))

$(PORT_ABSTRACT)/fxu_port.sdc: $(PORT_WORK)/stamps/views
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(PORT_SDC) > $@

# The views come from the routed partition, with its extracted wires and
# built clock trees.
$(PORT_ABSTRACT)/fxu_port_%.lib: $(PORT_RESULTS)/6_final.gds $(PORT_ABSTRACT)/fxu_port.sdc
	env DESIGN_DB=$(PORT_RESULTS)/6_final.odb DESIGN_SPEF=$(PORT_RESULTS)/6_final.spef \
	  VIEW_SDC=$(PORT_ABSTRACT)/fxu_port.sdc VIEW_CORNER=$* \
	  VIEW_DIR=$(PORT_ABSTRACT) KIT_DIR=$(KIT_DIR) RAM_LIB=$(RAM_LIB) \
	  $(call pnr_script,flow/scripts/abstract.tcl,$(PORT_ABSTRACT)/abstract_$*.log)

$(PORT_ABSTRACT)/fxu_port.lef: $(PORT_ABSTRACT)/fxu_port_slow.lib

# -----------------------------------------------------------------------------
# Top fxu
# -----------------------------------------------------------------------------
TOP_WORK    := $(BUILD)/fxu
TOP_NETLIST := $(TOP_WORK)/synth/fxu.v
TOP_RESULTS := $(TOP_WORK)/results/asap7/fxu/base
TOP_CONFIG  := flow/fxu/config.mk

# Inputs of each stage
TOP_FLOORPLAN := $(TOP_CONFIG) $(TOP_SDC) flow/fxu/floorplan.tcl flow/fxu/macros.tcl flow/fxu/pins.tcl \
                 flow/fxu/routing.tcl flow/fxu/regions.tcl flow/fxu/fastroute.tcl flow/fxu/pdn.tcl \
                 flow/scripts/pre_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/save_floorplan.tcl
TOP_PLACE     := $(TOP_CONFIG) $(TOP_SDC) flow/fxu/pins.tcl flow/fxu/port_buffers.tcl flow/scripts/place_repair.tcl \
                 flow/scripts/save_place.tcl flow/scripts/scan_stitch.tcl tools/pnr_top.tcl tools/pnr_top.mk
TOP_CTS       := $(TOP_CONFIG) $(TOP_SDC) flow/fxu/clock_tree.tcl flow/scripts/pre_cts.tcl \
                 flow/scripts/post_cts.tcl flow/fxu/offsets.csv
TOP_ROUTE     := $(TOP_CONFIG) flow/fxu/fastroute.tcl flow/fxu/pre_final.tcl flow/scripts/save_route.tcl \
                 tools/route_top.tcl flow/scripts/clock_taps.tcl flow/fxu/offsets.csv

$(eval $(call stamp,$(TOP_WORK)/stamps/synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl))
$(eval $(call stamp,$(TOP_WORK)/stamps/floorplan,$(TOP_FLOORPLAN)))
$(eval $(call stamp,$(TOP_WORK)/stamps/place,$(TOP_PLACE)))
$(eval $(call stamp,$(TOP_WORK)/stamps/cts,$(TOP_CTS)))
$(eval $(call stamp,$(TOP_WORK)/stamps/route,$(TOP_ROUTE)))

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb
cts-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_RESULTS)/6_final.gds

# The partition enters as its slow timing view, with its RTL read for the
# ports alone.
$(TOP_NETLIST): $(TOP_WORK)/stamps/synth $(PORT_ABSTRACT)/fxu_port_slow.lib
	$(call synthesize,fxu,$@,$(TOP_RTL) rtl/fxu_port.v,$(TOP_SDC),$(PORT_ABSTRACT)/fxu_port_slow.lib $(RAM_LIB),fxu_port)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_WORK)/stamps/floorplan $(PORT_VIEWS)
	rm -rf $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/reports
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,$(TOP_WORK),$(TOP_CONFIG),do-1_synth do-floorplan)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/stamps/place
	$(call layout,$(TOP_WORK),$(TOP_CONFIG),do-place)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/stamps/cts
	$(call layout,$(TOP_WORK),$(TOP_CONFIG),do-cts)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/stamps/route
	$(call layout,$(TOP_WORK),$(TOP_CONFIG),do-route)

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb
	$(call layout,$(TOP_WORK),$(TOP_CONFIG),do-finish do-gds)

# The final stage takes the routed top after its clock, shift and hold ECOs.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_4_eco_hold.odb

# Timing views and outline of the top for the chip, one corner a session
TOP_ABSTRACT := $(TOP_WORK)/abstract
TOP_VIEWS    := $(TOP_ABSTRACT)/fxu.lef $(TOP_ABSTRACT)/fxu_slow.lib \
                $(TOP_ABSTRACT)/fxu_fast.lib $(TOP_ABSTRACT)/fxu_typical.lib

abstract-top: $(TOP_VIEWS)

$(eval $(call stamp,$(TOP_WORK)/stamps/views,$(TOP_SDC) flow/scripts/abstract_top.tcl))

$(TOP_ABSTRACT)/fxu.sdc: $(TOP_WORK)/stamps/views
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_SDC) > $@

$(TOP_ABSTRACT)/fxu_%.lib: $(TOP_RESULTS)/6_final.gds $(TOP_ABSTRACT)/fxu.sdc
	env DESIGN_DB=$(TOP_RESULTS)/6_final.odb DESIGN_SPEF=$(TOP_RESULTS)/6_final.spef \
	  VIEW_SDC=$(TOP_ABSTRACT)/fxu.sdc VIEW_CORNER=$* VIEW_DIR=$(TOP_ABSTRACT) KIT_DIR=$(KIT_DIR) \
	  VIEW_LIBS='$(RAM_LIB) $(PORT_ABSTRACT)/fxu_port_$*.lib' \
	  $(call pnr_script,flow/scripts/abstract_top.tcl,$(TOP_ABSTRACT)/abstract_$*.log)

$(TOP_ABSTRACT)/fxu.lef: $(TOP_ABSTRACT)/fxu_slow.lib

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
PICTURE_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

pictures: runs/fxu_port_place.png runs/fxu_place.png runs/fxu_final.png

runs/fxu_port_place.png: $(PORT_RESULTS)/3_place.odb
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' \
	  PICTURE_DEF=$(PORT_RESULTS)/3_place.def PICTURE_WIDTH=500 PICTURE_FILE=$@ \
	  PICTURE_UNITS='u_collect u_sort u_pack u_link_tx u_link_rx u_decode' \
	  openroad -exit -gui flow/scripts/picture.tcl > $(PORT_WORK)/picture.log 2>&1

runs/fxu_place.png: $(TOP_RESULTS)/3_place.odb
	env QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS='$(PICTURE_LEFS) $(KIT_DIR)/lef/fakeram_256x128.lef $(PORT_ABSTRACT)/fxu_port.lef' \
	  PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_WIDTH=900 PICTURE_FILE=$@ \
	  PICTURE_UNITS='g_ingress g_egress u_regs u_alloc g_bin u_visit_arb g_bank u_local_queue' \
	  openroad -exit -gui flow/scripts/picture.tcl > $(TOP_WORK)/picture.log 2>&1

# The final top, after routing and the shift ECO, with the same colours
runs/fxu_final.png: $(TOP_RESULTS)/6_final.gds
	env QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS='$(PICTURE_LEFS) $(KIT_DIR)/lef/fakeram_256x128.lef $(PORT_ABSTRACT)/fxu_port.lef' \
	  PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_WIDTH=900 PICTURE_FILE=$@ \
	  PICTURE_UNITS='g_ingress g_egress u_regs u_alloc g_bin u_visit_arb g_bank u_local_queue' \
	  openroad -exit -gui flow/scripts/picture.tcl > $(TOP_WORK)/picture_final.log 2>&1

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Every step stops the run on a failure. Open items count only where
# signoff/pending lists them, so a new router marker or a new negative slack
# fails here. The top's constraints are judged by the early check on its
# placed layout, because the same check on the routed top takes over an
# hour in one thread.
# The equivalence check is also run on a copy of the routed partition with
# one gate changed, and passes there only on the difference.
CI_OUT     := build/ci
PORT_PLACED = $(PORT_RESULTS)/3_place.def
TOP_PLACED  = $(TOP_RESULTS)/3_place.def

# Each check starts as soon as its inputs exist, under .ci/run's make -j:
# the function checks of both levels beside the flows, the early check of a
# level on its placement while the level routes, and the partition's layout
# checks and proofs while the top is built.
CI_STAMP = @echo "CI $@ $(1) $$(date +%s)"

ci: ci-function ci-sim ci-early-port ci-early-top ci-floorplan ci-layout-port ci-layout-top

# The project's own bench runs, more than the sign-off bench holds, and the
# latency bound from the receive FIFO to the visited row, with its bad case
ci-sim:
	$(call CI_STAMP,start)
	$(MAKE) sim
	$(MAKE) check-latency check-latency-bad
	$(call CI_STAMP,end)

# The two levels' function checks run one after the other, since the
# top's mutant proofs alone take up to 20 GB.
ci-function:
	$(call CI_STAMP,start)
	signoff run signoff/fxu_port.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/fxu_port.function
	signoff run signoff/fxu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/fxu.function
	$(call CI_STAMP,end)

ci-early-port: $(PORT_RESULTS)/3_place.odb
	$(call CI_STAMP,start)
	signoff run signoff/fxu_port.toml --early $(PORT_PLACED) --out $(CI_OUT)/fxu_port.early
	$(call CI_STAMP,end)

ci-early-top: $(TOP_RESULTS)/3_place.odb
	$(call CI_STAMP,start)
	signoff run signoff/fxu.toml --early $(TOP_PLACED) --out $(CI_OUT)/fxu.early
	$(call CI_STAMP,end)

ci-floorplan: $(PORT_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	$(call CI_STAMP,start)
	$(MAKE) check-floorplan
	$(call CI_STAMP,end)

ci-layout-port: final-port
	$(call CI_STAMP,start)
	signoff run signoff/fxu_port.toml --only macros,grid,routing,constrained,sdc,slack -j $(THREADS) --out $(CI_OUT)/fxu_port.layout
	$(MAKE) equiv-port equiv-fault-port equiv-cases EQUIV_WALL_S=600
	$(call CI_STAMP,end)

ci-layout-top: final-top
	$(call CI_STAMP,start)
	signoff run signoff/fxu.toml --only macros,grid,routing,slack -j $(THREADS) --out $(CI_OUT)/fxu.layout
	$(MAKE) -j 2 equiv-top equiv-fault-top EQUIV_WALL_S=600
	$(call CI_STAMP,end)

# Floorplan rules of each level on its placement
check-floorplan:
	env FLOORPLAN_LEVEL=fxu_port FLOORPLAN_DEF=$(PORT_PLACED) FLOORPLAN_SETTINGS=$(PORT_CONFIG) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	env FLOORPLAN_LEVEL=fxu FLOORPLAN_DEF=$(TOP_PLACED) FLOORPLAN_SETTINGS=$(TOP_CONFIG) \
	  FLOORPLAN_LEF=$(PORT_ABSTRACT)/fxu_port.lef \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Sign-off, both levels in full
# -----------------------------------------------------------------------------
# The top's whole run peaks above the machine's 47 GB of memory, and needs
# swap space beside it (README, section on building).
SIGNOFF_JOBS ?= 6

signoff: final-port abstract-port final-top timing-port timing-top
	signoff run signoff/fxu_port.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/fxu_port
	signoff run signoff/fxu.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/fxu
	$(MAKE) -k checks check-floorplan

# -----------------------------------------------------------------------------
# Hand-off to chip integration
# -----------------------------------------------------------------------------
# Views of both levels, their constraints and sign-off configurations, and a
# manifest, in build/handoff. HANDOFF_RUN names the run in the manifest.
.PHONY: handoff

handoff: final-port abstract-port final-top abstract-top
	$(MAKE) -f tools/handoff.mk handoff HANDOFF_FLOW=$(abspath $(BUILD))
