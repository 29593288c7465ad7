# Murphi models of the stash's ordering rules, run outside CI with rumur.

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_SOURCE := $(MODEL_ROOT)/model/murphi
MODEL_BUILD := $(MODEL_ROOT)/build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT := 300

# $(call model_check,NAME,SOURCE,EDIT,EXPECT)
# Builds NAME from SOURCE after the sed script EDIT and runs it under the time limit.
# With EXPECT empty the run must end without error. Otherwise it is a rule variant that
# must fail with the message EXPECT, which shows that the check can fail.
define model_check
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) --monochrome > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -oE '[0-9]+ states' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z "$(4)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	  echo "model $(1): PASS, $$states, $$seconds s"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$(4)' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): FAIL, the variant does not report: $(4)"; exit 1; \
	  fi; \
	  echo "model $(1): variant fails as expected ($(4)), $$seconds s"; \
	fi
endef

.PHONY: model model-tools model-requests model-pipeline model-variants

model: model-requests model-pipeline model-variants

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc) found"; exit 1; }

# At depth 2 a held entry keeps ready low, so no write can coalesce or take a lane
# beside a waiting drain, and those cover points are dropped. The size is run because
# three indices can overflow two entries but not three.
MODEL_DEPTH2 := s/^  STASH_DEPTH: 3;/  STASH_DEPTH: 2;/;/cover.*"\(coalesce\|drain waits for a lane\|hit entry kept from draining\)"/d

model-requests: model-tools
	$(call model_check,requests,mpt_requests,,)

# Registered reads multiply the states by ten, so only depth 2 runs them, where the read claims
# in a parked entry's view decide its drain.
MODEL_READS := s/READS_AT_EDGE_2: false/READS_AT_EDGE_2: true/

model-pipeline: model-tools
	$(call model_check,pipeline,mpt_pipeline,,)
	$(call model_check,pipeline_depth2,mpt_pipeline,$(MODEL_DEPTH2),)
	$(call model_check,pipeline_depth2_reads,mpt_pipeline,$(MODEL_DEPTH2);$(MODEL_READS),)

# each variant drops one rule of the specification
model-variants: model-tools
	$(call model_check,requests_no_reserve,mpt_requests,s/RESERVE_IN_FLIGHT: true/RESERVE_IN_FLIGHT: false/,park finds the stash full)
	$(call model_check,requests_no_cancel,mpt_requests,s/CANCEL_WR0: true/CANCEL_WR0: false/,unexpected message for an index held in the stash)
	$(call model_check,requests_drain_hit,mpt_requests,s/DRAIN_HIT_MASK: true/DRAIN_HIT_MASK: false/,stash and banks hold the newest data)
	$(call model_check,requests_park_survives_clear,mpt_requests,s/CLEAR_BEATS_PARK: true/CLEAR_BEATS_PARK: false/,entry hashed with the current seed)
	$(call model_check,pipeline_no_request_count,mpt_pipeline,$(MODEL_DEPTH2);s/COUNT_REQUEST: true/COUNT_REQUEST: false/,park finds the stash full)
	$(call model_check,pipeline_no_port_count,mpt_pipeline,$(MODEL_DEPTH2);s/COUNT_PORT: true/COUNT_PORT: false/,park finds the stash full)
	$(call model_check,pipeline_no_grant_count,mpt_pipeline,$(MODEL_DEPTH2);s/COUNT_GRANT: true/COUNT_GRANT: false/,park finds the stash full)
	$(call model_check,pipeline_drain_hit,mpt_pipeline,s/DRAIN_HIT_MASK: true/DRAIN_HIT_MASK: false/,stash and banks hold the newest data)
	$(call model_check,pipeline_no_cancel,mpt_pipeline,s/CANCEL_WR0: true/CANCEL_WR0: false/,one entry per index)
	$(call model_check,pipeline_park_survives_clear,mpt_pipeline,s/CLEAR_BEATS_PARK: true/CLEAR_BEATS_PARK: false/,entry hashed with the current seed)
	$(call model_check,pipeline_issue_in_bank_reset,mpt_pipeline,s/BANK_RESET_PARKS: true/BANK_RESET_PARKS: false/,stash and banks hold the newest data)
	$(call model_check,pipeline_no_view_of_park,mpt_pipeline,s/VIEW_OF_PARK: true/VIEW_OF_PARK: false/,one entry per index)
	$(call model_check,pipeline_reads_no_view_of_park,mpt_pipeline,$(MODEL_DEPTH2);$(MODEL_READS);s/VIEW_OF_PARK: true/VIEW_OF_PARK: false/,third access on a bank)
	$(call model_check,pipeline_short_quiet,mpt_pipeline,$(MODEL_DEPTH2);s/^  QUIET_LIMIT: STASH_DEPTH + 2;/  QUIET_LIMIT: STASH_DEPTH + 1;/,quiet ports empty the stash and raise ready)
