# ------------------------------------------------------------------------------
# eco_layout.mk   Layout stages of the ECO on the 1.0 database
# ------------------------------------------------------------------------------

# The ECO starts from the released final database and changes only what the
# cone patch asks for. Each stage is redone by content, as the released ones.

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# The cone patch (ECO_PATCH_TCL) comes from the netlist stages of the ECO.
ECO_PLACE_DIR     = $(ECO_BUILD)/place
ECO_ROUTE_DIR     = $(ECO_BUILD)/route
ECO_FINAL_DIR     = $(ECO_BUILD)/final
ECO_GDS_DIR       = $(ECO_BUILD)/gds

ECO_NETS          = $(ECO_PLACE_DIR)/rerouted_nets.txt
ECO_FINAL_DEF     = $(ECO_FINAL_DIR)/$(TOP).def
ECO_FINAL_NETLIST = $(ECO_FINAL_DIR)/$(TOP).v
ECO_GDS           = $(ECO_GDS_DIR)/$(TOP).gds
ECO_MERGED_GDS    = $(ECO_GDS_DIR)/$(TOP).merged.gds

ECO_SCRIPTS       = $(TIMED_SCRIPTS) flow/eco_legalize.tcl

$(ECO_PLACE_DIR)/inputs.md5: FORCE
	$(call content_stamp,$(ECO_SCRIPTS) flow/eco_place.tcl,$(ROUTE_SETTINGS))

$(ECO_PLACE_DIR)/$(TOP).odb $(ECO_NETS) &: export ECO_CONE_PATCH := $(ECO_PATCH_TCL)
$(ECO_PLACE_DIR)/$(TOP).odb $(ECO_NETS) &: export ECO_NETS_OUT := $(ECO_NETS)
$(ECO_PLACE_DIR)/$(TOP).odb $(ECO_NETS) &: $(ECO_PLACE_DIR)/inputs.md5 $(FINAL_DIR)/$(TOP).odb $(ECO_PATCH_TCL)
	$(call layout_stage,flow/eco_place.tcl,$(FINAL_DIR)/$(TOP).odb,$(ECO_PLACE_DIR))
	@grep '^eco_place:' $(ECO_PLACE_DIR)/stage.log

$(ECO_ROUTE_DIR)/inputs.md5: FORCE
	$(call content_stamp,$(ECO_SCRIPTS) flow/eco_route.tcl,$(ROUTE_SETTINGS))

$(ECO_ROUTE_DIR)/$(TOP).odb: export ECO_NETS_IN := $(ECO_NETS)
$(ECO_ROUTE_DIR)/$(TOP).odb: $(ECO_ROUTE_DIR)/inputs.md5 $(ECO_PLACE_DIR)/$(TOP).odb $(ECO_NETS)
	$(call layout_stage,flow/eco_route.tcl,$(ECO_PLACE_DIR)/$(TOP).odb,$(ECO_ROUTE_DIR))
	@grep '^eco_route:' $(ECO_ROUTE_DIR)/stage.log

# The final views come from the released final script. The supply nets'
# special wiring must then equal the release's, since the ECO keeps no
# routing layer of its own.
$(ECO_FINAL_DIR)/inputs.md5: FORCE
	$(call content_stamp,flow/setup.tcl flow/modes.tcl flow/final.tcl flow/clock_tree.tcl flow/supply_wiring.py $(FUNC_SDC) $(SHIFT_SDC),)

$(ECO_FINAL_DIR)/$(TOP).odb $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) &: $(ECO_FINAL_DIR)/inputs.md5 $(ECO_ROUTE_DIR)/$(TOP).odb $(FINAL_DEF)
	$(call layout_stage,flow/final.tcl,$(ECO_ROUTE_DIR)/$(TOP).odb,$(ECO_FINAL_DIR))
	@grep '^final:' $(ECO_FINAL_DIR)/stage.log
	python3 flow/supply_wiring.py --reference $(FINAL_DEF) --layout $(ECO_FINAL_DEF) \
	    > $(ECO_FINAL_DIR)/reports/supply_wiring.txt || { cat $(ECO_FINAL_DIR)/reports/supply_wiring.txt; exit 1; }
	@cat $(ECO_FINAL_DIR)/reports/supply_wiring.txt
	@{ echo "Placement"; echo; cat $(ECO_PLACE_DIR)/reports/eco_place_summary.txt; \
	   echo; echo "Routing"; echo; cat $(ECO_ROUTE_DIR)/reports/eco_route_summary.txt; \
	   echo; echo "Worst slack of the final views, release 1.0 against the ECO (ns)"; echo; \
	   sed 's/^/  1.0  /' $(FINAL_DIR)/reports/final_summary.txt; \
	   sed 's/^/  eco  /' $(ECO_FINAL_DIR)/reports/final_summary.txt; \
	   echo; tail -n 1 $(ECO_FINAL_DIR)/reports/supply_wiring.txt; } > $(ECO_FINAL_DIR)/reports/eco_summary.txt

$(ECO_GDS_DIR)/inputs.md5: FORCE
	$(call content_stamp,flow/gds_merge.py flow/fill.py,$(CELL_GDS) $(SRAM_GDS))

# Merged and filled as the released GDS
$(ECO_GDS): $(ECO_GDS_DIR)/inputs.md5 $(ECO_FINAL_DEF)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_FINAL_DEF) --top $(TOP) --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --out $(ECO_MERGED_GDS) > $(ECO_GDS_DIR)/merge.log 2>&1 || { tail -n 20 $(ECO_GDS_DIR)/merge.log; exit 1; }
	@grep '^gds_merge' $(ECO_GDS_DIR)/merge.log
	$(PYTHON_EXE) flow/fill.py --gds $(ECO_MERGED_GDS) --top $(TOP) --out $@ \
	    > $(ECO_GDS_DIR)/fill.log 2>&1 || { tail -n 20 $(ECO_GDS_DIR)/fill.log; exit 1; }
	@grep '^fill' $(ECO_GDS_DIR)/fill.log

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: eco-place eco-route eco-final eco-gds eco-check-floorplan supply-wiring-fails

eco-place: $(ECO_PLACE_DIR)/$(TOP).odb
eco-route: $(ECO_ROUTE_DIR)/$(TOP).odb
eco-final: $(ECO_FINAL_DEF)
eco-gds: $(ECO_GDS)

# The released floorplan targets, held on the final layout of the ECO
eco-check-floorplan: $(ECO_FINAL_DEF)
	CHECK_DEF=$(ECO_FINAL_DEF) $(OPENROAD) flow/check_floorplan.tcl

# Passes only when the comparison rejects a copy of the released DEF in which
# the first via of the supply wiring is moved to another x.
SUPPLY_FAILS_DIR = $(ECO_BUILD)/supply_wiring_fails

supply-wiring-fails: $(FINAL_DEF)
	@rm -rf $(SUPPLY_FAILS_DIR) && mkdir -p $(SUPPLY_FAILS_DIR)
	python3 flow/supply_wiring.py --reference $(FINAL_DEF) --layout $(FINAL_DEF) > $(SUPPLY_FAILS_DIR)/same.txt
	awk '/^SPECIALNETS/ { inside = 1 } inside && !done && /^ +\+ ROUTED|^ +NEW/ && /\) [A-Za-z0-9_]+ *$$/ \
	    { sub(/\( [0-9]+ /, "( 1 "); done = 1 } { print }' $(FINAL_DEF) > $(SUPPLY_FAILS_DIR)/changed.def
	@if python3 flow/supply_wiring.py --reference $(FINAL_DEF) --layout $(SUPPLY_FAILS_DIR)/changed.def \
	        > $(SUPPLY_FAILS_DIR)/changed.txt; then \
	    echo "supply-wiring-fails: a changed supply via passed"; exit 1; \
	elif ! grep -q ': 1 items missing, 1 added$$' $(SUPPLY_FAILS_DIR)/changed.txt; then \
	    echo "supply-wiring-fails: the comparison stopped for another reason"; \
	    cat $(SUPPLY_FAILS_DIR)/changed.txt; exit 1; \
	fi
	@grep -v '^[A-Z]* *[A-Za-z0-9]* *[0-9]* *[0-9]*$$' $(SUPPLY_FAILS_DIR)/changed.txt

# ------------------------------------------------------------------------------
# Frozen table of the ECO's sign-off
# ------------------------------------------------------------------------------

.PHONY: eco-frozen eco-frozen-check eco-frozen-fails

# The table lists the released gates that the cone patch removes. It is
# committed and included by the ECO's configuration, and it must equal the
# one that the patch gives now, apart from the source path in its header.
ECO_FROZEN       = signoff/$(TOP)_eco.frozen.toml
ECO_FROZEN_WORK  = $(ECO_BUILD)/frozen
ECO_FROZEN_START = build/final/$(TOP).def

eco-frozen: $(ECO_CONES_TCL)
	python3 flow/eco_frozen.py --removed $(ECO_PATCH_OUT)/cells_removed.tsv \
	    --start $(ECO_FROZEN_START) --output $(ECO_FROZEN)

eco-frozen-check: $(ECO_CONES_TCL)
	@mkdir -p $(ECO_FROZEN_WORK)
	python3 flow/eco_frozen.py --removed $(ECO_PATCH_OUT)/cells_removed.tsv \
	    --start $(ECO_FROZEN_START) --output $(ECO_FROZEN_WORK)/$(TOP)_eco.frozen.toml
	@diff -q -I '^# Generated by ' $(ECO_FROZEN_WORK)/$(TOP)_eco.frozen.toml $(ECO_FROZEN) > /dev/null \
	    || { echo "eco-frozen-check: $(ECO_FROZEN) differs from the cone patch's removed cells"; exit 1; }
	@echo "eco-frozen-check: $(ECO_FROZEN) matches the cone patch"

# Passes only when the comparison rejects a table made from a list that
# lacks its last removed cell.
eco-frozen-fails: $(ECO_CONES_TCL)
	@rm -rf $(ECO_FROZEN_WORK)/fails && mkdir -p $(ECO_FROZEN_WORK)/fails
	head -n -1 $(ECO_PATCH_OUT)/cells_removed.tsv > $(ECO_FROZEN_WORK)/fails/cells_removed.tsv
	python3 flow/eco_frozen.py --removed $(ECO_FROZEN_WORK)/fails/cells_removed.tsv \
	    --start $(ECO_FROZEN_START) --output $(ECO_FROZEN_WORK)/fails/$(TOP)_eco.frozen.toml
	@if diff -q -I '^# Generated by ' $(ECO_FROZEN_WORK)/fails/$(TOP)_eco.frozen.toml $(ECO_FROZEN) > /dev/null; then \
	    echo "eco-frozen-fails: a table without a removed cell passed"; exit 1; \
	fi
	@echo "as expected  the table without its last removed cell differs from $(ECO_FROZEN)"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: eco-picture

ECO_PICTURE = doc/images/routed_1.1.png

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl \
	    > $(ECO_FINAL_DIR)/picture.log 2>&1 || { tail -n 20 $(ECO_FINAL_DIR)/picture.log; exit 1; }
