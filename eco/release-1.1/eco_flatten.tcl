# Flat netlist for the cone comparison of the functional ECO
# NETLIST=FILE BLIF=FILE yosys -c flow/eco_flatten.tcl
yosys read_liberty -lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib] {
    yosys read_liberty -lib $lib
}
yosys read_verilog $::env(NETLIST)
yosys hierarchy -check -top rfi_canceller

# Instance names as OpenROAD gives them, with / between levels. Synthesis
# marked the units to keep their hierarchy, which flatten would respect.
yosys setattr -mod -unset keep_hierarchy *
yosys flatten -separator /
yosys opt_clean
yosys write_blif -cname -conn -impltf -top rfi_canceller $::env(BLIF)
