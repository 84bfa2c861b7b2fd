LANES ?= 4
THREADS ?= 8
CONFIG := signoff/emb_slice.toml
SIGNOFF := signoff run $(CONFIG)
export TMPDIR := /tmp

.PHONY: all test model vectors pytest function early check-floorplan signoff clean

all: place

include flow/flow.mk
include flow/views.mk
include scripts/gatesim.mk
include scripts/checks.mk
include scripts/views_check.mk
include formal/formal.mk
include eco/eco.mk

# reference model and protocol models
pytest:
	python3 -m pytest -q model

vectors:
	$(MAKE) -C model vectors

model:
	$(MAKE) -C model model

# sign-off checks that need only the sources
function:
	$(SIGNOFF) -j 5 --only lock,design,bench,coverage,mutants --out build/signoff/function

# constraints and taps, and the floorplan and scan targets, on the placed and legalized design
early: build/flow/3_place.odb
	$(SIGNOFF) -j $(THREADS) --early build/flow/3_place.odb --out build/signoff/early

check-floorplan: build/flow/3_place.odb
	openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# every stage to GDS and the hand-off views, the whole sign-off run, then the project's own checks;
# both halves always run, and either one failing fails the target; the gate-level activity comes
# first, since a fault entry of the sign-off run measures the power ratio from it
signoff: gds views $(POWER_LOAD_VCD) $(POWER_LOAD_WINDOW) $(POWER_IDLE_VCD) $(POWER_IDLE_WINDOW)
	@status=0; $(SIGNOFF) -j $(THREADS) --out build/signoff/emb_slice || status=1; \
	  $(MAKE) -k own-checks || status=1; exit $$status

# the landing test
test: pytest function early check-floorplan

clean:
	rm -rf build/flow build/signoff
