# Greenshank-PAU

BUILD := build
SIGNOFF_CONFIG := signoff/greenshank_pau.toml

# Core clock period of the layout in ps, read by the constraints. The layout is built for the
# 1.5 GHz grade and signed off at both grades.
CORE_PERIOD ?= 666
export CORE_PERIOD

# Sources and bench from the design file
ifneq ($(wildcard design.json),)
design = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(*$(1))')
RTL_FILES := $(call design,design["files"])
BENCH_FILES := $(call design,design["bench"]["files"])
BENCH_TOP := $(call design,[design["bench"]["top"]])
CORE_PERIOD_NS := $(call design,[design["clocks"][0]["period_ns"]])
endif

MACRO_MODELS := models/fakeram7_256x34.sv models/fakeram_256x64.sv models/fakeregfile_128x64.sv \
	models/fakeregfile_64x64.sv models/thermal_sensor_stimulus.sv models/thermal_sensor.sv models/icg_lvt.sv

include tools/tools.mk
include flow/flow.mk
include eco/eco2/eco2.mk

.PHONY: all synth equiv model bench early check signoff ci handoff
all: place

synth: $(SYNTH_NETLIST)

equiv: equiv-synth

model:
	$(MAKE) -C formal model

bench: bench-sim

# Constraints and taps on the placed layout
early: $(BUILD)/pnr/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/placed.def --out $(BUILD)/early

# Floorplan and scan targets, on the final layout since utilisation counts the tree and hold cells
check: $(BUILD)/pnr/final.def scripts/check_floorplan.py tests/cases/scan_left_out.py
	python3 scripts/check_floorplan.py $(BUILD)/pnr/final.def
	python3 tests/cases/scan_left_out.py $(BUILD)/pnr/final.def $(BUILD)/pnr/scan_left_out.def
	! python3 scripts/check_floorplan.py $(BUILD)/pnr/scan_left_out.def > $(BUILD)/pnr/scan_left_out.txt
	grep '^FAIL scan chains: ' $(BUILD)/pnr/scan_left_out.txt && echo "the check rejects the flop left out of its chain"

# Gaps at short edges on M1 to M3, where the kit's spacing depends on both edges' lengths and its
# DRC deck drops the marker of a short edge that faces a long one. The check must fail on a grid
# landing that ends 23 nm from a wire.
TIP_GDS ?= $(PNR_DIR)/final.gds
.PHONY: tip-spacing
tip-spacing: $(TIP_GDS) scripts/check_tip_spacing.py tests/cases/tip_gap.py
	python3 scripts/check_tip_spacing.py $(TIP_GDS)
	python3 tests/cases/tip_gap.py $(BUILD)/tip_gap.gds
	! python3 scripts/check_tip_spacing.py $(BUILD)/tip_gap.gds > $(BUILD)/tip_gap.txt
	grep '^FAIL M3: 1 short edges' $(BUILD)/tip_gap.txt && echo "the check rejects a landing 23 nm from a wire"

# Every stage from a clean build, the own checks, the hand-off views and both sign-off runs on the
# one layout: the specification's grade (709 ps) and the 1.5 GHz grade (666 ps), then ECO 2 on that
# layout with its own checks, views and both sign-off runs. SIGNOFF_FLAGS takes --record or
# --release. Every run is made before the result is judged.
SIGNOFF_FLAGS ?=
SIGNOFF_NAMES := greenshank_pau greenshank_pau_fast
ECO2_SIGNOFF_NAMES := greenshank_pau_eco2 greenshank_pau_eco2_fast
signoff:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BUILD)/handoff $(BUILD)/abstract_check $(BUILD)/lef_check
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) final
	$(MAKE) equiv-synth equiv-placed
	$(MAKE) check spare-check layout-check tip-spacing clocks reset-x view-test clock-gate-test counter-test lookup-test cfg-port-test
	$(MAKE) scan-shift SCAN_DATABASE=$(PNR_DIR)/final.odb
	$(MAKE) handoff
	$(MAKE) abstract-check pin-check timing-abstract-check timing-abstract-check-bad
	status=0; for name in $(SIGNOFF_NAMES); do \
		signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name || status=1; \
		python3 scripts/check_ir.py $(BUILD)/signoff/$$name/ir || status=1; \
	done; \
	$(MAKE) sensor-timing || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	exit $$status

# ECO 2 on the final layout: the stage, its own checks and views, and both sign-off runs
.PHONY: eco2-signoff
eco2-signoff:
	rm -rf $(ECO2)
	status=0; \
	$(MAKE) eco2-bench eco2-faults eco2-reset-x || status=1; \
	$(MAKE) eco2 || exit 1; \
	$(MAKE) eco2-cone-equiv eco2-cone-equiv-bad eco2-equiv eco2-equiv-bad eco2-scan eco2-check eco2-paths eco2-masks || status=1; \
	$(MAKE) tip-spacing TIP_GDS=$(ECO2_PNR)/final.gds || status=1; \
	$(MAKE) eco2-handoff || exit 1; \
	for name in $(ECO2_SIGNOFF_NAMES); do \
		signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name || status=1; \
		python3 scripts/check_ir.py $(BUILD)/signoff/$$name/ir || status=1; \
	done; \
	exit $$status

ci:
	bash .ci/run

# Router violation count of the route and ECO stages: two in the sample report, and a stop when
# the report is missing
.PHONY: violations-test
violations-test: flow/violations.tcl tests/router_violations.tcl tests/cases/router_drc_two.rpt
	test "$$(tclsh tests/router_violations.tcl tests/cases/router_drc_two.rpt)" = 2
	! tclsh tests/router_violations.tcl $(BUILD)/no_router_report.rpt
	echo "the count stops on a missing report"

# Hand-off views
# Each corner's timing view and SPEF come from a session of its own, and each mode's SDC from one
# more at the slow corner. The functional SDC is written for both grades: greenshank_pau_func.sdc
# at 666 ps and greenshank_pau_func_709ps.sdc at 709 ps. The abstract and the timing views are
# also committed in handoff/, so each is opened by the same line.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_STAMP := Generated by make handoff from the final layout
COMMITTED_VIEWS := handoff
handoff: $(PNR_DIR)/final.gds $(PNR_DIR)/final.odb $(PNR_DIR)/final.def flow/handoff.tcl flow/abstract_m7.py \
		scripts/check_abstract.py constraints/core_period.sdc constraints/func.sdc constraints/shift.sdc constraints/common.sdc
	mkdir -p $(HANDOFF_DIR)/work
	for file in core_period.sdc func.sdc common.sdc; do sed '/set_driving_cell/d' constraints/$$file > $(HANDOFF_DIR)/work/$$file; done
	for corner in $(HANDOFF_CORNERS); do \
		CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/work/$$corner.log 2>&1 || \
			{ tail -20 $(HANDOFF_DIR)/work/$$corner.log; exit 1; }; \
	done
	CORNER=slow MODE=func CORE_PERIOD=709 HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) -exit flow/handoff.tcl \
		> $(HANDOFF_DIR)/work/func_709ps.log 2>&1 || { tail -20 $(HANDOFF_DIR)/work/func_709ps.log; exit 1; }
	mv $(HANDOFF_DIR)/greenshank_pau_func.sdc $(HANDOFF_DIR)/greenshank_pau_func_709ps.sdc
	for mode in func shift; do \
		CORNER=slow MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/work/$$mode.log 2>&1 || \
			{ tail -20 $(HANDOFF_DIR)/work/$$mode.log; exit 1; }; \
	done
	python3 flow/abstract_m7.py $(HANDOFF_DIR)/work/greenshank_pau_bloated.lef $(HANDOFF_DIR)/work/greenshank_pau.lef
	{ echo '# $(HANDOFF_STAMP)'; sed '1{/^#/d}' $(HANDOFF_DIR)/work/greenshank_pau.lef; } > $(HANDOFF_DIR)/greenshank_pau.lef
	for corner in $(HANDOFF_CORNERS); do \
		{ echo '/* $(HANDOFF_STAMP) */'; sed '1{/^\/\*/d}' $(HANDOFF_DIR)/work/greenshank_pau_$$corner.lib; } \
			> $(HANDOFF_DIR)/greenshank_pau_$$corner.lib; \
	done
	python3 scripts/check_abstract.py $(HANDOFF_DIR)/greenshank_pau.lef $(PNR_DIR)/final.def
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/greenshank_pau.gds
	cp $(PNR_DIR)/final.v $(HANDOFF_DIR)/greenshank_pau.v
	ls -l $(HANDOFF_DIR)

# The committed views are renewed only by hand, after a layout change, so that sign-off's
# comparison of them with the ones just built means something.
.PHONY: handoff-commit
handoff-commit:
	mkdir -p $(COMMITTED_VIEWS)
	cp $(HANDOFF_DIR)/greenshank_pau.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/greenshank_pau_%.lib) $(COMMITTED_VIEWS)/

# Abstract against the M7 reservation and the routed layout's M7 shapes
# The check must fail on the bloated abstract, which blocks the reserved tracks, and on one that
# stops short of a small layout's wires.
LEF_CHECK_DIR := $(BUILD)/lef_check

.PHONY: abstract-check
abstract-check: $(PNR_DIR)/final.def scripts/check_abstract.py tests/cases/abstract_bloated.lef \
		tests/cases/abstract_uncovered.lef tests/cases/abstract_small.def
	mkdir -p $(LEF_CHECK_DIR)
	python3 scripts/check_abstract.py $(HANDOFF_DIR)/greenshank_pau.lef $(PNR_DIR)/final.def
	! python3 scripts/check_abstract.py tests/cases/abstract_bloated.lef $(PNR_DIR)/final.def \
		> $(LEF_CHECK_DIR)/bloated.txt
	grep '^FAIL reserved M7 tracks' $(LEF_CHECK_DIR)/bloated.txt
	! python3 scripts/check_abstract.py tests/cases/abstract_uncovered.lef tests/cases/abstract_small.def \
		> $(LEF_CHECK_DIR)/uncovered.txt
	grep '^FAIL M7 shapes covered' $(LEF_CHECK_DIR)/uncovered.txt

# Pins of the abstract against release 1.1's, so that either grade's GDS drops into the chip
# unchanged, and the same check on a copy with fab_req_valid moved by two tracks
PIN_TABLE := tests/cases/release_1_1_pins.tsv

.PHONY: pin-check
pin-check: $(HANDOFF_DIR)/greenshank_pau.lef scripts/check_pins.py $(PIN_TABLE) tests/cases/pin_moved.py
	mkdir -p $(LEF_CHECK_DIR)
	python3 scripts/check_pins.py compare $(PIN_TABLE) $(HANDOFF_DIR)/greenshank_pau.lef
	python3 tests/cases/pin_moved.py $(HANDOFF_DIR)/greenshank_pau.lef $(LEF_CHECK_DIR)/pin_moved.lef
	! python3 scripts/check_pins.py compare $(PIN_TABLE) $(LEF_CHECK_DIR)/pin_moved.lef > $(LEF_CHECK_DIR)/pin_moved.txt
	grep -q '^FAIL pin fab_req_valid: ' $(LEF_CHECK_DIR)/pin_moved.txt && echo "the check rejects the moved pin"

# Sensor views against the data sheet figures, and the test's bad copy of the SS view
SENSOR_VIEWS := views/thermal_sensor.lef views/thermal_sensor_ss.lib views/thermal_sensor_tt.lib \
	views/thermal_sensor_ff.lib
SENSOR_VIEWS_BAD := views/thermal_sensor.lef tests/cases/thermal_sensor_ss_earliest_late.lib \
	views/thermal_sensor_tt.lib views/thermal_sensor_ff.lib

.PHONY: view-test
view-test: tests/check_sensor_views.py $(SENSOR_VIEWS) $(SENSOR_VIEWS_BAD)
	python3 tests/check_sensor_views.py $(SENSOR_VIEWS)
	output=$$(python3 tests/check_sensor_views.py $(SENSOR_VIEWS_BAD)); status=$$?; echo "$$output"; \
		[ $$status -ne 0 ] && [ "$$(echo "$$output" | tail -1)" = "SENSOR VIEWS FAIL" ] && \
		echo "$$output" | grep -q '^FAIL ss done earliest change' && echo "view test rejects the bad copy"

# Worst slack through each sensor pin at SS and FF, on the sign-off run's extraction
SIGNOFF_OUT := $(BUILD)/signoff/greenshank_pau
SENSOR_TIMING := $(BUILD)/sensor_timing

.PHONY: sensor-timing
sensor-timing: $(PNR_DIR)/final.odb scripts/sensor_timing.tcl
	mkdir -p $(SENSOR_TIMING)
	for process in SS FF; do \
		PROCESS=$$process DATABASE=$(PNR_DIR)/final.odb SPEF=$(SIGNOFF_OUT)/parasitics/$$process.spef \
			OUT=$(SENSOR_TIMING)/$$process.tsv $(PNR) -exit scripts/sensor_timing.tcl \
			> $(SENSOR_TIMING)/$$process.log 2>&1 || { tail -20 $(SENSOR_TIMING)/$$process.log; exit 1; }; \
		cat $(SENSOR_TIMING)/$$process.tsv; \
	done

# Scan shift through every chain of the layout's netlist
SCAN_DATABASE ?= $(BUILD)/pnr/5_clock.odb
SCAN_OUT ?= $(BUILD)/scan

.PHONY: scan-shift
scan-shift: $(SCAN_DATABASE) tests/scan_shift_tb.sv scripts/scan_shift.py $(MACRO_MODELS)
	SCAN_ROUTER='$(SCAN_ROUTER)' SCAN_SIMULATOR='$(SCAN_SIMULATOR)' python3 scripts/scan_shift.py \
		--database $(SCAN_DATABASE) --chains $(PNR_DIR)/scan_chains.txt --out $(SCAN_OUT) \
		--models $(MACRO_MODELS)

# Timing abstract against the flat layout at SS and FF
# Each view and corner is timed in a session of its own with the block's SDC. The layout is read
# with the hand-off's parasitics, whose file stands for it here, so that a build folder holding
# only the final database does not start the flow again.
TIMING_ABSTRACT_DIR ?= $(BUILD)/handoff
TIMING_LAYOUT ?= $(PNR_DIR)/final.odb
ABSTRACT_CHECK := $(BUILD)/abstract_check
ABSTRACT_CORNERS := slow fast
ABSTRACT_CHECK_INPUTS := scripts/check_timing_abstract.tcl constraints/func.sdc constraints/common.sdc
ABSTRACT_COMPARE = python3 scripts/check_timing_abstract.py compare \
	--corner slow $(1) $(ABSTRACT_CHECK)/layout_slow.tsv \
	--corner fast $(ABSTRACT_CHECK)/abstract_fast.tsv $(ABSTRACT_CHECK)/layout_fast.tsv

$(ABSTRACT_CORNERS:%=$(ABSTRACT_CHECK)/top_%.v): $(ABSTRACT_CHECK)/top_%.v: \
		$(TIMING_ABSTRACT_DIR)/greenshank_pau_%.lib scripts/abstract_top.py
	mkdir -p $(ABSTRACT_CHECK)
	python3 scripts/abstract_top.py $< $@

$(ABSTRACT_CORNERS:%=$(ABSTRACT_CHECK)/abstract_%.tsv): $(ABSTRACT_CHECK)/abstract_%.tsv: \
		$(TIMING_ABSTRACT_DIR)/greenshank_pau_%.lib $(ABSTRACT_CHECK)/top_%.v $(ABSTRACT_CHECK_INPUTS)
	VIEW=abstract CORNER=$* ABSTRACT=$< TOP_NETLIST=$(ABSTRACT_CHECK)/top_$*.v OUT=$@ \
		$(PNR) -exit scripts/check_timing_abstract.tcl > $(ABSTRACT_CHECK)/abstract_$*.log 2>&1 || \
		{ rm -f $@; tail -20 $(ABSTRACT_CHECK)/abstract_$*.log; exit 1; }

$(ABSTRACT_CORNERS:%=$(ABSTRACT_CHECK)/layout_%.tsv): $(ABSTRACT_CHECK)/layout_%.tsv: \
		$(TIMING_ABSTRACT_DIR)/greenshank_pau_%.spef $(ABSTRACT_CHECK_INPUTS)
	mkdir -p $(ABSTRACT_CHECK)
	VIEW=layout CORNER=$* DATABASE=$(TIMING_LAYOUT) SPEF=$< OUT=$@ \
		$(PNR) -exit scripts/check_timing_abstract.tcl > $(ABSTRACT_CHECK)/layout_$*.log 2>&1 || \
		{ rm -f $@; tail -20 $(ABSTRACT_CHECK)/layout_$*.log; exit 1; }
	grep 'mean insertion' $(ABSTRACT_CHECK)/layout_$*.log

.PHONY: timing-abstract-check timing-abstract-check-bad
timing-abstract-check: $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_CHECK)/abstract_$(corner).tsv \
		$(ABSTRACT_CHECK)/layout_$(corner).tsv)
	$(call ABSTRACT_COMPARE,$(ABSTRACT_CHECK)/abstract_slow.tsv) > $(ABSTRACT_CHECK)/report.txt; \
		status=$$?; cat $(ABSTRACT_CHECK)/report.txt; exit $$status

# The SS abstract without the setup arc of fab_req_valid must fail, on that port
ABSTRACT_BAD := $(ABSTRACT_CHECK)/bad
timing-abstract-check-bad: $(TIMING_ABSTRACT_DIR)/greenshank_pau_slow.lib $(ABSTRACT_CHECK)/top_slow.v \
		$(ABSTRACT_CHECK)/layout_slow.tsv $(ABSTRACT_CHECK)/abstract_fast.tsv $(ABSTRACT_CHECK)/layout_fast.tsv \
		$(ABSTRACT_CHECK_INPUTS)
	mkdir -p $(ABSTRACT_BAD)
	python3 scripts/check_timing_abstract.py drop --pin fab_req_valid --type setup_rising \
		$< $(ABSTRACT_BAD)/greenshank_pau_slow.lib
	VIEW=abstract CORNER=slow ABSTRACT=$(ABSTRACT_BAD)/greenshank_pau_slow.lib \
		TOP_NETLIST=$(ABSTRACT_CHECK)/top_slow.v OUT=$(ABSTRACT_BAD)/abstract_slow.tsv \
		$(PNR) -exit scripts/check_timing_abstract.tcl > $(ABSTRACT_BAD)/abstract_slow.log 2>&1 || \
		{ tail -20 $(ABSTRACT_BAD)/abstract_slow.log; exit 1; }
	$(call ABSTRACT_COMPARE,$(ABSTRACT_BAD)/abstract_slow.tsv) > $(ABSTRACT_BAD)/report.txt; \
		status=$$?; grep -E '^(FAIL|TIMING)' $(ABSTRACT_BAD)/report.txt; [ $$status -eq 1 ] && \
		grep -q '^FAIL slow: unconstrained port fab_req_valid setup in the abstract$$' $(ABSTRACT_BAD)/report.txt && \
		echo "the check rejects the abstract without that arc"

# No control output unknown after each domain's reset, from an all-X start
RESET_X_DIR ?= $(BUILD)/reset_x
.PHONY: reset-x
reset-x: $(RTL_FILES) $(MACRO_MODELS) tb/pau_tb_pkg.sv tests/reset_x_tb.sv
	mkdir -p $(RESET_X_DIR)
	$(RESET_X_SIM) > $(RESET_X_DIR)/reset_x.log 2>&1; status=$$?; last=$$(tail -1 $(RESET_X_DIR)/reset_x.log); \
		echo "$$last"; [ $$status -eq 0 ] && [ "$$last" = "RESET X PASS" ]

# Core counters read at every edge around the wrap of the low half, then the bad copy whose read
# leaves out the pending carry
.PHONY: counter-test
counter-test: rtl/pau_pkg.sv rtl/pau_sync.sv rtl/pau_core_regs.sv tests/cases/core_regs_no_carry_add.sv tests/counter_tb.sv
	mkdir -p $(BUILD)/counter
	$(call COUNTER_SIM,rtl/pau_core_regs.sv) > $(BUILD)/counter/real.log 2>&1; status=$$?; \
		last=$$(tail -1 $(BUILD)/counter/real.log); echo "$$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "COUNTER PASS" ]
	$(call COUNTER_SIM,tests/cases/core_regs_no_carry_add.sv) > $(BUILD)/counter/no_carry_add.log 2>&1; \
		status=$$?; last=$$(tail -1 $(BUILD)/counter/no_carry_add.log); echo "$$last"; \
		[ $$status -eq 0 ] && [ "$${last#COUNTER FAIL}" != "$$last" ] && \
		grep -q 'read 0x00000000 at edge 65537, expected 0x00010000' $(BUILD)/counter/no_carry_add.log && \
		echo "the testbench rejects the counter read without the pending carry"

# Lane lookup's header stages counted cycle by cycle, then the two bad copies whose full-set stall
# register reads as 1, or takes a full set seen in an H2 stall. Each must fail, with its own miss among the messages.
LOOKUP_BAD := full_stall_stuck h2_stall_term_stuck
LOOKUP_MISS_full_stall_stuck := line queue stall of one cycle: header 4 entered the line engine in cycle 9, expected cycle 8
LOOKUP_MISS_h2_stall_term_stuck := full set seen in a line queue stall: cycle 6: H0 read the set of header 3, expected the set of header 4

define LOOKUP_REJECT
	$(call LOOKUP_SIM,tests/cases/lookup_$(1).sv) > $(BUILD)/lookup_test/$(1).log 2>&1; status=$$?; \
		miss=$$(grep -m1 -F '$(LOOKUP_MISS_$(1))' $(BUILD)/lookup_test/$(1).log); echo "$$miss"; \
		[ $$status -ne 0 ] && [ "$$(tail -1 $(BUILD)/lookup_test/$(1).log)" != "LOOKUP PASS" ] && \
			[ -n "$$miss" ] && echo "the testbench rejects lookup_$(1)"

endef

.PHONY: lookup-test
lookup-test: rtl/pau_pkg.sv rtl/pau_clock_gate.sv rtl/pau_lane_fifo.sv rtl/pau_lane_lookup.sv models/icg_lvt.sv \
		$(foreach name,$(LOOKUP_BAD),tests/cases/lookup_$(name).sv) tests/lookup_tb.sv
	mkdir -p $(BUILD)/lookup_test
	$(call LOOKUP_SIM,rtl/pau_lane_lookup.sv) > $(BUILD)/lookup_test/real.log 2>&1; status=$$?; \
		last=$$(tail -1 $(BUILD)/lookup_test/real.log); echo "$$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "LOOKUP PASS" ]
	$(foreach name,$(LOOKUP_BAD),$(call LOOKUP_REJECT,$(name)))

# Register port's address map with both domains held in reset, its quiet interval after its own
# reset and an access abandoned by it, then the two bad copies: the counter range's lower bound
# reads as true, and no quiet interval. Each must fail, with its own miss among the messages.
CFG_PORT_BAD := counter_low_bound_stuck no_quiet
CFG_PORT_MISS_counter_low_bound_stuck := unlisted address 0x0003: no acknowledge within 4 cycles while both domains are in reset
CFG_PORT_MISS_no_quiet := address 0x0011: access started 3 cycles after the register port reset ended

define CFG_PORT_REJECT
	$(call CFG_PORT_SIM,tests/cases/cfg_port_$(1).sv) > $(BUILD)/cfg_port/$(1).log 2>&1; status=$$?; \
		miss=$$(grep -m1 -F '$(CFG_PORT_MISS_$(1))' $(BUILD)/cfg_port/$(1).log); echo "$$miss"; \
		[ $$status -eq 0 ] && [ "$$(tail -1 $(BUILD)/cfg_port/$(1).log)" != "CFG PORT PASS" ] && \
			grep -q '^CFG PORT FAIL: ' $(BUILD)/cfg_port/$(1).log && [ -n "$$miss" ] && \
			echo "the testbench rejects cfg_port_$(1)"

endef

.PHONY: cfg-port-test
cfg-port-test: rtl/pau_sync.sv rtl/pau_cfg_port.sv $(foreach name,$(CFG_PORT_BAD),tests/cases/cfg_port_$(name).sv) \
		tests/cfg_port_tb.sv
	mkdir -p $(BUILD)/cfg_port
	$(call CFG_PORT_SIM,rtl/pau_cfg_port.sv) > $(BUILD)/cfg_port/real.log 2>&1; status=$$?; \
		last=$$(tail -1 $(BUILD)/cfg_port/real.log); echo "$$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "CFG PORT PASS" ]
	$(foreach name,$(CFG_PORT_BAD),$(call CFG_PORT_REJECT,$(name)))

# Clock gate wrapper alone on the kit's cell model, then the bad copy clocked on the inverted clock
.PHONY: clock-gate-test
clock-gate-test: rtl/pau_clock_gate.sv tests/cases/clock_gate_inverted.sv models/icg_lvt.sv tests/clock_gate_tb.sv
	mkdir -p $(BUILD)/clock_gate
	$(call CLOCK_GATE_SIM,rtl/pau_clock_gate.sv) > $(BUILD)/clock_gate/wrapper.log 2>&1; status=$$?; \
		last=$$(tail -1 $(BUILD)/clock_gate/wrapper.log); echo "$$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "CLOCK GATE PASS" ]
	$(call CLOCK_GATE_SIM,tests/cases/clock_gate_inverted.sv) > $(BUILD)/clock_gate/inverted.log 2>&1; \
		status=$$?; last=$$(tail -1 $(BUILD)/clock_gate/inverted.log); echo "$$last"; \
		[ $$status -eq 0 ] && [ "$${last#CLOCK GATE FAIL}" != "$$last" ] && \
		grep -q 'gated clock rose 5.000 ns after' $(BUILD)/clock_gate/inverted.log && \
		echo "the testbench rejects the gate clocked on the inverted clock"
