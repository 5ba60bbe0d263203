# ------------------------------------------------------------------------------
# eco_netlist.mk   Patched sources, netlist and cone patch of the ECO
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The released RTL, bench and cases are copied, and the patches in the ECO
# folder are applied in this order. The released design description goes
# with them, so that the copy's own scripts find its files as in the release. Any other patch there stops the build,
# so that none is left out unseen.
ECO_PATCH_DIR    ?= eco
ECO_PATCH_ORDER   = rtl tb cases
ECO_PATCHES       = $(wildcard $(foreach part,$(ECO_PATCH_ORDER),$(ECO_PATCH_DIR)/$(part).patch))
ECO_PATCH_OTHERS  = $(filter-out $(ECO_PATCHES),$(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_SOURCE_DIR    = $(ECO_BUILD)/source
ECO_SOURCE_DONE   = $(ECO_SOURCE_DIR)/.patched
ECO_RELEASED      = $(sort $(shell find rtl tb tests -type f))

# eco/design.json names the sources under the default build folder
ECO_RTL_FILES := $(patsubst build/r1.1/%,$(ECO_BUILD)/%,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))

$(ECO_BUILD)/source.md5: FORCE
	$(if $(ECO_PATCH_OTHERS),$(error $(ECO_PATCH_OTHERS): only $(ECO_PATCH_ORDER:%=%.patch) are applied))
	$(call content_stamp,$(ECO_RELEASED) design.json $(ECO_PATCHES),$(ECO_PATCH_ORDER))

# A hunk applied with fuzz or at an offset was written against other sources
# than the released ones, so it fails here as a rejected hunk does.
$(ECO_SOURCE_DONE): $(ECO_BUILD)/source.md5
	@rm -rf $(ECO_SOURCE_DIR) $(ECO_BUILD)/source.log && mkdir -p $(ECO_SOURCE_DIR)
	cp -R rtl tb tests design.json $(ECO_SOURCE_DIR)/
	@for file in $(ECO_PATCHES); do \
	    echo "patch -p1 < $$file" | tee -a $(ECO_BUILD)/source.log; \
	    patch -p1 -d $(ECO_SOURCE_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	        -i "$$(realpath -e $$file)" > $(ECO_BUILD)/source.next 2>&1; \
	    status=$$?; cat $(ECO_BUILD)/source.next | tee -a $(ECO_BUILD)/source.log; \
	    if [ $$status -ne 0 ]; then echo "eco-source: $$file does not apply"; exit 1; fi; \
	    if grep -q -E 'offset|fuzz' $(ECO_BUILD)/source.next; then \
	        echo "eco-source: $$file applies only at an offset or with fuzz"; exit 1; \
	    fi; \
	done
	@rm -f $(ECO_BUILD)/source.next
	@test -z "$$(find $(ECO_SOURCE_DIR) -name '*.rej' -o -name '*.orig')" \
	    || { echo "eco-source: rejected hunks in $(ECO_SOURCE_DIR)"; exit 1; }
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied $(notdir $(ECO_PATCHES))" | tee $@

$(ECO_SYNTH_DIR)/inputs.md5: $(ECO_SOURCE_DONE)

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE_DONE)
eco-synth: $(ECO_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Cone patch
# ------------------------------------------------------------------------------

# The released netlists and database are read as the release's own stages
# leave them, and nothing here writes them. ECO_PATCH_TCL is
# the script that the layout stages source and may name a copy of it, while
# the rules below always write their own folder.
ECO_PATCH_OUT    = $(ECO_BUILD)/patch
ECO_CONES_TCL    = $(ECO_PATCH_OUT)/cone_patch.tcl
ECO_PATCH_TCL   ?= $(ECO_CONES_TCL)
ECO_PREFIX      ?= eco_
ECO_CONE_INPUTS  = flow/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST) \
                   $(CELL_LEF) $(SRAM_LEFS) $(CELL_LIB_SLOW)

# A patched gate whose function a released net already computes is not
# copied, and the released net is read instead. ECO_WHOLE_CONES = 1 copies
# every cone whole, for comparison.
ECO_WHOLE_CONES ?= 0
ECO_CONE_FLAGS   = $(if $(filter 1,$(ECO_WHOLE_CONES)),--whole-cones)

# The patch is made on the released final layout, which the released stages
# build first in a clean checkout and leave as it is once it stands.
$(ECO_PATCH_OUT)/inputs.md5: FORCE $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FINAL_NETLIST) $(FINAL_DIR)/$(TOP).odb
	$(call content_stamp,$(ECO_CONE_INPUTS),$(strip $(ECO_PREFIX) $(ECO_CONE_FLAGS)))

# The lists are written to a folder of their own and then moved in, so that
# a reader never finds a script and lists of two runs.
$(ECO_CONES_TCL): $(ECO_PATCH_OUT)/inputs.md5
	@rm -rf $(ECO_PATCH_OUT)/next && mkdir -p $(ECO_PATCH_OUT)/next
	python3 flow/eco_cones.py --top $(TOP) --prefix $(ECO_PREFIX) $(ECO_CONE_FLAGS) --out $(ECO_PATCH_OUT)/next \
	    --released $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) --final $(FINAL_NETLIST) \
	    --lef $(CELL_LEF) $(SRAM_LEFS) --liberty $(CELL_LIB_SLOW) > $(ECO_PATCH_OUT)/next/eco_cones.log 2>&1 \
	    || { tail -n 20 $(ECO_PATCH_OUT)/next/eco_cones.log; exit 1; }
	@find $(ECO_PATCH_OUT) -maxdepth 1 -type f ! -name inputs.md5 -delete
	@mv $(ECO_PATCH_OUT)/next/* $(ECO_PATCH_OUT)/ && rmdir $(ECO_PATCH_OUT)/next
	@grep -v '^eco_cones: endpoints' $(ECO_PATCH_OUT)/eco_cones.log
	@cat $(ECO_PATCH_OUT)/summary.txt

# The released database with the patch sourced, checked and written as a DEF
# with the new cells unplaced, and as a netlist for the equivalence proof.
ECO_CHECK_DIR = $(ECO_PATCH_OUT)/check

# $(call eco_patch_check,PATCH FOLDER,RUN FOLDER) is the command of one check.
eco_patch_check = DB_IN=$(FINAL_DIR)/$(TOP).odb ECO_PATCH_DIR=$(1) DEF_OUT=$(2)/$(TOP).def \
                  NETLIST_OUT=$(2)/$(TOP).v $(PNR) flow/eco_cones_check.tcl > $(2)/check.log 2>&1

.PHONY: eco-patch eco-patch-check eco-patch-check-fails eco-patch-equiv

eco-patch: $(ECO_CONES_TCL)

eco-patch-check: $(ECO_CONES_TCL)
	@rm -rf $(ECO_CHECK_DIR) && mkdir -p $(ECO_CHECK_DIR)
	$(call eco_patch_check,$(ECO_PATCH_OUT),$(ECO_CHECK_DIR)) || { grep -E '^(PASS|FAIL|eco_cones_check)' $(ECO_CHECK_DIR)/check.log; \
	    tail -n 5 $(ECO_CHECK_DIR)/check.log; exit 1; }
	@grep -E '^(PASS|FAIL|eco_cones_check)' $(ECO_CHECK_DIR)/check.log

eco-patch-equiv: eco-patch-check
	$(MAKE) --no-print-directory eco-equiv ECO_EQUIV_NETLIST=$(ECO_CHECK_DIR)/$(TOP).v \
	    ECO_EQUIV_FOLDER=$(ECO_EQUIV_DIR)/patch

# Planted faults on copies of the patch: an input of a new cell left open, the
# same input moved onto the cell's own output, the cell's output put on a
# released net that is driven already, a new net that nothing reads, and the
# supply connection left out. The check must fail each with its own finding.
# The cell is the first new one in the expected pins, and its outputs come
# first among its rows.
ECO_FAILS_DIR    = $(ECO_PATCH_OUT)/check_fails
ECO_FAULT_CELL   = $(shell awk -F '\t' 'NR > 1 && $$1 ~ /^$(ECO_PREFIX)[A-Za-z0-9_]*$$/ && $$3 == "cell" { print $$1; exit }' $(ECO_PATCH_OUT)/expected.tsv)
ECO_FAULT_PIN    = $(shell awk -F '\t' 'NR > 1 && $$1 == "$(ECO_FAULT_CELL)" { print $$2; exit }' $(ECO_PATCH_OUT)/expected.tsv)
ECO_FAULT_NET    = $(shell awk -F '\t' 'NR == 2 { print $$7 }' $(ECO_PATCH_OUT)/flip_flops.tsv)
ECO_FAULT_OPEN   = !(NF == 3 && $$1 == cell && $$2 == pin)
ECO_FAULT_LOOP   = NF == 3 && $$1 == cell && own == "" { own = $$3 } \
                   NF == 3 && $$1 == cell && $$2 == pin { $$3 = own; print "    " $$0; next } { print }
ECO_FAULT_DRIVEN = NF == 3 && $$1 == cell && !done { $$3 = driven; done = 1; print "    " $$0; next } { print }
ECO_FAULT_UNREAD = { print } /^foreach name [{]$$/ && !done { print "    $(ECO_PREFIX)unread"; done = 1 }
ECO_FAULT_SUPPLY = !/^global_connect$$/

# $(call eco_patch_fault,NAME,AWK PROGRAM,FINDING)
define eco_patch_fault
	@rm -rf $(ECO_FAILS_DIR)/$(1) && mkdir -p $(ECO_FAILS_DIR)/$(1)/run
	@cp $(ECO_PATCH_OUT)/*.tsv $(ECO_FAILS_DIR)/$(1)/
	@awk -v cell='$(ECO_FAULT_CELL)' -v pin='$(ECO_FAULT_PIN)' -v driven='$(ECO_FAULT_NET)' '$(2)' \
	    $(ECO_CONES_TCL) > $(ECO_FAILS_DIR)/$(1)/cone_patch.tcl
	@! cmp -s $(ECO_CONES_TCL) $(ECO_FAILS_DIR)/$(1)/cone_patch.tcl \
	    || { echo "eco-patch-check-fails: no fault planted for $(1)"; exit 1; }
	@if $(call eco_patch_check,$(ECO_FAILS_DIR)/$(1),$(ECO_FAILS_DIR)/$(1)/run); then \
	    echo "UNEXPECTED   $(1): the check passed"; exit 1; \
	elif ! grep -q '^FAIL $(3) ' $(ECO_FAILS_DIR)/$(1)/run/check.log; then \
	    echo "UNEXPECTED   $(1): $$(grep -E '^FAIL|rror' $(ECO_FAILS_DIR)/$(1)/run/check.log | head -n 3)"; exit 1; \
	fi
	@echo "as expected  $(1): $$(grep '^FAIL $(3) ' $(ECO_FAILS_DIR)/$(1)/run/check.log | cut -c 1-160)"
endef

eco-patch-check-fails: $(ECO_CONES_TCL)
	@test -n "$(ECO_FAULT_CELL)" -a -n "$(ECO_FAULT_PIN)" -a -n "$(ECO_FAULT_NET)" \
	    || { echo "eco-patch-check-fails: no cell or net to plant faults on"; exit 1; }
	@echo "eco-patch-check-fails: faults on $(ECO_FAULT_CELL)/$(ECO_FAULT_PIN) and net $(ECO_FAULT_NET)"
	$(call eco_patch_fault,open_input,$(ECO_FAULT_OPEN),floating)
	$(call eco_patch_fault,wrong_source,$(ECO_FAULT_LOOP),pins)
	$(call eco_patch_fault,second_driver,$(ECO_FAULT_DRIVEN),drivers)
	$(call eco_patch_fault,unread_net,$(ECO_FAULT_UNREAD),loads)
	$(call eco_patch_fault,no_supply,$(ECO_FAULT_SUPPLY),supply)
