# ECO 1: the threshold alarm of release 1.1, on release 1.0's final layout

ECO1 := $(BUILD)/eco1
ECO1_SOURCES := $(ECO1)/src
ECO1_PNR := $(ECO1)/pnr
ECO1_NETLIST := $(ECO1)/synth/greenshank_pau.v
ECO1_RTL_FILES := $(addprefix $(ECO1_SOURCES)/,$(RTL_FILES))
ECO1_BENCH_FILES := $(addprefix $(ECO1_SOURCES)/,$(BENCH_FILES))
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch

.PHONY: eco1 eco1-sources
eco1: $(ECO1_PNR)/final.gds $(ECO1_PNR)/sensor_corner.png

# Changed sources
# The released RTL and testbench are copied and patched, so rtl/ and tb/ stay as released.
eco1-sources: $(ECO1_SOURCES)/patched
$(ECO1_SOURCES)/patched: $(RTL_FILES) $(BENCH_FILES) $(ECO1_PATCHES)
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp --parents $(RTL_FILES) $(BENCH_FILES) $(ECO1_SOURCES)
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO1_RTL_FILES) $(ECO1_BENCH_FILES): $(ECO1_SOURCES)/patched

# Cones of the changed and new registers, from the changed netlist
$(ECO1_PNR)/cells.tcl: $(ECO1_NETLIST) $(PNR_DIR)/final.v eco/eco1/cones.py eco/eco1/changed_registers.txt
	mkdir -p $(ECO1_PNR)
	grep -oE '^ *(SDFH|DFF)\w+ \\?\S+' $(PNR_DIR)/final.v | awk '{print $$2}' | sed 's/^\\//' \
		> $(ECO1_PNR)/layout_registers.txt
	python3 eco/eco1/cones.py --netlist $(ECO1_NETLIST) --layout-registers $(ECO1_PNR)/layout_registers.txt \
		--changed eco/eco1/changed_registers.txt --out $@ \
		--lef '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
		'$(FLOW_HOME)/platforms/asap7/lef/fake*.lef' views/thermal_sensor.lef | tee $(ECO1_PNR)/cones.txt

# The stage itself, on the released final layout and its extraction
$(ECO1_PNR)/final.odb $(ECO1_PNR)/final.def $(ECO1_PNR)/final.v: $(ECO1_PNR)/cells.tcl eco/eco1/stage.tcl \
		$(PNR_DIR)/final.odb $(PNR_DIR)/8_eco.spef $(PNR_DIR)/scan_chains.txt $(LAYOUT_SETUP)
	PNR_DIR=$(ECO1_PNR) ECO_DIR=$(ECO1_PNR) ECO_START=$(PNR_DIR)/final.odb ECO_SPEF=$(PNR_DIR)/8_eco.spef \
		ECO_CHAINS=$(PNR_DIR)/scan_chains.txt PNR_THREADS=$(ROUTE_THREADS) $(PNR) -exit eco/eco1/stage.tcl \
		> $(ECO1_PNR)/stage.log 2>&1 || { tail -30 $(ECO1_PNR)/stage.log; exit 1; }
	cat $(ECO1_PNR)/reports/eco1_summary.txt

$(ECO1_PNR)/final.gds: $(ECO1_PNR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO1_PNR)/final.def -rd gds_file=$@ > $(ECO1_PNR)/gds.log 2>&1 || \
		{ tail -20 $(ECO1_PNR)/gds.log; exit 1; }
	tail -1 $(ECO1_PNR)/gds.log

# Picture of the sensor corner, with the new cells marked
$(ECO1_PNR)/sensor_corner.png: $(ECO1_PNR)/final.def eco/eco1/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO1_PNR)/final.def IMAGE=$@ $(VIEWER) -exit eco/eco1/picture.tcl \
		> $(ECO1_PNR)/picture.log 2>&1 || { tail -10 $(ECO1_PNR)/picture.log; exit 1; }

# The block's own targets, run on the ECO layout
# A sub-make takes the ECO's folders for the layout, the hand-off views and the sign-off output;
# the ECO layout itself is never rebuilt there.
ECO1_HANDOFF := $(ECO1)/handoff
ECO1_SIGNOFF_CONFIG := signoff/greenshank_pau_eco1.toml
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/greenshank_pau_eco1
ECO1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO1_LAYOUT = PNR_DIR=$(ECO1_PNR) HANDOFF_DIR=$(ECO1_HANDOFF) TIMING_ABSTRACT_DIR=$(ECO1_HANDOFF) \
	TIMING_LAYOUT=$(ECO1_PNR)/final.odb ABSTRACT_CHECK=$(ECO1)/abstract_check LEF_CHECK_DIR=$(ECO1)/lef_check \
	SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) SENSOR_TIMING=$(ECO1)/sensor_timing COMMITTED_VIEWS=handoff/eco1 \
	-o $(ECO1_PNR)/final.odb -o $(ECO1_PNR)/final.def -o $(ECO1_PNR)/final.gds -o $(ECO1_PNR)/final.v

.PHONY: eco1-handoff eco1-handoff-commit eco1-abstract eco1-checks eco1-sensor-timing eco1-signoff
eco1-handoff: $(ECO1_PNR)/final.gds $(ECO1_PNR)/final.odb $(ECO1_PNR)/final.def
	$(MAKE) handoff $(ECO1_LAYOUT)

eco1-handoff-commit:
	$(MAKE) handoff-commit $(ECO1_LAYOUT)

eco1-abstract: $(ECO1_PNR)/final.odb $(ECO1_PNR)/final.def
	$(MAKE) abstract-check timing-abstract-check timing-abstract-check-bad $(ECO1_LAYOUT)

eco1-sensor-timing: $(ECO1_PNR)/final.odb
	$(MAKE) sensor-timing $(ECO1_LAYOUT)

# Floorplan and layout targets, clock arrivals, the four-state reset check on the changed RTL and
# the scan shift through the ECO layout's chains
eco1-checks: $(ECO1_PNR)/final.def $(ECO1_PNR)/final.odb $(ECO1_SOURCES)/patched
	python3 scripts/check_floorplan.py $(ECO1_PNR)/final.def
	python3 scripts/check_layout.py $(ECO1_PNR)/final.def
	DB=$(ECO1_PNR)/final.odb SPEF_SLOW=$(ECO1_PNR)/final.spef SPEF_FAST=$(ECO1_PNR)/final.spef \
		OUT=$(ECO1_PNR)/reports/clock_arrivals.tsv $(PNR) -exit scripts/clock_arrivals.tcl \
		> $(ECO1_PNR)/clock_arrivals.log 2>&1 || { tail -20 $(ECO1_PNR)/clock_arrivals.log; exit 1; }
	python3 scripts/check_clocks.py $(ECO1_PNR)/reports/clock_arrivals.tsv
	$(MAKE) reset-x RTL_FILES="$(ECO1_RTL_FILES)" RESET_X_DIR=$(ECO1)/reset_x
	$(MAKE) scan-shift SCAN_DATABASE=$(ECO1_PNR)/final.odb SCAN_OUT=$(ECO1)/scan $(ECO1_LAYOUT)

# The ECO from the released layout to its sign-off, with the own checks
eco1-signoff:
	rm -rf $(ECO1) $(ECO1_SIGNOFF_OUT)
	$(MAKE) eco1
	$(MAKE) eco1-equiv-synth eco1-equiv
	$(MAKE) eco1-checks
	$(MAKE) eco1-handoff
	$(MAKE) eco1-abstract
	signoff run $(ECO1_SIGNOFF_CONFIG) $(ECO1_SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT)
	python3 scripts/check_ir.py $(ECO1_SIGNOFF_OUT)/ir
	$(MAKE) eco1-sensor-timing
