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

.PHONY: help model bench synth-slice synth-top flow-slice views-slice flow-top flat-timing clock-report early early-vlsq_slice \
        early-coronet_vlsq signoff ci ci-tests bench-vlsq_slice bench-coronet_vlsq mutants \
        mutants-vlsq_slice mutants-coronet_vlsq \
        $(foreach level,$(LEVELS),equiv-$(level))

help:
	@echo "make model | bench | mutants | xsim | synth-slice | synth-top | early | equiv-LEVEL | ci | signoff | flat-timing"
	@echo "     scan-sim-LEVEL | scan-sim-selftest | mem-paths | signoff-checks | signoff-selftest | handoff"
	@echo "     doc-tables | doc-tables-check | doc-tables-selftest"
	@echo "levels: $(LEVELS); layout targets: see flow/Makefile.inc"

# Protocol models, outside CI; model/murphi/Makefile.inc gives the recipe
ifeq ($(wildcard model/murphi/Makefile.inc),)
model:
	@echo "model: model/murphi/Makefile.inc is missing"
	@exit 1
endif

synth-slice: build/vlsq_slice/synth/synth.v
synth-top: build/coronet_vlsq/synth/synth.v

# Layout of each level as far as detailed routing, the top's with its
# timing ECO
flow-slice: vlsq_slice-route
flow-top: coronet_vlsq-eco

# The slice's abstract and timing views, which the top's synthesis and
# layout read
views-slice: $(SLICE_VIEWS)/vlsq_slice.lef

# Sign-off's testbench check on the RTL, and constraints and taps on each
# level's placed DEF, or on its netlist before placement
define level_checks
bench-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench -j $$(THREADS) --out build/signoff/$(1).bench

mutants-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $$(THREADS) --out build/signoff/$(1).mutants

early-$(1): build/$(1)/synth/synth.v
	input=$$(PLACED_DEF_$(1)); test -f "$$$$input" || input=build/$(1)/synth/synth.v; \
	echo "early $(1): $$$$input"; \
	signoff run signoff/$(1).toml --early $$$$input -j $$(THREADS) --out build/signoff/$(1).early
endef

$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

bench: bench-vlsq_slice bench-coronet_vlsq
mutants: mutants-vlsq_slice mutants-coronet_vlsq
early: early-vlsq_slice early-coronet_vlsq

ci-tests:
	python3 -m pytest -q tests/

# What CI runs, step by step; scripts/ci_steps.sh counts the steps
# The slice's views are written before the top's synthesis, which reads the
# slice's Liberty only if it exists when make starts; in the other order the
# top was synthesized twice.
CI_STEPS := mutants-vlsq_slice mutants-coronet_vlsq xsim xsim-open ci-tests synth-slice flow-slice views-slice \
            synth-top flow-top check-flow early check-floorplan equiv-vlsq_slice equiv-coronet_vlsq

# Bench runs left out of the sign-off list because they miss a limit; each
# stands in signoff/pending, and CI reports its step as open
OPEN_RUNS := +test=gather32_mixed
ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

# Setup at SS, hold at FF and router markers of both levels after routing
# (the top after its timing ECO), held to signoff/pending
LAST_STAGE_vlsq_slice   := routed
LAST_STAGE_coronet_vlsq := eco

.PHONY: check-flow
check-flow:
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory $(level)-timing STAGE=$(LAST_STAGE_$(level)) &&) true
	python3 scripts/check_flow_results.py --pending signoff/pending \
	  $(foreach level,$(LEVELS),--level $(level) build/$(level)/layout/$(LAST_STAGE_$(level))_slow_max.rpt \
	    build/$(level)/layout/$(LAST_STAGE_$(level))_fast_min.rpt \
	    build/$(level)/pnr/reports/asap7/$(level)/base/5_route_drc.rpt)

# =============================================================================
# Generated documents
# =============================================================================

# The BIST index map and the scan chain definitions in doc/ are written from
# the RTL, the chain files and the placed layouts. DOC_TOP_RUN and
# DOC_SLICE_RUN name the runs that made those layouts in the documents' text.
# The flat timing and slice budget tables of the integration notes are
# written from a folder of sign-off's own checks, with the slice's
# constraints that the budget check read, and DOC_CHECKS_RUN
# and DOC_CHECKS_COMMIT name the run that made it.
DOC_TOP_DEF    ?= $(PLACED_DEF_coronet_vlsq)
DOC_SLICE_DEF  ?= $(PLACED_DEF_vlsq_slice)
DOC_TOP_RUN    ?= top-lay-15 (commit c748115)
DOC_SLICE_RUN  ?= slice-lay-15 (commit c748115)
DOC_MACRO_LEFS := $(MACRO_LEFS_vlsq_slice) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

BIST_MAP_ARGS = --top-def $(DOC_TOP_DEF) --slice-def $(DOC_SLICE_DEF) $(addprefix --lef ,$(DOC_MACRO_LEFS)) \
                --top-run "$(DOC_TOP_RUN)" --slice-run "$(DOC_SLICE_RUN)"
SCAN_DOC_ARGS = --top-def $(DOC_TOP_DEF) --top-run "$(DOC_TOP_RUN)"

DOC_CHECKS        ?= $(SIGNOFF_CHECKS_OUT)
DOC_SLICE_TIMING  ?= $(SLICE_OUT)/timing
DOC_CHECKS_RUN    ?= checks-15b
DOC_CHECKS_COMMIT ?= c748115
TIMING_DOC_ARGS = --slice-timing $(DOC_SLICE_TIMING) \
                  --modes $(SIGNOFF_MODES) --run "$(DOC_CHECKS_RUN)" --commit "$(DOC_CHECKS_COMMIT)"

.PHONY: doc-tables doc-tables-check doc-tables-selftest
doc-tables:
	python3 scripts/timing_tables.py --checks $(DOC_CHECKS) $(TIMING_DOC_ARGS) --doc doc/integration.rst
	@$(call need_files,doc-tables,$(DOC_TOP_DEF) $(DOC_SLICE_DEF))
	python3 scripts/bist_map.py write $(BIST_MAP_ARGS) --out doc/bist_map.rst
	python3 scripts/scan_chains.py $(SCAN_DOC_ARGS) --out doc/scan_chains.rst

# The committed documents against fresh ones, and the map against the bench's
# defect runs in the logs of make xsim. Each part runs as far as its own
# inputs allow, and the target fails if any part fails.
doc-tables-check:
	failed=0; \
	python3 scripts/timing_tables.py --checks $(DOC_CHECKS) $(TIMING_DOC_ARGS) --doc doc/integration.rst --check \
	  || failed=1; \
	if ( $(call need_files,doc-tables-check,$(DOC_TOP_DEF) $(DOC_SLICE_DEF) build/xsim/runs.txt) ); then \
	  python3 scripts/bist_map.py check $(BIST_MAP_ARGS) --doc doc/bist_map.rst --runs build/xsim/runs.txt || failed=1; \
	  python3 scripts/scan_chains.py $(SCAN_DOC_ARGS) --check doc/scan_chains.rst || failed=1; \
	else \
	  failed=1; \
	fi; \
	exit $$failed

# Each check must fail on a spoiled input: the slice's fail flags with the SDB
# and LRB pairs swapped, defect logs in which a model spoiled the wrong macro
# or the bench did not pass, a slice chain file with one flop missing, and
# checks whose flat log of func at SS lacks the line of u_slice2, whose pin
# times of func lack the last 700 lines or stop within a line. The timing
# tables must then leave the document as it was.
DOC_SELFTEST := build/doc-selftest

doc-tables-selftest:
	rm -rf $(DOC_SELFTEST)
	mkdir -p $(DOC_SELFTEST)/xsim
	cp -r rtl $(DOC_SELFTEST)/rtl
	sed -i 's/{idx_fail, lrb_fail, sdb_fail}/{idx_fail, sdb_fail, lrb_fail}/' $(DOC_SELFTEST)/rtl/slice/vlsq_slice.sv
	! python3 scripts/bist_map.py check --rtl $(DOC_SELFTEST)/rtl > $(DOC_SELFTEST)/swapped.log
	grep "^FAIL u_slice1.u_lrb.u_ram_high.u_macro: the RTL reports it as index 8, the bench expects 10" \
	  $(DOC_SELFTEST)/swapped.log
	printf '%s\n' '+test=bist +sram_defect=u_slice1.u_lrb.u_ram_high.u_macro' \
	  '+test=bist +sram_defect=u_slice3.u_sdb.u_ram_low.u_macro +sram_bridge=u_slice2.u_idx.u_ram.u_macro' \
	  > $(DOC_SELFTEST)/xsim/runs.txt
	printf '%s\n' 'tb.dut.u_slice1.u_lrb.u_ram_low.u_macro: bit 5 of row 3 stuck at 0' 'BENCH PASS' \
	  > $(DOC_SELFTEST)/xsim/run1.log
	printf '%s\n' 'tb.dut.u_slice3.u_sdb.u_ram_low.u_macro: bit 5 of row 3 stuck at 0' \
	  'tb.dut.u_slice2.u_idx.u_ram.u_macro: bits 8 and 9 of row 6 bridged' 'BENCH FAIL' > $(DOC_SELFTEST)/xsim/run2.log
	! python3 scripts/bist_map.py check --runs $(DOC_SELFTEST)/xsim/runs.txt > $(DOC_SELFTEST)/logs.log
	grep "^FAIL run .*: the models spoiled \['u_slice1.u_lrb.u_ram_low.u_macro'\]" $(DOC_SELFTEST)/logs.log
	grep "^FAIL run .*run2.log ends with 'BENCH FAIL'" $(DOC_SELFTEST)/logs.log
	awk '$$1 != 5 || $$2 != 400' flow/vlsq_slice/scan_chains.txt > $(DOC_SELFTEST)/scan_chains.txt
	! python3 scripts/scan_chains.py --slice-chains $(DOC_SELFTEST)/scan_chains.txt --top-def none \
	  > $(DOC_SELFTEST)/scan.log
	grep "^FAIL scan_chains: .*positions of chain 5 are not 0 to [0-9]*$$" $(DOC_SELFTEST)/scan.log
	cp doc/integration.rst $(DOC_SELFTEST)/integration.rst
	for spoil in region lines cut; do \
	  mkdir -p $(DOC_SELFTEST)/$$spoil/flat $(DOC_SELFTEST)/$$spoil/budgets && \
	  cp $(DOC_CHECKS)/flat/*.log $(DOC_SELFTEST)/$$spoil/flat/ && \
	  cp $(DOC_CHECKS)/budgets/*.tsv $(DOC_CHECKS)/budgets/*.ref $(DOC_SELFTEST)/$$spoil/budgets/ || exit 1; \
	done
	sed -i '/^REGION u_slice2 /d' $(DOC_SELFTEST)/region/flat/func-slow.log
	head -n -700 $(DOC_CHECKS)/budgets/func.tsv > $(DOC_SELFTEST)/lines/budgets/func.tsv
	head -c -3 $(DOC_CHECKS)/budgets/func.tsv > $(DOC_SELFTEST)/cut/budgets/func.tsv
	for spoil in region lines cut; do \
	  ! python3 scripts/timing_tables.py --checks $(DOC_SELFTEST)/$$spoil $(TIMING_DOC_ARGS) \
	    --doc $(DOC_SELFTEST)/integration.rst > $(DOC_SELFTEST)/timing-$$spoil.log || exit 1; \
	done
	grep "^FAIL timing_tables: .*/func-slow.log reports no REGION u_slice2" $(DOC_SELFTEST)/timing-region.log
	grep "^FAIL timing_tables: .*/func.tsv lacks .* pins of u_slice3" $(DOC_SELFTEST)/timing-lines.log
	grep "^FAIL timing_tables: .*/func.tsv ends in the middle of a line" $(DOC_SELFTEST)/timing-cut.log
	cmp doc/integration.rst $(DOC_SELFTEST)/integration.rst
	@echo "the document checks rejected every spoiled input"

# =============================================================================
# Sign-off
# =============================================================================

# Each level's sign-off writes its final netlist, parasitics and report under
# its own folder, and the checks below read them from there
# A top run's timing jobs take 2 to 3 GB each, so 8 of them stay inside
# the machine's 47 GB beside the slice's last groups
SIGNOFF_JOBS_vlsq_slice   ?= 4
SIGNOFF_JOBS_coronet_vlsq ?= 8
SIGNOFF_OUT_vlsq_slice    ?= build/signoff/vlsq_slice
SIGNOFF_OUT_coronet_vlsq  ?= build/signoff/coronet_vlsq
SIGNOFF_CHECKS_OUT        ?= build/signoff/checks
SLICE_OUT                  = $(SIGNOFF_OUT_vlsq_slice)
TOP_OUT                    = $(SIGNOFF_OUT_coronet_vlsq)

SIGNOFF_MODES   := func mbist shift capture
SIGNOFF_STEPS   := flat-timing slice-budgets slvt-share final-floorplan ir-share \
                   scan-sim-vlsq_slice scan-sim-coronet_vlsq mem-paths
FLAT_MACRO_LIBS := $(MACRO_LIBS_vlsq_slice) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# $(call need_files,STEP,FILES) stops a step that lacks an input
need_files = for file in $(2); do test -s $$file || { echo "$(1) cannot run: $$file is missing"; exit 1; }; done

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------

# Every level from a clean build to GDS, sign-off of each, then the project's
# own checks on the slice and the top. The slice's sign-off runs beside the
# top's layout, since the top needs only the slice's routed views. The top's
# sign-off starts once the slice's has ended: its levels check needs the
# slice's report with its verdict, and found none when both ran side by side
# (top-release-a). Alone on the machine, the top's run takes the jobs of two
# runs side by side. The slice's views are written before the top's make
# starts, because the top's synthesis takes the slice's Liberty only if it
# exists when make reads this file; from a clean checkout the top was
# otherwise synthesized without it and built again by the checks that
# followed. Every step runs, and the summary fails unless each level gives
# SIGNOFF PASS and each check passes. A miss listed in signoff/pending as
# signoff-step-NAME shows as OPEN, and a listed step that passes fails.
# SIGNOFF_FLAGS passes --release or --record to both runs; each run's
# console output goes to build/signoff/NAME.log.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-checks
signoff:
	$(MAKE) --no-print-directory vlsq_slice-final
	$(MAKE) --no-print-directory $(SLICE_VIEWS)/vlsq_slice.lef
	mkdir -p build/signoff
	{ signoff run signoff/vlsq_slice.toml -j $(SIGNOFF_JOBS_vlsq_slice) $(SIGNOFF_FLAGS) --out $(SLICE_OUT) \
	    > build/signoff/vlsq_slice.log 2>&1 || true; } & \
	slice_run=$$!; \
	$(MAKE) --no-print-directory coronet_vlsq-final; top_built=$$?; \
	wait $$slice_run; \
	if [ $$top_built -eq 0 ]; then \
	  signoff run signoff/coronet_vlsq.toml -j $(SIGNOFF_JOBS_coronet_vlsq) $(SIGNOFF_FLAGS) --out $(TOP_OUT) \
	    > build/signoff/coronet_vlsq.log 2>&1 || true; \
	fi
	tail -n 3 build/signoff/vlsq_slice.log build/signoff/coronet_vlsq.log
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	mkdir -p $(SIGNOFF_CHECKS_OUT)
	: > $(SIGNOFF_CHECKS_OUT)/summary.txt
	for out in $(SLICE_OUT) $(TOP_OUT); do \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$out/report.json 2>/dev/null); \
	  printf '%-4s %-22s SIGNOFF %s\n' $$( [ "$$verdict" = PASS ] && echo PASS || echo FAIL) \
	    $$(basename $$out) "$${verdict:-not run}" | tee -a $(SIGNOFF_CHECKS_OUT)/summary.txt; \
	done
	for step in $(SIGNOFF_STEPS); do \
	  listed=$$(grep -m1 "^signoff-step-$$step " signoff/pending 2>/dev/null); \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_CHECKS_OUT)/$$step.log 2>&1; then \
	    verdict=$$( [ -n "$$listed" ] && echo FAIL || echo PASS ); \
	  else \
	    verdict=$$( [ -n "$$listed" ] && echo OPEN || echo FAIL ); \
	  fi; \
	  printf '%-4s %-22s %s\n' $$verdict $$step $(SIGNOFF_CHECKS_OUT)/$$step.log | tee -a $(SIGNOFF_CHECKS_OUT)/summary.txt; \
	  grep -h -m 20 -e "^FAIL" -e "^FLAT" -e "cannot run" $(SIGNOFF_CHECKS_OUT)/$$step.log | sed 's/^/      /' || true; \
	done
	! grep -qv "^PASS" $(SIGNOFF_CHECKS_OUT)/summary.txt

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# The top with its four slices, each slice's netlist and extracted wires read
# for its instance, in every mode at SS and FF. Any negative slack fails.
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF

.PHONY: flat-timing
flat-timing:
	@$(call need_files,flat-timing,$(SLICE_OUT)/layout/final.v $(TOP_OUT)/layout/final.v \
	  $(foreach corner,$(FLAT_SPEF_slow) $(FLAT_SPEF_fast),$(SLICE_OUT)/parasitics/$(corner).spef $(TOP_OUT)/parasitics/$(corner).spef))
	mkdir -p $(SIGNOFF_CHECKS_OUT)/flat
	failed=0; \
	for mode in $(SIGNOFF_MODES); do \
	  for corner in slow fast; do \
	    spef=$$( [ $$corner = slow ] && echo $(FLAT_SPEF_slow) || echo $(FLAT_SPEF_fast) ); \
	    log=$(SIGNOFF_CHECKS_OUT)/flat/$$mode-$$corner.log; \
	    PROJECT_ROOT=$(PROJECT_ROOT) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_SDC_DIR=$(PROJECT_ROOT)/constraints/coronet_vlsq FLAT_WORK=$(SIGNOFF_CHECKS_OUT)/flat/liberty \
	    FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	    FLAT_SLICE_NETLIST=$(SLICE_OUT)/layout/final.v FLAT_TOP_NETLIST=$(TOP_OUT)/layout/final.v \
	    FLAT_SLICE_SPEF=$(SLICE_OUT)/parasitics/$$spef.spef FLAT_TOP_SPEF=$(TOP_OUT)/parasitics/$$spef.spef \
	    $(PNR) -exit -threads $(THREADS) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -h "^FLAT " $$log || { echo "flat timing $$mode $$corner did not run"; tail -5 $$log; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Slice port budgets
# -----------------------------------------------------------------------------

# The slice's timing view that goes with each corner of sign-off's
# parasitics, for the budget check and the clock report
CORNER_VIEW_SS := slow
CORNER_VIEW_TT := typical
CORNER_VIEW_FF := fast

# The top's timing with the slice's view, at each pin of each slice, against
# the slice's own port delays as its sign-off read them: setup and hold, at
# SS and at FF, in every mode. Each delay counts from the slice's reference
# register, whose arrival inside the slice (budgets/MODE.CORNER.ref) comes
# from the slice's netlist and sign-off's parasitics of that corner. The
# setup times at SS go to budgets/MODE.tsv, the others to
# budgets/MODE.CORNER.CHECK.tsv.
BUDGET_CORNERS := SS FF
BUDGET_CHECKS  := setup hold
budget_times    = $(SIGNOFF_CHECKS_OUT)/budgets/$(1)$(if $(filter SS.setup,$(2).$(3)),,.$(2).$(3)).tsv
budget_ref      = $(SIGNOFF_CHECKS_OUT)/budgets/$(1).$(2).ref

.PHONY: slice-budgets
slice-budgets:
	@$(call need_files,slice-budgets,$(TOP_OUT)/layout/final.v $(SLICE_OUT)/layout/final.v \
	  $(foreach corner,$(BUDGET_CORNERS),$(TOP_OUT)/parasitics/$(corner).spef $(SLICE_OUT)/parasitics/$(corner).spef \
	    $(SLICE_VIEWS)/vlsq_slice_$(CORNER_VIEW_$(corner)).lib \
	    $(foreach mode,$(SIGNOFF_MODES),$(SLICE_OUT)/timing/$(mode)/$(corner)/effective.sdc)))
	mkdir -p $(SIGNOFF_CHECKS_OUT)/budgets
	$(foreach corner,$(BUDGET_CORNERS),$(foreach mode,$(SIGNOFF_MODES),\
	  PROJECT_ROOT=$(PROJECT_ROOT) REFERENCE_MODE=$(mode) REFERENCE_CORNER=$(corner) \
	  REFERENCE_SDC=$(SLICE_OUT)/timing/$(mode)/$(corner)/effective.sdc \
	  REFERENCE_WORK=$(SIGNOFF_CHECKS_OUT)/budgets/liberty-$(corner) REFERENCE_MACRO_LIBS="$(MACRO_LIBS_vlsq_slice)" \
	  REFERENCE_NETLIST=$(SLICE_OUT)/layout/final.v REFERENCE_SPEF=$(SLICE_OUT)/parasitics/$(corner).spef \
	  REFERENCE_OUT=$(call budget_ref,$(mode),$(corner)) \
	  $(PNR) -exit -threads $(THREADS) scripts/slice_reference.tcl \
	    > $(SIGNOFF_CHECKS_OUT)/budgets/$(mode).$(corner).ref.log 2>&1 \
	    || { tail -5 $(SIGNOFF_CHECKS_OUT)/budgets/$(mode).$(corner).ref.log; exit 1; };))
	$(foreach corner,$(BUDGET_CORNERS),$(foreach check,$(BUDGET_CHECKS),$(foreach mode,$(SIGNOFF_MODES),\
	  PROJECT_ROOT=$(PROJECT_ROOT) BUDGET_MODE=$(mode) BUDGET_CORNER=$(corner) BUDGET_CHECK=$(check) \
	  BUDGET_WORK=$(SIGNOFF_CHECKS_OUT)/budgets/liberty-$(corner) \
	  BUDGET_MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEWS)/vlsq_slice_$(CORNER_VIEW_$(corner)).lib" \
	  BUDGET_TOP_NETLIST=$(TOP_OUT)/layout/final.v BUDGET_TOP_SPEF=$(TOP_OUT)/parasitics/$(corner).spef \
	  BUDGET_OUT=$(call budget_times,$(mode),$(corner),$(check)) \
	  $(PNR) -exit -threads $(THREADS) scripts/slice_budgets.tcl \
	    > $(SIGNOFF_CHECKS_OUT)/budgets/$(mode).$(corner).$(check).log 2>&1 \
	    || { tail -5 $(SIGNOFF_CHECKS_OUT)/budgets/$(mode).$(corner).$(check).log; exit 1; };)))
	python3 scripts/check_slice_budgets.py \
	  $(foreach corner,$(BUDGET_CORNERS),$(foreach check,$(BUDGET_CHECKS),$(foreach mode,$(SIGNOFF_MODES),\
	    --check $(mode) $(corner) $(check) $(call budget_times,$(mode),$(corner),$(check)) \
	    $(SLICE_OUT)/timing/$(mode)/$(corner)/effective.sdc $(call budget_ref,$(mode),$(corner)))))

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------

# Mean clock arrival of the top core and of each slice copy's registers, and
# the slew at every clock pin of the top, at SS, TT and FF with sign-off's
# parasitics, written to clocks/LEVEL.CORNER.tsv. A report, not a check:
# sign-off judges the clock-pin slew at TT.
CLOCK_CORNERS := SS TT FF

# $(call clock_run,LEVEL,DESIGN,OUT,MACRO_LIBS,CORNER): one level at one corner
clock_run = PROJECT_ROOT=$(PROJECT_ROOT) CLOCK_LEVEL=$(1) CLOCK_CORNER=$(5) \
	  CLOCK_WORK=$(SIGNOFF_CHECKS_OUT)/clocks/liberty-$(5) CLOCK_MACRO_LIBS="$(4)" \
	  CLOCK_NETLIST=$(3)/layout/final.v CLOCK_SPEF=$(3)/parasitics/$(5).spef \
	  CLOCK_OUT=$(SIGNOFF_CHECKS_OUT)/clocks/$(2).$(5).tsv \
	  $(PNR) -exit -threads $(THREADS) scripts/clock_report.tcl > $(SIGNOFF_CHECKS_OUT)/clocks/$(2).$(5).log 2>&1 \
	    || { tail -5 $(SIGNOFF_CHECKS_OUT)/clocks/$(2).$(5).log; exit 1; };

.PHONY: clock-report
clock-report:
	@$(call need_files,clock-report,$(TOP_OUT)/layout/final.v $(SLICE_OUT)/layout/final.v \
	  $(foreach corner,$(CLOCK_CORNERS),$(TOP_OUT)/parasitics/$(corner).spef $(SLICE_OUT)/parasitics/$(corner).spef))
	mkdir -p $(SIGNOFF_CHECKS_OUT)/clocks
	$(foreach corner,$(CLOCK_CORNERS),\
	  $(call clock_run,top,coronet_vlsq,$(TOP_OUT),$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
	    $(SLICE_VIEWS)/vlsq_slice_$(CORNER_VIEW_$(corner)).lib,$(corner)) \
	  $(call clock_run,slice,vlsq_slice,$(SLICE_OUT),$(MACRO_LIBS_vlsq_slice),$(corner)))
	cat $(foreach corner,$(CLOCK_CORNERS),$(SIGNOFF_CHECKS_OUT)/clocks/coronet_vlsq.$(corner).tsv \
	  $(SIGNOFF_CHECKS_OUT)/clocks/vlsq_slice.$(corner).tsv)

# -----------------------------------------------------------------------------
# SLVT share, final floorplan and static drop
# -----------------------------------------------------------------------------

.PHONY: slvt-share final-floorplan ir-share
slvt-share:
	python3 scripts/check_slvt.py --level vlsq_slice $(SLICE_OUT)/layout/final.v \
	  --level coronet_vlsq $(TOP_OUT)/layout/final.v

# Utilization, channels and the rest of the floorplan targets on the final
# layouts that sign-off read
final-floorplan:
	failed=0; \
	python3 scripts/check_floorplan.py --level vlsq_slice --def build/vlsq_slice/layout/final.def \
	  --config flow/vlsq_slice/config.mk --chains build/vlsq_slice/layout/scan_chains.txt || failed=1; \
	python3 scripts/check_floorplan.py --level coronet_vlsq --def build/coronet_vlsq/layout/final.def \
	  --config flow/coronet_vlsq/config.mk --chains build/coronet_vlsq/layout/scan_chains.txt \
	  --lef $(SLICE_VIEWS)/vlsq_slice.lef || failed=1; \
	exit $$failed

ir-share:
	python3 scripts/check_ir_share.py --slice $(SLICE_OUT)/report.json --top $(TOP_OUT)/report.json

# -----------------------------------------------------------------------------
# Memory paths
# -----------------------------------------------------------------------------

# Test-controlled cells on the way into every SRAM input pin, and the capture
# of every output pin, in both final netlists that sign-off read
MEM_PATHS_LIBERTY := --liberty-dir $(PLATFORM_DIR)/lib/NLDM

.PHONY: mem-paths
mem-paths:
	@$(call need_files,mem-paths,$(SLICE_OUT)/layout/final.v $(TOP_OUT)/layout/final.v)
	python3 scripts/check_mem_paths.py $(MEM_PATHS_LIBERTY) $(SLICE_OUT)/layout/final.v $(TOP_OUT)/layout/final.v

# -----------------------------------------------------------------------------
# Self-tests
# -----------------------------------------------------------------------------

# Each check above must fail on a spoiled copy of the results it reads: a
# slice netlist of SLVT cells alone, the slice's drop report given for the
# top, vrf_ld_ready of u_slice2 9999 ps after its registers' clock, the
# top's clock cut to 600 ps, the slice's netlist given for the top's,
# u_slice1 moved 3 um east, which widens its channel past 10 um, and slice
# netlists with a second mux before an SRAM pin, a gate after one, or
# without the IDX macro.
SELFTEST_OUT := build/signoff/selftest

.PHONY: signoff-selftest selftest-slvt selftest-ir selftest-budgets selftest-flat selftest-floorplan \
        mem-paths-selftest
signoff-selftest: selftest-slvt selftest-ir selftest-budgets selftest-flat selftest-floorplan \
                  mem-paths-selftest

selftest-slvt:
	mkdir -p $(SELFTEST_OUT)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /; s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(SLICE_OUT)/layout/final.v \
	  > $(SELFTEST_OUT)/slvt.v
	! python3 scripts/check_slvt.py --level vlsq_slice $(SELFTEST_OUT)/slvt.v > $(SELFTEST_OUT)/slvt.log
	grep "^FAIL vlsq_slice: SLVT" $(SELFTEST_OUT)/slvt.log

selftest-ir:
	mkdir -p $(SELFTEST_OUT)
	! python3 scripts/check_ir_share.py --slice $(SLICE_OUT)/report.json --top $(SLICE_OUT)/report.json \
	  > $(SELFTEST_OUT)/ir.log
	grep "^FAIL .*held the top to 1.0%" $(SELFTEST_OUT)/ir.log

selftest-budgets:
	mkdir -p $(SELFTEST_OUT)
	awk -F '\t' -v OFS='\t' -v late=$$(cut -f6 $(call budget_ref,func,SS)) \
	  '$$1 == "clock" && $$2 == "u_slice2" { clock = $$5 } \
	   $$1 == "in" && $$2 == "u_slice2" && $$3 == "vrf_ld_ready" { $$4 = clock + late + 9999 } { print }' \
	  $(call budget_times,func,SS,setup) > $(SELFTEST_OUT)/func.tsv
	! python3 scripts/check_slice_budgets.py --check func SS setup $(SELFTEST_OUT)/func.tsv \
	  $(SLICE_OUT)/timing/func/SS/effective.sdc $(call budget_ref,func,SS) > $(SELFTEST_OUT)/budgets.log
	grep "^FAIL func SS setup u_slice2 vrf_ld_ready (in): vrf_ld_ready takes 9999.0 ps outside against a budget of 600.0 ps, 9399.0 ps over" $(SELFTEST_OUT)/budgets.log
	awk -F '\t' -v OFS='\t' -v late=$$(cut -f6 $(call budget_ref,func,FF)) \
	  '$$1 == "clock" && $$2 == "u_slice1" { clock = $$5 } \
	   $$1 == "out" && $$2 == "u_slice1" && $$3 == "sts_idle" { $$4 = clock + late + 8 + 50 } { print }' \
	  $(call budget_times,func,FF,hold) > $(SELFTEST_OUT)/func_hold.tsv
	! python3 scripts/check_slice_budgets.py --check func FF hold $(SELFTEST_OUT)/func_hold.tsv \
	  $(SLICE_OUT)/timing/func/FF/effective.sdc $(call budget_ref,func,FF) > $(SELFTEST_OUT)/budgets_hold.log
	grep "^FAIL func FF hold u_slice1 sts_idle (out): sts_idle takes -50.0 ps outside against a least time of 0.0 ps, 50.0 ps short" $(SELFTEST_OUT)/budgets_hold.log
	! python3 scripts/check_slice_budgets.py --check func FF hold $(call budget_times,func,SS,setup) \
	  $(SLICE_OUT)/timing/func/FF/effective.sdc $(call budget_ref,func,FF) > $(SELFTEST_OUT)/budgets_kind.log
	grep "^FAIL func FF hold: .* holds the times for ('SS', 'setup'), not for hold at FF" $(SELFTEST_OUT)/budgets_kind.log
	! python3 scripts/check_slice_budgets.py --check func FF hold $(call budget_times,func,FF,hold) \
	  $(SLICE_OUT)/timing/func/FF/effective.sdc $(call budget_ref,func,SS) > $(SELFTEST_OUT)/budgets_ref.log
	grep "^FAIL func FF hold: .* does not give the reference register of func at FF" $(SELFTEST_OUT)/budgets_ref.log
	! PROJECT_ROOT=$(PROJECT_ROOT) BUDGET_MODE=func BUDGET_CORNER=SS BUDGET_CHECK=setup BUDGET_WORK=$(SELFTEST_OUT)/liberty \
	  BUDGET_MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEWS)/vlsq_slice_slow.lib" \
	  BUDGET_TOP_NETLIST=$(SLICE_OUT)/layout/final.v BUDGET_TOP_SPEF=$(TOP_OUT)/parasitics/SS.spef \
	  BUDGET_OUT=$(SELFTEST_OUT)/wrong.tsv \
	  $(PNR) -exit -threads $(THREADS) scripts/slice_budgets.tcl > $(SELFTEST_OUT)/budgets_wrong.log 2>&1
	grep "^BUDGET ERROR func" $(SELFTEST_OUT)/budgets_wrong.log
	! PROJECT_ROOT=$(PROJECT_ROOT) REFERENCE_MODE=func REFERENCE_CORNER=SS REFERENCE_SDC=constraints/vlsq_slice/func.sdc \
	  REFERENCE_WORK=$(SELFTEST_OUT)/liberty REFERENCE_MACRO_LIBS="$(MACRO_LIBS_vlsq_slice)" \
	  REFERENCE_NETLIST=$(SLICE_OUT)/layout/final.v REFERENCE_SPEF=$(SLICE_OUT)/parasitics/SS.spef \
	  REFERENCE_OUT=$(SELFTEST_OUT)/wrong.ref \
	  $(PNR) -exit -threads $(THREADS) scripts/slice_reference.tcl > $(SELFTEST_OUT)/reference_wrong.log 2>&1
	grep "^REFERENCE ERROR func SS: the port delays name 0 reference pins, not one" $(SELFTEST_OUT)/reference_wrong.log

selftest-flat:
	mkdir -p $(SELFTEST_OUT)/sdc
	cp constraints/coronet_vlsq/func.sdc $(SELFTEST_OUT)/sdc/
	sed 's/set clk_period 841.75/set clk_period 600.0/' constraints/coronet_vlsq/common.sdc \
	  > $(SELFTEST_OUT)/sdc/common.sdc
	for netlist in $(TOP_OUT)/layout/final.v $(SLICE_OUT)/layout/final.v; do \
	  PROJECT_ROOT=$(PROJECT_ROOT) FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC_DIR=$(PROJECT_ROOT)/$(SELFTEST_OUT)/sdc \
	  FLAT_WORK=$(SELFTEST_OUT)/liberty FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	  FLAT_SLICE_NETLIST=$(SLICE_OUT)/layout/final.v FLAT_TOP_NETLIST=$$netlist \
	  FLAT_SLICE_SPEF=$(SLICE_OUT)/parasitics/SS.spef FLAT_TOP_SPEF=$(TOP_OUT)/parasitics/SS.spef \
	  $(PNR) -exit -threads $(THREADS) scripts/flat_timing.tcl >> $(SELFTEST_OUT)/flat.log 2>&1 \
	    && { echo "flat timing passed a spoiled run"; exit 1; }; \
	done; true
	grep "^FLAT FAIL func .* setup *-[0-9]" $(SELFTEST_OUT)/flat.log
	grep "^FLAT ERROR func slow" $(SELFTEST_OUT)/flat.log

selftest-floorplan:
	mkdir -p $(SELFTEST_OUT)
	awk '$$1 == "-" && $$2 == "u_slice1" && $$3 == "vlsq_slice" { $$7 += 3000 } { print }' \
	  build/coronet_vlsq/layout/final.def > $(SELFTEST_OUT)/final.def
	! python3 scripts/check_floorplan.py --level coronet_vlsq --def $(SELFTEST_OUT)/final.def \
	  --config flow/coronet_vlsq/config.mk --chains build/coronet_vlsq/layout/scan_chains.txt \
	  --lef $(SLICE_VIEWS)/vlsq_slice.lef > $(SELFTEST_OUT)/floorplan.log
	grep "^FAIL channels: u_slice0 to u_slice1: 10.992 um" $(SELFTEST_OUT)/floorplan.log

# $(call spoil_sram,KIND) copies the slice's netlist with the write enable of
# the low SDB macro behind a second mux on its collar select (mux), with
# read data bit 63 of that macro through a gate (gate), or without the IDX
# macro (missing)
spoil_sram = awk -v kind=$(1) ' \
	  $$2 ~ /^\\u_sdb\.u_ram_low\.select_q\[0\]\$$/ { in_select = 1 } \
	  in_select && /\.QN\(/ { select = $$0; sub(/.*\.QN\(/, "", select); sub(/\).*/, "", select); in_select = 0 } \
	  $$2 == "\\u_sdb.u_ram_low.u_macro" { in_macro = 1 } \
	  in_macro && kind == "mux" && /\.wen_in\(/ { \
	    enable = $$0; sub(/.*\.wen_in\(/, "", enable); sub(/\).*/, "", enable); \
	    sub(/\.wen_in\([^)]*\)/, ".wen_in(spoiled_enable)") } \
	  in_macro && kind == "gate" && /\.rdata_out\(\{/ { \
	    data = $$0; sub(/.*\.rdata_out\(\{ */, "", data); sub(/[ ,}].*/, "", data); \
	    sub(/\.rdata_out\(\{ *[^ ,}]*/, ".rdata_out({spoiled_read") } \
	  in_macro && /\);/ { in_macro = 0 } \
	  $$2 == "\\u_idx.u_ram.u_macro" && kind == "missing" { in_idx = 1 } \
	  in_idx { if ($$0 ~ /\);/) in_idx = 0; next } \
	  /^endmodule/ && kind == "mux" { \
	    print " AO22x1_ASAP7_75t_R spoiled_mux (.A1(" select "), .A2(" enable "), .B1(test_mode), .B2(" enable "), .Y(spoiled_enable));" } \
	  /^endmodule/ && kind == "gate" { \
	    print " AND2x2_ASAP7_75t_R spoiled_gate (.A(spoiled_read), .B(rst_n), .Y(" data "));" } \
	  { print }' $(SLICE_OUT)/layout/final.v > $(SELFTEST_OUT)/mem_$(1).v

# The slice of the release fails at its IDX and LRB pins, so its unspoiled
# netlist is judged at the low SDB macro alone, and the top in full
mem-paths-selftest:
	@$(call need_files,mem-paths-selftest,$(SLICE_OUT)/layout/final.v $(TOP_OUT)/layout/final.v)
	mkdir -p $(SELFTEST_OUT)
	python3 scripts/check_mem_paths.py $(MEM_PATHS_LIBERTY) $(TOP_OUT)/layout/final.v \
	  --block $(SLICE_OUT)/layout/final.v > $(SELFTEST_OUT)/mem_top.log
	grep "^PASS memory paths" $(SELFTEST_OUT)/mem_top.log
	python3 scripts/check_mem_paths.py $(MEM_PATHS_LIBERTY) $(SLICE_OUT)/layout/final.v \
	  > $(SELFTEST_OUT)/mem_clean.log
	grep "^vlsq_slice: 5 macros" $(SELFTEST_OUT)/mem_clean.log
	grep "^PASS memory paths" $(SELFTEST_OUT)/mem_clean.log
	$(call spoil_sram,mux)
	! python3 scripts/check_mem_paths.py $(MEM_PATHS_LIBERTY) $(SELFTEST_OUT)/mem_mux.v > $(SELFTEST_OUT)/mem_mux.log
	grep "^FAIL vlsq_slice fakeregfile_128x64 u_sdb\.u_ram_low\.u_macro/wen_in: 2 test-controlled cells on the path .* > spoiled_mux (AO22x1_ASAP7_75t_R, A1 from u_sdb\.u_ram_low\.select_q)$$" \
	  $(SELFTEST_OUT)/mem_mux.log
	$(call spoil_sram,gate)
	! python3 scripts/check_mem_paths.py $(MEM_PATHS_LIBERTY) $(SELFTEST_OUT)/mem_gate.v > $(SELFTEST_OUT)/mem_gate.log
	grep "^FAIL vlsq_slice fakeregfile_128x64 u_sdb\.u_ram_low\.u_macro/rdata_out\[63\]: read data not captured directly, reaches spoiled_gate pin A (AND2x2_ASAP7_75t_R)$$" \
	  $(SELFTEST_OUT)/mem_gate.log
	$(call spoil_sram,missing)
	! python3 scripts/check_mem_paths.py $(MEM_PATHS_LIBERTY) $(SELFTEST_OUT)/mem_missing.v > $(SELFTEST_OUT)/mem_missing.log
	grep "^FAIL vlsq_slice: cannot check, vlsq_slice: macros {'fakeregfile_128x64': 4}, expected" $(SELFTEST_OUT)/mem_missing.log

# =============================================================================
# Hand-off views
# =============================================================================

# Each level's views for chip integration, written from its final database
# into build/handoff/LEVEL, with logs and the layout facts for the check in
# build/handoff/work/LEVEL. The top's views take the slice's of the same
# corner. CORNER stands for slow, typical or fast.
HANDOFF      := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast

HANDOFF_MACRO_LIBS_vlsq_slice   := $(MACRO_LIBS_vlsq_slice)
HANDOFF_MACRO_LIBS_coronet_vlsq := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                                   $(HANDOFF)/vlsq_slice/vlsq_slice_CORNER.lib
HANDOFF_SLICE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/vlsq_slice/vlsq_slice_$(corner).lib)

handoff_views = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,$(SIGNOFF_MODES),$(1)_$(mode).sdc)

# Ports whose arcs in the slice's view are compared with flat timing of the
# same paths, at SS and FF: registered inputs of the control, store data,
# TCM response and ready interfaces, and registered outputs of status, TCM
# request, load data and the error flag
HANDOFF_ARC_INPUTS  := ctl_iss_valid vrf_st_data[5] tcm_rsp_data[17] vrf_ld_ready
HANDOFF_ARC_OUTPUTS := sts_idle tcm_req_valid vrf_ld_data[9] vrf_ld_err
HANDOFF_ARCS := $(foreach side,view flat,$(foreach corner,slow fast,$(HANDOFF_WORK)/vlsq_slice/arcs_$(side)_$(corner).tsv))

define handoff_level
$(addprefix $(HANDOFF)/$(1)/,$(call handoff_views,$(1))) &: $$($(1)_LAYOUT)/final.def \
  flow/scripts/handoff_abstract.tcl flow/scripts/handoff_views.tcl flow/scripts/handoff_sdc.tcl flow/scripts/kit_libs.tcl \
  $(wildcard constraints/$(1)/*.sdc) $(if $(filter coronet_vlsq,$(1)),$(HANDOFF_SLICE_LIBS))
	$$(need_tools)
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	cp $$($(1)_LAYOUT)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $$($(1)_LAYOUT)/final.v $(HANDOFF)/$(1)/$(1).v
	VIEW_LEVEL=$(1) IN_DB=$$($(1)_RESULTS)/6_final.odb OUT_DIR=$(HANDOFF)/$(1) LAYOUT_FACTS=$(HANDOFF_WORK)/$(1)/layout.tsv \
	  $$(PNR) -exit -threads $$(THREADS) flow/scripts/handoff_abstract.tcl > $(HANDOFF_WORK)/$(1)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/abstract.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  PROJECT_ROOT=$(PROJECT_ROOT) VIEW_LEVEL=$(1) VIEW_CORNER=$$$$corner IN_DB=$$($(1)_RESULTS)/6_final.odb \
	  OUT_DIR=$(HANDOFF)/$(1) MACRO_LIBS="$$(subst CORNER,$$$$corner,$(HANDOFF_MACRO_LIBS_$(1)))" \
	  $$(PNR) -exit -threads $$(THREADS) flow/scripts/handoff_views.tcl > $(HANDOFF_WORK)/$(1)/$$$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/$$$$corner.log; exit 1; }; \
	done
	for mode in $(SIGNOFF_MODES); do \
	  PROJECT_ROOT=$(PROJECT_ROOT) VIEW_LEVEL=$(1) VIEW_MODE=$$$$mode IN_DB=$$($(1)_RESULTS)/6_final.odb \
	  IN_SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef OUT_SDC=$(HANDOFF)/$(1)/$(1)_$$$$mode.sdc \
	  MACRO_LIBS="$$(subst CORNER,slow,$(HANDOFF_MACRO_LIBS_$(1)))" \
	  $$(PNR) -exit -threads $$(THREADS) flow/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$$$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/$$$$mode.log; exit 1; }; \
	done

.PHONY: handoff-$(1)
handoff-$(1): $(addprefix $(HANDOFF)/$(1)/,$(call handoff_views,$(1))) $(if $(filter vlsq_slice,$(1)),$(HANDOFF_ARCS))
	python3 scripts/check_handoff.py --level $(1) --views $(HANDOFF)/$(1) --layout $(HANDOFF_WORK)/$(1)/layout.tsv \
	  $(if $(filter vlsq_slice,$(1)),--arcs $(HANDOFF_ARCS)) | tee $(HANDOFF_WORK)/$(1)/check.log
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# Slice arcs, through its view or flat, at one corner
$(HANDOFF_WORK)/vlsq_slice/arcs_%.tsv: $(addprefix $(HANDOFF)/vlsq_slice/,$(call handoff_views,vlsq_slice)) \
  scripts/handoff_timing.tcl
	side=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	PROJECT_ROOT=$(PROJECT_ROOT) ARC_SIDE=$$side ARC_CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/vlsq_slice \
	  ARC_WORK=$(HANDOFF_WORK)/vlsq_slice MACRO_LIBS="$(MACRO_LIBS_vlsq_slice)" \
	  ARC_INPUTS="$(HANDOFF_ARC_INPUTS)" ARC_OUTPUTS="$(HANDOFF_ARC_OUTPUTS)" ARC_OUT=$@.tmp \
	  $(PNR) -exit -threads $(THREADS) scripts/handoff_timing.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -20 $(@:.tsv=.log); exit 1; }
	mv $@.tmp $@

.PHONY: handoff
handoff: handoff-vlsq_slice handoff-coronet_vlsq

# The slice's LEF without vrf_ld_err, and a flat arc 12.5 ps later than the
# view's, must each fail the check
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest

.PHONY: handoff-selftest
handoff-selftest: handoff-vlsq_slice
	mkdir -p $(HANDOFF_SELFTEST)
	awk '/^  PIN vrf_ld_err$$/ { skip = 1 } !skip { print } skip && /^  END vrf_ld_err$$/ { skip = 0 }' \
	  $(HANDOFF)/vlsq_slice/vlsq_slice.lef > $(HANDOFF_SELFTEST)/no_pin.lef
	! python3 scripts/check_handoff.py --level vlsq_slice --views $(HANDOFF)/vlsq_slice \
	  --layout $(HANDOFF_WORK)/vlsq_slice/layout.tsv --lef $(HANDOFF_SELFTEST)/no_pin.lef > $(HANDOFF_SELFTEST)/no_pin.log
	grep "^FAIL lef: pin vrf_ld_err of the layout is missing" $(HANDOFF_SELFTEST)/no_pin.log
	grep -c "^FAIL liberty .*: pin vrf_ld_err is not in the LEF" $(HANDOFF_SELFTEST)/no_pin.log | grep -qx 3
	awk -F '\t' -v OFS='\t' '$$3 == "vrf_ld_ready" && $$4 == "setup" { $$5 += 12.5 } { print }' \
	  $(HANDOFF_WORK)/vlsq_slice/arcs_flat_slow.tsv > $(HANDOFF_SELFTEST)/arcs_flat_slow.tsv
	! python3 scripts/check_handoff.py --level vlsq_slice --views $(HANDOFF)/vlsq_slice \
	  --layout $(HANDOFF_WORK)/vlsq_slice/layout.tsv \
	  --arcs $(HANDOFF_WORK)/vlsq_slice/arcs_view_slow.tsv $(HANDOFF_SELFTEST)/arcs_flat_slow.tsv > $(HANDOFF_SELFTEST)/arcs.log
	grep "^FAIL arcs: slow vrf_ld_ready setup" $(HANDOFF_SELFTEST)/arcs.log
	@echo "the hand-off check rejected both spoiled inputs"
