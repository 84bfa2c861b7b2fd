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
