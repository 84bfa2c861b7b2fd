source flow/config.tcl
set_thread_count 2
suppress_message STA 1212

# one kit corner a session, each library group once in its older release
set corner $::env(VIEW_CORNER)
set groups {}
foreach lib [concat [lsort [kit_files lib $corner]] $macro_libs] {
  set group [regsub {_nldm_.*} [file tail $lib] ""]
  if {$group in $groups} continue
  lappend groups $group
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set output $::env(VIEW_FILE)
switch $::env(VIEW) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $output
  }
  liberty {
    set ::clock_tree_built 1
    read_spef $::env(VIEW_SPEF)
    read_sdc constraints/views.sdc
    # the reference-pin lookup in func.sdc updates timing while the SDC is read, so the output
    # ports' set_load that follows it never reaches the SPEF's port drivers and the model counts
    # that load twice (once here, once from the top's own load); the load is taken off and the
    # parasitics are read again so that every arc is timed without it
    set_load 0 [all_outputs]
    read_spef $::env(VIEW_SPEF)
    write_timing_model -library_name emb_slice_$corner -cell_name emb_slice $output
  }
  sdc {
    set ::clock_tree_built 1
    read_spef $::env(VIEW_SPEF)
    read_sdc constraints/$::env(VIEW_MODE).sdc
    write_sdc -no_timestamp -digits 3 $output
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}
