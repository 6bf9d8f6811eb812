# TOP VIEWS
# The chip places the top as a block, so the top has an abstract and a
# timing view of each corner as the partition has, from its final database
# and each corner's Liberty in a session of its own. write_timing_model
# counts an input's driving cell into every arc (77 ps on the partition's
# fast clock-to-output), and the top's SDC sets them unconditionally, so its
# sessions read a copy of that SDC without them.
TOP_VIEWS := $(TOP)/views/nce_top.lef $(foreach corner,slow typ fast,$(TOP)/views/nce_top_$(corner).lib)
TOP_VIEW_SDC := $(TOP)/views/nce_top.view.sdc
.PHONY: nce_top-views

$(TOP_VIEW_SDC): constraints/nce_top.func.sdc
	mkdir -p $(@D)
	sed -E '/^[[:space:]]*set_driving_cell /d' $< > $@
	! grep -q set_driving_cell $@

$(TOP)/views/nce_top.lef: $(TOP)/final.odb flow/nce_top/abstract.tcl flow/abstract.tcl
	mkdir -p $(@D)
	$(call top_stage,flow/nce_top/abstract.tcl)
	grep "^abstract" $(TOP)/logs/nce_top.log

# The timing views are written from both levels' netlists and SPEFs, linked
# flat, and not through the partitions' views, in a sta session a corner.
$(TOP)/views/nce_top_%.lib: $(TOP)/final.v $(PART)/final.v $(PART)/parasitics/nce_part_%.spef \
    $(TOP)/parasitics/nce_top_%.spef $(TOP_VIEW_SDC) flow/nce_top/views.tcl $(KIT_STAMP)
	mkdir -p $(@D) $(TOP)/logs
	$(FLOW_ENV) VIEW_CORNER=$* VIEW_TOP_NETLIST=$(TOP)/final.v VIEW_PART_NETLIST=$(PART)/final.v \
	  VIEW_TOP_SPEF=$(TOP)/parasitics/nce_top_$*.spef VIEW_PART_SPEF=$(PART)/parasitics/nce_part_$*.spef \
	  VIEW_SDC=$(TOP_VIEW_SDC) VIEW_OUT=$@ $(STA) -no_init -no_splash -exit -threads 4 flow/nce_top/views.tcl \
	  > $(TOP)/logs/nce_top_$*.log 2>&1 || (tail -30 $(TOP)/logs/nce_top_$*.log; exit 1)
	grep "^view" $(TOP)/logs/nce_top_$*.log

nce_top-views: $(TOP_VIEWS)

# SPEF AT EACH CORNER
# Each level's nominal extraction with its capacitance unit set as sign-off
# sets it: 1.12 at the slow corner, 1.0 at the typical one and 0.88 at the
# fast one. The flow's final_fast.spef is not handed off: the final stage
# loads both corners, and its fast SPEF carries 0.786 of the nominal
# capacitance (0.88 / 1.12).
CORNER_SCALES := slow:1.12 typ:1.0 fast:0.88

define corner_spef
build/$(1)/parasitics/$(1)_$(2).spef: build/$(1)/final.spef
	mkdir -p $$(@D)
	test "$$$$(grep -c '^\*C_UNIT 1 PF' $$<)" -eq 1
	sed '/^\*C_UNIT 1 PF/s/.*/*C_UNIT $(3) PF/' $$< > $$@
endef
$(foreach level,nce_part nce_top,$(foreach scale,$(CORNER_SCALES),\
  $(eval $(call corner_spef,$(level),$(word 1,$(subst :, ,$(scale))),$(word 2,$(subst :, ,$(scale)))))))

# HAND-OFF
# What chip integration takes of each level: GDS, netlist, SPEF of each
# corner, the constraints of each mode, the abstract and the timing view of
# each corner, and the kit script. Each entry is the file in the hand-off
# folder and the make target or committed file that it is copied from. The
# views are checked on the copies, and MANIFEST is written only when every
# check passes.
HANDOFF := build/handoff
.PHONY: handoff views-check views-bad-inputs

handoff_level = $(1)/$(1).gds=build/$(1)/final.gds $(1)/$(1).v=build/$(1)/final.v \
  $(foreach corner,slow typ fast,$(1)/$(1)_$(corner).spef=build/$(1)/parasitics/$(1)_$(corner).spef) \
  $(1)/$(1).func.sdc=constraints/$(1).func.sdc $(1)/$(1).shift.sdc=constraints/$(1).shift.sdc \
  $(1)/$(1).lef=build/$(1)/views/$(1).lef \
  $(foreach corner,slow typ fast,$(1)/$(1)_$(corner).lib=build/$(1)/views/$(1)_$(corner).lib)
HANDOFF_FILES := $(call handoff_level,nce_part) $(call handoff_level,nce_top) build_platform.py=flow/kit/build_platform.py
handoff_source = $(word 2,$(subst =, ,$(1)))

handoff: $(foreach file,$(HANDOFF_FILES),$(call handoff_source,$(file))) $(TOP_VIEW_SDC) flow/handoff_manifest.py
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/nce_part $(HANDOFF)/nce_top
	$(foreach file,$(HANDOFF_FILES),cp $(call handoff_source,$(file)) $(HANDOFF)/$(firstword $(subst =, ,$(file))) && ) true
	$(MAKE) --no-print-directory views-check
	$(PYTHON) flow/handoff_manifest.py --root $(HANDOFF) $(HANDOFF_FILES)

# VIEW CHECKS
# Each abstract against its level's GDS: outline, pins, supply pins and the
# layers that it blocks. Each timing view against the port timing of its
# level's netlist with the SPEF of its corner in mode func, in an sta
# session of its own, within VIEW_TOLERANCE_PS. The top is timed flat, with
# every partition copy from the partition's netlist and SPEF. Both read the
# hand-off folder, so what is checked is what is handed off.
VIEW_CHECKS := $(CHECKS)/views
VIEW_TOLERANCE_PS := 5
VIEW_BLOCKED_nce_part := Metal1 Metal2 Metal3 Metal4 Metal5
VIEW_BLOCKED_nce_top := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
VIEW_SDC_nce_part := constraints/nce_part.func.sdc
VIEW_SDC_nce_top := $(TOP_VIEW_SDC)
VIEW_NETLISTS_nce_part := $(HANDOFF)/nce_part/nce_part.v
VIEW_NETLISTS_nce_top := $(HANDOFF)/nce_part/nce_part.v $(HANDOFF)/nce_top/nce_top.v
view_spefs = $(HANDOFF)/nce_part/nce_part_$(2).spef $(if $(filter nce_top,$(1)),$(HANDOFF)/nce_top/nce_top_$(2).spef)

# LEVEL, then the LEF
abstract_check = $(PYTHON) flow/check_abstract.py --lef $(2) --gds $(HANDOFF)/$(1)/$(1).gds \
  --map $(PLATFORM_DIR)/sg13g2.map --top $(1) --blocked $(VIEW_BLOCKED_$(1))

# LEVEL and corner: the reference table
view_reference = PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" VIEW_LEVEL=$(1) VIEW_CORNER=$(2) \
  VIEW_NETLISTS="$(VIEW_NETLISTS_$(1))" VIEW_SPEFS="$(call view_spefs,$(1),$(2))" VIEW_SDC=$(VIEW_SDC_$(1)) \
  VIEW_REFERENCE=$(VIEW_CHECKS)/$(1)_$(2).csv timeout 1800 $(STA) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
  flow/timing_view_reference.tcl > $(VIEW_CHECKS)/$(1)_$(2)_reference.log 2>&1

# LEVEL, corner, then the Liberty
timing_view_check = $(PYTHON) flow/check_timing_view.py --lib $(3) --reference $(VIEW_CHECKS)/$(1)_$(2).csv \
  --cell $(1) --corner $(2) --tolerance-ps $(VIEW_TOLERANCE_PS)

views-check: $(TOP_VIEW_SDC)
	@test -f $(KIT_STAMP) || { echo "views: FAIL no run-time platform, run make kit"; exit 1; }
	rm -rf $(VIEW_CHECKS) && mkdir -p $(VIEW_CHECKS)
	@failed=0; \
	$(foreach level,nce_part nce_top,$(call abstract_check,$(level),$(HANDOFF)/$(level)/$(level).lef) \
	  > $(VIEW_CHECKS)/$(level)_abstract.log 2>&1 || failed=$$((failed + 1)); cat $(VIEW_CHECKS)/$(level)_abstract.log; \
	  $(foreach corner,slow typ fast,$(call view_reference,$(level),$(corner)) \
	    && $(call timing_view_check,$(level),$(corner),$(HANDOFF)/$(level)/$(level)_$(corner).lib) \
	    > $(VIEW_CHECKS)/$(level)_$(corner).log 2>&1 || failed=$$((failed + 1)); \
	    cat $(VIEW_CHECKS)/$(level)_$(corner).log 2>/dev/null || tail -3 $(VIEW_CHECKS)/$(level)_$(corner)_reference.log;)) \
	echo "views: $$failed checks failed"; test $$failed -eq 0

# BAD INPUTS
# The abstract check must fail on the top's LEF with clk_i moved by 2 um,
# and the timing view check on the partition's slow view given as its fast
# one, as a session with both corners loaded would have written it.
VIEW_BAD := $(CHECKS)/bad_views

views-bad-inputs: $(TOP_VIEW_SDC)
	rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)
	$(PYTHON) tests/faults/abstract_pin_moved.py $(HANDOFF)/nce_top/nce_top.lef $(VIEW_BAD)/nce_top.lef --pin clk_i --dx 2.0
	$(subst $(VIEW_CHECKS),$(VIEW_BAD),$(call view_reference,nce_part,fast))
	@failed=0; \
	expect() { \
	  name=$$1; pattern=$$2; shift 2; \
	  if "$$@" > $(VIEW_BAD)/$$name.log 2>&1; then echo "$$name: PASSED its bad input"; failed=$$((failed + 1)); \
	  elif grep -q "$$pattern" $(VIEW_BAD)/$$name.log; then echo "$$name: fails as planted: $$(grep -m 1 "$$pattern" $(VIEW_BAD)/$$name.log)"; \
	  else echo "$$name: failed, but not as planted"; failed=$$((failed + 1)); fi; \
	}; \
	expect abstract "^abstract nce_top: FAIL pin clk_i on Metal2" $(call abstract_check,nce_top,$(VIEW_BAD)/nce_top.lef); \
	expect timing-view "^timing view nce_part fast: FAIL clock_to_output" \
	  $(subst $(VIEW_CHECKS),$(VIEW_BAD),$(call timing_view_check,nce_part,fast,$(HANDOFF)/nce_part/nce_part_slow.lib)); \
	test $$failed -eq 0
