# Layout stages of Greenshank-PAU, from the synthesized netlist to the final layout

PNR ?= openroad
VIEWER ?= openroad
BUILD ?= build
SYNTH_NETLIST ?= $(BUILD)/synth/greenshank_pau.v
PNR_DIR := $(BUILD)/pnr

PNR_THREADS ?= 4
ROUTE_THREADS ?= 8

# Floorplan
# The die width gives 62% utilisation at the area of the first routed six-lane layout, as the
# floorplan document's Outline section derives; the height follows at 1.3 times it. The west
# lane channels take what the port column leaves west of the sensor; the east one and the
# decoders' row are set.
DIE_WIDTH ?= 212.976
WEST_COLUMN ?= 12.0
EAST_CHANNEL ?= 18.0
DECODER_LOW ?= 12.0

# Power grid
BUMP_PITCH ?= 25

# Placement
PLACE_DENSITY ?= 0.70

PNR_NETLIST = $(SYNTH_NETLIST)
export PNR_DIR PNR_NETLIST PNR_THREADS DIE_WIDTH WEST_COLUMN EAST_CHANNEL DECODER_LOW PLACE_DENSITY \
	BUMP_PITCH

LAYOUT_SETUP := flow/setup.tcl constraints/core_period.sdc constraints/func.sdc constraints/common.sdc views/thermal_sensor.lef \
	views/thermal_sensor_ss.lib views/thermal_sensor_ff.lib

# Each stage leaves its database as .odb and DEF; the log stays beside them.
define run_stage
	mkdir -p $(PNR_DIR)
	$(3) $(PNR) -exit $(1) > $(PNR_DIR)/$(2).log 2>&1 || { tail -30 $(PNR_DIR)/$(2).log; exit 1; }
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

# Spare cell groups, after placement, around the placed logic
$(PNR_DIR)/4_spares.odb: $(PNR_DIR)/4_place.odb flow/spares.tcl
	$(call run_stage,flow/spares.tcl,4_spares)
	cat $(PNR_DIR)/reports/spares_summary.txt

# The clock stage starts from the spare cell groups. With CLOCK_FROM = 4_place it builds the
# layout without them, as release 2.0 was.
CLOCK_FROM ?= 4_spares
export CLOCK_FROM
$(PNR_DIR)/5_clock.odb: $(PNR_DIR)/$(CLOCK_FROM).odb flow/clock.tcl
	$(call run_stage,flow/clock.tcl,5_clock)
	cat $(PNR_DIR)/reports/clock_summary.txt

$(PNR_DIR)/6_groute.odb: $(PNR_DIR)/5_clock.odb flow/global_route.tcl
	$(call run_stage,flow/global_route.tcl,6_groute)
	grep -E 'GRT-0096|Total overflow|overflow' $(PNR_DIR)/6_groute.log | tail -3
	cat $(PNR_DIR)/reports/groute_summary.txt

# The detailed route starts only from a global route that left no gcell edge short of tracks.
# A handful of single edges over the 25% reserve, with free tracks, is let through.
$(PNR_DIR)/7_route.odb: $(PNR_DIR)/6_groute.odb flow/detail_route.tcl
	! grep 'GRT-9010' $(PNR_DIR)/6_groute.log | grep -vq 'all have free tracks' || \
		{ echo "global route overflow: $$(grep GRT-9010 $(PNR_DIR)/6_groute.log | tail -1)"; false; }
	$(call run_stage,flow/detail_route.tcl,7_route,PNR_THREADS=$(ROUTE_THREADS))
	cat $(PNR_DIR)/reports/route_summary.txt

# ECO on the routed database, for the last violations only
$(PNR_DIR)/8_eco.odb: $(PNR_DIR)/7_route.odb flow/eco.tcl
	$(call run_stage,flow/eco.tcl,8_eco,PNR_THREADS=$(ROUTE_THREADS))
	cat $(PNR_DIR)/reports/eco_summary.txt

# Fill and final database, from the ECO stage by default
FINAL_FROM ?= 8_eco
$(PNR_DIR)/final.odb $(PNR_DIR)/final.def: $(PNR_DIR)/$(FINAL_FROM).odb flow/final.tcl
	$(call run_stage,flow/final.tcl,final,FINAL_FROM=$(FINAL_FROM))

# GDS and pictures
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$@ > $(PNR_DIR)/gds.log 2>&1 || \
		{ tail -20 $(PNR_DIR)/gds.log; exit 1; }
	tail -1 $(PNR_DIR)/gds.log

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/final.def IMAGE=$@ $(VIEWER) -exit flow/picture.tcl \
		> $(PNR_DIR)/final_picture.log 2>&1 || { tail -10 $(PNR_DIR)/final_picture.log; exit 1; }

# Picture of the spare cell groups
$(PNR_DIR)/spares.png: $(PNR_DIR)/final.def flow/spares_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/final.def IMAGE=$@ $(VIEWER) -exit flow/spares_picture.tcl \
		> $(PNR_DIR)/spares_picture.log 2>&1 || { tail -10 $(PNR_DIR)/spares_picture.log; exit 1; }

# Targets that sign-off does not measure, on the routed and the final layout
$(PNR_DIR)/reports/clock_arrivals.tsv: $(PNR_DIR)/8_eco.odb scripts/clock_arrivals.tcl
	DB=$(PNR_DIR)/8_eco.odb SPEF_SLOW=$(PNR_DIR)/8_eco.spef SPEF_FAST=$(PNR_DIR)/8_eco.spef OUT=$@ \
		$(PNR) -exit scripts/clock_arrivals.tcl > $(PNR_DIR)/clock_arrivals.log 2>&1 || \
		{ tail -20 $(PNR_DIR)/clock_arrivals.log; exit 1; }

# Spare cells of the final layout against the floorplan document's table, then a copy with one
# spare gate removed, which must fail on its group's count
SPARE_REMOVED := spare_g05_nand2_1

.PHONY: spare-check
spare-check: $(PNR_DIR)/final.def $(PNR_DIR)/4_spares.def scripts/check_spares.py doc/floorplan.rst tests/cases/spare_removed.py
	python3 scripts/check_spares.py $(PNR_DIR)/final.def --groups $(PNR_DIR)/reports/spare_groups.tsv \
		--start $(PNR_DIR)/4_spares.def
	python3 tests/cases/spare_removed.py $(PNR_DIR)/final.def $(PNR_DIR)/spare_removed.def $(SPARE_REMOVED)
	! python3 scripts/check_spares.py $(PNR_DIR)/spare_removed.def --groups $(PNR_DIR)/reports/spare_groups.tsv \
		> $(PNR_DIR)/spare_removed.txt
	grep '^FAIL spare mix: .*spare_g05 nand2 2 of 3' $(PNR_DIR)/spare_removed.txt && echo "the check rejects the copy without $(SPARE_REMOVED)"

# Power of the spare cells at TT on the hand-off extraction, against the block's at the same
# activity
.PHONY: spare-power
spare-power: $(PNR_DIR)/final.odb $(BUILD)/handoff/greenshank_pau_typical.spef scripts/spare_power.tcl \
		scripts/spare_power.py
	DATABASE=$(PNR_DIR)/final.odb SPEF=$(BUILD)/handoff/greenshank_pau_typical.spef \
		OUT=$(PNR_DIR)/reports/spare_power.txt $(PNR) -exit scripts/spare_power.tcl > $(PNR_DIR)/spare_power.log 2>&1 || \
		{ tail -20 $(PNR_DIR)/spare_power.log; exit 1; }
	python3 scripts/spare_power.py $(PNR_DIR)/reports/spare_power.txt --period-ps $(CORE_PERIOD) \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib

# Setup slack of the final layout on the ECO stage's extraction and on sign-off's, endpoint by
# endpoint, after a sign-off run of the 666 ps grade
GAP_DIR := $(BUILD)/extraction_gap
GAP_SPEF ?= $(BUILD)/signoff/greenshank_pau_fast/parasitics/SS.spef
.PHONY: extraction-gap
extraction-gap: $(PNR_DIR)/final.odb $(PNR_DIR)/8_eco.spef $(GAP_SPEF) scripts/worst_paths.tcl scripts/extraction_gap.py
	mkdir -p $(GAP_DIR)
	for side in flow signoff; do \
		spef=$$([ $$side = flow ] && echo $(PNR_DIR)/8_eco.spef || echo $(GAP_SPEF)); \
		DATABASE=$(PNR_DIR)/final.odb SPEF=$$spef OUT=$(GAP_DIR)/$$side.json COUNT=3000 \
			$(PNR) -exit scripts/worst_paths.tcl > $(GAP_DIR)/$$side.log 2>&1 || { tail -20 $(GAP_DIR)/$$side.log; exit 1; }; \
	done
	python3 scripts/extraction_gap.py $(GAP_DIR)/flow.json $(GAP_DIR)/signoff.json

.PHONY: clocks layout-check
clocks: $(PNR_DIR)/reports/clock_arrivals.tsv
	python3 scripts/check_clocks.py $<

layout-check: $(PNR_DIR)/final.def
	python3 scripts/check_layout.py $(PNR_DIR)/final.def

.PHONY: floorplan grid scan place spares clock groute route eco final
floorplan: $(PNR_DIR)/1_floorplan.odb
grid: $(PNR_DIR)/2_grid.odb
scan: $(PNR_DIR)/3_scan.odb
place: $(PNR_DIR)/placed.def $(PNR_DIR)/placed.png
spares: $(PNR_DIR)/4_spares.odb
clock: $(PNR_DIR)/5_clock.odb
groute: $(PNR_DIR)/6_groute.odb
route: $(PNR_DIR)/7_route.odb
eco: $(PNR_DIR)/8_eco.odb
final: $(PNR_DIR)/final.gds $(PNR_DIR)/final.png
