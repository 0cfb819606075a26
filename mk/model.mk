# PATHS AND TOOLS
MODEL_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_SOURCE := $(MODEL_ROOT)/model/murphi
MODEL_BUILD  := $(MODEL_ROOT)/build/model
MODEL_LIMIT  ?= 300
MODEL_CC     := cc -std=c11 -O2 -mcx16
MODEL_THREADS ?=
MODEL_RUMUR  := rumur $(if $(MODEL_THREADS),--threads $(MODEL_THREADS))
MODEL_NAMES  := resend_messages resend_messages_hosts resend_pipeline

# PLANTED FAULTS
# model:fault:the start of the message that the fault must produce
MODEL_FAULTS := \
    resend_messages:FAULT_NO_PING_RECHECK:ownership \
    resend_messages:FAULT_LIVE_HEADER:data \
    resend_messages:FAULT_EARLY_COMPLETION:order \
    resend_messages:FAULT_REEXECUTE:replay \
    resend_messages:FAULT_WAIT_FOR_ROWS:deadlock \
    resend_messages_hosts:FAULT_ONE_HOST:replay \
    resend_messages_hosts:FAULT_EQUAL_ONLY:replay \
    resend_messages_hosts:FAULT_SMALL_TABLE:replay \
    resend_pipeline:FAULT_CLAIM_AT_FIRST_WRITE:ownership \
    resend_pipeline:FAULT_MARK_ANY_PING:ownership \
    resend_pipeline:FAULT_HEADER_AT_SEND:data \
    resend_pipeline:FAULT_NO_DRAIN:order \
    resend_pipeline:FAULT_STALL_ON_MARK:deadlock \
    resend_pipeline:FAULT_STALL_ON_MARK:liveness

.PHONY: model model-bugs model-tool

# CHECKS
model-tool:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	command -v rumur > /dev/null

# SIZES
# The message model is checked twice: with one host and a network that keeps
# order (resend_messages), and with two hosts, a reordering network and the
# ping store cut down (resend_messages_hosts). Each size keeps only its own
# cover statements, those of the second size being named "hosts: ".
model_size = $(if $(filter resend_messages_hosts,$(1)),-e 's/^  TWO_HOSTS: false;/  TWO_HOSTS: true;/')
model_source = $(MODEL_SOURCE)/$(if $(filter resend_messages_hosts,$(1)),resend_messages,$(1)).m
model_covers = $(if $(filter resend_messages_hosts,$(1)),-e '/^ *cover "/{/cover "hosts: /!d}',-e '/^ *cover "hosts: /d')

# Deadlock detection is in stuttering mode, because the pipeline model's clock
# rule keeps firing without a change when the arbiter is stuck. Both models
# restart from their initial state once a run is complete, so a quiet end is
# never taken for a deadlock.
model: model-tool
	mkdir -p $(MODEL_BUILD)
	$(foreach name,$(MODEL_NAMES),sed -e '' $(call model_size,$(name)) $(call model_covers,$(name)) $(call model_source,$(name)) > $(MODEL_BUILD)/$(name).m;)
	set -e; for name in $(MODEL_NAMES); do \
	    $(MODEL_RUMUR) --deadlock-detection stuttering --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m; \
	    $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	    status=0; \
	    timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	    if [ $$status -eq 124 ]; then echo "$$name: FAIL, ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	    if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	        grep -A2 'error trace for\|not hit\|violated' $(MODEL_BUILD)/$$name.log || true; \
	        echo "$$name: FAIL, exit status $$status, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	    fi; \
	    echo "$$name: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$$name.log)"; \
	done

# Each fault is switched on in a copy of its model and checked on one thread,
# so that the counterexample is a shortest one. The copy loses its cover
# statements, because a fault can make a covered event unreachable and that
# miss would hide the failure under test. The rule sequence of each
# counterexample is kept in build/model/bugs/*.trace.
model-bugs: model-tool
	mkdir -p $(MODEL_BUILD)/bugs
	$(foreach name,$(MODEL_NAMES),sed -e '' $(call model_size,$(name)) $(call model_source,$(name)) > $(MODEL_BUILD)/bugs/$(name).source;)
	set -e; for entry in $(MODEL_FAULTS); do \
	    model=$${entry%%:*}; rest=$${entry#*:}; fault=$${rest%%:*}; expect=$${rest#*:}; \
	    name=$$model-$$fault-$$expect; \
	    sed -e "s/^  $$fault: false;/  $$fault: true;/" -e '/^ *cover "/d' $(MODEL_BUILD)/bugs/$$model.source > $(MODEL_BUILD)/bugs/$$name.m; \
	    if [ "$$(grep -c '^  FAULT_.*: true;' $(MODEL_BUILD)/bugs/$$name.m)" != 1 ]; then \
	        echo "$$name: FAIL, switch $$fault not found"; exit 1; \
	    fi; \
	    deadlock=stuttering; if [ $$expect = liveness ]; then deadlock=off; fi; \
	    rumur --threads 1 --deadlock-detection $$deadlock --output $(MODEL_BUILD)/bugs/$$name.c $(MODEL_BUILD)/bugs/$$name.m; \
	    $(MODEL_CC) -o $(MODEL_BUILD)/bugs/$$name $(MODEL_BUILD)/bugs/$$name.c -lpthread; \
	    status=0; \
	    timeout $(MODEL_LIMIT) $(MODEL_BUILD)/bugs/$$name > $(MODEL_BUILD)/bugs/$$name.log 2>&1 || status=$$?; \
	    if [ $$status -eq 124 ]; then echo "$$name: FAIL, ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	    message=$$(grep -m1 "^[[:space:]]$$expect" $(MODEL_BUILD)/bugs/$$name.log | sed "s/^[[:space:]]*//" || true); \
	    if [ $$status -eq 0 ] || [ -z "$$message" ]; then \
	        echo "$$name: FAIL, exit status $$status, expected a $$expect failure"; exit 1; \
	    fi; \
	    grep '^Startstate\|^Rule' $(MODEL_BUILD)/bugs/$$name.log | sed 's/ fired\.$$//' > $(MODEL_BUILD)/bugs/$$name.trace; \
	    echo "$$name: caught, $$message ($$(wc -l < $(MODEL_BUILD)/bugs/$$name.trace) steps)"; \
	done
