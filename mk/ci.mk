# CONTINUOUS INTEGRATION
# `make ci` is the project's test command. Each step runs even when an
# earlier one failed, and the last line counts them.
CI_OUT := build/ci
CI_STEPS := ci-model ci-nce_part-function ci-nce_top-function ci-nce_part-flow \
  ci-nce_part-targets ci-withdrawn ci-nce_part-early ci-nce_top-early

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

ci-nce_part-early: build/nce_part/6_place.odb
	$(SIGNOFF) run signoff/nce_part.toml --early $<

ci-nce_top-early: build/nce_top/1_synth.v
	$(SIGNOFF) run signoff/nce_top.toml --early $<
