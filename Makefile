# Greenshank-PAU

BUILD := build
SIGNOFF_CONFIG := signoff/greenshank_pau.toml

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

# Floorplan and scan targets, on the routed layout since utilisation counts the tree and hold cells
check: $(BUILD)/pnr/7_route.odb
	python3 scripts/check_floorplan.py $(BUILD)/pnr/7_route.def

# Every stage from a clean build, the own checks, the hand-off views and the full sign-off run
signoff:
	rm -rf $(SYNTH_DIR) $(PNR_DIR)
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) final FINAL_FROM=8_eco
	$(MAKE) check layout-check clocks reset-x
	$(MAKE) scan-shift SCAN_DATABASE=$(PNR_DIR)/final.odb
	$(MAKE) handoff
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/greenshank_pau
	python3 scripts/check_ir.py $(BUILD)/signoff/greenshank_pau/ir

ci:
	bash .ci/run

# Hand-off views
# Each corner's timing view comes from a session of its own.
HANDOFF_DIR := $(BUILD)/handoff
handoff: $(PNR_DIR)/final.gds $(PNR_DIR)/final.odb flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)/sdc
	for file in func.sdc common.sdc; do sed '/set_driving_cell/d' constraints/$$file > $(HANDOFF_DIR)/sdc/$$file; done
	for corner in slow fast; do \
		CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 || \
			{ tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	done
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/greenshank_pau.gds
	cp $(PNR_DIR)/final.v $(HANDOFF_DIR)/greenshank_pau.v
	ls $(HANDOFF_DIR)

# Scan shift through every chain of the layout's netlist
SCAN_DATABASE ?= $(BUILD)/pnr/5_clock.odb

.PHONY: scan-shift
scan-shift: $(SCAN_DATABASE) tests/scan_shift_tb.sv scripts/scan_shift.py $(MACRO_MODELS)
	SCAN_ROUTER='$(SCAN_ROUTER)' SCAN_SIMULATOR='$(SCAN_SIMULATOR)' python3 scripts/scan_shift.py \
		--database $(SCAN_DATABASE) --chains $(PNR_DIR)/scan_chains.txt --out $(BUILD)/scan \
		--models $(MACRO_MODELS)

# No control output unknown after each domain's reset, from an all-X start
.PHONY: reset-x
reset-x: $(RTL_FILES) $(MACRO_MODELS) tb/pau_tb_pkg.sv tests/reset_x_tb.sv
	mkdir -p $(BUILD)/reset_x
	$(RESET_X_SIM) > $(BUILD)/reset_x/reset_x.log 2>&1; status=$$?; last=$$(tail -1 $(BUILD)/reset_x/reset_x.log); \
		echo "$$last"; [ $$status -eq 0 ] && [ "$$last" = "RESET X PASS" ]
