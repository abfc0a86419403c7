# Cell count by design unit, from Yosys's statistics of the synthesized netlist
# Buffers are counted apart, because the floorplan removes those that ABC put
# in. SLOTS is then chosen to come nearest the planned 32,000 cells.
if {$argc != 1} {
    puts stderr "usage: tclsh unit_cells.tcl synth_stat.txt"
    exit 2
}
set planned 32000
set estimates {slots 18000 fft 6500 tracker 3500 rest 4000}
set groups {canceller_slot slots fft_engine fft carrier_tracker tracker}

set file [open [lindex $argv 0]]
set text [read $file]
close $file

# Local counts of each module
set modules {}
set module ""
foreach line [split $text "\n"] {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        set module [expr {$name eq "design hierarchy" ? "" : $name}]
        if {$module ne ""} {
            dict set modules $module {cells 0 buffers 0 flops 0 macros 0 area 0.0}
        }
        continue
    }
    if {$module eq ""} continue
    if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} {
        if {[string match RM_IHPSG13_* $cell]} {
            dict set modules $module macros [expr {[dict get $modules $module macros] + $count}]
        } elseif {[string match sg13g2_* $cell]} {
            dict set modules $module cells [expr {[dict get $modules $module cells] + $count}]
            if {[string match sg13g2_buf_* $cell]} {
                dict set modules $module buffers [expr {[dict get $modules $module buffers] + $count}]
            }
            if {[regexp {^sg13g2_s?df} $cell]} {
                dict set modules $module flops [expr {[dict get $modules $module flops] + $count}]
            }
        }
    } elseif {[regexp {Chip area for module '\\?(\S+)': (\S+)} $line -> name area]} {
        dict set modules $module area $area
    }
}
if {![dict size $modules]} {
    puts stderr "no module statistics in [lindex $argv 0]"
    exit 1
}

# Table by instance
set totals {slots 0 fft 0 tracker 0 rest 0}
set slot_count 0
set all 0
set all_buffers 0
puts [format "%-34s %8s %8s %8s %7s %12s" instance cells buffers net flops "area um2"]
foreach module [lsort [dict keys $modules]] {
    set unit [lindex [split $module \$] 0]
    set instance [expr {[string first \$ $module] >= 0 ? [string range $module [string first . $module]+1 end] : "(top level)"}]
    dict with modules $module {
        set net [expr {$cells - $buffers}]
        puts [format "%-34s %8d %8d %8d %7d %12.0f" $instance $cells $buffers $net $flops $area]
    }
    set group [expr {[dict exists $groups $unit] ? [dict get $groups $unit] : "rest"}]
    dict incr totals $group $net
    if {$unit eq "canceller_slot"} {
        incr slot_count
    }
    incr all $net
    incr all_buffers [dict get $modules $module buffers]
}

# Against the estimates
puts ""
puts [format "%-24s %8s %8s" group cells estimate]
foreach group {slots fft tracker rest} {
    puts [format "%-24s %8d %8d" $group [dict get $totals $group] [dict get $estimates $group]]
}
puts [format "%-24s %8d %8d" total $all $planned]
puts [format "%-24s %8d" "buffers left out" $all_buffers]

# Slot count
if {$slot_count} {
    set per_slot [expr {double([dict get $totals slots]) / $slot_count}]
    set others [expr {$all - [dict get $totals slots]}]
    set best 0
    puts ""
    puts "SLOTS  cells (from $slot_count slots at [format %.0f $per_slot] each)"
    for {set slots 3} {$slots <= 5} {incr slots} {
        set cells [expr {round($others + $slots * $per_slot)}]
        puts [format "%5d  %6d" $slots $cells]
        if {!$best || abs($cells - $planned) < abs($best_cells - $planned)} {
            set best $slots
            set best_cells $cells
        }
    }
    puts "nearest $planned: SLOTS = $best"
}
