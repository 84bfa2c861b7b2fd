# release 1.2: release 1.1's function with the repairs of eco2/ (the flush step against a last
# replay, and the AHB slave's first edge after a fabric reset), applied to copies of ECO 1's patched
# sources and laid out again in folders of its own by release 1.0's flow settings, with variant 12's
# one change: BUFx12f clock branches for the two tag SRAMs (flow/settings_12/cts.tcl)
R12_SRC := build/eco2/src
R12_CONFIG := signoff/emb_slice_12.toml
R12_FLOW := build/flow12
R12_GATESIM := build/gatesim12
R12_RTL := $(addprefix $(R12_SRC)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv))))
R12_VARS = FLOW_BUILD=$(R12_FLOW) FLOW_VARIANT=12 FLOW_RTL="$(R12_RTL)" CONFIG=$(R12_CONFIG) \
  VIEWS_BUILD=build/views12 VIEWS_CHECK_BUILD=build/views_check12 \
  GATESIM_NETLIST=$(R12_FLOW)/6_final.v GATESIM_BUILD=$(R12_GATESIM) GATESIM_TB=$(R12_SRC)/tb \
  POWER_LOAD_VCD=$(R12_GATESIM)/activity_load.vcd POWER_LOAD_WINDOW=$(R12_GATESIM)/activity_load.window \
  POWER_IDLE_VCD=$(R12_GATESIM)/activity_idle.vcd POWER_IDLE_WINDOW=$(R12_GATESIM)/activity_idle.window
R12_MAKE = $(MAKE) --no-print-directory $(R12_VARS)

.PHONY: repair-sources place-12 cts-12 grt-12 route-12 final-12 gds-12 views-12 early-12 function-12 signoff-12

# ECO 1's patched copies, patched again; the released sources and ECO 1's patches stay as they are
define repair_copy
	@rm -rf $(R12_SRC)/$(1).new && mkdir -p $(R12_SRC) && cp -r $(ECO_SRC)/$(1) $(R12_SRC)/$(1).new
	@patch -s -F0 -N --no-backup-if-mismatch -d $(R12_SRC)/$(1).new --strip=2 < $(2) || \
	  { echo "repair: $(2) does not apply to $(ECO_SRC)/$(1)/"; exit 1; }
	@rm -rf $(R12_SRC)/$(1) && mv $(R12_SRC)/$(1).new $(R12_SRC)/$(1)
endef

$(R12_SRC)/rtl.hash: $(ECO_SRC)/rtl/ahb_slave.sv eco2/rtl.patch flow_force
	@mkdir -p $(R12_SRC)
	@{ sha256sum $(ECO_SRC)/rtl/*.sv eco2/rtl.patch; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(R12_SRC)/rtl/ahb_slave.sv: $(R12_SRC)/rtl.hash
	$(call repair_copy,rtl,eco2/rtl.patch)

$(R12_SRC)/tb.hash: $(ECO_SRC)/tb/emb_slice_tb.sv eco2/tb.patch flow_force
	@mkdir -p $(R12_SRC)
	@{ find $(ECO_SRC)/tb -type f | sort | xargs sha256sum; sha256sum eco2/tb.patch; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(R12_SRC)/tb/emb_slice_tb.sv: $(R12_SRC)/tb.hash
	$(call repair_copy,tb,eco2/tb.patch)

repair-sources: $(R12_SRC)/rtl/ahb_slave.sv $(R12_SRC)/tb/emb_slice_tb.sv

# stages of release 1.2 by name, for work on one of them
place-12 cts-12 grt-12 route-12 final-12 gds-12 views-12: %-12: repair-sources
	@$(R12_MAKE) $*

function-12: repair-sources
	signoff run $(R12_CONFIG) -j 3 --only lock,design,bench --out build/signoff/function_12

# the bench of release 1.2 on release 1.1's sources (ECO 1's patched copies, without eco2/rtl.patch);
# its runs flush and fabric_reset fail there, on the two defects, and the target fails with them
R12_BEFORE := build/eco2/before
.PHONY: bench-before-repair
bench-before-repair: repair-sources
	@mkdir -p $(R12_BEFORE)
	sed 's|$(R12_SRC)/rtl/|$(ECO_SRC)/rtl/|' eco2/design.json > $(R12_BEFORE)/design.json
	test $$(diff eco2/design.json $(R12_BEFORE)/design.json | grep -c '^>') -eq 1
	sed 's|^design = .*|design = "$(R12_BEFORE)/design.json"|' $(R12_CONFIG) > $(R12_BEFORE)/emb_slice_12.toml
	signoff run $(R12_BEFORE)/emb_slice_12.toml -j 3 --only design,bench --out build/signoff/before_12

# the placed database is made once, so that no two makes work in one build folder
early-12: repair-sources
	@$(R12_MAKE) $(R12_FLOW)/3_place.odb
	signoff run $(R12_CONFIG) -j $(THREADS) --early $(R12_FLOW)/3_place.odb --out build/signoff/early_12
	@$(R12_MAKE) check-floorplan

# every stage to GDS, the views, the sign-off run and every own check on the 1.2 layout; every
# part runs, and any one failing fails the target
signoff: repair-sources
	@start=$$(date +%s); status=0; \
	  $(R12_MAKE) -k signoff-12 || status=1; \
	  echo "signoff: whole target $$(( $$(date +%s) - start )) s"; exit $$status

signoff-12: gds views $(POWER_LOAD_VCD) $(POWER_LOAD_WINDOW) $(POWER_IDLE_VCD) $(POWER_IDLE_WINDOW)
	@status=0; start=$$(date +%s); \
	  signoff run $(R12_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/emb_slice_12 || status=1; \
	  echo "signoff: release 1.2 sign-off run $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k own-checks clock-slew || status=1; \
	  echo "signoff: release 1.2 own checks $$(( $$(date +%s) - start )) s"; exit $$status

# the three proofs of the surviving mutants, on the repaired RTL, as for ECO 1; the refused-promote
# proof needs one more invariant on the repaired miss table, which eco2/formal.patch adds to a copy
# of the proofs' checks
R12_FORMAL := build/eco2/formal
.PHONY: repair-proofs $(FORMAL_JOBS:%=repair-proof-%)
repair-proofs: $(FORMAL_JOBS:%=repair-proof-%)

$(R12_FORMAL)/rtl/miss_ctrl.sv: $(R12_SRC)/rtl/ahb_slave.sv
	mkdir -p $(@D)
	grep -v '\$$onehot0' $(R12_SRC)/rtl/miss_ctrl.sv > $@.tmp
	test $$(diff $(R12_SRC)/rtl/miss_ctrl.sv $@.tmp | grep -c '^<') -eq 1
	mv $@.tmp $@

$(R12_FORMAL)/src/formal/refused_promote_checks.sv: $(FORMAL_JOBS:%=formal/%_checks.sv) eco2/formal.patch
	rm -rf $(R12_FORMAL)/src && mkdir -p $(R12_FORMAL)/src/formal
	cp $(FORMAL_JOBS:%=formal/%_checks.sv) $(R12_FORMAL)/src/formal
	patch -s -F0 -N --no-backup-if-mismatch -d $(R12_FORMAL)/src --strip=1 < eco2/formal.patch

$(FORMAL_JOBS:%=repair-proof-%): repair-proof-%: formal/%.sby formal/prepare.ys $(R12_FORMAL)/rtl/miss_ctrl.sv $(R12_FORMAL)/src/formal/refused_promote_checks.sv
	sed -e 's|^rtl/|$(R12_SRC)/rtl/|' -e 's|^build/formal/rtl/|$(R12_FORMAL)/rtl/|' \
	  -e 's|^formal/\(.*_checks\.sv\)$$|$(R12_FORMAL)/src/formal/\1|' formal/$*.sby > $(R12_FORMAL)/$*.sby
	test $$(grep -c '^$(R12_SRC)/rtl/\|^$(R12_FORMAL)/rtl/\|^$(R12_FORMAL)/src/formal/' $(R12_FORMAL)/$*.sby) -eq 21
	sby -f -d $(R12_FORMAL)/$* $(R12_FORMAL)/$*.sby
