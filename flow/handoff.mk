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
# give. SPEED_GRADE is the grade whose constraints the models are written and
# checked with, whatever GRADE the call builds.
HANDOFF_RELEASES = 1.0 1.1 1.2 1.3 1.4 1.2.1 1.4.1

LAYOUT_DIR_1.0      = $(BUILD)/final
LAYOUT_GDS_1.0      = $(BUILD)/gds/$(TOP).gds
EXTRACT_DIR_1.0     = $(BUILD)/extract
HANDOFF_DIR_1.0     = $(BUILD)/handoff
VIEWS_DIR_1.0       = views/1.0
VIEWS_SIGNOFF_1.0  ?= $(BUILD)/signoff/$(TOP)
SPEED_GRADE_1.0     = 115

LAYOUT_DIR_1.1      = $(ECO_BUILD)/final
LAYOUT_GDS_1.1      = $(ECO_BUILD)/gds/$(TOP).gds
EXTRACT_DIR_1.1     = $(ECO_BUILD)/extract
HANDOFF_DIR_1.1     = $(ECO_BUILD)/handoff
VIEWS_DIR_1.1       = views/1.1
VIEWS_SIGNOFF_1.1  ?= $(BUILD)/signoff/$(TOP)_eco
SPEED_GRADE_1.1     = 115

LAYOUT_DIR_1.2      = $(BUILD)/g133/final
LAYOUT_GDS_1.2      = $(BUILD)/g133/gds/$(TOP).gds
EXTRACT_DIR_1.2     = $(BUILD)/g133/extract
HANDOFF_DIR_1.2     = $(BUILD)/g133/handoff
VIEWS_DIR_1.2       = views/1.2
VIEWS_SIGNOFF_1.2  ?= $(BUILD)/signoff/$(TOP)_133
SPEED_GRADE_1.2     = 133

LAYOUT_DIR_1.3      = $(BUILD)/lp/final
LAYOUT_GDS_1.3      = $(BUILD)/lp/gds/$(TOP).gds
EXTRACT_DIR_1.3     = $(BUILD)/lp/extract
HANDOFF_DIR_1.3     = $(BUILD)/lp/handoff
VIEWS_DIR_1.3       = views/1.3
VIEWS_SIGNOFF_1.3  ?= $(BUILD)/signoff/$(TOP)_lp
SPEED_GRADE_1.3     = 115

LAYOUT_DIR_1.4      = $(BUILD)/compact/final
LAYOUT_GDS_1.4      = $(BUILD)/compact/gds/$(TOP).gds
EXTRACT_DIR_1.4     = $(BUILD)/compact/extract
HANDOFF_DIR_1.4     = $(BUILD)/compact/handoff
VIEWS_DIR_1.4       = views/1.4
VIEWS_SIGNOFF_1.4  ?= $(BUILD)/signoff/$(TOP)_compact
SPEED_GRADE_1.4     = 115

# Releases 1.2.1 and 1.4.1 are ECOs on the final layouts of 1.2 and 1.4, in a
# folder of their own under each base.
LAYOUT_DIR_1.2.1      = $(BUILD)/g133/mend/final
LAYOUT_GDS_1.2.1      = $(BUILD)/g133/mend/gds/$(TOP).gds
EXTRACT_DIR_1.2.1     = $(BUILD)/g133/mend/extract
HANDOFF_DIR_1.2.1     = $(BUILD)/g133/mend/handoff
VIEWS_DIR_1.2.1       = views/1.2.1
VIEWS_SIGNOFF_1.2.1  ?= $(BUILD)/signoff/$(TOP)_133_mend
SPEED_GRADE_1.2.1     = 133

LAYOUT_DIR_1.4.1      = $(BUILD)/compact/mend/final
LAYOUT_GDS_1.4.1      = $(BUILD)/compact/mend/gds/$(TOP).gds
EXTRACT_DIR_1.4.1     = $(BUILD)/compact/mend/extract
HANDOFF_DIR_1.4.1     = $(BUILD)/compact/mend/handoff
VIEWS_DIR_1.4.1       = views/1.4.1
VIEWS_SIGNOFF_1.4.1  ?= $(BUILD)/signoff/$(TOP)_compact_mend
SPEED_GRADE_1.4.1     = 115

# With two grades of the block, the manifests from release 1.2 on also name
# the release, its speed grade and the clocks of its mode func constraints.
# The manifests of 1.0 and 1.1 keep the form in which they were released.
MANIFEST_GRADE_1.2  = 133 MHz
MANIFEST_GRADE_1.3  = 115 MHz
MANIFEST_GRADE_1.4  = 115 MHz
MANIFEST_GRADE_1.2.1 = 133 MHz
MANIFEST_GRADE_1.4.1 = 115 MHz

# ------------------------------------------------------------------------------
# View check bounds
# ------------------------------------------------------------------------------

# The models of 1.0 and 1.1 may read port slacks 1% of the clk period
# (0.087 ns) away from sign-off's, either way. The differences come from the
# hand-off extraction, whose capacitance is about 3% above sign-off's, so they
# follow the port paths' wiring and not the period: setup slacks read low and
# hold slacks high. On the final layouts of 1.0 and 1.1 and on the grade's
# first routed layout, the models read at most 0.067, 0.035 and 0.043 ns below
# sign-off (setup at the slow corner of axi_araddr[3], axi_awvalid and
# axi_araddr[7]) and at most 0.024, 0.024 and 0.023 ns above (hold at the slow
# corner of est_last, est_last and pt_out[22]). The largest difference below
# moved by 0.032 ns from one layout to another, more than a margin of 0.020 ns
# over a single layout's figure covers, so each of the grade's bounds keeps
# 0.020 ns over the largest on any of the three, rounded up to 5 ps: 0.087 ns
# below and 0.045 ns above. 1% of 7.5 ns, 0.075 ns, would leave 0.008 ns over
# the 1.0 layout's difference.
VIEWS_BOUNDS_1.2    = 0.087 0.045

# Release 1.3 is a new layout at 115 MHz, so its bounds are set as the
# grade's were, over the four layouts measured so far: 1.0, 1.1, the grade's
# final layout (0.042 ns below, 0.020 ns above) and a routed build of the 1.3
# flow from the unchanged 1.1 RTL (0.040 ns below at axi_araddr[7], 0.031 ns
# above at the hold of pt_out[47], both at the slow corner). With 0.020 ns
# over the largest, rounded up to 5 ps, that gives 0.087 ns below, as for
# 1.0 and 1.1, and 0.055 ns above.
VIEWS_BOUNDS_1.3    = 0.087 0.055

# Release 1.4 keeps 1.3's bounds. Its own views read up to 0.041 ns below
# sign-off's port slacks and 0.023 ns above on the layout of run compact-2
# against run record-1.4, inside both.
VIEWS_BOUNDS_1.4    = 0.087 0.055

# The ECOs keep the port paths of their bases, so releases 1.2.1 and 1.4.1
# keep the bounds of 1.2 and 1.4.
VIEWS_BOUNDS_1.2.1  = $(VIEWS_BOUNDS_1.2)
VIEWS_BOUNDS_1.4.1  = $(VIEWS_BOUNDS_1.4)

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
	    SDC_FILE=$(HANDOFF_DIR_$(1))/work/func.sdc SPEED_GRADE=$(SPEED_GRADE_$(1)) \
	    HANDOFF_CORNER=$$* HANDOFF_LIB=$$@ HANDOFF_TARGET=handoff-$(1) \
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
	    $(if $(MANIFEST_GRADE_$(1)),--release $(1) --grade "$(MANIFEST_GRADE_$(1))") \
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

VIEWS_CHECK_$(1) = env SPEED_GRADE=$(SPEED_GRADE_$(1)) python3 flow/check_views.py \
    --def $(LAYOUT_DIR_$(1))/$(TOP).def \
    --slow-spef $(HANDOFF_DIR_$(1))/$(TOP)_slow.spef --fast-spef $(HANDOFF_DIR_$(1))/$(TOP)_fast.spef \
    --sdc $(FUNC_SDC) --signoff $$(VIEWS_SIGNOFF_$(1)) --openroad "$(OPENROAD)" --sta "$(STA)" \
    $(if $(VIEWS_BOUNDS_$(1)),--bounds $(VIEWS_BOUNDS_$(1)))

check-views-$(1): $(addprefix $(HANDOFF_DIR_$(1))/$(TOP),.lef _slow.lib _fast.lib _slow.spef _fast.spef)
	$$(VIEWS_CHECK_$(1)) --lef $(HANDOFF_DIR_$(1))/$(TOP).lef \
	    --slow $(HANDOFF_DIR_$(1))/$(TOP)_slow.lib --fast $(HANDOFF_DIR_$(1))/$(TOP)_fast.lib \
	    --work $(BUILD)/check_views-$(1)

# Passes only when the check rejects each planted fault. A release with bounds
# of its own also gets a fault just beyond each bound, and one just inside
# both that must pass.
check-views-fails-$(1): $(addprefix $(HANDOFF_DIR_$(1))/$(TOP),.lef _slow.lib _fast.lib _slow.spef _fast.spef)
	VIEWS_CHECK='$$(VIEWS_CHECK_$(1))' flow/check_views_fails.sh $(HANDOFF_DIR_$(1))/$(TOP).lef \
	    $(HANDOFF_DIR_$(1))/$(TOP)_slow.lib $(HANDOFF_DIR_$(1))/$(TOP)_fast.lib \
	    $(BUILD)/check_views_fails-$(1) $$(VIEWS_SIGNOFF_$(1)) $(VIEWS_BOUNDS_$(1))

.PHONY: handoff-$(1) views-$(1) check-views-$(1) check-views-fails-$(1)

endef

$(foreach release,$(HANDOFF_RELEASES),$(eval $(call handoff_release,$(release))))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: handoff check-views pin-table pin-table-check

handoff: $(addprefix handoff-,$(HANDOFF_RELEASES))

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

# ------------------------------------------------------------------------------
# Pin order and positions
# ------------------------------------------------------------------------------

# Release 1.4 keeps the pin order of 1.3 along each edge at positions of its
# own. Both targets read the built abstract as it stands and never rebuild it,
# so run them after the hand-off views. PIN_ORDER_BUILT names the abstract,
# this build's own unless another is given, and PIN_ORDER_REFERENCE the view
# whose order it must keep.
PIN_ORDER_BUILT     ?= $(GRADE_BUILD)/handoff/$(TOP).lef
PIN_ORDER_REFERENCE ?= $(if $(PIN_ORDER_LEF),$(PIN_ORDER_LEF),$(VIEWS_DIR_1.3)/$(TOP).lef)
PIN_ORDER_FAILS_DIR  = $(GRADE_BUILD)/pin_order_fails
PIN_POSITIONS       ?= doc/pin_positions$(GRADE_SUFFIX).rst

.PHONY: pin-order-check pin-order-check-fails pin-positions

pin-order-check:
	python3 flow/pin_table.py --lef $(PIN_ORDER_BUILT) --reference $(PIN_ORDER_REFERENCE) --bits 72

pin-positions:
	python3 flow/pin_table.py --lef $(PIN_ORDER_BUILT) --positions $(PIN_POSITIONS)

# $(call pin_order_fault,NAME,STATUS,MESSAGE) passes when the check of the copy
# NAME ends with STATUS and prints MESSAGE.
define pin_order_fault
	@python3 flow/pin_table.py --lef $(PIN_ORDER_FAILS_DIR)/$(1).lef --reference $(PIN_ORDER_REFERENCE) \
	    --bits 72 > $(PIN_ORDER_FAILS_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne $(2) ] || ! grep -q "$(3)" $(PIN_ORDER_FAILS_DIR)/$(1).log; then \
	    echo "UNEXPECTED   $(1): exit $$status"; cat $(PIN_ORDER_FAILS_DIR)/$(1).log; exit 1; \
	fi
	@echo "as expected  $(1): exit $(2), $$(grep -m1 "$(3)" $(PIN_ORDER_FAILS_DIR)/$(1).log)"
endef

# Copies of the reference: intact, which must pass; with the shapes of two
# north pins (aclk and rst_n) swapped; and cut off inside a pin.
pin-order-check-fails:
	@rm -rf $(PIN_ORDER_FAILS_DIR) && mkdir -p $(PIN_ORDER_FAILS_DIR)
	cp $(PIN_ORDER_REFERENCE) $(PIN_ORDER_FAILS_DIR)/intact.lef
	awk -v first=aclk -v second=rst_n ' \
	    $$1 == "PIN" { pin = $$2 } \
	    $$1 == "END" { pin = "" } \
	    NR == FNR { if ($$1 == "RECT" && (pin == first || pin == second)) shape[pin] = $$0; next } \
	    $$1 == "RECT" && pin == first { $$0 = shape[second] } \
	    $$1 == "RECT" && pin == second { $$0 = shape[first] } \
	    { print }' $(PIN_ORDER_REFERENCE) $(PIN_ORDER_REFERENCE) > $(PIN_ORDER_FAILS_DIR)/swapped_north.lef
	head -n 200 $(PIN_ORDER_REFERENCE) > $(PIN_ORDER_FAILS_DIR)/cut.lef
	@! cmp -s $(PIN_ORDER_REFERENCE) $(PIN_ORDER_FAILS_DIR)/swapped_north.lef \
	    || { echo "pin-order-check-fails: the swap could not be planted"; exit 1; }
	$(call pin_order_fault,intact,0,^pin_order: PASS)
	$(call pin_order_fault,swapped_north,1,^pin_order: north .* holds)
	$(call pin_order_fault,cut,2,^pin_table: .* has no end)
