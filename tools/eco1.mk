# Tool commands of ECO 1, included by the Makefile after eco/eco1/eco1.mk

# Synthesis of the changed RTL, with the block's own script and settings
$(ECO1_NETLIST): $(ECO1_SOURCES)/patched constraints/func.sdc constraints/common.sdc tools/synth.tcl \
		views/thermal_sensor_ss.lib views/thermal_sensor.lef
	mkdir -p $(ECO1)/synth
	$(SYNTH) tools/synth.tcl $(ECO1)/synth $(ECO1_RTL_FILES) > $(ECO1)/synth/synth.log 2>&1 || \
		{ tail -30 $(ECO1)/synth/synth.log; exit 1; }
	cat $(ECO1)/synth/cell_count.txt

# Equivalence of the changed RTL with its synthesized netlist and with the ECO layout's netlist
.PHONY: eco1-equiv-synth eco1-equiv
eco1-equiv-synth: $(ECO1_NETLIST)
	cp $(ECO1_NETLIST) $(ECO1)/synth/eqcheck/in/greenshank_pau.v
	cd "$$(realpath $(ECO1)/synth/eqcheck)" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep 'Verdict' eqcheck.out; exit $$status

eco1-equiv: $(ECO1_PNR)/final.odb $(ECO1_NETLIST)
	$(call EQUIV_LAYOUT,$(ECO1_PNR)/final.odb,$(ECO1)/eqcheck_layout,$(ECO1)/synth,$(ECO1_RTL_FILES))

# Testbench runs on the changed RTL: the changed testbench, and the released one unchanged
ECO1_RUNS = $(shell python3 -c 'import json; print(*json.load(open("eco/eco1/design.json"))["bench"]["plusargs"], sep="\n")' | tr ' ' '@')

.PHONY: eco1-bench eco1-bench-released
eco1-bench: $(ECO1_SOURCES)/patched $(MACRO_MODELS)
	mkdir -p $(ECO1)/bench
	for run in $(ECO1_RUNS); do \
		plusargs=$$(echo $$run | tr '@' ' '); name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
		$(SIM) sim -v $(CELL_MODELS) $(MACRO_MODELS) $(ECO1_RTL_FILES) $(ECO1_BENCH_FILES) --top $(BENCH_TOP) \
			--seed 1 $$plusargs +period_ns=$(CORE_PERIOD_NS) > $(ECO1)/bench/$$name.log 2>&1; \
		status=$$?; last=$$(tail -1 $(ECO1)/bench/$$name.log); echo "$$name: $$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

# Release 1.0's testbench, unchanged, on the changed RTL
# Its registers run checks that 0x0102 reads 0 as an unmapped address, which release 1.1 maps to
# TS_THRESHOLD, so that run fails there; the target reports every run and fails with it.
eco1-bench-released: $(ECO1_SOURCES)/patched $(MACRO_MODELS)
	mkdir -p $(ECO1)/bench_released
	failed=0; for run in $(ECO1_RUNS); do \
		plusargs=$$(echo $$run | tr '@' ' '); name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
		$(SIM) sim -v $(CELL_MODELS) $(MACRO_MODELS) $(ECO1_RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) \
			--seed 1 $$plusargs +period_ns=$(CORE_PERIOD_NS) > $(ECO1)/bench_released/$$name.log 2>&1; \
		status=$$?; last=$$(tail -1 $(ECO1)/bench_released/$$name.log); echo "$$name: $$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; echo "$$failed runs failed"; [ $$failed -eq 0 ]
