# ------------------------------------------------------------------
# checks.mk: project checks beside the sign-off command
# ------------------------------------------------------------------
# Included after tools.mk (KIT, MACROS, RTL, SYN_DIR), from the repository root.

CHECKS_DIR ?= $(BUILD_DIR)/checks

SIM := poppy sim --threads 4

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# A run passes only with exit code 0 and the testbench's pass line in its log.
# A faulty input passes only when its run ends with the testbench's own failure.
define expect_pass
	grep -q "CHECK PASS" $(1) || { grep -v "^STAGE\|^CONTROL" $(1) | tail -20; exit 1; }
endef

define expect_failure
	grep -q "CHECK FAIL" $(1) && ! grep -q "CHECK PASS" $(1) \
	    || { echo "$(1): the faulty input was not rejected"; exit 1; }
endef

.PHONY: checks checks-reset checks-reset-netlist checks-reset-faults \
        checks-short-reset checks-short-reset-fault \
        checks-controller checks-controller-faults checks-scan checks-scan-faults

checks: checks-reset checks-controller

# ------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------
RESET_TB := tb/checks/four_state_reset_tb.sv

$(CHECKS_DIR)/reset/rtl.f: $(RTL) $(RESET_TB)
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL $(addprefix -D,$(DESIGN_DEFINES)) $(RTL) $(SRAM_MODELS) $(CELL_MODELS) $(RESET_TB) > $@

checks-reset: $(CHECKS_DIR)/reset/rtl.f
	$(SIM) -f $< --top four_state_reset_tb > $(CHECKS_DIR)/reset/rtl.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/reset/rtl.log; exit 1; }
	$(call expect_pass,$(CHECKS_DIR)/reset/rtl.log)

checks-reset-netlist: $(SYN_DIR)/synth.v $(RESET_TB)
	mkdir -p $(CHECKS_DIR)/reset
	$(SIM) -DFUNCTIONAL $(addprefix -D,$(DESIGN_DEFINES)) $(SYN_DIR)/synth.v $(SRAM_MODELS) $(CELL_MODELS) $(RESET_TB) -nospecify \
	    --top four_state_reset_tb > $(CHECKS_DIR)/reset/netlist.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/reset/netlist.log; exit 1; }
	$(call expect_pass,$(CHECKS_DIR)/reset/netlist.log)

RESET_FAULTS := stale_overlap output_not_zeroed response_pointer_unreset

checks-reset-faults: $(CHECKS_DIR)/reset/rtl.f
	python3 scripts/checks/make_bad_inputs.py rtl $< $(CHECKS_DIR)/reset/faults
	for fault in $(RESET_FAULTS); do \
	    $(SIM) -f $(CHECKS_DIR)/reset/faults/$$fault.f --top four_state_reset_tb \
	        > $(CHECKS_DIR)/reset/faults/$$fault.log 2>&1; \
	    $(call expect_failure,$(CHECKS_DIR)/reset/faults/$$fault.log); \
	done

# ------------------------------------------------------------------
# Short dsp reset pulse
# ------------------------------------------------------------------
SHORT_RESET_DIR := $(CHECKS_DIR)/short_reset
SHORT_RESET_TB  := tb/checks/short_reset_tb.sv

$(SHORT_RESET_DIR)/rtl.f: $(RTL) $(SHORT_RESET_TB)
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL $(addprefix -D,$(DESIGN_DEFINES)) $(RTL) $(SRAM_MODELS) $(CELL_MODELS) $(SHORT_RESET_TB) > $@

checks-short-reset: $(SHORT_RESET_DIR)/rtl.f
	timeout 300 $(SIM) -f $< --top short_reset_tb > $(SHORT_RESET_DIR)/rtl.log 2>&1 \
	    || { tail -20 $(SHORT_RESET_DIR)/rtl.log; exit 1; }
	$(call expect_pass,$(SHORT_RESET_DIR)/rtl.log)
	sed -n '/^cycles counted/,/^CHECK/p' $(SHORT_RESET_DIR)/rtl.log

# the command unit reset taken from the sampled dsp_rst_n alone
checks-short-reset-fault: $(SHORT_RESET_DIR)/rtl.f
	python3 scripts/checks/make_bad_inputs.py rtl $< $(SHORT_RESET_DIR)/faults
	timeout 300 $(SIM) -f $(SHORT_RESET_DIR)/faults/sample_only_reset.f --top short_reset_tb \
	    > $(SHORT_RESET_DIR)/faults/sample_only_reset.log 2>&1; \
	$(call expect_failure,$(SHORT_RESET_DIR)/faults/sample_only_reset.log)
	grep -m1 "CHECK FAIL" $(SHORT_RESET_DIR)/faults/sample_only_reset.log

# ------------------------------------------------------------------
# Clock controller netlist simulations
# ------------------------------------------------------------------
CONTROLLER_DIR    := $(CHECKS_DIR)/controller
CONTROLLER_TB     := tb/checks/clock_controller_netlist_tb.sv
CONTROLLER_RTL    := rtl/lib/synchronizer.sv rtl/lib/clock_gate.sv rtl/lib/clock_mux.sv \
                     rtl/clock_controller.sv
CONTROLLER_SYNTH  ?= tools/synth_clock_controller.tcl
CONTROLLER_DELAYS ?= tools/controller_sdf.tcl
CORNERS           := slow_1p08V_125C fast_1p32V_m40C

# functional period in ps of each controller at the grade that GRADE names,
# as the constraints give them (constraints/clocks.tcl)
GRADE_PERIODS := $(shell CLOCK_GRADE=$(GRADE) tclsh scripts/checks/grade_periods.tcl)
PERIOD_dsp    := $(word 1,$(GRADE_PERIODS))
PERIOD_adc    := $(word 2,$(GRADE_PERIODS))
ifeq ($(PERIOD_adc),)
  $(error no clock periods for GRADE $(GRADE) in constraints/clocks.tcl)
endif

# The netlist and its delays serve every grade; the runs of the speed
# grade have a folder of their own, and are redone when the periods'
# source changes.
CONTROLLER_RUN_DIR := $(CONTROLLER_DIR)$(GRADE_SUFFIX)
CONTROLLER_PERIOD_SOURCES := constraints/clocks.tcl scripts/checks/grade_periods.tcl

$(CONTROLLER_DIR)/clock_controller.v: $(CONTROLLER_SYNTH) $(CONTROLLER_RTL)
	mkdir -p $(@D)
	gatesyn $(CONTROLLER_SYNTH) $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# cell delays of a controller netlist at one corner, ideal wires
$(CONTROLLER_DIR)/%.sdf: $(CONTROLLER_DIR)/clock_controller.v $(CONTROLLER_DELAYS)
	NETLIST=$< CORNER=$(lastword $(subst ., ,$*)) SDF=$@ \
	    sta -no_init -exit $(CONTROLLER_DELAYS) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	test -s $@

# zero-delay run of one controller: $(1) dsp or adc, $(2) netlist, $(3) log
define controller_zero_delay
	$(SIM) $(CELL_MODELS) $(2) $(CONTROLLER_TB) --top clock_controller_netlist_tb -nospecify \
	    -G PERIOD=$(PERIOD_$(1)) > $(3) 2>&1
endef

# timed run: $(1) dsp or adc, $(2) netlist, $(3) SDF, $(4) log, $(5) violation table
define controller_timed
	$(SIM) $(CELL_MODELS) $(2) $(CONTROLLER_TB) --top clock_controller_netlist_tb \
	    -sdf max:clock_controller_netlist_tb.dut=$(3) +no_notifier -tchk_report $(5) \
	    -G PERIOD=$(PERIOD_$(1)) -G TIMED=1 -G DISTORTION=100 > $(4) 2>&1
endef

CONTROLLER_RUNS := $(foreach controller,dsp adc,$(controller)_zero \
                     $(foreach corner,$(CORNERS),$(controller)_$(corner)))

$(CONTROLLER_RUN_DIR)/%_zero.pass: $(CONTROLLER_DIR)/clock_controller.v $(CONTROLLER_TB) $(CONTROLLER_PERIOD_SOURCES)
	mkdir -p $(@D)
	$(call controller_zero_delay,$*,$<,$(@:.pass=.log)) || { tail -20 $(@:.pass=.log); exit 1; }
	$(call expect_pass,$(@:.pass=.log))
	touch $@

# timed run rule: $(1) dsp or adc, $(2) corner
define controller_timed_rule
$(CONTROLLER_RUN_DIR)/$(1)_$(2).pass: $(CONTROLLER_DIR)/clock_controller.v $(CONTROLLER_DIR)/clock_controller.$(2).sdf $(CONTROLLER_TB) \
    $(CONTROLLER_PERIOD_SOURCES)
	mkdir -p $$(@D)
	$$(call controller_timed,$(1),$$<,$(CONTROLLER_DIR)/clock_controller.$(2).sdf,$$(@:.pass=.log),$$(@:.pass=.tsv)) \
	    || { tail -20 $$(@:.pass=.log); exit 1; }
	$$(call expect_pass,$$(@:.pass=.log))
	python3 scripts/checks/timing_violations.py --violations $$(@:.pass=.tsv) --log $$(@:.pass=.log) \
	    --period $(PERIOD_$(1)) > $$(@:.pass=.violations) || { cat $$(@:.pass=.violations); exit 1; }
	touch $$@
endef

$(foreach controller,dsp adc,$(foreach corner,$(CORNERS),$(eval $(call controller_timed_rule,$(controller),$(corner)))))

checks-controller: $(addprefix $(CONTROLLER_RUN_DIR)/,$(addsuffix .pass,$(CONTROLLER_RUNS)))

CONTROLLER_FAULTS := latch_as_and select_not_retimed single_pulse

checks-controller-faults: $(CONTROLLER_DIR)/clock_controller.v $(CONTROLLER_DELAYS)
	python3 scripts/checks/make_bad_inputs.py netlist $< $(CONTROLLER_RUN_DIR)/faults
	for fault in $(CONTROLLER_FAULTS); do \
	    for controller in dsp adc; do \
	        netlist=$(CONTROLLER_RUN_DIR)/faults/$$fault.v; \
	        run=$(CONTROLLER_RUN_DIR)/faults/$${fault}_$$controller; \
	        period=$$(test $$controller = dsp && echo $(PERIOD_dsp) || echo $(PERIOD_adc)); \
	        $(SIM) $(CELL_MODELS) $$netlist $(CONTROLLER_TB) --top clock_controller_netlist_tb -nospecify \
	            -G PERIOD=$$period > $$run.zero.log 2>&1; \
	        $(call expect_failure,$$run.zero.log); \
	        NETLIST=$$netlist CORNER=slow_1p08V_125C SDF=$$run.sdf \
	            sta -no_init -exit $(CONTROLLER_DELAYS) > $$run.sdf.log 2>&1 || exit 1; \
	        $(SIM) $(CELL_MODELS) $$netlist $(CONTROLLER_TB) --top clock_controller_netlist_tb \
	            -sdf max:clock_controller_netlist_tb.dut=$$run.sdf +no_notifier -tchk_report $$run.tsv \
	            -G PERIOD=$$period -G TIMED=1 -G DISTORTION=100 > $$run.timed.log 2>&1; \
	        $(call expect_failure,$$run.timed.log); \
	    done; \
	done

# ------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------
# The chain lengths come from the layout's stitching report. SCAN_NETLIST
# can name the routed netlist, whose chains are the same.
SCAN_DIR     := $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(LAYOUT_RESULTS)/3_place.v
SCAN_REPORT  ?= $(LAYOUT_REPORTS)/scan_chains.rpt
SCAN_CHAINS  := $(SCAN_DIR)/chains.txt
SCAN_TB      := tb/checks/scan_shift_tb.sv
SCAN_FAULTS  := scan_data_swapped scan_data_cut scan_cell_bypassed adc_reset_in_shift

# the chain limit of the design's flow settings, the last that sets it
SCAN_CHAIN_LIMIT := $(lastword $(shell sed -n 's/^export SCAN_CHAIN_LIMIT *= *//p' \
                        flow/config.mk $(wildcard flow/$(DESIGN).mk)))

$(SCAN_CHAINS): $(SCAN_REPORT) scripts/checks/scan_chains.py
	python3 scripts/checks/scan_chains.py $< $@ --limit $(SCAN_CHAIN_LIMIT)

# shift run: $(1) netlist, $(2) log
define scan_shift
	timeout 600 $(SIM) -DFUNCTIONAL $(addprefix -D,$(DESIGN_DEFINES)) $(1) $(SRAM_MODELS) $(CELL_MODELS) $(SCAN_TB) -nospecify \
	    --top scan_shift_tb +chains=$(SCAN_CHAINS) > $(2) 2>&1
endef

SCAN_LOG := $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST))).log

checks-scan: $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_TB)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_LOG)) || { tail -20 $(SCAN_LOG); exit 1; }
	$(call expect_pass,$(SCAN_LOG))
	grep "^chain \|bits compared" $(SCAN_LOG)

checks-scan-faults: $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_TB)
	python3 scripts/checks/make_bad_inputs.py scan $(SCAN_NETLIST) $(SCAN_DIR)/faults
	for fault in $(SCAN_FAULTS); do \
	    $(call scan_shift,$(SCAN_DIR)/faults/$$fault.v,$(SCAN_DIR)/faults/$$fault.log); \
	    $(call expect_failure,$(SCAN_DIR)/faults/$$fault.log); \
	    sed -n "s/.*CHECK FAIL scan_shift_tb: /$$fault: /p" $(SCAN_DIR)/faults/$$fault.log; \
	done

# ------------------------------------------------------------------
# Workload dump of the RTL
# ------------------------------------------------------------------
# The bench's workload run with every variable and array dumped, for the
# load duty of the register groups and SRAM ports (make load-duty).
DUTY_DIR   := $(BUILD_DIR)/duty
DUTY_VCD   := $(DUTY_DIR)/workload.vcd
BENCH      := tb/agraffe_tb_pkg.sv tb/agraffe_isu_tb.sv
DUTY_CASES := $(wildcard tests/cases/workload/* tests/cases/agraffe_isu_2ch/workload/*)

$(DUTY_VCD): $(RTL) $(BENCH) $(DUTY_CASES)
	mkdir -p $(@D)
	$(SIM) -DFUNCTIONAL $(addprefix -D,$(DESIGN_DEFINES)) --timescale 1ns/1ps \
	    $(RTL) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH) --top agraffe_isu_tb \
	    +test=workload +period_ns=8.138 +vcd_arrays -vcd $@.part > $(DUTY_DIR)/workload.log 2>&1 \
	    || { tail -20 $(DUTY_DIR)/workload.log; exit 1; }
	grep -q "^BENCH PASS" $(DUTY_DIR)/workload.log || { tail -20 $(DUTY_DIR)/workload.log; exit 1; }
	mv $@.part $@


# ------------------------------------------------------------------
# Extra bench runs at gate level
# ------------------------------------------------------------------
# The sign-off command runs a configuration's extra bench runs for coverage
# and mutants only, so they are simulated here on the synthesized and the
# final netlist, and on the RTL.
EXTRA_DIR   := $(CHECKS_DIR)/extra
EXTRA_RUNS  := $(patsubst +test=%,%,$(shell python3 -c "import tomllib; \
    print(' '.join(a for b in tomllib.load(open('$(SIGNOFF_CONFIG)', 'rb')).get('extra_bench', []) \
    for a in b['plusargs']))"))
BENCH_FILES := tb/agraffe_tb_pkg.sv tb/agraffe_isu_tb.sv
BENCH_ARGS  := -DFUNCTIONAL $(addprefix -D,$(DESIGN_DEFINES)) --top agraffe_isu_tb +period_ns=8.138

.PHONY: checks-extra

checks-extra: $(SYN_DIR)/synth.v
	test -n "$(EXTRA_RUNS)" || { echo "$(SIGNOFF_CONFIG) has no extra bench runs"; exit 1; }
	test -s $(LAYOUT_RESULTS)/6_final.v
	mkdir -p $(EXTRA_DIR)
	for run in $(EXTRA_RUNS); do \
	    $(SIM) $(BENCH_ARGS) $(BENCH_FILES) $(RTL) $(SRAM_MODELS) $(CELL_MODELS) +test=$$run \
	        > $(EXTRA_DIR)/rtl_$$run.log 2>&1; \
	    $(SIM) $(BENCH_ARGS) $(BENCH_FILES) $(SYN_DIR)/synth.v $(SRAM_MODELS) $(CELL_MODELS) -nospecify \
	        +test=$$run > $(EXTRA_DIR)/synth_$$run.log 2>&1; \
	    $(SIM) $(BENCH_ARGS) $(BENCH_FILES) $(LAYOUT_RESULTS)/6_final.v $(SRAM_MODELS) $(CELL_MODELS) -nospecify \
	        +test=$$run > $(EXTRA_DIR)/final_$$run.log 2>&1; \
	    for netlist in rtl synth final; do \
	        tail -1 $(EXTRA_DIR)/$${netlist}_$$run.log | grep -qx "BENCH PASS" && \
	            ! grep -q "BENCH FAIL" $(EXTRA_DIR)/$${netlist}_$$run.log \
	            || { echo "$$netlist $$run failed"; grep -m3 "BENCH FAIL" $(EXTRA_DIR)/$${netlist}_$$run.log; exit 1; }; \
	        echo "$$netlist $$run: $$(grep '^test ' $(EXTRA_DIR)/$${netlist}_$$run.log)"; \
	    done; \
	done
