# PROJECT CHECKS
# What the sign-off does not check: four-state outputs after reset, scan
# shift through every chain, flat timing across the hierarchy and the
# targets that it does not measure. Each writes under build/checks.
CHECKS := build/checks
CHECK_THREADS := 4
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
STA ?= sta
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TOP_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/nce_top.json)

.PHONY: checks xprop scan-sim-nce_part scan-sim-nce_top flat-timing flat-timing-nce_part reset-mask reset-crossing targets-report withdrawn \
  antenna-strict-nce_part antenna-strict-nce_top antenna-strict-cases checks-bad-inputs

checks: xprop scan-sim-nce_part scan-sim-nce_top flat-timing reset-mask reset-crossing targets-report withdrawn \
  antenna-strict-nce_part antenna-strict-nce_top

# WITHDRAWN MACRO
# Every netlist, DEF and GDS of both levels, and the kit script's stamp.
WITHDRAWN_FILES = $(foreach level,nce_part nce_top,$(foreach file,1_synth.v final.v final.def final.gds,build/$(level)/$(file)))

withdrawn:
	$(PYTHON) flow/kit/check_withdrawn.py --stamp $(KIT_STAMP) $(WITHDRAWN_FILES)

# FOUR-STATE SIMULATION
# A file named in XPROP_RTL stands in for the RTL file of the same name, which
# is how the bad inputs under tests/faults run.
XPROP_RTL ?=
XPROP := $(CHECKS)/xprop
XPROP_FILES = $(foreach file,$(TOP_RTL),$(or $(filter %/$(notdir $(file)),$(XPROP_RTL)),$(file)))

xprop:
	@test -d "$(KIT_REF)" || { echo "xprop: FAIL no kit at $(KIT_REF)"; exit 1; }
	@for file in $(XPROP_RTL); do \
	  case " $(TOP_RTL) " in *"/$$(basename $$file) "*) ;; *) echo "xprop: FAIL $$file replaces no RTL file"; exit 1;; esac; \
	done
	rm -rf $(XPROP) && mkdir -p $(XPROP)
	$(IVERILOG) -g2012 -DFUNCTIONAL -s nce_xprop_tb -o $(XPROP)/xprop.vvp \
	  $(XPROP_FILES) tests/xprop/nce_xprop_tb.sv $(SRAM_MODELS) \
	  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  > $(XPROP)/compile.log 2>&1 || { grep -v "sorry:" $(XPROP)/compile.log | head -20; exit 1; }
	timeout 300 $(VVP) -n $(XPROP)/xprop.vvp > $(XPROP)/xprop.log 2>&1; status=$$?; \
	  grep "^xprop" $(XPROP)/xprop.log; \
	  test $$status -eq 0 && grep -q "^xprop: PASS" $(XPROP)/xprop.log

# SCAN SHIFT SIMULATION
# The netlist comes from the level's latest stitched database, the top's with
# the partition's netlist linked in. SCAN_EDIT names a Tcl edit of the
# database, which is how the bad input under tests/faults runs. Cells are
# modelled from their Liberty functions, which leave out the clock gate.
SCAN_DB_nce_part ?= $(firstword $(wildcard build/nce_part/final.odb) build/nce_part/6_place.odb)
SCAN_DB_nce_top ?= $(firstword $(wildcard build/nce_top/final.odb build/nce_top/6_place.odb \
  build/nce_top/5_3_resized.odb build/nce_top/5_2_stitch.odb) build/nce_top/final.odb)
SCAN_EDIT ?=
CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

define scan_sim
scan-sim-$(1):
	@test -f $$(KIT_STAMP) || { echo "scan shift: FAIL no run-time platform, run make kit"; exit 1; }
	rm -rf $(CHECKS)/scan/$(1) && mkdir -p $(CHECKS)/scan/$(1)
	TMPDIR=/tmp $$(YOSYS) -q -p "read_liberty -ignore_miss_func $$(CELL_LIB); write_verilog -noattr $(CHECKS)/scan/$(1)/cells.v"
	NETLIST_DB=$$(SCAN_DB_$(1)) NETLIST_OUT=$(CHECKS)/scan/$(1)/$(1).v NETLIST_EDIT=$$(SCAN_EDIT) \
	  $$(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) tests/scan/netlist.tcl \
	  > $(CHECKS)/scan/$(1)/netlist.log 2>&1 || { tail -5 $(CHECKS)/scan/$(1)/netlist.log; exit 1; }
	$(foreach linked,$(2),NETLIST_DB=$$(SCAN_DB_$(linked)) NETLIST_OUT=$(CHECKS)/scan/$(1)/$(linked).v \
	  $$(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) tests/scan/netlist.tcl \
	  > $(CHECKS)/scan/$(1)/netlist_$(linked).log 2>&1 || { tail -5 $(CHECKS)/scan/$(1)/netlist_$(linked).log; exit 1; })
	TMPDIR=/tmp $$(YOSYS) -q -l $(CHECKS)/scan/$(1)/flatten.log -p "read_liberty -lib -ignore_miss_func $$(CELL_LIB); \
	  read_liberty -lib $$(MACRO_LIBS); read_verilog $(foreach level,$(2) $(1),$(CHECKS)/scan/$(1)/$(level).v); \
	  hierarchy -check -top $(1); flatten; write_json $(CHECKS)/scan/$(1)/flat.json; write_verilog -noattr $(CHECKS)/scan/$(1)/flat.v"
	$$(PYTHON) tests/scan/trace_chains.py $(CHECKS)/scan/$(1)/flat.json $(1) $(CHECKS)/scan/$(1)/lengths.hex
	$$(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -DFUNCTIONAL --top-module scan_tb -Mdir $(CHECKS)/scan/$(1)/obj $(CHECKS)/scan/$(1)/cells.v tests/scan/sg13g2_slgcp_1.v $$(SRAM_MODELS) \
	  $(CHECKS)/scan/$(1)/flat.v tests/scan/$(1)_dut.sv tests/scan/scan_tb.sv \
	  > $(CHECKS)/scan/$(1)/verilator.log 2>&1 || { grep -m 10 "%Error" $(CHECKS)/scan/$(1)/verilator.log; exit 1; }
	timeout 600 $(CHECKS)/scan/$(1)/obj/Vscan_tb +lengths=$(CHECKS)/scan/$(1)/lengths.hex +verilator+rand+reset+2 \
	  > $(CHECKS)/scan/$(1)/shift.log 2>&1; status=$$$$?; \
	  grep "^scan" $(CHECKS)/scan/$(1)/shift.log; \
	  test $$$$status -eq 0 && grep -q "^scan shift: PASS" $(CHECKS)/scan/$(1)/shift.log
endef
$(eval $(call scan_sim,nce_part,))
$(eval $(call scan_sim,nce_top,nce_part))

# FLAT TIMING
# Each level's final netlist and its SPEF of each corner come from the
# flow's final stage, which scales the extracted capacitance as the
# sign-off does. The top is linked with four partition copies, each copy
# with the partition's SPEF, and timed in one sta session for each corner
# and mode.
FLAT := $(CHECKS)/flat
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)"
flat_netlist = build/$(1)/final.v
flat_spef = build/$(1)/final_$(2).spef

# LEVEL, mode, corner, then the variables that set the inputs
flat_session = $(FLAT_ENV) FLAT_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=constraints/$(1).$(2).sdc $(4) \
  FLAT_REPORT=$(FLAT)/$(1)_$(2)_$(3).rpt timeout 1800 $(STA) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
  flow/flat_timing.tcl > $(FLAT)/$(1)_$(2)_$(3).log 2>&1 || failed=$$((failed + 1)); \
  sed -n '/^FAIL\|^note\|^section/,$$p' $(FLAT)/$(1)_$(2)_$(3).log;

flat-timing:
	@test -f $(KIT_STAMP) || { echo "flat timing: FAIL no run-time platform, run make kit"; exit 1; }
	mkdir -p $(FLAT)
	@echo "flat timing reads $(call flat_netlist,nce_part) and $(call flat_netlist,nce_top)"
	@failed=0; $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,nce_top,$(mode),$(corner),\
	  FLAT_PART_NETLIST=$(call flat_netlist,nce_part) FLAT_TOP_NETLIST=$(call flat_netlist,nce_top) \
	  FLAT_PART_SPEF=$(call flat_spef,nce_part,$(corner)) FLAT_TOP_SPEF=$(call flat_spef,nce_top,$(corner))))) \
	  test $$failed -eq 0

# The partition alone, from its latest database, with ideal clocks and no
# parasitics. This runs the script before the top is routed, and its
# figures are estimates.
flat-timing-nce_part:
	@test -f $(KIT_STAMP) || { echo "flat timing: FAIL no run-time platform, run make kit"; exit 1; }
	mkdir -p $(FLAT)
	NETLIST_DB=$(SCAN_DB_nce_part) NETLIST_OUT=$(FLAT)/nce_part_latest.v $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(CHECK_THREADS) tests/scan/netlist.tcl
	@failed=0; $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,nce_part,$(mode),$(corner),\
	  FLAT_PART_NETLIST=$(FLAT)/nce_part_latest.v FLAT_PARASITICS=none FLAT_CLOCK_TREE=0))) \
	  test $$failed -eq 0

# CORE RESET MASK
# The paths from the core reset through the controllers' asynchronous
# clears into the L1 output registers are timed by neither the sign-off nor
# flat timing. flow/reset_mask.tcl shows on a netlist that the core reset
# alone decides those registers' D inputs while it is low, so that those
# paths cannot reach a capture. It runs on the final netlists here, and on
# the synthesized ones in CI with its bad input (tests/faults).
RESET_MASK := $(CHECKS)/reset_mask
reset_mask = PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" MASK_NETLISTS="$(1)" \
  timeout 900 $(STA) -no_init -no_splash -exit -threads $(CHECK_THREADS) flow/reset_mask.tcl

reset-mask:
	@test -f $(KIT_STAMP) || { echo "reset mask: FAIL no run-time platform, run make kit"; exit 1; }
	mkdir -p $(RESET_MASK)
	$(call reset_mask,build/nce_part/final.v build/nce_top/final.v) > $(RESET_MASK)/final.log 2>&1; status=$$?; \
	  grep "^reset mask" $(RESET_MASK)/final.log || tail -5 $(RESET_MASK)/final.log; test $$status -eq 0

# CORE RESET INTO THE APB DOMAIN
# flow/reset_crossing.tcl shows on a netlist that no pclk_i register takes
# data from a register that the core reset clears asynchronously, outside
# the named synchronizer first stages. It runs on the final netlists here,
# and on the synthesized ones in CI with its bad input (tests/faults).
RESET_CROSSING := $(CHECKS)/reset_crossing
reset_crossing = PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" CROSSING_NETLISTS="$(1)" \
  timeout 900 $(STA) -no_init -no_splash -exit -threads $(CHECK_THREADS) flow/reset_crossing.tcl

reset-crossing:
	@test -f $(KIT_STAMP) || { echo "reset crossing: FAIL no run-time platform, run make kit"; exit 1; }
	mkdir -p $(RESET_CROSSING)
	$(call reset_crossing,build/nce_part/final.v build/nce_top/final.v) > $(RESET_CROSSING)/final.log 2>&1; status=$$?; \
	  grep "^reset crossing" $(RESET_CROSSING)/final.log || tail -5 $(RESET_CROSSING)/final.log; test $$status -eq 0

# TARGET FIGURES
# One OpenROAD session for each level writes its figures, and the table
# holds them, with the sign-off's drops, to the requirements' targets. The
# clock figures take the level's slow SPEF where there is one, else
# placement estimates. TARGETS_EDIT_LEVEL names a Tcl edit of a level's
# database, which is how the bad input under tests/faults runs.
TARGETS := $(CHECKS)/targets
TARGETS_DB_nce_part ?= build/nce_part/final.odb
TARGETS_DB_nce_top ?= build/nce_top/final.odb
TARGETS_PLACED ?= build/nce_part/6_place.odb
targets_spef = $(firstword $(wildcard build/signoff/$(1)/parasitics/slow.spef build/$(1)/final_slow.spef) none)

targets-report:
	@test -f $(KIT_STAMP) || { echo "targets: FAIL no run-time platform, run make kit"; exit 1; }
	rm -rf $(TARGETS) && mkdir -p $(TARGETS)
	@for level in nce_part nce_top; do \
	  case $$level in nce_part) database=$(TARGETS_DB_nce_part); spef=$(call targets_spef,nce_part); edit=$(TARGETS_EDIT_nce_part);; \
	    *) database=$(TARGETS_DB_nce_top); spef=$(call targets_spef,nce_top); edit=$(TARGETS_EDIT_nce_top);; esac; \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" PART_VIEWS=$(PART)/views TARGETS_EDIT=$$edit \
	    timeout 1200 $(OPENROAD) -python -no_splash -exit -threads $(CHECK_THREADS) flow/report_targets.py \
	    measure $$level $$database $(TARGETS_PLACED) $$spef $(TARGETS)/$$level.json > $(TARGETS)/$$level.log 2>&1 \
	    || tail -3 $(TARGETS)/$$level.log; \
	done
	$(PYTHON) flow/report_targets.py table $(TARGETS)/nce_part.json $(TARGETS)/nce_top.json rtl/nce_pkg.sv

# STRICT ANTENNA CHECK
# flow/antenna_strict.py reads the kit's antenna rules strictly on each
# level's final GDS, with the layouts of the SRAMs and, at the top, of the
# partitions in it: a driver's or a diode's diffusion counts at a layer only
# where metal up to that layer joins it. check_antennas sees neither the
# gates and wires inside a macro nor that order of joining.
ANTENNA := $(CHECKS)/antenna
ANTENNA_THREADS := 4

define antenna_strict
antenna-strict-$(1): build/$(1)/final.gds
	$$(PYTHON) flow/antenna_strict.py --gds $$< --top $(1) --out $(ANTENNA)/$(1) --threads $(ANTENNA_THREADS) --timeout $(2)
endef
$(eval $(call antenna_strict,nce_part,3600))
$(eval $(call antenna_strict,nce_top,7200))

# The check's own cases (tests/faults/antenna_layouts.py): a gate whose
# diode joins its Metal2 plate only through Metal3 must fail on Ant.b_Metal2,
# and the same gate with the diode joined on Metal2 must pass.
ANTENNA_CASES := $(CHECKS)/antenna_cases

antenna-strict-cases: $(KIT_STAMP)
	rm -rf $(ANTENNA_CASES) && mkdir -p $(ANTENNA_CASES)
	$(PYTHON) tests/faults/antenna_layouts.py --cells $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --out $(ANTENNA_CASES)
	if $(PYTHON) flow/antenna_strict.py --gds $(ANTENNA_CASES)/bad.gds --top antenna_case --out $(ANTENNA_CASES)/bad \
	  --threads 2 --timeout 300 > $(ANTENNA_CASES)/bad.log 2>&1; then echo "antenna strict: PASSED its bad input"; exit 1; fi
	grep -q "^antenna strict: gate in antenna_case at .*: Ant.b_Metal2 first" $(ANTENNA_CASES)/bad.log \
	  || { echo "antenna strict: failed on its bad input, but not as planted"; tail -5 $(ANTENNA_CASES)/bad.log; exit 1; }
	echo "antenna strict: fails as planted: $$(grep -m 1 '^antenna strict: FAIL' $(ANTENNA_CASES)/bad.log)"
	$(PYTHON) flow/antenna_strict.py --gds $(ANTENNA_CASES)/good.gds --top antenna_case --out $(ANTENNA_CASES)/good \
	  --threads 2 --timeout 300 > $(ANTENNA_CASES)/good.log 2>&1 || { tail -5 $(ANTENNA_CASES)/good.log; exit 1; }
	echo "antenna strict: passes the protected case: $$(grep -m 1 '^antenna strict: PASS' $(ANTENNA_CASES)/good.log)"

# BAD INPUTS
# Each check must fail on its own bad input, with the failure that the input
# plants. They run under build/checks/bad, from the latest databases.
BAD := $(CHECKS)/bad

checks-bad-inputs:
	rm -rf $(BAD) && mkdir -p $(BAD)
	$(MAKE) --no-print-directory antenna-strict-cases ANTENNA_CASES=$(BAD)/antenna
	NETLIST_DB=$(SCAN_DB_nce_part) NETLIST_OUT=$(BAD)/nce_part.v $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(CHECK_THREADS) tests/scan/netlist.tcl > $(BAD)/netlist.log 2>&1
	@failed=0; \
	expect() { \
	  name=$$1; pattern=$$2; shift 2; \
	  if "$$@" > $(BAD)/$$name.log 2>&1; then echo "$$name: PASSED its bad input"; failed=$$((failed + 1)); \
	  elif grep -q "$$pattern" $(BAD)/$$name.log; then echo "$$name: fails as planted: $$(grep -m 1 "$$pattern" $(BAD)/$$name.log)"; \
	  else echo "$$name: failed, but not as planted"; failed=$$((failed + 1)); fi; \
	}; \
	expect xprop "^xprop: write 0x00001000 to 0x00c ended with PSLVERR 1" $(MAKE) --no-print-directory xprop CHECKS=$(BAD) \
	  XPROP_RTL=tests/faults/xprop_request_reset/nce_apb_if.sv; \
	expect scan "^scan chain 3: .* FAIL" $(MAKE) --no-print-directory scan-sim-nce_part CHECKS=$(BAD) \
	  SCAN_EDIT=tests/faults/scan_enable_cut.tcl; \
	expect flat "^FAIL all paths setup slack" env $(FLAT_ENV) FLAT_LEVEL=nce_part FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_SDC=tests/faults/flat_setup_uncertainty.sdc FLAT_PART_NETLIST=$(BAD)/nce_part.v FLAT_PARASITICS=none \
	  FLAT_CLOCK_TREE=0 FLAT_REPORT=$(BAD)/flat.rpt $(STA) -no_init -no_splash -exit flow/flat_timing.tcl; \
	expect targets "^channel between .* FAIL" $(MAKE) --no-print-directory targets-report CHECKS=$(BAD) \
	  TARGETS_DB_nce_part=$(SCAN_DB_nce_part) TARGETS_DB_nce_top=$(SCAN_DB_nce_top) \
	  TARGETS_EDIT_nce_top=tests/faults/targets_channel_wide.tcl; \
	expect capture "^nce_top SRAM outputs, cells in front .* FAIL" $(MAKE) --no-print-directory targets-report CHECKS=$(BAD)/capture \
	  TARGETS_DB_nce_part=$(SCAN_DB_nce_part) TARGETS_DB_nce_top=$(SCAN_DB_nce_top) \
	  TARGETS_EDIT_nce_top=tests/faults/capture_buffer.tcl; \
	test $$failed -eq 0
