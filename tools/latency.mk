# ----------------------------------------------------------------------------
# latency.mk  Receive FIFO to visited row latency runs in Verilator
# ----------------------------------------------------------------------------
# Included from the top Makefile, or run alone from the repository root:
#   make -f tools/latency.mk check-latency check-latency-bad
LATENCY_HOME      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LATENCY_ROOT      ?= $(LATENCY_HOME)
LATENCY_BUILD     ?= $(LATENCY_ROOT)/build/latency
LATENCY_THREADS   ?= 4
LATENCY_PERIOD_NS ?= 0.64
# The bound is missed by up to two edges in the receive path of the
# partition and the top's receive queue, an open item of signoff/pending
# that the run reports as listed; more fails.
LATENCY_ARGS      ?= +seed=1 +listed_edges=14

LATENCY_SOURCES := $(sort $(wildcard $(LATENCY_ROOT)/rtl/*.v))
LATENCY_MODELS  := $(LATENCY_ROOT)/tb/asap7_cells.v $(LATENCY_ROOT)/tb/fakeram_256x128.v
LATENCY_BENCH   := $(LATENCY_ROOT)/tb/fxu_tb_pkg.sv $(LATENCY_ROOT)/tb/fxu_peer.sv \
                   $(LATENCY_ROOT)/tests/latency/fxu_latency_tb.sv

# The bad case is a patch of the RTL, applied to a copy, and the lines that
# its run must print.
LATENCY_CASE   := $(LATENCY_ROOT)/tests/latency/extra_stage.patch
LATENCY_EXPECT := $(LATENCY_ROOT)/tests/latency/extra_stage.expect

.PHONY: check-latency check-latency-bad

# $(call latency_build,folder,RTL files)
define latency_build
	mkdir -p $(1)
	verilator --binary --timing -j $(LATENCY_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique \
	    --top-module fxu_latency_tb --Mdir $(1) -o fxu_latency_tb \
	    $(LATENCY_MODELS) $(2) $(LATENCY_BENCH) > $(1)/build.log 2>&1 \
	    || (tail -40 $(1)/build.log; false)
endef

# $(call latency_run,folder) runs the bench from the repository root and
# appends its exit status to the log.
define latency_run
	cd $(LATENCY_ROOT) && start=$$(date +%s.%N); \
	$(1)/fxu_latency_tb $(LATENCY_ARGS) +period_ns=$(LATENCY_PERIOD_NS) > $(1)/run.log 2>&1; \
	echo "exit $$?" >> $(1)/run.log; \
	printf 'run %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc) >> $(1)/run.log
	@grep '^LATENCY\|^\[.*BENCH ERROR' $(1)/run.log || true
	@tail -1 $(1)/run.log
endef

# ----------------------------------------------------------------------------
# Design as it stands
# ----------------------------------------------------------------------------
$(LATENCY_BUILD)/good/fxu_latency_tb: $(LATENCY_SOURCES) $(LATENCY_MODELS) $(LATENCY_BENCH)
	$(call latency_build,$(@D),$(LATENCY_SOURCES))

# Passes only on the pass line, with the bench ended by its own $finish
check-latency: $(LATENCY_BUILD)/good/fxu_latency_tb
	$(call latency_run,$(LATENCY_BUILD)/good)
	@grep -q '^exit 0$$' $(LATENCY_BUILD)/good/run.log \
	    && test "$$(grep '^LATENCY \(PASS\|FAIL\)' $(LATENCY_BUILD)/good/run.log | tail -1)" = "LATENCY PASS" \
	    && ! grep -q 'BENCH ERROR' $(LATENCY_BUILD)/good/run.log \
	    || { echo "FAIL latency check, log $(LATENCY_BUILD)/good/run.log"; exit 1; }
	@echo "PASS latency check"

# ----------------------------------------------------------------------------
# Design with one more register on the receive path
# ----------------------------------------------------------------------------
$(LATENCY_BUILD)/bad/fxu_latency_tb: $(LATENCY_SOURCES) $(LATENCY_MODELS) $(LATENCY_BENCH) $(LATENCY_CASE)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(LATENCY_SOURCES) $(@D)/rtl/
	patch -s -p1 -d $(@D) < $(LATENCY_CASE)
	$(call latency_build,$(@D),$(addprefix $(@D)/rtl/,$(notdir $(LATENCY_SOURCES))))

# Passes only when the run fails and prints every line of the expect file
check-latency-bad: $(LATENCY_BUILD)/bad/fxu_latency_tb
	$(call latency_run,$(LATENCY_BUILD)/bad)
	@test -s $(LATENCY_EXPECT) || { echo "FAIL no expect file $(LATENCY_EXPECT)"; exit 1; }
	@grep -q '^exit 0$$' $(LATENCY_BUILD)/bad/run.log \
	    && grep '^LATENCY \(PASS\|FAIL\)' $(LATENCY_BUILD)/bad/run.log | tail -1 | grep -q '^LATENCY FAIL' \
	    || { echo "FAIL latency bad case: the run did not end in its fail line"; exit 1; }
	@while read -r pattern; do \
	    grep -q -E -e "$$pattern" $(LATENCY_BUILD)/bad/run.log \
	        || { echo "FAIL latency bad case: no line matches '$$pattern'"; exit 1; }; \
	done < $(LATENCY_EXPECT)
	@echo "PASS latency bad case fails as it must"
