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

.PHONY: checks xprop scan-sim-nce_part scan-sim-nce_top

checks: xprop scan-sim-nce_part scan-sim-nce_top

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
SCAN_CELLS := $(CHECKS)/scan/cells.v
CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

$(SCAN_CELLS): build/platform/ihp-sg13g2.stamp
	mkdir -p $(@D)
	TMPDIR=/tmp $(YOSYS) -q -p "read_liberty -ignore_miss_func $(CELL_LIB); write_verilog -noattr $@"

define scan_sim
scan-sim-$(1): $(SCAN_CELLS)
	rm -rf $(CHECKS)/scan/$(1) && mkdir -p $(CHECKS)/scan/$(1)
	SCAN_DB=$$(SCAN_DB_$(1)) SCAN_NETLIST=$(CHECKS)/scan/$(1)/$(1).v SCAN_EDIT=$$(SCAN_EDIT) \
	  $$(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) tests/scan/netlist.tcl \
	  > $(CHECKS)/scan/$(1)/netlist.log 2>&1 || { tail -5 $(CHECKS)/scan/$(1)/netlist.log; exit 1; }
	$(foreach linked,$(2),SCAN_DB=$$(SCAN_DB_$(linked)) SCAN_NETLIST=$(CHECKS)/scan/$(1)/$(linked).v \
	  $$(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) tests/scan/netlist.tcl \
	  > $(CHECKS)/scan/$(1)/netlist_$(linked).log 2>&1 || { tail -5 $(CHECKS)/scan/$(1)/netlist_$(linked).log; exit 1; })
	TMPDIR=/tmp $$(YOSYS) -q -l $(CHECKS)/scan/$(1)/flatten.log -p "read_liberty -lib -ignore_miss_func $$(CELL_LIB); \
	  read_liberty -lib $$(MACRO_LIBS); read_verilog $(foreach level,$(2) $(1),$(CHECKS)/scan/$(1)/$(level).v); \
	  hierarchy -check -top $(1); flatten; write_json $(CHECKS)/scan/$(1)/flat.json; write_verilog -noattr $(CHECKS)/scan/$(1)/flat.v"
	$$(PYTHON) tests/scan/trace_chains.py $(CHECKS)/scan/$(1)/flat.json $(1) $(CHECKS)/scan/$(1)/lengths.hex
	$$(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -DFUNCTIONAL --top-module scan_tb -Mdir $(CHECKS)/scan/$(1)/obj $(SCAN_CELLS) tests/scan/sg13g2_slgcp_1.v $$(SRAM_MODELS) \
	  $(CHECKS)/scan/$(1)/flat.v tests/scan/$(1)_dut.sv tests/scan/scan_tb.sv \
	  > $(CHECKS)/scan/$(1)/verilator.log 2>&1 || { grep -m 10 "%Error" $(CHECKS)/scan/$(1)/verilator.log; exit 1; }
	timeout 600 $(CHECKS)/scan/$(1)/obj/Vscan_tb +lengths=$(CHECKS)/scan/$(1)/lengths.hex +verilator+rand+reset+2 \
	  > $(CHECKS)/scan/$(1)/shift.log 2>&1; status=$$$$?; \
	  grep "^scan" $(CHECKS)/scan/$(1)/shift.log; \
	  test $$$$status -eq 0 && grep -q "^scan shift: PASS" $(CHECKS)/scan/$(1)/shift.log
endef
$(eval $(call scan_sim,nce_part,))
$(eval $(call scan_sim,nce_top,nce_part))
