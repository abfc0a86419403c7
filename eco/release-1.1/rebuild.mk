# Release 1.1 laid out again from the patched netlist
# The functional ECO replaces about a sixth of release 1.0's cells (run 019),
# far more than an ECO should, so release 1.1 is also built as a new layout
# of the patched netlist on release 1.0's outline, pins and grid. The flow
# and its hooks are release 1.0's, with eco/config_a.mk or eco/config_b.mk
# in place of the revision's settings. The post-route ECO then runs as for
# release 1.0, and the result is the flow variant a11_eco or b11_eco. For
# revision B a last stage mends two misses of the ECO's result (b11_mend,
# below). The release 1.1 sign-off configurations read a11_eco and b11_mend.
.PHONY: rebuild-final rebuild-eco rebuild rebuild-both
REBUILD_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/eco/config_$(REVISION).mk NUM_CORES=$(NUM_CORES)
REBUILD_RESULTS = $(FINAL)/$(REVISION)11
REBUILD_ECO_RESULTS = $(FINAL)/$(REVISION)11_eco

# The flow writes no canonical netlist when it is given one, so the marker
# and the clock period file take the netlist's date, as for revision B.
rebuild-final:
	@test -f $(R11_NETLIST) || { echo "rebuild-final: $(R11_NETLIST) is missing (make eco-synth)"; exit 1; }
	$(REBUILD_FLOW) synth
	touch -r $(REBUILD_RESULTS)/1_2_yosys.v $(REBUILD_RESULTS)/1_1_yosys_canonicalize.rtlil $(REBUILD_RESULTS)/clock_period.txt
	$(REBUILD_FLOW) finish

rebuild-eco:
	$(MAKE) --no-print-directory $(REBUILD_ECO_RESULTS)/6_final.gds

$(REBUILD_ECO_RESULTS)/6_1_fill.odb: $(REBUILD_RESULTS)/6_final.odb flow/eco.tcl flow/extract.tcl flow/wire_rc.tcl
	$(REBUILD_FLOW) FLOW_VARIANT=$(REVISION)11_eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE=$(CURDIR)/$(REBUILD_RESULTS)/6_final.odb

$(REBUILD_ECO_RESULTS)/6_final.gds: $(REBUILD_ECO_RESULTS)/6_1_fill.odb
	$(REBUILD_FLOW) FLOW_VARIANT=$(REVISION)11_eco do-6_report do-gds
	cp $(REBUILD_ECO_RESULTS)/6_1_fill.sdc $(REBUILD_ECO_RESULTS)/6_final.sdc

# Revision B: two mends after the post-route ECO (eco/mend_b.tcl, run 021),
# written as the flow variant b11_mend: a clock buffer at hist1's clock pin
# and a second buffer at the output port out_i[8], both named here from the
# misses that sign-off found on the ECO's result.
REBUILD_MEND_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/eco/config_b.mk NUM_CORES=$(NUM_CORES) FLOW_VARIANT=b11_mend
REBUILD_MEND_RESULTS = $(FINAL)/b11_mend
CLOCK_PINS = hist1.u_macro/A_CLK
HOLD_PORTS = out_i[8]
.PHONY: rebuild-mend
rebuild-mend:
	$(MAKE) --no-print-directory $(REBUILD_MEND_RESULTS)/6_final.gds

$(REBUILD_MEND_RESULTS)/6_1_fill.odb: $(FINAL)/b11_eco/6_final.odb eco/mend_b.tcl
	$(REBUILD_MEND_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/mend_b.tcl RUN_LOG_NAME_STEM=mend \
	  ECO_SOURCE=$(CURDIR)/$(FINAL)/b11_eco/6_final.odb CLOCK_PINS="$(CLOCK_PINS)" HOLD_PORTS="$(HOLD_PORTS)"

$(REBUILD_MEND_RESULTS)/6_final.gds: $(REBUILD_MEND_RESULTS)/6_1_fill.odb
	$(REBUILD_MEND_FLOW) do-6_report do-gds
	cp $(REBUILD_MEND_RESULTS)/6_1_fill.sdc $(REBUILD_MEND_RESULTS)/6_final.sdc

rebuild: rebuild-final
	$(MAKE) --no-print-directory rebuild-eco
	if [ "$(REVISION)" = b ]; then $(MAKE) --no-print-directory rebuild-mend; fi

# Both revisions side by side, after one synthesis of the patched copy
rebuild-both: eco-synth
	$(MAKE) --no-print-directory -j2 rebuild-a rebuild-b

rebuild-%:
	$(RECORD) rebuild-$* $(MAKE) --no-print-directory rebuild REVISION=$*
