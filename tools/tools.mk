# ------------------------------------------------------------------------------
# tools.mk   Command lines of synthesis, layout, simulation, equivalence
# ------------------------------------------------------------------------------

SYNTH     = gatesyn
SYNTH_REF = gatesyn ref
PNR       = laypnr -threads $(THREADS) -no_splash -exit
SIM       = poppy sim
EQUIV     = eqcheck

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The router estimates wires from its layer values alone unless it is given
# the kit's extraction rules, and without them it rated the clk tree 0.25 ns
# longer than extraction did. The layout stages from the clock tree on run
# this setting first.
PNR_STAGE_SETUP = set_extraction_rules_file $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The router's tree builder spends skew on timing unless a bound is given, and
# clocked the SRAMs up to 0.5 ns ahead of the flip-flops without one.
PNR_CTS_OPTIONS = -max_skew 0.1

export PNR_STAGE_SETUP PNR_CTS_OPTIONS

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)

$(SYNTH_DIR)/inputs.md5: FORCE
	$(if $(RTL_FILES),,$(error design.json lists no RTL files))
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) LANES=$(LANES) GRADE=$(GRADE))

# $(call synthesize,FOLDER,RTL FILES) writes FOLDER/$(TOP).v and its reports.
define synthesize
	@rm -f $(1)/$(TOP).v
	$(SYNTH) tools/synth.tcl top=$(TOP) lanes=$(LANES) threads=$(THREADS) \
	    out=$(1) sdc=$(FUNC_SDC) sdc_dir=$(SIGNOFF_HOME) \
	    $(addprefix lib=,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)) \
	    $(addprefix lef=,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)) \
	    $(2) > $(1)/synth.log 2>&1 \
	    || { tail -n 30 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(1)/synth.log || true
	@cat $(1)/counts.txt
endef

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

fourstate:
	SIM="$(SIM)" FOURSTATE_DIR=$(BUILD)/fourstate tools/fourstate.sh

# The same runs on the patched copy of release 1.1. The review run starts in
# the copy's folder, so both paths are absolute.
eco-fourstate: eco-source
	SIM="$(SIM)" FOURSTATE_DIR=$(abspath $(ECO_BUILD)/fourstate) tools/fourstate.sh $(abspath $(ECO_SOURCE_DIR))

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_LIBERTY = $(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW),'$(lib)'))

# $(call equiv_prepare,FOLDER,JOB TEMPLATE,REFERENCE OPTIONS[,RTL FILES,SYNTHESIS
# FOLDER]) writes the reference of the RTL and the job; the netlist goes to
# FOLDER/in/netlist.v. The released RTL and synthesis run are the default.
define equiv_prepare
	@rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_REF) --top $(TOP) $(addprefix --lib ,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)) \
	    -G LANES=$(LANES) --threads $(THREADS) $(3) \
	    -o $(1)/in/reference.v --findings $(1)/findings.txt \
	    $(if $(4),$(4),$(RTL_FILES)) > $(1)/reference.log 2>&1 \
	    || { tail -n 20 $(1)/reference.log; exit 1; }
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e "s|@HINTS@|$$(realpath -e $(if $(5),$(5),$(SYNTH_DIR))/stages)|" -e 's|@THREADS@|$(THREADS)|' \
	    $(2) > $(1)/job.yaml
endef

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with its inputs one level down. Only exit 0
# is a proof.
define equiv_run
	folder=$$(realpath -e $(1)) && cd "$$folder" || exit 1; \
	    $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -n 12 eqcheck.log; echo "eqcheck exit $$status"; exit $$status
endef

equiv-synth: $(SYNTH_NETLIST)
	$(call equiv_prepare,$(EQUIV_DIR)/synth,tools/eqcheck_synth.yaml,)
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/netlist.v
	$(call equiv_run,$(EQUIV_DIR)/synth)

# The scan chains drive scan_out, which the RTL ties low, so both sides lose
# that port and scan_en is held low. The final netlist is compared unless
# EQUIV_NETLIST names another layout's.
EQUIV_NETLIST ?= $(FINAL_NETLIST)

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(call equiv_prepare,$(EQUIV_DIR)/layout,tools/eqcheck_place.yaml,--remove-port scan_out)
	tclsh tools/drop_outputs.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/layout/in/netlist.v $(TOP) scan_out
	$(call equiv_run,$(EQUIV_DIR)/layout)

# ------------------------------------------------------------------------------
# Release 1.1 ECO
# ------------------------------------------------------------------------------

# The Makefile names the same folder after this file is read.
ECO_BUILD         ?= $(BUILD)/r1.1
ECO_SYNTH_DIR      = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST  = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_EQUIV_DIR      = $(ECO_BUILD)/equiv

# The patched RTL is synthesized by the released script with the released
# settings. ECO_RTL_FILES and the prerequisite on the patched sources come
# from flow/eco_netlist.mk.
$(ECO_SYNTH_DIR)/inputs.md5: FORCE
	$(if $(ECO_RTL_FILES),,$(error eco/design.json lists no RTL files))
	$(call content_stamp,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW),$(SYNTH_VERSION) LANES=$(LANES))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.md5
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

.PHONY: eco-equiv-synth eco-equiv eco-fourstate

eco-equiv-synth: $(ECO_SYNTH_NETLIST)
	$(call equiv_prepare,$(ECO_EQUIV_DIR)/synth,tools/eqcheck_synth.yaml,,$(ECO_RTL_FILES),$(ECO_SYNTH_DIR))
	cp $(ECO_SYNTH_NETLIST) $(ECO_EQUIV_DIR)/synth/in/netlist.v
	$(call equiv_run,$(ECO_EQUIV_DIR)/synth)

# A layout netlist of the ECO against the patched RTL, as equiv does for the
# release. ECO_EQUIV_NETLIST may name another layout's netlist, and
# ECO_EQUIV_FOLDER the job's folder.
ECO_EQUIV_NETLIST ?= $(ECO_BUILD)/final/$(TOP).v
ECO_EQUIV_FOLDER  ?= $(ECO_EQUIV_DIR)/layout

eco-equiv: $(ECO_EQUIV_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call equiv_prepare,$(ECO_EQUIV_FOLDER),tools/eqcheck_place.yaml,--remove-port scan_out,$(ECO_RTL_FILES),$(ECO_SYNTH_DIR))
	tclsh tools/drop_outputs.tcl $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_FOLDER)/in/netlist.v $(TOP) scan_out
	$(call equiv_run,$(ECO_EQUIV_FOLDER))

# Both proofs for the ECOs of flow/mend.mk, each against its own RTL and
# synthesis: $(call synth_equiv,FOLDER,NETLIST,RTL FILES,SYNTHESIS FOLDER) and
# $(call layout_equiv,FOLDER,NETLIST,RTL FILES,SYNTHESIS FOLDER).
define synth_equiv
	$(call equiv_prepare,$(1),tools/eqcheck_synth.yaml,,$(3),$(4))
	cp $(2) $(1)/in/netlist.v
	$(call equiv_run,$(1))
endef

define layout_equiv
	$(call equiv_prepare,$(1),tools/eqcheck_place.yaml,--remove-port scan_out,$(3),$(4))
	tclsh tools/drop_outputs.tcl $(2) $(1)/in/netlist.v $(TOP) scan_out
	$(call equiv_run,$(1))
endef

# ------------------------------------------------------------------------------
# Power estimate before routing
# ------------------------------------------------------------------------------

POWER_DIR = $(BUILD)/power

# The workload run of the 1.1 bench at RTL, as sign-off runs it, dumps the
# ports alone. REVISION=lp runs the patched 1.3 sources into a dump of its own,
# which must equal the 1.1 dump at the ports.
WORKLOAD_DESIGN ?= $(if $(filter lp,$(REVISION)),lp/design.json,eco/design.json)
WORKLOAD_SOURCE  = $(if $(filter lp,$(REVISION)),$(BUILD)/lp/source,$(ECO_BUILD)/source)
WORKLOAD_VCD    ?= $(POWER_DIR)/workload_ports$(if $(filter lp,$(REVISION)),_lp).vcd
WORKLOAD_PERIOD ?= 8.695

workload_key = $(patsubst build/%,$(BUILD)/%,$(shell python3 -c \
    'import json; design = json.load(open("$(WORKLOAD_DESIGN)")); print(" ".join($(1)))'))

WORKLOAD_RTL   ?= $(call workload_key,design["files"])
WORKLOAD_BENCH ?= $(call workload_key,design["bench"]["files"])
WORKLOAD_CASES ?= $(call workload_key,design["bench"]["data"])
SRAM_MODELS     = $(KIT)/sg13g2_sram/verilog
WORKLOAD_FILES  = $(WORKLOAD_RTL) $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(foreach macro,$(MACROS),$(SRAM_MODELS)/$(macro).v) \
                  $(wildcard $(WORKLOAD_SOURCE)/tb/cells/*.v) $(WORKLOAD_BENCH) tools/workload_ports.sv

$(WORKLOAD_VCD:.vcd=.md5): FORCE $(WORKLOAD_SOURCE)/.patched
	$(if $(filter 115,$(GRADE)),,$(error workload-vcd runs the 115 MHz bench only))
	$(call content_stamp,$(WORKLOAD_FILES) $(sort $(shell find $(WORKLOAD_CASES) -type f)) tools/workload_vcd.sh,$(WORKLOAD_PERIOD))

$(WORKLOAD_VCD): $(WORKLOAD_VCD:.vcd=.md5)
	SIM="$(SIM)" PERIOD_NS=$(WORKLOAD_PERIOD) tools/workload_vcd.sh $@ $(WORKLOAD_FILES)

# Both dumps must hold the same port values after their date and version
# lines. WORKLOAD_MATCH names the two dumps.
WORKLOAD_MATCH ?= $(POWER_DIR)/workload_ports.vcd $(POWER_DIR)/workload_ports_lp.vcd

workload-vcd-match:
	@for dump in $(WORKLOAD_MATCH); do test -s $$dump || { echo "workload-vcd-match: no $$dump"; exit 1; }; done
	@set -- $(WORKLOAD_MATCH); \
	    if [ "$$(sed 1,2d $$1 | md5sum)" = "$$(sed 1,2d $$2 | md5sum)" ]; then \
	        echo "workload-vcd-match: $$1 and $$2 hold the same port values"; \
	    else \
	        echo "workload-vcd-match: $$1 and $$2 differ at the ports"; exit 1; \
	    fi

# The estimate reads a stage's database as it stands and never rebuilds it,
# at the typical corner of sign-off's power check.
ESTIMATE_DB         ?= $(CTS_DIR)/$(TOP).odb
ESTIMATE_NAME       ?= $(subst /,_,$(patsubst $(BUILD)/%/$(TOP).odb,%,$(ESTIMATE_DB)))
ESTIMATE_DIR        ?= $(POWER_DIR)/$(ESTIMATE_NAME)
CELL_LIB_TYPICAL     = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIBS_TYPICAL    = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

.PHONY: workload-vcd workload-vcd-match power-estimate

workload-vcd: $(WORKLOAD_VCD)

power-estimate: $(WORKLOAD_VCD)
	@test -s $(ESTIMATE_DB) || { echo "power-estimate: no database $(ESTIMATE_DB)"; exit 1; }
	@rm -rf $(ESTIMATE_DIR) && mkdir -p $(ESTIMATE_DIR)
	DB_IN=$(ESTIMATE_DB) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
	    CELL_LIB_TYPICAL=$(CELL_LIB_TYPICAL) SRAM_LIBS_TYPICAL="$(SRAM_LIBS_TYPICAL)" \
	    WORKLOAD_VCD=$(WORKLOAD_VCD) ESTIMATE_DIR=$(ESTIMATE_DIR) \
	    $(PNR) tools/power_estimate.tcl > $(ESTIMATE_DIR)/estimate.log 2>&1 \
	    || { tail -n 30 $(ESTIMATE_DIR)/estimate.log; exit 1; }
	@cat $(ESTIMATE_DIR)/summary.txt
