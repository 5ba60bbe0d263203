# ------------------------------------------------------------------------------
# handoff.mk   Hand-off views and their checks for each release
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Releases
# ------------------------------------------------------------------------------

# Each release names the folder of its final layout (database, DEF, netlist
# and both modes' constraints), its filled GDS, and the folders of its
# extraction, hand-off, committed views and view checks. VIEWS_SIGNOFF names
# the sign-off run, with its slack check, whose port slacks the models must
# give.
RELEASES = 1.0 1.1

LAYOUT_DIR_1.0      = $(FINAL_DIR)
LAYOUT_GDS_1.0      = $(GDS)
EXTRACT_DIR_1.0     = $(BUILD)/extract
HANDOFF_DIR_1.0     = $(BUILD)/handoff
VIEWS_DIR_1.0       = views/1.0
VIEWS_SIGNOFF_1.0  ?= $(BUILD)/signoff/$(TOP)

LAYOUT_DIR_1.1      = $(ECO_BUILD)/final
LAYOUT_GDS_1.1      = $(ECO_BUILD)/gds/$(TOP).gds
EXTRACT_DIR_1.1     = $(ECO_BUILD)/extract
HANDOFF_DIR_1.1     = $(ECO_BUILD)/handoff
VIEWS_DIR_1.1       = views/1.1
VIEWS_SIGNOFF_1.1  ?= $(BUILD)/signoff/$(TOP)_eco

HANDOFF_COMMIT ?= $(shell git describe --always --dirty)
STA            ?= sta -no_init -no_splash -threads $(THREADS) -exit

# The sign-off target needs the manifest of release 1.0, and CI's pin table
# check its abstract.
HANDOFF_MANIFEST = $(HANDOFF_DIR_1.0)/MANIFEST.csv
HANDOFF_LEF      = $(HANDOFF_DIR_1.0)/$(TOP).lef

# ------------------------------------------------------------------------------
# Rules of one release
# ------------------------------------------------------------------------------

# $(call handoff_release,RELEASE) writes the rules of one release.
define handoff_release

# Parasitics of both corners, from one extraction with sign-off's rules.
$(EXTRACT_DIR_$(1))/slow.spef $(EXTRACT_DIR_$(1))/fast.spef &: $(LAYOUT_DIR_$(1))/$(TOP).def flow/extract.tcl
	@mkdir -p $(EXTRACT_DIR_$(1))
	DB_IN=$(LAYOUT_DIR_$(1))/$(TOP).odb EXTRACT_DIR=$(EXTRACT_DIR_$(1)) \
	    $(PNR) flow/extract.tcl > $(EXTRACT_DIR_$(1))/extract.log 2>&1 \
	    || { tail -n 20 $(EXTRACT_DIR_$(1))/extract.log; exit 1; }
	@grep '^extract: ' $(EXTRACT_DIR_$(1))/extract.log

# The timing models are written from the mode's constraints without their
# driving cells, which the models would otherwise count into every arc.
$(HANDOFF_DIR_$(1))/work/func.sdc: $(FUNC_SDC)
	@mkdir -p $$(@D)
	@{ echo "# $(FUNC_SDC) without its driving cells, written by make handoff-$(1)"; \
	   grep -v '^set_driving_cell ' $$<; } > $$@
	@if grep -q 'set_driving_cell' $$@; then echo "handoff: a driving cell is left in $$@"; exit 1; fi

$(HANDOFF_DIR_$(1))/$(TOP).lef: $(LAYOUT_DIR_$(1))/$(TOP).def flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_DIR_$(1))/work
	DB_IN=$(LAYOUT_DIR_$(1))/$(TOP).odb HANDOFF_LEF=$$@ HANDOFF_TARGET=handoff-$(1) \
	    $(PNR) flow/handoff_abstract.tcl > $(HANDOFF_DIR_$(1))/work/abstract.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR_$(1))/work/abstract.log; exit 1; }

# One session a corner, with that corner's libraries and parasitics alone.
$(HANDOFF_DIR_$(1))/$(TOP)_%.lib: $(LAYOUT_DIR_$(1))/$(TOP).def $(EXTRACT_DIR_$(1))/%.spef \
        $(HANDOFF_DIR_$(1))/work/func.sdc flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR_$(1))/work
	DB_IN=$(LAYOUT_DIR_$(1))/$(TOP).odb SPEF_IN=$(EXTRACT_DIR_$(1))/$$*.spef \
	    SDC_FILE=$(HANDOFF_DIR_$(1))/work/func.sdc HANDOFF_CORNER=$$* HANDOFF_LIB=$$@ \
	    HANDOFF_TARGET=handoff-$(1) \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_DIR_$(1))/work/model_$$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR_$(1))/work/model_$$*.log; exit 1; }

# The final stage writes both modes' constraints beside the DEF.
$(LAYOUT_DIR_$(1))/$(TOP).func.sdc $(LAYOUT_DIR_$(1))/$(TOP).shift.sdc: $(LAYOUT_DIR_$(1))/$(TOP).def
	@test -s $$@ || { echo "handoff: $$@ is missing, and the final stage writes it"; exit 1; }

$(HANDOFF_DIR_$(1))/$(TOP)_%.spef: $(EXTRACT_DIR_$(1))/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR_$(1))/$(TOP).gds: $(LAYOUT_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF_DIR_$(1))/$(TOP),.v .func.sdc .shift.sdc): $(HANDOFF_DIR_$(1))/$(TOP)%: $(LAYOUT_DIR_$(1))/$(TOP)%
	@mkdir -p $$(@D)
	cp $$< $$@

# The manifest is written on every call, because it names the commit.
$(HANDOFF_DIR_$(1))/MANIFEST.csv: FORCE $(addprefix $(HANDOFF_DIR_$(1))/$(TOP), \
        .gds .lef _slow.lib _fast.lib .v _slow.spef _fast.spef .func.sdc .shift.sdc)
	python3 flow/handoff_manifest.py --output $$@ --commit $$(HANDOFF_COMMIT) \
	    --view $(HANDOFF_DIR_$(1))/$(TOP).gds        gds     "all" \
	    --view $(HANDOFF_DIR_$(1))/$(TOP).lef        lef     "all" \
	    --view $(HANDOFF_DIR_$(1))/$(TOP)_slow.lib   liberty "slow 1.08 V 125 C" \
	    --view $(HANDOFF_DIR_$(1))/$(TOP)_fast.lib   liberty "fast 1.32 V -40 C" \
	    --view $(HANDOFF_DIR_$(1))/$(TOP).v          netlist "all" \
	    --view $(HANDOFF_DIR_$(1))/$(TOP)_slow.spef  spef    "slow 1.08 V 125 C" \
	    --view $(HANDOFF_DIR_$(1))/$(TOP)_fast.spef  spef    "fast 1.32 V -40 C" \
	    --view $(HANDOFF_DIR_$(1))/$(TOP).func.sdc   sdc     "mode func" \
	    --view $(HANDOFF_DIR_$(1))/$(TOP).shift.sdc  sdc     "mode shift"

handoff-$(1): $(HANDOFF_DIR_$(1))/MANIFEST.csv

# The committed abstract and models are renewed from a hand-off build on
# purpose only, and sign-off holds them equal to the ones just built.
views-$(1): $(addprefix $(HANDOFF_DIR_$(1))/$(TOP),.lef _slow.lib _fast.lib)
	@mkdir -p $(VIEWS_DIR_$(1))
	cp $$^ $(VIEWS_DIR_$(1))/

VIEWS_CHECK_$(1) = python3 flow/check_views.py --def $(LAYOUT_DIR_$(1))/$(TOP).def \
    --slow-spef $(HANDOFF_DIR_$(1))/$(TOP)_slow.spef --fast-spef $(HANDOFF_DIR_$(1))/$(TOP)_fast.spef \
    --sdc $(FUNC_SDC) --signoff $$(VIEWS_SIGNOFF_$(1)) --openroad "$(OPENROAD)" --sta "$(STA)"

check-views-$(1): $(addprefix $(HANDOFF_DIR_$(1))/$(TOP),.lef _slow.lib _fast.lib _slow.spef _fast.spef)
	$$(VIEWS_CHECK_$(1)) --lef $(HANDOFF_DIR_$(1))/$(TOP).lef \
	    --slow $(HANDOFF_DIR_$(1))/$(TOP)_slow.lib --fast $(HANDOFF_DIR_$(1))/$(TOP)_fast.lib \
	    --work $(BUILD)/check_views-$(1)

# Passes only when the check rejects each planted fault.
check-views-fails-$(1): $(addprefix $(HANDOFF_DIR_$(1))/$(TOP),.lef _slow.lib _fast.lib _slow.spef _fast.spef)
	VIEWS_CHECK='$$(VIEWS_CHECK_$(1))' flow/check_views_fails.sh $(HANDOFF_DIR_$(1))/$(TOP).lef \
	    $(HANDOFF_DIR_$(1))/$(TOP)_slow.lib $(HANDOFF_DIR_$(1))/$(TOP)_fast.lib \
	    $(BUILD)/check_views_fails-$(1) $$(VIEWS_SIGNOFF_$(1))

.PHONY: handoff-$(1) views-$(1) check-views-$(1) check-views-fails-$(1)

endef

$(foreach release,$(RELEASES),$(eval $(call handoff_release,$(release))))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: handoff check-views pin-table pin-table-check

handoff: $(addprefix handoff-,$(RELEASES))

# make signoff judges the release 1.0 layout, and runs its view check by this
# name.
check-views: check-views-1.0

# ------------------------------------------------------------------------------
# Pass-through pin table
# ------------------------------------------------------------------------------

# The pass-through pin order of the integration notes is read from the
# committed abstract of release 1.0, so run it after make views-1.0.
PIN_TABLE = doc/pass_through_pins.rst

pin-table:
	python3 flow/pin_table.py --lef $(VIEWS_DIR_1.0)/$(TOP).lef --bits 72 --output $(PIN_TABLE)

# The committed table must equal the one that the built abstract gives,
# apart from the path in its first line.
pin-table-check: $(HANDOFF_LEF)
	@mkdir -p $(BUILD)/pin_table
	python3 flow/pin_table.py --lef $(HANDOFF_LEF) --bits 72 --output $(BUILD)/pin_table/pass_through_pins.rst
	@tail -n +2 $(BUILD)/pin_table/pass_through_pins.rst > $(BUILD)/pin_table/built.body
	@tail -n +2 $(PIN_TABLE) > $(BUILD)/pin_table/committed.body
	@cmp -s $(BUILD)/pin_table/built.body $(BUILD)/pin_table/committed.body \
	    || { echo "pin-table-check: $(PIN_TABLE) differs from the built abstract's pins"; exit 1; }
	@echo "pin-table-check: $(PIN_TABLE) matches the built abstract"
