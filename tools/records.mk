RECORD_RUN ?= build/signoff_full
RECORD_DB ?= $(FLOW_DIR)/final/$(DESIGN).odb
RECORD_NETLISTS ?= $(FLOW_DIR)/synth/$(DESIGN).v $(FLOW_DIR)/final/$(DESIGN).v
RECORDS_DIR ?= build/records
RECORD_THREADS ?= 2
YOSYS ?= yosys

# FIGURES FOR A RUN RECORD
# Read together with tools/flow.mk, whose settings and exports this uses:
#   make -f tools/flow.mk -f tools/records.mk records RECORD_RUN=... RECORD_DB=...
.PHONY: records clock-report path-excerpt points-report enable-report enable-rtl scan-enable-report records-case

records: clock-report path-excerpt points-report enable-report enable-rtl scan-enable-report

# Clock arrivals at the slow corner on the routed database, with the SPEF of
# the sign-off run.
clock-report:
	@mkdir -p $(RECORDS_DIR)
	@test -f $(RECORD_DB) || { echo "no database $(RECORD_DB)"; exit 1; }
	@STAGE_INPUT=$(RECORD_DB) NETLIST=$(RECORD_DB) CLOCK_SPEF=$(RECORD_RUN)/parasitics/SS.spef MODE=func \
		$(LAYPNR) -threads $(RECORD_THREADS) -exit flow/clock_report.tcl > $(RECORDS_DIR)/clock_report.log 2>&1 || \
		{ tail -20 $(RECORDS_DIR)/clock_report.log; exit 1; }
	@grep -q "^clock report done" $(RECORDS_DIR)/clock_report.log || \
		{ tail -20 $(RECORDS_DIR)/clock_report.log; echo "clock report did not finish"; exit 1; }
	@sed -n '/^clock /,/^clock report done/p' $(RECORDS_DIR)/clock_report.log | tee $(RECORDS_DIR)/clock_report.txt

path-excerpt:
	@mkdir -p $(RECORDS_DIR)
	$(PYTHON) scripts/path_excerpt.py $(RECORD_RUN) > $(RECORDS_DIR)/paths.txt
	@cat $(RECORDS_DIR)/paths.txt

points-report:
	@mkdir -p $(RECORDS_DIR)
	$(PYTHON) scripts/points_report.py $(RECORD_RUN)/rtl/points.txt --report $(RECORD_RUN)/report.json \
		> $(RECORDS_DIR)/points.txt
	@cat $(RECORDS_DIR)/points.txt

enable-report:
	@mkdir -p $(RECORDS_DIR)
	$(PYTHON) scripts/enable_report.py $(RECORD_NETLISTS) --lib-dir $(LIB_DIR) > $(RECORDS_DIR)/enables.txt
	@cat $(RECORDS_DIR)/enables.txt

# The scan enable tree in shift at each corner of the sign-off run, timed on
# the final DEF with that run's SPEF, by the same timer as sign-off.
SCAN_ENABLE_CORNERS ?= SS TT FF
scan-enable-report:
	@mkdir -p $(RECORDS_DIR)
	@test -f $(FLOW_DIR)/final/$(DESIGN).def || { echo "no layout $(FLOW_DIR)/final/$(DESIGN).def"; exit 1; }
	@rm -f $(RECORDS_DIR)/scan_enable.txt
	@for corner in $(SCAN_ENABLE_CORNERS); do \
		log=$(RECORDS_DIR)/scan_enable_$$corner.log; \
		SCAN_ENABLE_RUN=$(RECORD_RUN) SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_DEF=$(FLOW_DIR)/final/$(DESIGN).def \
			$(OPENROAD) -no_splash -threads $(RECORD_THREADS) -exit flow/scan_enable_report.tcl > $$log 2>&1; \
		grep -q "^scan enable report done" $$log || { tail -20 $$log; echo "scan enable report did not finish at $$corner"; exit 1; }; \
		sed -n '/^scan enable corner/,/^Startpoint/p' $$log | grep -v "^Startpoint" >> $(RECORDS_DIR)/scan_enable.txt; \
	done
	@cat $(RECORDS_DIR)/scan_enable.txt

# Enable flip-flops in the RTL, counted by the open synthesis tool after
# opt_dff, as a check on the netlist count. The macros and the clock gate
# cell are read as empty modules, cut from their simulation models.
ENABLE_RTL_DIR = $(RECORDS_DIR)/enable_rtl
enable-rtl:
	@mkdir -p $(ENABLE_RTL_DIR)
	@for model in sim/models/*.sv; do \
		awk '/^module/ {keep = 1} keep {print} keep && /\);/ {print "endmodule"; exit}' $$model; \
	done > $(ENABLE_RTL_DIR)/macro_stubs.sv
	@printf '%s\n' \
		"read_slang --ignore-assertions --empty-blackboxes -D SSBD_DMRS_CORRELATORS=$(DMRS_CORRELATORS) --top $(DESIGN) $(ENABLE_RTL_DIR)/macro_stubs.sv $(RTL_FILES)" \
		"hierarchy -top $(DESIGN)" proc flatten opt memory opt opt_dff opt_clean \
		"write_rtlil $(ENABLE_RTL_DIR)/$(DESIGN).il" > $(ENABLE_RTL_DIR)/enable.ys
	@TMPDIR=/tmp $(YOSYS) -q -s $(ENABLE_RTL_DIR)/enable.ys > $(ENABLE_RTL_DIR)/yosys.log 2>&1 || \
		{ tail -20 $(ENABLE_RTL_DIR)/yosys.log; exit 1; }
	$(PYTHON) scripts/enable_report.py --rtlil $(ENABLE_RTL_DIR)/$(DESIGN).il > $(RECORDS_DIR)/enables_rtl.txt
	@cat $(RECORDS_DIR)/enables_rtl.txt

# Passes only if the excerpt script rejects a cut report and a missing one.
records-case:
	@mkdir -p $(RECORDS_DIR)
	@if $(PYTHON) scripts/path_excerpt.py tests/cases/path_excerpt_truncated --hold > $(RECORDS_DIR)/case_truncated.log 2>&1; then \
		echo "path excerpt passed a cut report"; exit 1; \
	fi
	@grep -q "has no slack\|report cut short" $(RECORDS_DIR)/case_truncated.log || { cat $(RECORDS_DIR)/case_truncated.log; exit 1; }
	@if $(PYTHON) scripts/path_excerpt.py tests/cases/path_excerpt_truncated --setup > $(RECORDS_DIR)/case_missing.log 2>&1; then \
		echo "path excerpt passed a missing report"; exit 1; \
	fi
	@grep -q "missing report" $(RECORDS_DIR)/case_missing.log || { cat $(RECORDS_DIR)/case_missing.log; exit 1; }
	@echo "path excerpt rejects the cut report: $$(cat $(RECORDS_DIR)/case_truncated.log)"
