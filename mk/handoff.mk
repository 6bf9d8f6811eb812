# HAND-OFF VIEWS
# What chip integration takes of a level: GDS, abstract, timing views,
# netlist, parasitics and constraints. The top's views follow once its flow
# reaches GDS.
HANDOFF := build/handoff
.PHONY: handoff-nce_part

handoff-nce_part: $(PART)/final.gds $(PART)/final.v $(PART)/final.spef $(PART_VIEWS)
	mkdir -p $(HANDOFF)/nce_part
	cp $(PART)/final.gds $(HANDOFF)/nce_part/nce_part.gds
	cp $(PART)/final.v $(HANDOFF)/nce_part/nce_part.v
	cp $(PART)/final.spef $(HANDOFF)/nce_part/nce_part.spef
	cp $(PART_VIEWS) $(HANDOFF)/nce_part/
	cp constraints/nce_part.func.sdc constraints/nce_part.shift.sdc $(HANDOFF)/nce_part/
	cp flow/kit/build_platform.py $(HANDOFF)/nce_part/
	ls $(HANDOFF)/nce_part
