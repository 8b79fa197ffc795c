# mct wraps ECO on the released database

WRAPS_BUILD ?= build/wraps
WRAPS_SRC = $(WRAPS_BUILD)/src
WRAPS_SYNTH = $(WRAPS_BUILD)/synth
WRAPS_NETLIST = $(WRAPS_SYNTH)/results/asap7/mct/base/1_2_yosys.v
WRAPS_ODB = $(FLOW_BUILD)/wraps.odb
WRAPS_GDS = $(FLOW_BUILD)/wraps.gds
WRAPS_SCAN_CHAINS = $(FLOW_BUILD)/wraps_scan_chains.txt
WRAPS_RTL_FILES = $(addprefix $(CURDIR)/$(WRAPS_SRC)/,$(shell grep -v -e '^\s*\#' -e '^\s*$$' rtl/files.f 2>/dev/null))

# The change may touch the egress column, from the macro array's east edge to the core's, and from the stream
# buffer's entries (y 10 to 21 um) to the job queue (y 57.5 um), with 2 um to spare at each end
export WRAPS_REGION_SOUTH = 8
export WRAPS_REGION_NORTH = 60
export WRAPS_DELAY_CELL = HB4xp67_ASAP7_75t_L
# Settings that the stages read from make rather than from the flow's settings, stamped by value
WRAPS_SETTINGS = WRAPS_REGION_SOUTH WRAPS_REGION_NORTH WRAPS_DELAY_CELL

.PHONY: wraps wraps-synth wraps-edits

wraps: $(WRAPS_ODB) $(WRAPS_GDS)
wraps-synth: $(WRAPS_NETLIST)
wraps-edits: $(WRAPS_BUILD)/edits.tcl

# Synthesise the patched copy with the release's synthesis settings and scripts
$(WRAPS_BUILD)/synth.hash: $(FLOW_VARS) wraps-sources FORCE
	+@$(FLOW_STAMP) --settings $(FLOW_VARS) --read "$(SYNTH_SETTINGS)" $@ $(WRAPS_SRC)/rtl/files.f \
	  $(addprefix $(WRAPS_SRC)/,$(shell grep -v -e '^\s*\#' -e '^\s*$$' rtl/files.f 2>/dev/null)) flow/constraints/mct.sdc $(SYNTH_SCRIPTS)

$(WRAPS_NETLIST): $(WRAPS_BUILD)/synth.hash
	@mkdir -p $(WRAPS_BUILD)/logs
	@echo "wraps: synthesis of the patched RTL"
	@$(ORFS) WORK_HOME=$(WRAPS_SYNTH) VERILOG_FILES="$(WRAPS_RTL_FILES)" clean_synth > /dev/null
	@$(ORFS) WORK_HOME=$(WRAPS_SYNTH) VERILOG_FILES="$(WRAPS_RTL_FILES)" synth > $(WRAPS_BUILD)/logs/synth.log 2>&1 \
	  || (tail -30 $(WRAPS_BUILD)/logs/synth.log; exit 1)
	@grep -A3 "Chip area for top module" $(WRAPS_SYNTH)/reports/asap7/mct/base/synth_stat.txt

# Gates that differ between the patched netlist and the released database. A net may be joined where its every
# pin lies inside the region that the edit stage uses.
$(WRAPS_BUILD)/edits.hash: $(WRAPS_NETLIST) $(FLOW_BUILD)/eco.v $(FLOW_BUILD)/eco.def FORCE
	+@$(FLOW_STAMP) --settings $(FLOW_VARS) --read "$(WRAPS_SETTINGS) MACRO_ARRAY_WEST MACRO_ARRAY_WIDTH CORE_MARGIN CORE_WIDTH SLOW_LIB_FILES" \
	  $@ eco/wraps/cone_diff.py $(WRAPS_NETLIST) $(FLOW_BUILD)/eco.v $(FLOW_BUILD)/eco.def

$(WRAPS_BUILD)/edits.tcl: $(WRAPS_BUILD)/edits.hash
	@mkdir -p $(WRAPS_BUILD)/logs
	@echo "wraps: gates that differ from the released database"
	@set -a; . $(FLOW_VARS); set +a; \
	  west=$$(awk -v a=$$MACRO_ARRAY_WEST -v b=$$MACRO_ARRAY_WIDTH 'BEGIN { printf "%.3f", a + b }'); \
	  east=$$(awk -v a=$$CORE_MARGIN -v b=$$CORE_WIDTH 'BEGIN { printf "%.3f", a + b }'); \
	  $(PYTHON) eco/wraps/cone_diff.py --patched $(WRAPS_NETLIST) --routed $(FLOW_BUILD)/eco.v --def $(FLOW_BUILD)/eco.def \
	  --region $$west $(WRAPS_REGION_SOUTH) $$east $(WRAPS_REGION_NORTH) --libs $$SLOW_LIB_FILES --edits $@.part \
	  --report $(WRAPS_BUILD)/netlist_changes.txt > $(WRAPS_BUILD)/logs/cone_diff.log 2>&1 \
	  || (tail -20 $(WRAPS_BUILD)/logs/cone_diff.log; exit 1)
	@grep '^cones:' $(WRAPS_BUILD)/logs/cone_diff.log | tail -8
	@mv $@.part $@

# Edit, place, clock, stitch and route; then repair at the change and route again
WRAPS_SESSION = set -a; . $(FLOW_VARS); set +a; export FLOW_BUILD=$(FLOW_BUILD) WRAPS_BUILD=$(WRAPS_BUILD) \
  SCAN_CHAINS_FILE=$(FLOW_BUILD)/scan_chains_cts.txt WRAPS_SCAN_CHAINS=$(WRAPS_SCAN_CHAINS) WRAPS_EDITS=$(WRAPS_BUILD)/edits.tcl; \
  openroad -exit -no_init -threads $(ROUTE_THREADS) eco/wraps/$(1).tcl > $(FLOW_BUILD)/logs/wraps_$(1).log 2>&1 \
  || (grep -v -e read_liberty -e STA-1212 -e STA-1140 $(FLOW_BUILD)/logs/wraps_$(1).log | tail -30; exit 1); \
  grep -h -e '^wraps:' $(FLOW_BUILD)/logs/wraps_$(1).log || true

$(FLOW_BUILD)/wraps_edit.hash: $(ECO_ODB) $(WRAPS_BUILD)/edits.tcl $(FLOW_VARS) FORCE
	+@$(FLOW_STAMP) --settings $(FLOW_VARS) --read "$(WRAPS_SETTINGS)" $@ eco/wraps/edit.tcl eco/wraps/route.tcl $(ROUTE_COMMON) $(ECO_ODB) \
	  $(WRAPS_BUILD)/edits.tcl $(FLOW_BUILD)/scan_chains_cts.txt

$(FLOW_BUILD)/wraps_edit.odb: $(FLOW_BUILD)/wraps_edit.hash
	@echo "flow: wraps edit"
	@$(call WRAPS_SESSION,edit)

$(FLOW_BUILD)/wraps.hash: $(FLOW_BUILD)/wraps_edit.odb $(FLOW_VARS) FORCE
	+@$(FLOW_STAMP) --settings $(FLOW_VARS) --read "$(WRAPS_SETTINGS)" $@ eco/wraps/repair.tcl eco/wraps/route.tcl $(ROUTE_COMMON) \
	  $(FLOW_BUILD)/wraps_edit.odb $(FLOW_BUILD)/spef/wraps_edit.spef

$(WRAPS_ODB): $(FLOW_BUILD)/wraps.hash
	@echo "flow: wraps repair"
	@$(call WRAPS_SESSION,repair)
$(FLOW_BUILD)/wraps.def $(FLOW_BUILD)/wraps.v: $(WRAPS_ODB)

# Layout picture of the ECO's database, with the cells that the ECO adds in black, committed as runs/wraps.png
.PHONY: wraps-picture
wraps-picture: $(FLOW_BUILD)/reports/wraps.png
$(FLOW_BUILD)/reports/wraps.png: $(WRAPS_ODB) flow/scripts/image.tcl flow/scripts/image.py
	@mkdir -p $(FLOW_BUILD)/reports
	@set -a; . $(FLOW_VARS); set +a; \
	  IMAGE_ODB=$< IMAGE_BOXES=$(FLOW_BUILD)/reports/wraps.boxes openroad -exit -no_init flow/scripts/image.tcl > $(FLOW_BUILD)/logs/image_wraps.log 2>&1 \
	  && $$PYTHON_EXE flow/scripts/image.py $(FLOW_BUILD)/reports/wraps.boxes $@
