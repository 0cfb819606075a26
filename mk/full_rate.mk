# FULL-LENGTH RUNS
# Outside CI: each case is one Verilator process of about an hour.
FULL_RATE_BUILD := $(BUILD)/full_rate
FULL_RATE_CASES := full_window full_slot_range
FULL_RATE_LIMIT ?= 14400
FULL_RATE_JOBS  ?= 2

.PHONY: full-rate

$(FULL_RATE_BUILD)/cases/inputs.sha: FORCE
	@tools/content_stamp.sh $@ $(wildcard model/mbes_model/*.py model/mbes_model/*.json) tests/cases/top/generate.py \
	    tests/cases/full_rate/generate.py \
	    $(foreach name,$(FULL_RATE_CASES),tests/cases/full_rate/$(name)/config.txt tests/cases/full_rate/$(name)/stimulus.bin)

# The expected beams are too large to commit, so they are made here, and the case files that
# come with them must equal the committed ones.
$(FULL_RATE_BUILD)/cases/made: $(FULL_RATE_BUILD)/cases/inputs.sha
	$(PYTHON) tests/cases/full_rate/generate.py --out $(FULL_RATE_BUILD)/cases --beams $(FULL_RATE_CASES)
	set -e; for name in $(FULL_RATE_CASES); do \
	    for file in config.txt stimulus.bin; do \
	        cmp tests/cases/full_rate/$$name/$$file $(FULL_RATE_BUILD)/cases/$$name/$$file || \
	            { echo "$$name/$$file is not what tests/cases/full_rate/generate.py makes"; exit 1; }; \
	    done; \
	done
	touch $@

full-rate: $(FULL_RATE_BUILD)/cases/made
	TOP_BUILD_DIR=$(FULL_RATE_BUILD)/top tests/top/build.sh
	rm -f $(FULL_RATE_BUILD)/*.log $(FULL_RATE_BUILD)/*.rates
	printf '%s\n' $(FULL_RATE_CASES) | xargs -P $(FULL_RATE_JOBS) -I{} sh -c \
	    'TOP_SKIP_BUILD=1 TOP_BUILD_DIR=$(FULL_RATE_BUILD)/top TOP_CASE_TIME_LIMIT=$(FULL_RATE_LIMIT) \
	     tests/top/run_case.sh $(FULL_RATE_BUILD)/cases/{} --rates $(FULL_RATE_BUILD)/{}.rates > $(FULL_RATE_BUILD)/{}.log 2>&1' || true
	@failed=0; for name in $(FULL_RATE_CASES); do \
	    grep -h 'cycles per second)' $(FULL_RATE_BUILD)/$$name.log; \
	    verdict=$$(tail -1 $(FULL_RATE_BUILD)/$$name.log); \
	    echo "$$verdict"; \
	    if [ "$$verdict" != "PASS $$name" ]; then \
	        grep -m 8 'fault:' $(FULL_RATE_BUILD)/$$name.log; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "full-rate: $$failed failed, logs and rate reports in $(FULL_RATE_BUILD)"; \
	[ $$failed -eq 0 ]
