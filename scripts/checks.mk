SLVT_DB ?= $(FLOW_BUILD)/6_final.odb
POWER_NETLIST ?= $(FLOW_BUILD)/6_final.v
POWER_SPEF ?= $(FLOW_BUILD)/6_final.spef
POWER_LOAD_VCD ?= build/gatesim/activity_load.vcd
POWER_LOAD_WINDOW ?= build/gatesim/activity_load.window
POWER_IDLE_VCD ?= build/gatesim/activity_idle.vcd
POWER_IDLE_WINDOW ?= build/gatesim/activity_idle.window
POWER_ENV = FLOW_BUILD=$(FLOW_BUILD) POWER_WORK=$(VIEWS_BUILD)/power POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) \
  POWER_LOAD_VCD=$(POWER_LOAD_VCD) POWER_LOAD_WINDOW=$(POWER_LOAD_WINDOW) \
  POWER_IDLE_VCD=$(POWER_IDLE_VCD) POWER_IDLE_WINDOW=$(POWER_IDLE_WINDOW)

.PHONY: slvt-share power-ratio check-final own-checks

slvt-share: $(FLOW_BUILD)/reports/slvt_share.txt
power-ratio: $(FLOW_BUILD)/reports/power_ratio.txt

# a failing check leaves no report behind, so that it runs again
$(FLOW_BUILD)/slvt_share.hash: $(SLVT_DB) scripts/slvt_share.tcl flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/reports/slvt_share.txt: $(FLOW_BUILD)/slvt_share.hash
	@FLOW_BUILD=$(FLOW_BUILD) SLVT_DB=$(SLVT_DB) $(OPENROAD) scripts/slvt_share.tcl > $(FLOW_BUILD)/slvt_share.log 2>&1; \
	  status=$$?; grep "^slvt share\|^  " $(FLOW_BUILD)/slvt_share.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# the activity comes from the gate-level runs of the final netlist; the four files are one group
# target, so that make -j runs the bench once for all of them
$(POWER_LOAD_VCD) $(POWER_LOAD_WINDOW) $(POWER_IDLE_VCD) $(POWER_IDLE_WINDOW) &: $(GATESIM_NETLIST)
	$(MAKE) activity

$(FLOW_BUILD)/power_ratio.hash: $(POWER_NETLIST) $(POWER_SPEF) $(POWER_LOAD_VCD) $(POWER_LOAD_WINDOW) \
  $(POWER_IDLE_VCD) $(POWER_IDLE_WINDOW) scripts/power_ratio.tcl $(FLOW_COMMON) $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/reports/power_ratio.txt: $(FLOW_BUILD)/power_ratio.hash
	@$(POWER_ENV) $(OPENROAD) scripts/power_ratio.tcl > $(FLOW_BUILD)/power_ratio.log 2>&1; \
	  status=$$?; grep -v "^\[INFO\|^Annotated" $(FLOW_BUILD)/power_ratio.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# floorplan, pin, macro, layer and scan rules on the routed database
CHECK_FLOORPLAN_DB ?= $(FLOW_BUILD)/2_1_floorplan.odb
check-final: $(FLOW_BUILD)/6_final.odb
	CHECK_DB=$(FLOW_BUILD)/6_final.odb CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

own-checks: scan-shift reset-x slvt-share insertion_delay power-ratio check-final views-check

# recovery figures of release 2.0 against release 1.0: hold cells, standard-cell area without spares,
# and load and idle power; the limits are release 2.0's targets unless RECOVERY_* say otherwise
RECOVERY_DB ?= $(FLOW_BUILD)/6_final.odb
RECOVERY_POWER ?= $(FLOW_BUILD)/reports/power_ratio.txt

.PHONY: recovery hold-split check-spares

recovery: $(FLOW_BUILD)/reports/recovery.txt
$(FLOW_BUILD)/recovery.hash: $(RECOVERY_DB) $(RECOVERY_POWER) scripts/recovery.tcl flow_force
	$(call flow_stamp,$(RECOVERY_HOLD_MAX) $(RECOVERY_AREA_MAX) $(RECOVERY_LOAD_MAX) $(RECOVERY_IDLE_MAX) $(RECOVERY_RATIO_MAX))
$(FLOW_BUILD)/reports/recovery.txt: $(FLOW_BUILD)/recovery.hash
	@RECOVERY_DB=$(RECOVERY_DB) RECOVERY_POWER=$(RECOVERY_POWER) RECOVERY_REPORT=$@ $(OPENROAD) scripts/recovery.tcl > $(FLOW_BUILD)/recovery.log 2>&1; \
	  status=$$?; cat $(FLOW_BUILD)/recovery.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# hold cells by stage, endpoint and skew; four timing sessions of one corner and mode each
HOLD_DB ?= $(FLOW_BUILD)/6_final.odb
HOLD_SPEF ?= $(FLOW_BUILD)/6_final.spef
HOLD_STAGE_DBS = $(addprefix $(FLOW_BUILD)/,4_cts.odb 4_2_shift.odb 4_3_fast.odb 5_1_grt.odb 5_3_eco.odb)
hold-split: $(FLOW_BUILD)/hold_cells/hold_cells.txt
$(FLOW_BUILD)/hold_cells/hold_cells.txt: $(HOLD_DB) $(HOLD_SPEF) $(HOLD_STAGE_DBS) scripts/hold_cells.tcl flow/load_corners.tcl $(FLOW_COMMON) $(FLOW_SDC)
	@HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_BUILD=$(FLOW_BUILD)/hold_cells FLOW_BUILD=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
	  $(OPENROAD) -threads 4 scripts/hold_cells.tcl > $(FLOW_BUILD)/hold_cells.log 2>&1 || { tail -20 $(FLOW_BUILD)/hold_cells.log; exit 1; }
	@sed -n '/^by endpoint class, every stage$$/,/^$$/p' $@

# spare cells of release 2.0; a failing check leaves no report behind
SPARE_DB ?= $(FLOW_BUILD)/6_final.odb
check-spares: $(FLOW_BUILD)/reports/check_spares.txt
$(FLOW_BUILD)/check_spares.hash: $(SPARE_DB) scripts/check_spares.tcl flow/config.tcl $(FLOW_SETTINGS)/synth.tcl $(FLOW_SETTINGS)/scan.tcl $(call flow_variant,scan) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/reports/check_spares.txt: $(FLOW_BUILD)/check_spares.hash
	@mkdir -p $(FLOW_BUILD)/reports
	@FLOW_BUILD=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) SPARE_DB=$(SPARE_DB) $(OPENROAD) scripts/check_spares.tcl > $(FLOW_BUILD)/check_spares.log 2>&1; \
	  status=$$?; grep "^pass\|^FAIL\|^check_spares" $(FLOW_BUILD)/check_spares.log > $@.new; cat $@.new; \
	  if [ $$status -ne 0 ]; then rm -f $@.new; exit 1; fi; mv $@.new $@

# slew at the clock pins of registers, clock gates and srams, at every corner and mode; every
# session runs, and any one failing fails the check
.PHONY: clock-slew
clock-slew: $(FLOW_BUILD)/reports/clock_slew.txt
$(FLOW_BUILD)/clock_slew.hash: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef scripts/clock_slew.tcl $(FLOW_COMMON) $(FLOW_SDC) flow_force
	$(call flow_stamp)
$(FLOW_BUILD)/reports/clock_slew.txt: $(FLOW_BUILD)/clock_slew.hash
	@rm -f $@.new; status=0; \
	for corner in SS TT FF; do for mode in func shift; do \
	  FLOW_BUILD=$(FLOW_BUILD) CORNER=$$corner MODE=$$mode $(OPENROAD) scripts/clock_slew.tcl > $(FLOW_BUILD)/clock_slew_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep "^clock slew\|^  " $(FLOW_BUILD)/clock_slew_$${corner}_$$mode.log | tee -a $@.new; \
	done; done; \
	if [ $$status -ne 0 ]; then rm -f $@.new; exit 1; fi; mv $@.new $@
