# CONTINUOUS INTEGRATION
# `make ci` is the project's test command. Each step runs even when an
# earlier one failed, and the last line counts them.
CI_OUT := build/ci
CI_STEPS := ci-model ci-nce_part-function ci-nce_top-function ci-nce_part-flow \
  ci-nce_part-targets ci-withdrawn ci-reset-mask ci-nce_part-early ci-nce_top-early

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model and the committed bench cases
ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests
	$(PYTHON) model/gen_cases.py --check

# Design description, bench, coverage and mutants on the RTL, at each level
ci-nce_part-function:
	$(SIGNOFF) run signoff/nce_part.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(CI_OUT)/nce_part.function

ci-nce_top-function:
	$(SIGNOFF) run signoff/nce_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(CI_OUT)/nce_top.function

# The partition through detailed placement, with the flow's own stops on
# unconstrained endpoints, unmatched constraints, illegal macros and
# unconnected supplies
ci-nce_part-flow: build/nce_part/6_place.odb

ci-nce_part-targets: build/nce_part/6_place.odb
	$(OPENROAD) -python -no_splash flow/check_targets.py nce_part $<

ci-withdrawn: build/nce_part/6_place.odb build/nce_top/1_synth.v
	$(PYTHON) flow/kit/check_withdrawn.py build/nce_part/1_synth.v build/nce_part/6_place.odb build/nce_top/1_synth.v

# The core reset mask on the synthesized netlists, and on a copy of the
# top's in which one L1 output register takes its own Q as D, where it must
# fail on that register.
ci-reset-mask: build/nce_part/1_synth.v build/nce_top/1_synth.v $(KIT_STAMP)
	mkdir -p $(CI_OUT)/reset_mask
	$(call reset_mask,build/nce_part/1_synth.v build/nce_top/1_synth.v) > $(CI_OUT)/reset_mask/synth.log 2>&1; status=$$?; \
	  grep "^reset mask" $(CI_OUT)/reset_mask/synth.log || tail -5 $(CI_OUT)/reset_mask/synth.log; test $$status -eq 0
	$(PYTHON) tests/faults/reset_mask_data_from_q.py build/nce_top/1_synth.v $(CI_OUT)/reset_mask/nce_top_bad.v
	if $(call reset_mask,build/nce_part/1_synth.v $(CI_OUT)/reset_mask/nce_top_bad.v) > $(CI_OUT)/reset_mask/bad.log 2>&1; then \
	  echo "reset mask: PASSED its bad input"; exit 1; fi
	grep -q "^reset mask: FAIL .*l1_addr_o\[28\].*/D is X with the core reset low" $(CI_OUT)/reset_mask/bad.log \
	  || { echo "reset mask: failed on its bad input, but not as planted"; tail -5 $(CI_OUT)/reset_mask/bad.log; exit 1; }
	echo "reset mask: fails as planted: $$(grep -m 1 '^reset mask: FAIL' $(CI_OUT)/reset_mask/bad.log)"

ci-nce_part-early: build/nce_part/6_place.odb
	$(SIGNOFF) run signoff/nce_part.toml --early $<

ci-nce_top-early: build/nce_top/1_synth.v
	$(SIGNOFF) run signoff/nce_top.toml --early $<
