# MURPHI MODELS

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS := 2
PYTHON ?= python3
MODEL_NAMES := redundancy_messages redundancy_pipeline

.PHONY: model

model:
	@command -v rumur >/dev/null 2>&1 || { echo "make model: rumur is not installed (apt-get install rumur)" >&2; exit 1; }
	mkdir -p $(MODEL_OUT)
	@set -e; for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_OUT)/$$name.c $(MODEL_SRC)/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread; \
	  status=0; timeout 300 $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1 || status=$$?; \
	  grep -A2 'State Space Explored' $(MODEL_OUT)/$$name.log | tail -n 1; \
	  grep 'cover ' $(MODEL_OUT)/$$name.log || true; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$$name.log; then \
	    echo "make model: $$name failed (exit $$status), see $(MODEL_OUT)/$$name.log" >&2; exit 1; \
	  fi; \
	done
	$(PYTHON) $(MODEL_SRC)/mutants.py --models $(MODEL_SRC) --out $(MODEL_OUT)/mutants --threads $(MODEL_THREADS)
