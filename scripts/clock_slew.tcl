source flow/config.tcl
set build $::env(FLOW_BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]
set database [expr {[info exists ::env(CLOCK_SLEW_DB)] ? $::env(CLOCK_SLEW_DB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SLEW_SPEF)] ? $::env(CLOCK_SLEW_SPEF) : "$build/6_final.spef"}]

# each group of the kit once, in its older release, as the flow reads it
set groups {}
foreach lib [concat [lsort [kit_files lib $corner]] $macro_libs] {
  set group [regsub {_nldm_.*} [file tail $lib] ""]
  if {$group in $groups} continue
  lappend groups $group
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $spef

# a clock gate whose test enable is held at 1 passes no edge in this timer, so in shift the enable
# is left free, as in the flow's shift stage
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# clock pins of the registers, clock gates and srams
set block [ord::get_db_block]
set pins {}
foreach pin [all_registers -clock_pins] {
  lappend pins [get_full_name $pin]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set pins [lsort -unique $pins]

sta::worst_slack_cmd max
set worst {0.0 ""}
set over {}
set unreached {}
foreach name $pins {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {$slew <= 0.0} {
    lappend unreached $name
    continue
  }
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew $name]
  }
  if {$slew > $limit} {
    lappend over [format "%s %.1f ps" $name $slew]
  }
}

puts [format "clock slew %s %s: %d clock pins, worst %.1f ps at %s, limit %.1f ps" $corner $mode [llength $pins] {*}$worst $limit]
set failed 0
if {[llength $pins] == 0} {
  puts "clock slew: FAIL at $corner in $mode, no clock pin found"
  set failed 1
}
if {[llength $unreached]} {
  puts "clock slew: FAIL at $corner in $mode, no slew at [llength $unreached] clock pins, first [lindex $unreached 0]"
  set failed 1
}
if {[llength $over]} {
  puts "clock slew: FAIL at $corner in $mode, [llength $over] pins over the limit, worst [lindex $worst 1]"
  foreach line [lrange $over 0 9] {
    puts "  $line"
  }
  set failed 1
}
if {$failed} {
  exit 1
}
puts "clock slew: pass at $corner in $mode"
