# Release 1.1 of revision B, laid out again from the patched netlist
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config_b.mk

export FLOW_VARIANT = b11

# The patched netlist stands in for the sources, as revision B's frozen
# netlist does, on release 1.0's outline.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/results/ihp-sg13g2/rfi_canceller/r11/1_2_yosys.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/eco/outline.tcl

# Placement guides for the west channel, where run 020 overflowed
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/eco/placement_b.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/eco/placed_b.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/eco/grt_b.tcl
