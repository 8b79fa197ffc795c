# mct hand-off folder and committed views

HANDOFF_ODB ?= $(ECO_ODB)
HANDOFF_GDS ?= $(ECO_GDS)
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_SIGNOFF ?= $(SIGNOFF_ROOT)/$(GRADE)
HANDOFF_RUN ?= r19
VIEWS_ODB ?= $(HANDOFF_ODB)
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_THREADS = 4
VIEWS_CORNERS = SS TT FF

# Resolved constraints: the functional mode of each grade at its period (GRADE_func.sdc), and the shift mode,
# which runs at 10 ns in every grade
VIEWS_SDC_FILES = $(foreach grade,$(GRADES),$(grade)_func.sdc) mct_shift.sdc

# Liberty views, one set for every grade: the views do not depend on the functional period (two builds at
# 1000 and 909 ps are equal), so they are written at the period of the first grade
VIEWS_LIB_PERIOD_PS ?= $(call grade_period,$(firstword $(GRADES)))
VIEWS_LIB_FILES = $(foreach corner,$(VIEWS_CORNERS),mct_$(corner).lib)
VIEWS_FILES = mct.lef $(VIEWS_SDC_FILES) $(VIEWS_LIB_FILES)

# The views check of each grade, in a folder of its own
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check/$(GRADE)
VIEWS_CHECK_LIB ?= $(VIEWS_DIR)/mct_SS.lib

# One OpenROAD session for a step of the views: step, log name, functional period (none: the flow's settings),
# and the constraints file to write
VIEWS_SESSION = mkdir -p $(VIEWS_DIR)/logs; set -a; . $(FLOW_VARS); set +a; export FLOW_BUILD=$(FLOW_BUILD) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_SDC=$(4) $(if $(3),CORE_CLK_PERIOD_PS=$(3)); \
  VIEWS_STEP=$(1) openroad -exit -no_init -threads $(VIEWS_THREADS) flow/scripts/handoff.tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
  || (grep -v -e read_liberty -e STA-1212 -e STA-1140 $(VIEWS_DIR)/logs/$(2).log | tail -30; exit 1)

.PHONY: handoff handoff-folder views views-check views-fault

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))

# Constraints and grade periods that the views read, stamped by content with the database, since a checkout's file
# dates say nothing about a build folder that another checkout made
VIEWS_CONSTRAINTS = $(addprefix flow/constraints/,mct.sdc scan.sdc func.sdc shift.sdc) $(foreach grade,$(GRADES),signoff/$(grade).toml)

# Stamp the database by content and never name it as a prerequisite, so that a change to the flow's inputs
# cannot rebuild the signed-off database from here
$(VIEWS_DIR)/views.hash: $(FLOW_VARS) FORCE
	+@VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC= VIEWS_STEP=abstract $(FLOW_STAMP) --settings $(FLOW_VARS) \
	  $@ $(VIEWS_ODB) flow/scripts/handoff.tcl flow/scripts/load.tcl $(VIEWS_CONSTRAINTS)

# Abstract, netlist and extraction from the signed-off database
$(VIEWS_DIR)/mct.lef: $(VIEWS_DIR)/views.hash
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: abstract, netlist and parasitics from $(VIEWS_ODB)"
	@$(call VIEWS_SESSION,abstract,abstract,,)
$(VIEWS_DIR)/work/mct.v $(VIEWS_DIR)/work/mct.spef: $(VIEWS_DIR)/mct.lef

# Constraints of each mode as resolved on the routed tree: shift once, the functional mode once for each grade
# at the period of its configuration
VIEWS_SDC_INPUTS = $(VIEWS_DIR)/views.hash $(VIEWS_DIR)/work/mct.spef
$(VIEWS_DIR)/mct_shift.sdc: $(VIEWS_SDC_INPUTS)
	@echo "views: shift constraints on the routed tree"
	@$(call VIEWS_SESSION,shift,mct_shift,,$@)

define views_func_sdc
$$(VIEWS_DIR)/$(1)_func.sdc: $$(VIEWS_SDC_INPUTS)
	@echo "views: functional constraints of grade $(1) at $$(call grade_period,$(1)) ps on the routed tree"
	@$$(call VIEWS_SESSION,func,$(1)_func,$$(call grade_period,$(1)),$$@)
endef
$(foreach grade,$(GRADES),$(eval $(call views_func_sdc,$(grade))))

# Liberty view, one session a corner
$(VIEWS_DIR)/mct_%.lib: $(VIEWS_SDC_INPUTS)
	@echo "views: Liberty view at $*, core_clk at $(VIEWS_LIB_PERIOD_PS) ps"
	@$(call VIEWS_SESSION,$*,$*,$(VIEWS_LIB_PERIOD_PS),)

ifneq ($(GRADE),)
# Port paths at SS in the grade's sign-off database, parasitics and resolved constraints, recorded once for each
# sign-off run, with the sign-off's own records of the port paths beside them
VIEWS_PORTS = $(VIEWS_CHECK_DIR)/ports_SS.tsv
VIEWS_RECORDS = $(VIEWS_CHECK_DIR)/signoff_SS.tsv
$(VIEWS_CHECK_DIR)/ports.hash: FORCE
	@$(FLOW_STAMP) $@ $(HANDOFF_SIGNOFF)/report.json flow/scripts/handoff_ports.tcl

$(VIEWS_PORTS): $(VIEWS_CHECK_DIR)/ports.hash
	@echo "views-check: port paths at SS in the setting of $(HANDOFF_SIGNOFF), grade $(GRADE) at $(GRADE_PERIOD_PS) ps"
	@set -a; . $(FLOW_VARS); set +a; export PORTS_ODB=$(HANDOFF_SIGNOFF)/layout/final.odb PORTS_SPEF=$(HANDOFF_SIGNOFF)/parasitics/SS.spef \
	  PORTS_SDC=$(HANDOFF_SIGNOFF)/timing/func/SS/effective.sdc PORTS_TABLE=$@.part; \
	  openroad -exit -no_init -threads $(VIEWS_THREADS) flow/scripts/handoff_ports.tcl > $(VIEWS_CHECK_DIR)/ports_SS.log 2>&1 \
	  || (grep -v -e read_liberty -e STA-1212 -e STA-1140 $(VIEWS_CHECK_DIR)/ports_SS.log | tail -30; echo "views-check: FAIL port session"; exit 1)
	@awk -F'\t' '($$1 == "sdc" && ($$2 == "set_load" || $$2 == "set_clock_uncertainty")) || \
	  ($$1 == "slack" && $$2 == "max" && ($$3 == "output setup" || $$7 !~ /\//))' \
	  $(HANDOFF_SIGNOFF)/timing/func/SS/sta.tsv > $(VIEWS_RECORDS)
	@mv $@.part $@

# Liberty view at SS against those port paths, which must be timed at the grade's period
views-check: $(VIEWS_PORTS)
	@test -s $(VIEWS_CHECK_LIB) || { echo "views-check: FAIL no Liberty view $(VIEWS_CHECK_LIB)"; exit 1; }
	@$(PYTHON) scripts/handoff_notes.py --odb $(VIEWS_ODB) --gds $(HANDOFF_GDS) --signoff $(GRADE)=$(HANDOFF_SIGNOFF)
	@$(PYTHON) scripts/liberty_ports.py --liberty $(VIEWS_CHECK_LIB) --ports $(VIEWS_PORTS) --signoff $(VIEWS_RECORDS) \
	  --period-ps $(GRADE_PERIOD_PS)

# Show once for each grade that the check fails on a view that carries the clock port's driving cell
VIEWS_FAULT_LIB = $(VIEWS_CHECK_DIR)/mct_SS_driving_cell.lib
views-fault: $(VIEWS_PORTS)
	@$(PYTHON) tests/faults/liberty_clock_driver.py $(VIEWS_CHECK_LIB) $(VIEWS_FAULT_LIB)
	@if $(PYTHON) scripts/liberty_ports.py --liberty $(VIEWS_FAULT_LIB) --ports $(VIEWS_PORTS) --signoff $(VIEWS_RECORDS) \
	    --period-ps $(GRADE_PERIOD_PS) > $(VIEWS_CHECK_DIR)/fault.log 2>&1; then \
	  echo "views-fault: FAIL the check passed $(VIEWS_FAULT_LIB)"; exit 1; fi
	@grep -q "liberty-ports: FAIL the Liberty view does not match the port paths" $(VIEWS_CHECK_DIR)/fault.log \
	  || { echo "views-fault: FAIL the check stopped without its message"; tail -5 $(VIEWS_CHECK_DIR)/fault.log; exit 1; }
	@echo "views-fault: grade $(GRADE): the check fails on the view with 30 ps of driving cell, as it must"
endif

# Hand-off folder of every grade: views, layout, netlist, parasitics, constraints, and for each grade its timing
# reports (REPORT_ROOT/GRADE/timing), sign-off report, power and IR, then notes and manifest. HANDOFF_RUN names
# the run of the database in the notes. handoff builds the views and every grade's timing reports first;
# handoff-folder takes the timing reports as they are, after make reports.
HANDOFF_SIGNOFFS = $(foreach grade,$(GRADES),--signoff $(grade)=$(SIGNOFF_ROOT)/$(grade))
handoff: views timing-reports
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-folder

handoff-folder: views
	@echo "handoff: assembling $(HANDOFF_DIR) for the grades $(GRADES)"
	@$(PYTHON) scripts/handoff_notes.py --reports --odb $(HANDOFF_ODB) --gds $(HANDOFF_GDS) $(HANDOFF_SIGNOFFS)
	@for grade in $(GRADES); do \
	  test -s $(REPORT_ROOT)/$$grade/timing/summary.txt \
	    || { echo "handoff: FAIL no timing reports of grade $$grade in $(REPORT_ROOT)/$$grade/timing"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/timing $(HANDOFF_DIR)/power $(HANDOFF_DIR)/ir
	@cp $(HANDOFF_GDS) $(HANDOFF_DIR)/mct.gds
	@cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_DIR)/work/mct.v $(HANDOFF_DIR)/
	@for corner in $(VIEWS_CORNERS); do cp $(SIGNOFF_ROOT)/$(firstword $(GRADES))/parasitics/$$corner.spef $(HANDOFF_DIR)/mct_$$corner.spef; done
	@cp flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/mct.sdc flow/constraints/scan.sdc $(HANDOFF_DIR)/constraints/
	@for grade in $(GRADES); do \
	  signoff=$(SIGNOFF_ROOT)/$$grade; \
	  cp -r $(REPORT_ROOT)/$$grade/timing $(HANDOFF_DIR)/timing/$$grade \
	  && mkdir -p $(HANDOFF_DIR)/power/$$grade $(HANDOFF_DIR)/ir/$$grade \
	  && cp $$signoff/power/power.log $$signoff/power/instances.tsv $(HANDOFF_DIR)/power/$$grade/ \
	  && cp $$signoff/ir/VDD.log $$signoff/ir/VSS.log $$signoff/ir/VDD.voltage.csv $$signoff/ir/VSS.voltage.csv $(HANDOFF_DIR)/ir/$$grade/ \
	  && cp $$signoff/report.json $(HANDOFF_DIR)/signoff_report_$$grade.json || exit 1; \
	done
	@$(PYTHON) scripts/handoff_notes.py --reports --odb $(HANDOFF_ODB) --gds $(HANDOFF_GDS) $(HANDOFF_SIGNOFFS) \
	  --views-period-ps $(VIEWS_LIB_PERIOD_PS) --run $(HANDOFF_RUN) --out $(HANDOFF_DIR)/README.txt
	@$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR)
	@echo "handoff: $(HANDOFF_DIR) complete"

# Write the views of a release five times, each copy by its own make and OpenROAD processes in a process
# environment of its own (HOME as given, empty, missing or unset; 4, 1 or 8 threads), and require every copy to
# equal the others and the committed views byte for byte. VIEWS_REPEAT names the release: eco (release 1.2),
# wraps (release 1.3) or margin (release 1.4). The flow's settings are made once, ahead of the copies.
VIEWS_REPEAT ?= eco
VIEWS_REPEAT_DIR = $(FLOW_BUILD)/views_repeat/$(VIEWS_REPEAT)
VIEWS_REPEAT_ODB_eco = $(ECO_ODB)
VIEWS_REPEAT_GRADES_eco = $(GRADES)
VIEWS_REPEAT_COMMITTED_eco = views
VIEWS_REPEAT_ODB_wraps = $(WRAPS_ODB)
VIEWS_REPEAT_GRADES_wraps = $(WRAPS_GRADES)
VIEWS_REPEAT_COMMITTED_wraps = views/wraps
VIEWS_REPEAT_ODB_margin = $(MARGIN_ODB)
VIEWS_REPEAT_GRADES_margin = $(MARGIN_GRADES)
VIEWS_REPEAT_COMMITTED_margin = views/margin
VIEWS_REPEAT_ENV = 1:HOME=$$HOME:4 2:HOME=$$empty:4 3:HOME=/nonexistent:4 4:-u_HOME:1 5:HOME=$$empty:8
.PHONY: views-repeat
views-repeat: $(FLOW_VARS)
	@set -e; test -n "$(VIEWS_REPEAT_ODB_$(VIEWS_REPEAT))" || { echo "views-repeat: FAIL no release $(VIEWS_REPEAT)"; exit 1; }; \
	rm -rf $(VIEWS_REPEAT_DIR); mkdir -p $(VIEWS_REPEAT_DIR); empty=$$(mktemp -d); \
	echo "views-repeat: five copies of the views of $(VIEWS_REPEAT_ODB_$(VIEWS_REPEAT)) in $(VIEWS_REPEAT_DIR)"; \
	for entry in $(VIEWS_REPEAT_ENV); do \
	  IFS=: read copy setting threads <<< "$$entry"; \
	  ( env $${setting/_/ } $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(FLOW_VARS) views \
	      VIEWS_ODB=$(VIEWS_REPEAT_ODB_$(VIEWS_REPEAT)) GRADES="$(VIEWS_REPEAT_GRADES_$(VIEWS_REPEAT))" \
	      VIEWS_DIR=$(VIEWS_REPEAT_DIR)/$$copy VIEWS_THREADS=$$threads > $(VIEWS_REPEAT_DIR)/$$copy.log 2>&1 \
	    && echo "views-repeat: copy $$copy ($${setting/_/ }, $$threads threads) written" \
	    || { echo "views-repeat: FAIL copy $$copy"; tail -5 $(VIEWS_REPEAT_DIR)/$$copy.log; exit 1; } ) & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; rm -rf $$empty; \
	test $$status -eq 0 || { echo "views-repeat: FAIL a copy was not written"; exit 1; }; \
	$(PYTHON) scripts/views_repeat.py --label "views-repeat $(VIEWS_REPEAT)" --committed $(VIEWS_REPEAT_COMMITTED_$(VIEWS_REPEAT)) \
	  --copies $(addprefix $(VIEWS_REPEAT_DIR)/,1 2 3 4 5) \
	  --files mct.lef=views/mct.lef $(foreach grade,$(VIEWS_REPEAT_GRADES_$(VIEWS_REPEAT)),$(grade)_func.sdc) mct_shift.sdc $(VIEWS_LIB_FILES)
