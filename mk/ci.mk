# CONTINUOUS INTEGRATION
# `make ci` is the project's test command. Each step runs even when an
# earlier one failed, and the last line counts them.
CI_OUT := build/ci
CI_STEPS := ci-model ci-nce_part-function ci-nce_top-function ci-nce_part-flow \
  ci-nce_part-targets ci-withdrawn ci-reset-mask ci-reset-crossing ci-antenna-strict ci-nce_part-early ci-nce_top-early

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

# A netlist check on the synthesized netlists, then on a copy of the top's
# with a planted fault, where it must fail as planted: the check's macro, its
# name as its lines print it, the fault's script and the line it must print.
define ci_netlist_check
	mkdir -p $(CI_OUT)/$(1)
	$(call $(1),build/nce_part/1_synth.v build/nce_top/1_synth.v) > $(CI_OUT)/$(1)/synth.log 2>&1; status=$$?; \
	  grep "^$(2)" $(CI_OUT)/$(1)/synth.log || tail -5 $(CI_OUT)/$(1)/synth.log; test $$status -eq 0
	$(PYTHON) $(3) build/nce_top/1_synth.v $(CI_OUT)/$(1)/nce_top_bad.v
	if $(call $(1),build/nce_part/1_synth.v $(CI_OUT)/$(1)/nce_top_bad.v) > $(CI_OUT)/$(1)/bad.log 2>&1; then \
	  echo "$(2): PASSED its bad input"; exit 1; fi
	grep -q "$(4)" $(CI_OUT)/$(1)/bad.log \
	  || { echo "$(2): failed on its bad input, but not as planted"; tail -5 $(CI_OUT)/$(1)/bad.log; exit 1; }
	echo "$(2): fails as planted: $$(grep -m 1 '^$(2): FAIL' $(CI_OUT)/$(1)/bad.log)"
endef

# The core reset mask, with a bad input in which one L1 output register takes
# its own Q as D.
ci-reset-mask: build/nce_part/1_synth.v build/nce_top/1_synth.v $(KIT_STAMP)
	$(call ci_netlist_check,reset_mask,reset mask,tests/faults/reset_mask_data_from_q.py,^reset mask: FAIL .*l1_addr_o\[28\].*/D is X with the core reset low)

# No pclk_i register takes data from a register that the core reset clears,
# with a bad input in which the APB side's view of the core reset is cleared
# by that reset.
ci-reset-crossing: build/nce_part/1_synth.v build/nce_top/1_synth.v $(KIT_STAMP)
	$(call ci_netlist_check,reset_crossing,reset crossing,tests/faults/reset_crossing_core_clear.py,^reset crossing: FAIL u_apb.core_ready.* is clocked by pclk_i and cleared by the core reset)

# The strict antenna check on its own two cases, the bad one of which it
# must fail (mk/checks.mk)
ci-antenna-strict: antenna-strict-cases

ci-nce_part-early: build/nce_part/6_place.odb
	$(SIGNOFF) run signoff/nce_part.toml --early $<

ci-nce_top-early: build/nce_top/1_synth.v
	$(SIGNOFF) run signoff/nce_top.toml --early $<
