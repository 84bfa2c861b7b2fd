ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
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
	$(MAKE) synth FLOW_BUILD=$(ECO_FLOW) FLOW_RTL="$(addprefix $(ECO_SRC)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv))))"
