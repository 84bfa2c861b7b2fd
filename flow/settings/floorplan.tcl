set floorplan(utilization) 0.54
set floorplan(tolerance) 0.005
set floorplan(frozen_core) {219.672 164.970}
set floorplan(aspect) 0.75
set floorplan(site) asap7sc7p5t
set floorplan(margin_x) 1.08
set floorplan(margin_y) 0.81
set floorplan(site_width) 0.054
set floorplan(row_height) 0.27
set floorplan(halo) 2.0
set floorplan(row_min_width) 14.0
set floorplan(position_tolerance) 0.5
set floorplan(tag_center) 0.30
set floorplan(tag_gap) 24.0
# neighbouring macros: a halo plus two M4 tracks for each facing edge (the edge pin's own track
# kept clear of the neighbour's obstruction, and one to jog onto it), on the grid on which rows and
# M4 tracks both repeat
set floorplan(gap_tracks) 4
set floorplan(gap_layer) M4
set floorplan(gap_grid) 2.16
# clk alone at the middle of the north edge, no other pin within this distance
set floorplan(clock_keepout) 3.0
set floorplan(miss_span) 30.0

# instance name patterns pick each macro among the instances of its master
set floorplan(macros) {
  H0 {fakeram7_256x256   {*h0*} MY}
  H1 {fakeram7_256x256   {*h1*} R0}
  H2 {fakeram7_256x256   {*h2*} MY}
  H3 {fakeram7_256x256   {*h3*} R0}
  T0 {fakeregfile_128x64 {*t0*} MY}
  T1 {fakeregfile_128x64 {*t1*} R0}
  M0 {fakeram7_64x256    {*m0*} R0}
}

set floorplan(signal_layers) {M2 M3 M4 M5 M6 M7}
set floorplan(pin_layer_west) M4
set floorplan(pin_layer_north) M5

# macro sizes from the loaded library, {width height} in um by master
proc macro_sizes {} {
  global macro_masters
  set sizes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getName] in $macro_masters} {
        set um [expr {double([[ord::get_db] getDbuPerMicron])}]
        dict set sizes [$master getName] [list [expr {[$master getWidth] / $um}] [expr {[$master getHeight] / $um}]]
      }
    }
  }
  return $sizes
}

# least distance between neighbouring macros, in um: the halo and the tracks to the edge pins
proc macro_gap_min {} {
  global floorplan
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $floorplan(gap_layer)]
  set pitch [expr {[$layer getPitch] / double([$tech getDbUnitsPerMicron])}]
  return [expr {$floorplan(halo) + $floorplan(gap_tracks) * $pitch}]
}

# the planned gap: the least gap rounded up to the grid of rows and M4 tracks
proc macro_gap {} {
  global floorplan
  set grid $floorplan(gap_grid)
  return [expr {ceil([macro_gap_min] / $grid - 1e-6) * $grid}]
}

# width of each lane channel: the core less four row macros and the gap between H1 and H2
proc lane_channel {core sizes} {
  lassign $core left bottom right top
  lassign [dict get $sizes fakeram7_256x256] row_width row_height
  return [expr {($right - $left - 4 * $row_width - [macro_gap]) / 2.0}]
}

# macro origins and orientations from the core box, in um
proc macro_plan {core sizes} {
  global floorplan
  lassign $core left bottom right top
  lassign [dict get $sizes fakeram7_256x256] row_width row_height
  lassign [dict get $sizes fakeregfile_128x64] tag_width tag_height
  lassign [dict get $sizes fakeram7_64x256] miss_width miss_height
  set gap [macro_gap]
  set channel [lane_channel $core $sizes]
  set h1 [expr {$left + $row_width + $channel}]
  set north [expr {$bottom + $row_height + ($top - $bottom - $row_height - $tag_height) / 2.0}]
  set north [expr {round($north / 2.16) * 2.16}]
  set tag_middle [expr {$left + $floorplan(tag_center) * ($right - $left)}]
  set plan [dict create]
  dict set plan H0 [list $left $bottom]
  dict set plan H1 [list $h1 $bottom]
  dict set plan H2 [list [expr {$h1 + $row_width + $gap}] $bottom]
  dict set plan H3 [list [expr {$right - $row_width}] $bottom]
  dict set plan T0 [list [expr {$tag_middle - $floorplan(tag_gap) / 2.0 - $tag_width}] $north]
  dict set plan T1 [list [expr {$tag_middle + $floorplan(tag_gap) / 2.0}] $north]
  dict set plan M0 [list [expr {$right - $miss_width}] [expr {$bottom + $row_height + $gap}]]
  foreach {role spec} $floorplan(macros) {
    dict lappend plan $role [lindex $spec 2]
  }
  return $plan
}

# pin groups: name, port patterns, edge, span along the edge in um; a group whose span is one
# point is a single pin placed there, with no other pin within floorplan(clock_keepout)
proc pin_plan {core sizes} {
  global floorplan
  lassign $core left bottom right top
  lassign [dict get $sizes fakeram7_256x256] row_width row_height
  set band_top [expr {$bottom + $row_height + $floorplan(halo)}]
  set west [expr {$top - $band_top}]
  set channel [lane_channel $core $sizes]
  set middle [expr {($left + $right) / 2.0}]
  set miss_low [expr {$middle + $floorplan(clock_keepout)}]
  set plan {}
  lappend plan [list test   {scan_*}  west  $band_top [expr {$band_top + 0.15 * $west}]]
  lappend plan [list reset  {rst_n}   west  [expr {$band_top + 0.15 * $west}] [expr {$band_top + 0.20 * $west}]]
  lappend plan [list stream {s_upd_*} west  [expr {$band_top + 0.20 * $west}] [expr {$band_top + 0.65 * $west}]]
  lappend plan [list ahb    {h*}      west  [expr {$band_top + 0.65 * $west}] $top]
  lappend plan [list fill   {fill_*}  north [expr {$left + $row_width}] [expr {$left + $row_width + $channel}]]
  lappend plan [list miss   {miss_*}  north $miss_low [expr {$miss_low + $floorplan(miss_span)}]]
  lappend plan [list wb     {wb_*}    north [expr {$right - $row_width - $channel}] [expr {$right - $row_width}]]
  lappend plan [list clock  {clk}     north $middle $middle]
  return $plan
}
