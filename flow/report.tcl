source flow/load.tcl
source flow/picture.tcl
read_db $build/3_place.odb
read_timing
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# setup at the slow corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_worst_slack -max -digits 1 > $reports/place_summary.txt
report_tns -digits 1 >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# named paths
proc path_cells {patterns} {
  set cells {}
  foreach pattern $patterns {
    if {[string match ref:* $pattern]} {
      set master [string range $pattern 4 end]
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
          lappend cells [get_cells [$inst getName]]
        }
      }
    } else {
      lappend cells {*}[get_cells -quiet -hierarchical $pattern]
    }
  }
  return $cells
}

foreach {name from to} $report(paths) {
  set ends {}
  foreach {option patterns} [list -from $from -to $to] {
    if {$patterns ne {}} {
      set cells [path_cells $patterns]
      if {$cells eq {}} {
        error "report: $name matches no cell for $option $patterns"
      }
      lappend ends $option $cells
    }
  }
  report_checks -path_delay max {*}$ends -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_path_$name.txt
}

# area and cells
tee -file $reports/place_area.txt -quiet {report_design_area}
tee -file $reports/place_cells.txt -quiet {report_cell_usage -verbose}

# pictures
layout_picture $reports/place_layout.png 4.0
density_picture $reports/place_density.png $reports/place_density.txt 5.0 4.0
