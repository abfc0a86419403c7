# Release 1.1 of revision A, laid out again from the patched netlist
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config_a.mk

export FLOW_VARIANT = a11

# The patched netlist stands in for the sources, as revision B's frozen
# netlist does, on release 1.0's outline.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/results/ihp-sg13g2/rfi_canceller/r11/1_2_yosys.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/eco/outline.tcl
