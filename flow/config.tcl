# a variant of the flow (FLOW_VARIANT) keeps every setting of the release and overrides some of
# them from its own folder; release 1.0 sets no variant
proc load_settings {stage} {
  uplevel #0 [list source flow/settings/$stage.tcl]
  if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    set file flow/settings_$::env(FLOW_VARIANT)/$stage.tcl
    if {[file exists $file]} {
      uplevel #0 [list source $file]
    }
  }
}

foreach stage {kit synth floorplan tapcell pdn scan place report} {
  load_settings $stage
}
