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
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) LANES=$(LANES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@rm -f $@
	$(SYNTH) tools/synth.tcl top=$(TOP) lanes=$(LANES) threads=$(THREADS) \
	    out=$(SYNTH_DIR) sdc=$(FUNC_SDC) sdc_dir=$(SIGNOFF_HOME) \
	    $(addprefix lib=,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)) \
	    $(addprefix lef=,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)) \
	    $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/counts.txt

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

fourstate:
	SIM="$(SIM)" FOURSTATE_DIR=$(BUILD)/fourstate tools/fourstate.sh

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_LIBERTY = $(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW),'$(lib)'))

# $(call equiv_prepare,FOLDER,JOB TEMPLATE,REFERENCE OPTIONS) writes the
# reference of the RTL and the job; the netlist goes to FOLDER/in/netlist.v.
define equiv_prepare
	@rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_REF) --top $(TOP) $(addprefix --lib ,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)) \
	    -G LANES=$(LANES) --threads $(THREADS) $(3) \
	    -o $(1)/in/reference.v --findings $(1)/findings.txt \
	    $(RTL_FILES) > $(1)/reference.log 2>&1 \
	    || { tail -n 20 $(1)/reference.log; exit 1; }
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e "s|@HINTS@|$$(realpath -e $(SYNTH_DIR)/stages)|" -e 's|@THREADS@|$(THREADS)|' \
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
