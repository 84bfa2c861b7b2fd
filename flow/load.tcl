source flow/config.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

foreach lib [concat [kit_files lib SS] $macro_libs] {
  read_liberty $lib
}

proc read_timing {} {
  global place platform_dir synth
  read_sdc $place(sdc)
  source $platform_dir/setRC.tcl
  set_dont_use $synth(dont_use)
}

# clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "no clock source behind [$inst getName]"
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    set net [$input getNet]
  }
}
