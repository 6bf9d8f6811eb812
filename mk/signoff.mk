# FULL SIGN-OFF
# Rebuilds every level from the kit script to GDS, runs the sign-off command
# on each level, the partition first, and then the project's own checks. It
# takes hours and runs outside CI. The top's flow stops after global routing
# for now, so its sign-off fails on the missing final database.
.PHONY: signoff

signoff:
	$(MAKE) kit
	$(MAKE) nce_part-final nce_part-views
	$(MAKE) nce_part-signoff
	$(MAKE) nce_top-grt
	$(SIGNOFF) run signoff/nce_top.toml -j $(JOBS) --out build/signoff/nce_top
	$(MAKE) checks
