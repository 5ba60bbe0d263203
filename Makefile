# ------------------------------------------------------------------------------
# Makefile   Build and checks of the CIR tracker
# ------------------------------------------------------------------------------

LANES   ?= 32
THREADS ?= 8
BUILD   ?= build

TOP := cir_tracker

# ------------------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------------------

# GRADE selects the layout that the flow's targets build. 115 is the 115 MHz
# grade of releases 1.0 and 1.1, from the released sources in $(BUILD). 133 is
# the 133 MHz grade of release 1.2, built by the same scripts from the 1.1
# source (the RTL with eco/rtl.patch) in a folder of its own, with its own
# design description, and with the pins of the 1.1 view. The constraints read
# the grade from SPEED_GRADE.
GRADE ?= 115

# REVISION selects a revision of the 115 MHz grade. lp is release 1.3, the
# low-power revision, built by the same scripts from the 1.1 source with
# lp/rtl.patch applied to a copy, in a folder of its own, with the pins of the
# 1.1 view. compact is release 1.4, the 1.3 source in a smaller outline of its
# own, with the pins of the 1.3 view in their order along each edge.
REVISION ?=

ifeq ($(GRADE)$(REVISION),115)
GRADE_BUILD   = $(BUILD)
GRADE_DESIGN  = design.json
GRADE_CONFIG  = signoff/$(TOP).toml
GRADE_SUFFIX  =
PIN_LEF       =
else ifeq ($(GRADE)$(REVISION),115lp)
GRADE_BUILD   = $(BUILD)/lp
GRADE_DESIGN  = lp/design.json
GRADE_CONFIG  = signoff/$(TOP)_lp.toml
GRADE_SUFFIX  = _lp
PIN_LEF       = views/1.1/$(TOP).lef
CTS_BUFFERS     = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER = sg13g2_buf_8
else ifeq ($(GRADE)$(REVISION),115compact)
GRADE_BUILD   = $(BUILD)/compact
GRADE_DESIGN  = lp/design.json
GRADE_CONFIG  = signoff/$(TOP)_compact.toml
GRADE_SUFFIX  = _compact
PIN_LEF       =
PIN_ORDER_LEF = views/1.3/$(TOP).lef
MACRO_PLAN    = compact/macro_plan.txt
CORE_WIDTH    = 1760.16
CORE_HEIGHT   = 1099.98
UTILIZATION_PLAN = 58
FILL_ARGS     = --dense Metal2 Metal3
CTS_BUFFERS     = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER = sg13g2_buf_8
else ifeq ($(GRADE)$(REVISION),133)
GRADE_BUILD   = $(BUILD)/g133
GRADE_DESIGN  = grade133/design.json
GRADE_CONFIG  = signoff/$(TOP)_133.toml
GRADE_SUFFIX  = _133
PIN_LEF       = views/1.1/$(TOP).lef
SKEW_PLAN     = sram_read_early sample_read_late
else
$(error GRADE is 115 or 133 and REVISION is empty, lp or compact for GRADE=115, not $(GRADE) and $(REVISION))
endif
SPEED_GRADE = $(GRADE)

export THREADS SPEED_GRADE REVISION

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["$(1)"]))')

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

SYNTH_DIR     = $(GRADE_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR     = $(GRADE_BUILD)/equiv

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

# Release 1.1 is an ECO on the routed 1.0 database. Its patched sources, netlist
# and layout stages live in a folder of their own.
ECO_BUILD = $(BUILD)/r1.1

include flow/eco_netlist.mk
ifeq ($(GRADE)$(REVISION),115)
include flow/eco_layout.mk
endif

# Release 1.3 is synthesized from the 1.1 source with its own patch
include flow/lp_source.mk

# The 133 MHz grade is synthesized from the patched sources of release 1.1.
ifeq ($(GRADE),133)
RTL_FILES := $(ECO_RTL_FILES)
$(SYNTH_DIR)/inputs.md5: $(ECO_SOURCE_DONE)
endif

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: synth equiv equiv-synth early bench fourstate signoff
.PHONY: check-scan check-scan-fails scan-shift scan-shift-fails gating-report paths

synth: $(SYNTH_NETLIST)

early: $(PLACE_DEF)
	signoff run $(GRADE_CONFIG) --early $(PLACE_DEF) --out $(GRADE_BUILD)/signoff/early -j $(THREADS)

bench:
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(GRADE_BUILD)/signoff/bench -j $(THREADS)

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

SCAN_DEF     ?= $(FINAL_DEF)
SCAN_NETLIST ?= $(FINAL_NETLIST)

check-scan: $(SCAN_DEF)
	CHECK_DEF=$(SCAN_DEF) $(OPENROAD) flow/check_scan.tcl

# Passes only when the check rejects each planted fault.
check-scan-fails: $(SCAN_DEF)
	OPENROAD="$(OPENROAD)" flow/check_scan_fails.sh $(SCAN_DEF) $(GRADE_BUILD)/check_scan_fails

scan-shift: $(SCAN_NETLIST)
	SIM="$(SIM)" OPENROAD="$(OPENROAD)" tools/scan_shift.sh $(SCAN_NETLIST) $(GRADE_BUILD)/scan_shift

# Passes only when the broken netlist copies fail.
scan-shift-fails: $(SCAN_NETLIST)
	SIM="$(SIM)" OPENROAD="$(OPENROAD)" tools/scan_shift_fails.sh $(SCAN_NETLIST) $(GRADE_BUILD)/scan_shift_fails

# Counts the flip-flops behind clock gates by unit, on the placed layout
# unless GATING_DEF names another.
GATING_DEF ?= $(PLACE_DEF)

gating-report: $(GATING_DEF)
	GATING_DEF=$(GATING_DEF) $(OPENROAD) flow/gating_report.tcl

# ------------------------------------------------------------------------------
# Post-route paths
# ------------------------------------------------------------------------------

# PATHS_SPEF and PATHS_SPEF_FAST may name sign-off's extracted parasitics of
# the slow and the fast corner; without them the report extracts its own.
# PATHS_RUN names the layout's run in the run register. The 115 MHz grade
# keeps the four groups of its report, and the 133 MHz grade reports every
# group, in a report of its own.
PATHS_DEF       ?= $(FINAL_DEF)
PATHS_SPEF      ?=
PATHS_SPEF_FAST ?= $(if $(PATHS_SPEF),$(wildcard $(dir $(PATHS_SPEF))fast*.spef))
PATHS_RUN       ?=
PATHS_COMMIT    ?= $(shell git describe --always --dirty --abbrev=7)
PATHS_DIR        = $(GRADE_BUILD)/paths
PATHS_REPORT     = runs/post_route_paths$(GRADE_SUFFIX).rst
PATHS_GROUPS     = $(if $(REVISION),lp,$(if $(GRADE_SUFFIX),all,tree))
PATHS_FIRST      = $(if $(GRADE_SUFFIX),quadrant,tree)
PATHS_FIRST_KEY  = $(if $(GRADE_SUFFIX),QUADRANT,TREE)

# $(call paths_session,CORNER,SPEF) times one corner in a session of its own.
define paths_session
	@mkdir -p $(PATHS_DIR)/$(1)
	PATHS_CORNER=$(1) PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(2) PATHS_DIR=$(PATHS_DIR)/$(1) \
	    PATHS_GROUPS=$(PATHS_GROUPS) SDC_FILE=$(FUNC_SDC) $(OPENROAD) flow/path_report.tcl \
	    > $(PATHS_DIR)/$(1)/paths.log 2>&1 \
	    || { tail -n 20 $(PATHS_DIR)/$(1)/paths.log; exit 1; }
endef

paths: $(PATHS_DEF)
	$(if $(PATHS_RUN),,$(error PATHS_RUN must name the layout's run in runs/index.rst))
	$(if $(PATHS_SPEF),$(if $(filter 1,$(words $(PATHS_SPEF_FAST))),,\
	    $(error PATHS_SPEF_FAST must name the fast corner's SPEF that goes with PATHS_SPEF)))
	@rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	$(call paths_session,slow,$(PATHS_SPEF))
	$(call paths_session,fast,$(PATHS_SPEF_FAST))
	python3 flow/path_report.py --dir $(PATHS_DIR) --run $(PATHS_RUN) --commit $(PATHS_COMMIT) \
	    --output $(PATHS_REPORT)

# Passes only when the report stops on a pattern that matches nothing and on
# a group without a path. Both faults are planted in the first group, at the
# slow corner.
PATHS_FAULTS = "PATHS_$(PATHS_FIRST_KEY)_FROM=u_tree.no_such_register*:matches no register" \
               "PATHS_$(PATHS_FIRST_KEY)_TO=u_tree.e0_q*:no setup path in group $(PATHS_FIRST)"

.PHONY: paths-fails

paths-fails: $(PATHS_DEF)
	@rm -rf $(PATHS_DIR)-fails && mkdir -p $(PATHS_DIR)-fails
	@for fault in $(PATHS_FAULTS); do \
	    setting=$${fault%%:*}; expected=$${fault#*:}; \
	    if env "$$setting" PATHS_CORNER=slow PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF) \
	        PATHS_GROUPS=$(PATHS_GROUPS) PATHS_DIR=$(PATHS_DIR)-fails SDC_FILE=$(FUNC_SDC) \
	        $(OPENROAD) flow/path_report.tcl \
	        > $(PATHS_DIR)-fails/paths.log 2>&1; then \
	        echo "paths-fails: the report passed with $$setting"; exit 1; \
	    fi; \
	    if ! grep -q "path_report: .*$$expected" $(PATHS_DIR)-fails/paths.log; then \
	        echo "paths-fails: the report stopped for another reason with $$setting"; \
	        tail -n 5 $(PATHS_DIR)-fails/paths.log; exit 1; \
	    fi; \
	    echo "paths-fails: $$setting stopped the report: $$expected"; \
	done

# ------------------------------------------------------------------------------
# Supply feed points
# ------------------------------------------------------------------------------

.PHONY: power-sources power-sources-check power-sources-fails

# The fragment is committed and read by the sign-off configuration. Both
# targets read the final DEF as it stands and never rebuild it, so run them
# after make final. Release 1.4 has an outline of its own, and so a fragment of
# its own.
ifeq ($(GRADE)$(REVISION),115compact)
POWER_SOURCES   ?= signoff/$(TOP)_compact.power.toml
else
POWER_SOURCES   ?= signoff/$(TOP).power.toml
endif
POWER_DEF       ?= $(FINAL_DEF)
POWER_FAILS_DIR ?= $(BUILD)/power_sources_fails

power-sources:
	python3 flow/power_sources.py --def $(FINAL_DEF) --output $(POWER_SOURCES)

# The committed fragment must equal the one that a final DEF gives now,
# apart from the paths in its header. POWER_DEF names the layout, the build's
# final DEF unless another is given. Releases 1.0 to 1.3 share the supply grid
# and so one fragment.
POWER_BUILT = $(BUILD)/power_sources/$(notdir $(POWER_SOURCES))

power-sources-check: $(POWER_DEF)
	@mkdir -p $(BUILD)/power_sources
	python3 flow/power_sources.py --def $(POWER_DEF) --output $(POWER_BUILT)
	@diff -q -I '^#   --output ' -I '^#   python3 flow/power_sources.py --def ' $(POWER_BUILT) $(POWER_SOURCES) > /dev/null \
	    || { echo "power-sources-check: $(POWER_SOURCES) differs from the straps of $(POWER_DEF)"; exit 1; }
	@echo "power-sources-check: $(POWER_SOURCES) matches $(POWER_DEF)"

# $(call power_fault,NAME,MESSAGE) passes when the generator rejects the DEF
# NAME with MESSAGE.
define power_fault
	@if python3 flow/power_sources.py --def $(POWER_FAILS_DIR)/$(1).def \
	        --output $(POWER_FAILS_DIR)/$(1).toml > $(POWER_FAILS_DIR)/$(1).log 2>&1; then \
	    echo "UNEXPECTED   $(1): feed points were written"; exit 1; \
	elif ! grep -q "$(2)" $(POWER_FAILS_DIR)/$(1).log; then \
	    echo "UNEXPECTED   $(1): $$(cat $(POWER_FAILS_DIR)/$(1).log)"; exit 1; \
	fi
	@echo "as expected  $(1): $$(cat $(POWER_FAILS_DIR)/$(1).log)"
endef

# Planted faults: every TopMetal1 strap removed, the westmost VDD strap cut
# short at y = 24 um inside the band of the first chip strap, and the westmost
# VSS strap moved onto that VDD strap.
power-sources-fails:
	@test -s $(FINAL_DEF) || { echo "power-sources-fails: no $(FINAL_DEF)"; exit 1; }
	@rm -rf $(POWER_FAILS_DIR) && mkdir -p $(POWER_FAILS_DIR)
	grep -v ' TopMetal1 [0-9]* + SHAPE STRIPE ' $(FINAL_DEF) > $(POWER_FAILS_DIR)/no_straps.def
	sed 's/( 28500 0 ) ( 28500 1262520 )/( 28500 0 ) ( 28500 24000 )/' $(FINAL_DEF) \
	    > $(POWER_FAILS_DIR)/short_strap.def
	sed 's/( 66300 0 ) ( 66300 1262520 )/( 28500 0 ) ( 28500 1262520 )/' $(FINAL_DEF) \
	    > $(POWER_FAILS_DIR)/shorted_strap.def
	$(call power_fault,no_straps,no TopMetal1 straps)
	$(call power_fault,short_strap,is off the net's TopMetal1 wires)
	$(call power_fault,shorted_strap,also lies on another net's TopMetal1 wires)

# ------------------------------------------------------------------------------
# Sustained run
# ------------------------------------------------------------------------------

.PHONY: sustained sustained-fails

# The bench's runs, then the power check, which simulates the workload run
# again on the final netlist in build/final, so run make final first. With
# REVISION=lp the record is release 1.3's, from its configuration and its
# final netlist in build/lp/final. SUSTAINED_BEFORE may name the output folder
# of an earlier run to compare with, and SUSTAINED_BEFORE_LABEL then says what
# that run was.
REVISION_SUFFIX         = $(REVISION:%=_%)
SUSTAINED_CONFIG        = signoff/$(TOP)$(REVISION_SUFFIX).toml
SUSTAINED_OUT           = $(BUILD)/signoff/sustained$(REVISION_SUFFIX)
SUSTAINED_REPORT        = runs/sustained_run$(REVISION_SUFFIX).rst
SUSTAINED_RUN          ?= sustained$(REVISION:%=-%)-1
SUSTAINED_COMMIT       ?= $(shell git describe --always --dirty --abbrev=7)
SUSTAINED_BEFORE       ?=
SUSTAINED_BEFORE_LABEL ?=

sustained:
	signoff run $(SUSTAINED_CONFIG) --only lock,design,bench,power --out $(SUSTAINED_OUT) -j $(THREADS)
	python3 scripts/sustained_report.py --dir $(SUSTAINED_OUT) --run $(SUSTAINED_RUN) \
	    --commit $(SUSTAINED_COMMIT) --output $(SUSTAINED_REPORT) \
	    $(if $(SUSTAINED_BEFORE),--before $(SUSTAINED_BEFORE) --before-label "$(SUSTAINED_BEFORE_LABEL)")

SUSTAINED_FILES     = report.json bench/run.test=workload.log activity/run.log activity/activity.tcl
SUSTAINED_FAILS_DIR = $(BUILD)/sustained$(REVISION_SUFFIX)/fails

# $(call sustained_fault,NAME,MESSAGE) passes when the generator rejects the
# copy NAME of the run with MESSAGE.
define sustained_fault
	@if python3 scripts/sustained_report.py --dir $(SUSTAINED_FAILS_DIR)/$(1) --run $(1) --commit none \
	        --output $(SUSTAINED_FAILS_DIR)/$(1).rst > $(SUSTAINED_FAILS_DIR)/$(1).log 2>&1; then \
	    echo "UNEXPECTED   $(1): the record was written"; exit 1; \
	elif ! grep -q "$(2)" $(SUSTAINED_FAILS_DIR)/$(1).log; then \
	    echo "UNEXPECTED   $(1): $$(cat $(SUSTAINED_FAILS_DIR)/$(1).log)"; exit 1; \
	fi
	@echo "as expected  $(1): $$(cat $(SUSTAINED_FAILS_DIR)/$(1).log)"
endef

# Planted faults on copies of the last make sustained: the workload log cut
# in half, one FIGURE line removed, the activity file missing, and one sweep
# of the netlist run changed. The unchanged copy must give a record.
sustained-fails:
	@test -s $(SUSTAINED_OUT)/report.json || { echo "sustained-fails: no run in $(SUSTAINED_OUT)"; exit 1; }
	@rm -rf $(SUSTAINED_FAILS_DIR)
	@for copy in intact truncated no_figure no_activity netlist_differs; do \
	    mkdir -p $(SUSTAINED_FAILS_DIR)/$$copy/bench $(SUSTAINED_FAILS_DIR)/$$copy/activity; \
	    for file in $(SUSTAINED_FILES); do \
	        cp $(SUSTAINED_OUT)/$$file $(SUSTAINED_FAILS_DIR)/$$copy/$$file || exit 1; \
	    done; \
	done
	python3 scripts/sustained_report.py --dir $(SUSTAINED_FAILS_DIR)/intact --run intact --commit none \
	    --output $(SUSTAINED_FAILS_DIR)/intact.rst
	log=$(SUSTAINED_FAILS_DIR)/truncated/bench/run.test=workload.log; \
	    head -n $$(( $$(wc -l < $$log) / 2 )) $$log > $$log.cut && mv $$log.cut $$log
	sed -i '/^FIGURE update_latency /d' $(SUSTAINED_FAILS_DIR)/no_figure/bench/run.test=workload.log
	rm $(SUSTAINED_FAILS_DIR)/no_activity/activity/activity.tcl
	sed -i '0,/^SWEEP segment 3 sweep 4 cycles [0-9]*/s//SWEEP segment 3 sweep 4 cycles 833/' \
	    $(SUSTAINED_FAILS_DIR)/netlist_differs/activity/run.log
	$(call sustained_fault,truncated,did not end with BENCH PASS)
	$(call sustained_fault,no_figure,no FIGURE line for update_latency)
	$(call sustained_fault,no_activity,no activity file)
	$(call sustained_fault,netlist_differs,the netlist run logged other sweeps)

# The 133 MHz grade's bench with its own runs, and its sustained record
include flow/grade_bench.mk

# Worst slack by group before routing, and the metal fill's effect on timing
include flow/timing_reports.mk

# Congestion at global routing, with its map
include flow/congestion.mk

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Extraction, views, manifest and view checks of each release, and the
# pass-through pin table
include flow/handoff.mk

# Releases 1.2.1 and 1.4.1, the saturating sweep timer as an ECO on the final
# layouts of 1.2 and 1.4
ifneq ($(filter 133 115compact,$(GRADE)$(REVISION)),)
include flow/mend.mk
endif

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The sign-off configurations read the layouts from build/, so these targets
# run with the default BUILD, GRADE and REVISION. RELEASES selects the
# releases that make signoff rebuilds and judges, all seven by default (for
# example RELEASES=1.4 while release 1.4 alone is worked on). RECORD=1 also
# writes runs/signoff.csv.
RELEASES     ?= 1.0 1.1 1.2 1.3 1.4 1.2.1 1.4.1
SIGNOFF_OUT   = $(BUILD)/signoff/$(TOP)
SIGNOFF_FLAGS = $(if $(filter 1,$(RECORD)),--record)

ifneq ($(filter-out $(HANDOFF_RELEASES),$(RELEASES)),)
$(error RELEASES holds $(HANDOFF_RELEASES) at most, not $(RELEASES))
endif
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(GRADE)$(REVISION),115)
$(error make signoff runs with the default GRADE and REVISION)
endif
endif

# The kit's density rules run in a second configuration of each release with
# the same limits and settings. TopMetal2 belongs to the chip grid, so those
# runs must end OPEN with its global density (rule TM2.c) as the one open item.
DENSITY_CONFIG = signoff/$(TOP)_density.toml
DENSITY_OUT    = $(BUILD)/signoff/$(TOP)_density
DENSITY_LOG    = $(BUILD)/signoff_density.log

# Release 1.1 is judged by its own configuration, which compares its layout
# with the 1.0 final DEF, and by its own density configuration.
ECO_SIGNOFF_CONFIG  = signoff/$(TOP)_eco.toml
ECO_SIGNOFF_OUT     = $(BUILD)/signoff/$(TOP)_eco
ECO_SIGNOFF_LOG     = $(BUILD)/signoff_eco.log
ECO_DENSITY_CONFIG  = signoff/$(TOP)_eco_density.toml
ECO_DENSITY_OUT     = $(BUILD)/signoff/$(TOP)_eco_density
ECO_DENSITY_LOG     = $(BUILD)/signoff_eco_density.log

# Release 1.2 is the 133 MHz grade, and release 1.3 the low-power revision of
# the 115 MHz grade. Each is judged by its own configurations, which compare
# its footprint with the 1.1 final DEF.
G133_SIGNOFF_CONFIG = signoff/$(TOP)_133.toml
G133_SIGNOFF_OUT    = $(BUILD)/signoff/$(TOP)_133
G133_SIGNOFF_LOG    = $(BUILD)/signoff_133.log
G133_DENSITY_CONFIG = signoff/$(TOP)_133_density.toml
G133_DENSITY_OUT    = $(BUILD)/signoff/$(TOP)_133_density
G133_DENSITY_LOG    = $(BUILD)/signoff_133_density.log

LP_SIGNOFF_CONFIG   = signoff/$(TOP)_lp.toml
LP_SIGNOFF_OUT      = $(BUILD)/signoff/$(TOP)_lp
LP_SIGNOFF_LOG      = $(BUILD)/signoff_lp.log
LP_DENSITY_CONFIG   = signoff/$(TOP)_lp_density.toml
LP_DENSITY_OUT      = $(BUILD)/signoff/$(TOP)_lp_density
LP_DENSITY_LOG      = $(BUILD)/signoff_lp_density.log

# Release 1.4 has an outline and pins of its own, so its configurations
# compare it with no earlier layout.
COMPACT_SIGNOFF_CONFIG = signoff/$(TOP)_compact.toml
COMPACT_SIGNOFF_OUT    = $(BUILD)/signoff/$(TOP)_compact
COMPACT_SIGNOFF_LOG    = $(BUILD)/signoff_compact.log
COMPACT_DENSITY_CONFIG = signoff/$(TOP)_compact_density.toml
COMPACT_DENSITY_OUT    = $(BUILD)/signoff/$(TOP)_compact_density
COMPACT_DENSITY_LOG    = $(BUILD)/signoff_compact_density.log

# Releases 1.2.1 and 1.4.1 are ECOs on the final layouts of 1.2 and 1.4, and
# their configurations compare them with those layouts.
G133_MEND_SIGNOFF_CONFIG    = signoff/$(TOP)_133_mend.toml
G133_MEND_SIGNOFF_OUT       = $(BUILD)/signoff/$(TOP)_133_mend
G133_MEND_SIGNOFF_LOG       = $(BUILD)/signoff_133_mend.log
G133_MEND_DENSITY_CONFIG    = signoff/$(TOP)_133_mend_density.toml
G133_MEND_DENSITY_OUT       = $(BUILD)/signoff/$(TOP)_133_mend_density
G133_MEND_DENSITY_LOG       = $(BUILD)/signoff_133_mend_density.log

COMPACT_MEND_SIGNOFF_CONFIG = signoff/$(TOP)_compact_mend.toml
COMPACT_MEND_SIGNOFF_OUT    = $(BUILD)/signoff/$(TOP)_compact_mend
COMPACT_MEND_SIGNOFF_LOG    = $(BUILD)/signoff_compact_mend.log
COMPACT_MEND_DENSITY_CONFIG = signoff/$(TOP)_compact_mend_density.toml
COMPACT_MEND_DENSITY_OUT    = $(BUILD)/signoff/$(TOP)_compact_mend_density
COMPACT_MEND_DENSITY_LOG    = $(BUILD)/signoff_compact_mend_density.log

RELEASE_1.0_INPUTS = $(GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(PLACE_DEF) $(HANDOFF_DIR_1.0)/MANIFEST.csv
RELEASE_1.1_INPUTS = $(ECO_GDS) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) \
                     $(ECO_SOURCE_DONE) $(FINAL_DEF) $(HANDOFF_DIR_1.1)/MANIFEST.csv

# The files of releases 1.2, 1.3 and 1.4 are built by make calls of their own,
# with GRADE=133, REVISION=lp and REVISION=compact, which start at once beside
# the 1.0 layout. The 1.1 sources, the 1.3 sources and the grade's bench are
# made here first, and those calls take their stamps as they stand, so that
# two calls at once never rewrite them. The sign-off runs of 1.2 and 1.3
# compare their footprints with the 1.1 final layout, and releases 1.3 and
# 1.4 also run the grade's bench.
.PHONY: release-1.2-inputs release-1.3-inputs release-1.4-inputs grade-inputs

SHARED_STAMPS = $(ECO_BUILD)/source.md5 $(BUILD)/g133/bench.md5
LP_STAMPS     = $(LP_BUILD)/source.md5 $(LP_SOURCE_DONE)

release-1.2-inputs: $(ECO_SOURCE_DONE) $(GRADE_BENCH_DONE)
	$(MAKE) --no-print-directory GRADE=133 $(addprefix -o ,$(SHARED_STAMPS)) grade-inputs

# Release 1.3's call checks the stamps of its own sources, which release
# 1.4's call takes as they stand.
release-1.3-inputs: $(ECO_SOURCE_DONE) $(GRADE_BENCH_DONE) $(LP_SOURCE_DONE)
	$(MAKE) --no-print-directory REVISION=lp $(addprefix -o ,$(SHARED_STAMPS)) grade-inputs

release-1.4-inputs: $(ECO_SOURCE_DONE) $(GRADE_BENCH_DONE) $(LP_SOURCE_DONE)
	$(MAKE) --no-print-directory REVISION=compact $(addprefix -o ,$(SHARED_STAMPS) $(LP_STAMPS)) grade-inputs

GRADE_INPUTS_133        = $(GRADE_BENCH_DONE) $(HANDOFF_DIR_1.2)/MANIFEST.csv
GRADE_INPUTS_115lp      = $(LP_SOURCE_DONE) $(HANDOFF_DIR_1.3)/MANIFEST.csv
GRADE_INPUTS_115compact = $(LP_SOURCE_DONE) $(HANDOFF_DIR_1.4)/MANIFEST.csv

grade-inputs: $(GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(SYNTH_NETLIST) $(PLACE_DEF) $(GRADE_INPUTS_$(GRADE)$(REVISION))

# The ECOs of releases 1.2.1 and 1.4.1 start once their base's call is done,
# so that no two calls build the base's stages at once, and take the shared
# stamps as they stand.
.PHONY: release-1.2.1-inputs release-1.4.1-inputs

release-1.2.1-inputs: release-1.2-inputs
	$(MAKE) --no-print-directory GRADE=133 $(addprefix -o ,$(SHARED_STAMPS)) mend-inputs

release-1.4.1-inputs: release-1.4-inputs
	$(MAKE) --no-print-directory REVISION=compact $(addprefix -o ,$(SHARED_STAMPS) $(LP_STAMPS)) mend-inputs

# ------------------------------------------------------------------------------
# Memory of the sign-off runs
# ------------------------------------------------------------------------------

# Run memory-1 sampled the proportional set size and swap of each sign-off
# run's processes every 3 s (scripts/peak_memory.py), on release 1.3's layout
# at -j 4 with no other step beside it. The main run peaked at 10.65 GiB and
# the density run at 10.19 GiB, both in the DRC, when the run's own process
# held 4.9 GiB and each of the four DRC pieces (one a thread) up to 1.9 GiB. A
# run is therefore counted at 5 GiB and 1.5 GiB a thread. The router's stages
# peak at 1.5 GB (routing, in the stage logs) and the GDS merge and fill at
# 0.4 GiB, so the reserve holds 2 GiB for the system and 6 GiB for four
# layout steps beside the runs.
SIGNOFF_BASE_GIB    = 5
SIGNOFF_THREAD_GIB  = 1.5
SIGNOFF_RESERVE_GIB = 8
SIGNOFF_SLOT_DIR    = $(BUILD)/signoff/slots

# At most SIGNOFF_SLOTS sign-off runs go side by side, whatever -j is given:
# the memory less the reserve, divided by a run's memory at THREADS, and at
# least one. On a 48 GB machine that gives 3 at THREADS=4 and 2 at 8.
ifndef SIGNOFF_SLOTS
SIGNOFF_SLOTS := $(shell awk -v threads=$(THREADS) '/^MemTotal:/ { \
    run = $(SIGNOFF_BASE_GIB) + threads * $(SIGNOFF_THREAD_GIB); \
    slots = int(($$2 / 1048576 - $(SIGNOFF_RESERVE_GIB)) / run); print (slots < 1 ? 1 : slots) }' /proc/meminfo)
endif
ifneq ($(shell [ "$(SIGNOFF_SLOTS)" -ge 1 ] 2>/dev/null && echo whole),whole)
$(error SIGNOFF_SLOTS is a whole number of at least 1, not "$(SIGNOFF_SLOTS)")
endif

# $(call signoff_run,CONFIG,OUT,LOG) runs one configuration and leaves its log
# and exit status, which the signoff target judges. The run first waits for a
# free slot, a file in SIGNOFF_SLOT_DIR that flock holds until the run ends.
define signoff_run
	@rm -f $(3).status && mkdir -p $(SIGNOFF_SLOT_DIR)
	@echo "signoff run $(1) --out $(2) -j $(THREADS) $(SIGNOFF_FLAGS) > $(3) 2>&1"
	@ran=no; while [ $$ran = no ]; do \
	    for slot in $$(seq $(SIGNOFF_SLOTS)); do \
	        flock -n -E 75 $(SIGNOFF_SLOT_DIR)/$$slot sh -c \
	            'signoff run $(1) --out $(2) -j $(THREADS) $(SIGNOFF_FLAGS) > $(3) 2>&1; echo $$? > $(3).status'; \
	        if [ $$? != 75 ]; then ran=yes; break; fi; \
	    done; \
	    [ $$ran = yes ] || sleep 20; \
	done
endef

.PHONY: signoff-main signoff-density signoff-eco signoff-eco-density signoff-133 signoff-133-density
.PHONY: signoff-lp signoff-lp-density signoff-compact signoff-compact-density
.PHONY: signoff-133-mend signoff-133-mend-density signoff-compact-mend signoff-compact-mend-density

# Under make -j the main runs go side by side as far as the slots allow, and
# each density run follows its release's main run.
signoff-main: $(RELEASE_1.0_INPUTS)
	$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(BUILD)/signoff.log)

signoff-eco: $(RELEASE_1.1_INPUTS)
	$(call signoff_run,$(ECO_SIGNOFF_CONFIG),$(ECO_SIGNOFF_OUT),$(ECO_SIGNOFF_LOG))

signoff-density: $(RELEASE_1.0_INPUTS) signoff-main
	$(call signoff_run,$(DENSITY_CONFIG),$(DENSITY_OUT),$(DENSITY_LOG))

signoff-eco-density: $(RELEASE_1.1_INPUTS) signoff-eco
	$(call signoff_run,$(ECO_DENSITY_CONFIG),$(ECO_DENSITY_OUT),$(ECO_DENSITY_LOG))

signoff-133: release-1.2-inputs $(ECO_FINAL_DEF)
	$(call signoff_run,$(G133_SIGNOFF_CONFIG),$(G133_SIGNOFF_OUT),$(G133_SIGNOFF_LOG))

signoff-133-density: release-1.2-inputs $(ECO_FINAL_DEF) signoff-133
	$(call signoff_run,$(G133_DENSITY_CONFIG),$(G133_DENSITY_OUT),$(G133_DENSITY_LOG))

signoff-lp: release-1.3-inputs $(ECO_FINAL_DEF)
	$(call signoff_run,$(LP_SIGNOFF_CONFIG),$(LP_SIGNOFF_OUT),$(LP_SIGNOFF_LOG))

signoff-lp-density: release-1.3-inputs $(ECO_FINAL_DEF) signoff-lp
	$(call signoff_run,$(LP_DENSITY_CONFIG),$(LP_DENSITY_OUT),$(LP_DENSITY_LOG))

signoff-compact: release-1.4-inputs
	$(call signoff_run,$(COMPACT_SIGNOFF_CONFIG),$(COMPACT_SIGNOFF_OUT),$(COMPACT_SIGNOFF_LOG))

signoff-compact-density: release-1.4-inputs signoff-compact
	$(call signoff_run,$(COMPACT_DENSITY_CONFIG),$(COMPACT_DENSITY_OUT),$(COMPACT_DENSITY_LOG))

signoff-133-mend: release-1.2.1-inputs
	$(call signoff_run,$(G133_MEND_SIGNOFF_CONFIG),$(G133_MEND_SIGNOFF_OUT),$(G133_MEND_SIGNOFF_LOG))

signoff-133-mend-density: release-1.2.1-inputs signoff-133-mend
	$(call signoff_run,$(G133_MEND_DENSITY_CONFIG),$(G133_MEND_DENSITY_OUT),$(G133_MEND_DENSITY_LOG))

signoff-compact-mend: release-1.4.1-inputs
	$(call signoff_run,$(COMPACT_MEND_SIGNOFF_CONFIG),$(COMPACT_MEND_SIGNOFF_OUT),$(COMPACT_MEND_SIGNOFF_LOG))

signoff-compact-mend-density: release-1.4.1-inputs signoff-compact-mend
	$(call signoff_run,$(COMPACT_MEND_DENSITY_CONFIG),$(COMPACT_MEND_DENSITY_OUT),$(COMPACT_MEND_DENSITY_LOG))

# Each release's runs, and its make call for the project's own checks
SIGNOFF_RUNS_1.0 = signoff-main signoff-density
SIGNOFF_RUNS_1.1 = signoff-eco signoff-eco-density
SIGNOFF_RUNS_1.2 = signoff-133 signoff-133-density
SIGNOFF_RUNS_1.3 = signoff-lp signoff-lp-density
SIGNOFF_RUNS_1.4 = signoff-compact signoff-compact-density
SIGNOFF_RUNS_1.2.1 = signoff-133-mend signoff-133-mend-density
SIGNOFF_RUNS_1.4.1 = signoff-compact-mend signoff-compact-mend-density

SIGNOFF_LOG_1.0  = $(BUILD)/signoff.log
SIGNOFF_LOG_1.1  = $(ECO_SIGNOFF_LOG)
SIGNOFF_LOG_1.2  = $(G133_SIGNOFF_LOG)
SIGNOFF_LOG_1.3  = $(LP_SIGNOFF_LOG)
SIGNOFF_LOG_1.4  = $(COMPACT_SIGNOFF_LOG)
SIGNOFF_LOG_1.2.1 = $(G133_MEND_SIGNOFF_LOG)
SIGNOFF_LOG_1.4.1 = $(COMPACT_MEND_SIGNOFF_LOG)
DENSITY_LOG_1.0  = $(DENSITY_LOG)
DENSITY_LOG_1.1  = $(ECO_DENSITY_LOG)
DENSITY_LOG_1.2  = $(G133_DENSITY_LOG)
DENSITY_LOG_1.3  = $(LP_DENSITY_LOG)
DENSITY_LOG_1.4  = $(COMPACT_DENSITY_LOG)
DENSITY_LOG_1.2.1 = $(G133_MEND_DENSITY_LOG)
DENSITY_LOG_1.4.1 = $(COMPACT_MEND_DENSITY_LOG)

CHECKS_MAKE_1.2  = GRADE=133
CHECKS_MAKE_1.3  = REVISION=lp
CHECKS_MAKE_1.4  = REVISION=compact
CHECKS_MAKE_1.2.1 = GRADE=133
CHECKS_MAKE_1.4.1 = REVISION=compact

# With RECORD=1 the selected runs follow one another in this order, so that
# no two write runs/signoff.csv at once.
RECORD_ORDER = signoff-main signoff-eco signoff-density signoff-eco-density \
               signoff-133 signoff-133-density signoff-lp signoff-lp-density \
               signoff-compact signoff-compact-density \
               signoff-133-mend signoff-133-mend-density signoff-compact-mend signoff-compact-mend-density
RECORD_RUNS  = $(filter $(foreach release,$(RELEASES),$(SIGNOFF_RUNS_$(release))),$(RECORD_ORDER))

ifeq ($(RECORD),1)
$(foreach pair,$(filter-out :%,$(join $(wordlist 2,$(words $(RECORD_RUNS)),$(RECORD_RUNS)),$(addprefix :,$(RECORD_RUNS)))),\
    $(eval $(pair)))
endif

# The project's own checks of each release's final layout and views. Those of
# releases 1.2, 1.3 and 1.4 run in make calls of their own, where the layout
# targets name that release's files. The grade's RTL is 1.1's, whose
# four-state runs are release 1.1's checks, and 1.4's RTL is 1.3's. Release
# 1.4's pins keep 1.3's order along each edge but not its positions, so its
# abstract is held to 1.3's pin order in place of the pin table.
RELEASE_1.0_CHECKS = power-sources-check pin-table-check check-views-1.0 check-floorplan \
                     "check-scan SCAN_DEF=$(FINAL_DEF)" "scan-shift SCAN_NETLIST=$(FINAL_NETLIST)" fourstate
RELEASE_1.1_CHECKS = "power-sources-check POWER_DEF=$(ECO_FINAL_DEF)" \
                     "pin-table-check HANDOFF_LEF=$(HANDOFF_DIR_1.1)/$(TOP).lef" check-views-1.1 \
                     eco-check-floorplan "check-scan SCAN_DEF=$(ECO_FINAL_DEF)" \
                     "scan-shift SCAN_NETLIST=$(ECO_FINAL_NETLIST)" eco-fourstate eco-frozen-check
RELEASE_1.2_CHECKS = power-sources-check "pin-table-check HANDOFF_LEF=$(HANDOFF_DIR_1.2)/$(TOP).lef" \
                     check-views-1.2 check-floorplan check-scan scan-shift
RELEASE_1.3_CHECKS = "power-sources-check POWER_DEF=$(LAYOUT_DIR_1.3)/$(TOP).def" \
                     "pin-table-check HANDOFF_LEF=$(HANDOFF_DIR_1.3)/$(TOP).lef" \
                     check-views-1.3 check-floorplan check-scan scan-shift lp-fourstate
RELEASE_1.4_CHECKS = "power-sources-check POWER_SOURCES=signoff/$(TOP)_compact.power.toml POWER_DEF=$(LAYOUT_DIR_1.4)/$(TOP).def" \
                     pin-order-check check-views-1.4 check-floorplan check-scan scan-shift lp-fourstate

# Releases 1.2.1 and 1.4.1 keep the supply grid, pins and feed points of their
# bases, so they are held to the same fragments, pin table and pin order. The
# floorplan, scan and four-state checks run on the ECO's own layout and
# patched sources.
RELEASE_1.2.1_CHECKS = "power-sources-check POWER_DEF=$(LAYOUT_DIR_1.2.1)/$(TOP).def" \
                       "pin-table-check HANDOFF_LEF=$(HANDOFF_DIR_1.2.1)/$(TOP).lef" check-views-1.2.1 \
                       mend-check-floorplan "check-scan SCAN_DEF=$(LAYOUT_DIR_1.2.1)/$(TOP).def" \
                       "scan-shift SCAN_NETLIST=$(LAYOUT_DIR_1.2.1)/$(TOP).v" mend-frozen-check mend-fourstate
RELEASE_1.4.1_CHECKS = "power-sources-check POWER_SOURCES=signoff/$(TOP)_compact.power.toml POWER_DEF=$(LAYOUT_DIR_1.4.1)/$(TOP).def" \
                       "pin-order-check PIN_ORDER_BUILT=$(HANDOFF_DIR_1.4.1)/$(TOP).lef" check-views-1.4.1 \
                       mend-check-floorplan "check-scan SCAN_DEF=$(LAYOUT_DIR_1.4.1)/$(TOP).def" \
                       "scan-shift SCAN_NETLIST=$(LAYOUT_DIR_1.4.1)/$(TOP).v" mend-frozen-check mend-fourstate

# $(call signoff_verdict,LOG,NAME) fails NAME unless the run ended with SIGNOFF
# PASS, and $(call density_verdict,LOG,NAME) unless it ended OPEN on TM2.c alone.
signoff_verdict = grep -E '^(FAIL|ERROR) |^ +fail ' $(1); \
    { test "$$(cat $(1).status)" = 0 && grep -q '^SIGNOFF PASS' $(1); } || failed="$$failed $(2)"
density_verdict = grep -E '^(FAIL|ERROR|OPEN) |^ +fail |\[open: ' $(1); \
    { test "$$(cat $(1).status)" = 0 && grep -q '^SIGNOFF OPEN ' $(1) && test "$$(grep -c '\[open: ' $(1))" = 1 \
        && grep -q 'rule/TM2\.c.*\[open: ' $(1); } || failed="$$failed $(2)"

# $(call release_checks,RELEASE,MAKE ARGUMENTS,CHECKS) runs each check in a make
# call of its own and notes the ones that fail.
release_checks = for check in $(3); do \
        echo "=== release $(1): $$check"; \
        $(MAKE) --no-print-directory $(2) $$check || failed="$$failed $(1):$${check%% *}"; \
    done

# Each release is rebuilt to GDS and its hand-off views: 1.0 from its frozen
# scripts, 1.1 by the ECO on that database, releases 1.2 and 1.3 by the same
# flow from the 1.1 source, 1.4 from the 1.3 source, and 1.2.1 and 1.4.1 by
# the ECOs on the databases of 1.2 and 1.4. All sign-off runs of the selected
# releases follow, then the project's own checks on each final layout and its
# views. Every step runs, and the target fails if any of them failed.
signoff: $(foreach release,$(RELEASES),$(SIGNOFF_RUNS_$(release)))
	@failed=""; \
	$(foreach release,$(RELEASES), \
	    $(call signoff_verdict,$(SIGNOFF_LOG_$(release)),signoff-$(release)); \
	    $(call density_verdict,$(DENSITY_LOG_$(release)),density-$(release)); \
	    $(call release_checks,$(release),$(CHECKS_MAKE_$(release)),$(RELEASE_$(release)_CHECKS));) \
	for log in $(foreach release,$(RELEASES),$(SIGNOFF_LOG_$(release)) $(DENSITY_LOG_$(release))); do \
	    echo "$$log: $$(grep -E '^SIGNOFF ' $$log || echo 'no verdict')"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step ran and passed its own bar"
