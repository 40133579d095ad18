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
