# Tool commands of ECO 2, included by eco/eco2/eco2.mk

# Synthesis of the changed RTL, with the block's own script and settings
$(ECO2_NETLIST): $(ECO2_SOURCES)/patched constraints/core_period.sdc constraints/func.sdc constraints/common.sdc \
		tools/synth.tcl views/thermal_sensor_ss.lib views/thermal_sensor.lef
	mkdir -p $(ECO2_SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(ECO2_SYNTH_DIR) $(ECO2_RTL_FILES) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || \
		{ tail -30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO2_SYNTH_DIR)/cell_count.txt

# The patch mapped with the spare kinds alone, for the fewest cells, or with any cell for speed
# when its gates are placed anew. Nothing in the patch is timed.
$(ECO2_CUT)/mapped.v: $(ECO2_CUT)/patch.v $(ECO2_CUT)/dont_use.txt
	$(SYNTH) --top eco2_patch $(addprefix --lib ,$(ECO2_CONE_LIBERTY)) \
		$$(sed 's/^/--dont-use /' $(ECO2_CUT)/dont_use.txt) --goal $(ECO2_PATCH_GOAL) --threads 4 \
		-o $@ $(ECO2_CUT)/patch.v > $(ECO2_CUT)/mapped.log 2>&1 || { tail -20 $(ECO2_CUT)/mapped.log; exit 1; }
	grep -E 'FLOW-040' $(ECO2_CUT)/mapped.log

# The mapped cone with the base gates behind its cuts against the ECO netlist's cone
# Both are combinational, from the same leaves, so registers pair trivially. Only exit 0 is a
# proof. The checker refuses inputs in its own folder, so they sit in in/.
# Arguments: check folder, candidate netlist
define ECO2_CONE_EQUIV
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top eco2_cone $(addprefix --lib ,$(ECO2_LIBERTY)) -o $(1)/in/reference.v \
		$(ECO2_CUT)/cone_reference.v > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cp $(2) $(1)/in/candidate.v
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: eco2_cone"; \
	  echo "verilog_design2_top: eco2_cone"; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(ECO2_LIBERTY) | sed 's/, $$//')"; \
	  echo "registers: paired"; \
	  echo "coarse_cells: true"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep 'Verdict' eqcheck.out; exit $$status
endef

.PHONY: eco2-cone-equiv eco2-cone-equiv-bad eco2-equiv eco2-equiv-synth

# The ECO netlist against the patched RTL, with the job that synthesis wrote
eco2-equiv-synth: $(ECO2_NETLIST)
	cp $(ECO2_NETLIST) $(ECO2_SYNTH_DIR)/eqcheck/in/greenshank_pau.v
	cd "$$(realpath $(ECO2_SYNTH_DIR)/eqcheck)" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep 'Verdict' eqcheck.out; exit $$status
eco2-cone-equiv: $(ECO2_CUT)/cone_candidate.v $(ECO2_CUT)/cone_reference.v
	$(call ECO2_CONE_EQUIV,$(ECO2)/cone_equiv,$(ECO2_CUT)/cone_candidate.v)

# The same check on a copy whose first mapped NAND gate is a NOR must fail with a difference
eco2-cone-equiv-bad: $(ECO2_CUT)/cone_candidate.v $(ECO2_CUT)/cone_reference.v tests/cases/eco2_cone_nor.py
	python3 tests/cases/eco2_cone_nor.py $(ECO2_CUT)/cone_candidate.v $(ECO2_CUT)/cone_nor.v
	! $(MAKE) --no-print-directory eco2-cone-equiv-copy ECO2_BASE=$(ECO2_BASE)
	grep -q 'Verdict: NOT-EQUIVALENT' $(ECO2)/cone_equiv_bad/eqcheck.out && echo "the check rejects the cone with a NOR for a NAND"

.PHONY: eco2-cone-equiv-copy
eco2-cone-equiv-copy:
	$(call ECO2_CONE_EQUIV,$(ECO2)/cone_equiv_bad,$(ECO2_CUT)/cone_nor.v)

# The ECO layout's netlist against the patched RTL, in two proofs
# The base's direct check found no relation between the registers in 13 minutes with either
# synthesis' hints, since neither ladder leads from the patched RTL to the base's gates. The
# layout is therefore proved equal to the ECO netlist register by register, and the ECO netlist
# equal to the patched RTL by synthesis' own job. The stage gives the new registers' spare flops
# the names that synthesis gave the registers, so the pairing needs no renaming here. The copy
# fails unless each register of the stage's new_registers.tsv is a scan flop under its own name and
# no such spare name is left. Scan is held off, and the scan outputs leave both netlists, as for
# the base.
ECO2_EQUIV := $(ECO2)/eqcheck_layout
ECO2_EQUIV_LIBERTY = $(shell sed -n "s/^liberty_files: \[\(.*\)\]/\1/p" $(ECO2_SYNTH_DIR)/eqcheck/job.yaml)
ECO2_NO_SCAN_OUT = text = re.sub(r"(,\s*scan_out\b(?=\s*\))|\bscan_out,\s*)", "", text, count=1); \
	text = re.sub(r"output (\[15:0\] )?scan_out;", r"wire \1scan_out;", text);

# Arguments: check folder, layout netlist copy
define ECO2_EQUIV_PAIRED
	{ echo "input_paths:"; \
	  echo "  - ['in/synth.v']"; \
	  echo "  - ['in/$(notdir $(2))']"; \
	  echo "verilog_design1_top: greenshank_pau"; \
	  echo "verilog_design2_top: greenshank_pau"; \
	  echo "liberty_files: [$(ECO2_EQUIV_LIBERTY)]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk_core, clk_cfg, clk_ts]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep 'Verdict' eqcheck.out; exit $$status
endef

$(ECO2_EQUIV)/in/layout.v: $(ECO2_PNR)/final.odb $(ECO2_NETLIST) $(ECO2_PNR)/reports/new_registers.tsv
	rm -rf $(ECO2_EQUIV)
	mkdir -p $(ECO2_EQUIV)/in
	printf 'read_db %s\nwrite_verilog %s\n' $(ECO2_PNR)/final.odb $(ECO2_EQUIV)/placed.v > $(ECO2_EQUIV)/write_netlist.tcl
	$(PNR) -exit $(ECO2_EQUIV)/write_netlist.tcl > $(ECO2_EQUIV)/write_netlist.log 2>&1
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); $(ECO2_NO_SCAN_OUT) \
		print(text, end="")' $(ECO2_NETLIST) > $(ECO2_EQUIV)/in/synth.v
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		text = re.sub(r"^ *(TAPCELL|FILLER|DECAP)\w* \S+ \(\);\n", "", text, flags=re.M); $(ECO2_NO_SCAN_OUT) \
		rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[2])][1:]; \
		named = sum(len(re.findall(r"^\s*SDFH\w+\s+\\" + re.escape(row[0]) + r"\s+\(", text, flags=re.M)) for row in rows); \
		left = sum(len(re.findall(r"^\s*\w+\s+" + re.escape(row[1]) + r"\s+\(", text, flags=re.M)) for row in rows); \
		print(text, end=""); \
		sys.stderr.write(f"new registers under their own names: {named} of {len(rows)}, under spare names: {left}\n"); \
		sys.exit(named != len(rows) or left != 0 or not rows)' $(ECO2_EQUIV)/placed.v $(ECO2_PNR)/reports/new_registers.tsv \
		> $@.part
	mv $@.part $@

eco2-equiv: $(ECO2_EQUIV)/in/layout.v
	$(MAKE) --no-print-directory eco2-equiv-synth ECO2_BASE=$(ECO2_BASE)
	$(call ECO2_EQUIV_PAIRED,$(ECO2_EQUIV),$(ECO2_EQUIV)/in/layout.v)

# The paired proof on a copy of the layout's netlist whose first NAND gate of the patch, a spare or
# a new cell, is a NOR must find the difference
.PHONY: eco2-equiv-bad eco2-equiv-bad-copy
eco2-equiv-bad: $(ECO2_EQUIV)/in/layout.v tests/cases/eco2_cone_nor.py
	rm -rf $(ECO2)/eqcheck_layout_bad
	mkdir -p $(ECO2)/eqcheck_layout_bad/in
	cp $(ECO2_EQUIV)/in/synth.v $(ECO2)/eqcheck_layout_bad/in/synth.v
	python3 tests/cases/eco2_cone_nor.py $(ECO2_EQUIV)/in/layout.v $(ECO2)/eqcheck_layout_bad/in/layout_nor.v \
		$$({ awk -F"\t" '$$3 ~ /^NAND2x1_ASAP7_75t_R/ {print $$6}' $(ECO2_PNR)/reports/spares_used.tsv; \
		awk -F"\t" '$$2 ~ /^NAND2x1_ASAP7_75t_(R|L|SL)$$/ {print $$1}' $(ECO2_PNR)/reports/cells_added.tsv; } | head -1)
	! $(MAKE) --no-print-directory eco2-equiv-bad-copy ECO2_BASE=$(ECO2_BASE)
	grep -q 'Verdict: NOT-EQUIVALENT' $(ECO2)/eqcheck_layout_bad/eqcheck.out && \
		echo "the check rejects the layout with a NOR for a NAND of the patch"

eco2-equiv-bad-copy:
	$(call ECO2_EQUIV_PAIRED,$(ECO2)/eqcheck_layout_bad,$(ECO2)/eqcheck_layout_bad/in/layout_nor.v)
