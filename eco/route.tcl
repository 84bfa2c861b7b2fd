# the router works on a copy read from the DEF, in which the nets that the ECO did not change are
# held as special wiring away from the change and as routed nets without guides beside it, because
# on the edited database it reroutes nets across the whole die (its first pass took 45 minutes), and
# it checks no corner spacing against special wiring; only the changed nets get guides and new wires
source flow/config.tcl
set build $::env(FLOW_BUILD)

# file names, which the post-route round of the flow sets to its own; the two sessions below read
# them from the environment
foreach {name value} {ECO_ROUTE_EDIT eco_1_edit ECO_ROUTE_NETS eco_nets.txt ECO_ROUTE_STEM eco_2
    ECO_ROUTE_OUTPUT eco_2_route ECO_ROUTE_REPORT eco ECO_ROUTE_WINDOWS ""} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set edit $build/$::env(ECO_ROUTE_EDIT)
set nets $build/$::env(ECO_ROUTE_NETS)
set stem $build/$::env(ECO_ROUTE_STEM)
set tries 3

# with pin windows, the nets kept as routed nets start from the metal at the changed nets' pins, and
# every held net that then lies beside their new wiring becomes a routed net in the next try; a
# changed net that crosses the die otherwise keeps thousands of nets routed, which the router then
# alters over their whole length
set windows {}
if {$::env(ECO_ROUTE_WINDOWS) ne ""} {
  set extra ${stem}_extra.txt
  close [open $extra w]
  set windows [list --windows $build/$::env(ECO_ROUTE_WINDOWS) --margin 500 --near-extra $extra]
  set tries 4
}

# a net beside the change that the router still alters (a patch on a via, say) is held as special
# wiring in the next try
set special ${stem}_special.txt
close [open $special w]
for {set try 1} {1} {incr try} {
  exec python3 eco/hold_nets.py hold $edit.def $nets ${stem}_held.def \
    --lef $tech_lef --near ${stem}_near.txt --special $special {*}$windows >@ stdout 2>@ stderr
  exec openroad -no_init -no_splash -exit eco/route_copy.tcl >@ stdout 2>@ stderr
  set before [file size $special]
  exec python3 eco/hold_nets.py touched $edit.def ${stem}_scratch.def $nets \
    $special >@ stdout 2>@ stderr
  set grown [expr {[file size $special] != $before}]
  if {$windows ne {}} {
    set before [file size $extra]
    exec python3 eco/hold_nets.py neighbours $edit.def ${stem}_scratch.def $nets ${stem}_near.txt \
      $special $extra --lef $tech_lef >@ stdout 2>@ stderr
    set grown [expr {$grown || [file size $extra] != $before}]
  }
  if {!$grown} break
  if {$try == $tries} {
    error "eco route: the nets beside the change still change after $try tries"
  }
}

# the changed nets' wiring goes into the edited database, in a session of its own; without an
# output name the caller holds that database and splices and compares it there
exec python3 eco/hold_nets.py wires ${stem}_scratch.def $nets ${stem}_wires.tcl >@ stdout 2>@ stderr
if {$::env(ECO_ROUTE_OUTPUT) ne ""} {
  exec openroad -no_init -no_splash -exit eco/load_wires.tcl >@ stdout 2>@ stderr
  exec python3 eco/hold_nets.py compare $edit.def ${stem}_scratch.def $build/$::env(ECO_ROUTE_OUTPUT).def \
    $nets >@ stdout 2>@ stderr
}
