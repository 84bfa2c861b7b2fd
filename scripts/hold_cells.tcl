proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database $::env(HOLD_DB)
set spef [setting HOLD_SPEF ""]
set stage_dir [setting HOLD_STAGES [file dirname $database]]
set out [setting HOLD_BUILD [file dirname $database]/hold_cells]
set pattern {(^|/)hold[0-9]+$}
set stages {cts 4_cts.odb shift 4_2_shift.odb fast 4_3_fast.odb grt 5_1_grt.odb eco 5_3_eco.odb}
set ahb_outputs {hreadyout hresp hrdata}
file mkdir $out

# the database escapes the brackets of instance names, the timer and the netlist do not
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc read_csv {path} {
  set channel [open $path r]
  set header [split [gets $channel] ,]
  set rows {}
  while {[gets $channel line] >= 0} {
    set row [dict create]
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

proc write_csv {path header rows} {
  set channel [open $path w]
  puts $channel [join $header ,]
  foreach row $rows {
    puts $channel [join [lmap key $header {dict get $row $key}] ,]
  }
  close $channel
}

# one session per corner and mode
if {[info exists ::env(HOLD_CORNER)]} {
  set corner $::env(HOLD_CORNER)
  set mode $::env(HOLD_MODE)
  set ::only_corner $corner
  suppress_message STA 1212
  source flow/load_corners.tcl
  set_thread_count 4
  suppress_message STA 1010
  read_db $database
  set block [ord::get_db_block]

  # the port budgets are taken from the register nearest the mean arrival, so that register is
  # chosen on the extracted parasitics, as sign-off chooses it
  if {$spef ne ""} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  if {$mode eq "shift"} {
    read_timing constraints/shift.sdc
    unset_case_analysis [get_ports scan_en]
  } else {
    read_timing
  }
  if {$spef eq ""} {
    estimate_parasitics -placement
  }

  # input pins of this mode's cells, by timer name and by database name
  set inputs [dict create]
  set patterns [dict create]
  foreach row [read_csv $out/hold_stages.csv] {
    set cell [dict get $row cell]
    if {([dict get $row stage] eq "shift") != ($mode eq "shift")} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        dict set inputs $cell/[[$iterm getMTerm] getName] $cell
        dict set patterns $cell/[[$iterm getMTerm] getName] [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  puts "hold cells: [dict size $inputs] cells in $mode mode at the $corner corner"

  # clock gate and clock port behind a clock net, through buffers and inverters
  set sources [dict create]
  proc clock_source {net} {
    global sources
    set name [$net getName]
    if {[dict exists $sources $name]} {
      return [dict get $sources $name]
    }
    set result {"" ""}
    foreach bterm [$net getBTerms] {
      set result [list "" [$bterm getName]]
    }
    if {[lindex $result 1] eq ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        set upstream ""
        foreach input [$inst getITerms] {
          if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
            set upstream [clock_source [$input getNet]]
          }
        }
        if {$upstream eq ""} continue
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set result [list [regsub {\.gate_cell$} [plain [$inst getName]] ""] [lindex $upstream 1]]
        } else {
          set result $upstream
        }
      }
    }
    dict set sources $name $result
    return $result
  }

  proc pin_source {pin} {
    if {[$pin is_top_level_port]} {
      return [list "" [get_full_name $pin]]
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return {"" ""}
    }
    return [clock_source [$iterm getNet]]
  }

  # earliest arrival of a clock's edge at a pin, in ps after the edge
  proc early_arrival {pin clock edge} {
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set edge_time [[sta::find_clock $clock] time $edge]
    set earliest ""
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator $edge min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name found]} continue
        if {$name ne $clock || $found ne $mark} continue
        set time [expr {([$path arrival] - $edge_time) * 1e12}]
        if {$earliest eq "" || $time < $earliest} {
          set earliest $time
        }
      }
      $paths finish
    }
    return $earliest
  }

  # clock pin and edge that launch from a register or macro output
  proc launch_pin {pin} {
    set found {"" rise}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set found [list [$edge from_pin] [[lindex [$edge timing_arcs] 0] from_edge_name]]
      }
    }
    $edges finish
    return $found
  }

  proc group_label {source} {
    return [join [lmap part $source {expr {$part eq "" ? "-" : $part}}] :]
  }

  # start, end, slack, latencies and class of a min path; an input port launches at its budget's
  # reference register
  proc describe {path} {
    global cts ahb_outputs
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set clock [get_name [get_property $path startpoint_clock]]
    set capture [expr {[$path target_clk_delay] * 1e12}]
    set capture_source [pin_source [[$path target_clk_path] pin]]
    if {[$start is_top_level_port]} {
      set reference ""
      foreach key [array names ::clock_arrival::chosen $clock,*] {
        set reference $::clock_arrival::chosen($key)
      }
      set launch [expr {$reference eq "" ? 0.0 : [early_arrival $reference $clock rise]}]
      set launch_source [list "" [get_full_name $start]]
    } else {
      lassign [launch_pin $start] clock_pin edge
      set launch [expr {$clock_pin eq "" ? "" : [early_arrival $clock_pin $clock $edge]}]
      set launch_source [expr {$clock_pin eq "" ? {"" ""} : [pin_source $clock_pin]}]
    }
    set end_name [get_full_name $end]
    set end_inst [expr {[$end is_top_level_port] ? "NULL" : [sta::sta_to_db_inst [$end instance]]}]
    lassign $capture_source gate port
    if {[$end is_top_level_port]} {
      set class [expr {[regsub {\[.*} $end_name ""] in $ahb_outputs ? "ahb output" : "output port"}]
    } elseif {[$start is_top_level_port]} {
      set class "input port"
    } elseif {$end_inst ne "NULL" && [[$end_inst getMaster] getName] in $cts(macros)} {
      set class "sram [get_full_name [$end instance]]"
    } elseif {[file tail $end_name] eq "SI"} {
      set class "scan path"
    } elseif {$end_inst ne "NULL" && [string match ICG* [[$end_inst getMaster] getName]]} {
      set class "clock gate enable"
    } elseif {[lindex $launch_source 1] ne $port} {
      set class "crossing [lindex $launch_source 1] to $port"
    } elseif {$port eq "hclk"} {
      set class [expr {$gate eq "" ? "fabric ungated" : "fabric gated $gate"}]
    } else {
      set class [expr {$gate eq "" ? "core ungated" : "gated $gate"}]
    }
    set skew [expr {$launch eq "" ? "" : $capture - $launch}]
    return [dict create start [get_full_name $start] end $end_name class $class \
      launch_group [group_label $launch_source] capture_group [group_label $capture_source] \
      slack [format %.2f [get_property $path slack]] launch [expr {$launch eq "" ? "" : [format %.2f $launch]}] \
      capture [format %.2f $capture] skew [expr {$skew eq "" ? "" : [format %.2f $skew]}]]
  }

  # worst min path of every endpoint behind these cells, in one search
  set records [dict create]
  set start_time [clock seconds]
  if {[dict size $inputs]} {
    set paths [find_timing_paths -through [get_pins [dict values $patterns]] -path_delay min \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      set record ""
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {![dict exists $inputs $name]} continue
        set cell [dict get $inputs $name]
        if {[dict exists $records $cell] && [dict get $records $cell slack] <= $slack} continue
        if {$record eq ""} {
          set record [describe $path]
        }
        dict set records $cell $record
      }
    }
  }

  # a cell whose own worst path is not the worst one at its endpoint is searched alone
  set single 0
  set unconstrained 0
  dict for {pin cell} $inputs {
    set pin_slack [get_property [get_pins [dict get $patterns $pin]] slack_min]
    if {[dict exists $records $cell] && [string is double -strict $pin_slack] \
      && abs([dict get $records $cell slack] - $pin_slack) < 0.01} continue
    set path [lindex [find_timing_paths -through [get_pins [dict get $patterns $pin]] -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
      dict set records $cell [dict create start "" end "" class unconstrained launch_group "" capture_group "" \
        slack "" launch "" capture "" skew ""]
      incr unconstrained
      continue
    }
    dict set records $cell [describe $path]
    incr single
  }
  puts [format "hold cells: %d cells from one search, %d cells searched alone, %d unconstrained, %d s" \
    [expr {[dict size $records] - $single - $unconstrained}] $single $unconstrained [expr {[clock seconds] - $start_time}]]

  set rows {}
  dict for {cell record} $records {
    lappend rows [dict merge [dict create cell $cell] $record]
  }
  write_csv $out/hold_${corner}_$mode.csv {cell start end class launch_group capture_group slack launch capture skew} $rows
  exit 0
}

# hold cells of a database, and the pins that each one drives through further hold cells
proc hold_cells {path {with_loads 0}} {
  global pattern
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      dict set cells [$inst getName] $inst
    }
  }
  set result [dict create]
  dict for {name inst} $cells {
    set loads {}
    if {$with_loads} {
      set queue [list $inst]
      while {[llength $queue]} {
        set queue [lassign $queue current]
        set net [[$current findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          if {[dict exists $cells [[$iterm getInst] getName]]} {
            lappend queue [$iterm getInst]
          } else {
            lappend loads [[$iterm getMTerm] getName]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend loads port
        }
      }
    }
    dict set result [plain $name] $loads
  }
  odb::dbDatabase_destroy $db
  return $result
}

# stage that inserted each cell: the first stage database that holds it
set final [hold_cells $database 1]
set owner [dict create]
set lines {}
foreach {stage file} $stages {
  set names [dict keys [hold_cells $stage_dir/$file]]
  set new 0
  foreach name $names {
    if {![dict exists $owner $name]} {
      dict set owner $name $stage
      incr new
    }
  }
  lappend lines [format "%-6s %-14s %6d hold cells, %5d new" $stage $file [llength $names] $new]
}
set rows {}
set counts [dict create]
foreach name [dict keys $final] {
  set stage [expr {[dict exists $owner $name] ? [dict get $owner $name] : "final"}]
  dict incr counts $stage
  dict set owner $name $stage
  lappend rows [dict create cell $name stage $stage]
}
write_csv $out/hold_stages.csv {cell stage} $rows
puts "hold cells: [dict size $final] in $database"
foreach line $lines {
  puts "  $line"
}

# sessions one after another by default, since each holds a whole timing graph
set jobs [setting HOLD_JOBS 1]
set ::env(FLOW_BUILD) $out
set sessions {}
foreach mode {func shift} {
  foreach corner {fast slow} {
    lappend sessions [list $corner $mode]
  }
}
set running {}
set failed 0
proc finish {entry} {
  global failed
  lassign $entry channel corner mode log
  if {[catch {close $channel}]} {
    puts "hold cells: the $corner $mode session failed, see $log"
    set failed 1
  }
}
foreach session $sessions {
  lassign $session corner mode
  set log $out/hold_${corner}_$mode.log
  set ::env(HOLD_CORNER) $corner
  set ::env(HOLD_MODE) $mode
  set channel [open |[list openroad -no_init -no_splash -exit -threads 4 [info script] >& $log] w]
  lappend running [list $channel $corner $mode $log]
  if {[llength $running] >= $jobs} {
    finish [lindex $running 0]
    set running [lrange $running 1 end]
  }
}
foreach entry $running {
  finish $entry
}
unset ::env(HOLD_CORNER) ::env(HOLD_MODE)
if {$failed} {
  exit 1
}

# both corners of each cell
set cells [dict create]
foreach session $sessions {
  lassign $session corner mode
  foreach row [read_csv $out/hold_${corner}_$mode.csv] {
    dict set cells [dict get $row cell] $corner $row
  }
}
set fields {start end class launch_group capture_group slack launch capture skew}
set header {cell stage class si_loads other_loads}
foreach corner {fast slow} {
  foreach key $fields {
    lappend header ${corner}_$key
  }
}
set rows {}
set differ 0
dict for {name loads} $final {
  set si [llength [lsearch -all -exact $loads SI]]
  set row [dict create cell $name stage [dict get $owner $name] si_loads $si other_loads [expr {[llength $loads] - $si}]]
  foreach corner {fast slow} {
    foreach key $fields {
      dict set row ${corner}_$key [expr {[dict exists $cells $name $corner] ? [dict get $cells $name $corner $key] : ""}]
    }
  }
  dict set row class [dict get $row fast_class]
  if {[dict get $row fast_end] ne [dict get $row slow_end]} {
    incr differ
  }
  lappend rows $row
}
write_csv $out/hold_cells.csv $header $rows

# classes grouped for the summary, and split by launching group for the detail
proc family {row} {
  set class [dict get $row class]
  switch -glob -- $class {
    "gated *" { return "gated core registers" }
    "core ungated" { return "ungated core registers" }
    "fabric *" { return "fabric registers" }
    default { return $class }
  }
}

proc detail {row} {
  set class [dict get $row class]
  set launch [lindex [split [dict get $row fast_launch_group] :] 0]
  set capture [lindex [split [dict get $row fast_capture_group] :] 0]
  if {$launch eq "-"} {
    set launch ungated
  }
  switch -glob -- $class {
    "sram *" -
    "gated *" -
    "core ungated" -
    "fabric *" { return "$class from $launch" }
    "scan path" { return [expr {$launch eq $capture ? "scan path in one clock group" : "scan path between clock groups"}] }
    default { return $class }
  }
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

proc figures {rows} {
  set ends [dict create]
  foreach row $rows {
    dict set ends [dict get $row fast_end] 1
  }
  set line [format "%6d %6d" [llength $rows] [dict size $ends]]
  foreach corner {fast slow} {
    set skews {}
    set slacks {}
    foreach row $rows {
      if {[dict get $row ${corner}_skew] ne ""} {
        lappend skews [dict get $row ${corner}_skew]
      }
      if {[dict get $row ${corner}_slack] ne ""} {
        lappend slacks [dict get $row ${corner}_slack]
      }
    }
    if {[llength $skews]} {
      append line [format "  %6.1f %6.1f %6.1f" [median $skews] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
    } else {
      append line [format "  %6s %6s %6s" - - -]
    }
    if {[llength $slacks]} {
      append line [format " %6.1f %6.1f" [tcl::mathfunc::min {*}$slacks] [median $slacks]]
    } else {
      append line [format " %6s %6s" - -]
    }
  }
  return $line
}

proc table {title rows key} {
  set groups [dict create]
  foreach row $rows {
    dict lappend groups [list [dict get $row stage] [$key $row]] $row
  }
  set width 20
  foreach group [dict keys $groups] {
    set width [expr {max($width, [string length [lindex $group 1]])}]
  }
  set lines [list $title]
  lappend lines [format "%-6s %-${width}s %6s %6s  %-34s  %-34s" "" "" "" "" "at FF, ps" "at SS, ps"]
  lappend lines [format "%-6s %-${width}s %6s %6s  %6s %6s %6s %6s %6s  %6s %6s %6s %6s %6s" stage class cells ends \
    skew min max slack median skew min max slack median]
  foreach stage {cts shift fast grt eco final every} {
    set classes {}
    foreach group [dict keys $groups] {
      if {[lindex $group 0] eq $stage} {
        lappend classes [lindex $group 1]
      }
    }
    foreach class [lsort $classes] {
      lappend lines [format "%-6s %-${width}s %s" $stage $class [figures [dict get $groups [list $stage $class]]]]
    }
    set stage_rows [lmap row $rows {expr {[dict get $row stage] eq $stage ? $row : [continue]}}]
    if {[llength $stage_rows]} {
      lappend lines [format "%-6s %-${width}s %s" $stage all [figures $stage_rows]]
    }
  }
  return $lines
}

set si_only 0
set si_total 0
foreach row $rows {
  if {[dict get $row class] ne "scan path"} continue
  incr si_total
  if {[dict get $row other_loads] == 0} {
    incr si_only
  }
}
set lines [list "hold cells of $database, [dict size $final] cells" \
  [expr {$spef eq "" ? "parasitics estimated from placement" : "parasitics from $spef"}]]
dict for {stage count} $counts {
  lappend lines "  $stage: $count cells"
}
lappend lines [format "class from the worst min path through each cell's input at FF; at SS it ends elsewhere for %d cells" $differ]
lappend lines "skew is the capture clock's late latency less the launch clock's early latency, with OCV and before CRPR"
lappend lines "an input port launches at the register that its budget refers to"
lappend lines "scan path cells that drive SI pins alone, through further hold cells: $si_only of $si_total"
lappend lines ""
lappend lines {*}[table "by endpoint class" $rows family]
lappend lines ""
lappend lines {*}[table "by endpoint class, every stage" [lmap row $rows {dict set row stage every}] family]
lappend lines ""
lappend lines {*}[table "by endpoint class and launching clock group" $rows detail]
set channel [open $out/hold_cells.txt w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
