# ECO 2 on release 2.1's final layout: TS_CODE bit 19, the sensor's own alarm, and the register
# table access mends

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

# Every fault of the ECO in turn
ECO2_FAULT_PATCHES := $(sort $(wildcard eco/eco2/fault_*.patch))
.PHONY: eco2-faults
eco2-faults:
	for patch in $(ECO2_FAULT_PATCHES); do \
		$(MAKE) --no-print-directory eco2-fault ECO2_FAULT_PATCH=$$patch || { echo "not caught: $$patch"; exit 1; }; \
	done

# Four-state reset check on the changed RTL
eco2-reset-x: $(ECO2_SOURCES)/patched
	$(MAKE) reset-x RTL_FILES="$(ECO2_RTL_FILES)" RESET_X_DIR=$(ECO2)/reset_x

# Metal-only stage on release 2.1's layout
# The base is release 2.1's final layout, read from ECO2_BASE (build/pnr by default), which the
# stage never writes. Only spare cells, their tie connections and wires change.
ECO2_BASE ?= $(PNR_DIR)
ECO2_PNR := $(ECO2)/pnr
ECO2_CUT := $(ECO2_PNR)/cut
ECO2_SYNTH_DIR := $(ECO2)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/greenshank_pau.v
ECO2_CHANGED := eco/eco2/changed_registers.txt
ECO2_SUBSTITUTIONS := eco/eco2/substitutions.txt
ECO2_LEF := '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
	'$(FLOW_HOME)/platforms/asap7/lef/fake*.lef' views/thermal_sensor.lef
ECO2_CONE_VT = $(if $(filter placed,$(ECO2_CELLS)),SLVT,RVT)
ECO2_CONE_LIBERTY = $(foreach family,INVBUF SIMPLE AO OA, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(ECO2_CONE_VT)_SS_nldm_2*.lib*))
ECO2_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*)))
ECO2_CONES = python3 eco/eco2/cones.py $(1) --base $(ECO2_BASE)/final.v --lef $(ECO2_LEF) \
	--liberty $(ECO2_LIBERTY) --out $(ECO2_CUT)

# Cells of the patch
# With ECO2_CELLS = spare the cone is mapped with the cells of the floorplan document's table alone
# and every gate is a spare; with ECO2_CELLS = placed it takes any SLVT cell, for speed on the
# timed paths that the patch joins, and the gates are new cells placed beside the pins they serve,
# while new registers stay on spare flops.
ECO2_CELLS ?= placed
ECO2_PATCH_GOAL = $(if $(filter placed,$(ECO2_CELLS)),speed --period 300,area)
ECO2_SPARE_CELLS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
	OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R

include tools/eco2.mk

.PHONY: eco2 eco2-cones eco2-wires eco2-wires-bad eco2-paths eco2-scan eco2-check
eco2: $(ECO2_PNR)/final.gds

# Cones cut at the base layout's own nets
$(ECO2_CUT)/cut.json $(ECO2_CUT)/patch.v $(ECO2_CUT)/cone_reference.v: $(ECO2_NETLIST) $(ECO2_BASE)/final.v \
		$(ECO2_BASE)/final.def \
		eco/eco2/cones.py $(ECO2_CHANGED) $(ECO2_SUBSTITUTIONS)
	mkdir -p $(ECO2_CUT)
	$(call ECO2_CONES,cut) --netlist $(ECO2_NETLIST) --changed $(ECO2_CHANGED) --substitutions $(ECO2_SUBSTITUTIONS) \
		--placement $(ECO2_BASE)/final.def $(if $(filter placed,$(ECO2_CELLS)),--any-cell) > $(ECO2_CUT)/cut.txt || \
		{ cat $(ECO2_CUT)/cut.txt; exit 1; }
	cat $(ECO2_CUT)/cut.txt

$(ECO2_CUT)/dont_use.txt: $(ECO2_CONE_LIBERTY) eco/eco2/eco2.mk
	mkdir -p $(ECO2_CUT)
ifeq ($(ECO2_CELLS),placed)
	: > $@
else
	zcat -f $(ECO2_CONE_LIBERTY) | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' | sort -u | \
		grep -vxF $(addprefix -e ,$(ECO2_SPARE_CELLS)) > $@
endif

# Patch list and the candidate of the cone's equivalence check
$(ECO2_PNR)/cells.tcl $(ECO2_CUT)/cone_candidate.v: $(ECO2_CUT)/mapped.v $(ECO2_CUT)/cut.json eco/eco2/cones.py
	$(call ECO2_CONES,patch) --state $(ECO2_CUT)/cut.json --mapped $(ECO2_CUT)/mapped.v $(if $(filter placed,$(ECO2_CELLS)),--any-cell) > $(ECO2_CUT)/patch.txt || \
		{ cat $(ECO2_CUT)/patch.txt; exit 1; }
	cat $(ECO2_CUT)/patch.txt
	cp $(ECO2_CUT)/cells.tcl $(ECO2_PNR)/cells.tcl

eco2-cones: $(ECO2_PNR)/cells.tcl

# The stage itself, on the base's final database and scan chains: patch, global route and hold
# padding. With ECO2_ROUTE = plain it also routes in place; by default the touched nets are routed
# in a scratch session with every other net held, and their wires are laid into the patched
# database.
ECO2_ROUTE ?= $(if $(filter placed,$(ECO2_CELLS)),plain,scratch)
ECO2_STAGE_ENV = PNR_DIR=$(ECO2_PNR) ECO_DIR=$(ECO2_PNR) PNR_THREADS=$(PNR_THREADS) ECO_CELLS=$(ECO2_CELLS)
$(ECO2_PNR)/stage.done: $(ECO2_PNR)/cells.tcl eco/eco2/stage.tcl $(ECO2_BASE)/final.odb $(ECO2_BASE)/scan_chains.txt \
		$(ECO2_BASE)/reports/spare_groups.tsv $(LAYOUT_SETUP)
	rm -f $@
	$(ECO2_STAGE_ENV) ECO_START=$(ECO2_BASE)/final.odb ECO_CHAINS=$(ECO2_BASE)/scan_chains.txt ECO_ROUTE=$(ECO2_ROUTE) \
		ECO_SPARE_GROUPS=$(ECO2_BASE)/reports/spare_groups.tsv \
		$(PNR) -exit eco/eco2/stage.tcl > $(ECO2_PNR)/stage.log 2>&1 || { tail -30 $(ECO2_PNR)/stage.log; exit 1; }
	cat $(ECO2_PNR)/reports/stage_summary.txt
	touch $@

$(ECO2_PNR)/scan_chains.txt: $(ECO2_PNR)/stage.done

ifeq ($(ECO2_ROUTE),plain)
$(ECO2_PNR)/final.odb $(ECO2_PNR)/final.def $(ECO2_PNR)/final.v: $(ECO2_PNR)/stage.done eco/eco2/finish.tcl
	$(ECO2_STAGE_ENV) ECO_DB=$(ECO2_PNR)/routed.odb ECO_DRC=$(ECO2_PNR)/reports/eco2_drc.rpt \
		$(PNR) -exit eco/eco2/finish.tcl > $(ECO2_PNR)/finish.log 2>&1 || { tail -30 $(ECO2_PNR)/finish.log; exit 1; }
	cat $(ECO2_PNR)/reports/eco2_summary.txt
else
$(ECO2_PNR)/scratch.def: $(ECO2_PNR)/stage.done eco/eco2/scratch.py
	python3 eco/eco2/scratch.py hold --patched $(ECO2_PNR)/patched.def --touched $(ECO2_PNR)/reports/nets_rerouted.txt \
		--out $@

$(ECO2_PNR)/scratch_routed.def: $(ECO2_PNR)/scratch.def eco/eco2/scratch.tcl
	DEF_IN=$< DEF_OUT=$@ DRC_REPORT=$(ECO2_PNR)/reports/eco2_drc.rpt PNR_THREADS=$(PNR_THREADS) \
		$(PNR) -exit eco/eco2/scratch.tcl > $(ECO2_PNR)/scratch.log 2>&1 || { tail -30 $(ECO2_PNR)/scratch.log; exit 1; }
	grep -E 'DRT-0199|Complete detail' $(ECO2_PNR)/scratch.log | tail -2

$(ECO2_PNR)/wires.tcl: $(ECO2_PNR)/scratch_routed.def eco/eco2/scratch.py
	python3 eco/eco2/scratch.py wires --routed $< --touched $(ECO2_PNR)/reports/nets_rerouted.txt --out $@

$(ECO2_PNR)/final.odb $(ECO2_PNR)/final.def $(ECO2_PNR)/final.v: $(ECO2_PNR)/wires.tcl eco/eco2/finish.tcl
	$(ECO2_STAGE_ENV) ECO_DB=$(ECO2_PNR)/patched.odb ECO_WIRES=$(ECO2_PNR)/wires.tcl \
		ECO_DRC=$(ECO2_PNR)/reports/eco2_drc.rpt $(PNR) -exit eco/eco2/finish.tcl > $(ECO2_PNR)/finish.log 2>&1 || \
		{ tail -30 $(ECO2_PNR)/finish.log; exit 1; }
	cat $(ECO2_PNR)/reports/eco2_summary.txt
endif

$(ECO2_PNR)/final.gds: $(ECO2_PNR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO2_PNR)/final.def -rd gds_file=$@ > $(ECO2_PNR)/gds.log 2>&1 || \
		{ tail -20 $(ECO2_PNR)/gds.log; exit 1; }
	tail -1 $(ECO2_PNR)/gds.log

# Cells and the wires of the nets that the stage did not touch, base against ECO
eco2-wires: $(ECO2_PNR)/final.def $(ECO2_BASE)/final.def eco/eco2/wires.py
	cat $(ECO2_PNR)/reports/nets_rerouted.txt $(ECO2_PNR)/reports/nets_removed.txt > $(ECO2_PNR)/reports/nets_changed.txt
	python3 eco/eco2/wires.py $(ECO2_BASE)/final.def $(ECO2_PNR)/final.def \
		--touched $(ECO2_PNR)/reports/nets_changed.txt --renamed $(ECO2_PNR)/reports/spares_used.tsv \
		--out $(ECO2_PNR)/reports/wires.tsv

# The same comparison on a copy with one held wire moved must fail on that net
eco2-wires-bad: $(ECO2_PNR)/final.def $(ECO2_BASE)/final.def eco/eco2/wires.py tests/cases/eco2_wire_moved.py
	cat $(ECO2_PNR)/reports/nets_rerouted.txt $(ECO2_PNR)/reports/nets_removed.txt > $(ECO2_PNR)/reports/nets_changed.txt
	python3 tests/cases/eco2_wire_moved.py $(ECO2_PNR)/final.def $(ECO2_PNR)/reports/nets_changed.txt \
		$(ECO2_PNR)/wire_moved.def
	! python3 eco/eco2/wires.py $(ECO2_BASE)/final.def $(ECO2_PNR)/wire_moved.def \
		--touched $(ECO2_PNR)/reports/nets_changed.txt --renamed $(ECO2_PNR)/reports/spares_used.tsv \
		--out $(ECO2_PNR)/wire_moved.tsv > $(ECO2_PNR)/wire_moved.txt
	grep -q '^NETS: .* 1 of them changed' $(ECO2_PNR)/wire_moved.txt && grep '^WIRES FAIL' $(ECO2_PNR)/wire_moved.txt && \
		echo "the comparison rejects the copy with a moved wire"

# Setup and hold of every new path in both modes at SS and FF, one session each, on the stage's
# extraction or on sign-off's (ECO2_SPEF_DIR, which holds SS.spef and FF.spef)
ECO2_SPEF_DIR ?=
ECO2_PATHS := $(ECO2_PNR)/paths
eco2-paths: $(ECO2_PNR)/final.odb eco/eco2/paths.tcl constraints/func.sdc constraints/shift.sdc
	rm -rf $(ECO2_PATHS)
	mkdir -p $(ECO2_PATHS)
	for mode in func shift; do for corner in slow fast; do \
		process=$$([ $$corner = slow ] && echo SS || echo FF); \
		MODE=$$mode CORNER=$$corner DATABASE=$(ECO2_PNR)/final.odb REPORT_DIR=$(ECO2_PNR)/reports \
			SPEF=$(if $(ECO2_SPEF_DIR),$(ECO2_SPEF_DIR)/$$process.spef,$(ECO2_PNR)/final.spef) \
			OUT=$(ECO2_PATHS)/$${mode}_$$corner.tsv PNR_THREADS=$(PNR_THREADS) \
			$(PNR) -exit eco/eco2/paths.tcl > $(ECO2_PATHS)/$${mode}_$$corner.log 2>&1 || \
			{ tail -20 $(ECO2_PATHS)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	{ head -1 $(ECO2_PATHS)/func_slow.tsv; for file in $(ECO2_PATHS)/*.tsv; do tail -n +2 $$file; done; } \
		> $(ECO2_PNR)/reports/new_paths.tsv
	column -t -s "$$(printf '\t')" $(ECO2_PNR)/reports/new_paths.tsv
	! grep -q 'FAIL$$' $(ECO2_PNR)/reports/new_paths.tsv

# Scan shift through all 16 chains of the ECO layout, with the chain file that the stage wrote
eco2-scan: $(ECO2_PNR)/final.odb $(ECO2_PNR)/scan_chains.txt
	$(MAKE) scan-shift SCAN_DATABASE=$(ECO2_PNR)/final.odb PNR_DIR=$(ECO2_PNR) SCAN_OUT=$(ECO2)/scan \
		ECO2_BASE=$(ECO2_BASE) -o $(ECO2_PNR)/final.odb -o $(ECO2_PNR)/scan_chains.txt

# Hand-off views of the ECO layout. The ECO configurations compare the abstract with release 2.1's
# and the timing views with the ECO's own in handoff/eco2/. A sub-make takes the ECO's folders; the
# ECO layout itself is never rebuilt there.
ECO2_HANDOFF := $(ECO2)/handoff
ECO2_LAYOUT = PNR_DIR=$(ECO2_PNR) HANDOFF_DIR=$(ECO2_HANDOFF) ECO2_BASE=$(ECO2_BASE) \
	-o $(ECO2_PNR)/final.odb -o $(ECO2_PNR)/final.def -o $(ECO2_PNR)/final.gds -o $(ECO2_PNR)/final.v

.PHONY: eco2-handoff eco2-handoff-commit eco2-checks
eco2-handoff: $(ECO2_PNR)/final.gds $(ECO2_PNR)/final.odb $(ECO2_PNR)/final.def
	$(MAKE) handoff $(ECO2_LAYOUT)

# Layers that differ from release 2.1's GDS, by a geometric XOR of the two files in hierarchical
# mode. The XOR exits with 1 when the files differ, so a run counts only when its summary or its
# 'No differences found' is there.
.PHONY: eco2-masks
eco2-masks: $(ECO2_PNR)/final.gds $(ECO2_BASE)/final.gds
	strmxor -u -n $(PNR_THREADS) $(ECO2_BASE)/final.gds $(ECO2_PNR)/final.gds > $(ECO2)/masks.txt 2>&1; \
		status=$$?; [ $$status -le 1 ] && grep -q -e '^Result summary' -e '^No differences found' $(ECO2)/masks.txt || \
		{ tail -20 $(ECO2)/masks.txt; echo "the XOR ended with $$status and no summary"; exit 1; }
	sed -n '/^Result summary/,$$p; /^No differences found/p' $(ECO2)/masks.txt

# The ECO's timing views are renewed in handoff/eco2/ only by hand, after a change of the ECO layout
# Only the timing views differ from release 2.1's, so only they are committed apart.
eco2-handoff-commit:
	mkdir -p handoff/eco2
	cp $(HANDOFF_CORNERS:%=$(ECO2_HANDOFF)/greenshank_pau_%.lib) handoff/eco2/

# The stage's own checks: the cone's proof and its bad copy, the held wires and their bad copy,
# the new paths' timing, the scan shift and the layout targets
eco2-checks: eco2-cone-equiv eco2-cone-equiv-bad eco2-wires eco2-wires-bad eco2-paths eco2-scan eco2-check

# Floorplan and layout targets on the ECO layout
# Floorplan, scan, layout and spare checks on the ECO layout. The spares that the stage took are
# functional cells there: their flops belong in a chain and their outputs must drive a load. The
# new registers' flops carry their registers' names, and the list gives each spare's name in the
# layout. A list that names one idle spare more, the layout checked without the list, and a list
# that still gives the flops their spare names must fail. The idle spare, the count of flops and
# the first spare flop's name are taken from the stage's reports.
ECO2_USED := $(ECO2_PNR)/reports/spares_used.tsv
ECO2_NEW_REGISTERS := $(ECO2_PNR)/reports/new_registers.tsv
eco2-check: $(ECO2_PNR)/final.def $(ECO2_BASE)/4_spares.def scripts/check_floorplan.py scripts/check_spares.py
	python3 scripts/check_floorplan.py $(ECO2_PNR)/final.def --used $(ECO2_USED)
	python3 scripts/check_layout.py $(ECO2_PNR)/final.def
	python3 scripts/check_spares.py $(ECO2_PNR)/final.def --groups $(ECO2_BASE)/reports/spare_groups.tsv \
		--start $(ECO2_BASE)/4_spares.def --used $(ECO2_USED)
	idle=$$(awk 'NR == FNR { used[$$1]; next } $$1 == "-" && $$2 ~ /^spare_g[0-9]+_nand2_[0-9]+$$/ && !($$2 in used) \
		{ print $$2; exit }' $(ECO2_USED) $(ECO2_PNR)/final.def); \
	[ -n "$$idle" ] || { echo "no idle spare NAND2 left in the ECO layout"; exit 1; }; \
	{ cat $(ECO2_USED); printf '%s\t%s\tNAND2x1_ASAP7_75t_R\tidle\t0\t%s\n' $$idle $${idle%_nand2_*} $$idle; } \
		> $(ECO2_PNR)/spares_used_idle.tsv && \
	! python3 scripts/check_spares.py $(ECO2_PNR)/final.def --groups $(ECO2_BASE)/reports/spare_groups.tsv \
		--used $(ECO2_PNR)/spares_used_idle.tsv > $(ECO2_PNR)/spares_used_idle.txt && \
	grep "^FAIL spares used: .*'$$idle'" $(ECO2_PNR)/spares_used_idle.txt
	! python3 scripts/check_spares.py $(ECO2_PNR)/final.def --groups $(ECO2_BASE)/reports/spare_groups.tsv \
		> $(ECO2_PNR)/spares_without_used.txt
	grep '^FAIL spare mix: ' $(ECO2_PNR)/spares_without_used.txt
	flops=$$(tail -n +2 $(ECO2_NEW_REGISTERS) | grep -c .); \
	first=$$(tail -n +2 $(ECO2_NEW_REGISTERS) | cut -f 2 | sort | head -1); \
	[ "$$flops" -gt 0 ] || { echo "no new register in $(ECO2_NEW_REGISTERS)"; exit 1; }; \
	awk -F'\t' -v OFS='\t' 'NR > 1 { $$6 = $$1 } { print }' $(ECO2_USED) > $(ECO2_PNR)/spares_used_stale.tsv && \
	! python3 scripts/check_floorplan.py $(ECO2_PNR)/final.def --used $(ECO2_PNR)/spares_used_stale.tsv \
		> $(ECO2_PNR)/floorplan_stale_used.txt && \
	grep "^FAIL used spare flops: .* $$flops not in the layout" $(ECO2_PNR)/floorplan_stale_used.txt && \
	! python3 scripts/check_spares.py $(ECO2_PNR)/final.def --groups $(ECO2_BASE)/reports/spare_groups.tsv \
		--used $(ECO2_PNR)/spares_used_stale.tsv > $(ECO2_PNR)/spares_stale_used.txt && \
	grep "^FAIL spares used: .*'$$first'" $(ECO2_PNR)/spares_stale_used.txt && \
		echo "the checks reject an idle spare listed as used, the layout without the list and the flops under their spare names"
