# ECO 2: TS_CODE bit 19, the sensor's own alarm, on release 2.1's final layout

ECO2 := $(BUILD)/eco2
ECO2_SOURCES := $(ECO2)/src
ECO2_DESIGN := eco/eco2/design.json
ECO2_RTL_FILES := $(addprefix $(ECO2_SOURCES)/,$(RTL_FILES))
ECO2_BENCH_FILES := $(addprefix $(ECO2_SOURCES)/,$(BENCH_FILES))
ECO2_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(ECO2_DESIGN)"))["bench"]["top"])')
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/tb.patch
ECO2_FAULT_PATCH := eco/eco2/fault_bit19_bit17.patch

.PHONY: eco2-sources eco2-bench eco2-fault eco2-reset-x

# Changed sources
# The released RTL and testbench are copied and patched, so rtl/ and tb/ stay as released. An
# empty testbench patch is skipped, since patch refuses a file with no changes.
eco2-sources: $(ECO2_SOURCES)/patched
$(ECO2_SOURCES)/patched: $(RTL_FILES) $(BENCH_FILES) $(ECO2_PATCHES)
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp --parents $(RTL_FILES) $(BENCH_FILES) $(ECO2_SOURCES)
	for patch in $(ECO2_PATCHES); do \
		[ -s $$patch ] || { echo "$$patch is empty, not applied"; continue; }; \
		patch -d $(ECO2_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO2_RTL_FILES) $(ECO2_BENCH_FILES): $(ECO2_SOURCES)/patched

# Every run of the ECO's design file
# Arguments: source files, log folder. Each run's last line, time and exit status go to
# summary.txt, and every run is made, so that the callers judge the whole set.
define ECO2_BENCH_RUNS
	rm -rf $(2)
	mkdir -p $(2)
	python3 -c 'import json; print(*json.load(open("$(ECO2_DESIGN)"))["bench"]["plusargs"], sep="\n")' | \
	while IFS= read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
		start=$$(date +%s%N); \
		$(call ECO2_BENCH_SIM,$(1)) $$plusargs +period_ns=$(CORE_PERIOD_NS) > $(2)/$$name.log 2>&1; \
		status=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		echo "$$name: $$(tail -1 $(2)/$$name.log) ($$((tenths / 10)).$$((tenths % 10)) s, exit $$status)"; \
	done | tee $(2)/summary.txt
endef

ECO2_RUN_COUNT = $(shell python3 -c 'import json; print(len(json.load(open("$(ECO2_DESIGN)"))["bench"]["plusargs"]))')

# Testbench on the changed RTL and bench
eco2-bench: $(ECO2_SOURCES)/patched $(MACRO_MODELS) $(ECO2_DESIGN)
	$(call ECO2_BENCH_RUNS,$(ECO2_RTL_FILES) $(ECO2_BENCH_FILES),$(ECO2)/bench)
	test "$$(grep -c ': BENCH PASS (.*, exit 0)$$' $(ECO2)/bench/summary.txt)" -eq $(ECO2_RUN_COUNT)

# The ECO's fault on a further copy of the changed sources
# The fault patch names the files as sign-off plants it, from the project root into build/eco2/src,
# so the copy keeps that path below its own root. A run counts as catching the fault only when
# one of the bench's checks reports it; a copy that fails to compile or hangs catches nothing.
ECO2_FAULT := $(ECO2)/fault
ECO2_FAULT_SOURCES := $(ECO2_FAULT)/build/eco2/src
eco2-fault: $(ECO2_SOURCES)/patched $(ECO2_FAULT_PATCH) $(MACRO_MODELS) $(ECO2_DESIGN)
	rm -rf $(ECO2_FAULT)
	mkdir -p $(ECO2_FAULT_SOURCES)
	cp -r $(ECO2_SOURCES)/. $(ECO2_FAULT_SOURCES)
	patch -d $(ECO2_FAULT) -p1 --no-backup-if-mismatch < $(ECO2_FAULT_PATCH)
	$(call ECO2_BENCH_RUNS,$(addprefix $(ECO2_FAULT_SOURCES)/,$(RTL_FILES) $(BENCH_FILES)),$(ECO2_FAULT)/bench)
	caught=0; for log in $(ECO2_FAULT)/bench/*.log; do \
		if grep -q '^BENCH FAIL at' $$log; then \
			caught=$$((caught + 1)); echo "$$(basename $$log .log): $$(grep -m1 '^BENCH FAIL at' $$log)"; \
		fi; \
	done; \
	echo "runs failing on the fault: $$caught of $(ECO2_RUN_COUNT)"; \
	[ $$caught -gt 0 ]

# Four-state reset check on the changed RTL
eco2-reset-x: $(ECO2_SOURCES)/patched
	$(MAKE) reset-x RTL_FILES="$(ECO2_RTL_FILES)" RESET_X_DIR=$(ECO2)/reset_x
