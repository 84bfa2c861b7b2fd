# release 2.0: a second base layout of release 1.1's function (rtl/ and tb/ with the ECO's patches),
# built by variant 2 of the flow in folders of its own; release 1.0 and ECO 1 keep build/flow and build/eco
R2_CONFIG := signoff/emb_slice_2.toml
R2_FLOW := build/flow2
R2_GATESIM := build/gatesim2
R2_RTL := $(addprefix $(ECO_SRC)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv))))
# the project's margin on the insertion delay is a target of 2.0, so its check holds to it
R2_VARS = FLOW_BUILD=$(R2_FLOW) FLOW_VARIANT=2 FLOW_RTL="$(R2_RTL)" CONFIG=$(R2_CONFIG) INSERTION_LIMIT=330 \
  VIEWS_BUILD=build/views2 VIEWS_CHECK_BUILD=build/views_check2 \
  GATESIM_NETLIST=$(R2_FLOW)/6_final.v GATESIM_BUILD=$(R2_GATESIM) GATESIM_TB=$(ECO_SRC)/tb \
  POWER_LOAD_VCD=$(R2_GATESIM)/activity_load.vcd POWER_LOAD_WINDOW=$(R2_GATESIM)/activity_load.window \
  POWER_IDLE_VCD=$(R2_GATESIM)/activity_idle.vcd POWER_IDLE_WINDOW=$(R2_GATESIM)/activity_idle.window
R2_MAKE = $(MAKE) --no-print-directory $(R2_VARS)

.PHONY: place-2 cts-2 grt-2 route-2 final-2 gds-2 views-2 early-2 check-floorplan-2 function-2 signoff-2.0 signoff-2

# stages of release 2.0 by name, for work on one of them
place-2 cts-2 grt-2 route-2 final-2 gds-2 views-2: %-2: eco-sources
	@$(R2_MAKE) $*

function-2: eco-sources
	signoff run $(R2_CONFIG) -j 3 --only lock,design,bench --out build/signoff/function_2

# the placed database is made once, so that no two makes work in one build folder
early-2: eco-sources
	@$(R2_MAKE) $(R2_FLOW)/3_place.odb
	signoff run $(R2_CONFIG) -j $(THREADS) --early $(R2_FLOW)/3_place.odb --out build/signoff/early_2
	@$(R2_MAKE) check-floorplan SPARE_DB=$(R2_FLOW)/3_place.odb check-spares

check-floorplan-2: eco-sources
	@$(R2_MAKE) check-floorplan

# every stage to GDS, the views, the sign-off run and every own check on the 2.0 layout; every
# part runs, and any one failing fails the target
signoff-2.0: eco-sources
	@start=$$(date +%s); status=0; \
	  $(R2_MAKE) -k signoff-2 || status=1; \
	  echo "signoff: whole target $$(( $$(date +%s) - start )) s"; exit $$status

# the power report comes first, so that its failure shows before the long sign-off run
signoff-2: gds views $(POWER_LOAD_VCD) $(POWER_LOAD_WINDOW) $(POWER_IDLE_VCD) $(POWER_IDLE_WINDOW)
	@status=0; start=$$(date +%s); \
	  $(MAKE) --no-print-directory power-ratio || status=1; \
	  signoff run $(R2_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/emb_slice_2 || status=1; \
	  echo "signoff: release 2.0 sign-off run $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k own-checks clock-slew recovery check-spares || status=1; \
	  echo "signoff: release 2.0 own checks $$(( $$(date +%s) - start )) s"; exit $$status
