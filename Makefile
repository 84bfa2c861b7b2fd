LANES ?= 4
THREADS ?= 8
CONFIG := signoff/emb_slice.toml
SIGNOFF := signoff run $(CONFIG)
export TMPDIR := /tmp

.PHONY: all test model vectors pytest function function-eco early check-floorplan signoff signoff-1.1 signoff-release clean

all: place

include flow/flow.mk
include flow/views.mk
include scripts/gatesim.mk
include scripts/checks.mk
include scripts/views_check.mk
include formal/formal.mk
include eco/eco.mk
include flow/release2.mk
include flow/release12.mk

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

check-floorplan: $(FLOW_BUILD)/3_place.odb
	FLOW_BUILD=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# release 1.0 (every stage to GDS, the hand-off views, the whole sign-off run and the project's own
# checks) and ECO 1 on its final database (its stages, views, sign-off run and own checks), in two
# branches that make runs side by side once the release's final database exists; every part
# always runs, and any one failing fails the target; the gate-level activity comes first in each
# branch, since a fault entry of each sign-off run measures the power ratio from it.
# SIGNOFF_FLAGS passes --record or --release to both sign-off runs, one of the two: the tool
# refuses both in one run, since a release run compares its figures with the record.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
signoff-1.1:
	@start=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory -k -j 2 signoff-release eco1-signoff || status=1; \
	  echo "signoff: whole target $$(( $$(date +%s) - start )) s"; exit $$status

signoff-release: gds views $(POWER_LOAD_VCD) $(POWER_LOAD_WINDOW) $(POWER_IDLE_VCD) $(POWER_IDLE_WINDOW)
	@status=0; start=$$(date +%s); \
	  $(SIGNOFF) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/emb_slice || status=1; \
	  echo "signoff: release sign-off run $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k own-checks || status=1; \
	  echo "signoff: release own checks $$(( $$(date +%s) - start )) s"; exit $$status

# lock, design and bench of the ECO configuration, on the patched sources
function-eco: eco-sources
	signoff run $(ECO_CONFIG) -j 3 --only lock,design,bench --out build/signoff/function_eco

# the landing test: release 1.2's function, and its flow to placement with the floorplan rules
test: pytest function function-12 early-12

clean:
	rm -rf build/flow build/signoff build/eco
