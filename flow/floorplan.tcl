source flow/load.tcl

read_lef $tech_lef
foreach lef [concat [kit_files lef {}] $macro_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $synth(top)

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $um / $um}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set width [expr {sqrt($core_area / $floorplan(aspect))}]
set width [expr {ceil($width / $floorplan(site_width)) * $floorplan(site_width)}]
set height [expr {$width * $floorplan(aspect)}]
set height [expr {ceil($height / $floorplan(row_height)) * $floorplan(row_height)}]

# the outline is fixed from RTL freeze on, so later netlists change the utilization, not the core
if {[info exists floorplan(frozen_core)]} {
  puts [format "floorplan: derived core %.3f x %.3f um, frozen core used" $width $height]
  lassign $floorplan(frozen_core) width height
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: cells %.1f um2 + macros %.1f um2 = %.1f um2" $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "floorplan: / %.2f utilization = %.1f um2, at %.2f height to width" $floorplan(utilization) $core_area $floorplan(aspect)]
puts [format "floorplan: width sqrt(%.1f / %.2f) on %.3f um sites, height on %.2f um rows: %.3f x %.3f um" \
  $core_area $floorplan(aspect) $floorplan(site_width) $floorplan(row_height) $width $height]
puts [format "floorplan: utilization %.4f on %.1f um2" $utilization [expr {$width * $height}]]

# the margins keep the outer rails and their vias inside the die
set core_width $width
set core_height $height
set width [expr {$core_width + 2 * $floorplan(margin_x)}]
set height [expr {$core_height + 2 * $floorplan(margin_y)}]
puts [format "floorplan: die %.3f x %.3f um with margins of %.2f and %.2f um" $width $height $floorplan(margin_x) $floorplan(margin_y)]
set core [list $floorplan(margin_x) $floorplan(margin_y) [expr {$width - $floorplan(margin_x)}] [expr {$height - $floorplan(margin_y)}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $floorplan(site)
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M5-M7

# macros by master and name, placed by the plan
set sizes [macro_sizes]
set plan [macro_plan $core $sizes]
foreach {role spec} $floorplan(macros) {
  lassign $spec master pattern
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $role expects one $master named $pattern, found [llength $found]"
  }
  set inst [lindex $found 0]
  lassign [dict get $plan $role] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  puts [format "floorplan: %s %s %s at %.3f %.3f" $role [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}]]
}

# keep-outs: no rows and no cells within the halo of a macro
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo) -row_min_width $floorplan(row_min_width)
set halo [expr {round($floorplan(halo) * $um)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# pins by interface; a single-pin slot keeps every other pin out of its keep-out
set taken {}
set excluded [list -exclude right:* -exclude bottom:*]
foreach group [pin_plan $core $sizes] {
  lassign $group name patterns side low high
  set names {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port in $taken} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend names $port
        lappend taken $port
        break
      }
    }
  }
  if {$names eq {}} {
    error "floorplan: pin group $name matches no port"
  }
  if {$low == $high} {
    foreach port $names {
      place_pin -pin_name $port -layer $floorplan(pin_layer_north) -location [list $low $height] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    }
    set edge [dict get {west left north top} $side]
    lappend excluded -exclude $edge:[format %.3f [expr {$low - $floorplan(clock_keepout)}]]-[format %.3f [expr {$high + $floorplan(clock_keepout)}]]
  } else {
    set edge [dict get {west left north top} $side]
    set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $low]-[format %.3f $high]
  }
  puts "floorplan: $name [llength $names] pins on the $side edge, [format %.1f $low] to [format %.1f $high] um"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $taken} {
    error "floorplan: port [$bterm getName] is in no pin group"
  }
}
place_pins -hor_layers $floorplan(pin_layer_west) -ver_layers $floorplan(pin_layer_north) {*}$excluded

report_design_area
write_db $build/2_1_floorplan.odb
