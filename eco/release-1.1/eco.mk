# Release 1.1 as a functional ECO on release 1.0's routed layouts
# Release 1.0's sources and scripts stay as they are, so that make still
# rebuilds its databases. The RTL and testbench change of release 1.1 is the
# patch in eco/, applied to a copy of the sources.

.PHONY: eco-src eco-synth eco-cones functional-eco signoff-eco ci-eco r11-utilization r11-pins r11-four-state r11-latency r11-abstract

ECO_SRC = build/eco/src
ECO_WORK = build/eco
R11_NETLIST_VARIANT = r11
R11_NETLIST = $(FINAL)/$(R11_NETLIST_VARIANT)/1_2_yosys.v

# Patched sources
# The copy's design.json names its files by absolute path, because signoff
# reads a design's files from the project's root and our own scripts from
# the folder above their own. The scripts are copied too, so that the
# four-state and latency checks read the patched RTL and testbench.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb scripts design.json $(ECO_SRC)/
	ls eco/*.patch > /dev/null
	for patch in eco/*.patch; do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco-src: the patch left rejects"; exit 1; fi
	tclsh flow/eco_design.tcl $(ECO_SRC)

# Synthesis of the patched copy
# Revision A's synthesis settings, with only the sources replaced. Both
# revisions of release 1.1 take this one netlist.
ECO_SYNTH_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_a.mk NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(R11_NETLIST_VARIANT)
eco-synth: eco-src
	$(ECO_SYNTH_FLOW) synth VERILOG_FILES="$$(tclsh flow/eco_design.tcl $(ECO_SRC) files)"
	tclsh flow/unit_cells.tcl $(REPORTS_ALL)/$(R11_NETLIST_VARIANT)/synth_stat.txt | tee $(ECO_WORK)/unit_cells.rpt

# Changed cones
# Both netlists are flattened by Yosys and compared endpoint by endpoint.
# The result lists the registers, macro inputs and ports whose fan-in changed,
# and the cells and nets of their new cones, for flow/functional_eco.tcl.
ECO_CONES = $(ECO_WORK)/cones.tcl
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
eco-cones: $(ECO_CONES)

$(ECO_WORK)/release_1.0.blif: $(A_NETLIST) flow/eco_flatten.tcl
	@mkdir -p $(ECO_WORK)
	NETLIST=$(A_NETLIST) BLIF=$@ yosys -q -c flow/eco_flatten.tcl > $(ECO_WORK)/flatten_1.0.log

$(ECO_WORK)/release_1.1.blif: $(R11_NETLIST) flow/eco_flatten.tcl
	@mkdir -p $(ECO_WORK)
	NETLIST=$(R11_NETLIST) BLIF=$@ yosys -q -c flow/eco_flatten.tcl > $(ECO_WORK)/flatten_1.1.log

$(ECO_CONES): $(ECO_WORK)/release_1.0.blif $(ECO_WORK)/release_1.1.blif flow/cone_diff.tcl
	tclsh flow/cone_diff.tcl $(ECO_LIBERTY) $(ECO_WORK)/release_1.0.blif $(ECO_WORK)/release_1.1.blif $@ \
	  | tee $(ECO_WORK)/cones.rpt

# Functional ECO on the routed layout
# The stage starts from release 1.0's final database of the revision, after
# its post-route ECO. flow/functional_eco.tcl brings in the changed cones,
# places, clocks, scans and routes them, and flow/eco.tcl then repairs and
# routes the result as it does for release 1.0. The output is the flow
# variant a_r11 or b_r11, with its final report and GDS.
R11_VARIANT = $(REVISION)_r11
R11_SOURCE = $(FINAL)/$(REVISION)_eco/6_final.odb
R11_RESULTS = $(FINAL)/$(R11_VARIANT)
R11_FLOW = $(FLOW) FLOW_VARIANT=$(R11_VARIANT)

functional-eco:
	@test -f $(R11_SOURCE) || { echo "functional-eco: $(R11_SOURCE) is missing (make eco REVISION=$(REVISION))"; exit 1; }
	$(MAKE) --no-print-directory $(R11_RESULTS)/6_final.gds

$(R11_RESULTS)/6_0_function.odb: $(R11_SOURCE) $(ECO_CONES) flow/functional_eco.tcl constraints/func.sdc flow/common.mk flow/config_$(REVISION).mk
	$(R11_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=functional_eco \
	  ECO_SOURCE=$(CURDIR)/$(R11_SOURCE) ECO_CONES=$(CURDIR)/$(ECO_CONES) ECO_PREFIX=r11_

$(R11_RESULTS)/6_1_fill.odb: $(R11_RESULTS)/6_0_function.odb flow/eco.tcl flow/extract.tcl flow/wire_rc.tcl
	$(R11_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE=$(CURDIR)/$(R11_RESULTS)/6_0_function.odb

$(R11_RESULTS)/6_final.gds: $(R11_RESULTS)/6_1_fill.odb
	$(R11_FLOW) do-6_report do-gds
	cp $(R11_RESULTS)/6_1_fill.sdc $(R11_RESULTS)/6_final.sdc

# Sign-off of release 1.1
# Both layouts of release 1.1 are judged by signoff against release 1.0's
# limits, their views are written, and our own scripts run on them as make
# signoff runs them for release 1.0. The four-state check of the RTL and the
# latency check use the copies of the scripts in the patched sources, so that
# they read the patched RTL and testbench. Each step is recorded in
# build/steps/r11.
# R11_LAYOUT names the layouts: "rebuild" (the default) judges the new
# layouts of eco/rebuild.mk (flow variants a11_eco and b11_mend, placed as
# a11 and b11 on their own floorplans), "functional" those of the functional ECO
# (a_r11 and b_r11, on release 1.0's floorplans).
R11_LAYOUT ?= rebuild
ifeq ($(R11_LAYOUT),functional)
r11_final = $(1)_r11
r11_placed = $(1)_r11
r11_start = $(1)
else ifeq ($(R11_LAYOUT),rebuild)
r11_final = $(if $(filter b,$(1)),b11_mend,$(1)11_eco)
r11_placed = $(1)11
r11_start = $(1)11
else
$(error R11_LAYOUT is "$(R11_LAYOUT)"; it must be rebuild or functional)
endif
R11_STEPS = $(STEPS)/r11
R11_RECORD = tclsh scripts/record_step.tcl $(R11_STEPS)
R11_NETSIM = $(NETSIM)/r11
R11_OWN_STEPS = r11-tm2-a r11-tm2-b r11-utilization r11-pins r11-scan-a r11-scan-b \
  r11-four-state r11-latency r11-abstract

signoff-eco:
	rm -rf $(R11_STEPS)
	$(MAKE) --no-print-directory -j2 r11-signoff-a r11-signoff-b
	$(MAKE) --no-print-directory -j2 r11-views-a r11-views-b
	$(MAKE) --no-print-directory -j3 $(R11_OWN_STEPS)
	tclsh scripts/record_step.tcl $(R11_STEPS) --summary

r11-signoff-%:
	$(R11_RECORD) signoff-$* signoff run signoff/rfi_canceller_$*_r11.toml -D variant=$(call r11_final,$*) -j $(SIGNOFF_CORES)

r11-views-%:
	$(R11_RECORD) views-$* $(MAKE) --no-print-directory views REVISION=$* VIEWS_VARIANT=$(call r11_final,$*) \
	  VIEWS_SIGNOFF=build/signoff/rfi_canceller_$*_r11 HANDOFF=build/handoff/rfi_canceller_$*_r11 NUM_CORES=$(SIGNOFF_CORES)

r11-tm2-%:
	$(R11_RECORD) tm2-spacing-$* klayout -b -r scripts/check_tm2_spacing.py -rd gds=$(FINAL)/$(call r11_final,$*)/6_final.gds -rd top=rfi_canceller

# The starting utilization is that of the floorplan that the layout was
# placed on.
r11-utilization:
	$(R11_RECORD) utilization env START_ODB_A=$(FINAL)/$(call r11_start,a)/2_1_floorplan.odb FINAL_ODB_A=$(FINAL)/$(call r11_final,a)/6_final.odb \
	  START_ODB_B=$(FINAL)/$(call r11_start,b)/2_1_floorplan.odb FINAL_ODB_B=$(FINAL)/$(call r11_final,b)/6_final.odb $(OPENROAD_ONE) scripts/check_utilization.tcl

r11-pins:
	$(R11_RECORD) pins env REFERENCE_ODB=$(FINAL)/$(call r11_final,a)/6_final.odb REVISED_ODB=$(FINAL)/$(call r11_final,b)/6_final.odb \
	  $(OPENROAD_ONE) scripts/check_pins.tcl

r11-scan-%:
	$(R11_RECORD) scan-shift-$* tclsh scripts/scan_shift.tcl $(FINAL)/$(call r11_final,$*)/6_final.v $(REPORTS_ALL)/$(call r11_placed,$*)/scan_chains.rpt $(R11_NETSIM)/scan_shift_$*

r11-four-state:
	$(R11_RECORD) four-state-rtl tclsh $(ECO_SRC)/scripts/four_state.tcl rtl $(R11_NETSIM)/four_state_rtl
	$(R11_RECORD) four-state-a tclsh scripts/four_state.tcl $(FINAL)/$(call r11_final,a)/6_final.v $(R11_NETSIM)/four_state_a
	$(R11_RECORD) four-state-b tclsh scripts/four_state.tcl $(FINAL)/$(call r11_final,b)/6_final.v $(R11_NETSIM)/four_state_b

r11-latency:
	$(R11_RECORD) latency tclsh $(ECO_SRC)/scripts/netlist_latency.tcl $(FINAL)/$(call r11_final,a)/6_final.v $(FINAL)/$(call r11_final,b)/6_final.v $(R11_NETSIM)/latency

r11-abstract:
	$(R11_RECORD) abstract tclsh scripts/check_abstract.tcl build/handoff/rfi_canceller_a_r11/rfi_canceller.lef \
	  build/handoff/rfi_canceller_b_r11/rfi_canceller.lef

# CI: the function checks of release 1.1 on the patched copy
ci-eco: eco-src
	signoff run signoff/rfi_canceller_a_r11.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES)

CI_STEPS += ci-eco
