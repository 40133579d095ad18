# Layout stages of Greenshank-PAU, from the synthesized netlist to placement

PNR ?= openroad
VIEWER ?= openroad
BUILD ?= build
SYNTH_NETLIST ?= $(BUILD)/synth/greenshank_pau.v
PNR_DIR := $(BUILD)/pnr

PNR_THREADS ?= 4

# Floorplan
# The die width gives 62% utilisation at the planned cell area, as the floorplan document's
# Outline section derives; the height follows at 1.3 times it. Lane channels are the logic
# channels between the lane tables.
DIE_WIDTH ?= 186.03
LANE_CHANNEL ?= 10.0

# Power grid
BUMP_PITCH ?= 25

# Placement
PLACE_DENSITY ?= 0.70

PNR_NETLIST = $(SYNTH_NETLIST)
export PNR_DIR PNR_NETLIST PNR_THREADS DIE_WIDTH LANE_CHANNEL PLACE_DENSITY BUMP_PITCH

LAYOUT_SETUP := flow/setup.tcl constraints/func.sdc constraints/common.sdc views/thermal_sensor.lef \
	views/thermal_sensor_ss.lib views/thermal_sensor_ff.lib

# Each stage leaves its database as .odb and DEF; the log stays beside them.
define run_stage
	mkdir -p $(PNR_DIR)
	$(PNR) -exit $(1) > $(PNR_DIR)/$(2).log 2>&1 || { tail -30 $(PNR_DIR)/$(2).log; exit 1; }
endef

$(PNR_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_SETUP)
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_grid.odb: $(PNR_DIR)/1_floorplan.odb flow/grid.tcl
	$(call run_stage,flow/grid.tcl,2_grid)

$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/2_grid.odb flow/scan.tcl
	$(call run_stage,flow/scan.tcl,3_scan)

$(PNR_DIR)/4_place.odb $(PNR_DIR)/placed.def: $(PNR_DIR)/3_scan.odb flow/place.tcl
	$(call run_stage,flow/place.tcl,4_place)
	cat $(PNR_DIR)/reports/place_summary.txt

# Picture of the placed block
$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/placed.def IMAGE=$@ $(VIEWER) -exit flow/picture.tcl \
		> $(PNR_DIR)/picture.log 2>&1 || { tail -10 $(PNR_DIR)/picture.log; exit 1; }

.PHONY: floorplan grid scan place
floorplan: $(PNR_DIR)/1_floorplan.odb
grid: $(PNR_DIR)/2_grid.odb
scan: $(PNR_DIR)/3_scan.odb
place: $(PNR_DIR)/placed.def $(PNR_DIR)/placed.png
