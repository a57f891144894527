# ------------------------------------------------------------------
# tools.mk: synthesis and equivalence command lines
# ------------------------------------------------------------------
# Included by the top-level Makefile, which runs from the repository root
# and sets DESIGN, its defines (DESIGN_DEFINES) and its build folder.

KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS  := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
           RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# package first, then the wrappers, then the units
RTL := rtl/agraffe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
       $(filter-out rtl/agraffe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYN_DIR := $(BUILD_DIR)/syn

# The layout flow runs on the router in place of OpenROAD.
ROUTER := $(shell command -v laypnr)

# The checker refuses paths through a link, and build is one.
EQ_DIR        := $(shell realpath -m $(SYN_DIR))/eqcheck
EQ_LAYOUT_DIR := $(shell realpath -m $(SYN_DIR))/eqcheck_layout

# the placed netlist, which the layout flow writes at its placement stage
LAYOUT_NETLIST ?= $(LAYOUT_RESULTS)/3_place.v

REFERENCE := gatesyn ref --top $(DESIGN) $(addprefix -D ,$(DESIGN_DEFINES)) \
             $(addprefix --lib ,$(LIBERTY))

# each job names the top level of the design
EQ_JOB = sed -e "s/_top: 'agraffe_isu'/_top: '$(DESIGN)'/" tools/eqcheck/$(1).yaml > $(2)/$(1).yaml

.PHONY: syn eqcheck eqcheck-layout equivalence

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
syn: $(SYN_DIR)/synth.v

# Synthesis runs at the grade that the layout is closed at.
$(SYN_DIR)/synth.v: tools/synth.tcl $(RTL) $(wildcard constraints/*) $(LAYOUT_GRADE_FILE)
	rm -rf $(SYN_DIR)/stages
	mkdir -p $(SYN_DIR)
	CLOCK_GRADE=$(LAYOUT_GRADE) gatesyn tools/synth.tcl $(SYN_DIR) $(DESIGN) $(DESIGN_DEFINES) > $(SYN_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -F '[FLOW-040]' $(SYN_DIR)/synth.log

# ------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# ------------------------------------------------------------------
# Every input lies one folder below the run folder, as the checker needs.
eqcheck: $(SYN_DIR)/synth.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in/lib
	$(REFERENCE) --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1
	cp $(SYN_DIR)/synth.v $(EQ_DIR)/in/
	cp -r $(SYN_DIR)/stages $(EQ_DIR)/in/
	cp $(LIBERTY) $(EQ_DIR)/in/lib/
	$(call EQ_JOB,agraffe_isu,$(EQ_DIR))
	cd $(EQ_DIR) && eqcheck --config agraffe_isu.yaml > run.log 2>&1; status=$$?; \
	    grep Verdict run.log; exit $$status

# ------------------------------------------------------------------
# Equivalence of the placed netlist with the synthesized one
# ------------------------------------------------------------------
# eqcheck proves the synthesized netlist equal to the RTL, and this job the
# placed netlist equal to the synthesized one. The stitched chains drive
# scan_out, which synthesis ties low, so the port becomes a plain wire in
# a copy of each netlist.
SCAN_OUT_WIRE := perl -0pe 's/\bscan_out,\s*//; s/,\s*scan_out\)/)/; s/^\s*output \[7:0\] scan_out;/ wire [7:0] scan_out;/m'

eqcheck-layout: eqcheck
	test -s $(LAYOUT_NETLIST)
	rm -rf $(EQ_LAYOUT_DIR)
	mkdir -p $(EQ_LAYOUT_DIR)/in/lib
	$(SCAN_OUT_WIRE) $(LAYOUT_NETLIST) > $(EQ_LAYOUT_DIR)/in/layout.v
	$(SCAN_OUT_WIRE) $(SYN_DIR)/synth.v > $(EQ_LAYOUT_DIR)/in/synth.v
	cp $(LIBERTY) $(EQ_LAYOUT_DIR)/in/lib/
	$(call EQ_JOB,agraffe_isu_layout,$(EQ_LAYOUT_DIR))
	cd $(EQ_LAYOUT_DIR) && eqcheck --config agraffe_isu_layout.yaml > run.log 2>&1; status=$$?; \
	    grep Verdict run.log; exit $$status

# ------------------------------------------------------------------
# Proof under the name that the top-level Makefile uses
# ------------------------------------------------------------------
# From release 1.3 the placed netlist holds spare flip-flops, which have
# no partner in the synthesized netlist, and the layout job ends
# INCONCLUSIVE. The top-level Makefile proves the final netlist with the
# sign-off command's equiv check instead (layout-proof).
equivalence: eqcheck
