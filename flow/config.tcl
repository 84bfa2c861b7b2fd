foreach stage {kit synth floorplan tapcell pdn scan place report} {
  source [file join [file dirname [info script]] settings $stage.tcl]
}
