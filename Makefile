# RFI canceller block
REVISION ?= a
NUM_CORES ?= 8

# Yosys's ABC hangs with a long TMPDIR
export TMPDIR = /tmp

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_$(REVISION).mk NUM_CORES=$(NUM_CORES)
FLOW_VARIANT ?= $(REVISION)
RESULTS = build/flow/results/ihp-sg13g2/rfi_canceller/$(FLOW_VARIANT)
REPORTS = build/flow/reports/ihp-sg13g2/rfi_canceller/$(FLOW_VARIANT)
OUT = build/rfi_canceller_$(REVISION)
SIGNOFF_CONFIG = signoff/rfi_canceller_$(REVISION).toml

.PHONY: all synth floorplan place ci ci-function ci-flow check-flow check-floorplan test-check-floorplan test-check-flow early reports clean-flow
all: place

# Flow stages
synth:
	$(FLOW) synth
	@mkdir -p $(OUT)
	tclsh flow/unit_cells.tcl $(REPORTS)/synth_stat.txt | tee $(OUT)/unit_cells.rpt

floorplan: synth
	$(FLOW) floorplan
	@mkdir -p $(OUT)
	cp $(REPORTS)/outline.rpt $(OUT)/outline.rpt

place: floorplan
	$(FLOW) place_repair_timing

# CI: the flow through global and detailed placement, then its own checks.
# Detailed placement is included so that halos and supplies can be judged.
ci-flow: floorplan
	$(FLOW) 3_5_place_dp
	$(MAKE) --no-print-directory check-flow PLACED_ODB=3_5_place_dp.odb

PLACED_ODB ?= 3_5_place_dp.odb

# Everything CI runs, in order, with a count of the steps at the end
CI_STEPS = ci-function ci-flow early check-floorplan test-check-floorplan test-check-flow
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off's function checks on the RTL and the testbench
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES)

check-flow:
	for mode in func shift; do \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks_$$mode \
	    CHECK_ODB=$(PLACED_ODB) CHECK_MODE=$$mode || exit 1; \
	done

check-floorplan:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(PLACED_ODB)

# The project's own checks, each seen to fail on the cases in tests/cases
test-check-floorplan:
	tclsh scripts/check_cases.tcl floorplan \
	  "$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(PLACED_ODB) NUM_CORES=1"

test-check-flow:
	tclsh scripts/check_cases.tcl flow \
	  "$(MAKE) --no-print-directory check-flow PLACED_ODB=$(PLACED_ODB) NUM_CORES=1"

early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/$(PLACED_ODB)

# Placed timing by class, band densities and a layout picture
REPORT_STEM = $(OUT)/$(basename $(PLACED_ODB))
reports:
	@mkdir -p $(OUT)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_report \
	  CHECK_ODB=$(PLACED_ODB) > $(REPORT_STEM).timing.log
	sed -n '/^Setup at/,$$p' $(REPORT_STEM).timing.log > $(REPORT_STEM).timing.rpt
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/band_density.tcl RUN_LOG_NAME_STEM=band_density \
	  CHECK_ODB=$(PLACED_ODB) | sed -n '/^band/,$$p' > $(REPORT_STEM).density.rpt
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/layout_dump.tcl RUN_LOG_NAME_STEM=layout_dump \
	  CHECK_ODB=$(PLACED_ODB) LAYOUT_DUMP=$(CURDIR)/$(REPORT_STEM).layout.txt > /dev/null
	klayout -zz -r scripts/layout_image.py -rd dump=$(REPORT_STEM).layout.txt -rd png=$(REPORT_STEM).png
	cat $(REPORT_STEM).density.rpt
	sed -n '1,/^$$/p;/^class/,/^$$/p' $(REPORT_STEM).timing.rpt

clean-flow:
	rm -rf build/flow/*/ihp-sg13g2/rfi_canceller/$(FLOW_VARIANT) $(OUT)
