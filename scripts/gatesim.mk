GATESIM_NETLIST ?= build/flow/6_final.v
GATESIM_BUILD ?= build/gatesim
GATESIM_PERIOD_NS ?= 1.176
GATESIM_TB ?= tb
GATESIM_MODELS := $(sort $(wildcard tb/models/*.sv))
GATESIM_CELLS := $(GATESIM_BUILD)/cells.v
GATESIM_ACTIVITY := $(GATESIM_BUILD)/activity_obj/activity

.PHONY: scan-shift reset-x activity gatesim gatesim-netlist gatesim_force

gatesim: scan-shift reset-x activity

gatesim_force:

# cell models from the kit's liberty, for the cells the netlist holds
$(GATESIM_CELLS): $(GATESIM_NETLIST) scripts/scan_shift.py gatesim_force
	@mkdir -p $(GATESIM_BUILD)
	python3 scripts/scan_shift.py models $(GATESIM_NETLIST) $@

# netlist of the placed and stitched database, for work before the final netlist exists
gatesim-netlist:
	@test -f build/flow/3_place.odb || { echo "gatesim-netlist: build/flow/3_place.odb is missing"; exit 1; }
	python3 scripts/scan_shift.py netlist build/flow/3_place.odb $(GATESIM_BUILD)/3_place.v

# every chain traced in the netlist and shifted in icarus
scan-shift: $(GATESIM_CELLS)
	python3 scripts/scan_shift.py shift $(GATESIM_NETLIST) --models $(GATESIM_CELLS) --build $(GATESIM_BUILD)

# four-state reset from all-X, icarus
reset-x: $(GATESIM_CELLS)
	iverilog -g2012 -o $(GATESIM_BUILD)/reset_x.vvp -s reset_x_tb $(GATESIM_CELLS) $(GATESIM_MODELS) \
	  $(GATESIM_NETLIST) $(GATESIM_TB)/gate/reset_x_tb.sv > $(GATESIM_BUILD)/reset_x_build.log 2>&1 || \
	  { tail -20 $(GATESIM_BUILD)/reset_x_build.log; exit 1; }
	@start=$$(date +%s); vvp -n $(GATESIM_BUILD)/reset_x.vvp > $(GATESIM_BUILD)/reset_x.txt 2>&1; \
	  echo "netlist $(GATESIM_NETLIST), icarus run time $$(( $$(date +%s) - start )) s" >> $(GATESIM_BUILD)/reset_x.txt
	@cat $(GATESIM_BUILD)/reset_x.txt
	@grep -q '^RESET X PASS' $(GATESIM_BUILD)/reset_x.txt

# verilator for the two bench runs, because icarus cannot compile the bench
$(GATESIM_ACTIVITY): $(GATESIM_CELLS) $(GATESIM_NETLIST) $(GATESIM_MODELS) $(GATESIM_TB)/emb_pkg.sv $(GATESIM_TB)/emb_slice_tb.sv $(GATESIM_TB)/gate/activity_tb.sv
	@mkdir -p $(dir $@)
	@echo "verilator: gate-level bench, about ten minutes"
	verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(dir $@) --top-module activity_tb -o activity -j 2 \
	  $(GATESIM_CELLS) $(GATESIM_MODELS) $(GATESIM_NETLIST) $(GATESIM_TB)/emb_pkg.sv $(GATESIM_TB)/emb_slice_tb.sv $(GATESIM_TB)/gate/activity_tb.sv \
	  > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

# name, bench run, window; the dump is cut after the first time stamp past the window
define gatesim_activity
	@start=$$(date +%s); $(GATESIM_ACTIVITY) +verilator+seed+1 +test=$(2) +window=$(3) \
	  +dump=$(GATESIM_BUILD)/$(1)_full.vcd +period_ns=$(GATESIM_PERIOD_NS) > $(GATESIM_BUILD)/$(1).log 2>&1; \
	  echo "run time $$(( $$(date +%s) - start )) s" >> $(GATESIM_BUILD)/$(1).log
	@grep '^FIGURE\|^BENCH\|^ACTIVITY\|^run time' $(GATESIM_BUILD)/$(1).log
	@grep -q '^BENCH PASS' $(GATESIM_BUILD)/$(1).log && ! grep -q 'BENCH FAIL' $(GATESIM_BUILD)/$(1).log
	@set -- $$(grep '^ACTIVITY' $(GATESIM_BUILD)/$(1).log); test -n "$$5" && \
	  awk -v limit="$$7" '/^#/ { if (substr($$0, 2) + 0 > limit * 1000 + 0.5) { print; exit } } { print }' \
	    $(GATESIM_BUILD)/$(1)_full.vcd > $(GATESIM_BUILD)/$(1).vcd && \
	  printf 'start %s\nend %s\nscope activity_tb.bench.dut\nrun +test=%s +period_ns=%s\nnetlist %s\nsimulator verilator\n' \
	    "$$5" "$$7" "$(2)" "$(GATESIM_PERIOD_NS)" "$(GATESIM_NETLIST)" > $(GATESIM_BUILD)/$(1).window
	@rm -f $(GATESIM_BUILD)/$(1)_full.vcd
	@cat $(GATESIM_BUILD)/$(1).window; ls -l $(GATESIM_BUILD)/$(1).vcd
endef

activity: $(GATESIM_ACTIVITY)
	$(call gatesim_activity,activity_load,workload,workload)
	$(call gatesim_activity,activity_idle,idle,idle)
