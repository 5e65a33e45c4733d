# ----------------------------------------------------------------------------
# Makefile  Protocol model checks and reference model self-test
# ----------------------------------------------------------------------------

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 8

# The start states of visited.m count past 255, beyond the narrowest type.
RUMUR_FLAGS = --deadlock-detection off --threads $(THREADS) --value-type int16_t

# Cap each verifier at 8 GiB, so that a model grown past its size fails
# instead of filling the machine. The link model peaks near 0.6 GiB.
MEMORY_KB   = 8388608
PYTHON  ?= python3
CASES   ?= ../tests/cases

LINK_RULES    = QUIET_ROUND_TRIP HUNT_AFTER_RESET CUT_ON_GAP WRITE_ABORT \
                SPEND_AT_START CREDIT_AFTER_ACK REBASE_ON_INIT
VISITED_RULES = MERGE_SAME_ROW HIT_FROM_A HOLD_ON_CLEAR EGRESS_MARGIN

# Liveness runs that prove a deadlock use one batch and one reset, so that they
# finish in seconds rather than minutes.
SMALL_RULES   = CREDIT_AFTER_ACK REBASE_ON_INIT

.PHONY: model link visited reference negative cases clean

model: link visited reference

# ============================================================================
# Murphi models
# ============================================================================

# verify NAME: generate, compile and run one verifier, fail on any error
define verify
	$(RUMUR) $(RUMUR_FLAGS) -o $(BUILD)/$(1).c $(2)
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	(ulimit -v $(MEMORY_KB); $(BUILD)/$(1)) > $(BUILD)/$(1).log 2>&1 || { tail -40 $(BUILD)/$(1).log; exit 1; }
	grep -q "No error found" $(BUILD)/$(1).log
	grep -A2 "State Space Explored" $(BUILD)/$(1).log | tail -1
endef

link visited: %: %.m | $(BUILD)
	$(call verify,$@,$<)

# Every protocol rule is removed once; each of these runs must find an error.
negative: | $(BUILD)
	@set -e; for rule in $(LINK_RULES); do \
	  sed -e "s/^\(  $$rule *:\) true;/\1 false;/" link.m > $(BUILD)/link_$$rule.m; \
	  grep -q "^  $$rule *: false;" $(BUILD)/link_$$rule.m; \
	  case " $(SMALL_RULES) " in *" $$rule "*) \
	    sed -i -e "s/^\(  BATCHES *:\) 2;/\1 1;/" -e "s/^\(  RESET_TOTAL *:\) 2;/\1 1;/" $(BUILD)/link_$$rule.m;; \
	  esac; \
	done; \
	for rule in $(VISITED_RULES); do \
	  sed -e "s/^\(  $$rule *:\) true;/\1 false;/" visited.m > $(BUILD)/visited_$$rule.m; \
	  grep -q "^  $$rule *: false;" $(BUILD)/visited_$$rule.m; \
	done; \
	for name in $(addprefix link_,$(LINK_RULES)) $(addprefix visited_,$(VISITED_RULES)); do \
	  $(RUMUR) --quiet $(RUMUR_FLAGS) -o $(BUILD)/$$name.c $(BUILD)/$$name.m; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; \
	  if (ulimit -v $(MEMORY_KB); $(BUILD)/$$name) > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name: no error found, the check is blind to this rule"; exit 1; \
	  fi; \
	  grep -q "error(s) found" $(BUILD)/$$name.log; \
	  echo "$$name:$$(awk '/violated/ { print; exit } /error trace for/ { getline; getline; print; exit }' $(BUILD)/$$name.log)"; \
	done

# ============================================================================
# Reference model
# ============================================================================

reference:
	$(PYTHON) fxu_model.py --check

cases:
	$(PYTHON) fxu_model.py --write $(CASES)

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
