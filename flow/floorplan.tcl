# ------------------------------------------------------------------------------
# floorplan.tcl  Outline, SRAM array, pins, taps and power grid
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

load_design ""

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Flops count at the area of their scan twins. Each SRAM input is given room
# for two hold buffers, because the macros need 50 ps of hold at every corner.
set utilization       0.53
set aspect_ratio      2.0
set core_margin       2.16
set hold_buffers      2
set ram_master        fakeram_256x64

set cell_area   0.0
set macro_area  0.0
set macro_pins  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
                incr macro_pins
            }
        }
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set hold_area [expr {$macro_pins * $hold_buffers * [master_area [$db findMaster $buffer_master]]}]

foreach library [$db getLibs] {
    if {[$library findSite $site_name] ne "NULL"} {
        set site [$library findSite $site_name]
    }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# The outline was derived at RTL freeze from the frozen netlist at 53% and
# 2:1, and is now fixed. The derivation is printed beside it, so that a
# netlist that no longer fits shows at once.
set core_width  143.964
set core_height 287.82

set derived_area   [expr {($cell_area + $hold_area + $macro_area) / $utilization}]
set derived_width  [expr {ceil(sqrt($derived_area / $aspect_ratio) / $site_width) * $site_width}]
set derived_height [expr {ceil($derived_area / $derived_width / $row_height) * $row_height}]
puts [format "floorplan: derived core %.3f x %.3f um, fixed core %.3f x %.3f um" \
    $derived_width $derived_height $core_width $core_height]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2 after scan, hold room %.1f um2, macros %.1f um2" \
    $cell_area $hold_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um at %.1f%%" $core_width $core_height \
    [expr {100 * ($cell_area + $hold_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

scan_swap

# ------------------------------------------------------------------------------
# SRAM array
# ------------------------------------------------------------------------------

# Each way has a tag and a data macro, found by master and named by the way
# index in their instance path.
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} {
        continue
    }
    set name [$inst getName]
    if {![regexp {way[^0-9/.]*([0-9]+)} $name -> way]} {
        error "floorplan: no way index in $name"
    }
    set is_tag  [regexp {tag} $name]
    set is_data [regexp {data} $name]
    if {$is_tag == $is_data} {
        error "floorplan: $name is neither a tag nor a data macro"
    }
    set kind [expr {$is_tag ? "tag" : "data"}]
    if {[dict exists $rams $way $kind]} {
        error "floorplan: way $way has two $kind macros"
    }
    dict set rams $way $kind $inst
}
set ways [dict size $rams]

# A pair is a tag column with its pins east and a data column with its pins
# west, facing across the channel of the way logic. Way i of a pair is on
# row i, and the two pairs stand back to back against the east core edge.
set ram_width    [microns [[$db findMaster $ram_master] getWidth]]
set ram_height   [microns [[$db findMaster $ram_master] getHeight]]
set channel      [expr {round(14.0 / $site_width) * $site_width}]
set row_pitch    [expr {ceil($ram_height / $row_height) * $row_height}]
set array_rows   [expr {($ways + 1) / 2}]
set pair_width   [expr {2 * $ram_width + $channel}]
set array_width  [expr {2 * $pair_width}]
set array_height [expr {$array_rows * $row_pitch - ($row_pitch - $ram_height)}]

set core_right   [expr {$core_margin + $core_width}]
set array_x      [expr {$core_right - $array_width}]
set array_y      [expr {$core_margin + round(($core_height - $array_height) / 2 / $row_height) * $row_height}]
set west_strip   [expr {$array_x - $core_margin}]
if {$west_strip < 20.0} {
    error [format "floorplan: west strip of %.1f um is too narrow for the port logic" $west_strip]
}
puts [format "floorplan: %d ways, array %.2f x %.2f um at (%.2f, %.2f), west strip %.2f um" \
    $ways $array_width $array_height $array_x $array_y $west_strip]

dict for {way pair_rams} $rams {
    set pair [expr {$way / $array_rows}]
    set row  [expr {$way % $array_rows}]
    set x    [expr {$array_x + $pair * $pair_width}]
    set y    [expr {$array_y + $row * $row_pitch}]
    place_macro -macro_name [[dict get $pair_rams tag] getName] \
        -location [list $x $y] -orientation MY
    place_macro -macro_name [[dict get $pair_rams data] getName] \
        -location [list [expr {$x + $ram_width + $channel}] $y] -orientation R0
}

# ------------------------------------------------------------------------------
# Channel keep-outs
# ------------------------------------------------------------------------------

# Each channel is capped at half density for global placement, which keeps
# room for the hold and fanout buffers of the macro inputs and for the cells of
# the ECO. Placement removes the caps once the cells are spread.
set channel_density 50.0
dict for {way pair_rams} $rams {
    set tag_box  [[dict get $pair_rams tag] getBBox]
    set data_box [[dict get $pair_rams data] getBBox]
    set blockage [odb::dbBlockage_create $block \
        [$tag_box xMax] [$tag_box yMin] [$data_box xMin] [$data_box yMax]]
    $blockage setMaxDensity $channel_density
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The request and verdict pins keep to a window at the height of the middle of
# the array. The set hash gathers most request bits and its index goes to every
# macro, so pins spread over the whole edge drag it up and down the strip.
set west_window 60.0
set array_middle [expr {$array_y + $array_height / 2}]
set west_pins [format "%.2f-%.2f" \
    [expr {$array_middle - $west_window / 2}] [expr {$array_middle + $west_window / 2}]]

# The walker pins sit in the band north of the array, beside the trackers
set north_band [format "%.2f-%.2f" [expr {$array_y + $array_height}] $die_height]

# A later grade takes the place of the signed-off block at the SoC top, so it
# copies every signal pin, shape for shape, from the signed-off placed design
# (PIN_DEF), where the scan pins have their final places, instead of placing
# them for its own netlist.
proc copy_pins {def_file} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set file  [open $def_file]
    set text  [read $file]
    close $file
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
        error "floorplan: $def_file has no PINS section"
    }
    set copied 0
    foreach entry [regexp -all -inline {\n\s*- [^;]*;} $pins] {
        if {![regexp {^\s*- (\S+) \+ NET} $entry -> name] || [regexp {\+ SPECIAL} $entry]} {
            continue
        }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1] ||
            ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> x y]} {
            error "floorplan: pin $name of $def_file is not one shape placed north"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: $def_file has a pin $name that the design lacks"
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer $layer] \
            [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "floorplan: $def_file gives no pin for [$bterm getName]"
        }
    }
    puts "floorplan: $copied pins copied from $def_file"
}

if {$copy_signed_off_pins} {
    copy_pins $::env(PIN_DEF)
} else {
    set_io_pin_constraint -pin_names [get_ports {req_* vrd_*}]           -region left:$west_pins
    set_io_pin_constraint -pin_names [get_ports {clk rst_n}]             -region left:*
    set_io_pin_constraint -pin_names [get_ports {mis_* fil_*}]            -region right:$north_band
    set_io_pin_constraint -pin_names [get_ports {inv_*}]                  -region top:*
    set_io_pin_constraint -pin_names [get_ports {ring_* scan_*}]          -region bottom:*
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set macro_halo 1.08

tapcell \
    -distance       25 \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# M6 and M8 both run east to west, so M7 carries a strap under each M9 strap to
# join them. The cut pitches of V6 and V8 keep the deck's cut spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 1.472
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# The core grid's M5 straps cross the macros and land on their M4 stripes
define_pdn_grid -name ram_grid -voltage_domains CORE -macro -cells $ram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid ram_grid -layers {M4 M5}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage $::env(STAGE_OUT)
