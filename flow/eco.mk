# ------------------------------------------------------------------
# eco.mk: metal-only change on the release 1.3 layout
# ------------------------------------------------------------------
# Included by flow.mk. The layout of this release is the routed layout of
# release 1.3, rebuilt from that commit in a folder of its own and checked
# against its hash, with the change made on spare cells by eco_hold.tcl.
# ECO_BASE_COMMIT= on make's command line builds the whole flow instead.
ECO_BASE_COMMIT ?= 5ae1a8a51e196d21fa037a00c95420dc03fc633f

ECO_BASE_DEF_MD5_agraffe_isu     := 9cabe0557818da212668f9f11ed9dd0f
ECO_BASE_DEF_MD5_agraffe_isu_2ch := 7b69994d5bf9b7b8c9e872f424181c9a

ECO_BASE_SOURCE  := $(abspath $(BUILD_DIR))/release_1_3
ECO_BASE_HOME    := $(ECO_BASE_SOURCE)/$(BUILD_DIR)/flow
ECO_BASE_RESULTS := $(ECO_BASE_HOME)/results/ihp-sg13g2/$(DESIGN)/base
ECO_START_DEF    := $(ECO_BASE_HOME)/final.def

.PHONY: eco-base layout-eco

# ------------------------------------------------------------------
# Base
# ------------------------------------------------------------------
# The release commit is taken from the repository's history, built with
# its own makefiles, and its stages up to routing are linked beside this
# release's build, so that the checks of placement and tree read them
# unchanged. Stage databases are symbolic links, which keeps one copy of
# each on the disk; nothing in this release writes them, and the whole flow
# (ECO_BASE_COMMIT=) removes the links before its first stage. The netlist
# and constraints of the first stage are copied. The finished stage is the
# change's own and is never linked.
eco-base:
	if [ "$$(cat $(ECO_BASE_SOURCE)/.commit 2>/dev/null)" != "$(ECO_BASE_COMMIT)" ]; then \
	    rm -rf $(ECO_BASE_SOURCE) && mkdir -p $(ECO_BASE_SOURCE) && \
	    git archive $(ECO_BASE_COMMIT) | tar -x -C $(ECO_BASE_SOURCE) && \
	    echo $(ECO_BASE_COMMIT) > $(ECO_BASE_SOURCE)/.commit || exit 1; \
	fi
	$(MAKE) --no-print-directory -C $(ECO_BASE_SOURCE) syn layout-final DESIGN=$(DESIGN)
	echo "$(ECO_BASE_DEF_MD5_$(DESIGN))  $(ECO_START_DEF)" | md5sum --check
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	find $(ECO_BASE_RESULTS) -maxdepth 1 -type f -name '1_2_yosys.*' -exec cp -a {} $(LAYOUT_RESULTS)/ \;
	find $(ECO_BASE_RESULTS) -maxdepth 1 -type f ! -name '6_*' ! -name '1_2_yosys.*' \
	    -exec ln -sfn {} $(LAYOUT_RESULTS)/ \;
	find $(ECO_BASE_HOME)/reports/ihp-sg13g2/$(DESIGN)/base -maxdepth 1 -type f ! -name '6_*' \
	    -exec cp -a {} $(LAYOUT_REPORTS)/ \;
	find $(ECO_BASE_HOME)/logs/ihp-sg13g2/$(DESIGN)/base -maxdepth 1 -type f ! -name '6_*' \
	    -exec cp -a {} $(LAYOUT_LOGS)/ \;

# ------------------------------------------------------------------
# Change
# ------------------------------------------------------------------
# The change is written as the fill stage's database, from which the
# flow's last steps write the final netlist, DEF, SPEF and GDS. The layout
# has no metal fill, so there is none to redo.
layout-eco: eco-base
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_hold.tcl) ECO_START=$(ECO_BASE_RESULTS)/6_final.odb \
	    RUN_LOG_NAME_STEM=6_eco_hold
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(LAYOUT_RESULTS)/6_1_fill.sdc
	$(LAYOUT_MAKE) do-6_report do-gds
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_FINAL_DEF)
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_FINAL_GDS)

# The own checks compare the mask layers with release 1.3.
ifneq ($(ECO_BASE_COMMIT),)
own-checks: layout-layer-compare
endif

# ------------------------------------------------------------------
# Comparisons with release 1.3
# ------------------------------------------------------------------
# The mask layers whose shapes differ between the two GDS files, and the
# LEF abstract of each hand-off, which the change must leave as it was.
.PHONY: layout-layer-compare handoff-lef-compare

layout-layer-compare:
	test -s $(LAYOUT_FINAL_GDS)
	python3 scripts/gds_layer_compare.py $(ECO_START_DEF:.def=.gds) $(LAYOUT_FINAL_GDS) \
	    --report $(LAYOUT_REPORTS)/gds_layers.rpt

handoff-lef-compare:
	test -s $(HANDOFF_HOME)/$(DESIGN).lef
	$(MAKE) --no-print-directory -C $(ECO_BASE_SOURCE) handoff DESIGN=$(DESIGN)
	diff $(ECO_BASE_SOURCE)/$(BUILD_DIR)/handoff/$(DESIGN).lef $(HANDOFF_HOME)/$(DESIGN).lef \
	    > $(HANDOFF_HOME)/lef_against_1_3.diff && echo "LEF abstract equal to release 1.3"
