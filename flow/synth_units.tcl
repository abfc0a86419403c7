# Design units keep their hierarchy
# Their cell counts are then reported apart. The SystemVerilog frontend names
# each instance's module after its path (canceller_slot$rfi_canceller...).
foreach unit {
    sample_in canceller_slot sample_out frame_capture fft_engine
    carrier_tracker slot_allocator control_regs apb_bridge
} {
    setattr -mod -set keep_hierarchy 1 $unit "$unit\$*"
}
