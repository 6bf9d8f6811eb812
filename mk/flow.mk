# FLOW SETTINGS
PLATFORM_DIR := build/platform/ihp-sg13g2
KIT_STAMP := build/platform/ihp-sg13g2.stamp
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
YOSYS ?= yosys
OPENROAD ?= openroad

nce_part_PLACE_DENSITY := 0.60
nce_part_SCAN_CHAINS := 8

# Yosys's abc hangs where TMPDIR is long, and save_image needs Qt offscreen.
FLOW_ENV = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(USER) \
  FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)"

.PHONY: kit nce_part-synth nce_top-synth nce_part-floorplan nce_part-gpl nce_part-place nce_part-check-withdrawn nce_part-grt nce_part-cts nce_part-route nce_part-eco nce_part-final nce_part-views nce_part-signoff

# KIT
# Every flow target depends on the stamp, so the kit script runs first in
# every build.
kit: $(KIT_STAMP)

$(KIT_STAMP): flow/kit/build_platform.py
	$(PYTHON) flow/kit/build_platform.py --target $(PLATFORM_DIR) --stamp $@

# SYNTHESIS
# One rule for each level. The RTL list is read from the level's design file.
# Synthesis reads only its file and include lists, which are copied out and
# rewritten only when they change, so that an edit elsewhere in the design
# file (the bench's runs) does not make every stage after synthesis stale.
define synthesis
$(1)-synth: build/$(1)/1_synth.v

build/$(1)/synth_files.json: designs/$(1).json
	mkdir -p build/$(1)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  t = json.dumps({key: d.get(key, []) for key in ("files", "inc")}, indent=1) + "\n"; \
	  o = open(sys.argv[2]).read() if __import__("os").path.exists(sys.argv[2]) else None; \
	  o == t or open(sys.argv[2], "w").write(t)' $$< $$@

build/$(1)/1_synth.v: build/$(1)/synth_files.json flow/synth.tcl flow/abc.script $(KIT_STAMP) \
    $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
	mkdir -p build/$(1)/logs
	$(FLOW_ENV) LEVEL=$(1) BUILD_DIR=build/$(1) DESIGN_JSON=build/$(1)/synth_files.json \
	  SYNTH_BLACKBOXES="$(2)" CLOCK_PERIOD_PS=9710 \
	  $(YOSYS) -c flow/synth.tcl > build/$(1)/logs/1_synth.log 2>&1 \
	  || (tail -20 build/$(1)/logs/1_synth.log; exit 1)
	grep "^synthesis" build/$(1)/logs/1_synth.log
endef
$(eval $(call synthesis,nce_part,))
$(eval $(call synthesis,nce_top,nce_part))

# PARTITION STAGES
# Each stage reads the database of the one before and writes its own. A
# stage's corners are its second argument, the slow one by default, and a
# third argument of 1 says that its database holds the clock tree.
PART := build/nce_part
PART_COMMON := flow/open.tcl constraints/nce_part.func.sdc constraints/nce_part.shift.sdc $(KIT_STAMP)

define part_stage
	mkdir -p $(PART)/logs $(PART)/reports
	$(FLOW_ENV) LEVEL=nce_part BUILD_DIR=$(PART) SDC_FUNC=constraints/nce_part.func.sdc SDC_SHIFT=constraints/nce_part.shift.sdc \
	  PLACE_DENSITY=$(nce_part_PLACE_DENSITY) SCAN_CHAINS=$(nce_part_SCAN_CHAINS) \
	  STAGE_IN=$< STAGE_OUT=$@ CORNERS="$(or $(2),slow)" CLOCK_TREE_BUILT=$(or $(3),0) \
	  $(OPENROAD) -no_init -no_splash -exit $(1) > $(PART)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || (tail -30 $(PART)/logs/$(notdir $(basename $@)).log; exit 1)
endef

$(PART)/2_1_floorplan.odb: $(PART)/1_synth.v flow/nce_part/floorplan.tcl $(PART_COMMON)
	$(call part_stage,flow/nce_part/floorplan.tcl)

$(PART)/2_2_macros.odb: $(PART)/2_1_floorplan.odb flow/nce_part/macros.tcl $(PART_COMMON)
	$(call part_stage,flow/nce_part/macros.tcl)

$(PART)/2_3_pins.odb: $(PART)/2_2_macros.odb flow/nce_part/pins.tcl $(PART_COMMON)
	$(call part_stage,flow/nce_part/pins.tcl)

$(PART)/3_scan.odb: $(PART)/2_3_pins.odb flow/scan.tcl $(PART_COMMON)
	$(call part_stage,flow/scan.tcl)

$(PART)/4_pdn.odb: $(PART)/3_scan.odb flow/nce_part/pdn.tcl $(PART_COMMON)
	$(call part_stage,flow/nce_part/pdn.tcl)

$(PART)/5_1_gpl.odb: $(PART)/4_pdn.odb flow/global_place.tcl $(PART_COMMON)
	$(call part_stage,flow/global_place.tcl)

$(PART)/5_2_stitch.odb: $(PART)/5_1_gpl.odb flow/scan_stitch.tcl flow/input_diodes.tcl $(PART_COMMON)
	$(call part_stage,flow/scan_stitch.tcl)

$(PART)/5_3_resized.odb: $(PART)/5_2_stitch.odb flow/repair_design.tcl $(PART_COMMON)
	$(call part_stage,flow/repair_design.tcl)

$(PART)/6_place.odb: $(PART)/5_3_resized.odb flow/detail_place.tcl $(PART_COMMON)
	$(call part_stage,flow/detail_place.tcl)
	grep -E "^(wns|tns|worst slack|Design area|instances)" $(PART)/logs/6_place.log

$(PART)/7_grt.odb: $(PART)/6_place.odb flow/global_route.tcl $(PART_COMMON)
	$(call part_stage,flow/global_route.tcl)
	grep -E "^(Total  |wns|tns|worst slack|Design area|instances)" $(PART)/logs/7_grt.log

# The clock tree is built on the placement that global-route repair left.
# This stage and the next repair setup and hold at the slow and fast
# corners together.
$(PART)/8_cts.odb: $(PART)/7_grt.odb flow/cts.tcl flow/report_corners.tcl $(PART_COMMON)
	$(call part_stage,flow/cts.tcl,slow fast)
	grep -E "^(timing|Design area|instances)" $(PART)/logs/8_cts.log

# Once the tree stands, each SRAM input gets a diode beside it and the
# clock port's diode joins its net (flow/input_diodes.tcl); the routing
# stages see that each input keeps its diode.
$(PART)/8_1_diodes.odb: $(PART)/8_cts.odb flow/diodes.tcl flow/input_diodes.tcl $(PART_COMMON)
	$(call part_stage,flow/diodes.tcl,slow,1)
	grep "^input diodes" $(PART)/logs/8_1_diodes.log

$(PART)/9_route.odb: $(PART)/8_1_diodes.odb flow/route.tcl flow/input_diodes.tcl flow/report_corners.tcl $(PART_COMMON)
	$(call part_stage,flow/route.tcl,slow fast,1)
	grep -E "^(timing|Design area|instances|\[INFO ANT-0002\]|\[INFO DRT-0199\])" $(PART)/logs/9_route.log

# The last misses on the extracted wires are repaired by an ECO on the
# routed database.
$(PART)/9_route_slow.spef $(PART)/9_route_fast.spef: $(PART)/9_route.odb ;

$(PART)/9_1_eco.odb: $(PART)/9_route.odb $(PART)/9_route_slow.spef $(PART)/9_route_fast.spef flow/eco.tcl flow/input_diodes.tcl flow/report_corners.tcl $(PART_COMMON)
	$(call part_stage,flow/eco.tcl,slow fast,1)
	grep -E "^(timing|eco:|Design area|instances|\[INFO DRT-0199\])" $(PART)/logs/9_1_eco.log

# FINAL DATABASE AND GDS
# Fill, the final database, DEF, netlist and SPEF come from one session.
# The GDS is streamed from that DEF with the run-time platform's layer map.
$(PART)/final.odb: $(PART)/9_1_eco.odb flow/final.tcl flow/input_diodes.tcl flow/report_corners.tcl $(PART_COMMON)
	$(call part_stage,flow/final.tcl,slow fast,1)
	grep -E "^(timing|Design area|instances|input diodes)" $(PART)/logs/final.log

$(PART)/final.def $(PART)/final.v $(PART)/final.spef $(PART)/final_slow.spef $(PART)/final_fast.spef: $(PART)/final.odb ;

$(PART)/final.gds: $(PART)/final.def flow/stream.py $(KIT_STAMP)
	$(PYTHON) flow/stream.py --platform $(PLATFORM_DIR) --def $< --top nce_part \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds) \
	  --out $@ > $(PART)/logs/final_gds.log 2>&1 || (tail -20 $(PART)/logs/final_gds.log; exit 1)
	tail -1 $(PART)/logs/final_gds.log

$(PART)/reports/place.png: $(PART)/6_place.odb flow/image.tcl
	$(call part_stage,flow/image.tcl)

$(PART)/reports/routed.png: $(PART)/final.odb flow/image.tcl
	$(call part_stage,flow/image.tcl)

nce_part-floorplan: $(PART)/4_pdn.odb
nce_part-gpl: $(PART)/5_2_stitch.odb
nce_part-place: $(PART)/6_place.odb $(PART)/reports/place.png nce_part-check-withdrawn
nce_part-grt: $(PART)/7_grt.odb
nce_part-cts: $(PART)/8_cts.odb
nce_part-route: $(PART)/9_route.odb
nce_part-eco: $(PART)/9_1_eco.odb
nce_part-final: $(PART)/final.odb $(PART)/final.def $(PART)/final.gds $(PART)/reports/routed.png

# ABSTRACT VIEWS
# The top reads these in place of the partition. They come from the final
# database, and each corner's Liberty is written in a session of its own
# with only that corner loaded.
nce_part_VIEW_SOURCE := $(PART)/final.odb
PART_VIEWS := $(PART)/views/nce_part.lef $(foreach corner,slow typ fast,$(PART)/views/nce_part_$(corner).lib)

$(PART)/views/nce_part.lef: $(nce_part_VIEW_SOURCE) flow/nce_part/abstract.tcl flow/abstract.tcl
	mkdir -p $(@D)
	$(call part_stage,flow/nce_part/abstract.tcl)
	grep "^abstract" $(PART)/logs/nce_part.log

$(PART)/views/nce_part_%.lib: $(nce_part_VIEW_SOURCE) flow/views.tcl $(PART_COMMON)
	mkdir -p $(@D)
	$(call part_stage,flow/views.tcl,$*,1)

nce_part-views: $(PART_VIEWS)

# SIGN-OFF
nce_part-signoff: $(PART)/1_synth.v $(PART)/final.odb $(PART)/final.gds
	$(SIGNOFF) run signoff/nce_part.toml -j $(JOBS) --out build/signoff/nce_part

# WITHDRAWN MACRO
nce_part-check-withdrawn: $(KIT_STAMP) $(PART)/1_synth.v $(PART)/6_place.odb
	$(PYTHON) flow/kit/check_withdrawn.py --stamp $(KIT_STAMP) $(PART)/1_synth.v $(PART)/6_place.odb
