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
