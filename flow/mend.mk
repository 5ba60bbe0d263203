# ------------------------------------------------------------------------------
# mend.mk   Saturating sweep timer as an ECO on releases 1.2 and 1.4
# ------------------------------------------------------------------------------

# Releases 1.2.1 and 1.4.1 are releases 1.2 and 1.4 with the patches of
# eco/sweep_max. Each is an ECO on its base's final database, as release 1.1 is
# on 1.0, and is built in the folder mend of its base. The base's stages are
# read as they stand, and nothing here writes them.

MEND_BUILD     = $(GRADE_BUILD)/mend
MEND_PATCH_DIR = eco/sweep_max

# The repair after routing aims the ECO's own paths at a setup slack above
# the largest fill effect measured on the base's layout, since sign-off times
# no fill: 0.196 ns on a group's worst path of the 133 MHz grade (run g133-2),
# and 0.466 ns at one endpoint of release 1.4 (run fill-1.4).
ifeq ($(GRADE),133)
MEND_RELEASE      = 1.2.1
MEND_BASE         = 1.2
MEND_NAME         = $(TOP)_133_mend
MEND_DESIGN       = $(MEND_PATCH_DIR)/design_133.json
MEND_RTL_FROM     = $(ECO_SOURCE_DIR)
MEND_BENCH_FROM   = $(GRADE_BENCH_DIR)
MEND_BASE_STAMPS  = $(ECO_BUILD)/source.md5 $(BUILD)/g133/bench.md5
MEND_BASE_SOURCES = $(ECO_SOURCE_DONE) $(GRADE_BENCH_DONE)
MEND_SETUP_MARGIN = 0.2
else
MEND_RELEASE      = 1.4.1
MEND_BASE         = 1.4
MEND_NAME         = $(TOP)_compact_mend
MEND_DESIGN       = $(MEND_PATCH_DIR)/design_compact.json
MEND_RTL_FROM     = $(LP_SOURCE_DIR)
MEND_BENCH_FROM   = $(LP_SOURCE_DIR)
MEND_BASE_STAMPS  = $(LP_BUILD)/source.md5
MEND_BASE_SOURCES = $(LP_SOURCE_DONE)
MEND_SETUP_MARGIN = 0.5
endif

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The base's RTL, bench and cases are copied, and the patches are applied in
# this order. Any other patch in the folder stops the build, so that none is
# left out unseen. The 133 MHz grade's bench and cases are the grade's own
# copy, which holds its extra runs.
MEND_PATCH_ORDER  = rtl tb cases
MEND_PATCHES      = $(wildcard $(foreach part,$(MEND_PATCH_ORDER),$(MEND_PATCH_DIR)/$(part).patch))
MEND_PATCH_OTHERS = $(filter-out $(MEND_PATCHES),$(wildcard $(MEND_PATCH_DIR)/*.patch))
MEND_SOURCE_DIR   = $(MEND_BUILD)/source
MEND_SOURCE_DONE  = $(MEND_SOURCE_DIR)/.patched
MEND_SOURCE_NAME  = $(patsubst $(BUILD)/%,build/%,$(MEND_SOURCE_DIR))

# The design description names the copy under the default build folder.
# Synthesis reads the copy's RTL alone, and files outside it hold assertions
# for simulation.
MEND_RTL_FILES := $(filter $(MEND_SOURCE_DIR)/rtl/%,$(patsubst build/%,$(BUILD)/%,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("$(MEND_DESIGN)"))["files"]))')))

$(MEND_BUILD)/source.md5: FORCE $(MEND_BASE_SOURCES)
	$(if $(MEND_PATCH_OTHERS),$(error $(MEND_PATCH_OTHERS): only $(MEND_PATCH_ORDER:%=%.patch) are applied))
	$(call content_stamp,$(MEND_BASE_STAMPS) $(MEND_PATCHES) $(MEND_DESIGN),$(MEND_PATCH_ORDER))

# A hunk applied with fuzz or at an offset was written against other sources,
# so it fails here as a rejected hunk does. The copy gets a design description
# of its own, with paths into the copy relative to it and others absolute, for
# scripts that take a project folder.
$(MEND_SOURCE_DONE): $(MEND_BUILD)/source.md5 $(MEND_BASE_SOURCES)
	@rm -rf $(MEND_SOURCE_DIR) $(MEND_BUILD)/source.log && mkdir -p $(MEND_SOURCE_DIR)
	cp -R $(MEND_RTL_FROM)/rtl $(MEND_BENCH_FROM)/tb $(MEND_BENCH_FROM)/tests $(MEND_SOURCE_DIR)/
	@for file in $(MEND_PATCHES); do \
	    echo "patch -p1 < $$file" | tee -a $(MEND_BUILD)/source.log; \
	    patch -p1 -d $(MEND_SOURCE_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	        -i "$$(realpath -e $$file)" > $(MEND_BUILD)/source.next 2>&1; \
	    status=$$?; cat $(MEND_BUILD)/source.next | tee -a $(MEND_BUILD)/source.log; \
	    if [ $$status -ne 0 ]; then echo "mend-source: $$file does not apply"; exit 1; fi; \
	    if grep -q -E 'offset|fuzz' $(MEND_BUILD)/source.next; then \
	        echo "mend-source: $$file applies only at an offset or with fuzz"; exit 1; \
	    fi; \
	done
	@rm -f $(MEND_BUILD)/source.next
	@test -z "$$(find $(MEND_SOURCE_DIR) -name '*.rej' -o -name '*.orig')" \
	    || { echo "mend-source: rejected hunks in $(MEND_SOURCE_DIR)"; exit 1; }
	python3 -c 'import json, os, sys; \
	    prefix = sys.argv[2] + "/"; \
	    relocate = lambda name: name[len(prefix):] if name.startswith(prefix) else os.path.abspath(name); \
	    design = json.load(open(sys.argv[1])); \
	    design["files"] = [relocate(name) for name in design["files"]]; \
	    design["bench"]["files"] = [relocate(name) for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [relocate(name) for name in design["bench"]["data"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(MEND_DESIGN) $(MEND_SOURCE_NAME) $(MEND_SOURCE_DIR)/design.json
	@echo "mend-source: $(notdir $(MEND_PATCHES)) applied over the $(MEND_BASE) sources" | tee $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The patched RTL is synthesized by the released script with the grade's
# settings.
MEND_SYNTH_DIR     = $(MEND_BUILD)/synth
MEND_SYNTH_NETLIST = $(MEND_SYNTH_DIR)/$(TOP).v
MEND_EQUIV_DIR     = $(MEND_BUILD)/equiv

$(MEND_SYNTH_DIR)/inputs.md5: FORCE $(MEND_SOURCE_DONE)
	$(if $(MEND_RTL_FILES),,$(error $(MEND_DESIGN) names no RTL in $(MEND_SOURCE_NAME)))
	$(call content_stamp,$(MEND_RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW),$(SYNTH_VERSION) LANES=$(LANES) GRADE=$(GRADE))

$(MEND_SYNTH_NETLIST): $(MEND_SYNTH_DIR)/inputs.md5
	$(call synthesize,$(MEND_SYNTH_DIR),$(MEND_RTL_FILES))

# ------------------------------------------------------------------------------
# Cone patch
# ------------------------------------------------------------------------------

# The patch compares the base's synthesis netlist with the patched one and is
# written against the base's final netlist, as release 1.1's is.
MEND_PATCH_OUT   = $(MEND_BUILD)/patch
MEND_CONES_TCL   = $(MEND_PATCH_OUT)/cone_patch.tcl
MEND_PREFIX      = eco_
MEND_CONE_INPUTS = flow/eco_cones.py $(SYNTH_NETLIST) $(MEND_SYNTH_NETLIST) $(FINAL_NETLIST) \
                   $(CELL_LEF) $(SRAM_LEFS) $(CELL_LIB_SLOW)

$(MEND_PATCH_OUT)/inputs.md5: FORCE $(MEND_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FINAL_NETLIST) $(FINAL_DIR)/$(TOP).odb
	$(call content_stamp,$(MEND_CONE_INPUTS),$(MEND_PREFIX))

$(MEND_CONES_TCL): $(MEND_PATCH_OUT)/inputs.md5
	@rm -rf $(MEND_PATCH_OUT)/next && mkdir -p $(MEND_PATCH_OUT)/next
	python3 flow/eco_cones.py --top $(TOP) --prefix $(MEND_PREFIX) --out $(MEND_PATCH_OUT)/next \
	    --released $(SYNTH_NETLIST) --patched $(MEND_SYNTH_NETLIST) --final $(FINAL_NETLIST) \
	    --lef $(CELL_LEF) $(SRAM_LEFS) --liberty $(CELL_LIB_SLOW) > $(MEND_PATCH_OUT)/next/eco_cones.log 2>&1 \
	    || { tail -n 20 $(MEND_PATCH_OUT)/next/eco_cones.log; exit 1; }
	@find $(MEND_PATCH_OUT) -maxdepth 1 -type f ! -name inputs.md5 -delete
	@mv $(MEND_PATCH_OUT)/next/* $(MEND_PATCH_OUT)/ && rmdir $(MEND_PATCH_OUT)/next
	@grep -v '^eco_cones: endpoints' $(MEND_PATCH_OUT)/eco_cones.log
	@cat $(MEND_PATCH_OUT)/summary.txt

# The base's database with the patch sourced and checked, written as a DEF
# with the new cells unplaced and as a netlist for the equivalence proof.
# The planted faults are those of release 1.1's check (flow/eco_netlist.mk).
MEND_CHECK_DIR = $(MEND_PATCH_OUT)/check

.PHONY: mend-source mend-synth mend-equiv-synth mend-patch mend-patch-check mend-patch-check-fails mend-patch-equiv

mend-source: $(MEND_SOURCE_DONE)
mend-synth: $(MEND_SYNTH_NETLIST)
mend-patch: $(MEND_CONES_TCL)

mend-equiv-synth: $(MEND_SYNTH_NETLIST)
	$(call synth_equiv,$(MEND_EQUIV_DIR)/synth,$(MEND_SYNTH_NETLIST),$(MEND_RTL_FILES),$(MEND_SYNTH_DIR))

mend-patch-check: $(MEND_CONES_TCL)
	@rm -rf $(MEND_CHECK_DIR) && mkdir -p $(MEND_CHECK_DIR)
	$(call eco_patch_check,$(MEND_PATCH_OUT),$(MEND_CHECK_DIR)) || { grep -E '^(PASS|FAIL|eco_cones_check)' $(MEND_CHECK_DIR)/check.log; \
	    tail -n 5 $(MEND_CHECK_DIR)/check.log; exit 1; }
	@grep -E '^(PASS|FAIL|eco_cones_check)' $(MEND_CHECK_DIR)/check.log

# The driven net of the planted faults is a new flip-flop's reset net, as in
# release 1.1, or else the first released net that the patch reads, where the
# patch adds no flip-flop.
mend-patch-check-fails: ECO_PATCH_OUT = $(MEND_PATCH_OUT)
mend-patch-check-fails: ECO_FAULT_NET = $(or $(shell awk -F '\t' 'NR == 2 { print $$7 }' $(MEND_PATCH_OUT)/flip_flops.tsv),$(shell \
    awk -F '\t' 'NR == 2 { print $$1 }' $(MEND_PATCH_OUT)/nets_reused.tsv))
mend-patch-check-fails: $(MEND_CONES_TCL)
	@test -n "$(ECO_FAULT_CELL)" -a -n "$(ECO_FAULT_PIN)" -a -n "$(ECO_FAULT_NET)" \
	    || { echo "mend-patch-check-fails: no cell or net to plant faults on"; exit 1; }
	@echo "mend-patch-check-fails: faults on $(ECO_FAULT_CELL)/$(ECO_FAULT_PIN) and net $(ECO_FAULT_NET)"
	$(call eco_patch_fault,open_input,$(ECO_FAULT_OPEN),floating)
	$(call eco_patch_fault,wrong_source,$(ECO_FAULT_LOOP),pins)
	$(call eco_patch_fault,second_driver,$(ECO_FAULT_DRIVEN),drivers)
	$(call eco_patch_fault,unread_net,$(ECO_FAULT_UNREAD),loads)
	$(call eco_patch_fault,no_supply,$(ECO_FAULT_SUPPLY),supply)

mend-patch-equiv: mend-patch-check
	$(call layout_equiv,$(MEND_EQUIV_DIR)/patch,$(MEND_CHECK_DIR)/$(TOP).v,$(MEND_RTL_FILES),$(MEND_SYNTH_DIR))

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# The ECO's stages of release 1.1, on the base's final database
MEND_PLACE_DIR     = $(MEND_BUILD)/place
MEND_ROUTE_DIR     = $(MEND_BUILD)/route
MEND_REPAIR_DIR    = $(MEND_BUILD)/repair
MEND_FINAL_DIR     = $(MEND_BUILD)/final
MEND_GDS_DIR       = $(MEND_BUILD)/gds

MEND_NETS          = $(MEND_PLACE_DIR)/rerouted_nets.txt
MEND_FINAL_DEF     = $(MEND_FINAL_DIR)/$(TOP).def
MEND_FINAL_NETLIST = $(MEND_FINAL_DIR)/$(TOP).v
MEND_GDS           = $(MEND_GDS_DIR)/$(TOP).gds
MEND_MERGED_GDS    = $(MEND_GDS_DIR)/$(TOP).merged.gds

MEND_SCRIPTS       = $(TIMED_SCRIPTS) flow/eco_legalize.tcl

$(MEND_PLACE_DIR)/inputs.md5: FORCE
	$(call content_stamp,$(MEND_SCRIPTS) flow/eco_place.tcl,$(ROUTE_SETTINGS))

$(MEND_PLACE_DIR)/$(TOP).odb $(MEND_NETS) &: export ECO_CONE_PATCH := $(MEND_CONES_TCL)
$(MEND_PLACE_DIR)/$(TOP).odb $(MEND_NETS) &: export ECO_NETS_OUT := $(MEND_NETS)
$(MEND_PLACE_DIR)/$(TOP).odb $(MEND_NETS) &: $(MEND_PLACE_DIR)/inputs.md5 $(FINAL_DIR)/$(TOP).odb $(MEND_CONES_TCL)
	$(call layout_stage,flow/eco_place.tcl,$(FINAL_DIR)/$(TOP).odb,$(MEND_PLACE_DIR))
	@grep '^eco_place:' $(MEND_PLACE_DIR)/stage.log

$(MEND_ROUTE_DIR)/inputs.md5: FORCE
	$(call content_stamp,$(MEND_SCRIPTS) flow/eco_route.tcl,$(ROUTE_SETTINGS))

$(MEND_ROUTE_DIR)/$(TOP).odb: export ECO_NETS_IN := $(MEND_NETS)
$(MEND_ROUTE_DIR)/$(TOP).odb: $(MEND_ROUTE_DIR)/inputs.md5 $(MEND_PLACE_DIR)/$(TOP).odb $(MEND_NETS)
	$(call layout_stage,flow/eco_route.tcl,$(MEND_PLACE_DIR)/$(TOP).odb,$(MEND_ROUTE_DIR))
	@grep '^eco_route:' $(MEND_ROUTE_DIR)/stage.log

# The placement stage repairs slew and hold alone, so the ECO's paths are
# timed on the routed layout. The stages' own extraction reads the ECO's long
# new wires faster than sign-off does, so the parasitics are extracted as for
# the hand-off views, which read them slower. Where the ECO's paths miss the
# margin, only its own cells are sized and buffered, and their nets are routed
# again.
MEND_ROUTE_EXTRACT = $(MEND_ROUTE_DIR)/extract

$(MEND_ROUTE_EXTRACT)/slow.spef $(MEND_ROUTE_EXTRACT)/fast.spef &: $(MEND_ROUTE_DIR)/$(TOP).odb flow/extract.tcl
	@mkdir -p $(MEND_ROUTE_EXTRACT)
	DB_IN=$(MEND_ROUTE_DIR)/$(TOP).odb EXTRACT_DIR=$(MEND_ROUTE_EXTRACT) \
	    $(PNR) flow/extract.tcl > $(MEND_ROUTE_EXTRACT)/extract.log 2>&1 \
	    || { tail -n 20 $(MEND_ROUTE_EXTRACT)/extract.log; exit 1; }
	@grep '^extract: ' $(MEND_ROUTE_EXTRACT)/extract.log

$(MEND_REPAIR_DIR)/inputs.md5: FORCE
	$(call content_stamp,$(MEND_SCRIPTS) flow/eco_repair.tcl,$(ROUTE_SETTINGS) ECO_SETUP_MARGIN=$(MEND_SETUP_MARGIN))

$(MEND_REPAIR_DIR)/$(TOP).odb: export ECO_BASE_DEF := $(FINAL_DEF)
$(MEND_REPAIR_DIR)/$(TOP).odb: export ECO_SPEF_SLOW := $(MEND_ROUTE_EXTRACT)/slow.spef
$(MEND_REPAIR_DIR)/$(TOP).odb: export ECO_SPEF_FAST := $(MEND_ROUTE_EXTRACT)/fast.spef
$(MEND_REPAIR_DIR)/$(TOP).odb: export ECO_SETUP_MARGIN := $(MEND_SETUP_MARGIN)
$(MEND_REPAIR_DIR)/$(TOP).odb: $(MEND_REPAIR_DIR)/inputs.md5 $(MEND_ROUTE_DIR)/$(TOP).odb $(FINAL_DEF) \
        $(MEND_ROUTE_EXTRACT)/slow.spef $(MEND_ROUTE_EXTRACT)/fast.spef
	$(call layout_stage,flow/eco_repair.tcl,$(MEND_ROUTE_DIR)/$(TOP).odb,$(MEND_REPAIR_DIR))
	@grep '^eco_repair:' $(MEND_REPAIR_DIR)/stage.log

# The ECO keeps no routing layer of its own, so the supply nets' special
# wiring must equal the base's. The placement stage labels the base's timing
# 1.0, the release it was written for, and the summary gives the base's name.
$(MEND_FINAL_DIR)/inputs.md5: FORCE
	$(call content_stamp,flow/setup.tcl flow/modes.tcl flow/final.tcl flow/clock_tree.tcl flow/supply_wiring.py $(FUNC_SDC) $(SHIFT_SDC),GRADE=$(GRADE)$(REVISION))

$(MEND_FINAL_DIR)/$(TOP).odb $(MEND_FINAL_DEF) $(MEND_FINAL_NETLIST) &: $(MEND_FINAL_DIR)/inputs.md5 $(MEND_REPAIR_DIR)/$(TOP).odb $(FINAL_DEF)
	$(call layout_stage,flow/final.tcl,$(MEND_REPAIR_DIR)/$(TOP).odb,$(MEND_FINAL_DIR))
	@grep '^final:' $(MEND_FINAL_DIR)/stage.log
	python3 flow/supply_wiring.py --reference $(FINAL_DEF) --layout $(MEND_FINAL_DEF) \
	    > $(MEND_FINAL_DIR)/reports/supply_wiring.txt || { cat $(MEND_FINAL_DIR)/reports/supply_wiring.txt; exit 1; }
	@cat $(MEND_FINAL_DIR)/reports/supply_wiring.txt
	@{ echo "Placement"; echo; sed 's/^  1\.0 /  $(MEND_BASE) /' $(MEND_PLACE_DIR)/reports/eco_place_summary.txt; \
	   echo; echo "Routing"; echo; cat $(MEND_ROUTE_DIR)/reports/eco_route_summary.txt; \
	   echo; echo "Repair"; echo; cat $(MEND_REPAIR_DIR)/reports/eco_repair_summary.txt; \
	   echo; echo "Worst slack of the final views, release $(MEND_BASE) against $(MEND_RELEASE) (ns)"; echo; \
	   sed 's/^/  $(MEND_BASE)    /' $(FINAL_DIR)/reports/final_summary.txt; \
	   sed 's/^/  $(MEND_RELEASE)  /' $(MEND_FINAL_DIR)/reports/final_summary.txt; \
	   echo; tail -n 1 $(MEND_FINAL_DIR)/reports/supply_wiring.txt; } > $(MEND_FINAL_DIR)/reports/mend_summary.txt

# Merged and filled as the base's GDS, with the base's fill settings
$(MEND_GDS_DIR)/inputs.md5: FORCE
	$(call content_stamp,flow/gds_merge.py flow/fill.py,$(CELL_GDS) $(SRAM_GDS)$(if $(FILL_ARGS), FILL_ARGS=$(FILL_ARGS)))

$(MEND_GDS): $(MEND_GDS_DIR)/inputs.md5 $(MEND_FINAL_DEF)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $(MEND_FINAL_DEF) --top $(TOP) --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --out $(MEND_MERGED_GDS) > $(MEND_GDS_DIR)/merge.log 2>&1 || { tail -n 20 $(MEND_GDS_DIR)/merge.log; exit 1; }
	@grep '^gds_merge' $(MEND_GDS_DIR)/merge.log
	$(PYTHON_EXE) flow/fill.py --gds $(MEND_MERGED_GDS) --top $(TOP) --out $@ $(FILL_ARGS) \
	    > $(MEND_GDS_DIR)/fill.log 2>&1 || { tail -n 20 $(MEND_GDS_DIR)/fill.log; exit 1; }
	@grep '^fill' $(MEND_GDS_DIR)/fill.log

.PHONY: mend-place mend-route mend-repair mend-final mend-gds mend-handoff mend-views mend-equiv mend-check-floorplan mend-fourstate

mend-place: $(MEND_PLACE_DIR)/$(TOP).odb
mend-route: $(MEND_ROUTE_DIR)/$(TOP).odb
mend-repair: $(MEND_REPAIR_DIR)/$(TOP).odb
mend-final: $(MEND_FINAL_DEF)
mend-gds: $(MEND_GDS)

# Hand-off views and their committed copies, by the rules of flow/handoff.mk
mend-handoff: handoff-$(MEND_RELEASE)
mend-views: views-$(MEND_RELEASE)

mend-equiv: $(MEND_FINAL_NETLIST) $(MEND_SYNTH_NETLIST)
	$(call layout_equiv,$(MEND_EQUIV_DIR)/layout,$(MEND_FINAL_NETLIST),$(MEND_RTL_FILES),$(MEND_SYNTH_DIR))

# The base's floorplan targets, held on the ECO's final layout
mend-check-floorplan: $(MEND_FINAL_DEF)
	CHECK_DEF=$(MEND_FINAL_DEF) $(OPENROAD) flow/check_floorplan.tcl

# The review run starts in the copy's folder, so both paths are absolute.
mend-fourstate: $(MEND_SOURCE_DONE)
	SIM="$(SIM)" FOURSTATE_DIR=$(abspath $(MEND_BUILD)/fourstate) tools/fourstate.sh $(abspath $(MEND_SOURCE_DIR))

# ------------------------------------------------------------------------------
# Frozen table
# ------------------------------------------------------------------------------

.PHONY: mend-frozen mend-frozen-check mend-frozen-fails

# The released cells that the cone patch removes, committed and included by
# the ECO's configuration. The committed table must equal the one that the
# patch gives now, apart from the source path in its header.
MEND_FROZEN        = signoff/$(MEND_NAME).frozen.toml
MEND_FROZEN_WORK   = $(MEND_BUILD)/frozen
MEND_FROZEN_START  = $(patsubst $(BUILD)/%,build/%,$(FINAL_DEF))
MEND_FROZEN_REASON = the saturating sweep timer patch replaces these released gates of the sweep timer's cone, and they are removed with no load left
MEND_FROZEN_TABLE  = python3 flow/eco_frozen.py --start $(MEND_FROZEN_START) --reason "$(MEND_FROZEN_REASON)"

mend-frozen: $(MEND_CONES_TCL)
	$(MEND_FROZEN_TABLE) --removed $(MEND_PATCH_OUT)/cells_removed.tsv --output $(MEND_FROZEN)

mend-frozen-check: $(MEND_CONES_TCL)
	@mkdir -p $(MEND_FROZEN_WORK)
	$(MEND_FROZEN_TABLE) --removed $(MEND_PATCH_OUT)/cells_removed.tsv --output $(MEND_FROZEN_WORK)/$(notdir $(MEND_FROZEN))
	@diff -q -I '^# Generated by ' $(MEND_FROZEN_WORK)/$(notdir $(MEND_FROZEN)) $(MEND_FROZEN) > /dev/null \
	    || { echo "mend-frozen-check: $(MEND_FROZEN) differs from the cone patch's removed cells"; exit 1; }
	@echo "mend-frozen-check: $(MEND_FROZEN) matches the cone patch"

# Passes only when the comparison rejects a table made from a list that
# lacks its last removed cell.
mend-frozen-fails: $(MEND_CONES_TCL)
	@rm -rf $(MEND_FROZEN_WORK)/fails && mkdir -p $(MEND_FROZEN_WORK)/fails
	head -n -1 $(MEND_PATCH_OUT)/cells_removed.tsv > $(MEND_FROZEN_WORK)/fails/cells_removed.tsv
	$(MEND_FROZEN_TABLE) --removed $(MEND_FROZEN_WORK)/fails/cells_removed.tsv \
	    --output $(MEND_FROZEN_WORK)/fails/$(notdir $(MEND_FROZEN))
	@if diff -q -I '^# Generated by ' $(MEND_FROZEN_WORK)/fails/$(notdir $(MEND_FROZEN)) $(MEND_FROZEN) > /dev/null; then \
	    echo "mend-frozen-fails: a table without a removed cell passed"; exit 1; \
	fi
	@echo "as expected  the table without its last removed cell differs from $(MEND_FROZEN)"

# ------------------------------------------------------------------------------
# Release inputs and sustained run
# ------------------------------------------------------------------------------

.PHONY: mend-inputs mend-sustained

# What the ECO's sign-off runs read, built in the release's make call
mend-inputs: $(MEND_SOURCE_DONE) $(MEND_SYNTH_NETLIST) $(MEND_FINAL_DEF) $(MEND_FINAL_NETLIST) $(MEND_GDS) \
             $(HANDOFF_DIR_$(MEND_RELEASE))/MANIFEST.csv

# The base's sustained runs with the ECO's configuration. The power check
# simulates the workload on the ECO's final netlist, and the configuration
# reads the layout and the bench from build/, so this target runs with the
# default BUILD.
MEND_CONFIG           = signoff/$(MEND_NAME).toml
MEND_SUSTAINED_OUT    = $(BUILD)/signoff/sustained_$(MEND_RELEASE)
MEND_SUSTAINED_REPORT = runs/sustained_run_$(MEND_RELEASE).rst
MEND_SUSTAINED_RUN   ?= sustained-$(MEND_RELEASE)-1
MEND_SUSTAINED_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)

ifeq ($(GRADE),133)
mend-sustained: $(MEND_SOURCE_DONE) $(MEND_FINAL_DEF)
	signoff run $(MEND_CONFIG) --only $(SUSTAINED_133_CHECKS) --out $(MEND_SUSTAINED_OUT)/workload -j $(THREADS)
	signoff run $(MEND_CONFIG) -D variant=own_rate --only $(SUSTAINED_133_CHECKS) \
	    --out $(MEND_SUSTAINED_OUT)/own_rate -j $(THREADS)
	python3 scripts/sustained_report.py --dir $(MEND_SUSTAINED_OUT)/workload --own-rate $(MEND_SUSTAINED_OUT)/own_rate \
	    --run $(MEND_SUSTAINED_RUN) --commit $(MEND_SUSTAINED_COMMIT) --output $(MEND_SUSTAINED_REPORT) \
	    --target "make GRADE=133 mend-sustained"
else
mend-sustained: $(MEND_SOURCE_DONE) $(MEND_FINAL_DEF)
	signoff run $(MEND_CONFIG) --only lock,design,bench,power --out $(MEND_SUSTAINED_OUT) -j $(THREADS)
	python3 scripts/sustained_report.py --dir $(MEND_SUSTAINED_OUT) --run $(MEND_SUSTAINED_RUN) \
	    --commit $(MEND_SUSTAINED_COMMIT) --output $(MEND_SUSTAINED_REPORT) --target "make REVISION=compact mend-sustained"
endif
