# -----------------------------------------------------------------------------
# handoff.mk  Views of both levels for chip integration
# -----------------------------------------------------------------------------
# Called by make handoff, or run alone from the repository root:
#   make -f tools/handoff.mk handoff HANDOFF_RUN=NAME
#   make -f tools/handoff.mk handoff HANDOFF_RUN=NAME HANDOFF_FLOW=DIR HANDOFF_DIR=DIR

HANDOFF_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_FLOW    ?= $(HANDOFF_ROOT)/build/flow
HANDOFF_DIR     ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_LOGS    ?= $(HANDOFF_DIR)/logs
HANDOFF_RUN     ?=
HANDOFF_THREADS ?= 2
FLOW_HOME       ?= /opt/orfs/flow

# The layout tool reads the final databases, which OpenROAD cannot.
HANDOFF_PNR ?= laypnr
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7
HANDOFF_LIB := $(HANDOFF_KIT)/lib/NLDM
HANDOFF_RAM := $(HANDOFF_LIB)/fakeram_256x128.lib

# Extraction rules of each corner. The kit has one set, which sign-off also
# takes at every corner.
HANDOFF_RULES_SS ?= $(HANDOFF_KIT)/rcx_patterns.rules
HANDOFF_RULES_TT ?= $(HANDOFF_KIT)/rcx_patterns.rules
HANDOFF_RULES_FF ?= $(HANDOFF_KIT)/rcx_patterns.rules

HANDOFF_COMMIT := $(shell cd $(HANDOFF_ROOT) && git rev-parse HEAD)$(if \
                  $(shell cd $(HANDOFF_ROOT) && git status --porcelain --untracked-files=no),+modified)

HANDOFF_LEVELS  := fxu_port fxu
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

HANDOFF_GRADE_SS := slow
HANDOFF_GRADE_TT := typical
HANDOFF_GRADE_FF := fast

.PHONY: handoff handoff-run FORCE
.DELETE_ON_ERROR:

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------
# $(call handoff_results,level) and $(call handoff_views,level) are the
# level's final layout and its views in the flow folder. The views carry the
# flow's corner names.
handoff_results = $(HANDOFF_FLOW)/$(1)/results/asap7/$(1)/base
handoff_views   = $(HANDOFF_FLOW)/$(1)/abstract
handoff_grade   = $(HANDOFF_GRADE_$(1))
handoff_cells   = $(foreach vt,RVT LVT,$(sort $(wildcard $(HANDOFF_LIB)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*)))

# Sign-off configuration of a level, with the limits and design files that it
# names, under their repository paths
handoff_toml_key = $(shell sed -n 's/^$(2) *= *"\(.*\)"/\1/p' $(HANDOFF_ROOT)/signoff/$(1).toml)
handoff_config   = signoff/$(1).toml $(call handoff_toml_key,$(1),include) $(call handoff_toml_key,$(1),design)

# $(call handoff_judge,log) fails unless the tool ended with status 0 and the
# check printed its pass line.
define handoff_judge
	@grep -h '^PASS\|^FAIL' $(1) || true
	@tail -1 $(1) | grep -q '^exit 0$$' && grep -q '^PASS' $(1) || { echo "check failed: $(1)"; exit 1; }
endef

# $(call handoff_fresh) fails when the first prerequisite, a view, is older
# than another one, the layout or view that it is written from.
define handoff_fresh
	@for source in $(wordlist 2,$(words $^),$^); do \
	    test $< -nt $$source || { echo "FAIL $< is older than $$source"; exit 1; }; \
	done
endef

# -----------------------------------------------------------------------------
# Views of one level
# -----------------------------------------------------------------------------
# Each corner's Liberty view is copied. Its parasitics are extracted from the
# final database, and read back into the timer in a session of their own.
# $(call handoff_corner,level,corner,extra views read with the parasitics)
define handoff_corner
HANDOFF_SOURCE_$(1).$(2).lib  := $(1)/abstract/$(1)_$(call handoff_grade,$(2)).lib
HANDOFF_SOURCE_$(1).$(2).spef := extracted from $(1)/results/asap7/$(1)/base/6_final.odb with $(notdir $(HANDOFF_RULES_$(2)))

$(HANDOFF_DIR)/$(1).$(2).lib: $(call handoff_views,$(1))/$(1)_$(call handoff_grade,$(2)).lib \
                              $(call handoff_results,$(1))/6_final.odb \
                              $(foreach view,$(3),$(call handoff_views,$(view))/$(view)_$(call handoff_grade,$(2)).lib)
	$$(handoff_fresh)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1).$(2).spef: $(call handoff_results,$(1))/6_final.odb \
                               $(HANDOFF_ROOT)/scripts/handoff_spef.tcl $(HANDOFF_ROOT)/scripts/handoff_spef_check.tcl \
                               $(foreach view,$(3),$(HANDOFF_DIR)/$(view).$(2).lib)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	cd $(HANDOFF_ROOT) && env KIT_DIR=$(HANDOFF_KIT) SPEF_DB=$$< SPEF_CORNER=$(2) SPEF_RULES=$(HANDOFF_RULES_$(2)) \
	    SPEF_FILE=$$@ $(HANDOFF_PNR) -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_spef.tcl \
	    > $(HANDOFF_LOGS)/$(1).$(2).spef.log 2>&1; echo "exit $$$$?" >> $(HANDOFF_LOGS)/$(1).$(2).spef.log
	$$(call handoff_judge,$(HANDOFF_LOGS)/$(1).$(2).spef.log)
	cd $(HANDOFF_ROOT) && env SPEF_DB=$$< SPEF_CORNER=$(2) SPEF_FILE=$$@ \
	    SPEF_LIBS='$(call handoff_cells,$(2)) $(HANDOFF_RAM) $(foreach view,$(3),$(HANDOFF_DIR)/$(view).$(2).lib)' \
	    $(HANDOFF_PNR) -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_spef_check.tcl \
	    > $(HANDOFF_LOGS)/$(1).$(2).spef_check.log 2>&1; echo "exit $$$$?" >> $(HANDOFF_LOGS)/$(1).$(2).spef_check.log
	$$(call handoff_judge,$(HANDOFF_LOGS)/$(1).$(2).spef_check.log)
endef

# $(call handoff_level,level)
define handoff_level
HANDOFF_FILES_$(1) := $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).lib $(1).$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) $(call handoff_config,$(1))

HANDOFF_SOURCE_$(1).gds := $(1)/results/asap7/$(1)/base/6_final.gds
HANDOFF_SOURCE_$(1).v   := $(1)/results/asap7/$(1)/base/6_final.v
HANDOFF_SOURCE_$(1).lef := $(1)/abstract/$(1).lef

$(HANDOFF_DIR)/$(1).gds: $(call handoff_results,$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1).v: $(call handoff_results,$(1))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1).lef: $(call handoff_views,$(1))/$(1).lef $(call handoff_results,$(1))/6_final.odb
	$$(handoff_fresh)
	@mkdir -p $$(@D)
	cp $$< $$@

# Pins of every view against the final layout
$(HANDOFF_LOGS)/$(1).pins.log: $(addprefix $(HANDOFF_DIR)/,$(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).lib)) \
                               $(call handoff_results,$(1))/6_final.def $(HANDOFF_ROOT)/scripts/handoff_pins.py
	@mkdir -p $$(@D)
	python3 $(HANDOFF_ROOT)/scripts/handoff_pins.py --level $(1) --def $(call handoff_results,$(1))/6_final.def \
	    --lef $(HANDOFF_DIR)/$(1).lef --netlist $(HANDOFF_DIR)/$(1).v \
	    --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1).$(corner).lib) > $$@.new 2>&1; \
	    echo "exit $$$$?" >> $$@.new; mv $$@.new $$@
	$$(call handoff_judge,$$@)
endef

$(eval $(call handoff_level,fxu_port))
$(eval $(call handoff_level,fxu))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,fxu_port,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,fxu,$(corner),fxu_port)))

# -----------------------------------------------------------------------------
# Constraints and sign-off configuration
# -----------------------------------------------------------------------------
# These keep their repository paths, so that the configurations still find
# the constraints, limits and design files that they name.
HANDOFF_REPOSITORY := $(sort $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc) \
                      $(call handoff_config,$(level))) signoff/pending)
HANDOFF_FILES      := $(sort $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level))) $(HANDOFF_REPOSITORY))

$(foreach file,$(HANDOFF_REPOSITORY),$(eval HANDOFF_SOURCE_$(file) := $(file)))

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_REPOSITORY)): $(HANDOFF_DIR)/%: $(HANDOFF_ROOT)/%
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
# Rewritten on every call, so that it names the current run and commit, and
# removed first, so that a failed call leaves none. It fails when a file is
# missing or empty, or when the folder holds a file that is not in the list.
handoff: handoff-run $(HANDOFF_DIR)/manifest.csv

handoff-run:
	@test -n "$(HANDOFF_RUN)" || { echo "FAIL HANDOFF_RUN must name the run"; exit 1; }

$(HANDOFF_DIR)/manifest.csv: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) \
                             $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/$(level).pins.log) FORCE
	rm -f $@
	python3 $(HANDOFF_ROOT)/scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --skip logs --out $@ \
	    --run '$(HANDOFF_RUN)' --commit '$(HANDOFF_COMMIT)' \
	    $(foreach file,$(HANDOFF_FILES),'$(file)=$(HANDOFF_SOURCE_$(file))')

FORCE:
