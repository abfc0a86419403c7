# Revision B: east strip given up, 56% starting utilization
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export REVISION = b
export FLOW_VARIANT ?= b

# Frozen netlist
# Revision B is laid out from revision A's synthesized netlist, never from
# the RTL, so that both revisions carry the same logic.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/results/ihp-sg13g2/rfi_canceller/a/1_2_yosys.v

# The netlist stands in for the sources, so that an edit of the RTL never
# makes the flow redo revision B.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Placement guides for the west channel, where run 020 overflowed
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/placement_b.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/placed_b.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_b.tcl
