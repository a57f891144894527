# ------------------------------------------------------------------
# eco.mk: metal-only change on the block's routed base
# ------------------------------------------------------------------
# Included by flow.mk when ECO names a change of eco/ (ECO=hold). The
# change's RTL is a copy of rtl/ with eco/$(ECO).patch applied, and its
# layout is the base's routed database with eco/$(ECO).tcl run on it.
ECO_PATCH  := eco/$(ECO).patch
ECO_SCRIPT := eco/$(ECO).tcl

ECO_BASE_HOME    := $(abspath $(BASE_BUILD_DIR))/flow
ECO_BASE_RESULTS := $(ECO_BASE_HOME)/results/ihp-sg13g2/$(DESIGN)/base
ECO_START_DEF    := $(ECO_BASE_HOME)/final.def

# routed DEF of release 1.3, on which the change script was written
ECO_BASE_DEF_MD5_agraffe_isu     := 9cabe0557818da212668f9f11ed9dd0f
ECO_BASE_DEF_MD5_agraffe_isu_2ch := 7b69994d5bf9b7b8c9e872f424181c9a

.PHONY: eco-source eco-base layout-eco

# ------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------
# The copy has the same relative paths as rtl/, and synthesis runs from
# its folder. A hunk that does not apply exactly fails the build.
eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/patched: $(ECO_PATCH) $(BASE_RTL)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/rtl
	ln -s $(abspath constraints) $(ECO_SOURCE)/constraints
	patch -d $(ECO_SOURCE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

$(RTL): $(ECO_SOURCE)/patched ;

# ------------------------------------------------------------------
# Base
# ------------------------------------------------------------------
# The base is built in its own folder and checked against the release
# 1.3 hash. It is built only when its folder holds no routed DEF, because
# the flow's last stage writes its GDS again with new header dates, which
# would replace a signed base GDS; the hash check refuses a stale base.
# Its stages up to routing are linked beside the change's build, so that
# the checks of placement and tree read them unchanged; nothing in the
# change writes them. The netlist and constraints of the first stage are
# copied. The finished stage is the change's own.
eco-base:
	test -s $(ECO_START_DEF) || $(MAKE) --no-print-directory syn layout-final DESIGN=$(DESIGN) ECO=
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
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) ECO_START=$(ECO_BASE_RESULTS)/6_final.odb \
	    RUN_LOG_NAME_STEM=6_eco_$(ECO)
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(LAYOUT_RESULTS)/6_1_fill.sdc
	$(LAYOUT_MAKE) do-6_report do-gds
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_FINAL_DEF)
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_FINAL_GDS)

# ------------------------------------------------------------------
# Comparisons with the base
# ------------------------------------------------------------------
# The mask layers whose shapes differ between the two GDS files, and the
# LEF abstract of each hand-off, which the change must leave as it was.
# The base's views are made when its build has none.
.PHONY: layout-layer-compare handoff-lef-compare

own-checks: layout-layer-compare handoff-lef-compare

layout-layer-compare:
	test -s $(LAYOUT_FINAL_GDS)
	python3 scripts/gds_layer_compare.py $(ECO_START_DEF:.def=.gds) $(LAYOUT_FINAL_GDS) \
	    --report $(LAYOUT_REPORTS)/gds_layers.rpt

handoff-lef-compare:
	test -s $(HANDOFF_HOME)/$(DESIGN).lef
	test -s $(BASE_BUILD_DIR)/handoff/$(DESIGN).lef \
	    || $(MAKE) --no-print-directory handoff DESIGN=$(DESIGN) ECO=
	diff $(BASE_BUILD_DIR)/handoff/$(DESIGN).lef $(HANDOFF_HOME)/$(DESIGN).lef \
	    > $(HANDOFF_HOME)/lef_against_base.diff && echo "LEF abstract equal to the base"
