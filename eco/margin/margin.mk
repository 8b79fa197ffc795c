# mct margin ECO: hold margin for chip-level timing, on the wraps ECO's routed database

MARGIN_BUILD ?= build/margin
MARGIN_ODB = $(FLOW_BUILD)/margin.odb
MARGIN_GDS = $(FLOW_BUILD)/margin.gds
MARGIN_REFERENCE = $(MARGIN_BUILD)/reference
MARGIN_THREADS = 8

# The sign-off of the start database that the stage's timing must agree with, one configuration a grade
MARGIN_REFERENCE_GRADES = mct_wraps mct_1100_wraps
MARGIN_MODES = func shift
MARGIN_CORNERS = SS FF
MARGIN_REFERENCE_TABLES = $(foreach grade,$(MARGIN_REFERENCE_GRADES),$(foreach mode,$(MARGIN_MODES),\
  $(foreach corner,$(MARGIN_CORNERS),$(MARGIN_REFERENCE)/$(grade)/timing/$(mode)/$(corner)/sta.tsv)))

# Every hold endpoint at or above 7 ps at sign-off: the 6 ps of flat-timing loss seen on this kit and 1 ps for
# drift and round-off. The stage's timing must agree with the sign-off's within 0.5 ps at every endpoint below
# 12 ps, and the worst difference found there is added to the target. At most three rounds.
export MARGIN_TARGET_PS = 7.0
export MARGIN_AGREE_PS = 0.5
export MARGIN_WATCH_PS = 12
export MARGIN_ROUNDS = 3
MARGIN_SETTINGS = MARGIN_TARGET_PS MARGIN_AGREE_PS MARGIN_WATCH_PS MARGIN_ROUNDS HOLD_DELAY_CELLS MACRO_HALO \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_TRUNK_LAYERS RCX_RULES PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES
MARGIN_SCRIPTS = eco/margin/margin.sh eco/margin/extract.tcl eco/margin/timing.tcl eco/margin/repair.tcl \
  eco/margin/slack_tables.py eco/margin/net_diff.py eco/wraps/route.tcl scripts/timing_session.tcl flow/scripts/load.tcl \
  flow/constraints/mct.sdc flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/scan.sdc

.PHONY: margin margin-reference margin-correlation-fault

margin: $(MARGIN_ODB) $(MARGIN_GDS)
margin-reference: $(MARGIN_REFERENCE)/reference.hash

# The sign-off's slack of the start database, by the sign-off command's own run of its slack check in each grade
$(MARGIN_REFERENCE)/inputs.hash: $(WRAPS_ODB) FORCE
	+@$(FLOW_STAMP) $@ $(WRAPS_ODB) $(foreach grade,$(MARGIN_REFERENCE_GRADES),signoff/$(grade).toml) signoff/mct_common.toml \
	  signoff/mct_wraps_common.toml signoff/mct.limits.toml signoff/mct_1100.limits.toml flow/constraints/mct.sdc \
	  flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/scan.sdc

$(MARGIN_REFERENCE)/reference.hash: $(MARGIN_REFERENCE)/inputs.hash
	@for grade in $(MARGIN_REFERENCE_GRADES); do \
	  echo "margin: sign-off's slack of $(WRAPS_ODB) under signoff/$$grade.toml"; \
	  signoff run signoff/$$grade.toml -j $(SIGNOFF_CORES) --only slack --out $(MARGIN_REFERENCE)/$$grade \
	    > $(MARGIN_REFERENCE)/$$grade.log 2>&1 || { tail -20 $(MARGIN_REFERENCE)/$$grade.log; exit 1; }; \
	  grep -e '^PASS' -e '^FAIL' -e '^figures' $(MARGIN_REFERENCE)/$$grade.log; \
	done
	@for table in $(MARGIN_REFERENCE_TABLES); do \
	  test -s $$table || { echo "margin: FAIL the sign-off wrote no $$table"; exit 1; }; \
	done
	@sha256sum $(MARGIN_REFERENCE_TABLES) > $@

# Correlation, repair rounds, extraction and timing; the last round's database is the margin database
$(MARGIN_BUILD)/margin.hash: $(WRAPS_ODB) $(MARGIN_REFERENCE)/reference.hash $(FLOW_VARS) FORCE
	+@$(FLOW_STAMP) --settings $(FLOW_VARS) --read "$(MARGIN_SETTINGS)" $@ $(MARGIN_SCRIPTS) $(WRAPS_ODB) \
	  $(MARGIN_REFERENCE_TABLES)

$(MARGIN_ODB): $(MARGIN_BUILD)/margin.hash
	@echo "flow: margin"
	@mkdir -p $(FLOW_BUILD)/logs
	@set -a; . $(FLOW_VARS); set +a; export FLOW_BUILD=$(FLOW_BUILD) MARGIN_BUILD=$(MARGIN_BUILD) MARGIN_START=$(WRAPS_ODB) \
	  MARGIN_REFERENCE=$(MARGIN_REFERENCE) MARGIN_THREADS=$(MARGIN_THREADS) PYTHON=$(PYTHON) \
	  MARGIN_GRADES="$(foreach grade,$(MARGIN_REFERENCE_GRADES),$(grade):$(call grade_period,$(grade)))"; \
	  eco/margin/margin.sh 2>&1 | tee $(FLOW_BUILD)/logs/margin.log | grep --line-buffered '^margin:'; \
	  test $${PIPESTATUS[0]} -eq 0
	@result=$$(cat $(MARGIN_BUILD)/result.txt); folder=$$(dirname $$result); \
	  test "$$result" != "$(WRAPS_ODB)" || { echo "margin: FAIL no endpoint was repaired"; exit 1; }; \
	  cp $$folder/routed.def $(FLOW_BUILD)/margin.def; cp $$folder/margin.v $(FLOW_BUILD)/margin.v; \
	  mkdir -p $(FLOW_BUILD)/spef; cp $$folder/wires.spef $(FLOW_BUILD)/spef/margin.spef; cp $$result $@; \
	  echo "margin: wrote $@ from $$result"
$(FLOW_BUILD)/margin.def $(FLOW_BUILD)/margin.v: $(MARGIN_ODB)

# Show that the correlation fails on a bad input: the stage's slow-corner tables against the sign-off's fast ones
margin-correlation-fault: $(MARGIN_ODB)
	@pairs=""; for grade in $(MARGIN_REFERENCE_GRADES); do for mode in $(MARGIN_MODES); do \
	  pairs="$$pairs --pair $$grade:$$mode:FF=$(MARGIN_BUILD)/round0/timing/$${grade}_$${mode}_SS.tsv,$(MARGIN_REFERENCE)/$$grade/timing/$$mode/FF/sta.tsv"; \
	done; done; \
	if $(PYTHON) eco/margin/slack_tables.py correlate $$pairs --watch-ps $(MARGIN_WATCH_PS) --allowed-ps $(MARGIN_AGREE_PS) \
	    --out $(MARGIN_BUILD)/fault_correlation.tsv --worst $(MARGIN_BUILD)/fault_difference.txt > $(MARGIN_BUILD)/fault.log 2>&1; then \
	  echo "margin-correlation-fault: FAIL the correlation passed slow tables against fast ones"; exit 1; fi; \
	grep -q "margin: FAIL" $(MARGIN_BUILD)/fault.log || { echo "margin-correlation-fault: FAIL no verdict"; exit 1; }; \
	grep "margin: FAIL" $(MARGIN_BUILD)/fault.log; \
	echo "margin-correlation-fault: the correlation fails on slow tables against the sign-off's fast ones, as it must"
