# ----------------------------------------------------------------------------
# sim.mk  Testbench builds and runs in Verilator and Poppy
# ----------------------------------------------------------------------------
SIM_HOME      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_ROOT      ?= $(SIM_HOME)
SIM_BUILD     ?= $(SIM_ROOT)/build/tb
SIM_THREADS   ?= 4
SIM_PERIOD_NS ?= 0.64

SIM_RTL       := $(sort $(wildcard $(SIM_ROOT)/rtl/*.v)) $(SIM_ROOT)/tb/fakeram_256x128.v
SIM_CELLS     := $(SIM_ROOT)/tb/asap7_cells.v
SIM_BENCH     := $(SIM_ROOT)/tb/fxu_tb_pkg.sv $(SIM_ROOT)/tb/fxu_peer.sv $(SIM_ROOT)/tb/fxu_tb.sv
SIM_BINARY    := $(SIM_BUILD)/verilator/fxu_tb

SIM_PORT_BENCH  := $(SIM_ROOT)/tb/fxu_tb_pkg.sv $(SIM_ROOT)/tb/fxu_peer.sv $(SIM_ROOT)/tb/fxu_port_tb.sv
SIM_PORT_BINARY := $(SIM_BUILD)/verilator_port/fxu_port_tb

# Bench runs, one line each. The sign-off bench list holds the first twelve.
SIM_RUNS := \
	+test=workload \
	+test=random@+seed=11 \
	+test=hotport \
	+test=randombank \
	+test=reset_each \
	+test=reset_all@+verilator+rand+reset+2@+verilator+seed+5 \
	+test=reset_crossing \
	+test=link_init \
	+test=rxfull \
	+test=malformed \
	+test=flush_clear \
	+test=apb \
	+test=frst_pulses \
	+test=xrst_duplicate \
	+test=xrst_held_beat \
	+test=idle_held_beat \
	+test=enable_timeout \
	+test=phases@+seed=1 \
	+test=phases@+seed=4 \
	+test=phases@+seed=6 \
	+test=phases@+seed=19

# Runs of the partition bench, prefixed port@, and port12@ or port16@ for the
# bench built with a partition of that batch size
SIM_PORT_RUNS := \
	port@+seed=1 \
	port@+seed=2 \
	port@+seed=3 \
	port@+seed=4 \
	port@+seed=1@+timeout=0 \
	port@+seed=2@+timeout=5 \
	port@+test=timeout_enable_low \
	port@+test=quiet_framing \
	port12@+seed=1 \
	port12@+seed=2@+timeout=0 \
	port12@+test=timeout_enable_low \
	port16@+seed=1 \
	port16@+seed=2@+timeout=0 \
	port16@+seed=3@+timeout=5 \
	port16@+test=quiet_framing

.PHONY: sim sim-build sim-run sim-port-run sim-poppy sim-poppy-all sim-poppy-random

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
$(SIM_BINARY): $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)
	mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique \
	    --top-module fxu_tb --Mdir $(SIM_BUILD)/verilator -o fxu_tb \
	    $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_BUILD)/verilator/build.log 2>&1 \
	    || (tail -40 $(SIM_BUILD)/verilator/build.log; false)

$(SIM_PORT_BINARY): $(SIM_RTL) $(SIM_CELLS) $(SIM_PORT_BENCH)
	mkdir -p $(SIM_BUILD)/verilator_port
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique \
	    --top-module fxu_port_tb --Mdir $(SIM_BUILD)/verilator_port -o fxu_port_tb \
	    $(SIM_CELLS) $(SIM_RTL) $(SIM_PORT_BENCH) > $(SIM_BUILD)/verilator_port/build.log 2>&1 \
	    || (tail -40 $(SIM_BUILD)/verilator_port/build.log; false)

# The partition bench with other batch sizes
$(SIM_BUILD)/verilator_port%/fxu_port_tb: $(SIM_RTL) $(SIM_CELLS) $(SIM_PORT_BENCH)
	mkdir -p $(@D)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique +define+FXU_PORT_BATCH=$* \
	    --top-module fxu_port_tb --Mdir $(@D) -o fxu_port_tb \
	    $(SIM_CELLS) $(SIM_RTL) $(SIM_PORT_BENCH) > $(@D)/build.log 2>&1 \
	    || (tail -40 $(@D)/build.log; false)

SIM_PORT_SIZES := 12 16

sim-build: $(SIM_BINARY) $(SIM_PORT_BINARY) $(foreach size,$(SIM_PORT_SIZES),$(SIM_BUILD)/verilator_port$(size)/fxu_port_tb)

sim-run: $(SIM_BINARY)
	cd $(SIM_ROOT) && $(SIM_BINARY) $(RUN) +period_ns=$(SIM_PERIOD_NS)

sim-port-run: $(SIM_PORT_BINARY)
	cd $(SIM_ROOT) && $(SIM_PORT_BINARY) $(RUN) +period_ns=$(SIM_PERIOD_NS)

sim: $(SIM_BINARY) $(SIM_PORT_BINARY) $(foreach size,$(SIM_PORT_SIZES),$(SIM_BUILD)/verilator_port$(size)/fxu_port_tb)
	@cd $(SIM_ROOT) && status=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS) $(SIM_PORT_RUNS); do \
	    case $$run in \
	        port@*) binary=$(SIM_PORT_BINARY); args=$${run#*@} ;; \
	        port[0-9]*@*) binary=$(SIM_BUILD)/verilator_port$$(echo $${run%%@*} | tr -dc '0-9')/fxu_port_tb; args=$${run#*@} ;; \
	        *) binary=$(SIM_BINARY); args=$$run ;; \
	    esac; \
	    args=$$(echo $$args | tr '@' ' '); \
	    log=$(SIM_BUILD)/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	    start=$$(date +%s.%N); \
	    $$binary $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then result=PASS; else result=FAIL; status=1; fi; \
	    printf '%-60s %s %6.2f s\n' "$$(echo $$run | tr '@' ' ')" $$result $$seconds; \
	done; \
	printf 'total %6.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$status

# ----------------------------------------------------------------------------
# Poppy, four states
# ----------------------------------------------------------------------------
$(SIM_BUILD)/poppy/files.f: $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)
	mkdir -p $(SIM_BUILD)/poppy
	printf '%s\n' $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) > $@

sim-poppy: $(SIM_BUILD)/poppy/files.f
	cd $(SIM_ROOT) && poppy sim --threads $(SIM_THREADS) -f $(SIM_BUILD)/poppy/files.f --top fxu_tb \
	    $(RUN) +period_ns=$(SIM_PERIOD_NS)

# Every run in four states, each judged by its last line as in sim
sim-poppy-all: $(SIM_BUILD)/poppy/files.f
	@cd $(SIM_ROOT) && status=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	    args=$$(echo $$run | tr '@' ' '); \
	    log=$(SIM_BUILD)/poppy/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	    start=$$(date +%s.%N); \
	    poppy sim --threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache -f $(SIM_BUILD)/poppy/files.f \
	        --top fxu_tb $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ "$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1)" = "BENCH PASS" ]; then result=PASS; else result=FAIL; status=1; fi; \
	    printf '%-60s %s %6.2f s\n' "$$args" $$result $$seconds; \
	done; \
	printf 'total %6.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$status

sim-poppy-random: $(SIM_BUILD)/poppy/files.f
	cd $(SIM_ROOT) && poppy sim --threads $(SIM_THREADS) -f $(SIM_BUILD)/poppy/files.f --top fxu_tb \
	    --two-state=random:$(or $(SEED),1) --two-state-module fxu \
	    $(RUN) +period_ns=$(SIM_PERIOD_NS)
