# -----------------------------------------------------------------------------
# flow.mk  Synthesis and layout tools behind the make targets
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------
SYNTH_EXE ?= gatesyn
PNR_EXE   ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LIB   := $(KIT_DIR)/lib/NLDM

# Synthesis and layout run on a fixed number of threads, whatever THREADS
# the checks are given, so that a rebuild repeats the same netlist and layout.
FLOW_THREADS := 4

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# Flops without a scan twin, latches and negative-edge flops are barred, so
# that every register can be swapped to SDFH after the floorplan.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
SYNTH_DONT_USE  := $(LAYOUT_DONT_USE) SDF*

SYNTH_VT   ?= R L
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2[12]*.lib*))
RAM_LIB    := $(KIT_LIB)/fakeram_256x128.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# $(call synthesize,top,netlist,sources,sdc,macro libraries,black boxes)
define synthesize
	@mkdir -p $(dir $(2))
	cd $(CURDIR) && env \
	  SYNTH_TOP=$(1) \
	  SYNTH_OUTPUT=$(abspath $(2)) \
	  SYNTH_FILES='$(abspath $(3))' \
	  SYNTH_SDC=$(abspath $(4)) \
	  SYNTH_MACRO_LIBS='$(abspath $(5))' \
	  SYNTH_BLACKBOXES='$(6)' \
	  SYNTH_LIBS='$(SYNTH_LIBS)' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  TECH_LEF=$(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	  SC_LEF=$(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  SYNTH_WIRE_RC=$(KIT_DIR)/setRC.tcl \
	  NUM_CORES=$(FLOW_THREADS) \
	  $(SYNTH_EXE) tools/synth.tcl > $(dir $(2))synth.log 2>&1 \
	  || { tail -30 $(dir $(2))synth.log; exit 1; }
	@grep -h "FLOW-040\|^cells\|^area\|^worst slack\|^total negative" $(dir $(2))synth.log
endef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
include tools/pnr_top.mk

# The stock flow runs every step in the layout tool. Its own make rules go by
# dates alone, so only its do- targets are called, in stage order. They are
# run one at a time (-j 1), because under a parallel make the stages of one
# call would otherwise start together.
# $(call layout,work folder,config,targets)
define layout
	$(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath $(2)) \
	  WORK_HOME=$(abspath $(1)) \
	  OPENROAD_EXE=$(PNR_EXE) \
	  PNR_TOOL=laypnr \
	  NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  PROJECT_DIR=$(CURDIR) \
	  $(if $(findstring /fxu/config.mk,$(abspath $(2))),$(TOP_PNR_SETTINGS)) \
	  $(3)
endef

# $(call pnr_script,script,log) runs one of the project's own layout scripts
define pnr_script
	$(PNR_EXE) -exit -no_splash $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# -----------------------------------------------------------------------------
# Hold ECO on the routed partition
# -----------------------------------------------------------------------------
# The ECO reads the router's own result (5_3_fillcell.odb), writes the
# repaired layout and puts it in place of 5_route.odb, from which the final
# stage takes it. Its hold slacks are timed one mode and corner a session,
# before the repair and again after it, where every endpoint must keep 5 ps.
ECO_PORT_WORK    := $(BUILD)/fxu_port
ECO_PORT_RESULTS := $(ECO_PORT_WORK)/results/asap7/fxu_port/base
ECO_PORT_DIR     := $(ECO_PORT_WORK)/eco
ECO_PORT_SDCS    := constraints/fxu_port.func.sdc constraints/fxu_port.shift.sdc
ECO_PORT_INPUTS  := flow/scripts/eco_hold.tcl flow/scripts/eco_hold_slack.tcl $(ECO_PORT_SDCS)
ECO_SCENES       := func_slow func_fast shift_slow shift_fast

# $(call eco_hold_slack,layout,scene,folder,check,level,settings)
define eco_hold_slack
	env KIT_DIR=$(KIT_DIR) ECO_THREADS=$(FLOW_THREADS) ECO_DB=$(1) \
	  ECO_CORNER=$(lastword $(subst _, ,$(2))) ECO_SDC=constraints/$(5).$(firstword $(subst _, ,$(2))).sdc \
	  ECO_SLACKS=$(3)/$(2).tsv ECO_CHECK=$(4) $(6) \
	  $(call pnr_script,flow/scripts/eco_hold_slack.tcl,$(3)/$(2).log)

endef

$(ECO_PORT_WORK)/stamps/eco: FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_PORT_INPUTS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_PORT_RESULTS)/5_4_eco_hold.odb: $(ECO_PORT_RESULTS)/5_route.odb $(ECO_PORT_WORK)/stamps/eco
	rm -rf $(ECO_PORT_DIR)
	mkdir -p $(ECO_PORT_DIR)/before $(ECO_PORT_DIR)/after
	$(foreach scene,$(ECO_SCENES),$(call eco_hold_slack,$(ECO_PORT_RESULTS)/5_3_fillcell.odb,$(scene),$(ECO_PORT_DIR)/before,0,fxu_port))
	env KIT_DIR=$(KIT_DIR) ECO_THREADS=$(FLOW_THREADS) ECO_DIR=$(ECO_PORT_DIR) \
	  ECO_INPUT=$(ECO_PORT_RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$@ ECO_SDCS='$(ECO_PORT_SDCS)' \
	  ECO_SLACKS='$(foreach scene,$(ECO_SCENES),$(ECO_PORT_DIR)/before/$(scene).tsv)' \
	  $(call pnr_script,flow/scripts/eco_hold.tcl,$(ECO_PORT_DIR)/eco_hold.log)
	@grep -h "^ECO \|^Hold \|^Setup " $(ECO_PORT_DIR)/eco_hold.log
	$(foreach scene,$(ECO_SCENES),$(call eco_hold_slack,$@,$(scene),$(ECO_PORT_DIR)/after,1,fxu_port))
	cp $@ $(ECO_PORT_RESULTS)/5_route.odb
	touch $@

$(ECO_PORT_RESULTS)/6_final.gds: $(ECO_PORT_RESULTS)/5_4_eco_hold.odb

# -----------------------------------------------------------------------------
# Clock, shift-mode and hold ECOs on the routed top
# -----------------------------------------------------------------------------
# As for the partition, the ECOs read the router's own result and their
# layout takes the place of 5_route.odb. First the PHY clock pins are wired
# straight to their partitions' pclk pins, without the root buffer of the
# tree stage. Six sessions follow,
# each at SS with the partition's slow view: the functional mode brings the
# port registers of each clock to their mean arrival, shift mode brings the
# west-end clock roots' port registers to the mean of scan_clk, shift mode
# repairs setup on long scan hops, and the functional mode lays new
# repeaters from the partitions' scan outputs to the top's, repairs setup on
# long nets between cells in the same way as the scan hops, and sets the
# SRAM clock taps again on the routed wires. A seventh session gives a
# stronger driver to each net whose slew, judged on every net as sign-off
# judges it, exceeds 85% of its limit. The hold ECO of the partition then
# repairs every endpoint under 5 ps in any mode and corner, which the moved
# clock branches can leave, in two rounds, because the cells of the first
# change the loads and wires of nearby paths (an output port fell from 10.9
# to 2.0 ps in shift mode). Every endpoint must keep 4 ps after them.
# Last, the edge rows' rails that the grid left without M1 to M2 vias get
# them. Each stops the build when the router leaves a violation or a repair falls
# short.
ECO_TOP_WORK    := $(BUILD)/fxu
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/fxu/base
ECO_TOP_DIR     := $(ECO_TOP_WORK)/eco
ECO_TOP_VIEW    := $(BUILD)/fxu_port/abstract/fxu_port_slow.lib
ECO_TOP_FAST    := $(BUILD)/fxu_port/abstract/fxu_port_fast.lib
ECO_TOP_INPUTS  := flow/scripts/eco_phy_clocks.tcl flow/scripts/eco_ports.tcl flow/scripts/eco_scan_clock.tcl flow/scripts/eco_shift.tcl \
                   flow/scripts/eco_scan_out.tcl flow/scripts/eco_taps.tcl flow/scripts/eco_hold.tcl \
                   flow/scripts/eco_hold_slack.tcl flow/scripts/rail_vias.tcl flow/scripts/eco_slew.tcl \
                   constraints/fxu.func.sdc constraints/fxu.shift.sdc flow/fxu/offsets.csv
ECO_TOP_HOLD    := ECO_LIBS_SS='$(RAM_LIB) $(ECO_TOP_VIEW)' ECO_LIBS_FF='$(RAM_LIB) $(ECO_TOP_FAST)'
# SRAM taps: the delay stage and pin buffer sizes of the tree stage, a window
# of 8 ps inside the offsets check's 10, and 5 ps of setup kept at the SRAM
ECO_TOP_TAPS    := ECO_OFFSETS=flow/fxu/offsets.csv ECO_TAP_WINDOW=8 ECO_TAP_SETUP_FLOOR=5 \
                   ECO_TAP_DELAY=BUFx2_ASAP7_75t_R \
                   ECO_TAP_DRIVERS='BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
                   BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R'
# Slew: 85% of each pin's limit, judged with the ports that the functional
# mode holds set free
ECO_TOP_SLEW    := ECO_SLEW_SHARE=0.85 ECO_SLEW_FREE='test_mode=0 scan_en=0 scan_clk=0'
# Output ports in shift mode: their budgets count from the register nearest
# the mean scan_clk arrival. Timed flat, the partitions' registers join that
# mean, and they take scan_clk later than the top's own (on the layout of
# run route-8 at SS, 780.8 ps on average against 754.3 ps), so the
# reference came 22 ps later than in the top's own timing and the outputs
# missed hold by up to 17.8 ps. The hold ECO therefore aims their
# shift-mode hold 25 ps higher: it reads each round's slack files through a
# copy in which those slacks are 25 ps lower. The files list the endpoints
# under 20 ps, so a port between 20 and 30 ps in the top's own timing gets
# no cells; flat timing judges those.
ECO_TOP_PORT_MARGIN := 25

# $(call eco_port_margin,folder) writes that copy into folder/aim.
# An endpoint without a '/' in its name is a port.
define eco_port_margin
	mkdir -p $(1)/aim
	$(foreach scene,$(ECO_SCENES),cp $(1)/$(scene).setup.tsv $(1)/aim/$(scene).setup.tsv
	awk -F'\t' -v OFS='\t' -v margin=$(if $(filter shift_%,$(scene)),$(ECO_TOP_PORT_MARGIN),0) \
	  '$$1 !~ /\// { $$2 = sprintf("%.3f", $$2 - margin) } { print }' $(1)/$(scene).tsv > $(1)/aim/$(scene).tsv
	)
endef

# $(call eco_top,script,input,output,sdc,settings[,log name])
define eco_top
	env KIT_DIR=$(KIT_DIR) ECO_THREADS=$(FLOW_THREADS) ECO_DIR=$(ECO_TOP_DIR) \
	  ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_SDC=$(4) ECO_LIBS='$(RAM_LIB) $(ECO_TOP_VIEW)' $(5) \
	  $(call pnr_script,flow/scripts/$(1).tcl,$(ECO_TOP_DIR)/$(or $(6),$(1)).log)
	@grep -h "^ECO \|^Setup \|^Ports \|^Arrival \|^Slew " $(ECO_TOP_DIR)/$(or $(6),$(1)).log

endef

$(ECO_TOP_WORK)/stamps/eco: FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_TOP_INPUTS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_TOP_RESULTS)/5_4_eco_hold.odb: $(ECO_TOP_RESULTS)/5_route.odb $(ECO_TOP_WORK)/stamps/eco \
                                     $(ECO_TOP_VIEW) $(ECO_TOP_FAST)
	rm -rf $(ECO_TOP_DIR)
	mkdir -p $(ECO_TOP_DIR)/before $(ECO_TOP_DIR)/again $(ECO_TOP_DIR)/after
	$(call eco_top,eco_phy_clocks,$(ECO_TOP_RESULTS)/5_3_fillcell.odb,$(ECO_TOP_RESULTS)/5_4_eco_phy_clocks.odb,constraints/fxu.func.sdc)
	$(call eco_top,eco_ports,$(ECO_TOP_RESULTS)/5_4_eco_phy_clocks.odb,$(ECO_TOP_RESULTS)/5_4_eco_ports.odb,constraints/fxu.func.sdc)
	$(call eco_top,eco_scan_clock,$(ECO_TOP_RESULTS)/5_4_eco_ports.odb,$(ECO_TOP_RESULTS)/5_4_eco_scan_clock.odb,constraints/fxu.shift.sdc)
	$(call eco_top,eco_shift,$(ECO_TOP_RESULTS)/5_4_eco_scan_clock.odb,$(ECO_TOP_RESULTS)/5_4_eco_shift.odb,constraints/fxu.shift.sdc)
	$(call eco_top,eco_scan_out,$(ECO_TOP_RESULTS)/5_4_eco_shift.odb,$(ECO_TOP_RESULTS)/5_4_eco_scan_out.odb,constraints/fxu.func.sdc)
	$(call eco_top,eco_shift,$(ECO_TOP_RESULTS)/5_4_eco_scan_out.odb,$(ECO_TOP_RESULTS)/5_4_eco_setup.odb,constraints/fxu.func.sdc,ECO_PORTS_REPORTED=1,eco_setup)
	$(call eco_top,eco_taps,$(ECO_TOP_RESULTS)/5_4_eco_setup.odb,$(ECO_TOP_RESULTS)/5_4_eco_taps.odb,constraints/fxu.func.sdc,$(ECO_TOP_TAPS))
	$(call eco_top,eco_slew,$(ECO_TOP_RESULTS)/5_4_eco_taps.odb,$(ECO_TOP_RESULTS)/5_4_eco_slew.odb,constraints/fxu.func.sdc,$(ECO_TOP_SLEW))
	$(foreach scene,$(ECO_SCENES),$(call eco_hold_slack,$(ECO_TOP_RESULTS)/5_4_eco_slew.odb,$(scene),$(ECO_TOP_DIR)/before,0,fxu,$(ECO_TOP_HOLD)))
	$(call eco_port_margin,$(ECO_TOP_DIR)/before)
	env KIT_DIR=$(KIT_DIR) ECO_THREADS=$(FLOW_THREADS) ECO_DIR=$(ECO_TOP_DIR) \
	  ECO_INPUT=$(ECO_TOP_RESULTS)/5_4_eco_slew.odb ECO_OUTPUT=$(ECO_TOP_RESULTS)/5_4_eco_hold_1.odb \
	  ECO_SDCS='constraints/fxu.func.sdc constraints/fxu.shift.sdc' \
	  ECO_SLACKS='$(foreach scene,$(ECO_SCENES),$(ECO_TOP_DIR)/before/aim/$(scene).tsv)' \
	  ECO_HOLD_SELECT=5 ECO_HOLD_AIM=7 $(ECO_TOP_HOLD) \
	  $(call pnr_script,flow/scripts/eco_hold.tcl,$(ECO_TOP_DIR)/eco_hold.log)
	@grep -h "^ECO \|^Hold \|^Setup " $(ECO_TOP_DIR)/eco_hold.log
	$(foreach scene,$(ECO_SCENES),$(call eco_hold_slack,$(ECO_TOP_RESULTS)/5_4_eco_hold_1.odb,$(scene),$(ECO_TOP_DIR)/again,0,fxu,$(ECO_TOP_HOLD)))
	$(call eco_port_margin,$(ECO_TOP_DIR)/again)
	env KIT_DIR=$(KIT_DIR) ECO_THREADS=$(FLOW_THREADS) ECO_DIR=$(ECO_TOP_DIR) \
	  ECO_INPUT=$(ECO_TOP_RESULTS)/5_4_eco_hold_1.odb ECO_OUTPUT=$@ \
	  ECO_SDCS='constraints/fxu.func.sdc constraints/fxu.shift.sdc' \
	  ECO_SLACKS='$(foreach scene,$(ECO_SCENES),$(ECO_TOP_DIR)/again/aim/$(scene).tsv)' \
	  ECO_HOLD_SELECT=5 ECO_HOLD_AIM=7 $(ECO_TOP_HOLD) \
	  $(call pnr_script,flow/scripts/eco_hold.tcl,$(ECO_TOP_DIR)/eco_hold_2.log)
	@grep -h "^ECO \|^Hold \|^Setup " $(ECO_TOP_DIR)/eco_hold_2.log
	$(foreach scene,$(ECO_SCENES),$(call eco_hold_slack,$@,$(scene),$(ECO_TOP_DIR)/after,1,fxu,$(ECO_TOP_HOLD) ECO_HOLD_FLOOR=4))
	$(call eco_top,rail_vias,$@,$(ECO_TOP_RESULTS)/5_4_rail_vias.odb,constraints/fxu.func.sdc)
	cp $(ECO_TOP_RESULTS)/5_4_rail_vias.odb $(ECO_TOP_RESULTS)/5_route.odb
	touch $@

# -----------------------------------------------------------------------------
# Final timing of each level
# -----------------------------------------------------------------------------
# The stock final report times both corners in one session in the layout
# tool, whose port budgets then count from another reference register than
# sign-off's: a scan output read -10.4 ps there and +73.7 ps in sign-off.
# Each level's final timing is therefore reported one mode and corner a
# session in the stand-alone timer, which takes the budgets from the same
# SDC and reference as sign-off (top, functional mode at SS: +13.9 ps both).
TIMER_EXE     ?= sta
FINAL_SCENES  := func_slow func_fast shift_slow shift_fast
PORT_TIMING   := $(BUILD)/fxu_port/timing
TOP_TIMING    := $(BUILD)/fxu/timing

# $(call final_timing,level,results,scene,extra libraries,log)
define final_timing
	@mkdir -p $(dir $(5))
	env FLOW_HOME=$(FLOW_HOME) TIMING_TOP=$(1) TIMING_MODE=$(firstword $(subst _, ,$(3))) \
	  TIMING_CORNER=$(lastword $(subst _, ,$(3))) TIMING_SDC=constraints/$(1).$(firstword $(subst _, ,$(3))).sdc \
	  TIMING_NETLISTS=$(2)/6_final.v TIMING_SPEF=$(2)/6_final.spef TIMING_LIBS='$(4)' \
	  $(TIMER_EXE) -no_splash -exit scripts/report_timing.tcl > $(5) 2>&1 || { tail -30 $(5); exit 1; }
	@grep -q '^REPORT DONE' $(5) || { tail -30 $(5); exit 1; }
	@grep -h '^FIGURE final_[a-z]*_wns' $(5)
endef

$(PORT_TIMING)/%.log: $(ECO_PORT_RESULTS)/6_final.gds scripts/report_timing.tcl scripts/load_timing.tcl
	$(call final_timing,fxu_port,$(ECO_PORT_RESULTS),$*,,$@)

$(TOP_TIMING)/%.log: $(ECO_TOP_RESULTS)/6_final.gds $(BUILD)/fxu_port/abstract/fxu_port_slow.lib \
                     scripts/report_timing.tcl scripts/load_timing.tcl
	$(call final_timing,fxu,$(ECO_TOP_RESULTS),$*,$(BUILD)/fxu_port/abstract/fxu_port_$(lastword $(subst _, ,$*)).lib,$@)
