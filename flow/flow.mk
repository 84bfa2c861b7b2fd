LANES ?= 4
FLOW_BUILD ?= build/flow
FLOW_VARIANT ?=
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_SLANG_ARGS ?=
# a variant's own settings of a stage, beside the release's
flow_variant = $(if $(FLOW_VARIANT),$(wildcard $(foreach stage,$(1),flow/settings_$(FLOW_VARIANT)/$(stage).tcl)))

FLOW_COMMON := flow/config.tcl flow/load.tcl flow/settings/kit.tcl $(call flow_variant,kit)
FLOW_SETTINGS := flow/settings
FLOW_SDC := constraints/func.sdc constraints/shift.sdc constraints/common.tcl
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) LANES=$(LANES) FLOW_RTL="$(FLOW_RTL)" FLOW_SLANG_ARGS="$(FLOW_SLANG_ARGS)" TMPDIR=/tmp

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

$(FLOW_BUILD)/1_synth.hash: $(FLOW_RTL) flow/synth.tcl flow/config.tcl flow/settings/kit.tcl $(call flow_variant,kit) $(FLOW_SETTINGS)/synth.tcl $(call flow_variant,synth) flow_force
	$(call flow_stamp,LANES=$(LANES) $(FLOW_SLANG_ARGS))
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.hash
	$(call flow_run,yosys -c,flow/synth.tcl,$(FLOW_BUILD)/1_synth.log)

$(FLOW_BUILD)/2_1_floorplan.hash: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/synth.tcl $(call flow_variant,synth) $(FLOW_SETTINGS)/floorplan.tcl $(call flow_variant,floorplan) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.hash
	$(call flow_run,$(OPENROAD),flow/floorplan.tcl,$(FLOW_BUILD)/2_1_floorplan.log)

$(FLOW_BUILD)/2_2_tapcell.hash: $(FLOW_BUILD)/2_1_floorplan.odb flow/tapcell.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/tapcell.tcl $(call flow_variant,tapcell) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/2_2_tapcell.odb: $(FLOW_BUILD)/2_2_tapcell.hash
	$(call flow_run,$(OPENROAD),flow/tapcell.tcl,$(FLOW_BUILD)/2_2_tapcell.log)

$(FLOW_BUILD)/2_3_pdn.hash: $(FLOW_BUILD)/2_2_tapcell.odb flow/pdn.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/floorplan.tcl $(call flow_variant,floorplan) $(FLOW_SETTINGS)/pdn.tcl $(call flow_variant,pdn) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_3_pdn.hash
	$(call flow_run,$(OPENROAD),flow/pdn.tcl,$(FLOW_BUILD)/2_3_pdn.log)

$(FLOW_BUILD)/2_4_scan.hash: $(FLOW_BUILD)/2_3_pdn.odb flow/scan.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/scan.tcl $(call flow_variant,scan) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/2_4_scan.odb: $(FLOW_BUILD)/2_4_scan.hash
	$(call flow_run,$(OPENROAD),flow/scan.tcl,$(FLOW_BUILD)/2_4_scan.log)

$(FLOW_BUILD)/3_1_global.hash: $(FLOW_BUILD)/2_4_scan.odb flow/global.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/synth.tcl $(call flow_variant,synth) $(FLOW_SETTINGS)/place.tcl $(call flow_variant,place) $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/3_1_global.hash
	$(call flow_run,$(OPENROAD),flow/global.tcl,$(FLOW_BUILD)/3_1_global.log)

$(FLOW_BUILD)/3_2_stitch.hash: $(FLOW_BUILD)/3_1_global.odb flow/stitch.tcl $(if $(FLOW_VARIANT),$(wildcard flow/spares.tcl)) $(FLOW_COMMON) $(FLOW_SETTINGS)/synth.tcl $(call flow_variant,synth) $(FLOW_SETTINGS)/scan.tcl $(call flow_variant,scan) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/3_2_stitch.odb: $(FLOW_BUILD)/3_2_stitch.hash
	$(call flow_run,$(OPENROAD),flow/stitch.tcl,$(FLOW_BUILD)/3_2_stitch.log)

$(FLOW_BUILD)/3_place.hash: $(FLOW_BUILD)/3_2_stitch.odb flow/place.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/synth.tcl $(call flow_variant,synth) $(FLOW_SETTINGS)/scan.tcl $(call flow_variant,scan) $(FLOW_SETTINGS)/place.tcl $(call flow_variant,place) $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.hash
	$(call flow_run,$(OPENROAD),flow/place.tcl,$(FLOW_BUILD)/3_place.log)

$(FLOW_BUILD)/3_report.hash: $(FLOW_BUILD)/3_place.odb flow/report.tcl flow/picture.tcl $(FLOW_COMMON) $(FLOW_SETTINGS)/synth.tcl $(call flow_variant,synth) $(FLOW_SETTINGS)/place.tcl $(call flow_variant,place) \
  $(FLOW_SETTINGS)/report.tcl $(call flow_variant,report) $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/reports/place_summary.txt: $(FLOW_BUILD)/3_report.hash
	$(call flow_run,$(OPENROAD),flow/report.tcl,$(FLOW_BUILD)/3_report.log)

FLOW_LATE := flow/load_corners.tcl $(FLOW_SETTINGS)/cts.tcl $(FLOW_SETTINGS)/route.tcl $(call flow_variant,cts route)
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
FLOW_KLAYOUT_TECH := $(FLOW_KIT)/KLayout/asap7.lyt
FLOW_GDS := $(FLOW_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_KIT)/gds/asap7sc7p5t_28_R_220121a.gds
FLOW_LEFS := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(FLOW_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_KIT)/lef/fakeram7_256x256.lef $(FLOW_KIT)/lef/fakeram7_64x256.lef \
  $(FLOW_KIT)/lef/fakeregfile_128x64.lef

.PHONY: cts shift fast grt route eco final gds insertion_delay

cts: $(FLOW_BUILD)/4_cts.odb
shift: $(FLOW_BUILD)/4_2_shift.odb
fast: $(FLOW_BUILD)/4_3_fast.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
insertion_delay: $(FLOW_BUILD)/reports/insertion_delay.txt

$(FLOW_BUILD)/4_cts.hash: $(FLOW_BUILD)/3_place.odb flow/cts.tcl $(if $(FLOW_VARIANT),flow/cts_windows.tcl) $(FLOW_COMMON) $(FLOW_LATE) $(FLOW_SETTINGS)/synth.tcl $(call flow_variant,synth) $(FLOW_SETTINGS)/place.tcl $(call flow_variant,place) $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.hash
	$(call flow_run,$(OPENROAD),flow/cts.tcl,$(FLOW_BUILD)/4_cts.log)

$(FLOW_BUILD)/4_2_shift.hash: $(FLOW_BUILD)/4_cts.odb flow/shift.tcl $(FLOW_COMMON) $(FLOW_LATE) $(FLOW_SETTINGS)/synth.tcl $(call flow_variant,synth) $(FLOW_SETTINGS)/place.tcl $(call flow_variant,place) $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/4_2_shift.odb: $(FLOW_BUILD)/4_2_shift.hash
	$(call flow_run,$(OPENROAD),flow/shift.tcl,$(FLOW_BUILD)/4_2_shift.log)

$(FLOW_BUILD)/4_3_fast.hash: $(FLOW_BUILD)/4_2_shift.odb flow/hold_fast.tcl $(FLOW_COMMON) $(FLOW_LATE) $(FLOW_SETTINGS)/synth.tcl $(call flow_variant,synth) $(FLOW_SETTINGS)/place.tcl $(call flow_variant,place) $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/4_3_fast.odb: $(FLOW_BUILD)/4_3_fast.hash
	$(call flow_run,$(OPENROAD),flow/hold_fast.tcl,$(FLOW_BUILD)/4_3_fast.log)

$(FLOW_BUILD)/5_1_grt.hash: $(FLOW_BUILD)/4_3_fast.odb flow/grt.tcl $(FLOW_COMMON) $(FLOW_LATE) $(FLOW_SETTINGS)/synth.tcl $(call flow_variant,synth) $(FLOW_SETTINGS)/place.tcl $(call flow_variant,place) $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.hash
	$(call flow_run,$(OPENROAD),flow/grt.tcl,$(FLOW_BUILD)/5_1_grt.log)

$(FLOW_BUILD)/5_2_route.hash: $(FLOW_BUILD)/5_1_grt.odb flow/drt.tcl $(FLOW_SETTINGS)/drt.tcl $(call flow_variant,drt) $(FLOW_COMMON) $(FLOW_LATE) $(FLOW_SETTINGS)/synth.tcl $(call flow_variant,synth) $(FLOW_SETTINGS)/place.tcl $(call flow_variant,place) $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_route.hash
	$(call flow_run,$(OPENROAD),flow/drt.tcl,$(FLOW_BUILD)/5_2_route.log)

# the post-route ECO round repairs the last slew, setup and hold misses on the extracted layout and
# routes only the nets that it changed
$(FLOW_BUILD)/5_3_eco.hash: $(FLOW_BUILD)/5_2_route.odb flow/eco.tcl flow/eco_hold.tcl flow/eco_nets.tcl flow/extract.tcl $(FLOW_SETTINGS)/eco.tcl $(call flow_variant,eco) $(FLOW_SETTINGS)/drt.tcl $(call flow_variant,drt) $(FLOW_COMMON) $(FLOW_LATE) $(FLOW_SETTINGS)/synth.tcl $(call flow_variant,synth) $(FLOW_SETTINGS)/place.tcl $(call flow_variant,place) $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_3_eco.hash
	$(call flow_run,$(OPENROAD),flow/eco.tcl,$(FLOW_BUILD)/5_3_eco.log)

$(FLOW_BUILD)/6_final.hash: $(FLOW_BUILD)/5_3_eco.odb flow/final.tcl $(FLOW_SETTINGS)/final.tcl $(call flow_variant,final) $(FLOW_COMMON) $(FLOW_LATE) $(FLOW_SETTINGS)/synth.tcl $(call flow_variant,synth) $(FLOW_SETTINGS)/place.tcl $(call flow_variant,place) $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.hash
	$(call flow_run,$(OPENROAD),flow/final.tcl,$(FLOW_BUILD)/6_final.log)

# the lyt's LEF paths count from the DEF's folder; the SRAMs ship no GDS and stay empty cells
$(FLOW_BUILD)/6_gds.hash: $(FLOW_BUILD)/6_final.odb $(FLOW_KLAYOUT_TECH) $(FLOW_GDS) $(FLOW_LEFS) flow/gds_picture.py flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_gds.hash
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_KLAYOUT_TECH) --output $(FLOW_BUILD)/klayout.lyt \
	  --reference-dir $(FLOW_BUILD) --lef-files $(FLOW_LEFS)
	$(call flow_run,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=emb_slice -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(FLOW_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	  -r,$(FLOW_HOME)/util/def2stream.py,$(FLOW_BUILD)/6_gds.log)
	$(call flow_run,klayout -zz -rd gds=$@ -rd layers=$(FLOW_KLAYOUT_TECH:.lyt=.lyp) -rd picture=$(FLOW_BUILD)/reports/final_routed.png \
	  -r,flow/gds_picture.py,$(FLOW_BUILD)/6_picture.log)

$(FLOW_BUILD)/insertion_delay.hash: $(FLOW_BUILD)/6_final.odb scripts/insertion_delay.tcl $(FLOW_COMMON) $(FLOW_LATE) $(FLOW_SDC) flow_force
	$(call flow_stamp,$(INSERTION_LIMIT))
$(FLOW_BUILD)/reports/insertion_delay.txt: $(FLOW_BUILD)/insertion_delay.hash
	@rm -f $@.new
	@for corner in SS TT FF; do \
	  FLOW_BUILD=$(FLOW_BUILD) CORNER=$$corner $(if $(INSERTION_LIMIT),INSERTION_LIMIT=$(INSERTION_LIMIT)) $(OPENROAD) scripts/insertion_delay.tcl > $(FLOW_BUILD)/insertion_delay_$$corner.log 2>&1; \
	  status=$$?; grep "^insertion delay" $(FLOW_BUILD)/insertion_delay_$$corner.log | tee -a $@.new; \
	  if [ $$status -ne 0 ]; then echo "insertion delay: check failed at $$corner (exit $$status)"; exit 1; fi; \
	done
	@mv $@.new $@
