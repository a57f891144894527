# ------------------------------------------------------------------
# config.mk: layout flow settings of agraffe_isu
# ------------------------------------------------------------------
FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPOSITORY   := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))

export DESIGN_NAME     = agraffe_isu
export DESIGN_NICKNAME = agraffe_isu
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------
# Netlist, constraints and memories
# ------------------------------------------------------------------
export SDC_FILE = $(REPOSITORY)/constraints/func.sdc

SRAM_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(macro).lef)
export ADDITIONAL_GDS       = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(macro)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# The platform would add its pad cells when FOOTPRINT_TCL is set.
export LOAD_ADDITIONAL_FILES = 0

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# The outline is derived from the synthesis area in outline.py.
export DIE_AREA  := $(shell python3 $(FLOW_SCRIPTS)/outline.py die)
export CORE_AREA := $(shell python3 $(FLOW_SCRIPTS)/outline.py core)

export MAKE_TRACKS        = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_SCRIPTS)/fastroute.tcl
export FOOTPRINT_TCL      = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------
# Macros, rows and power grid
# ------------------------------------------------------------------
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO     = 20 20
export MACRO_CHANNEL        = 60
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/resize_post.tcl
export SCAN_CHAINS            = 8
export SCAN_CHAIN_LIMIT       = 1200
export TIE_FANOUT             = 8

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------
# Stage inputs that the flow does not track
# ------------------------------------------------------------------
LAYOUT_STAGES = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)

$(LAYOUT_STAGES)/2_1_floorplan.odb: $(FLOW_SCRIPTS)/outline.py $(FLOW_SCRIPTS)/tracks.tcl \
                                    $(FLOW_SCRIPTS)/fastroute.tcl $(FLOW_SCRIPTS)/scan_replace.tcl
$(LAYOUT_STAGES)/2_2_floorplan_macro.odb: $(FLOW_SCRIPTS)/pins.tcl
$(LAYOUT_STAGES)/3_3_place_gp.odb: $(FLOW_SCRIPTS)/global_place_post.tcl $(FLOW_SCRIPTS)/clock_controller.tcl \
                                   $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/tie_share.tcl
$(LAYOUT_STAGES)/3_4_place_resized.odb: $(FLOW_SCRIPTS)/resize_post.tcl
