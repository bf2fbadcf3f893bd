# MODEL CHECKING, run outside CI
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=4 MODEL_LIMIT=300 sh $(MODEL_DIR)/run_model.sh

# message model runs, each a set of sizes
# The barrier run has no traffic on the pair, so it drops the pair's scenario covers inside rules.
LINK_PAIR :=
LINK_BOTH := SEQS=4 INDEXES=8 DATA_B=true WINDOW_B=1 DEPTH=1 BACKPRESSURE=false RESETS=0
LINK_BARRIER := BARRIER=true PAIR=false SEQS=4 INDEXES=4 no-rule-covers

.PHONY: model model-counterexample

model: model-counterexample
	$(MODEL_RUN) $(MODEL_DIR)/llr_link.m link_pair pass $(LINK_PAIR)
	$(MODEL_RUN) $(MODEL_DIR)/llr_link.m link_both pass $(LINK_BOTH)
	$(MODEL_RUN) $(MODEL_DIR)/llr_link.m link_barrier pass $(LINK_BARRIER)
	$(MODEL_RUN) $(MODEL_DIR)/llr_pipe.m pipe pass

# bad inputs, each run must find its counterexample
model-counterexample:
	$(MODEL_RUN) $(MODEL_DIR)/llr_link.m link_no_quiet "frame from before the reset accepted as new data" QUIET_RULE=false
	$(MODEL_RUN) $(MODEL_DIR)/llr_pipe.m pipe_no_cut_trailer "replay reads a word not written for its frame" CUT_TRAILER=false
