# FULL SIGN-OFF
# Rebuilds every level from the kit script to GDS, runs the sign-off command
# on each level, the partition first, and then the project's own checks. The
# hand-off (make handoff) runs after it. It takes hours and runs outside CI.
# Each step runs even when one before it failed, so that every miss is
# known, and the last line counts them.
.PHONY: signoff nce_top-signoff

# Each check is a step of its own: as one step, the checks stopped at the
# first that failed, and the targets report and the withdrawn-shape check
# did not run (clean-4).
SIGNOFF_STEPS := kit nce_part-final nce_part-views nce_part-signoff nce_top-final nce_top-signoff \
  xprop scan-sim-nce_part scan-sim-nce_top flat-timing reset-mask reset-crossing targets-report withdrawn \
  antenna-strict-nce_part antenna-strict-nce_top

nce_top-signoff: $(TOP)/1_synth.v $(TOP)/final.odb $(TOP)/final.gds
	$(SIGNOFF) run signoff/nce_top.toml -j $(JOBS) --out build/signoff/nce_top

signoff:
	@start=$$(date +%s); passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "make signoff: $$passed passed, $$failed failed, $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	test $$failed -eq 0
