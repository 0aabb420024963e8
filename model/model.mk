MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
PYTHON ?= python3

.PHONY: model model-broken model-check vectors

# REFERENCE MODEL
vectors:
	$(PYTHON) model/make_vectors.py --out tb/vectors

model-check:
	$(PYTHON) model/check_model.py --vectors tb/vectors

# MURPHI MODELS
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) bash model/run_murphi.sh
STRIPE_SMALL = CONTEXTS=1 STRIPES=2
MERGE_SMALL = ENTRIES=1 CONTEXTS=1 STRIPES=2

model:
	$(MODEL_RUN) model/stripe_protocol.m stripe_two_contexts pass
	$(MODEL_RUN) model/stripe_protocol.m stripe_two_stripes pass $(STRIPE_SMALL)
	$(MODEL_RUN) model/stripe_protocol.m stripe_three_rails pass RAILS=3 CONTEXTS=1
	$(MODEL_RUN) model/merge_pipeline.m merge_two_entries pass
	$(MODEL_RUN) model/merge_pipeline.m merge_two_stripes pass $(MERGE_SMALL)

model-broken:
	$(MODEL_RUN) model/stripe_protocol.m broken_no_rewalk "no stripe stranded on a fenced rail" $(STRIPE_SMALL) BUG_NO_REWALK=true
	$(MODEL_RUN) model/stripe_protocol.m broken_release "completion of an earlier use merged" $(STRIPE_SMALL) BUG_RELEASE_WITHOUT_RESET=true
	$(MODEL_RUN) model/stripe_protocol.m broken_stale_rows "no command for a stripe past the count" $(STRIPE_SMALL) BUG_WALK_STALE_ROWS=true
	$(MODEL_RUN) model/stripe_protocol.m broken_live_fence "a lost stripe is held ahead of a walk" $(STRIPE_SMALL) BUG_WALK_LIVE_FENCE=true
	$(MODEL_RUN) model/merge_pipeline.m broken_stale_bitmap "record before every stripe completed" $(MERGE_SMALL) BUG_STALE_BITMAP=true
	$(MODEL_RUN) model/merge_pipeline.m broken_rail_seen "progress word counts this use only" $(MERGE_SMALL) BUG_NO_RAIL_SEEN=true
	$(MODEL_RUN) model/merge_pipeline.m broken_flush "no command from a fenced rail's flush" $(MERGE_SMALL) BUG_KEEP_FLUSHED_WRITE=true
	$(MODEL_RUN) model/merge_pipeline.m broken_timer "a full FIFO drains or its rail can be fenced" $(MERGE_SMALL) BUG_TIMER_TAKEN_ONLY=true
	$(MODEL_RUN) model/merge_pipeline.m broken_merge_live_fence "a lost stripe is held ahead of a walk" $(MERGE_SMALL) BUG_WALK_LIVE_FENCE=true
