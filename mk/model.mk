# protocol models of the link, checked with rumur outside CI

BUILD ?= build
model_SOURCE := model/murphi
model_DIR := $(BUILD)/model
model_MESSAGES := $(model_SOURCE)/link_messages.m
model_CYCLES := $(model_SOURCE)/tx_control_cycles.m
model_CHECK := MODEL_THREADS=4 MODEL_CC="gcc -std=c11 -O2 -mcx16" bash $(model_SOURCE)/check_model.sh $(model_DIR)

.PHONY: model model-tool

model-tool:
	@command -v rumur > /dev/null 2>&1 || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }

# the rules as kept: the message model with no fault and the progress
# property, then the remaining INIT rules under one fault with progress and
# two faults with the safety properties alone (the reply flag stands in for
# the kept INIT reply rule there, whose state space is ten times larger);
# then the cycle model
model: model-tool
	$(model_CHECK) messages $(model_MESSAGES) pass FAULTS=0
	$(model_CHECK) messages_one_fault $(model_MESSAGES) pass FIX_INIT_REPLY=1
	$(model_CHECK) messages_two_faults $(model_MESSAGES) pass FIX_INIT_REPLY=1 FAULTS=2 PACKETS=2 CHECK_PROGRESS=0
	$(model_CHECK) transmit_cycles $(model_CYCLES) pass

# each rule as first written must still give its counterexample
	$(model_CHECK) init_credit_leak $(model_MESSAGES) "credits conserved" FIX_INIT_CREDIT=0 CHECK_PROGRESS=0
	$(model_CHECK) init_reply_loop $(model_MESSAGES) "INIT replies answer each other" FIX_INIT_REPLY=0 CHECK_PROGRESS=0
	$(model_CHECK) stale_init_after_reset $(model_MESSAGES) "credits conserved\|outside the session" FIX_RESET_QUIET=0 CHECK_PROGRESS=0
	$(model_CHECK) stale_packet_after_reset $(model_MESSAGES) "credits conserved\|outside the session" FIX_RESET_QUIET=2 CHECK_PROGRESS=0
	$(model_CHECK) credit_under_reader $(model_CYCLES) "takes the wrong slot\|slot reused under the reader" FIX_RELEASE_AFTER_READ=0
