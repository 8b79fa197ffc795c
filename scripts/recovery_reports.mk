# mct reports on the scan links, memory inputs and ingress ports of a routed database

# These targets take no GRADE. They time the flow's grade, 1.1 GHz, at its period and with its sign-off's parasitics.
# A REPORT_SPEF_DIR given on the command line or in the environment replaces that folder, but the default of
# reports.mk does not, because it names the folder of a GRADE.
RECOVERY_GRADE ?= mct_1100
RECOVERY_PERIOD_PS = $(call grade_period,$(RECOVERY_GRADE))
RECOVERY_SPEF_DIR = $(if $(filter command line environment override,$(origin REPORT_SPEF_DIR)),$(REPORT_SPEF_DIR),$(SIGNOFF_ROOT)/$(RECOVERY_GRADE)/parasitics)
RECOVERY_THREADS = 2
REPORT_RUN ?=
SCAN_LINKS_DIR ?= $(REPORT_ROOT)/scan_links
MEMORY_INPUTS_DIR ?= $(REPORT_ROOT)/memory_inputs

# Session environment: the flow's settings, the grade's period, then the inputs of the reports
recovery_env = test -s $(FLOW_VARS) || { echo "$(1): FAIL no flow settings $(FLOW_VARS)"; exit 1; }; \
  set -a; . $(FLOW_VARS); set +a; export CORE_CLK_PERIOD_PS=$(RECOVERY_PERIOD_PS); \
  echo "$(1): $(RECOVERY_GRADE) at $(RECOVERY_PERIOD_PS) ps, $(REPORT_ODB), $(RECOVERY_SPEF_DIR)"; \
  export REPORT_ODB=$(REPORT_ODB) REPORT_SPEF_DIR=$(RECOVERY_SPEF_DIR) REPORT_RUN=$(REPORT_RUN)
RECOVERY_OPENROAD = openroad -exit -no_init -threads $(RECOVERY_THREADS)

.PHONY: scan-links memory-inputs

# Every scan link with its length, units, hold buffers and clock arrivals, in shift mode at FF
scan-links:
	@$(call recovery_env,scanlinks); mkdir -p $(SCAN_LINKS_DIR); rm -f $(SCAN_LINKS_DIR)/scan_links.txt $(SCAN_LINKS_DIR)/scan_links.tsv; \
	export SCAN_LINKS_DIR=$(SCAN_LINKS_DIR) SCAN_CHAINS_FILE=$(SCAN_CHAINS_FILE) REPORT_BUILD=$(SCAN_LINKS_DIR); \
	$(RECOVERY_OPENROAD) scripts/scan_links.tcl 2>&1 | tee $(SCAN_LINKS_DIR)/scan_links.log \
	  | grep --line-buffered -e '^scanlinks:' -e 'Error'; \
	[ $${PIPESTATUS[0]} -eq 0 ] || { echo "scanlinks: FAIL, log $(SCAN_LINKS_DIR)/scan_links.log"; exit 1; }

# Memory input pins and ingress ports: hold at FF first, then setup at SS, which writes the report
memory-inputs:
	@$(call recovery_env,memory); mkdir -p $(MEMORY_INPUTS_DIR); rm -f $(MEMORY_INPUTS_DIR)/*.tsv $(MEMORY_INPUTS_DIR)/*.txt; \
	export MEMORY_INPUTS_DIR=$(MEMORY_INPUTS_DIR) REPORT_BUILD=$(MEMORY_INPUTS_DIR); \
	for corner in FF SS; do \
	  MEMORY_CORNER=$$corner $(RECOVERY_OPENROAD) scripts/memory_inputs.tcl 2>&1 | tee $(MEMORY_INPUTS_DIR)/memory_$$corner.log \
	    | grep --line-buffered -e '^memory:' -e 'Error'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "memory: FAIL corner $$corner, log $(MEMORY_INPUTS_DIR)/memory_$$corner.log"; exit 1; }; \
	done
