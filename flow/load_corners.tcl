source flow/config.tcl
foreach stage {cts route} {
  load_settings $stage
}
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $threads

# a stage that judges one corner alone names it in ::only_corner before sourcing this file
if {[info exists ::only_corner]} {
  set corners [dict filter $corners key $::only_corner]
}

# the kit holds a second release of the fast RVT simple cells, whose arcs differ from the slow
# set, so each group is read once, in its older release
define_corners {*}[dict keys $corners]
dict for {corner kit_corner} $corners {
  set groups {}
  foreach lib [concat [lsort [kit_files lib $kit_corner]] $macro_libs] {
    set group [regsub {_nldm_.*} [file tail $lib] ""]
    if {$group in $groups} continue
    lappend groups $group
    read_liberty -corner $corner $lib
  }
}

# the platform's clock wire is 51 ohm/um, so the tree is estimated on M5 instead
proc read_timing {{sdc ""}} {
  global place platform_dir synth cts
  read_sdc [expr {$sdc eq "" ? $place(sdc) : $sdc}]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $cts(wire_layer)
  set_dont_use $synth(dont_use)
}

proc report_stage {stage} {
  global reports corners
  set summary $reports/${stage}_summary.txt
  tee -file $summary -quiet {report_worst_slack -max -digits 1}
  tee -file $summary -append -quiet {report_tns -max -digits 1}
  foreach corner [dict keys $corners] {
    set line [format "hold %s: " $corner]
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
    append line [format "worst %.1f" [get_property [lindex $paths 0] slack]]
    set fails 0
    set total 0.0
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -slack_max 0] {
      incr fails
      set total [expr {$total + [get_property $path slack]}]
    }
    puts $line
    exec echo [format "%s, tns %.1f, %d endpoints" $line $total $fails] >> $summary
  }
  tee -file $summary -append -quiet {report_design_area}
  set slow [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
  set fast [expr {[dict exists $corners fast] ? "fast" : [lindex [dict keys $corners] 0]}]
  report_checks -path_delay max -scenes $slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes $fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.txt
  foreach corner [dict keys $corners] {
    report_clock_latency -scenes $corner -digits 1 > $reports/${stage}_latency_$corner.txt
    report_clock_skew -setup -scenes $corner -digits 1 > $reports/${stage}_skew_$corner.txt
  }
}

# the tree is the builder's alone: repair must not buffer or resize its nets, the port nets included
proc protect_clock_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] in {clk hclk}} {
      $net setDoNotTouch 1
      incr count
    }
  }
  puts "clock nets kept from repair: $count"
}

# hold repair alone, clock nets kept, then legalization
proc repair_hold {margin} {
  protect_clock_nets
  repair_timing -hold -hold_margin $margin
  detailed_placement
  check_placement -verbose
  global_connect
}
