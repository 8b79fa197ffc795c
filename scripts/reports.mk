# mct timing reports on a routed database, one speed grade at a time (GRADE; the Makefile runs every grade when
# it is not given), at that grade's functional period with its sign-off's parasitics, into a folder of its own

REPORT_ODB ?= $(ECO_ODB)
REPORT_SPEF_DIR ?= $(SIGNOFF_ROOT)/$(GRADE)/parasitics
REPORT_ROOT ?= build/reports
REPORT_BUILD ?= $(REPORT_ROOT)/$(GRADE)
REPORT_DIR ?= $(REPORT_BUILD)/timing
REPORT_WORK = $(REPORT_BUILD)/work
REPORT_LOGS = $(REPORT_BUILD)/logs
REPORT_SESSIONS = func_SS func_TT func_FF shift_SS shift_FF
REPORT_PATHS ?= 3
REPORT_THREADS = 4
REPORT_LANES = 8
HOLD_DIR ?= $(REPORT_BUILD)/hold
HOLD_PATHS ?= 20

# Session environment: the flow's settings, then the grade's functional period, which the flow's settings give
# as the flow's own, then the inputs of the reports
REPORT_ENV = test -s $(FLOW_VARS) || { echo "timing: FAIL no flow settings $(FLOW_VARS)"; exit 1; }; \
  set -a; . $(FLOW_VARS); set +a; export CORE_CLK_PERIOD_PS=$(GRADE_PERIOD_PS); \
  echo "reports: grade $(GRADE) at $(GRADE_PERIOD_PS) ps, $(REPORT_ODB), $(REPORT_SPEF_DIR), into $(REPORT_BUILD)"; \
  mkdir -p $(REPORT_LOGS) $(REPORT_DIR) $(REPORT_WORK); \
  export REPORT_ODB=$(REPORT_ODB) REPORT_SPEF_DIR=$(REPORT_SPEF_DIR) REPORT_BUILD=$(REPORT_BUILD) \
    REPORT_DIR=$(REPORT_DIR) REPORT_WORK=$(REPORT_WORK) REPORT_PATHS=$(REPORT_PATHS)
REPORT_OPENROAD = openroad -exit -no_init -threads $(REPORT_THREADS)

.PHONY: timing-reports loop-table hold-report reports

ifneq ($(GRADE),)
# Worst paths of every path group, one session a mode and corner, then the summary
timing-reports:
	@$(REPORT_ENV); rm -f $(REPORT_DIR)/summary.txt; status=0; \
	for session in $(REPORT_SESSIONS); do \
	  REPORT_MODE=$${session%_*} REPORT_CORNER=$${session#*_} $(REPORT_OPENROAD) scripts/timing_reports.tcl 2>&1 \
	    | tee $(REPORT_LOGS)/timing_$$session.log | grep --line-buffered -e '^timing:' -e 'Error'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "timing: FAIL session $$session, log $(REPORT_LOGS)/timing_$$session.log"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	$(PYTHON) scripts/timing_summary.py --report-dir $(REPORT_DIR) --work $(REPORT_WORK) --sessions $(REPORT_SESSIONS) \
	  --odb $(REPORT_ODB) --spef-dir $(REPORT_SPEF_DIR) --grade $(GRADE) --period-ps $(GRADE_PERIOD_PS)

# Accumulate-loop slack of every lane at SS and FF, one session a corner
loop-table:
	@$(REPORT_ENV); mkdir -p $(REPORT_BUILD)/lanes; status=0; \
	for corner in SS FF; do \
	  OWN_ODB=$(REPORT_ODB) OWN_SPEF_DIR=$(REPORT_SPEF_DIR) OWN_SDC=flow/constraints/func.sdc LOOP_CORNERS=$$corner \
	    LOOP_TABLE=$(REPORT_BUILD)/lanes/$$corner.tsv $(REPORT_OPENROAD) scripts/loop_slack.tcl 2>&1 \
	    | tee $(REPORT_LOGS)/loop_$$corner.log | grep --line-buffered -e '^loop:' -e 'Error'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	$(PYTHON) scripts/timing_lanes.py --table SS=$(REPORT_BUILD)/lanes/SS.tsv --table FF=$(REPORT_BUILD)/lanes/FF.tsv \
	  --lanes $(REPORT_LANES) --odb $(REPORT_ODB) --spef-dir $(REPORT_SPEF_DIR) --grade $(GRADE) --period-ps $(GRADE_PERIOD_PS) \
	  --out $(REPORT_BUILD)/lanes/lanes.txt || status=1; \
	exit $$status

# Worst hold paths at FF in both modes, and the hold buffers by path class
hold-report:
	@$(REPORT_ENV); mkdir -p $(HOLD_DIR); rm -f $(HOLD_DIR)/hold_buffers.txt $(HOLD_DIR)/*_FF_worst.txt $(HOLD_DIR)/*_FF_paths.rpt; status=0; \
	for mode in func shift; do \
	  HOLD_MODE=$$mode HOLD_CORNER=FF HOLD_PATHS=$(HOLD_PATHS) HOLD_DIR=$(HOLD_DIR) HOLD_BUFFERS=$$([ $$mode = func ] && echo 1 || echo 0) \
	    SCAN_CHAINS_FILE=$(SCAN_CHAINS_FILE) $(REPORT_OPENROAD) scripts/hold_report.tcl 2>&1 \
	    | tee $(REPORT_LOGS)/hold_$$mode.log | grep --line-buffered -e '^hold:' -e 'Error'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "hold: FAIL mode $$mode, log $(REPORT_LOGS)/hold_$$mode.log"; status=1; }; \
	done; \
	exit $$status

# All three reports
reports:
	@status=0; \
	for target in timing-reports loop-table hold-report; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status
endif

# Setup slack of every endpoint at SS at the flow's period, counted below 0, 25, 50 and 91 ps, on a placed
# database with placement estimates or on a routed one with a grade's SPEF
ENDPOINT_ODB ?= $(FLOW_BUILD)/detail_place.odb
ENDPOINT_PARASITICS ?= placement
ENDPOINT_OUT ?= $(REPORT_ROOT)/endpoints.txt
.PHONY: endpoints
endpoints: $(FLOW_VARS)
	@mkdir -p $(dir $(ENDPOINT_OUT))
	@set -a; . $(FLOW_VARS); set +a; export ENDPOINT_ODB=$(ENDPOINT_ODB) ENDPOINT_PARASITICS=$(ENDPOINT_PARASITICS) \
	  ENDPOINT_OUT=$(ENDPOINT_OUT); openroad -exit -no_init -threads $(REPORT_THREADS) scripts/endpoint_slack.tcl 2>&1 \
	  | tee $(ENDPOINT_OUT:.txt=.log) | grep --line-buffered -e '^endpoints:' -e 'Error'; exit $${PIPESTATUS[0]}

# Hold slack at FF per endpoint after each stage's repair, against the sign-off extraction, and the loss from
# stage to stage; two sessions at a time, then the tables
HOLD_STAGES_FLOW ?= $(FLOW_BUILD)
HOLD_STAGES_SPEF ?= $(SIGNOFF_ROOT)/mct_1100/parasitics/FF.spef
HOLD_STAGES_REPORT ?= $(dir $(patsubst %/,%,$(dir $(HOLD_STAGES_SPEF))))report.json
HOLD_STAGES_OUT ?= $(REPORT_ROOT)/hold_stages.txt
HOLD_STAGES_WORK ?= $(REPORT_ROOT)/hold_stages
HOLD_STAGES_RUN ?= $(HOLD_STAGES_FLOW)
HOLD_STAGES_THREADS ?= 2
HOLD_STAGES_SESSIONS = eco,final global_route,detail_route cts,func shift
.PHONY: hold-stages
hold-stages:
	@test -s $(HOLD_STAGES_FLOW)/vars.sh || { echo "holdstages: FAIL no flow settings $(HOLD_STAGES_FLOW)/vars.sh"; exit 1; }; \
	set -a; . $(HOLD_STAGES_FLOW)/vars.sh; set +a; \
	export CORE_CLK_PERIOD_PS=909 SDC_FILE=$(CURDIR)/flow/constraints/mct.sdc SCAN_SDC_FILE=$(CURDIR)/flow/constraints/scan.sdc \
	  HOLD_STAGES_FLOW=$(HOLD_STAGES_FLOW) HOLD_STAGES_SPEF=$(HOLD_STAGES_SPEF) HOLD_STAGES_WORK=$(HOLD_STAGES_WORK); \
	mkdir -p $(HOLD_STAGES_WORK)/logs; rm -f $(HOLD_STAGES_WORK)/*.tsv $(HOLD_STAGES_WORK)/*.txt; status=0; \
	for batch in $(HOLD_STAGES_SESSIONS); do \
	  for stage in $${batch//,/ }; do \
	    echo "holdstages: session $$stage, log $(HOLD_STAGES_WORK)/logs/$$stage.log"; \
	    HOLD_STAGE=$$stage openroad -exit -no_init -threads $(HOLD_STAGES_THREADS) scripts/hold_stages.tcl \
	      > $(HOLD_STAGES_WORK)/logs/$$stage.log 2>&1 & \
	  done; \
	  for stage in $${batch//,/ }; do \
	    wait -n || status=1; \
	  done; \
	  for stage in $${batch//,/ }; do \
	    grep -h -e '^holdstages:' -e 'Error' $(HOLD_STAGES_WORK)/logs/$$stage.log; \
	  done; \
	done; \
	[ $$status -eq 0 ] || { echo "holdstages: FAIL a session failed, logs in $(HOLD_STAGES_WORK)/logs"; exit 1; }; \
	$(PYTHON) scripts/hold_stages.py --work $(HOLD_STAGES_WORK) --flow $(HOLD_STAGES_FLOW) --spef $(HOLD_STAGES_SPEF) \
	  --report $(HOLD_STAGES_REPORT) --run $(HOLD_STAGES_RUN) --out $(HOLD_STAGES_OUT)
