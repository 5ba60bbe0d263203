# ------------------------------------------------------------------------------
# flow.mk   Layout stages, GDS merge, floorplan check and picture
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

# floorplan: the halo is given for the sides and the pin edge, the corridor
# holds one 0.42 um track for each of the 72 pass-through bits, and the
# utilization may stray from the plan by the span, in points
CORE_WIDTH        ?= 1981.92
CORE_HEIGHT       ?= 1239.84
MACRO_PLACE_HALO  ?= 10 20
MACRO_CHANNEL     ?= 40
PASS_CORRIDOR     ?= 30.24
PASS_STAGE_REACH  ?= 150
UTILIZATION_PLAN  ?= 46
UTILIZATION_SPAN  ?= 4

# scan: the scan_en tree may be one level deeper than the ceil(log8(enables))
# levels of a full tree of fanout 8, which gives 6 from 4,097 to 32,768 enables
SCAN_CHAINS       ?= 8
SCAN_ENABLE_DEPTH ?= 6

# placement
PLACE_DENSITY     ?= 0.55
GPL_TIMING_DRIVEN ?= 1
SETUP_MARGIN      ?= 0.0

# clock tree: the hold margin applies at the SRAM inputs alone, and the delay
# cell holds back the aclk tree
CTS_CLUSTER_SIZE  ?= 8
TREE_BUFFERS       = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_BUFFERS       ?= $(TREE_BUFFERS)
CTS_ROOT_BUFFER   ?= sg13g2_buf_16
RECOVER_POWER_MARGIN ?=
HOLD_SLACK_MARGIN ?= 0.1
CLOCK_DELAY_CELL  ?= sg13g2_buf_2

# clock tree: SKEW_PLAN, where given, lists the items of planned clock skew
# that SKEW_SCRIPT applies to the built tree before timing repair
# (sram_read_early, sample_read_late)
SKEW_PLAN         ?=
SKEW_SCRIPT        = flow/skew.tcl

# routing
MIN_ROUTING_LAYER ?= Metal2
MAX_ROUTING_LAYER ?= TopMetal1

FLOW_HOME ?= /opt/orfs/flow

export TOP FLOW_HOME
export TECH_LEF CELL_LEF SRAM_LEFS CELL_LIB_SLOW CELL_LIB_FAST SRAM_LIBS_SLOW SRAM_LIBS_FAST
export CORE_WIDTH CORE_HEIGHT MACRO_PLACE_HALO MACRO_CHANNEL PASS_CORRIDOR PASS_STAGE_REACH
export UTILIZATION_PLAN UTILIZATION_SPAN SCAN_CHAINS SCAN_ENABLE_DEPTH PLACE_DENSITY GPL_TIMING_DRIVEN SETUP_MARGIN
export CTS_CLUSTER_SIZE CTS_BUFFERS CTS_ROOT_BUFFER RECOVER_POWER_MARGIN HOLD_SLACK_MARGIN CLOCK_DELAY_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export SPEED_GRADE PIN_LEF PIN_ORDER_LEF MACRO_PLAN SKEW_PLAN

OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

FLOORPLAN_DIR  = $(GRADE_BUILD)/floorplan
SCAN_DIR       = $(GRADE_BUILD)/scan
PDN_DIR        = $(GRADE_BUILD)/pdn
PLACE_DIR      = $(GRADE_BUILD)/place
CTS_DIR        = $(GRADE_BUILD)/cts
ROUTE_DIR      = $(GRADE_BUILD)/route
ECO_DIR        = $(GRADE_BUILD)/eco
FINAL_DIR      = $(GRADE_BUILD)/final
GDS_DIR        = $(GRADE_BUILD)/gds

PLACE_DEF      = $(PLACE_DIR)/$(TOP).def
PLACE_NETLIST  = $(PLACE_DIR)/$(TOP).v
PICTURE        = doc/images/placed$(GRADE_SUFFIX).png
ROUTED_PICTURE = doc/images/routed$(GRADE_SUFFIX).png

SHIFT_SDC      = constraints/shift.sdc

FINAL_DEF      = $(FINAL_DIR)/$(TOP).def
FINAL_NETLIST  = $(FINAL_DIR)/$(TOP).v
GDS            = $(GDS_DIR)/$(TOP).gds
MERGED_GDS     = $(GDS_DIR)/$(TOP).merged.gds

# The cells' layout comes from the flow's platform and the SRAMs' from the
# kit, as their LEF views do.
CELL_GDS       = $(PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_GDS       = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP      = $(PLATFORM)/sg13g2.map
PYTHON_EXE    ?= python3

FLOORPLAN_SETTINGS = $(CORE_WIDTH) $(CORE_HEIGHT) $(MACRO_PLACE_HALO) $(PASS_CORRIDOR) $(PASS_STAGE_REACH) GRADE=$(GRADE)$(REVISION)
PLACE_SETTINGS     = $(SCAN_CHAINS) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(SETUP_MARGIN) GRADE=$(GRADE)$(REVISION)
CTS_SETTINGS       = $(CTS_CLUSTER_SIZE) $(HOLD_SLACK_MARGIN) $(CLOCK_DELAY_CELL) $(PNR_STAGE_SETUP) $(PNR_CTS_OPTIONS) \
                     GRADE=$(GRADE)$(REVISION) SKEW_PLAN=$(SKEW_PLAN)$(TREE_SETTINGS)

# The tree's buffers and the power recovery enter the stamp only where they
# differ from the released settings, so that no released stage is redone.
TREE_SETTINGS = $(if $(RECOVER_POWER_MARGIN)$(subst $(TREE_BUFFERS),,$(CTS_BUFFERS))$(subst sg13g2_buf_16,,$(CTS_ROOT_BUFFER)), \
                CTS_BUFFERS=$(CTS_BUFFERS) CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) RECOVER_POWER_MARGIN=$(RECOVER_POWER_MARGIN))
ROUTE_SETTINGS     = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SETUP_MARGIN) $(HOLD_SLACK_MARGIN) $(PNR_STAGE_SETUP) \
                     GRADE=$(GRADE)$(REVISION)
TIMED_SCRIPTS      = flow/setup.tcl flow/modes.tcl flow/margins.tcl $(FUNC_SDC) $(SHIFT_SDC)

# $(call layout_stage,SCRIPT,DATABASE IN,FOLDER) runs one stage of the router
# on the database of the stage before, or on the netlist where there is none.
# Each stage leaves a database for the router and a DEF for the open tools.
define layout_stage
	@mkdir -p $(3)/reports
	NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) DB_IN=$(2) \
	    DB_OUT=$(3)/$(TOP).odb DEF_OUT=$(3)/$(TOP).def NETLIST_OUT=$(3)/$(TOP).v \
	    REPORTS_DIR=$(3)/reports \
	    $(PNR) $(1) > $(3)/stage.log 2>&1 \
	    || { tail -n 30 $(3)/stage.log; exit 1; }
endef

$(FLOORPLAN_DIR)/inputs.md5: FORCE
	$(call content_stamp,flow/setup.tcl flow/floorplan.tcl $(FUNC_SDC) $(PIN_LEF) $(PIN_ORDER_LEF) $(MACRO_PLAN),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.md5 $(SYNTH_NETLIST)
	$(call layout_stage,flow/floorplan.tcl,,$(FLOORPLAN_DIR))

$(SCAN_DIR)/inputs.md5: FORCE
	$(call content_stamp,flow/setup.tcl flow/scan.tcl,)

$(SCAN_DIR)/$(TOP).odb: $(SCAN_DIR)/inputs.md5 $(FLOORPLAN_DIR)/$(TOP).odb
	$(call layout_stage,flow/scan.tcl,$(FLOORPLAN_DIR)/$(TOP).odb,$(SCAN_DIR))

$(PDN_DIR)/inputs.md5: FORCE
	$(call content_stamp,flow/setup.tcl flow/pdn.tcl,)

$(PDN_DIR)/$(TOP).odb: $(PDN_DIR)/inputs.md5 $(SCAN_DIR)/$(TOP).odb
	$(call layout_stage,flow/pdn.tcl,$(SCAN_DIR)/$(TOP).odb,$(PDN_DIR))

$(PLACE_DIR)/inputs.md5: FORCE
	$(call content_stamp,flow/setup.tcl flow/place.tcl flow/stitch.tcl flow/scan_enable.tcl,$(PLACE_SETTINGS))

$(PLACE_DIR)/$(TOP).odb $(PLACE_DEF) $(PLACE_NETLIST) &: $(PLACE_DIR)/inputs.md5 $(PDN_DIR)/$(TOP).odb
	$(call layout_stage,flow/place.tcl,$(PDN_DIR)/$(TOP).odb,$(PLACE_DIR))
	@cat $(PLACE_DIR)/reports/place_summary.txt

$(CTS_DIR)/inputs.md5: FORCE
	$(call content_stamp,$(TIMED_SCRIPTS) flow/cts.tcl flow/clock_tree.tcl $(SKEW_SCRIPT),$(CTS_SETTINGS))

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/inputs.md5 $(PLACE_DIR)/$(TOP).odb
	$(call layout_stage,flow/cts.tcl,$(PLACE_DIR)/$(TOP).odb,$(CTS_DIR))

$(ROUTE_DIR)/inputs.md5: FORCE
	$(call content_stamp,$(TIMED_SCRIPTS) flow/route.tcl flow/antennas.tcl,$(ROUTE_SETTINGS))

$(ROUTE_DIR)/$(TOP).odb: $(ROUTE_DIR)/inputs.md5 $(CTS_DIR)/$(TOP).odb
	$(call layout_stage,flow/route.tcl,$(CTS_DIR)/$(TOP).odb,$(ROUTE_DIR))

$(ECO_DIR)/inputs.md5: FORCE
	$(call content_stamp,$(TIMED_SCRIPTS) flow/eco.tcl flow/antennas.tcl,$(ROUTE_SETTINGS))

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.md5 $(ROUTE_DIR)/$(TOP).odb
	$(call layout_stage,flow/eco.tcl,$(ROUTE_DIR)/$(TOP).odb,$(ECO_DIR))
	@grep '^eco:' $(ECO_DIR)/stage.log

$(FINAL_DIR)/inputs.md5: FORCE
	$(call content_stamp,flow/setup.tcl flow/modes.tcl flow/final.tcl flow/clock_tree.tcl $(FUNC_SDC) $(SHIFT_SDC),GRADE=$(GRADE)$(REVISION))

$(FINAL_DIR)/$(TOP).odb $(FINAL_DEF) $(FINAL_NETLIST) &: $(FINAL_DIR)/inputs.md5 $(ECO_DIR)/$(TOP).odb
	$(call layout_stage,flow/final.tcl,$(ECO_DIR)/$(TOP).odb,$(FINAL_DIR))
	@grep '^final:' $(FINAL_DIR)/stage.log

# FILL_ARGS, where given, are further options of the fill.
FILL_ARGS ?=

$(GDS_DIR)/inputs.md5: FORCE
	$(call content_stamp,flow/gds_merge.py flow/fill.py,$(CELL_GDS) $(SRAM_GDS)$(if $(FILL_ARGS), FILL_ARGS=$(FILL_ARGS)))

# The merge stops on a master without a layout, so no GDS is left then. Fill
# is drawn into the merged layout, and only the filled GDS takes the block's
# name.
$(GDS): $(GDS_DIR)/inputs.md5 $(FINAL_DEF)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $(FINAL_DEF) --top $(TOP) --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --out $(MERGED_GDS) > $(GDS_DIR)/merge.log 2>&1 || { tail -n 20 $(GDS_DIR)/merge.log; exit 1; }
	@grep '^gds_merge' $(GDS_DIR)/merge.log
	$(PYTHON_EXE) flow/fill.py --gds $(MERGED_GDS) --top $(TOP) --out $@ $(FILL_ARGS) \
	    > $(GDS_DIR)/fill.log 2>&1 || { tail -n 20 $(GDS_DIR)/fill.log; exit 1; }
	@grep '^fill' $(GDS_DIR)/fill.log

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: floorplan place cts route eco final gds check-floorplan check-floorplan-fails check-flow-fails picture
.PHONY: routed-picture scan-enable-report

floorplan: $(PDN_DIR)/$(TOP).odb
place: $(PLACE_DEF)
cts: $(CTS_DIR)/$(TOP).odb
route: $(ROUTE_DIR)/$(TOP).odb
eco: $(ECO_DIR)/$(TOP).odb
final: $(FINAL_DEF)
gds: $(GDS)

check-floorplan: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) $(OPENROAD) flow/check_floorplan.tcl

# Passes only when the check rejects each planted fault.
check-floorplan-fails: $(PLACE_DEF)
	OPENROAD="$(OPENROAD)" flow/check_floorplan_fails.sh $(PLACE_DEF) $(GRADE_BUILD)/check_floorplan_fails

# Passes only when the flow through placement stops on each planted fault.
check-flow-fails: $(PLACE_DEF)
	PNR="$(PNR)" flow/flow_gates_fails.sh $(GRADE_BUILD) $(GRADE_BUILD)/check_flow_fails

# Paths, wires and crowding at the tap store's pins on the placed layout, by
# which the tap store's place in the compact outline is judged
REACH_DEF   ?= $(PLACE_DEF)
REACH_MACRO ?= u_tap.u_macro

.PHONY: macro-reach

macro-reach: $(REACH_DEF)
	REACH_DEF=$(REACH_DEF) REACH_MACRO=$(REACH_MACRO) SDC_FILE=$(FUNC_SDC) $(OPENROAD) flow/macro_reach.tcl \
	    > $(PLACE_DIR)/macro_reach.log 2>&1 || { tail -n 20 $(PLACE_DIR)/macro_reach.log; exit 1; }
	@grep '^macro_reach:' $(PLACE_DIR)/macro_reach.log

picture: $(PICTURE)

$(PICTURE): $(PLACE_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl \
	    > $(PLACE_DIR)/picture.log 2>&1 || { tail -n 20 $(PLACE_DIR)/picture.log; exit 1; }

routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl \
	    > $(FINAL_DIR)/picture.log 2>&1 || { tail -n 20 $(FINAL_DIR)/picture.log; exit 1; }

# The scan_en tree on the final layout in mode shift, one session a corner.
# SCAN_ENABLE_SPEF_SLOW and _FAST may name sign-off's parasitics of each
# corner in place of the final stage's own extraction.
SCAN_ENABLE_DIR        = $(GRADE_BUILD)/scan_enable
SCAN_ENABLE_SPEF_SLOW ?= $(FINAL_DIR)/$(TOP).spef
SCAN_ENABLE_SPEF_FAST ?= $(FINAL_DIR)/$(TOP).spef

scan-enable-report: $(FINAL_DEF)
	@rm -rf $(SCAN_ENABLE_DIR) && mkdir -p $(SCAN_ENABLE_DIR)
	@for corner in slow fast; do \
	    spef=$(SCAN_ENABLE_SPEF_SLOW); [ $$corner = fast ] && spef=$(SCAN_ENABLE_SPEF_FAST); \
	    SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_DEF=$(FINAL_DEF) SCAN_ENABLE_SPEF=$$spef \
	        SHIFT_SDC_FILE=$(SHIFT_SDC) SCAN_ENABLE_REPORT=$(SCAN_ENABLE_DIR)/$$corner.rpt \
	        $(OPENROAD) flow/scan_enable_report.tcl > $(SCAN_ENABLE_DIR)/$$corner.log 2>&1 \
	        || { tail -n 20 $(SCAN_ENABLE_DIR)/$$corner.log; exit 1; }; \
	    cat $(SCAN_ENABLE_DIR)/$$corner.rpt; echo; \
	done
