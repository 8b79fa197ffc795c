# MCT engine build

SHELL := /bin/bash
.DEFAULT_GOAL := test
PYTHON ?= python3
SIGNOFF_CORES ?= 8

# Speed grades. One routed database is signed off by each grade's configuration signoff/GRADE.toml, at the
# functional period that its modes set (CORE_CLK_PERIOD_PS), into SIGNOFF_ROOT/GRADE. The targets of GRADE_TARGETS
# run for every grade, or for one with GRADE=NAME; GRADE reaches no flow stage, so no other target takes it.
GRADES = mct mct_1100
GRADE ?=
SIGNOFF_ROOT ?= build/signoff
GRADE_TARGETS = own-checks scan-shift clock-report loop-slack slvt-share timing-reports loop-table hold-report \
  reports views-check views-fault

# Functional period of a grade in ps, read once from its configuration; both of its modes must give the same
grade_period_read = $(shell $(PYTHON) -c 'import sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb")).get("mode", []); \
  periods = {str(mode.get("vars", {}).get("CORE_CLK_PERIOD_PS", "")) for mode in modes}; \
  print(periods.pop() if len(periods) == 1 else "")' signoff/$(1).toml 2>/dev/null)
grade_period = $(or $(GRADE_PERIOD_$(1)),$(eval GRADE_PERIOD_$(1) := $(call grade_period_read,$(1)))$(GRADE_PERIOD_$(1)), \
  $(error signoff/$(1).toml gives its modes no single CORE_CLK_PERIOD_PS))
GRADE_PERIOD_PS = $(call grade_period,$(GRADE))
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of the grades $(GRADES))
endif
ifneq ($(filter-out $(GRADE_TARGETS),$(or $(MAKECMDGOALS),$(.DEFAULT_GOAL))),)
$(error GRADE applies to $(GRADE_TARGETS) only; given to another target it would reach the flow's settings)
endif
endif

include flow/flow.mk
include flow/route.mk
include flow/handoff.mk
include scripts/own_checks.mk
include scripts/reports.mk
include scripts/recovery_reports.mk
include eco/wraps/sources.mk
include eco/wraps/wraps.mk
include eco/margin/margin.mk

.PHONY: test model cases bench mutants early early-ci fourstate signoff signoff-record signoff-release handoff clean

# Check the reference model
model:
	$(PYTHON) model/mct_model.py --selftest

# Regenerate the test cases and require them to match the committed ones
cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Run the testbench on the RTL
bench:
	signoff run signoff/mct.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

# Run the testbench, coverage and mutants
mutants:
	signoff run signoff/mct.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/mutants

# Judge constraints and taps on the placed database
early: place
	signoff run signoff/mct.toml -j $(SIGNOFF_CORES) --early build/flow/detail_place.odb --out build/signoff/early

# Judge constraints and taps on the database that CI places
early-ci: ci-flow
	signoff run signoff/mct.toml -j $(SIGNOFF_CORES) --early build/flow/scan_stitch.odb --out build/signoff/early-ci

# Four-state reset simulation
fourstate:
	scripts/fourstate.sh

# Release 1.3: the wraps ECO's database, signed off under its own grades, with its own views, reports and
# hand-off folder. These overrides reach only the submakes of the checks below, never a flow stage.
WRAPS_GRADES = mct_wraps mct_1100_wraps
WRAPS_RUN ?= r20
WRAPS_VIEWS_DIR = $(FLOW_BUILD)/views_wraps
WRAPS_SET = GRADES="$(WRAPS_GRADES)" VIEWS_ODB=$(WRAPS_ODB) VIEWS_DIR=$(WRAPS_VIEWS_DIR) HANDOFF_ODB=$(WRAPS_ODB) \
  HANDOFF_GDS=$(WRAPS_GDS) HANDOFF_DIR=$(FLOW_BUILD)/handoff_wraps HANDOFF_RUN=$(WRAPS_RUN) REPORT_ODB=$(WRAPS_ODB) \
  SCAN_CHAINS_FILE=$(WRAPS_SCAN_CHAINS)

# The checks of one release, as a shell fragment: its grades, database, netlist, scan chains, the overrides of
# its submakes, its four-state design description and the folder of that simulation. Every step runs and adds
# its name to $$failed when it fails.
define release_checks
for grade in $(1); do \
  echo "signoff: signoff run signoff/$$grade.toml into $(SIGNOFF_ROOT)/$$grade"; \
  signoff run signoff/$$grade.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_ROOT)/$$grade $(SIGNOFF_FLAGS) \
    || failed="$$failed signoff:$$grade"; \
done; \
for grade in $(1); do \
  $(SUBMAKE) own-checks GRADE=$$grade OWN_ODB=$(2) OWN_NETLIST=$(3) OWN_SPEF_DIR=$(SIGNOFF_ROOT)/$$grade/parasitics \
    SCAN_CHAINS_FILE=$(4) $(5) || failed="$$failed own-checks:$$grade"; \
  $(SUBMAKE) views-check GRADE=$$grade $(5) || failed="$$failed views-check:$$grade"; \
  $(SUBMAKE) views-fault GRADE=$$grade $(5) || failed="$$failed views-fault:$$grade"; \
done; \
$(SUBMAKE) reports $(5) || failed="$$failed reports:$(firstword $(1))"; \
$(SUBMAKE) handoff-folder $(5) || failed="$$failed handoff:$(firstword $(1))"; \
FOURSTATE_DESIGN=$(6) FOURSTATE_OUT=$(7) scripts/fourstate.sh || failed="$$failed fourstate:$(firstword $(1))"
endef

# Release 1.4: the margin ECO's database, signed off under its own grades with release 1.3's function, with its
# own views, reports and hand-off folder
MARGIN_GRADES = mct_margin mct_1100_margin
MARGIN_RUN ?= r22
MARGIN_VIEWS_DIR = $(FLOW_BUILD)/views_margin
MARGIN_SET = GRADES="$(MARGIN_GRADES)" VIEWS_ODB=$(MARGIN_ODB) VIEWS_DIR=$(MARGIN_VIEWS_DIR) HANDOFF_ODB=$(MARGIN_ODB) \
  HANDOFF_GDS=$(MARGIN_GDS) HANDOFF_DIR=$(FLOW_BUILD)/handoff_margin HANDOFF_RUN=$(MARGIN_RUN) REPORT_ODB=$(MARGIN_ODB) \
  SCAN_CHAINS_FILE=$(WRAPS_SCAN_CHAINS)

# Build release 1.2's database and views, the wraps ECO's database and the margin ECO's database, then for each
# release: the whole sign-off of each grade on its database, one after the other, then for each grade the
# project's own checks at its period and the check of the Liberty view against its port paths, then the reports
# of every grade, the hand-off folder and the four-state simulation. The ECOs' views are built before their
# sign-off, which compares them with the committed ones. Every step runs; the target fails if a verdict or a
# check failed. The flags are set per target, because a variable given on make's command line reaches the flow's
# settings and would rerun every stage.
signoff-record: SIGNOFF_FLAGS = --record
signoff-release: SIGNOFF_FLAGS = --release
signoff signoff-record signoff-release: eco views wraps margin
	@failed=""; \
	echo "signoff: release 1.2, $(ECO_ODB)"; \
	$(call release_checks,$(GRADES),$(ECO_ODB),$(FLOW_BUILD)/eco.v,$(FLOW_BUILD)/scan_chains_cts.txt,,design.json,build/fourstate); \
	echo "signoff: release 1.3, $(WRAPS_ODB)"; \
	$(SUBMAKE) views $(WRAPS_SET) || failed="$$failed views:wraps"; \
	$(call release_checks,$(WRAPS_GRADES),$(WRAPS_ODB),$(FLOW_BUILD)/wraps.v,$(WRAPS_SCAN_CHAINS),$(WRAPS_SET),eco/wraps/design.json,build/fourstate_wraps); \
	echo "signoff: release 1.4, $(MARGIN_ODB)"; \
	$(SUBMAKE) views $(MARGIN_SET) || failed="$$failed views:margin"; \
	$(SUBMAKE) margin-views-ports || failed="$$failed margin-views-ports"; \
	$(call release_checks,$(MARGIN_GRADES),$(MARGIN_ODB),$(FLOW_BUILD)/margin.v,$(WRAPS_SCAN_CHAINS),$(MARGIN_SET),eco/wraps/design.json,build/fourstate_margin); \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS $(GRADES) $(WRAPS_GRADES) $(MARGIN_GRADES), own checks, views checks, reports, hand-off folders and four-state simulations"

# Views of the ECOs' databases, which their sign-off compares with views/wraps and views/margin
.PHONY: wraps-views margin-views margin-views-ports
wraps-views: wraps
	@$(SUBMAKE) views $(WRAPS_SET)
margin-views: margin
	@$(SUBMAKE) views $(MARGIN_SET)

# The margin ECO changes nothing at the ports: its Liberty views' port arcs must equal release 1.3's within 0.1 ps
margin-views-ports:
	@for corner in $(VIEWS_CORNERS); do \
	  $(PYTHON) scripts/liberty_compare.py --reference views/wraps/mct_$$corner.lib --view $(MARGIN_VIEWS_DIR)/mct_$$corner.lib \
	    --tolerance-ps 0.1 --label "margin-views-ports $$corner" || exit 1; \
	done

# Targets of one grade, run for every grade when GRADE is not given; each grade runs even if another failed
ifeq ($(GRADE),)
.PHONY: $(GRADE_TARGETS)
$(GRADE_TARGETS):
	@status=0; \
	for grade in $(GRADES); do \
	  echo "grade $$grade: $@"; \
	  $(SUBMAKE) $@ GRADE=$$grade || status=1; \
	done; \
	exit $$status
endif

# Run everything that CI runs
test:
	bash scripts/run_tests.sh

clean:
	rm -rf build/*
