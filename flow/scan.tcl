source flow/load.tcl
read_db $build/2_3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan(enable)] getNet]

# each plain flop becomes its scan twin under the same name; SI stays open until stitching
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan(flop_map) $plain]} continue
  set keep 0
  foreach pattern $scan(keep_plain) {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan(flop_map) $plain]] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $enable
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"
puts "scan: [llength $kept] plain flops kept: [lsort $kept]"
if {$swapped == 0} {
  error "scan: no flop was swapped"
}

global_connect
write_db $build/2_4_scan.odb
