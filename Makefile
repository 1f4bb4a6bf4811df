# =============================================================================
# Makefile : Coronet-VLSQ build, checks and sign-off
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := help

PROJECT_ROOT := $(CURDIR)
LEVELS       := vlsq_slice coronet_vlsq
THREADS      ?= 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# $(call stamp,NAME,FILES,TEXT) names build/stamps/NAME, whose date moves only
# when the content of FILES or TEXT changes, so a stage is redone on content
# and not on dates. A missing file changes the stamp too.
stamp = $(shell mkdir -p build/stamps && new=$$(mktemp build/stamps/$(1).XXXXXX) && \
          { echo '$(3)'; printf '%s\n' $(sort $(2)) | xargs -r sha256sum 2>&1; } > $$new; \
          if cmp -s $$new build/stamps/$(1); then rm -f $$new; else mv $$new build/stamps/$(1); fi; \
          echo build/stamps/$(1))

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

RTL_COMMON       := rtl/common/vlsq_pkg.sv $(filter-out rtl/common/vlsq_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_vlsq_slice   := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_coronet_vlsq := $(RTL_vlsq_slice) $(sort $(wildcard rtl/top/*.sv))

RESETS_vlsq_slice   := rst_n
RESETS_coronet_vlsq := rst_n ring_rst_n
CLOCKS_vlsq_slice   := clk
CLOCKS_coronet_vlsq := clk ring_clk

# The slice is a hardened block at the top. Its views join the top's
# synthesis once the slice's layout has written them.
SLICE_VIEWS := build/vlsq_slice/abstract
BOXES_vlsq_slice   :=
BOXES_coronet_vlsq := vlsq_slice

MACRO_LIBS_vlsq_slice   := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
MACRO_LEFS_vlsq_slice   := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS_coronet_vlsq := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(wildcard $(SLICE_VIEWS)/vlsq_slice_slow.lib)
MACRO_LEFS_coronet_vlsq := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(wildcard $(SLICE_VIEWS)/vlsq_slice.lef)

# Netlists and constraints handed to the layout
SLICE_NETLIST  := $(PROJECT_ROOT)/build/vlsq_slice/synth/synth.v
SLICE_FLOW_SDC := $(PROJECT_ROOT)/constraints/vlsq_slice/flow.sdc
TOP_NETLIST    := $(PROJECT_ROOT)/build/coronet_vlsq/synth/synth.v
TOP_FLOW_SDC   := $(PROJECT_ROOT)/constraints/coronet_vlsq/flow.sdc

# -----------------------------------------------------------------------------
# Tools and layout
# -----------------------------------------------------------------------------

# The layout's include may name each level's last netlist (LAST_NETLIST_LEVEL);
# until it does, the netlist of synthesis stands in.
-include flow/Makefile.inc
LAST_NETLIST_vlsq_slice   ?= build/vlsq_slice/synth/synth.v
LAST_NETLIST_coronet_vlsq ?= build/coronet_vlsq/synth/synth.v
PLACED_DEF_vlsq_slice     ?= build/vlsq_slice/layout/placed.def
PLACED_DEF_coronet_vlsq   ?= build/coronet_vlsq/layout/placed.def

include tools/Makefile.inc
-include model/murphi/Makefile.inc

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: help model bench synth-slice synth-top flow-slice flow-top flat-timing early early-vlsq_slice \
        early-coronet_vlsq signoff ci ci-tests bench-vlsq_slice bench-coronet_vlsq \
        $(foreach level,$(LEVELS),equiv-$(level))

help:
	@echo "make model | bench | xsim | synth-slice | synth-top | early | equiv-LEVEL | ci | signoff | flat-timing"
	@echo "     scan-sim-LEVEL | scan-sim-selftest"
	@echo "levels: $(LEVELS); layout targets: see flow/Makefile.inc"

# Protocol models, outside CI; model/murphi/Makefile.inc gives the recipe
ifeq ($(wildcard model/murphi/Makefile.inc),)
model:
	@echo "model: model/murphi/Makefile.inc is missing"
	@exit 1
endif

synth-slice: build/vlsq_slice/synth/synth.v
synth-top: build/coronet_vlsq/synth/synth.v

# Layout of each level as far as detailed routing
flow-slice: vlsq_slice-route
flow-top: coronet_vlsq-route

# Sign-off's testbench check on the RTL, and constraints and taps on each
# level's placed DEF, or on its netlist before placement
define level_checks
bench-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench -j $$(THREADS) --out build/signoff/$(1).bench

early-$(1): build/$(1)/synth/synth.v
	input=$$(PLACED_DEF_$(1)); test -f "$$$$input" || input=build/$(1)/synth/synth.v; \
	echo "early $(1): $$$$input"; \
	signoff run signoff/$(1).toml --early $$$$input -j $$(THREADS) --out build/signoff/$(1).early
endef

$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

bench: bench-vlsq_slice bench-coronet_vlsq
early: early-vlsq_slice early-coronet_vlsq

ci-tests:
	python3 -m pytest -q tests/

# What CI runs, step by step; scripts/ci_steps.sh counts the steps
CI_STEPS := bench-vlsq_slice bench-coronet_vlsq xsim ci-tests synth-slice synth-top \
            flow-slice flow-top check-flow early check-floorplan equiv-vlsq_slice equiv-coronet_vlsq
ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

# Routed setup at SS, hold at FF and router markers of both levels, held to
# signoff/pending
.PHONY: check-flow
check-flow:
	$(MAKE) --no-print-directory vlsq_slice-timing STAGE=routed
	$(MAKE) --no-print-directory coronet_vlsq-timing STAGE=routed
	python3 scripts/check_flow_results.py --pending signoff/pending \
	  $(foreach level,$(LEVELS),--level $(level) build/$(level)/layout/routed_slow_max.rpt \
	    build/$(level)/layout/routed_fast_min.rpt \
	    build/$(level)/pnr/reports/asap7/$(level)/base/5_route_drc.rpt)

# Flat timing of the top with its four slices, from each level's sign-off
# netlist and extracted wires, in every mode at SS and FF. Any negative
# slack fails.
FLAT_OUT_vlsq_slice   ?= build/signoff/vlsq_slice
FLAT_OUT_coronet_vlsq ?= build/signoff/coronet_vlsq
FLAT_MODES            := func mbist shift capture
FLAT_CORNERS          := slow fast
FLAT_SPEF_slow        := SS
FLAT_SPEF_fast        := FF

.PHONY: flat-timing
flat-timing:
	mkdir -p build/flat_timing
	failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    spef=$$( [ $$corner = slow ] && echo $(FLAT_SPEF_slow) || echo $(FLAT_SPEF_fast) ); \
	    PROJECT_ROOT=$(PROJECT_ROOT) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(MACRO_LIBS_vlsq_slice)" \
	    FLAT_SLICE_NETLIST=$(FLAT_OUT_vlsq_slice)/layout/final.v \
	    FLAT_TOP_NETLIST=$(FLAT_OUT_coronet_vlsq)/layout/final.v \
	    FLAT_SLICE_SPEF=$(FLAT_OUT_vlsq_slice)/parasitics/$$spef.spef \
	    FLAT_TOP_SPEF=$(FLAT_OUT_coronet_vlsq)/parasitics/$$spef.spef \
	    $(PNR) -exit -threads $(THREADS) scripts/flat_timing.tcl \
	      > build/flat_timing/$$mode-$$corner.log 2>&1 || failed=1; \
	    grep -h "^FLAT " build/flat_timing/$$mode-$$corner.log \
	      || { echo "flat timing $$mode $$corner did not run"; tail -5 build/flat_timing/$$mode-$$corner.log; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# The whole sign-off from a clean build, one level at a time, outside CI
signoff:
	$(MAKE) vlsq_slice-final
	signoff run signoff/vlsq_slice.toml -j $(THREADS)
	$(MAKE) coronet_vlsq-final
	signoff run signoff/coronet_vlsq.toml -j $(THREADS)
	$(MAKE) flat-timing
