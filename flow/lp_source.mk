# ------------------------------------------------------------------------------
# lp_source.mk   Patched sources of release 1.3
# ------------------------------------------------------------------------------

# Release 1.3 starts from the patched 1.1 sources and applies lp/rtl.patch to
# a copy. A hunk that applies only at an offset or with fuzz was written
# against other sources and stops the build, as a rejected one does.
LP_BUILD       = $(BUILD)/lp
LP_PATCH       = lp/rtl.patch
LP_SOURCE_DIR  = $(LP_BUILD)/source
LP_SOURCE_DONE = $(LP_SOURCE_DIR)/.patched

# Synthesis reads the patched RTL alone. Files that lp/design.json names
# outside the copy hold assertions for simulation.
LP_RTL_FILES := $(patsubst build/lp/%,$(LP_BUILD)/%,$(filter build/lp/source/%,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))')))

$(LP_BUILD)/source.md5: FORCE $(ECO_SOURCE_DONE)
	$(call content_stamp,$(ECO_BUILD)/source.md5 $(LP_PATCH) lp/design.json,lp)

# The copy gets a design description of its own, as the 1.1 copy has, so that
# scripts which take a project folder find the patched files in it. Paths into
# the copy become relative to it and other files absolute.
$(LP_SOURCE_DONE): $(LP_BUILD)/source.md5 $(ECO_SOURCE_DONE)
	@rm -rf $(LP_SOURCE_DIR) $(LP_BUILD)/source.log && mkdir -p $(LP_SOURCE_DIR)
	cp -R $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb $(ECO_SOURCE_DIR)/tests $(LP_SOURCE_DIR)/
	@patch -p1 -d $(LP_SOURCE_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i "$$(realpath -e $(LP_PATCH))" > $(LP_BUILD)/source.log 2>&1 \
	    || { cat $(LP_BUILD)/source.log; echo "lp-source: $(LP_PATCH) does not apply"; exit 1; }
	@cat $(LP_BUILD)/source.log
	@! grep -q -E 'offset|fuzz' $(LP_BUILD)/source.log \
	    || { echo "lp-source: $(LP_PATCH) applies only at an offset or with fuzz"; exit 1; }
	@test -z "$$(find $(LP_SOURCE_DIR) -name '*.rej' -o -name '*.orig')" \
	    || { echo "lp-source: rejected hunks in $(LP_SOURCE_DIR)"; exit 1; }
	python3 -c 'import json, os, sys; \
	    relocate = lambda name: name[len("build/lp/source/"):] if name.startswith("build/lp/source/") \
	        else os.path.abspath(name); \
	    design = json.load(open("lp/design.json")); \
	    design["files"] = [relocate(name) for name in design["files"]]; \
	    design["bench"]["files"] = [relocate(name) for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [relocate(name) for name in design["bench"]["data"]]; \
	    json.dump(design, open(sys.argv[1], "w"), indent=2)' $(LP_SOURCE_DIR)/design.json
	@echo "lp-source: $(LP_PATCH) applied over the 1.1 sources" | tee $@

.PHONY: lp-source lp-fourstate

lp-source: $(LP_SOURCE_DONE)

ifneq ($(filter 115lp 115compact,$(GRADE)$(REVISION)),)
RTL_FILES := $(LP_RTL_FILES)
$(SYNTH_DIR)/inputs.md5: $(LP_SOURCE_DONE)
endif

# The four-state runs on the patched copy of release 1.3. The review run
# starts in the copy's folder, so both paths are absolute.
lp-fourstate: lp-source
	SIM="$(SIM)" FOURSTATE_DIR=$(abspath $(LP_BUILD)/fourstate) tools/fourstate.sh $(abspath $(LP_SOURCE_DIR))
