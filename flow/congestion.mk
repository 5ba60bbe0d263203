# ------------------------------------------------------------------------------
# congestion.mk   Congestion at global routing, with its map
# ------------------------------------------------------------------------------

# The clock-tree database is routed globally as the route stage starts, with
# its layers, derating and options, and nothing is repaired or detail-routed.
# The database is built only where it is missing, and one that exists is read
# as it stands, however old. CONGESTION_UNITS names the units whose regions
# are outlined on the map.
CONGESTION_DB      ?= $(CTS_DIR)/$(TOP).odb
CONGESTION_DIR     ?= $(GRADE_BUILD)/congestion
CONGESTION_UNITS   ?= u_tree u_broadcast
CONGESTION_PICTURE ?= doc/images/congestion$(GRADE_SUFFIX).png

.PHONY: congestion congestion-picture congestion-fails

# $(call congestion_session,DATABASE,FOLDER) routes one database into FOLDER.
define congestion_session
	DB_IN=$(1) CONGESTION_DIR=$(2) CONGESTION_UNITS="$(CONGESTION_UNITS)" \
	    SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
	    $(PNR) flow/congestion.tcl > $(2)/congestion.log 2>&1
endef

# The map is drawn by OpenROAD from the router's own gcell figures.
define congestion_picture
	@test -s $(CONGESTION_DIR)/marks.txt || { echo "congestion-picture: no congestion run in $(CONGESTION_DIR)"; exit 1; }
	@mkdir -p $(dir $(CONGESTION_PICTURE))
	QT_QPA_PLATFORM=offscreen CONGESTION_DIR=$(CONGESTION_DIR) PICTURE_PNG=$(CONGESTION_PICTURE) \
	    $(OPENROAD) flow/congestion_picture.tcl > $(CONGESTION_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(CONGESTION_DIR)/picture.log; exit 1; }
endef

congestion: $(if $(wildcard $(CONGESTION_DB)),,$(CONGESTION_DB))
	@rm -rf $(CONGESTION_DIR) && mkdir -p $(CONGESTION_DIR)
	$(call congestion_session,$(CONGESTION_DB),$(CONGESTION_DIR)) \
	    || { tail -n 20 $(CONGESTION_DIR)/congestion.log; exit 1; }
	@cat $(CONGESTION_DIR)/summary.txt
	$(congestion_picture)

congestion-picture:
	$(congestion_picture)

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# Passes only when the session stops on a database that does not exist, and
# the reader of the figures stops on copies of the last run's global route
# output without the Metal3 line of the final table, its total line, the wire
# length or the via count. The unchanged copy must read.
CONGESTION_FAILS_DIR = $(CONGESTION_DIR)-fails
CONGESTION_LAYERS    = $(shell awk '/^layer /{ table = 1; next } /^Total /{ table = 0 } table { print $$1 }' \
                           $(CONGESTION_DIR)/summary.txt 2>/dev/null)
CONGESTION_FAULTS    = "no_metal3:/Final congestion report/,$$ { /^Metal3 /d }:no line for Metal3" \
                       "no_total:/Final congestion report/,$$ { /^Total /d }:no line for Total" \
                       "no_length:/Total wirelength/d:no total wire length" \
                       "no_vias:/Final number of vias/d:no via count"

congestion-fails:
	@for file in global_route.log summary.txt; do \
	    test -s $(CONGESTION_DIR)/$$file || { echo "congestion-fails: no congestion run in $(CONGESTION_DIR)"; exit 1; }; \
	done
	@rm -rf $(CONGESTION_FAILS_DIR) && mkdir -p $(CONGESTION_FAILS_DIR)/no_database
	@if $(call congestion_session,$(CONGESTION_FAILS_DIR)/no_such.odb,$(CONGESTION_FAILS_DIR)/no_database); then \
	    echo "UNEXPECTED   no_database: the session passed"; exit 1; \
	elif ! grep -q "congestion: no database" $(CONGESTION_FAILS_DIR)/no_database/congestion.log; then \
	    echo "UNEXPECTED   no_database: $$(tail -n 3 $(CONGESTION_FAILS_DIR)/no_database/congestion.log)"; exit 1; \
	fi
	@echo "as expected  no_database: $$(grep -m1 'congestion: no database' $(CONGESTION_FAILS_DIR)/no_database/congestion.log)"
	tclsh flow/congestion_figures.tcl $(CONGESTION_DIR)/global_route.log $(CONGESTION_LAYERS) \
	    > $(CONGESTION_FAILS_DIR)/intact.txt
	@for fault in $(CONGESTION_FAULTS); do \
	    name=$${fault%%:*}; rest=$${fault#*:}; edit=$${rest%:*}; expected=$${rest##*:}; \
	    sed -e "$$edit" $(CONGESTION_DIR)/global_route.log > $(CONGESTION_FAILS_DIR)/$$name.log; \
	    if cmp -s $(CONGESTION_DIR)/global_route.log $(CONGESTION_FAILS_DIR)/$$name.log; then \
	        echo "UNEXPECTED   $$name: the fault could not be planted"; exit 1; \
	    fi; \
	    if tclsh flow/congestion_figures.tcl $(CONGESTION_FAILS_DIR)/$$name.log $(CONGESTION_LAYERS) \
	        > $(CONGESTION_FAILS_DIR)/$$name.txt 2>&1; then \
	        echo "UNEXPECTED   $$name: the figures were read"; exit 1; \
	    elif ! grep -q "$$expected" $(CONGESTION_FAILS_DIR)/$$name.txt; then \
	        echo "UNEXPECTED   $$name: $$(head -n 1 $(CONGESTION_FAILS_DIR)/$$name.txt)"; exit 1; \
	    fi; \
	    echo "as expected  $$name: $$(head -n 1 $(CONGESTION_FAILS_DIR)/$$name.txt)"; \
	done
