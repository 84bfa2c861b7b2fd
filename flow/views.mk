VIEWS_BUILD ?= build/views
VIEWS_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_SPEF ?= $(FLOW_BUILD)/6_final.spef
VIEWS_NETLIST ?= $(FLOW_BUILD)/6_final.v
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_LOG := $(VIEWS_BUILD)/log
VIEWS_SCRIPTS := flow/views.tcl flow/config.tcl flow/settings/kit.tcl

VIEWS := $(VIEWS_BUILD)/emb_slice.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/emb_slice_$(corner).lib) \
  $(VIEWS_BUILD)/emb_slice.v $(VIEWS_BUILD)/emb_slice.spef $(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/emb_slice_$(mode).sdc)

.PHONY: views views-lef views-lib views-netlist views-spef views-sdc

views: $(VIEWS)
views-lef: $(VIEWS_BUILD)/emb_slice.lef
views-lib: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/emb_slice_$(corner).lib)
views-netlist: $(VIEWS_BUILD)/emb_slice.v
views-spef: $(VIEWS_BUILD)/emb_slice.spef
views-sdc: $(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/emb_slice_$(mode).sdc)

# final.tcl writes the netlist and the parasitics beside the database
$(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb ;

$(VIEWS_LOG):
	@mkdir -p $@

# the stamps of the pattern rules must outlive the run, or every view is written again
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOG)/lib_$(corner).hash) $(foreach mode,$(VIEWS_MODES),$(VIEWS_LOG)/sdc_$(mode).hash)

# view, corner, mode, log, text that the view must hold; a view that lacks it is not moved into place
define views_run
	@rm -f $@.new
	$(call flow_run,env VIEW=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_FILE=$@.new VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_SPEF) $(OPENROAD),flow/views.tcl,$(4))
	@grep -q '$(5)' $@.new || { echo "views: $@ is empty or lacks '$(5)'"; exit 1; }
	@mv $@.new $@
endef

$(VIEWS_LOG)/lef.hash: $(VIEWS_DB) $(VIEWS_SCRIPTS) flow_force | $(VIEWS_LOG)
	$(call flow_stamp)
$(VIEWS_BUILD)/emb_slice.lef: $(VIEWS_LOG)/lef.hash
	$(call views_run,abstract,SS,func,$(VIEWS_LOG)/lef.log,^MACRO emb_slice)

# one corner a session, because with several loaded the fast view takes the slow clock-to-output
$(VIEWS_LOG)/lib_%.hash: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_SCRIPTS) constraints/views.sdc $(FLOW_SDC) flow_force | $(VIEWS_LOG)
	$(call flow_stamp,$*)
$(VIEWS_BUILD)/emb_slice_%.lib: $(VIEWS_LOG)/lib_%.hash
	$(call views_run,liberty,$*,func,$(VIEWS_LOG)/lib_$*.log,timing_type : setup_rising)

$(VIEWS_LOG)/sdc_%.hash: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_SCRIPTS) $(FLOW_SDC) flow_force | $(VIEWS_LOG)
	$(call flow_stamp,$*)
$(VIEWS_BUILD)/emb_slice_%.sdc: $(VIEWS_LOG)/sdc_%.hash
	$(call views_run,sdc,SS,$*,$(VIEWS_LOG)/sdc_$*.log,^create_clock)

$(VIEWS_LOG)/netlist.hash: $(VIEWS_NETLIST) flow_force | $(VIEWS_LOG)
	$(call flow_stamp)
$(VIEWS_BUILD)/emb_slice.v: $(VIEWS_LOG)/netlist.hash
	@cp $(VIEWS_NETLIST) $@.new
	@grep -q '^module emb_slice' $@.new || { echo "views: $@ is empty or lacks module emb_slice"; exit 1; }
	@mv $@.new $@

$(VIEWS_LOG)/spef.hash: $(VIEWS_SPEF) flow_force | $(VIEWS_LOG)
	$(call flow_stamp)
$(VIEWS_BUILD)/emb_slice.spef: $(VIEWS_LOG)/spef.hash
	@cp $(VIEWS_SPEF) $@.new
	@grep -q '^\*DESIGN "emb_slice"' $@.new || { echo "views: $@ is empty or lacks the design line"; exit 1; }
	@mv $@.new $@
