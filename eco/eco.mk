ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_CONFIG := signoff/emb_slice_eco1.toml

.PHONY: eco-sources eco-synth

# the released rtl/ and tb/ stay as they are; the change is applied to copies
define eco_copy
	@rm -rf $(ECO_SRC)/$(1).new && mkdir -p $(ECO_SRC) && cp -r $(1) $(ECO_SRC)/$(1).new
	@patch -s -F0 -N --no-backup-if-mismatch -d $(ECO_SRC)/$(1).new --strip=2 < $(2) || \
	  { echo "eco: $(2) does not apply to $(1)/"; exit 1; }
	@rm -rf $(ECO_SRC)/$(1) && mv $(ECO_SRC)/$(1).new $(ECO_SRC)/$(1)
endef

$(ECO_SRC)/rtl.hash: $(sort $(wildcard rtl/*.sv)) eco/rtl.patch flow_force
	@mkdir -p $(ECO_SRC)
	$(call flow_stamp)
$(ECO_SRC)/rtl/ahb_slave.sv: $(ECO_SRC)/rtl.hash
	$(call eco_copy,rtl,eco/rtl.patch)

$(ECO_SRC)/tb.hash: $(shell find tb -type f | sort) eco/tb.patch flow_force
	@mkdir -p $(ECO_SRC)
	$(call flow_stamp)
$(ECO_SRC)/tb/emb_slice_tb.sv: $(ECO_SRC)/tb.hash
	$(call eco_copy,tb,eco/tb.patch)

eco-sources: $(ECO_SRC)/rtl/ahb_slave.sv $(ECO_SRC)/tb/emb_slice_tb.sv

# the patched RTL's synthesis, by the release's synthesis script; it is the reference of the ECO
# and the netlist that sign-off's equivalence check proves the ECO layout against
eco-synth: $(ECO_SRC)/rtl/ahb_slave.sv
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_SYNTH) FLOW_RTL="$(addprefix $(ECO_SRC)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv))))"

ECO_START := $(FLOW_BUILD)/6_final.odb
ECO_FILL_MARGIN ?= 3
ECO_ENV = FLOW_BUILD=$(ECO_FLOW) LANES=$(LANES) ECO_START=build/flow/6_final.odb ECO_FILL_MARGIN=$(ECO_FILL_MARGIN) TMPDIR=/tmp
ECO_FINAL := $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.spef $(ECO_FLOW)/6_final.def
# sub-makes on the ECO layout: its final files are taken as they are, and the release's own rules
# for them never run in the ECO folder
ECO_MAKE = $(MAKE) $(foreach file,$(ECO_FINAL),-o $(file)) FLOW_BUILD=$(ECO_FLOW)
# the ECO keeps the release's floorplan, so the utilization rule reads the release's floorplan database
ECO_CHECKS_VARS = VIEWS_BUILD=$(ECO_BUILD)/views VIEWS_CHECK_BUILD=$(ECO_BUILD)/views_check \
  CHECK_FLOORPLAN_DB=build/flow/2_1_floorplan.odb \
  GATESIM_NETLIST=$(ECO_FLOW)/6_final.v GATESIM_BUILD=$(ECO_BUILD)/gatesim GATESIM_TB=$(ECO_SRC)/tb \
  POWER_LOAD_VCD=$(ECO_BUILD)/gatesim/activity_load.vcd POWER_LOAD_WINDOW=$(ECO_BUILD)/gatesim/activity_load.window \
  POWER_IDLE_VCD=$(ECO_BUILD)/gatesim/activity_idle.vcd POWER_IDLE_WINDOW=$(ECO_BUILD)/gatesim/activity_idle.window

.PHONY: eco1 eco1-patch eco1-edit eco1-route eco1-final eco1-gds eco1-views eco1-picture eco1-activity eco1-checks eco1-signoff

ifeq ($(FLOW_BUILD),build/flow)

eco1: eco1-gds eco1-views
eco1-patch: $(ECO_FLOW)/eco_patch.tcl
eco1-edit: $(ECO_FLOW)/eco_1_edit.odb
eco1-route: $(ECO_FLOW)/eco_2_route.odb
eco1-final: $(ECO_FLOW)/6_final.odb

# the reference synthesis is made by a sub-make of the release's synthesis rule, so its stamp is
# written here by hand
$(ECO_SYNTH)/1_synth_flat.hash: eco-synth eco/flatten.tcl $(FLOW_COMMON) flow_force
	@{ sha256sum $(ECO_SYNTH)/1_synth.v $(filter-out eco-synth flow_force,$^); echo; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_SYNTH)/1_synth_flat.v: $(ECO_SYNTH)/1_synth_flat.hash
	$(call flow_run,env FLOW_BUILD=$(ECO_SYNTH) $(OPENROAD),eco/flatten.tcl,$(ECO_SYNTH)/1_synth_flat.log)

# the netlist difference, proved by a miter before any edit
# (the first stamp of the ECO folder: flow_stamp makes only the release's folder)
$(ECO_FLOW)/eco_patch.hash: $(FLOW_BUILD)/6_final.v $(ECO_SYNTH)/1_synth_flat.v eco/netlist_patch.py scripts/scan_shift.py flow_force
	@mkdir -p $(ECO_FLOW)
	$(call flow_stamp)
$(ECO_FLOW)/eco_patch.tcl: $(ECO_FLOW)/eco_patch.hash
	$(call flow_run,python3,eco/netlist_patch.py $(FLOW_BUILD)/6_final.v $(ECO_SYNTH)/1_synth_flat.v \
	  --tcl $@ --report $(ECO_FLOW)/eco_patch.json,$(ECO_FLOW)/eco_patch.log)

$(ECO_FLOW)/eco_1_edit.hash: $(ECO_START) $(ECO_FLOW)/eco_patch.tcl eco/edit.tcl flow/config.tcl $(FLOW_SETTINGS)/final.tcl flow_force
	$(call flow_stamp,$(ECO_FILL_MARGIN))
$(ECO_FLOW)/eco_1_edit.odb: $(ECO_FLOW)/eco_1_edit.hash
	$(call flow_run,env $(ECO_ENV) $(OPENROAD),eco/edit.tcl,$(ECO_FLOW)/eco_1_edit.log)

$(ECO_FLOW)/eco_2_route.hash: $(ECO_FLOW)/eco_1_edit.odb eco/route.tcl eco/route_copy.tcl eco/load_wires.tcl eco/hold_nets.py flow/config.tcl $(FLOW_SETTINGS)/route.tcl $(FLOW_SETTINGS)/drt.tcl flow_force
	$(call flow_stamp)
$(ECO_FLOW)/eco_2_route.odb: $(ECO_FLOW)/eco_2_route.hash
	$(call flow_run,env $(ECO_ENV) $(OPENROAD),eco/route.tcl,$(ECO_FLOW)/eco_2_route.log)

$(ECO_FLOW)/6_final.hash: $(ECO_FLOW)/eco_2_route.odb eco/final.tcl $(FLOW_COMMON) $(FLOW_LATE) $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/6_final.hash
	$(call flow_run,env $(ECO_ENV) $(OPENROAD),eco/final.tcl,$(ECO_FLOW)/6_final.log)
$(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.spef $(ECO_FLOW)/6_final.def: $(ECO_FLOW)/6_final.odb ;

# the changed cells and nets over the rest of the layout around them (runs/eco1_change.png)
eco1-picture: $(ECO_FLOW)/6_final.odb
	$(or $(PYTHON_EXE),python3) eco/eco_picture.py $(ECO_FLOW)/6_final.def $(ECO_FLOW)/eco_nets.txt eco1_ $(ECO_FLOW)/reports/eco_change.png

# GDS, picture and hand-off views by the release's own rules, in the ECO folder
eco1-gds: $(ECO_FLOW)/6_final.odb
	@$(ECO_MAKE) --no-print-directory gds
eco1-views: $(ECO_FLOW)/6_final.odb
	@$(ECO_MAKE) --no-print-directory views VIEWS_BUILD=$(ECO_BUILD)/views
eco1-activity: $(ECO_BUILD)/gatesim/activity.hash
$(ECO_BUILD)/gatesim/activity.hash: $(ECO_FLOW)/6_final.v $(ECO_SRC)/tb/emb_slice_tb.sv $(GATESIM_MODELS) scripts/scan_shift.py flow_force
	@mkdir -p $(ECO_BUILD)/gatesim
	@{ sha256sum $(filter-out flow_force,$^) $(ECO_SRC)/tb/emb_pkg.sv $(ECO_SRC)/tb/gate/activity_tb.sv; } | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -s $(ECO_BUILD)/gatesim/activity_idle.vcd; then rm $@.new; else \
	  $(ECO_MAKE) --no-print-directory $(ECO_CHECKS_VARS) activity && mv $@.new $@; fi

# every own check on the ECO layout; any failing fails the target
eco1-checks: eco1-activity
	@$(ECO_MAKE) --no-print-directory -k $(ECO_CHECKS_VARS) own-checks

# the own checks run in a sub-make of the ECO folder alone, so that they never read the release
# folder's stamps while the release's own checks run beside them
eco1-signoff: eco1 eco1-activity eco-sources
	@status=0; start=$$(date +%s); \
	  signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/emb_slice_eco1 || status=1; \
	  echo "signoff: ECO 1 sign-off run $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	  $(ECO_MAKE) --no-print-directory -k $(ECO_CHECKS_VARS) own-checks || status=1; \
	  echo "signoff: ECO 1 own checks $$(( $$(date +%s) - start )) s"; exit $$status

else ifeq ($(FLOW_BUILD),$(ECO_FLOW))

# the release chain never runs in the ECO folder
$(ECO_FLOW)/2_1_floorplan.odb $(ECO_FLOW)/5_3_eco.odb:
	@echo "eco: $@ is not built in the ECO folder"; exit 1

endif

# the three proofs of the surviving mutants, on the patched RTL: copies of the job files name the
# patched sources, and the proofs' cut points are unchanged (the AHB slave is one of them)
ECO_FORMAL := $(ECO_BUILD)/formal
.PHONY: eco1-proofs $(FORMAL_JOBS:%=eco1-proof-%)
eco1-proofs: $(FORMAL_JOBS:%=eco1-proof-%)

$(ECO_FORMAL)/rtl/miss_ctrl.sv: $(ECO_SRC)/rtl/ahb_slave.sv
	mkdir -p $(@D)
	grep -v '\$$onehot0' $(ECO_SRC)/rtl/miss_ctrl.sv > $@.tmp
	test $$(diff $(ECO_SRC)/rtl/miss_ctrl.sv $@.tmp | grep -c '^<') -eq 1
	mv $@.tmp $@

$(FORMAL_JOBS:%=eco1-proof-%): eco1-proof-%: formal/%.sby formal/%_checks.sv formal/prepare.ys $(ECO_FORMAL)/rtl/miss_ctrl.sv
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' -e 's|^build/formal/rtl/|$(ECO_FORMAL)/rtl/|' formal/$*.sby > $(ECO_FORMAL)/$*.sby
	test $$(grep -c '^$(ECO_SRC)/rtl/\|^$(ECO_FORMAL)/rtl/' $(ECO_FORMAL)/$*.sby) -eq 20
	sby -f -d $(ECO_FORMAL)/$* $(ECO_FORMAL)/$*.sby
