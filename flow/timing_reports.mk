# ------------------------------------------------------------------------------
# timing_reports.mk   Worst slack by group, and the metal fill's effect
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Worst slack by group before routing
# ------------------------------------------------------------------------------

# Every group of the grade's path report on a placed or clock-tree layout,
# with wire estimates from the placement: worst setup at the slow corner and
# worst hold at the fast corner, one session a corner. GROUPS_DB names the
# stage's database, which the router reads with the estimate settings of the
# stages from the clock tree on, so a clock-tree layout reads as that stage
# saw it. A DEF in its place is read by OpenROAD with the platform's layer
# values alone, which rate the clock tree longer (0.1 ns less hold slack on
# the first clock-tree layout of the 133 MHz grade).
GROUPS_DB   ?= $(CTS_DIR)/$(TOP).odb
GROUPS_DIR  ?= $(GRADE_BUILD)/groups
GROUPS_SET  ?= $(if $(REVISION),lp,all)

GROUPS_READ  = $(if $(filter %.odb,$(GROUPS_DB)),PATHS_DB=$(GROUPS_DB) $(PNR),PATHS_DEF=$(GROUPS_DB) $(OPENROAD))

.PHONY: groups

# $(call groups_session,CORNER) times one corner in a session of its own.
define groups_session
	@mkdir -p $(GROUPS_DIR)/$(1)
	PATHS_CORNER=$(1) PATHS_SPEF= PATHS_PARASITICS=estimate PATHS_GROUPS=$(GROUPS_SET) \
	    PATHS_DIR=$(GROUPS_DIR)/$(1) SDC_FILE=$(FUNC_SDC) \
	    $(GROUPS_READ) flow/path_report.tcl > $(GROUPS_DIR)/$(1)/paths.log 2>&1 \
	    || { tail -n 20 $(GROUPS_DIR)/$(1)/paths.log; exit 1; }
endef

groups:
	@test -s $(GROUPS_DB) || { echo "groups: no $(GROUPS_DB)"; exit 1; }
	@rm -rf $(GROUPS_DIR) && mkdir -p $(GROUPS_DIR)
	$(call groups_session,slow)
	$(call groups_session,fast)
	@python3 flow/path_report.py --table --dir $(GROUPS_DIR) --output $(GROUPS_DIR)/groups.txt

# ------------------------------------------------------------------------------
# Fill effect
# ------------------------------------------------------------------------------

# The metal fill is drawn into the GDS alone, so extraction never sees it.
# fill-effect copies the final DEF with the fill of the filled GDS, extracts
# both DEFs as the hand-off views are extracted, and times every group on
# each, setup at the slow and hold at the fast corner. The fill enters as
# special wires of a ground net, the upper bound of floating fill. The
# extraction leaves the DEF's FILLS section out, so FILL_EFFECT_FORM=fills
# measures nothing. Both targets read the layout as it stands and never
# rebuild it.
FILL_EFFECT_DEF  ?= $(FINAL_DEF)
FILL_EFFECT_GDS  ?= $(GDS)
FILL_EFFECT_DIR  ?= $(GRADE_BUILD)/fill_effect
FILL_EFFECT_FORM ?= ground

.PHONY: fill-effect fill-effect-fails

# $(call fill_variant,NAME,DEF,SHAPES) extracts and times one DEF that holds
# SHAPES fill shapes.
define fill_variant
	@mkdir -p $(FILL_EFFECT_DIR)/$(1)
	FILL_DEF=$(2) FILL_DB=$(FILL_EFFECT_DIR)/$(1)/$(TOP).odb FILL_SHAPES=$(3) \
	    $(OPENROAD) flow/fill_effect.tcl > $(FILL_EFFECT_DIR)/$(1)/db.log 2>&1 \
	    || { tail -n 20 $(FILL_EFFECT_DIR)/$(1)/db.log; exit 1; }
	DB_IN=$(FILL_EFFECT_DIR)/$(1)/$(TOP).odb EXTRACT_DIR=$(FILL_EFFECT_DIR)/$(1) \
	    $(OPENROAD) flow/extract.tcl > $(FILL_EFFECT_DIR)/$(1)/extract.log 2>&1 \
	    || { tail -n 20 $(FILL_EFFECT_DIR)/$(1)/extract.log; exit 1; }
	@for corner in slow fast; do \
	    mkdir -p $(FILL_EFFECT_DIR)/$(1)/$$corner; \
	    PATHS_CORNER=$$corner PATHS_DEF=$(2) PATHS_SPEF=$(FILL_EFFECT_DIR)/$(1)/$$corner.spef \
	        PATHS_GROUPS=$(GROUPS_SET) PATHS_DIR=$(FILL_EFFECT_DIR)/$(1)/$$corner SDC_FILE=$(FUNC_SDC) \
	        $(OPENROAD) flow/path_report.tcl > $(FILL_EFFECT_DIR)/$(1)/$$corner/paths.log 2>&1 \
	        || { tail -n 20 $(FILL_EFFECT_DIR)/$(1)/$$corner/paths.log; exit 1; }; \
	done
endef

fill-effect:
	@test -s $(FILL_EFFECT_DEF) || { echo "fill-effect: no $(FILL_EFFECT_DEF)"; exit 1; }
	@test -s $(FILL_EFFECT_GDS) || { echo "fill-effect: no $(FILL_EFFECT_GDS)"; exit 1; }
	@rm -rf $(FILL_EFFECT_DIR) && mkdir -p $(FILL_EFFECT_DIR)/filled
	$(PYTHON_EXE) flow/fill_def.py --gds $(FILL_EFFECT_GDS) --top $(TOP) --def $(FILL_EFFECT_DEF) \
	    --map $(LAYER_MAP) --as $(FILL_EFFECT_FORM) --out $(FILL_EFFECT_DIR)/filled/$(TOP).def \
	    > $(FILL_EFFECT_DIR)/filled/fill_def.log 2>&1 || { tail -n 20 $(FILL_EFFECT_DIR)/filled/fill_def.log; exit 1; }
	@cat $(FILL_EFFECT_DIR)/filled/fill_def.log
	@awk '/ shapes, / { count += $$3 } END { print count + 0 }' $(FILL_EFFECT_DIR)/filled/fill_def.log \
	    > $(FILL_EFFECT_DIR)/filled/shapes
	$(call fill_variant,none,$(FILL_EFFECT_DEF),0)
	$(call fill_variant,filled,$(FILL_EFFECT_DIR)/filled/$(TOP).def,$$(cat $(FILL_EFFECT_DIR)/filled/shapes))
	python3 flow/fill_effect.py --dir $(FILL_EFFECT_DIR) --output $(FILL_EFFECT_DIR)/fill_effect.txt

# Passes only when the measurement stops on a GDS without fill and on fill
# that the extraction does not see (the FILLS section). FILL_EFFECT_MERGED
# names the GDS of the same layout before fill.
FILL_EFFECT_MERGED ?= $(MERGED_GDS)
FILL_EFFECT_FAULTS  = "no_fill:FILL_EFFECT_GDS=$(FILL_EFFECT_MERGED):fill_def: no fill shapes" \
                      "unseen_fill:FILL_EFFECT_FORM=fills:the extraction did not see it"

fill-effect-fails:
	@for fault in $(FILL_EFFECT_FAULTS); do \
	    name=$${fault%%:*}; rest=$${fault#*:}; setting=$${rest%%:*}; expected=$${rest#*:}; \
	    folder=$(FILL_EFFECT_DIR)-fails/$$name; rm -rf $$folder && mkdir -p $$folder; \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory fill-effect \
	        FILL_EFFECT_DEF=$(FILL_EFFECT_DEF) FILL_EFFECT_GDS=$(FILL_EFFECT_GDS) "$$setting" \
	        FILL_EFFECT_DIR=$$folder/run > $$folder/make.log 2>&1; then \
	        echo "fill-effect-fails: the measurement passed with $$setting"; exit 1; \
	    fi; \
	    if ! grep -q "$$expected" $$folder/make.log; then \
	        echo "fill-effect-fails: the measurement stopped for another reason with $$setting"; \
	        tail -n 5 $$folder/make.log; exit 1; \
	    fi; \
	    echo "fill-effect-fails: $$name ($$setting) stopped the measurement: $$expected"; \
	done
