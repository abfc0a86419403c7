# RFI canceller block
REVISION ?= a
NUM_CORES ?= 8

# Yosys's ABC hangs with a long TMPDIR
export TMPDIR = /tmp

# The flow's own makefile is not safe in parallel, so it always runs serially.
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_$(REVISION).mk NUM_CORES=$(NUM_CORES)
FLOW_VARIANT ?= $(REVISION)
RESULTS = build/flow/results/ihp-sg13g2/rfi_canceller/$(FLOW_VARIANT)
REPORTS = build/flow/reports/ihp-sg13g2/rfi_canceller/$(FLOW_VARIANT)
OUT = build/rfi_canceller_$(REVISION)
SIGNOFF_CONFIG = signoff/rfi_canceller_$(REVISION).toml

.PHONY: all synth floorplan place final eco views wire-rc ci ci-function ci-flow check-flow check-floorplan test-check-floorplan test-check-flow early reports clean-flow signoff
all: final

# Flow stages
# Revision B takes revision A's synthesized netlist as it stands, so its
# synthesis step only copies that file.
A_NETLIST = build/flow/results/ihp-sg13g2/rfi_canceller/a/1_2_yosys.v
ifeq ($(REVISION),b)
# The flow writes no canonical netlist when it is given one, so the marker
# and the clock period file take the netlist's date and the flow then finds
# synthesis up to date.
synth: $(A_NETLIST)
	$(FLOW) synth
	touch -r $(RESULTS)/1_2_yosys.v $(RESULTS)/1_1_yosys_canonicalize.rtlil $(RESULTS)/clock_period.txt

$(A_NETLIST):
	$(MAKE) --no-print-directory synth REVISION=a
else
synth:
	$(FLOW) synth
	@mkdir -p $(OUT)
	tclsh flow/unit_cells.tcl $(REPORTS)/synth_stat.txt | tee $(OUT)/unit_cells.rpt
endif

floorplan: synth
	$(FLOW) floorplan
	@mkdir -p $(OUT)
	cp $(REPORTS)/outline.rpt $(OUT)/outline.rpt

place: floorplan
	$(FLOW) place

# Clock tree, routing, fill, final report and GDS
final: floorplan
	$(FLOW) finish

# Post-route ECO
# Slew, capacitance, setup and hold are repaired once more on the extracted
# wires of the routed layout. The result is a flow variant of its own
# (a_eco, b_eco), whose final report and GDS the flow then writes, and which
# the views and sign-off read.
ECO_VARIANT = $(REVISION)_eco
ECO_SOURCE = build/flow/results/ihp-sg13g2/rfi_canceller/$(REVISION)/6_final.odb
ECO_RESULTS = build/flow/results/ihp-sg13g2/rfi_canceller/$(ECO_VARIANT)
ECO_FLOW = $(FLOW) FLOW_VARIANT=$(ECO_VARIANT)
eco: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(MEND)/mended

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_SOURCE) flow/eco.tcl flow/extract.tcl flow/wire_rc.tcl constraints/func.sdc flow/common.mk flow/config_$(REVISION).mk
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco ECO_SOURCE=$(CURDIR)/$(ECO_SOURCE)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Notch mend
# Sign-off's DRC reads the ECO's GDS, and the notches that it finds inside
# one net, which the router's own check passes, are filled with that net's
# metal (flow/drc_mend.tcl). Any other marker stops the stage. The final
# report and GDS are then written again from the mended database.
MEND = build/drc_mend/rfi_canceller_$(REVISION)
$(MEND)/mended: $(ECO_RESULTS)/6_final.gds flow/drc_mend.tcl flow/drc_markers.py
	rm -rf $(MEND)
	mkdir -p $(MEND)
	-signoff run $(SIGNOFF_CONFIG) --only drc -j $(NUM_CORES) --out $(MEND)/drc
	python3 flow/drc_markers.py $(MEND)/drc $(MEND)/markers.txt
	if [ -s $(MEND)/markers.txt ]; then \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/drc_mend.tcl RUN_LOG_NAME_STEM=drc_mend \
	    MEND_SOURCE=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb MEND_RESULT=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb \
	    DRC_MARKERS=$(CURDIR)/$(MEND)/markers.txt && \
	  $(ECO_FLOW) do-6_report do-gds && \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc || exit 1; \
	fi
	touch $@

# Hand-off views
# They come from the final database of one flow variant: the ECO stage's
# output (a_eco, b_eco), which sign-off reads, or the revision's own. SPEF
# and the resolved SDC are sign-off's for each corner and mode, so make views
# runs after signoff on that same database, which the input checksum in its
# report.json confirms.
# Each timing view is written in a session of its own, because with several
# corners loaded the fast view takes the slow corner's clock-to-output.
VIEWS_VARIANT ?= $(REVISION)_eco
VIEWS_FROM = build/flow/results/ihp-sg13g2/rfi_canceller/$(VIEWS_VARIANT)
VIEWS_SIGNOFF ?= build/signoff/rfi_canceller_$(REVISION)
HANDOFF = build/handoff/rfi_canceller_$(REVISION)
views:
	@grep -q "$$(sha256sum $(VIEWS_FROM)/6_final.odb | cut -d' ' -f1)" $(VIEWS_SIGNOFF)/report.json || \
	  { echo "views: $(VIEWS_SIGNOFF) was not run on $(VIEWS_FROM)/6_final.odb"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for corner in slow typ fast; do \
	  $(FLOW) do-generate_abstract FLOW_VARIANT=$(VIEWS_VARIANT) CORNERS=$$corner || exit 1; \
	  cp $(VIEWS_FROM)/rfi_canceller_$$corner.lib $(HANDOFF)/ || exit 1; \
	done
	cp $(VIEWS_FROM)/rfi_canceller.lef $(HANDOFF)/rfi_canceller.lef
	cp $(VIEWS_FROM)/6_final.gds $(HANDOFF)/rfi_canceller.gds
	cp $(VIEWS_FROM)/6_final.v $(HANDOFF)/rfi_canceller.v
	ls $(VIEWS_SIGNOFF)/parasitics/*.spef > /dev/null
	for path in $(VIEWS_SIGNOFF)/parasitics/*.spef; do \
	  cp $$path $(HANDOFF)/rfi_canceller_$$(basename $$path) || exit 1; \
	done
	for mode in func shift; do \
	  ls $(VIEWS_SIGNOFF)/timing/$$mode/*/effective.sdc > /dev/null || exit 1; \
	  for path in $(VIEWS_SIGNOFF)/timing/$$mode/*/effective.sdc; do \
	    corner=$$(basename $$(dirname $$path)); \
	    cp $$path $(HANDOFF)/rfi_canceller_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done
	ls -l $(HANDOFF)

# CI: the flow through global and detailed placement, then its own checks.
# Detailed placement is included so that halos and supplies can be judged.
ci-flow: floorplan
	$(FLOW) 3_5_place_dp
	$(MAKE) --no-print-directory check-flow PLACED_ODB=3_5_place_dp.odb

PLACED_ODB ?= 3_5_place_dp.odb

# Everything CI runs, in order, with a count of the steps at the end
CI_STEPS = ci-function ci-flow early early-b check-floorplan test-check-floorplan test-check-flow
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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES)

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

# CI does not place revision B, so its constraints are held to the limits on
# the synthesized netlist that it is built from.
early-b: $(A_NETLIST)
	signoff run signoff/rfi_canceller_b.toml --early $(A_NETLIST)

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
	klayout -zz -r scripts/layout_image.py -rd dump=$(REPORT_STEM).layout.txt -rd png=$(REPORT_STEM).units.png -rd mode=unit
	cat $(REPORT_STEM).density.rpt
	sed -n '1,/^$$/p;/^class/,/^$$/p' $(REPORT_STEM).timing.rpt

# Layer capacitance fitted to the extraction of a routed revision, for
# flow/wire_rc.tcl
wire-rc:
	@mkdir -p $(OUT)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/wire_caps.tcl RUN_LOG_NAME_STEM=wire_caps WIRE_CAPS=$(CURDIR)/$(OUT)/wire_caps.txt
	$(PYTHON_EXE) scripts/fit_wire_rc.py $(FINAL)/$(REVISION)/6_final.def $(OUT)/wire_caps.txt | tee $(OUT)/wire_rc.rpt

clean-flow:
	rm -rf build/flow/*/ihp-sg13g2/rfi_canceller/$(FLOW_VARIANT) $(OUT)

# Sign-off of both revisions
# Rebuilds both layouts, writes their views, runs signoff on both
# configurations and then the project's own scripts. Each step is recorded
# and the next one runs whatever its verdict, so that one pass shows every
# miss. Revision B starts from revision A's netlist, so A is synthesized first.
SIGNOFF_CORES ?= 6
STEPS = build/steps
RECORD = tclsh scripts/record_step.tcl $(STEPS)

signoff:
	rm -rf $(STEPS)
	$(RECORD) synth-a $(MAKE) --no-print-directory synth REVISION=a NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) --no-print-directory -j2 step-layout-a step-layout-b
	$(MAKE) --no-print-directory -j2 step-signoff-a step-signoff-b
	$(MAKE) --no-print-directory -j2 step-views-a step-views-b
	$(MAKE) --no-print-directory -j3 $(OWN_STEPS)
	tclsh scripts/record_step.tcl $(STEPS) --summary

# The feed points follow the final straps, so the committed list is written
# again from the layout before signoff reads it. Everything after the ECO
# reads its variant.
step-layout-%:
	$(RECORD) layout-$* $(MAKE) --no-print-directory final REVISION=$* NUM_CORES=$(SIGNOFF_CORES)
	$(RECORD) eco-$* $(MAKE) --no-print-directory eco REVISION=$* NUM_CORES=$(SIGNOFF_CORES)
	$(RECORD) power-sources-$* env ODB=$(FINAL)/$*_eco/6_final.odb OUT=signoff/rfi_canceller_$*.power.toml \
	  $(OPENROAD_ONE) scripts/power_sources.tcl

# A layout whose figures moved needs SIGNOFF_ARGS=--record once, and the new
# rows of runs/signoff.csv are then committed.
SIGNOFF_ARGS ?=
step-signoff-%:
	$(RECORD) signoff-$* signoff run signoff/rfi_canceller_$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

step-views-%:
	$(RECORD) views-$* $(MAKE) --no-print-directory views REVISION=$* VIEWS_VARIANT=$*_eco NUM_CORES=$(SIGNOFF_CORES)

# Own scripts after layout
FINAL = build/flow/results/ihp-sg13g2/rfi_canceller
OPENROAD_ONE = openroad -exit -no_init -no_splash -threads 1
OWN_STEPS = step-tm2-a step-tm2-b step-utilization step-pins step-layout-cases \
  step-scan-a step-scan-b step-four-state step-latency step-netlist-cases \
  step-abstract step-abstract-cases
REPORTS_ALL = build/flow/reports/ihp-sg13g2/rfi_canceller
NETSIM = build/netsim
step-tm2-%:
	$(RECORD) tm2-spacing-$* klayout -b -r scripts/check_tm2_spacing.py -rd gds=$(FINAL)/$*_eco/6_final.gds -rd top=rfi_canceller

step-utilization:
	$(RECORD) utilization $(OPENROAD_ONE) scripts/check_utilization.tcl

step-pins:
	$(RECORD) pins $(OPENROAD_ONE) scripts/check_pins.tcl

# Each layout check is seen to fail on its damaged cases
step-layout-cases:
	$(RECORD) cases-tm2 tclsh scripts/layout_cases.tcl tm2 "klayout -b -r scripts/check_tm2_spacing.py -rd gds=$(FINAL)/a_eco/6_final.gds -rd top=rfi_canceller"
	$(RECORD) cases-utilization tclsh scripts/layout_cases.tcl util "$(OPENROAD_ONE) scripts/check_utilization.tcl"
	$(RECORD) cases-pins tclsh scripts/layout_cases.tcl pins "$(OPENROAD_ONE) scripts/check_pins.tcl"

# Revision B's abstract as the east neighbour accepts it, and its damaged cases
ABSTRACTS = build/handoff/rfi_canceller_a/rfi_canceller.lef build/handoff/rfi_canceller_b/rfi_canceller.lef
step-abstract:
	$(RECORD) abstract tclsh scripts/check_abstract.tcl $(ABSTRACTS)

step-abstract-cases:
	$(RECORD) cases-abstract tclsh scripts/layout_cases.tcl abstract "tclsh scripts/check_abstract.tcl $(ABSTRACTS)"

step-scan-%:
	$(RECORD) scan-shift-$* tclsh scripts/scan_shift.tcl $(FINAL)/$*_eco/6_final.v $(REPORTS_ALL)/$*/scan_chains.rpt $(NETSIM)/scan_shift_$*

step-four-state:
	$(RECORD) four-state-rtl tclsh scripts/four_state.tcl rtl $(NETSIM)/four_state_rtl
	$(RECORD) four-state-a tclsh scripts/four_state.tcl $(FINAL)/a_eco/6_final.v $(NETSIM)/four_state_a
	$(RECORD) four-state-b tclsh scripts/four_state.tcl $(FINAL)/b_eco/6_final.v $(NETSIM)/four_state_b

step-latency:
	$(RECORD) latency tclsh scripts/netlist_latency.tcl $(FINAL)/a_eco/6_final.v $(FINAL)/b_eco/6_final.v $(NETSIM)/latency

# Each simulation check is seen to fail on a damaged netlist
step-netlist-cases:
	$(RECORD) cases-scan-cut tclsh scripts/netsim_case.tcl tests/cases/scan_shift_cut_link.tcl $(FINAL)/a_eco/6_final.v $(NETSIM)/cases/cut \
	  tclsh scripts/scan_shift.tcl DAMAGED $(REPORTS_ALL)/a/scan_chains.rpt $(NETSIM)/cases/cut/run
	$(RECORD) cases-scan-enable tclsh scripts/netsim_case.tcl tests/cases/scan_shift_enable_low.tcl $(FINAL)/a_eco/6_final.v $(NETSIM)/cases/enable \
	  tclsh scripts/scan_shift.tcl DAMAGED $(REPORTS_ALL)/a/scan_chains.rpt $(NETSIM)/cases/enable/run
	$(RECORD) cases-four-state tclsh scripts/netsim_case.tcl tests/cases/four_state_reset_open.tcl $(FINAL)/a_eco/6_final.v $(NETSIM)/cases/reset \
	  tclsh scripts/four_state.tcl DAMAGED $(NETSIM)/cases/reset/run
	$(RECORD) cases-latency tclsh scripts/netsim_case.tcl tests/cases/netlist_latency_output_stage.tcl $(FINAL)/b_eco/6_final.v $(NETSIM)/cases/stage \
	  tclsh scripts/netlist_latency.tcl $(FINAL)/a_eco/6_final.v DAMAGED $(NETSIM)/cases/stage/run

