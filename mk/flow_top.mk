# TOP STAGES
# Each stage reads the database of the one before and writes its own. The
# partitions enter as their abstract and slow timing view. The top's stage
# scripts and the generic ones both open the design through
# flow/nce_top/open.tcl, which FLOW_DIR points to.
TOP := build/nce_top
PART_VIEW_DIR ?= build/nce_part/views
TOP_COMMON := flow/nce_top/open.tcl constraints/nce_top.func.sdc constraints/nce_top.shift.sdc \
  $(PART_VIEW_DIR)/nce_part.lef $(PART_VIEW_DIR)/nce_part_slow.lib $(KIT_STAMP)
TOP_OUTLINE := flow/nce_top/outline.tcl

# The column is packed at 0.65, because its worst paths are bound by wire
# between the bands.
nce_top_PLACE_DENSITY := 0.65
nce_top_SCAN_CHAINS := 8

.PHONY: nce_top-floorplan nce_top-place nce_top-grt

define top_stage
	mkdir -p $(TOP)/logs $(TOP)/reports
	$(FLOW_ENV) FLOW_DIR=flow/nce_top LEVEL=nce_top BUILD_DIR=$(TOP) PART_VIEW_DIR=$(PART_VIEW_DIR) \
	  SDC_FUNC=constraints/nce_top.func.sdc SDC_SHIFT=constraints/nce_top.shift.sdc \
	  PLACE_DENSITY=$(nce_top_PLACE_DENSITY) SCAN_CHAINS=$(nce_top_SCAN_CHAINS) \
	  STAGE_IN=$< STAGE_OUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit $(1) > $(TOP)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || (tail -30 $(TOP)/logs/$(notdir $(basename $@)).log; exit 1)
endef

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v flow/nce_top/floorplan.tcl $(TOP_OUTLINE) $(TOP_COMMON)
	$(call top_stage,flow/nce_top/floorplan.tcl)
	grep "^die" $(TOP)/logs/2_1_floorplan.log

$(TOP)/2_2_macros.odb: $(TOP)/2_1_floorplan.odb flow/nce_top/macros.tcl $(TOP_OUTLINE) $(TOP_COMMON)
	$(call top_stage,flow/nce_top/macros.tcl)

$(TOP)/2_3_pins.odb: $(TOP)/2_2_macros.odb flow/nce_top/pins.tcl $(TOP_OUTLINE) $(TOP_COMMON)
	$(call top_stage,flow/nce_top/pins.tcl)

$(TOP)/3_scan.odb: $(TOP)/2_3_pins.odb flow/scan.tcl $(TOP_COMMON)
	$(call top_stage,flow/scan.tcl)

$(TOP)/4_pdn.odb: $(TOP)/3_scan.odb flow/nce_top/pdn.tcl $(TOP_OUTLINE) $(TOP_COMMON)
	$(call top_stage,flow/nce_top/pdn.tcl)

$(TOP)/5_1_gpl.odb: $(TOP)/4_pdn.odb flow/global_place.tcl $(TOP_COMMON)
	$(call top_stage,flow/global_place.tcl)

$(TOP)/5_2_stitch.odb: $(TOP)/5_1_gpl.odb flow/nce_top/scan_stitch.tcl $(TOP_COMMON)
	$(call top_stage,flow/nce_top/scan_stitch.tcl)

$(TOP)/5_3_resized.odb: $(TOP)/5_2_stitch.odb flow/repair_design.tcl $(TOP_COMMON)
	$(call top_stage,flow/repair_design.tcl)

$(TOP)/5_4_timed.odb: $(TOP)/5_3_resized.odb flow/nce_top/repair_timing.tcl $(TOP_COMMON)
	$(call top_stage,flow/nce_top/repair_timing.tcl)

$(TOP)/6_place.odb: $(TOP)/5_4_timed.odb flow/detail_place.tcl $(TOP_COMMON)
	$(call top_stage,flow/detail_place.tcl)
	grep -E "^(wns|tns|worst slack|Design area)" $(TOP)/logs/6_place.log

$(TOP)/reports/place.png: $(TOP)/6_place.odb flow/nce_top/image.tcl
	$(call top_stage,flow/nce_top/image.tcl)

$(TOP)/7_grt.odb: $(TOP)/6_place.odb flow/nce_top/global_route.tcl $(TOP_OUTLINE) $(TOP_COMMON)
	$(call top_stage,flow/nce_top/global_route.tcl)
	grep -E "^(overflow|wns|tns|worst slack)" $(TOP)/logs/7_grt.log

nce_top-floorplan: $(TOP)/4_pdn.odb
nce_top-place: $(TOP)/6_place.odb $(TOP)/reports/place.png
nce_top-grt: $(TOP)/7_grt.odb
