read_db $::env(RESULTS_DIR)/1_synth.odb
source [file dirname [file normalize [info script]]]/scan_swap.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# macros by master and instance name, in name order
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    set names [lmap inst $found {$inst getName}]
    error "floorplan: expected $count $master matching $pattern, found [llength $found]: $names"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# place_macro puts the M4 pins on tracks, which can lift a macro past the core edge
proc place {inst x y orientation} {
  set core_top [[[ord::get_db_block] getCoreArea] yMax]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  while {[[$inst getBBox] yMax] > $core_top} {
    set y [expr {$y - 0.012}]
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
}

# core size from the synthesized area
set utilization 0.52
set aspect 1.2
set row_height 0.27
set site_width 0.054
set halo 2.0

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps are counted into the utilization. Each row gets two end caps and one tap per 25 um.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set core_height [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}]
set tap_estimate [expr {$core_height / $row_height * (2 + $aspect * $core_height / 25.0) * $tap_area}]
set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect)}] [expr {2 * $row_height}]]
set core_width [snap [expr {$core_height * $aspect}] $site_width]

set margin_x [expr {100 * $site_width}]
set margin_y [expr {20 * $row_height}]

# The outline stays within the specification's 60,500 um2. Rounded up to a pair of rows,
# 52% of a slightly larger netlist can pass it, and the core then gives up a pair of rows.
set die_area_limit 60500.0
while {($core_width + 2 * $margin_x) * ($core_height + 2 * $margin_y) > $die_area_limit} {
  set core_height [expr {$core_height - 2 * $row_height}]
  set core_width [snap [expr {$core_height * $aspect}] $site_width]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps about %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $tap_estimate $core_width $core_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# macros
set overflow [find_macros fakeram_256x128 *u_cascade* 1]
set store_a0 [find_macros fakeram7_2048x39 *u_list_manager0*u_half_a* 1]
set store_b0 [find_macros fakeram7_2048x39 *u_list_manager0*u_half_b* 1]
set store_a1 [find_macros fakeram7_2048x39 *u_list_manager1*u_half_a* 1]
set store_b1 [find_macros fakeram7_2048x39 *u_list_manager1*u_half_b* 1]
set tables0 [find_macros fakeram_256x64 *u_list_manager0*u_table_level* 2]
set tables1 [find_macros fakeram_256x64 *u_list_manager1*u_table_level* 2]
set lane0_files [find_macros fakeregfile_128x64 *u_order_check0* 2]
set lane1_files [find_macros fakeregfile_128x64 *u_order_check1* 2]

set store_width [microns [[$store_a0 getMaster] getWidth]]
set store_height [microns [[$store_a0 getMaster] getHeight]]
set table_width [microns [[[lindex $tables0 0] getMaster] getWidth]]
set table_height [microns [[[lindex $tables0 0] getMaster] getHeight]]
set overflow_height [microns [[$overflow getMaster] getHeight]]
set file_width [microns [[[lindex $lane0_files 0] getMaster] getWidth]]
set file_height [microns [[[lindex $lane0_files 0] getMaster] getHeight]]

# Bands from west to east. A bank is A, a 20 um channel with both halos, and B, with
# halos outside. The logic bands share what is left in the planned ratio 45 : 35 : 30,
# the centre band holding the table column.
set channel 20.0
set bank_width [expr {2 * $halo + 2 * $store_width + $channel}]
set column_width [expr {$table_width + 2 * $halo}]
set logic_width [expr {$core_width - 2 * $bank_width - $column_width}]
set logic_planned [expr {45.0 + (35.0 - $column_width) + 30.0}]
set west_width [expr {$logic_width * 45.0 / $logic_planned}]
set centre_logic [expr {$logic_width * (35.0 - $column_width) / $logic_planned}]
if {$logic_width < 0.8 * $logic_planned} {
  error "floorplan: core width $core_width um leaves $logic_width um of logic bands, planned $logic_planned"
}

set bank0_x [expr {$core_x0 + $west_width}]
set centre_x [expr {$bank0_x + $bank_width}]
set bank1_x [expr {$centre_x + $centre_logic + $column_width}]
set east_x [expr {$bank1_x + $bank_width}]
set store_y [expr {$core_y1 - $store_height}]

# element store, upright and flush north, A mirrored with pins east and B with pins west
foreach bank {0 1} {
  set x [set bank${bank}_x]
  place [set store_a$bank] [expr {$x + $halo}] $store_y MY
  place [set store_b$bank] [expr {$x + $halo + $store_width + $channel}] $store_y R0
}

# overflow in the north-west corner, pins east
place $overflow $core_x0 [expr {$core_y1 - $overflow_height}] MY

# Table column, flush north, bank 0 above with pins west toward bank 0, bank 1 below
# with pins east toward bank 1.
set column_x [expr {$centre_x + $centre_logic / 2 + $halo}]
set y $core_y1
foreach table [concat $tables0 $tables1] orientation {R0 R0 MY MY} {
  set y [expr {$y - $table_height}]
  place $table $column_x $y $orientation
  set y [expr {$y - 2 * $halo}]
}

# Register files against bank 1's back, pins east toward the lanes and the release ports,
# each lane's pair centred on its half of the east edge.
set file_x [expr {$east_x + $halo}]
foreach files [list $lane0_files $lane1_files] centre [list [expr {$core_y0 + 0.75 * $core_height}] [expr {$core_y0 + 0.25 * $core_height}]] {
  set y [expr {$centre + $halo}]
  foreach file $files {
    place $file $file_x $y MY
    set y [expr {$y - $file_height - 2 * $halo}]
  }
}

# halos
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
  }
}

# rows around the macros and taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# pins
proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "floorplan: no port matches $patterns"
  }
  return $names
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set overflow_bottom [microns [[$overflow getBBox] yMin]]

# enqueue on the west edge below the overflow macro
set_io_pin_constraint -pin_names [ports {enq_*}] \
  -region [format "left:%.2f-%.2f" [expr {0.10 * $die_height}] [expr {$overflow_bottom - $halo}]]

# release lanes on the east edge, lane 0 in the north half
set_io_pin_constraint -pin_names [ports {rel0_*}] \
  -region [format "right:%.2f-%.2f" [expr {0.55 * $die_height}] [expr {0.95 * $die_height}]]
set_io_pin_constraint -pin_names [ports {rel1_*}] \
  -region [format "right:%.2f-%.2f" [expr {0.05 * $die_height}] [expr {0.45 * $die_height}]]

# south edge, west to east: AHB-Lite, time, clk and rst_n at the centre, scan
set_io_pin_constraint -pin_names [ports {ahb_*}] \
  -region [format "bottom:%.2f-%.2f" [expr {0.04 * $die_width}] [expr {0.32 * $die_width}]]
set_io_pin_constraint -pin_names [ports {ts_*}] \
  -region [format "bottom:%.2f-%.2f" [expr {0.35 * $die_width}] [expr {0.47 * $die_width}]]
set_io_pin_constraint -pin_names [ports {clk rst_n}] \
  -region [format "bottom:%.2f-%.2f" [expr {0.49 * $die_width}] [expr {0.51 * $die_width}]]
set_io_pin_constraint -pin_names [ports {scan_*}] \
  -region [format "bottom:%.2f-%.2f" [expr {0.69 * $die_width}] [expr {0.95 * $die_width}]]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x0 $core_y0]
puts [format "floorplan: bands west %.2f, bank %.2f, centre %.2f, east %.2f um" \
  $west_width $bank_width [expr {$centre_logic + $column_width}] [expr {$core_x1 - $east_x}]]

write_db $::env(FLOW_BUILD)/2_floorplan.odb
