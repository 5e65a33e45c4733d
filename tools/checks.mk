# -----------------------------------------------------------------------------
# checks.mk  Project checks beside the sign-off command
# -----------------------------------------------------------------------------
# Included from the top Makefile, or run alone from the repository root:
#   make -f tools/checks.mk checks
#   make -f tools/checks.mk check-flat CHECK_TIMER=sta

CHECK_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_BUILD   ?= $(CHECK_ROOT)/build/checks
CHECK_FLOW    ?= $(CHECK_ROOT)/build/flow
CHECK_THREADS ?= 4
FLOW_HOME     ?= /opt/orfs/flow

# The layout tool runs the OpenROAD Tcl checks, and links a hierarchy for
# flat timing in seconds. OpenSTA (sta) gave the same slack on a test pair.
CHECK_PNR   ?= laypnr
CHECK_TIMER ?= $(CHECK_PNR)
CHECK_SIM   ?= poppy

CHECK_PORT_RESULTS := $(CHECK_FLOW)/fxu_port/results/asap7/fxu_port/base
CHECK_TOP_RESULTS  := $(CHECK_FLOW)/fxu/results/asap7/fxu/base
CHECK_PORT_LEF     := $(CHECK_FLOW)/fxu_port/abstract/fxu_port.lef
CHECK_PORT_COPIES  := 0 1 2 3 4 5 6 7

# The latest layout of each level
CHECK_PORT_LAYOUT ?= $(firstword $(wildcard $(addprefix $(CHECK_PORT_RESULTS)/,6_final.def 5_route.def 4_cts.def 3_place.def)))
CHECK_TOP_LAYOUT  ?= $(firstword $(wildcard $(addprefix $(CHECK_TOP_RESULTS)/,6_final.def 5_route.def 4_cts.def 3_place.def)))

# Final netlists and parasitics
CHECK_PORT_NETLIST ?= $(CHECK_PORT_RESULTS)/6_final.v
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_PORT_SPEF    ?= $(CHECK_PORT_RESULTS)/6_final.spef
CHECK_TOP_SPEF     ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_FLAT_SPEF     = $(CHECK_TOP_SPEF) $(foreach copy,$(CHECK_PORT_COPIES),u_port$(copy)=$(CHECK_PORT_SPEF))

# Scheduled clock offsets: pin,offset_ps,reason
CHECK_PORT_OFFSETS ?= $(wildcard $(CHECK_ROOT)/flow/fxu_port/offsets.csv)
CHECK_TOP_OFFSETS  ?= $(wildcard $(CHECK_ROOT)/flow/fxu/offsets.csv)
CHECK_FLAT_OFFSETS  = $(CHECK_TOP_OFFSETS) \
                      $(if $(CHECK_PORT_OFFSETS),$(foreach copy,$(CHECK_PORT_COPIES),u_port$(copy)=$(CHECK_PORT_OFFSETS)))

.PHONY: checks check-xcheck check-xcheck-netlist check-cells check-cells-port check-cells-top \
        check-clock check-clock-port check-clock-top check-offsets check-offset-table check-flat check-scan \
        check-scan-port check-scan-top check-scan-cases check-scan-paths check-scan-paths-design \
        check-scan-paths-cases check-hold-buffers check-hold-buffers-port check-hold-buffers-top

checks: check-xcheck check-cells check-hold-buffers check-clock check-offsets check-offset-table check-flat \
        check-scan check-scan-paths

# $(call judge,log) prints the figures of a check. It fails unless the tool
# ended with status 0 and the check printed its pass line.
define judge
	@grep -h '^FIGURE\|^FAIL\|^PASS\|^XCHECK [PF]' $(1) || true
	@tail -1 $(1) | grep -q '^exit 0$$' && grep -q '^PASS\|^XCHECK PASS' $(1) \
	    || { echo "check failed: $(1)"; exit 1; }
endef

# $(call pnr_check,script,log,settings)
define pnr_check
	@mkdir -p $(dir $(2))
	cd $(CHECK_ROOT) && env $(3) $(CHECK_PNR) -no_splash -exit $(1) > $(2) 2>&1; echo "exit $$?" >> $(2)
	$(call judge,$(2))
endef

# -----------------------------------------------------------------------------
# Four-state simulation after reset
# -----------------------------------------------------------------------------
CHECK_XCHECK_DIR := $(CHECK_BUILD)/xcheck
CHECK_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_RTL ?= $(sort $(wildcard $(CHECK_ROOT)/rtl/*.v))
CHECK_XCHECK_NETLISTS ?= $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)

check-xcheck:
	@mkdir -p $(CHECK_XCHECK_DIR)
	printf '%s\n' $(CHECK_ROOT)/tb/asap7_cells.v $(CHECK_RTL) $(CHECK_ROOT)/tb/fakeram_256x128.v \
	    $(CHECK_ROOT)/tb/xcheck_tb.sv > $(CHECK_XCHECK_DIR)/rtl.f
	cd $(CHECK_ROOT) && $(CHECK_SIM) sim -f $(CHECK_XCHECK_DIR)/rtl.f --top xcheck_tb \
	    --threads $(CHECK_THREADS) > $(CHECK_XCHECK_DIR)/rtl.log 2>&1; echo "exit $$?" >> $(CHECK_XCHECK_DIR)/rtl.log
	$(call judge,$(CHECK_XCHECK_DIR)/rtl.log)

# The kit models are RVT only. Copies renamed for the LVT and SLVT cells are
# made at run time in the build folder.
check-xcheck-netlist:
	@mkdir -p $(CHECK_XCHECK_DIR)/cells
	@for netlist in $(CHECK_XCHECK_NETLISTS); do \
	    test -r $$netlist || { echo "FAIL $$netlist cannot be read"; exit 1; }; \
	done
	for vt in R L SL; do \
	    for model in $(CHECK_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(CHECK_CELL_MODELS)/empty.v; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CHECK_XCHECK_DIR)/cells/$${vt}_$$(basename $$model); \
	    done; \
	done
	printf '%s\n' $(CHECK_XCHECK_DIR)/cells/*.v $(CHECK_ROOT)/tb/fakeram_256x128.v \
	    $(CHECK_XCHECK_NETLISTS) $(CHECK_ROOT)/tb/xcheck_tb.sv > $(CHECK_XCHECK_DIR)/netlist.f
	cd $(CHECK_ROOT) && $(CHECK_SIM) sim -f $(CHECK_XCHECK_DIR)/netlist.f --top xcheck_tb -nospecify \
	    --threads $(CHECK_THREADS) > $(CHECK_XCHECK_DIR)/netlist.log 2>&1; echo "exit $$?" >> $(CHECK_XCHECK_DIR)/netlist.log
	$(call judge,$(CHECK_XCHECK_DIR)/netlist.log)

# -----------------------------------------------------------------------------
# SLVT share and hold-buffer area
# -----------------------------------------------------------------------------
check-cells: check-cells-port check-cells-top

check-cells-port:
	$(call pnr_check,scripts/check_cells.tcl,$(CHECK_BUILD)/cells_fxu_port.log,\
	    CELLS_LEVEL=fxu_port CELLS_LAYOUT=$(CHECK_PORT_LAYOUT))

check-cells-top:
	$(call pnr_check,scripts/check_cells.tcl,$(CHECK_BUILD)/cells_fxu.log,\
	    CELLS_LEVEL=fxu CELLS_LAYOUT=$(CHECK_TOP_LAYOUT) CELLS_LEF=$(CHECK_PORT_LEF))

# -----------------------------------------------------------------------------
# Hold buffers by class of path
# -----------------------------------------------------------------------------
# Tables of each level's hold buffers, classified on the final netlist. The
# fast corner gives each buffer's delay where it serves hold. The slow
# corner (CHECK_HOLD_CORNER=slow) gives what it costs setup.
CHECK_TABLES      := $(CHECK_BUILD)/tables
CHECK_HOLD_CORNER ?= fast

check-hold-buffers: check-hold-buffers-port check-hold-buffers-top

check-hold-buffers-port:
	$(call pnr_check,scripts/hold_buffer_table.tcl,$(CHECK_TABLES)/hold_buffers_fxu_port_$(CHECK_HOLD_CORNER).log,\
	    HOLD_LEVEL=fxu_port HOLD_TABLES=$(CHECK_TABLES) TIMING_TOP=fxu_port TIMING_CORNER=$(CHECK_HOLD_CORNER) \
	    TIMING_SDC=constraints/fxu_port.func.sdc TIMING_NETLISTS=$(CHECK_PORT_NETLIST) \
	    TIMING_SPEF=$(CHECK_PORT_SPEF))

check-hold-buffers-top:
	$(call pnr_check,scripts/hold_buffer_table.tcl,$(CHECK_TABLES)/hold_buffers_fxu_$(CHECK_HOLD_CORNER).log,\
	    HOLD_LEVEL=fxu HOLD_TABLES=$(CHECK_TABLES) TIMING_TOP=fxu TIMING_CORNER=$(CHECK_HOLD_CORNER) \
	    TIMING_SDC=constraints/fxu.func.sdc TIMING_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)" \
	    TIMING_SPEF="$(CHECK_FLAT_SPEF)")

# -----------------------------------------------------------------------------
# Clock skew and insertion delay, slow corner, functional mode
# -----------------------------------------------------------------------------
check-clock: check-clock-port check-clock-top

check-clock-port:
	$(call pnr_check,scripts/check_clock_tree.tcl,$(CHECK_BUILD)/clock_fxu_port.log,\
	    CLOCK_LEVEL=fxu_port CLOCK_OFFSETS=$(CHECK_PORT_OFFSETS) TIMING_TOP=fxu_port TIMING_CORNER=slow \
	    TIMING_SDC=constraints/fxu_port.func.sdc TIMING_NETLISTS=$(CHECK_PORT_NETLIST) \
	    TIMING_SPEF=$(CHECK_PORT_SPEF))

# From the top's root to every register, the partitions' own included
check-clock-top:
	$(call pnr_check,scripts/check_clock_tree.tcl,$(CHECK_BUILD)/clock_fxu.log,\
	    CLOCK_LEVEL=fxu CLOCK_OFFSETS="$(CHECK_FLAT_OFFSETS)" TIMING_TOP=fxu \
	    TIMING_CORNER=slow TIMING_SDC=constraints/fxu.func.sdc \
	    TIMING_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)" TIMING_SPEF="$(CHECK_FLAT_SPEF)")

# -----------------------------------------------------------------------------
# Scheduled offsets against the routed tree, with their slack
# -----------------------------------------------------------------------------
check-offsets: check-offsets-slow check-offsets-fast

check-offsets-%:
	$(call pnr_check,scripts/check_clock_offsets.tcl,$(CHECK_BUILD)/offsets_fxu_$*.log,\
	    CLOCK_OFFSETS=$(CHECK_TOP_OFFSETS) TIMING_TOP=fxu TIMING_CORNER=$* \
	    TIMING_SDC=constraints/fxu.func.sdc \
	    TIMING_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)" TIMING_SPEF="$(CHECK_FLAT_SPEF)")

# Table of the SRAM offsets with their slack. The fast corner is measured
# first, in a session of its own, and the slow session writes the table.
CHECK_OFFSET_TABLE = CLOCK_OFFSETS=$(CHECK_TOP_OFFSETS) TIMING_TOP=fxu TIMING_SDC=constraints/fxu.func.sdc \
                     TIMING_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)" TIMING_SPEF="$(CHECK_FLAT_SPEF)" \
                     OFFSET_TABLE_DIR=$(CHECK_TABLES) OFFSET_TABLE_FAST=$(CHECK_TABLES)/offsets_fast.tsv

check-offset-table:
	@rm -f $(CHECK_TABLES)/offsets_fast.tsv
	$(call pnr_check,scripts/offset_table.tcl,$(CHECK_TABLES)/offset_table_fast.log,\
	    $(CHECK_OFFSET_TABLE) TIMING_CORNER=fast)
	$(call pnr_check,scripts/offset_table.tcl,$(CHECK_TABLES)/offset_table_slow.log,\
	    $(CHECK_OFFSET_TABLE) TIMING_CORNER=slow)

# -----------------------------------------------------------------------------
# Flat timing across the hierarchy
# -----------------------------------------------------------------------------
CHECK_FLAT_RUNS := func-slow func-fast shift-slow shift-fast

check-flat: $(addprefix check-flat-,$(CHECK_FLAT_RUNS))

# In the functional mode each partition copy also takes the crossing and
# lockup exceptions of its own constraints; the shift mode has one clock.
CHECK_FLAT_PARTITION_SDC = $(foreach copy,$(CHECK_PORT_COPIES),u_port$(copy)=constraints/fxu_port.func.sdc)

check-flat-%:
	@mkdir -p $(CHECK_BUILD)
	cd $(CHECK_ROOT) && env TIMING_TOP=fxu TIMING_MODE=$(word 1,$(subst -, ,$*)) \
	    $(if $(filter func-%,$*),TIMING_PARTITION_SDC="$(CHECK_FLAT_PARTITION_SDC)") \
	    TIMING_CORNER=$(word 2,$(subst -, ,$*)) TIMING_SDC=constraints/fxu.$(word 1,$(subst -, ,$*)).sdc \
	    TIMING_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)" TIMING_SPEF="$(CHECK_FLAT_SPEF)" \
	    $(CHECK_TIMER) -no_splash -exit scripts/check_flat_timing.tcl > $(CHECK_BUILD)/flat_$*.log 2>&1; \
	    echo "exit $$?" >> $(CHECK_BUILD)/flat_$*.log
	$(call judge,$(CHECK_BUILD)/flat_$*.log)

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------
# Gate-level runs with the kit's cell models, in zero delay. The chain lengths
# come from the stitching stage's reports. A placed top has no netlist of its
# own, so one is written from its database.
CHECK_SCAN_DIR    := $(CHECK_BUILD)/scan
CHECK_SCAN_SCRIPT := python3 $(CHECK_ROOT)/scripts/check_scan.py
CHECK_PORT_CHAINS ?= $(CHECK_PORT_RESULTS)/scan_chains.txt
CHECK_TOP_CHAINS  ?= $(CHECK_TOP_RESULTS)/scan_chains.txt
CHECK_SCAN_PORT_NETLIST ?= $(CHECK_PORT_NETLIST)
CHECK_SCAN_TOP_NETLIST  ?= $(if $(wildcard $(CHECK_TOP_NETLIST)),$(CHECK_TOP_NETLIST),$(CHECK_SCAN_DIR)/fxu_place.v)
CHECK_SCAN_CASES  ?= $(sort $(wildcard $(CHECK_ROOT)/tests/scan/*.txt))

$(CHECK_SCAN_DIR)/fxu_place.v: $(CHECK_TOP_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' > $(@D)/write_netlist.tcl
	$(CHECK_PNR) -no_splash -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(CHECK_SCAN_DIR)/cells.f:
	@mkdir -p $(@D)/cells
	for vt in R L SL; do \
	    for model in $(CHECK_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(CHECK_CELL_MODELS)/empty.v; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/cells/$${vt}_$$(basename $$model); \
	    done; \
	done
	printf '%s\n' $(@D)/cells/*.v $(CHECK_ROOT)/tb/fakeram_256x128.v > $@

# $(call scan_shift,level,folder,prepare options) prepares, simulates and
# judges one level. The judge's log ends with its exit status.
define scan_shift
	$(CHECK_SCAN_SCRIPT) prepare --level $(1) --out $(2) $(3)
	cd $(2) && cat $(CHECK_SCAN_DIR)/cells.f netlists.f > files.f && echo $(2)/scan_tb.sv >> files.f \
	    && $(CHECK_SIM) sim -f files.f --top scan_tb -nospecify --threads $(CHECK_THREADS) > sim.log 2>&1; \
	    echo "simulator exit $$?" >> $(2)/sim.log
	$(CHECK_SCAN_SCRIPT) judge --out $(2) > $(2)/judge.log 2>&1; echo "exit $$?" >> $(2)/judge.log
endef

check-scan: check-scan-port check-scan-top check-scan-cases

check-scan-port: $(CHECK_SCAN_DIR)/cells.f
	$(call scan_shift,fxu_port,$(CHECK_SCAN_DIR)/fxu_port,--port-chains $(CHECK_PORT_CHAINS) \
	    --port-netlist $(CHECK_SCAN_PORT_NETLIST))
	$(call judge,$(CHECK_SCAN_DIR)/fxu_port/judge.log)

check-scan-top: $(CHECK_SCAN_DIR)/cells.f $(CHECK_SCAN_TOP_NETLIST)
	$(call scan_shift,fxu,$(CHECK_SCAN_DIR)/fxu,--port-chains $(CHECK_PORT_CHAINS) --top-chains $(CHECK_TOP_CHAINS) \
	    --port-netlist $(CHECK_SCAN_PORT_NETLIST) --top-netlist $(CHECK_SCAN_TOP_NETLIST))
	$(call judge,$(CHECK_SCAN_DIR)/fxu/judge.log)

# Each case under tests/scan holds a broken or miscounted chain of the
# partition, and its run must fail.
check-scan-cases: $(CHECK_SCAN_DIR)/cells.f
	@test -n "$(CHECK_SCAN_CASES)" || { echo "FAIL no scan test case"; exit 1; }
	@for case in $(CHECK_SCAN_CASES); do \
	    name=$$(basename $$case .txt); \
	    $(MAKE) --no-print-directory -f $(CHECK_ROOT)/tools/checks.mk check-scan-case CHECK_SCAN_CASE=$$case \
	        CHECK_SCAN_CASE_DIR=$(CHECK_SCAN_DIR)/case_$$name > /dev/null 2>&1; \
	    if tail -1 $(CHECK_SCAN_DIR)/case_$$name/judge.log | grep -q '^exit 1$$' \
	            && grep -q '^FAIL scan chain' $(CHECK_SCAN_DIR)/case_$$name/judge.log; then \
	        echo "PASS scan case $$name fails as it must"; \
	        grep '^FAIL scan chain' $(CHECK_SCAN_DIR)/case_$$name/judge.log; \
	    else \
	        echo "FAIL scan case $$name was not caught"; exit 1; \
	    fi; \
	done

check-scan-case:
	$(call scan_shift,fxu_port,$(CHECK_SCAN_CASE_DIR),--port-chains $(CHECK_PORT_CHAINS) \
	    --port-netlist $(CHECK_SCAN_PORT_NETLIST) --case $(CHECK_SCAN_CASE))

# -----------------------------------------------------------------------------
# Scan exceptions inside one clock
# -----------------------------------------------------------------------------
# A proof on the final netlists of both levels in both modes. The partition
# is proved first and is a black box at the top.
CHECK_PATHS_DIR    := $(CHECK_BUILD)/scan_paths
CHECK_PATHS_SCRIPT := python3 $(CHECK_ROOT)/scripts/check_scan_paths.py
CHECK_KIT_LIB      ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_PATHS_LIBS   ?= $(foreach vt,RVT LVT SLVT,$(wildcard $(CHECK_KIT_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]*.lib*)) \
                      $(CHECK_KIT_LIB)/fakeram_256x128.lib
CHECK_PATHS_CASES  := $(CHECK_ROOT)/tests/cases/scan_paths

# The cases run first, so that they are still seen while the design fails.
check-scan-paths: check-scan-paths-cases check-scan-paths-design

check-scan-paths-design:
	@mkdir -p $(CHECK_PATHS_DIR)
	$(CHECK_PATHS_SCRIPT) --level fxu_port=$(CHECK_PORT_NETLIST) --level fxu=$(CHECK_TOP_NETLIST) \
	    --constraints $(CHECK_ROOT)/constraints --liberty $(CHECK_PATHS_LIBS) \
	    > $(CHECK_PATHS_DIR)/design.log 2>&1; echo "exit $$?" >> $(CHECK_PATHS_DIR)/design.log
	@grep -h '^FACT\|^PROVED\|^outside' $(CHECK_PATHS_DIR)/design.log || true
	$(call judge,$(CHECK_PATHS_DIR)/design.log)

# Each case under tests/cases/scan_paths replaces the small block or its
# parent of the good case, or its constraints, and must fail with the line
# in its expect file. The good case must pass.
check-scan-paths-cases:
	@mkdir -p $(CHECK_PATHS_DIR)
	@for case in $(CHECK_PATHS_CASES)/*/; do \
	    name=$$(basename $$case); \
	    test $$name = constraints && continue; \
	    block=$$case/tiny.v; test -f $$block || block=$(CHECK_PATHS_CASES)/good/tiny.v; \
	    parent=$$case/tiny_top.v; test -f $$parent || parent=$(CHECK_PATHS_CASES)/good/tiny_top.v; \
	    constraints=$$case/constraints; test -d $$constraints || constraints=$(CHECK_PATHS_CASES)/constraints; \
	    log=$(CHECK_PATHS_DIR)/case_$$name.log; \
	    $(CHECK_PATHS_SCRIPT) --level tiny=$$block --level tiny_top=$$parent --constraints $$constraints \
	        --liberty $(wildcard $(CHECK_KIT_LIB)/asap7sc7p5t_*_RVT_SS_nldm_2[12]*.lib*) > $$log 2>&1; \
	    status=$$?; \
	    if test ! -f $$case/expect; then \
	        if test $$status = 0; then echo "PASS scan paths case $$name passes"; \
	        else echo "FAIL scan paths case $$name does not pass"; grep '^FAIL' $$log; exit 1; fi; \
	    elif test $$status = 1 && grep '^FAIL' $$log | grep -q -E -f $$case/expect; then \
	        echo "PASS scan paths case $$name fails as it must"; \
	        grep '^FAIL' $$log | grep -E -f $$case/expect | head -1; \
	    else \
	        echo "FAIL scan paths case $$name was not caught"; exit 1; \
	    fi; \
	done

# -----------------------------------------------------------------------------
# Size of each level by unit and by kind
# -----------------------------------------------------------------------------
# Synthesized cells by unit and final layout instances by kind, as CSV and
# reStructuredText tables in build/checks/size. CHECK_SIZE_RUN names the run
# that the tables are recorded under.
CHECK_SIZE_DIR  := $(CHECK_BUILD)/size
CHECK_SIZE_RUN  ?=
CHECK_SIZE_KIT  := $(FLOW_HOME)/platforms/asap7
CHECK_SIZE_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(CHECK_SIZE_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]*.lib*)) \
                   $(CHECK_SIZE_KIT)/lib/NLDM/fakeram_256x128.lib
CHECK_SIZE_LEFS := $(foreach vt,R L SL,$(CHECK_SIZE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(CHECK_SIZE_KIT)/lef/fakeram_256x128.lef

.PHONY: size-table size-table-port size-table-top

size-table: size-table-port size-table-top

# $(call size_table,level,layout,extra libraries,extra LEFs)
define size_table
	@test -n "$(CHECK_SIZE_RUN)" || { echo "FAIL CHECK_SIZE_RUN must name the run"; exit 1; }
	@mkdir -p $(CHECK_SIZE_DIR)
	python3 $(CHECK_ROOT)/scripts/size_table.py --level $(1) --synth $(CHECK_FLOW)/$(1)/synth/$(1).v \
	    --layout $(2) --liberty $(CHECK_SIZE_LIBS) $(3) --lef $(CHECK_SIZE_LEFS) $(4) \
	    --run $(CHECK_SIZE_RUN) --out $(CHECK_SIZE_DIR) > $(CHECK_SIZE_DIR)/$(1).log 2>&1; \
	    echo "exit $$?" >> $(CHECK_SIZE_DIR)/$(1).log
	$(call judge,$(CHECK_SIZE_DIR)/$(1).log)
endef

size-table-port:
	$(call size_table,fxu_port,$(CHECK_PORT_LAYOUT))

size-table-top:
	$(call size_table,fxu,$(CHECK_TOP_LAYOUT),$(CHECK_FLOW)/fxu_port/abstract/fxu_port_slow.lib,$(CHECK_PORT_LEF))
