FORMAL_JOBS := promote_stall refused_promote drain_mark
FORMAL_RTL := $(wildcard rtl/*.sv) tb/cells/ICGx1_ASAP7_75t_L.sv $(wildcard tb/models/*.sv)

.PHONY: proofs $(FORMAL_JOBS:%=proof-%)

# unbounded proofs at LANES = 4 that the three surviving mutants cannot be observed
proofs: $(FORMAL_JOBS:%=proof-%)

$(FORMAL_JOBS:%=proof-%): proof-%: formal/%.sby formal/%_checks.sv formal/prepare.ys build/formal/rtl/miss_ctrl.sv $(FORMAL_RTL)
	sby -f -d build/formal/$* formal/$*.sby

# read_slang cannot lower $onehot0, which only one contract check of miss_ctrl uses, so that line is
# dropped from a copy; the proofs leave out the RTL's own checks anyway
build/formal/rtl/miss_ctrl.sv: rtl/miss_ctrl.sv
	mkdir -p $(@D)
	grep -v '\$$onehot0' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^<') -eq 1
	mv $@.tmp $@
