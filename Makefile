# ------------------------------------------------------------------------------
# Makefile   Build and checks of the CIR tracker
# ------------------------------------------------------------------------------

LANES   ?= 32
THREADS ?= 8
BUILD   ?= build

TOP := cir_tracker

export THREADS

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"]))')

ifndef RTL_FILES
RTL_FILES := $(call design_key,files)
endif
ifndef MACROS
MACROS := $(call design_key,macros)
endif

FUNC_SDC = constraints/func.sdc

SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_HOME   = /opt/signoff

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM   = $(FLOW_HOME)/platforms/ihp-sg13g2

# Standard cells come from the flow's platform and the SRAMs from the kit,
# because sign-off reads exactly these views. The kit's own technology LEF
# names its TopVia1 rule differently, and a DEF that uses it cannot be read
# by sign-off.
CELL_LIB_SLOW  = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST  = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIBS_SLOW = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LIBS_FAST = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
TECH_LEF       = $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF       = $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEFS      = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

export PDK_ROOT

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR     = $(BUILD)/equiv

empty :=
space := $(empty) $(empty)
comma := ,

# $(call content_stamp,FILES,SETTINGS) in the recipe of a stamp file that
# depends on FORCE. The stamp is rewritten only when the checksums of FILES or
# the SETTINGS text change, so a stage behind it is redone by content and not
# by file dates, also in a fresh checkout beside an older build folder.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) && echo '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

FORCE:

include tools/tools.mk
include flow/flow.mk

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: synth equiv equiv-synth early bench fourstate signoff
.PHONY: check-scan check-scan-fails scan-shift scan-shift-fails paths

synth: $(SYNTH_NETLIST)

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff/early -j $(THREADS)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(THREADS)

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

SCAN_DEF     ?= $(FINAL_DEF)
SCAN_NETLIST ?= $(FINAL_NETLIST)

check-scan: $(SCAN_DEF)
	CHECK_DEF=$(SCAN_DEF) $(OPENROAD) flow/check_scan.tcl

# Passes only when the check rejects each planted fault.
check-scan-fails: $(SCAN_DEF)
	OPENROAD="$(OPENROAD)" flow/check_scan_fails.sh $(SCAN_DEF) $(BUILD)/check_scan_fails

scan-shift: $(SCAN_NETLIST)
	SIM="$(SIM)" OPENROAD="$(OPENROAD)" tools/scan_shift.sh $(SCAN_NETLIST) $(BUILD)/scan_shift

# Passes only when the broken netlist copies fail.
scan-shift-fails: $(SCAN_NETLIST)
	SIM="$(SIM)" OPENROAD="$(OPENROAD)" tools/scan_shift_fails.sh $(SCAN_NETLIST) $(BUILD)/scan_shift_fails

# ------------------------------------------------------------------------------
# Post-route paths
# ------------------------------------------------------------------------------

# PATHS_SPEF may name sign-off's extracted parasitics; without it the report
# extracts its own.
PATHS_DEF    ?= $(FINAL_DEF)
PATHS_SPEF   ?=
PATHS_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)
PATHS_DIR     = $(BUILD)/paths
PATHS_REPORT  = runs/post_route_paths.rst

paths: $(PATHS_DEF)
	@rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF) PATHS_DIR=$(PATHS_DIR) SDC_FILE=$(FUNC_SDC) \
	    $(OPENROAD) flow/path_report.tcl > $(PATHS_DIR)/paths.log 2>&1 \
	    || { tail -n 20 $(PATHS_DIR)/paths.log; exit 1; }
	python3 flow/path_report.py --dir $(PATHS_DIR) --commit $(PATHS_COMMIT) --output $(PATHS_REPORT)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The sign-off configuration reads the level from build/, so this target runs
# with the default BUILD. RECORD=1 also writes runs/signoff.csv.
SIGNOFF_OUT   = $(BUILD)/signoff/$(TOP)
SIGNOFF_FLAGS = $(if $(filter 1,$(RECORD)),--record)

# The level is rebuilt to GDS, then judged by a whole sign-off run and by the
# project's own checks on the final layout. Every step runs, and the target
# fails if any of them failed. Sign-off's exit status is 0 for SIGNOFF OPEN as
# well, so its verdict line is repeated at the end.
signoff: $(GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(PLACE_DEF)
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) \
	    > $(BUILD)/signoff.log 2>&1 || failed="$$failed signoff"; \
	grep -E '^(FAIL|ERROR) |^ +fail ' $(BUILD)/signoff.log; \
	for check in check-floorplan check-scan scan-shift fourstate; do \
	    $(MAKE) --no-print-directory $$check SCAN_DEF=$(FINAL_DEF) SCAN_NETLIST=$(FINAL_NETLIST) \
	        || failed="$$failed $$check"; \
	done; \
	grep -E '^SIGNOFF ' $(BUILD)/signoff.log || failed="$$failed signoff-verdict"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step ran and passed its own bar"

