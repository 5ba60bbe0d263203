# ------------------------------------------------------------------------------
# grade_bench.mk   Testbench and sustained runs of the 133 MHz grade
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Bench sources
# ------------------------------------------------------------------------------

# The grade's bench is the bench of release 1.1 with its cases and the runs
# that the grade adds. The bench finds its cases beside its own file, so the
# 1.1 bench and cases are copied to a folder of their own and the grade's
# cases patch is applied to the copy. The design's RTL stays that of 1.1.
GRADE_CASES_PATCH = grade133/cases.patch
GRADE_BENCH_DIR   = $(BUILD)/g133/bench
GRADE_BENCH_DONE  = $(GRADE_BENCH_DIR)/.patched

$(BUILD)/g133/bench.md5: FORCE $(ECO_SOURCE_DONE)
	$(call content_stamp,$(ECO_BUILD)/source.md5 $(GRADE_CASES_PATCH),)

# The patch only adds files, so it fails on a run of a name that 1.1 has
$(GRADE_BENCH_DONE): $(BUILD)/g133/bench.md5
	@rm -rf $(GRADE_BENCH_DIR) && mkdir -p $(GRADE_BENCH_DIR)
	cp -R $(ECO_SOURCE_DIR)/tb $(ECO_SOURCE_DIR)/tests $(GRADE_BENCH_DIR)/
	@patch -p1 -d $(GRADE_BENCH_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i "$$(realpath -e $(GRADE_CASES_PATCH))" > $(BUILD)/g133/bench.log 2>&1 \
	    || { cat $(BUILD)/g133/bench.log; echo "grade-bench: $(GRADE_CASES_PATCH) does not apply"; exit 1; }
	@test -z "$$(find $(GRADE_BENCH_DIR) -name '*.rej' -o -name '*.orig')" \
	    || { echo "grade-bench: rejected hunks in $(GRADE_BENCH_DIR)"; exit 1; }
	@echo "grade-bench: $(GRADE_CASES_PATCH) applied, new runs" \
	    $$(sed -n 's|^+++ b/tests/cases/\(.*\)/meta.hex$$|\1|p' $(GRADE_CASES_PATCH)) | tee $@

.PHONY: grade-bench

grade-bench: $(GRADE_BENCH_DONE)

# ------------------------------------------------------------------------------
# Sustained runs
# ------------------------------------------------------------------------------

# Two sign-off calls on the grade's final layout, so the grade's stages run
# first. The configuration's default variant takes power from the locked
# workload, and variant own_rate from the own-rate run. The bench check runs
# the locked workload on the RTL, and the coverage check the second bench, so
# each call holds the RTL log of its own run. The configuration reads the
# layout and the bench from build/, so these targets run with the default
# BUILD unless SUSTAINED_133_CONFIG names another configuration.
SUSTAINED_133_CONFIG ?= signoff/cir_tracker_133.toml
SUSTAINED_133_CHECKS  = lock,design,bench,coverage,power
SUSTAINED_133_OUT     = $(BUILD)/signoff/sustained_133
SUSTAINED_133_REPORT  = runs/sustained_run_133.rst
SUSTAINED_133_RUN    ?= sustained-133-1
SUSTAINED_133_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)

# $(call sustained_133_report,WORKLOAD FOLDER,OWN-RATE FOLDER,RUN,OUTPUT)
sustained_133_report = python3 scripts/sustained_report.py --dir $(1) --own-rate $(2) --run $(3) \
                       --commit $(SUSTAINED_133_COMMIT) --output $(4)

.PHONY: sustained-133 sustained-133-fails

sustained-133: $(GRADE_BENCH_DONE)
	signoff run $(SUSTAINED_133_CONFIG) --only $(SUSTAINED_133_CHECKS) \
	    --out $(SUSTAINED_133_OUT)/workload -j $(THREADS)
	signoff run $(SUSTAINED_133_CONFIG) -D variant=own_rate --only $(SUSTAINED_133_CHECKS) \
	    --out $(SUSTAINED_133_OUT)/own_rate -j $(THREADS)
	$(call sustained_133_report,$(SUSTAINED_133_OUT)/workload,$(SUSTAINED_133_OUT)/own_rate,$(SUSTAINED_133_RUN),$(SUSTAINED_133_REPORT))

SUSTAINED_133_FAILS_DIR = $(BUILD)/sustained_133/fails
SUSTAINED_133_FILES     = report.json bench/run.test=workload.log coverage/line*/test=own_rate.log \
                          activity/run.log activity/activity.tcl

# $(call sustained_133_fault,NAME,MESSAGE) passes when the generator rejects
# the copy NAME of the two runs with MESSAGE.
define sustained_133_fault
	@if $(call sustained_133_report,$(SUSTAINED_133_FAILS_DIR)/$(1)/workload,$(SUSTAINED_133_FAILS_DIR)/$(1)/own_rate,$(1),$(SUSTAINED_133_FAILS_DIR)/$(1).rst) \
	        > $(SUSTAINED_133_FAILS_DIR)/$(1).log 2>&1; then \
	    echo "UNEXPECTED   $(1): the record was written"; exit 1; \
	elif ! grep -q "$(2)" $(SUSTAINED_133_FAILS_DIR)/$(1).log; then \
	    echo "UNEXPECTED   $(1): $$(cat $(SUSTAINED_133_FAILS_DIR)/$(1).log)"; exit 1; \
	fi
	@echo "as expected  $(1): $$(cat $(SUSTAINED_133_FAILS_DIR)/$(1).log)"
endef

# Planted faults on copies of the last make sustained-133: the own-rate RTL
# log cut in half, one FIGURE line taken from its netlist run, the locked
# workload's output given as the own-rate run, and one sweep of the own-rate
# netlist run changed. The unchanged copy must give a record.
sustained-133-fails:
	@for run in workload own_rate; do \
	    test -s $(SUSTAINED_133_OUT)/$$run/report.json || { echo "sustained-133-fails: no run in $(SUSTAINED_133_OUT)/$$run"; exit 1; }; \
	done
	@rm -rf $(SUSTAINED_133_FAILS_DIR)
	@for copy in intact truncated no_figure swapped netlist_differs; do \
	    for run in workload own_rate; do \
	        copy_dir=$$(realpath -m $(SUSTAINED_133_FAILS_DIR)/$$copy/$$run) && mkdir -p $$copy_dir \
	            && (cd $(SUSTAINED_133_OUT)/$$run && cp --parents $$(ls -d $(SUSTAINED_133_FILES) 2>/dev/null) $$copy_dir/) \
	            || exit 1; \
	    done; \
	done
	$(call sustained_133_report,$(SUSTAINED_133_FAILS_DIR)/intact/workload,$(SUSTAINED_133_FAILS_DIR)/intact/own_rate,intact,$(SUSTAINED_133_FAILS_DIR)/intact.rst)
	log=$$(ls $(SUSTAINED_133_FAILS_DIR)/truncated/own_rate/coverage/line*/test=own_rate.log); \
	    head -n $$(( $$(wc -l < $$log) / 2 )) $$log > $$log.cut && mv $$log.cut $$log
	sed -i '/^FIGURE update_latency /d' $(SUSTAINED_133_FAILS_DIR)/no_figure/own_rate/activity/run.log
	rm -rf $(SUSTAINED_133_FAILS_DIR)/swapped/own_rate && \
	    cp -R $(SUSTAINED_133_FAILS_DIR)/swapped/workload $(SUSTAINED_133_FAILS_DIR)/swapped/own_rate
	sed -i '0,/^SWEEP segment 3 sweep 4 cycles [0-9]*/s//SWEEP segment 3 sweep 4 cycles 833/' \
	    $(SUSTAINED_133_FAILS_DIR)/netlist_differs/own_rate/activity/run.log
	$(call sustained_133_fault,truncated,did not end with BENCH PASS)
	$(call sustained_133_fault,no_figure,no FIGURE line for update_latency)
	$(call sustained_133_fault,swapped,power was taken from the run +test=workload)
	$(call sustained_133_fault,netlist_differs,the netlist run logged other sweeps)
