# -----------------------------------------------------------------------------
# equiv.mk  Equivalence of flow netlists with the RTL
# -----------------------------------------------------------------------------

EQUIV_EXE     ?= eqcheck
EQUIV_THREADS ?= 2
EQUIV_WALL_S  ?= 1800

# Enough ticks for the reset to pass the synchronizers and the reset tree
EQUIV_RESET_CYCLES ?= 8

comma := ,

# The checker refuses paths through a symbolic link, and build/ is one.
EQUIV_ROOT := $(realpath build)/equiv

EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]*.lib*))
EQUIV_LIBS = $(EQUIV_CELL_LIBS) $(RAM_LIB)

# A netlist other than the flow's own, such as a test copy
EQUIV_PORT_NETLIST ?=
EQUIV_TOP_NETLIST  ?=

# Set for a netlist with a known fault, where only a difference passes
EQUIV_EXPECT_DIFFERENCE ?=

.PHONY: equiv equiv-port equiv-top equiv-fault equiv-fault-port equiv-fault-top equiv-cases

equiv: equiv-port equiv-top

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
equiv-port: EQUIV_LEVEL    = fxu_port
equiv-port: EQUIV_RESULTS  = $(PORT_RESULTS)
equiv-port: EQUIV_RTL      = $(PORT_RTL)
equiv-port: EQUIV_BOXES    =
equiv-port: EQUIV_BOX_LIBS =
equiv-port: EQUIV_CLOCKS   = xclk pclk
equiv-port: EQUIV_RESETS   = xrst_n prst_n
equiv-port: EQUIV_NETLIST  = $(EQUIV_PORT_NETLIST)
equiv-port: EQUIV_STAGES   = $(PORT_WORK)/synth/stages

# The partitions are proved at their own level, so the top compares them at
# their pins. They are given by their slow timing view, as in synthesis,
# because the stages of synthesis name them and define them nowhere.
equiv-top: EQUIV_LEVEL    = fxu
equiv-top: EQUIV_RESULTS  = $(TOP_RESULTS)
equiv-top: EQUIV_RTL      = $(TOP_RTL) rtl/fxu_port.v
equiv-top: EQUIV_BOXES    = fxu_port
equiv-top: EQUIV_BOX_LIBS = $(PORT_ABSTRACT)/fxu_port_slow.lib
equiv-top: EQUIV_CLOCKS   = xclk pclk0 pclk1 pclk2 pclk3 pclk4 pclk5 pclk6 pclk7 fclk aclk scan_clk
equiv-top: EQUIV_RESETS   = xrst_n frst_n arst_n prst0_n prst1_n prst2_n prst3_n prst4_n prst5_n prst6_n prst7_n
equiv-top: EQUIV_NETLIST  = $(EQUIV_TOP_NETLIST)
equiv-top: EQUIV_STAGES   = $(TOP_WORK)/synth/stages
equiv-top: EQUIV_BOX_SCAN = 8

# One clock gate copy for each SRAM
equiv-top: EQUIV_GATE_COPIES = 32

# -----------------------------------------------------------------------------
# Netlist from a layout database
# -----------------------------------------------------------------------------
# Used where the level has no 6_final.v yet. Cells without signal pins (taps,
# fill, decaps) are left out, as in the flow's final netlist.
define EQUIV_WRITE_NETLIST
read_db $$::env(EQUIV_DATABASE)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$$library getMasters] {
    set signals 0
    foreach mterm [$$master getMTerms] {
      if { [$$mterm getSigType] ni {POWER GROUND} } { incr signals }
    }
    if { $$signals == 0 } { lappend physical [$$master getName] }
  }
}
write_verilog -remove_cells $$physical $$::env(EQUIV_OUTPUT)
endef
export EQUIV_WRITE_NETLIST

EQUIV_WORK     = $(EQUIV_ROOT)/$(EQUIV_LEVEL)
EQUIV_FINAL    = $(firstword $(EQUIV_NETLIST) $(wildcard $(EQUIV_RESULTS)/6_final.v))
EQUIV_DATABASE = $(firstword $(wildcard $(addprefix $(EQUIV_RESULTS)/,5_route.odb 4_cts.odb 3_place.odb)))

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
# Scan is stitched in the layout, so scan_out is taken off both sides and
# scan_en and test_mode are held at 0. With several clocks the pulse rule is
# off: glitches and clock crossings are left to the crossing check. Both
# sides start from the reset, because unreset state of the netlist need not
# match any state of the RTL.
equiv-port equiv-top:
	@test "$(EQUIV_ROOT)" != /equiv || { echo "$@: build/ does not resolve"; exit 1; }
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_WORK)/inputs

# Netlist
	@if [ -n "$(EQUIV_FINAL)" ]; then \
	  echo "$@: netlist $(EQUIV_FINAL)"; \
	  cp $(EQUIV_FINAL) $(EQUIV_WORK)/flow.v; \
	elif [ -n "$(EQUIV_DATABASE)" ]; then \
	  echo "$@: netlist written from $(EQUIV_DATABASE)"; \
	  printf '%s\n' "$$EQUIV_WRITE_NETLIST" > $(EQUIV_WORK)/write_netlist.tcl; \
	  env EQUIV_DATABASE=$(EQUIV_DATABASE) EQUIV_OUTPUT=$(EQUIV_WORK)/flow.v \
	    $(PNR_EXE) -exit -no_splash -threads $(EQUIV_THREADS) $(EQUIV_WORK)/write_netlist.tcl \
	    > $(EQUIV_WORK)/write_netlist.log 2>&1 || { tail -20 $(EQUIV_WORK)/write_netlist.log; exit 1; }; \
	else \
	  echo "$@: no netlist in $(EQUIV_RESULTS)"; exit 1; \
	fi

# Scan outputs off the netlist copy
	sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \(\[[0-9:]*\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
	  $(EQUIV_WORK)/flow.v > $(EQUIV_WORK)/inputs/netlist.v
	@grep -q '^ *wire \(\[[0-9:]*\] \)\{0,1\}scan_out;' $(EQUIV_WORK)/inputs/netlist.v \
	  || { echo "$@: scan_out was not taken off the netlist"; exit 1; }

# Partition scan inputs from the ports, as in the RTL
# The top's chains run through top flops ahead of each partition, so scan
# inputs 0 and 2 of u_portN take the last top flop of a chain in the netlist
# and scan_in[2N] and scan_in[2N+1] in the RTL. With scan_en held at 0 no
# register takes them, and the partition's own proof holds with scan_en at 0,
# so the copy takes them from the ports as the RTL does.
	@if [ -n "$(EQUIV_BOX_SCAN)" ]; then \
	  perl -0pi -e '$$n += s/(fxu_port u_port(\d+) \(.*?\.scan_in\(\{)([^,]+),\s*([^,]+),\s*([^,]+),\s*([^}]+)\}\)/$$1.$$3.", scan_in[".(2*$$2+1)."], ".$$5.", scan_in[".(2*$$2)."]})"/gse; END { print "$@: partition scan inputs taken from the ports: $$n\n"; exit($$n != $(EQUIV_BOX_SCAN)) }' \
	    $(EQUIV_WORK)/inputs/netlist.v || { echo "$@: not $(EQUIV_BOX_SCAN) partitions with scan inputs"; exit 1; }; \
	fi

# SRAM clock gate copies merged into their originals
# The clock tree hooks clock each SRAM from a copy of its bin or bank clock
# gate, with the same enable, test enable and ungated clock, and the checker
# finds no partner for such a copy (no answer within 600 s). A copy gives the
# same clock as its original in every mode, so the job's netlist copy clocks
# each SRAM from the original again. The second script fails unless exactly
# the copies went and only their loads moved.
	@if [ -n "$(EQUIV_GATE_COPIES)" ]; then \
	  mv $(EQUIV_WORK)/inputs/netlist.v $(EQUIV_WORK)/stitched.v; \
	  python3 tools/equiv_gate_copies.py $(EQUIV_WORK)/stitched.v $(EQUIV_WORK)/inputs/netlist.v \
	    --prefix clock_tap_ --report $(EQUIV_WORK)/gate_copies.txt --liberty $(EQUIV_CELL_LIBS) || exit 1; \
	  python3 scripts/check_gate_merge.py $(EQUIV_WORK)/stitched.v $(EQUIV_WORK)/inputs/netlist.v \
	    --prefix clock_tap_ --count $(EQUIV_GATE_COPIES) --liberty $(EQUIV_CELL_LIBS) || exit 1; \
	fi

# Reference
	$(SYNTH_EXE) ref --top $(EQUIV_LEVEL) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(EQUIV_BOXES)) --remove-port scan_out \
	  --findings $(EQUIV_WORK)/inputs/reference.findings -o $(EQUIV_WORK)/inputs/reference.v \
	  $(abspath $(EQUIV_RTL)) > $(EQUIV_WORK)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_WORK)/reference.log; exit 1; }
	$(if $(EQUIV_BOX_LIBS),cp -L $(EQUIV_BOX_LIBS) $(EQUIV_WORK)/inputs/)

# Stages of synthesis
# They lead the checker from the RTL to the synthesized netlist, whose
# registers the layout keeps by name. Without them no relation between the
# registers is found within the budget.
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "$@: no stages in $(EQUIV_STAGES), synthesize again"; exit 1; }
	cp -rL $(EQUIV_STAGES) $(EQUIV_WORK)/inputs/stages

# Job
# An x of the RTL (a read past the end of an array) may take any value in
# the netlist, so such findings make the reference's x a don't-care.
	@cd $(EQUIV_WORK) && { \
	  if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' inputs/reference.findings; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	  echo "input_paths:"; \
	  echo "  - 'inputs/reference.v'"; \
	  echo "  - 'inputs/netlist.v'"; \
	  echo "verilog_design1_top: '$(EQUIV_LEVEL)'"; \
	  echo "verilog_design2_top: '$(EQUIV_LEVEL)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS) $(addprefix inputs/,$(notdir $(EQUIV_BOX_LIBS))),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "reset: {$(subst :0,: 0,$(subst $() ,$(comma) ,$(addsuffix :0,$(EQUIV_RESETS))))}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > job.yaml

# Run
	@cd $(EQUIV_WORK) && start=$$(date +%s); \
	  $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  tail -5 run.log; \
	  if [ -n "$(EQUIV_EXPECT_DIFFERENCE)" ]; then \
	    if [ $$status -eq 1 ]; then echo "$@: PASS, the fault was found in $$seconds s"; \
	    else echo "$@: FAIL, exit $$status in $$seconds s where a difference was expected"; exit 1; fi; \
	  elif [ $$status -eq 0 ]; then echo "$@: PASS in $$seconds s"; \
	  elif [ $$status -eq 2 ] && grep -q '^equiv/$(EQUIV_LEVEL)[[:space:]]' $(CURDIR)/signoff/pending; then \
	    echo "$@: OPEN, no answer in $$seconds s, listed in signoff/pending"; \
	  else echo "$@: FAIL, exit $$status in $$seconds s (2 is no answer)"; exit 1; fi

# -----------------------------------------------------------------------------
# Checks on known faults
# -----------------------------------------------------------------------------
# In the partition the first XOR gate becomes an XNOR; at the top the driver
# of apb_prdata[0] becomes an inverter. The check must then end in a
# difference, and an undecided result fails here as well. The top's first
# XOR gate moves with every layout, and on one it gave no answer in 735 s,
# where another had taken 459 s, so the top's fault sits on a port.
EQUIV_FAULT := $(EQUIV_ROOT)/fault
EQUIV_FAULT_TOP_WALL_S ?= 900

equiv-fault: equiv-cases equiv-fault-port equiv-fault-top

equiv-fault-port:
	@test -f $(PORT_RESULTS)/6_final.v || { echo "$@: no routed partition"; exit 1; }
	mkdir -p $(EQUIV_FAULT)
	sed '0,/^ *XOR2x/s/^\( *\)XOR2x/\1XNOR2x/' $(PORT_RESULTS)/6_final.v > $(EQUIV_FAULT)/fxu_port.v
	@! cmp -s $(PORT_RESULTS)/6_final.v $(EQUIV_FAULT)/fxu_port.v || { echo "$@: no XOR gate to change"; exit 1; }
	@diff $(PORT_RESULTS)/6_final.v $(EQUIV_FAULT)/fxu_port.v | grep '^>'
	$(MAKE) --no-print-directory equiv-port EQUIV_ROOT=$(EQUIV_FAULT) \
	  EQUIV_PORT_NETLIST=$(EQUIV_FAULT)/fxu_port.v EQUIV_EXPECT_DIFFERENCE=1

equiv-fault-top:
	@test -f $(TOP_RESULTS)/6_final.v || { echo "$@: no routed top"; exit 1; }
	mkdir -p $(EQUIV_FAULT)
	perl -0pe 's/\b(?:BUF|INV)\w+(\s+\S+\s*\(\.A\([^()]*\),\s*\.Y\(apb_prdata\[0\]\)\))/INVx3_ASAP7_75t_R$$1/' \
	  $(TOP_RESULTS)/6_final.v > $(EQUIV_FAULT)/fxu.v
	@! cmp -s $(TOP_RESULTS)/6_final.v $(EQUIV_FAULT)/fxu.v || { echo "$@: no buffer drives apb_prdata[0]"; exit 1; }
	@diff $(TOP_RESULTS)/6_final.v $(EQUIV_FAULT)/fxu.v | grep '^>'
	$(MAKE) --no-print-directory equiv-top EQUIV_ROOT=$(EQUIV_FAULT) \
	  EQUIV_TOP_NETLIST=$(EQUIV_FAULT)/fxu.v EQUIV_EXPECT_DIFFERENCE=1 EQUIV_WALL_S=$(EQUIV_FAULT_TOP_WALL_S)

# -----------------------------------------------------------------------------
# Gate merge on small cases
# -----------------------------------------------------------------------------
# A good merge passes: one copy there takes its clock through an inverter
# pair and its enable from logic rebuilt to the same function. An SRAM moved
# to another bank's gate must fail the check; a copy with an enable of its
# own, a copy clocked through one inverter, and a pair that the limit leaves
# undecided must each stop the merge.
EQUIV_CASES := tests/cases/gate_merge
EQUIV_CASE_WORK = $(EQUIV_FAULT)/cases

# $(call equiv_case_fails,name,command,message pattern)
define equiv_case_fails
	@$(2) > $(EQUIV_CASE_WORK)/$(1).log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '$(3)' $(EQUIV_CASE_WORK)/$(1).log; \
	  then echo "$@: $(1) fails as it must"; else echo "$@: FAIL, $(1) was not caught (exit $$status)"; exit 1; fi
endef

EQUIV_MERGE = python3 tools/equiv_gate_copies.py --prefix clock_tap_ --liberty $(EQUIV_CELL_LIBS)
EQUIV_MERGE_CHECK = python3 scripts/check_gate_merge.py --prefix clock_tap_ --count 2 --liberty $(EQUIV_CELL_LIBS)

equiv-cases:
	rm -rf $(EQUIV_CASE_WORK)
	mkdir -p $(EQUIV_CASE_WORK)
	$(EQUIV_MERGE) --report $(EQUIV_CASE_WORK)/merged.txt -- $(EQUIV_CASES)/stitched.v $(EQUIV_CASE_WORK)/merged.v
	$(EQUIV_MERGE_CHECK) -- $(EQUIV_CASES)/stitched.v $(EQUIV_CASE_WORK)/merged.v
	$(call equiv_case_fails,wrong_gate,$(EQUIV_MERGE_CHECK) -- $(EQUIV_CASES)/stitched.v $(EQUIV_CASES)/wrong_gate.v,^FAIL gate merge: .*u_bank1.u_ram/clk: moved from copy net)
	$(call equiv_case_fails,stray_copy,$(EQUIV_MERGE) --report $(EQUIV_CASE_WORK)/stray_copy.txt -- $(EQUIV_CASES)/stray_copy.v $(EQUIV_CASE_WORK)/stray_copy.v,^FAIL copy clock_tap_1 .* matches 0 original gates)
	$(call equiv_case_fails,inverted_clock,$(EQUIV_MERGE) --report $(EQUIV_CASE_WORK)/inverted_clock.txt -- $(EQUIV_CASES)/inverted_clock.v $(EQUIV_CASE_WORK)/inverted_clock.v,^FAIL copy clock_tap_1 .* -clk. matches 0 original gates)
	$(call equiv_case_fails,undecided,$(EQUIV_MERGE) --limit 1 --report $(EQUIV_CASE_WORK)/undecided.txt -- $(EQUIV_CASES)/stitched.v $(EQUIV_CASE_WORK)/undecided.v,^FAIL copy clock_tap_1 against .* more than 1$$)
