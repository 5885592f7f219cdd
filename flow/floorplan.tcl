# Floorplan: outline, macros from the data flow, pins by edge, taps
source flow/setup.tcl
read_db build/scan/bpf_core.scan.odb
set block [ord::get_db_block]

# outline
# A square core of 189.81 um, fixed at RTL freeze: 56% utilization of the macros and the cells that route run 02
# placed and routed. Before the freeze the side followed the scan netlist's cells at 56%, which gave 184.9 um and
# ended at 58.9% once the tree and repair had added their cells.
set area 0.0
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * $to_um * [$master getHeight] * $to_um}]
}
set side 189.81
set core_width [expr {round($side / 0.054) * 0.054}]
set core_height [expr {round($side / 0.27) * 0.27}]
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
puts [format "floorplan: %.1f um2 of cells and macros, core %.3f x %.3f um" $area $core_width $core_height]
source $platform(tracks)

# macros by master and instance path, in natural order of their names
proc macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} { error "floorplan: no $master instance matches $pattern" }
  return [lsort -dictionary $found]
}

# Fakeram pins sit on the west edge in R0 and on the east edge in MY, so every pair below puts its pin
# edges across a channel of logic. Positions are from the core's origin, rounded down to the site grid,
# with the map row held to the north edge and the program store to the east edge.
proc on_sites {x} { return [expr {floor($x / 0.054) * 0.054}] }
proc place {name x y orientation} {
  place_macro -macro_name $name -orientation $orientation \
    -location [list [expr {$::margin + $x}] [expr {$::margin + $y}]]
}

# packet slots on the west: even words face the ingress channel, odd words the load/store pipe
set slots [macros fakeregfile_128x64 *]
if {[llength $slots] != 8} { error "floorplan: expected 8 packet slot macros" }
foreach {even odd} $slots row {0 1 2 3} {
  set y [expr {$row * 33.75}]
  place $even 12.042 $y R0
  place $odd 20.402 $y MY
}

# stack beside the load/store pipe, facing the odd slot words
place [macros fakeregfile_64x64 *] 44.010 0 R0

# map data 0 to 3 and the tag along the north edge, above the load/store pipe
set map_y [expr {floor(($core_height - 42.0) / 0.27) * 0.27}]
lassign [macros fakeram_256x64 *] data0 data1 data2 data3
place $data0 12.042 $map_y MY
place $data1 42.768 $map_y R0
place $data2 59.508 $map_y MY
place $data3 90.234 $map_y R0
place [macros fakeram7_256x34 *] 106.974 $map_y MY

# program store on the east, two columns facing the fetch channel between them
set east [on_sites [expr {$core_width - 16.72}]]
set west [on_sites [expr {$east - 16.0 - 16.72}]]
lassign [macros fakeram_256x128 *] bank0 bank1 bank2 bank3
place $bank0 $west 0 MY
place $bank1 $west 84.24 MY
place $bank2 $east 0 R0
place $bank3 $east 84.24 R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Soft blockages at the mouths of the pin channels keep global placement from filling them, and leave room
# for the hold buffers that the macro inputs need.
set mouth [expr {$map_y + 5.0}]
foreach {x1 y1 x2 y2} [list \
  28.762 $map_y 42.768 $mouth \
  76.228 $map_y 90.234 $mouth \
  115.904 $map_y $west $mouth \
  [expr {$west + 16.72}] 163.24 $east 168.24 \
  28.762 28.0 44.010 33.0] {
  set to_dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($margin + $x1) * $to_dbu)}] [expr {round(($margin + $y1) * $to_dbu)}] \
    [expr {round(($margin + $x2) * $to_dbu)}] [expr {round(($margin + $y2) * $to_dbu)}]]
  $blockage setSoft
}

# taps and endcaps; the 2 um row halo around each macro is its keep-out
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# pins by edge, M4 on the sides and M5 on the top and bottom
source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5

file mkdir build/floorplan
write_db build/floorplan/bpf_core.floorplan.odb
