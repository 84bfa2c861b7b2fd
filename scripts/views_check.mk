FLOW_BUILD ?= build/flow
VIEWS_BUILD ?= build/views
VIEWS_CHECK_BUILD ?= build/views_check
VIEWS_CHECK_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_CHECK_SPEF ?= $(FLOW_BUILD)/6_final.spef
VIEWS_CHECK_FILES := emb_slice.lef emb_slice_SS.lib emb_slice_TT.lib emb_slice_FF.lib emb_slice.v emb_slice.spef \
  emb_slice_func.sdc emb_slice_shift.sdc
VIEWS_CHECK_ENV = VIEWS_DIR=$(VIEWS_BUILD) VIEWS_CHECK_WORK=$(VIEWS_CHECK_BUILD) VIEWS_CHECK_DB=$(VIEWS_CHECK_DB) \
  VIEWS_CHECK_SPEF=$(VIEWS_CHECK_SPEF) FLOW_BUILD=$(FLOW_BUILD) TMPDIR=/tmp

.PHONY: views-check

# no prerequisites, so that the views are read as they are and no flow stage is started
# every session runs, and any of them failing fails the target
views-check:
	@mkdir -p $(VIEWS_CHECK_BUILD)
	@status=0; \
	for file in $(VIEWS_CHECK_FILES); do \
	  test -s $(VIEWS_BUILD)/$$file || { echo "views-check: $(VIEWS_BUILD)/$$file is missing"; status=1; }; \
	done; \
	test -s $(VIEWS_CHECK_DB) || { echo "views-check: $(VIEWS_CHECK_DB) is missing"; status=1; }; \
	run() { \
	  log=$(VIEWS_CHECK_BUILD)/$$1.log; shift; \
	  env $(VIEWS_CHECK_ENV) "$$@" > $$log 2>&1; code=$$?; \
	  grep -E "^(pass|FAIL|Error|lef|liberty|spef|sdc)" $$log; \
	  if [ $$code -ne 0 ]; then echo "views-check: $$log ends with status $$code"; status=1; fi; \
	}; \
	run lef VIEWS_CHECK=lef openroad -no_init -no_splash -exit -threads 3 scripts/read_views.tcl; \
	for corner in SS TT FF; do \
	  run lib_$$corner VIEWS_CHECK=liberty VIEWS_CHECK_CORNER=$$corner openroad -no_init -no_splash -exit -threads 3 scripts/read_views.tcl; \
	done; \
	for mode in func shift; do \
	  run sdc_$$mode VIEWS_CHECK=netlist VIEWS_CHECK_MODE=$$mode sta -no_init -no_splash -exit -threads 3 scripts/read_views.tcl; \
	done; \
	exit $$status
