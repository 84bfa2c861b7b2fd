# the router works on a copy read from the DEF, in which the nets that the ECO did not change are
# held as special wiring away from the change and as routed nets without guides beside it, because
# on the edited database it reroutes nets across the whole die (its first pass took 45 minutes), and
# it checks no corner spacing against special wiring; only the changed nets get guides and new wires
source flow/config.tcl
set build $::env(FLOW_BUILD)

# a net beside the change that the router still alters (a patch on a via, say) is held as special
# wiring in the next try
set special $build/eco_2_special.txt
close [open $special w]
for {set try 1} {1} {incr try} {
  exec python3 eco/hold_nets.py hold $build/eco_1_edit.def $build/eco_nets.txt $build/eco_2_held.def \
    --lef $tech_lef --near $build/eco_2_near.txt --special $special >@ stdout 2>@ stderr
  exec openroad -no_init -no_splash -exit eco/route_copy.tcl >@ stdout 2>@ stderr
  set before [file size $special]
  exec python3 eco/hold_nets.py touched $build/eco_1_edit.def $build/eco_2_scratch.def $build/eco_nets.txt \
    $special >@ stdout 2>@ stderr
  if {[file size $special] == $before} break
  if {$try == 3} {
    error "eco route: the router still alters nets beside the change after $try tries"
  }
}

# the changed nets' wiring goes into the edited database, in a session of its own
exec python3 eco/hold_nets.py wires $build/eco_2_scratch.def $build/eco_nets.txt $build/eco_2_wires.tcl >@ stdout 2>@ stderr
exec openroad -no_init -no_splash -exit eco/load_wires.tcl >@ stdout 2>@ stderr
exec python3 eco/hold_nets.py compare $build/eco_1_edit.def $build/eco_2_scratch.def $build/eco_2_route.def \
  $build/eco_nets.txt >@ stdout 2>@ stderr
