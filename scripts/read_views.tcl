source flow/config.tcl

# warnings on the kit's timing groups of output pins and on the two asynchronous clocks, with
# the command under its name in OpenROAD or in OpenSTA alone
foreach message {1212 1010} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA $message
  } else {
    suppress_msg $message
  }
}

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set work [expr {[info exists ::env(VIEWS_CHECK_WORK)] ? $::env(VIEWS_CHECK_WORK) : "build/views_check"}]
set check $::env(VIEWS_CHECK)
file mkdir $work

# model against routed figures, in ps. On placed views the clock-to-output tables came within
# 2.2 ps of the routed figures and the setup values within 0.01 ps.
set tolerance 3.0

set failures 0
proc verdict {check problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "pass: $check"
    return
  }
  incr failures
  foreach problem [lrange $problems 0 19] {
    puts "FAIL: $check: $problem"
  }
  if {[llength $problems] > 20} {
    puts "FAIL: $check: [expr {[llength $problems] - 20}] more"
  }
}

proc run_check {check body} {
  if {[catch {uplevel 1 $body} problems]} {
    verdict $check [list "could not run: $problems"]
  } else {
    verdict $check $problems
  }
}

proc view_file {name} {
  global views
  set path $views/$name
  if {![file exists $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  return $path
}

# ports of the netlist view, name to {direction width}
proc netlist_ports {} {
  set channel [open [view_file emb_slice.v]]
  set ports [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+);} $line -> direction msb lsb name]} {
      set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
      dict set ports $name [list $direction $width]
    } elseif {[dict size $ports] > 0 && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $channel
  return $ports
}

# kit libraries of one corner, each group once in its older release as the views are written
proc read_kit {corner} {
  global macro_libs
  set groups {}
  foreach lib [concat [lsort [kit_files lib $corner]] $macro_libs] {
    set group [regsub {_nldm_.*} [file tail $lib] ""]
    if {$group in $groups} continue
    lappend groups $group
    read_liberty $lib
  }
}

# the worst setup path from an input: data delay from the port, less the capture clock's
# latency, plus the check's margin, which is what the model's setup arc holds
proc setup_figure {port transition} {
  set end ""
  foreach path [find_timing_paths -${transition}_from [get_ports $port] -path_delay max -group_path_count 20 -sort_by_slack] {
    if {[$path is_check]} {
      set end $path
      break
    }
  }
  if {$end eq ""} {
    return {}
  }
  set start [get_property [lindex [get_property $end points] 0] arrival]
  set figure [expr {[$end data_arrival_time] * 1e12 - $start - [$end target_clk_delay] * 1e12 + [$end margin] * 1e12}]
  return [list $figure [get_name [$end target_clk]]]
}

# the latest arrival at an output, from the clock edge at the clock port
proc output_figure {port transition} {
  set ends [find_timing_paths -${transition}_to [get_ports $port] -path_delay max -group_path_count 1]
  set end [lindex $ends 0]
  if {$end eq "" || ![$end is_output_delay]} {
    return {}
  }
  set clock [get_property $end startpoint_clock]
  if {$clock eq ""} {
    return {}
  }
  return [list [expr {[$end data_arrival_time] * 1e12}] [get_name $clock]]
}

# loads on the net of a driver pin or input port, or -1 where the name is not found
proc driver_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return -1
  }
  set loads 0
  if {$net eq ""} {
    return $loads
  }
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] eq "input"} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr loads
    }
  }
  return $loads
}

proc bit_names {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

switch $check {
  lef {
    read_lef $tech_lef
    read_lef [view_file emb_slice.lef]
    set db [ord::get_db]
    set master [$db findMaster emb_slice]
    if {$master eq "NULL"} {
      verdict lef [list "no macro emb_slice in [view_file emb_slice.lef]"]
      exit 1
    }
    set um [expr {double([[$db getTech] getDbUnitsPerMicron])}]
    set width [expr {[$master getWidth] / $um}]
    set height [expr {[$master getHeight] / $um}]

    run_check lef-size {
      lassign $floorplan(frozen_core) core_width core_height
      set die_width [expr {$core_width + 2 * $floorplan(margin_x)}]
      set die_height [expr {$core_height + 2 * $floorplan(margin_y)}]
      puts [format "lef: size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
      set problems {}
      if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
        lappend problems [format "size %.3f x %.3f um differs from the die %.3f x %.3f um" $width $height $die_width $die_height]
      }
      set problems
    }

    run_check lef-pins {
      set problems {}
      set expected {}
      dict for {name spec} [netlist_ports] {
        lappend expected {*}[bit_names $name [lindex $spec 1]]
      }
      set found {}
      set edges {west 0 north 0}
      foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend found $name
        set boxes {}
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
        if {$boxes eq {}} {
          lappend problems "$name has no shape"
        }
        foreach box $boxes {
          set layer [[$box getTechLayer] getName]
          set x0 [expr {[$box xMin] / $um}]
          set y0 [expr {[$box yMin] / $um}]
          set x1 [expr {[$box xMax] / $um}]
          set y1 [expr {[$box yMax] / $um}]
          if {$x1 >= $width - 0.0005} {
            lappend problems [format "%s touches the east edge at y %.3f um" $name $y0]
          } elseif {$y0 <= 0.0005} {
            lappend problems [format "%s touches the south edge at x %.3f um" $name $x0]
          } elseif {$x0 <= 0.0005} {
            dict incr edges west
            if {$layer ne $floorplan(pin_layer_west)} {
              lappend problems "$name on the west edge is on $layer, not $floorplan(pin_layer_west)"
            }
          } elseif {$y1 >= $height - 0.0005} {
            dict incr edges north
            if {$layer ne $floorplan(pin_layer_north)} {
              lappend problems "$name on the north edge is on $layer, not $floorplan(pin_layer_north)"
            }
          } else {
            lappend problems [format "%s at %.3f %.3f um is on no edge" $name $x0 $y0]
          }
        }
      }
      puts [format "lef: %d signal pins, %d shapes on the west edge, %d on the north edge, %d netlist ports" \
        [llength $found] [dict get $edges west] [dict get $edges north] [llength $expected]]
      foreach name $expected {
        if {$name ni $found} {
          lappend problems "port $name of the netlist has no pin"
        }
      }
      foreach name $found {
        if {$name ni $expected} {
          lappend problems "pin $name is no port of the netlist"
        }
      }
      set problems
    }

    run_check lef-supply {
      set problems {}
      foreach {name type} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
          lappend problems "no pin $name"
          continue
        }
        if {[$mterm getSigType] ne $type} {
          lappend problems "$name is [$mterm getSigType], not $type"
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
        if {$layers eq {}} {
          lappend problems "$name has no shape"
        }
        puts "lef: $name [$mterm getSigType], [llength $layers] shapes on [lsort -unique $layers]"
      }
      set problems
    }

    run_check lef-obstructions {
      set problems {}
      set layers {}
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend layers [$layer getName]
        }
      }
      set layers [lsort -unique $layers]
      puts "lef: obstructions on $layers"
      foreach layer [concat M1 $floorplan(signal_layers)] {
        if {$layer ni $layers} {
          lappend problems "no obstruction on $layer"
        }
      }
      set problems
    }
  }

  liberty {
    set corner $::env(VIEWS_CHECK_CORNER)
    set library [view_file emb_slice_$corner.lib]
    read_kit $corner
    read_db $::env(VIEWS_CHECK_DB)
    set ::clock_tree_built 1
    if {[info exists ::env(VIEWS_CHECK_SPEF)] && $::env(VIEWS_CHECK_SPEF) ne ""} {
      read_spef $::env(VIEWS_CHECK_SPEF)
    } else {
      # a placed database has no SPEF, so its views are written on placement parasitics
      source $platform_dir/setRC.tcl
      estimate_parasitics -placement
    }
    read_sdc constraints/views.sdc
    # write_timing_model leaves the on-chip variation derates out of the model, so the
    # routed figures are taken without them
    unset_timing_derate

    # routed figures, every signal port
    set figures {}
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks [list [get_name $clock] [get_property $clock period] [get_name [get_property $clock sources]]]
    }
    foreach transition {rise fall} {
      foreach port [all_inputs -no_clocks] {
        set figure [setup_figure [get_name $port] $transition]
        if {$figure ne {}} {
          lappend figures [list setup $transition [get_name $port] {*}$figure]
        }
      }
      foreach port [all_outputs] {
        set figure [output_figure [get_name $port] $transition]
        if {$figure ne {}} {
          lappend figures [list output $transition [get_name $port] {*}$figure [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
        }
      }
    }

    # the model in a top that connects every port, timed alone in OpenSTA
    set wrapper $work/top_$corner.v
    set channel [open $wrapper w]
    set ports [netlist_ports]
    puts $channel "module views_top ([join [dict keys $ports] {, }]);"
    dict for {name spec} $ports {
      lassign $spec direction width
      puts $channel [format "  %s %s%s;" $direction [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}] $name]
    }
    set connections {}
    dict for {name spec} $ports {
      lappend connections ".$name\($name\)"
    }
    puts $channel "  emb_slice slice ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    set ::env(VIEWS_CHECK) model
    set ::env(VIEWS_CHECK_TOP) $wrapper
    set ::env(VIEWS_CHECK_LIBRARY) $library
    set ::env(VIEWS_CHECK_CLOCKS) $clocks
    set ::env(VIEWS_CHECK_FIGURES) $figures
    if {[catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output]} {
      puts $output
      verdict liberty-$corner [list "the model session failed"]
      exit 1
    }
    set model {}
    foreach line [split $output \n] {
      if {[regexp {^figure (\S+) (\S+) (\S+) (\S+)$} $line -> kind transition port value]} {
        dict set model $kind,$transition,$port $value
      } elseif {![regexp {^\s*$} $line]} {
        puts "model: $line"
      }
    }

    run_check liberty-$corner {
      set problems {}
      set summary [dict create]
      foreach kind {setup output} {
        dict set summary $kind {count 0 largest 0.0 latest {}}
      }
      foreach figure $figures {
        lassign $figure kind transition port routed clock
        set key $kind,$transition,$port
        if {![dict exists $model $key] || [dict get $model $key] eq "none"} {
          lappend problems [format "%s %s %s: %.1f ps routed, no arc in the model" $kind $transition $port $routed]
          continue
        }
        set value [dict get $model $key]
        set error [expr {abs($value - $routed)}]
        if {$error > $tolerance} {
          lappend problems [format "%s %s %s: %.1f ps in the model, %.1f ps routed" $kind $transition $port $value $routed]
        }
        dict with summary $kind {
          incr count
          set largest [expr {max($largest, $error)}]
          if {$latest eq {} || $routed > [lindex $latest 1]} {
            set latest [list "$port $transition" $routed $value]
          }
        }
      }
      foreach kind {setup output} {
        dict with summary $kind {
          if {$count == 0} {
            lappend problems "no $kind arc compared"
            continue
          }
          lassign $latest port routed value
          puts [format "liberty %s: %d %s arcs, largest difference %.2f ps, latest %s %.1f ps routed, %.1f ps in the model" \
            $corner $count $kind $largest $port $routed $value]
        }
      }
      set problems
    }
  }

  model {
    read_liberty $::env(VIEWS_CHECK_LIBRARY)
    read_verilog $::env(VIEWS_CHECK_TOP)
    link_design views_top
    foreach clock $::env(VIEWS_CHECK_CLOCKS) {
      lassign $clock name period port
      create_clock -name $name -period $period [get_ports $port]
    }
    # the model's clock-to-output arcs include the insertion delay, which OpenSTA takes off
    # again while the clocks are ideal
    set_propagated_clock [all_clocks]
    foreach figure $::env(VIEWS_CHECK_FIGURES) {
      lassign $figure kind transition port routed clock load
      if {$kind eq "setup"} {
        set_input_delay 0 -clock $clock [get_ports $port]
      } else {
        set_output_delay 0 -clock $clock [get_ports $port]
        set_load $load [get_ports $port]
      }
    }
    foreach figure $::env(VIEWS_CHECK_FIGURES) {
      lassign $figure kind transition port
      set value [${kind}_figure $port $transition]
      puts "figure $kind $transition $port [expr {$value eq {} ? "none" : [format %.3f [lindex $value 0]]}]"
    }
  }

  netlist {
    set mode $::env(VIEWS_CHECK_MODE)
    read_kit SS
    read_verilog [view_file emb_slice.v]
    link_design emb_slice

    # the parasitics are read once, with the functional mode, and a net without loads has no wire
    # to extract
    if {$mode eq "func"} {
      run_check spef {
        read_spef [view_file emb_slice.spef]
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set text [sta::redirect_string_end]
        set problems {}
        set section ""
        set idle 0
        foreach line [split $text \n] {
          if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
            puts "spef: $count $section drivers"
            continue
          }
          set name [string trim $line]
          if {$name eq "" || $section eq ""} continue
          if {[driver_loads $name] == 0} {
            incr idle
          } else {
            lappend problems "$name: $section"
          }
        }
        if {$section eq ""} {
          lappend problems "no annotation report"
        }
        puts "spef: $idle of these drive no load"
        set problems
      }
    }

    run_check sdc-$mode {
      set problems {}
      sta::redirect_string_begin
      set status [catch {read_sdc [view_file emb_slice_$mode.sdc]} message]
      set text [sta::redirect_string_end]
      if {$status} {
        lappend problems "read_sdc: $message"
      }
      foreach line [split $text \n] {
        if {[regexp {Warning|Error} $line]} {
          lappend problems $line
        }
      }
      # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode the case
      # analysis moves from the scan_en port to the scan flops' SE pins and the clock gates stay free
      if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set scan_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~SDF*" *] -filter "name==SE"]
        if {[llength $scan_pins] == 0} {
          lappend problems "no scan flop SE pin found"
        } else {
          set_case_analysis 1 $scan_pins
          puts "sdc shift: case analysis on [llength $scan_pins] scan flop SE pins in place of scan_en"
        }
      }
      puts "sdc $mode: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
      if {[llength [all_clocks]] == 0} {
        lappend problems "no clock"
      }
      # each finding, with the first few objects that it lists
      sta::redirect_string_begin
      check_setup -verbose
      set text [sta::redirect_string_end]
      set finding ""
      foreach line [split $text \n] {
        if {[regexp {^\s*$} $line]} continue
        if {[regexp {^\s} $line]} {
          if {[llength $objects] < 5} {
            lappend objects [string trim $line]
          }
          continue
        }
        if {$finding ne ""} {
          lappend problems "$finding [join $objects {, }]"
        }
        set finding $line
        set objects {}
      }
      if {$finding ne ""} {
        lappend problems "$finding [join $objects {, }]"
      }
      set problems
    }
  }

  default {
    error "unknown check $check"
  }
}

if {$failures > 0} {
  exit 1
}
