# dinghy-rfg build and test

SHELL      := /bin/bash
PYTHON     ?= /usr/bin/python3
VARIANTS   ?= A
SEED       ?= 1
SEEDS      ?= 1 2 3 4
JOBS       ?= 8
export TMPDIR := /tmp

RTL        := $(shell find rtl -name '*.v' | sort)
PRIMS      := $(sort $(wildcard tb/primitives/*.v))
LPF        := constraints/rfg.lpf

.PHONY: docs test checks simulation implementation lint unit top synth pack pnr bit model full \
	release lpf-check crossings mutants clean model-lib fourstate

# CI test command: static checks, then simulation and implementation side by side
test: checks
	@mkdir -p build/logs
	@$(MAKE) --no-print-directory -j2 simulation implementation; \
	  status=$$?; scripts/stage_summary.sh; exit $$status

checks: lint lpf-check docs

simulation: model-lib
	@$(MAKE) --no-print-directory unit > build/logs/stage-unit.log 2>&1; echo $$? > build/logs/stage-unit.rc
	@$(MAKE) --no-print-directory top > build/logs/stage-top.log 2>&1; echo $$? > build/logs/stage-top.rc
	@$(MAKE) --no-print-directory mutants TOP_PASSED=$$([ "$$(cat build/logs/stage-top.rc)" = 0 ] && echo 1) \
	  UNIT_PASSED=$$([ "$$(cat build/logs/stage-unit.rc)" = 0 ] && echo 1) \
	  > build/logs/stage-mutants.log 2>&1; echo $$? > build/logs/stage-mutants.rc
	@cat build/logs/stage-unit.log build/logs/stage-top.log build/logs/stage-mutants.log
	@[ "$$(cat build/logs/stage-unit.rc build/logs/stage-top.rc build/logs/stage-mutants.rc)" = "$$(printf '0\n0\n0')" ]

implementation:
	@$(MAKE) --no-print-directory synth pack > build/logs/stage-implementation.log 2>&1; \
	  status=$$?; cat build/logs/stage-implementation.log; exit $$status

lint:
	scripts/lint.sh $(RTL)

docs:
	$(PYTHON) scripts/check_docs.py

lpf-check:
	$(PYTHON) scripts/check_lpf.py $(LPF) rtl/io/rfg_top.v

model-lib:
	scripts/model_lib.sh

unit: model-lib
	scripts/run_tests.sh unit

top: model-lib
	scripts/run_tests.sh top

synth:
	@for v in $(VARIANTS); do \
	  scripts/stage synth-$$v $(RTL) flow/synth.tcl -- env VARIANT=$$v scripts/synth.sh $$v || exit 1; \
	done

pack: synth
	@for v in $(VARIANTS); do \
	  scripts/stage pack-$$v build/synth/rfg_$$v.json $(LPF) -- scripts/pnr.sh $$v pack || exit 1; \
	done

pnr: synth
	@for v in $(VARIANTS); do \
	  scripts/stage pnr-$$v-$(SEED) build/synth/rfg_$$v.json $(LPF) constraints/crossings.tsv flow/floorplan.py scripts/pnr.sh \
	    scripts/timing_summary.py scripts/hold_check.py scripts/check_crossings.py \
	    -- scripts/pnr.sh $$v route $(SEED) || exit 1; \
	done

crossings:
	@status=0; for v in $(VARIANTS); do for s in $(SEEDS); do \
	  echo "crossings $$v seed $$s"; \
	  $(PYTHON) scripts/check_crossings.py build/pnr/$$v-$$s/report.json constraints/crossings.tsv || status=1; \
	done; done; exit $$status

# the top-level testbench has just passed on this tree in the test command
mutants:
	$(PYTHON) scripts/mutants.py run tests/mutants.tsv --jobs 3 $(if $(TOP_PASSED),--baseline-passed "make -s top") \
	  $(if $(UNIT_PASSED),--unit-passed)

include mk/model.mk
include mk/flash.mk

# four-state run of the whole design in Icarus, outside CI
fourstate:
	tb/fourstate/run.sh

# full-length runs, outside CI
full: model-lib
	scripts/run_tests.sh full

# release: every result from committed files, from a clean checkout
release:
	$(MAKE) test VARIANTS="A"
	$(MAKE) full
	$(MAKE) synth
	scripts/seeds.sh "$(SEEDS)" $(MAKE) --no-print-directory pnr SEED={}
	$(MAKE) fourstate
	$(MAKE) model

clean:
	rm -rf build/*
