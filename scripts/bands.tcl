# Floorplan bands and the unit of each cell
# The frame band is the space between the north and middle macro rows, with
# the channel west of the middle and south rows. The slot band is the rest of
# the core. Both are found from the macros, so they follow the outline.

proc band_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_box {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
            set box [$inst getBBox]
            return [list [band_um [$box xMin]] [band_um [$box yMin]] [band_um [$box xMax]] [band_um [$box yMax]]]
        }
    }
    error "no macro under $wrapper"
}

# Boxes of the frame band in um: the space under the north row down to the
# middle row's pin edge, the west channel down to the south row's edge, and
# the pocket between wtab and fft2.
proc frame_boxes {} {
    set core [[ord::get_db_block] getCoreArea]
    set core_west [band_um [$core xMin]]
    set core_north [band_um [$core yMax]]
    set north_east [lindex [macro_box fft1] 2]
    set middle_top [lindex [macro_box fft2] 3]
    set middle_west [lindex [macro_box wtab] 0]
    set table_east [lindex [macro_box wtab] 2]
    set bank_west [lindex [macro_box fft2] 0]
    set south_top [lindex [macro_box hist0] 3]
    set south_bottom [lindex [macro_box hist0] 1]
    return [list \
        [list $core_west $middle_top [expr {$north_east + 10.0}] $core_north] \
        [list $core_west $south_bottom [expr {$middle_west - 10.0}] $middle_top] \
        [list [expr {$table_east + 10.0}] $south_top [expr {$bank_west - 10.0}] $middle_top]]
}

# The west channel, which both bands may use
proc channel_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [band_um [$core xMin]] [lindex [macro_box hist0] 1] \
        [expr {[lindex [macro_box wtab] 0] - 10.0}] [lindex [macro_box fft2] 3]]
}

proc in_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Unit of an instance from its name
proc unit_of {name} {
    if {[regexp {^g_slot\\?\[(\d+)\\?\]\.u_slot/} $name -> slot]} {
        return slot$slot
    }
    if {[regexp {^(u_fft|u_capture|u_tracker|u_allocator|u_sample_in|u_sample_out|u_regs|u_bridge)/} $name -> unit]} {
        return [string range $unit 2 end]
    }
    return other
}

# The band where each unit belongs
# The input stage feeds both capture and the first slot from the west pins,
# so it may lie in either band.
proc home_band {unit} {
    if {$unit in {fft capture}} {
        return frame
    }
    if {$unit in {other sample_in}} {
        return any
    }
    return slot
}

# Cell area of every unit in each band: a dict unit -> {frame AREA slot AREA
# channel AREA}, where the channel is the west channel that both bands share
proc unit_bands {} {
    set boxes [frame_boxes]
    set channel [list [channel_box]]
    set areas {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"} continue
        if {[string match *fill* [$master getName]] || [string match *tap* [$master getName]]} continue
        set box [$inst getBBox]
        set x [band_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [band_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[in_boxes $x $y $channel]} {
            set band channel
        } else {
            set band [expr {[in_boxes $x $y $boxes] ? "frame" : "slot"}]
        }
        set unit [unit_of [$inst getName]]
        set area [expr {[band_um [$master getWidth]] * [band_um [$master getHeight]]}]
        dict update areas $unit entry {
            if {![info exists entry]} {
                set entry {frame 0.0 slot 0.0 channel 0.0}
            }
            dict set entry $band [expr {[dict get $entry $band] + $area}]
        }
    }
    return $areas
}
