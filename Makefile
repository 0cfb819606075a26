BUILD      ?= build
SEED       := $(shell cat flow/seed)
SEEDS      := $(SEED) $(filter-out $(SEED),1 2 3 4)
SOURCES    := $(shell cat flow/sources.f)
SIM_MODELS := rtl/io/dtr_model.v rtl/io/usrmclk_model.v
JOBS       ?= $(shell nproc)
PYTHON     ?= python3
TOOLS_ID    = $(shell yosys -V; nextpnr-ecp5 --version 2>&1)

.PHONY: all test lint synth pack pnr pnr-seeds ooc runs clean FORCE

all: test

# CI ENTRY
test:
	$(PYTHON) tools/run_checks.py --jobs $(JOBS) tests/checks.list

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal -DSIMULATION -DSIM_DIRECT_CLOCKS -Irtl/ddc -Irtl/link -Irtl/beam \
	    --top-module mbes_top flow/lint.vlt $(wildcard rtl/*/*.vlt) $(SOURCES) $(SIM_MODELS) 2>&1 | tee $(BUILD)/lint.log
	! grep -qE '^%(Error|Warning)' $(BUILD)/lint.log

# SYNTHESIS
$(BUILD)/synth/inputs.sha: FORCE
	@STAMP_EXTRA="$(TOOLS_ID)" tools/content_stamp.sh $@ $(SOURCES) flow/sources.f flow/synth.tcl $(wildcard rtl/*/*.vh)

$(BUILD)/synth/mbes_top.json: $(BUILD)/synth/inputs.sha
	BUILD_DIR=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

synth: $(BUILD)/synth/mbes_top.json

# PACK
$(BUILD)/pack/packed.ok: $(BUILD)/synth/mbes_top.json constraints/mbes.lpf
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf constraints/mbes.lpf \
	    --pack-only --log $(BUILD)/pack/nextpnr.log > /dev/null
	touch $@

pack: $(BUILD)/pack/packed.ok

# PLACE AND ROUTE, full device
# A seed counts as done only when it passed, so a failed or stopped seed is
# run again rather than taken as up to date from its summary
PNR_INPUTS := constraints/mbes.lpf flow/pnr.sh flow/floorplan.py tools/pnr_summary.py tools/check_crossings.py \
              doc/parts/clocks.csv doc/parts/crossings.csv

$(BUILD)/pnr/seed%/passed: $(BUILD)/synth/mbes_top.json $(PNR_INPUTS)
	rm -f $@
	flow/pnr.sh $< $(BUILD)/pnr/seed$* $*
	touch $@

pnr: $(BUILD)/pnr/seed$(SEED)/passed

pnr-seeds:
	$(MAKE) -k -j4 $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/passed)

# OUT OF CONTEXT
ooc:
	flow/ooc.sh $(BUILD)/ooc

# EVERY RESULT FROM COMMITTED FILES
# Synthesis first, so that the runs that share its netlist start together
runs:
	$(MAKE) synth
	$(MAKE) -k -j8 pnr-seeds ooc model model-report netlist-smoke fourstate

model-report:
	$(PYTHON) -c 'import numpy, scipy' 2> /dev/null || \
	    $(PYTHON) -m pip install --quiet --disable-pip-version-check -r model/requirements.txt
	PYTHONPATH=model $(PYTHON) -m mbes_model report

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/ooc $(BUILD)/checks

FORCE:

-include mk/*.mk
