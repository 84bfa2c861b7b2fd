LANES ?= 4
FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_SLANG_ARGS ?=
FLOW_COMMON := flow/config.tcl flow/load.tcl flow/settings/kit.tcl
FLOW_SETTINGS := flow/settings
FLOW_SDC := constraints/func.sdc constraints/shift.sdc constraints/common.tcl
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) LANES=$(LANES) FLOW_RTL="$(FLOW_RTL)" FLOW_SLANG_ARGS="$(FLOW_SLANG_ARGS)" TMPDIR=/tmp

.PHONY: synth floorplan tapcell pdn scan gpl stitch place flow_force

# a stage runs again when the hash of its inputs changes, not their dates
define flow_stamp
	@mkdir -p $(FLOW_BUILD)
	@{ sha256sum $(filter-out flow_force,$^); echo "$(1)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# tool, script, log; the log ends with the stage's run time
define flow_run
	@echo "$(3)"
	@start=$$(date +%s); $(FLOW_ENV) $(1) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
	  echo "stage time $$(( $$(date +%s) - start )) s" | tee -a $(3)
endef

OPENROAD := openroad -no_init -no_splash -exit

flow_force:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
tapcell: $(FLOW_BUILD)/2_2_tapcell.odb
pdn: $(FLOW_BUILD)/2_3_pdn.odb
scan: $(FLOW_BUILD)/2_4_scan.odb
gpl: $(FLOW_BUILD)/3_1_global.odb
stitch: $(FLOW_BUILD)/3_2_stitch.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/reports/place_summary.txt

$(FLOW_BUILD)/1_synth.hash: $(FLOW_RTL) flow/synth.tcl flow/config.tcl flow/settings/kit.tcl $(FLOW_SETTINGS)/synth.tcl flow_force
	$(call flow_stamp,LANES=$(LANES) $(FLOW_SLANG_ARGS))
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.hash
	$(call flow_run,yosys -c,flow/synth.tcl,$(FLOW_BUILD)/1_synth.log)

$(FLOW_BUILD)/2_1_floorplan.hash: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/synth.tcl $(FLOW_SETTINGS)/floorplan.tcl flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.hash
	$(call flow_run,$(OPENROAD),flow/floorplan.tcl,$(FLOW_BUILD)/2_1_floorplan.log)

$(FLOW_BUILD)/2_2_tapcell.hash: $(FLOW_BUILD)/2_1_floorplan.odb flow/tapcell.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/tapcell.tcl flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/2_2_tapcell.odb: $(FLOW_BUILD)/2_2_tapcell.hash
	$(call flow_run,$(OPENROAD),flow/tapcell.tcl,$(FLOW_BUILD)/2_2_tapcell.log)

$(FLOW_BUILD)/2_3_pdn.hash: $(FLOW_BUILD)/2_2_tapcell.odb flow/pdn.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/floorplan.tcl $(FLOW_SETTINGS)/pdn.tcl flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_3_pdn.hash
	$(call flow_run,$(OPENROAD),flow/pdn.tcl,$(FLOW_BUILD)/2_3_pdn.log)

$(FLOW_BUILD)/2_4_scan.hash: $(FLOW_BUILD)/2_3_pdn.odb flow/scan.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/scan.tcl flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/2_4_scan.odb: $(FLOW_BUILD)/2_4_scan.hash
	$(call flow_run,$(OPENROAD),flow/scan.tcl,$(FLOW_BUILD)/2_4_scan.log)

$(FLOW_BUILD)/3_1_global.hash: $(FLOW_BUILD)/2_4_scan.odb flow/global.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/synth.tcl $(FLOW_SETTINGS)/place.tcl $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/3_1_global.hash
	$(call flow_run,$(OPENROAD),flow/global.tcl,$(FLOW_BUILD)/3_1_global.log)

$(FLOW_BUILD)/3_2_stitch.hash: $(FLOW_BUILD)/3_1_global.odb flow/stitch.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/synth.tcl $(FLOW_SETTINGS)/scan.tcl flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/3_2_stitch.odb: $(FLOW_BUILD)/3_2_stitch.hash
	$(call flow_run,$(OPENROAD),flow/stitch.tcl,$(FLOW_BUILD)/3_2_stitch.log)

$(FLOW_BUILD)/3_place.hash: $(FLOW_BUILD)/3_2_stitch.odb flow/place.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/synth.tcl $(FLOW_SETTINGS)/scan.tcl $(FLOW_SETTINGS)/place.tcl $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.hash
	$(call flow_run,$(OPENROAD),flow/place.tcl,$(FLOW_BUILD)/3_place.log)

$(FLOW_BUILD)/3_report.hash: $(FLOW_BUILD)/3_place.odb flow/report.tcl flow/picture.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/synth.tcl $(FLOW_SETTINGS)/place.tcl \
  $(FLOW_SETTINGS)/report.tcl $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/reports/place_summary.txt: $(FLOW_BUILD)/3_report.hash
	$(call flow_run,$(OPENROAD),flow/report.tcl,$(FLOW_BUILD)/3_report.log)
