# Tool commands, included by the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/greenshank_pau.v
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Synthesis
# The script pins its own thread count, and writes the reports and the equivalence job beside
# the netlist.
$(SYNTH_NETLIST): $(RTL_FILES) constraints/core_period.sdc constraints/func.sdc constraints/common.sdc tools/synth.tcl \
		views/thermal_sensor_ss.lib views/thermal_sensor.lef
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || \
		{ tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cell_count.txt

# Equivalence of the synthesized netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. Only exit 0 is a proof.
.PHONY: equiv-synth
equiv-synth: $(SYNTH_NETLIST)
	cp $(SYNTH_NETLIST) $(SYNTH_DIR)/eqcheck/in/greenshank_pau.v
	cd "$$(realpath $(SYNTH_DIR)/eqcheck)" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep 'Verdict' eqcheck.out; exit $$status

# Testbench in the simulator, one run for each plusargs entry of the design file
.PHONY: bench-sim
bench-sim: $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS)
	mkdir -p $(BUILD)/bench
	python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")' | \
	while IFS= read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
		$(SIM) sim -v $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed 1 \
			$$plusargs +period_ns=$(CORE_PERIOD_NS) > $(BUILD)/bench/$$name.log 2>&1; \
		status=$$?; last=$$(tail -1 $(BUILD)/bench/$$name.log); echo "$$name: $$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

# Equivalence of the layout's last netlist with the RTL, by default the ECO stage's
# Scan is compared in functional mode: scan_en is held at 0, and the scan outputs, which the RTL
# ties low, are taken off the reference and off a copy of the netlist. Taps and fill have no
# function and go from the copy too.
PLACED_CHECK := $(SYNTH_DIR)/eqcheck_placed
EQUIV_DATABASE ?= $(BUILD)/pnr/8_eco.odb
SYNTH_LIBERTY = $(shell sed -n "s/^liberty_files: \[\(.*\)\]/\1/p" $(SYNTH_DIR)/eqcheck/job.yaml | tr -d "',")

# Arguments: layout database, check folder, synthesis folder (for its job and stages), RTL files
define EQUIV_LAYOUT
	mkdir -p $(2)/in
	printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2)/placed.v > $(2)/write_netlist.tcl
	$(PNR) -exit $(2)/write_netlist.tcl > $(2)/write_netlist.log 2>&1
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		text = re.sub(r"^ *(TAPCELL|FILLER|DECAP)\w* \S+ \(\);\n", "", text, flags=re.M); \
		text = re.sub(r"(,\s*scan_out\b(?=\s*\))|\bscan_out,\s*)", "", text, count=1); \
		print(re.sub(r"output (\[15:0\] )?scan_out;", r"wire \1scan_out;", text), end="")' \
		$(2)/placed.v > $(2)/in/greenshank_pau.v
	$(SYNTH) ref --top greenshank_pau $(addprefix --lib ,$(SYNTH_LIBERTY)) --remove-port scan_out \
		-o $(2)/in/reference.v $(4) > $(2)/reference.log 2>&1
	rm -rf $(2)/in/stages
	cp -r $(3)/eqcheck/in/stages $(2)/in/stages
	{ cat $(3)/eqcheck/job.yaml; echo 'constants: {scan_en: 0}'; } > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep 'Verdict' eqcheck.out; exit $$status
endef

.PHONY: equiv-placed
equiv-placed: $(EQUIV_DATABASE) $(SYNTH_NETLIST)
	$(call EQUIV_LAYOUT,$(EQUIV_DATABASE),$(PLACED_CHECK),$(SYNTH_DIR),$(RTL_FILES))

# Equivalence of the surviving response-register mutant with the RTL
# The unit is the response port and the lanes, the register's only readers, on the core clock
# alone. The checker takes only a netlist as the second design, so the mutant unit is synthesized
# first. The mutant changes when a register loads, so registers are matched freely and both designs
# are compared after a reset. Scan is held off, since the read-data stages load in every scan cycle.
# The unit keeps lane 0 alone by default. With all six lanes (MUTANT_LANES=6) the search for a
# register relation ran out of its budget without an answer.
MUTANT_CHECK := $(abspath $(BUILD))/equiv_mutant
MUTANT_PATCH := tests/cases/response_mutant.patch
MUTANT_UNIT := tests/cases/response_unit.sv
MUTANT_LANES ?= 1
MUTANT_BUDGET_S ?= 900
MUTANT_PARAMETERS = -G UNIT_LANES=$(MUTANT_LANES)
MUTANT_SOURCES := $(filter-out rtl/greenshank_pau.sv,$(RTL_FILES)) $(MUTANT_UNIT)
MUTANT_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA, \
		$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*))) \
	$(foreach sram,fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64, \
		$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)

.PHONY: equiv-mutant
equiv-mutant: $(RTL_FILES) $(MUTANT_PATCH) $(MUTANT_UNIT)
	rm -rf $(MUTANT_CHECK)
	mkdir -p $(MUTANT_CHECK)/mutant $(MUTANT_CHECK)/check/in
	cp --parents $(MUTANT_SOURCES) $(MUTANT_CHECK)/mutant
	patch -d $(MUTANT_CHECK)/mutant -p1 < $(MUTANT_PATCH)
	cd $(MUTANT_CHECK)/mutant && $(SYNTH) --top pau_response_unit $(MUTANT_PARAMETERS) $(addprefix --lib ,$(MUTANT_LIBERTY)) \
		--threads 4 --same-polarity --keep-power-up --registers keep --stages $(MUTANT_CHECK)/check/in/stages \
		-o $(MUTANT_CHECK)/check/in/mutant.v $(MUTANT_SOURCES) > $(MUTANT_CHECK)/synth.log 2>&1
	$(SYNTH) ref --top pau_response_unit $(MUTANT_PARAMETERS) $(addprefix --lib ,$(MUTANT_LIBERTY)) \
		-o $(MUTANT_CHECK)/check/in/reference.v $(MUTANT_SOURCES) > $(MUTANT_CHECK)/reference.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: pau_response_unit"; \
	  echo "verilog_design2_top: pau_response_unit"; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(MUTANT_LIBERTY) | sed 's/, $$//')"; \
	  echo "registers: free"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	  echo "budget_rss_gb: 14"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: difference.vcd"; \
	  echo "log_file: eqcheck.log"; } > $(MUTANT_CHECK)/check/job.yaml
	cd "$$(realpath $(MUTANT_CHECK)/check)" && /usr/bin/time -f 'wall %e s, peak %M kB' \
		$(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -E 'Verdict|^wall' eqcheck.out; exit $$status

# Scan shift simulation
# The script appends a Tcl file to the router command, and the sources and plusargs to the
# simulator command.
SCAN_ROUTER := $(PNR) -threads 1 -exit
SCAN_SIMULATOR := $(SIM) sim -nospecify --threads 2 --build-threads 2 --seed 1 --top scan_shift_tb

# Four-state reset check
# Passes on exit 0 with RESET X PASS as the last line.
RESET_X_SIM = $(SIM) sim -v $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) tb/pau_tb_pkg.sv tests/reset_x_tb.sv \
	--top reset_x_tb --seed 1 -nospecify

# Clock gate unit testbench
# Takes the wrapper's source as its argument, so the bad copy runs the same way.
CLOCK_GATE_SIM = $(SIM) sim -v $(CELL_MODELS) models/icg_lvt.sv $(1) tests/clock_gate_tb.sv --top clock_gate_tb \
	--seed 1 --threads 1

# Core counter unit testbench
# Takes the core registers' source as its argument, so the bad copy runs the same way.
COUNTER_SIM = $(SIM) sim rtl/pau_pkg.sv rtl/pau_sync.sv $(1) tests/counter_tb.sv --top counter_tb --seed 1 --threads 1

# Register port unit testbench
# Takes the register port's source as its argument, so the bad copies run the same way.
CFG_PORT_SIM = $(SIM) sim rtl/pau_sync.sv $(1) tests/cfg_port_tb.sv --top cfg_port_tb --seed 1 --threads 1

# Lane lookup unit testbench
# Takes the lookup's source as its argument, so the bad copies run the same way.
LOOKUP_SIM = $(SIM) sim -v $(CELL_MODELS) models/icg_lvt.sv rtl/pau_pkg.sv rtl/pau_clock_gate.sv rtl/pau_lane_fifo.sv \
	$(1) tests/lookup_tb.sv --top lookup_tb --seed 1 --threads 1

# ECO 2 testbench runs
# Takes the source files as its argument, and the caller appends each run's plusargs.
ECO2_BENCH_SIM = $(SIM) sim -v $(CELL_MODELS) $(MACRO_MODELS) $(1) --top $(ECO2_BENCH_TOP) --seed 1 --threads 4 \
	--build-threads 4
