set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# the first flavour gives the flops, clock gates and clock buffers
set vt_tags {L R}
set vt_names {L LVT R RVT SL SLVT}

proc kit_files {kind corner} {
  global lib_dir lef_dir vt_tags vt_names
  set files {}
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    switch $kind {
      lib {
        foreach group {AO INVBUF OA SIMPLE} {
          lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
      }
      lef {
        lappend files $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
      }
    }
  }
  return $files
}

set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

set threads 8
