# Release 1.1 as a functional ECO on release 1.0's routed layouts
# Release 1.0's sources and scripts stay as they are, so that make still
# rebuilds its databases. The RTL and testbench change of release 1.1 is the
# patch in eco/, applied to a copy of the sources.

.PHONY: eco-src eco-synth eco-cones functional-eco signoff-eco ci-eco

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
