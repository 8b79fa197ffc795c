# mct flow rules

FLOW_BUILD ?= build/flow
FLOW_THREADS = 8
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/mct/base
FLOW_VARS = $(FLOW_BUILD)/vars.sh
FLOW_STAMP = FLOW_BUILD=$(FLOW_BUILD) flow/scripts/stamp.sh
FLOW_COMMON = flow/scripts/load.tcl flow/constraints/mct.sdc flow/constraints/scan.sdc
RTL_FILES = rtl/files.f $(shell grep -v -e '^\s*\#' -e '^\s*$$' rtl/files.f 2>/dev/null)

# ORFS runs synthesis; the platform overwrites DONT_USE_CELLS, so it comes from the command line
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$$(MCT_DONT_USE_CELLS)'

.PHONY: synth floorplan place ci-flow check-floorplan flow-clean FORCE

synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/detail_place.odb $(FLOW_BUILD)/reports/place.png
ci-flow: $(FLOW_BUILD)/scan_stitch.odb
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan CHECK_ODB=$<

# Flow settings as the stages see them. The settings and the stamps are made under make -n as well, and ORFS
# writes the settings without the n flag, so that a dry run names the first stage whose inputs changed.
FLOW_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
FLOW_VARS_MAKEFLAGS = $(if $(FLOW_DRY_RUN),MAKEFLAGS='$(subst n,,$(firstword $(MAKEFLAGS))) $(wordlist 2,$(words $(MAKEFLAGS)),$(MAKEFLAGS))')
$(FLOW_VARS): FORCE
	+@mkdir -p $(FLOW_BUILD)
	+@$(FLOW_VARS_MAKEFLAGS) $(ORFS) vars > /dev/null
	+@if ! cmp -s $(FLOW_BUILD)/objects/asap7/mct/base/vars.sh $@; then cp $(FLOW_BUILD)/objects/asap7/mct/base/vars.sh $@; fi

# Synthesis reads the settings that ORFS's synthesis scripts name and those that the design, macro, corner and
# synthesis sections of the configuration set. ORFS's util.tcl and report_metrics.tcl stay out of the scan,
# because they name the settings of every stage and would rerun synthesis on a placement setting.
SYNTH_SCRIPTS = $(addprefix $(FLOW_HOME)/scripts/,synth.sh synth_canonicalize.tcl synth.tcl synth_preamble.tcl \
  synth_stdcells.tcl synth_wrap_operators.tcl synth_odb.tcl load.tcl read_liberty.tcl abc_speed.script \
  abc_speed_gia_only.script abc_area.script abc_retime.script)
SYNTH_SETTINGS = $(shell sed -n '1,/^\# Floorplan/p' flow/config.mk \
  | sed -nE 's/^\s*(override\s+)?(export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?+]?=.*/\3/p')
$(FLOW_BUILD)/synth.hash: $(FLOW_VARS) FORCE
	+@$(FLOW_STAMP) --settings $(FLOW_VARS) --read "$(SYNTH_SETTINGS)" $@ $(RTL_FILES) flow/constraints/mct.sdc \
	  $(SYNTH_SCRIPTS)

$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.hash
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: synth"
	@$(ORFS) clean_synth > /dev/null
	@$(ORFS) synth > $(FLOW_BUILD)/logs/synth.log 2>&1 || (tail -30 $(FLOW_BUILD)/logs/synth.log; exit 1)
	@cp $(FLOW_RESULTS)/1_synth.odb $@
	@grep -A3 "Chip area for top module" $(FLOW_BUILD)/reports/asap7/mct/base/synth_stat.txt

# Floorplan and placement stages, each from the previous stage's database
define flow_stage
$(FLOW_BUILD)/$(1).hash: $(FLOW_BUILD)/$(2).odb $(FLOW_VARS) FORCE
	+@$(FLOW_STAMP) --settings $(FLOW_VARS) $$@ flow/scripts/$(1).tcl $(FLOW_COMMON) $(FLOW_BUILD)/$(2).odb

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "flow: $(1)"
	@set -a; . $(FLOW_VARS); set +a; export FLOW_BUILD=$(FLOW_BUILD); \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/scripts/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || (grep -v -e read_liberty -e STA-1212 -e STA-1140 $(FLOW_BUILD)/logs/$(1).log | tail -30; exit 1)
	@grep -h -e '^$(1):' -e '^stage:' -e '^scan:' -e '^macros:' -e '^floorplan:' -e '^taps:' -e '^place:' $(FLOW_BUILD)/logs/$(1).log || true
endef
$(eval $(call flow_stage,floorplan,synth))
$(eval $(call flow_stage,macros,floorplan))
$(eval $(call flow_stage,pins,macros))
$(eval $(call flow_stage,taps,pins))
$(eval $(call flow_stage,scan_swap,taps))
$(eval $(call flow_stage,pdn,scan_swap))
$(eval $(call flow_stage,global_place,pdn))
$(eval $(call flow_stage,scan_stitch,global_place))
$(eval $(call flow_stage,detail_place,scan_stitch))

# Layout picture of the placed design
$(FLOW_BUILD)/reports/place.png: $(FLOW_BUILD)/detail_place.odb flow/scripts/image.tcl flow/scripts/image.py
	@set -a; . $(FLOW_VARS); set +a; \
	  IMAGE_ODB=$< IMAGE_BOXES=$(FLOW_BUILD)/reports/place.boxes openroad -exit -no_init flow/scripts/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1 \
	  && $$PYTHON_EXE flow/scripts/image.py $(FLOW_BUILD)/reports/place.boxes $@

# Floorplan and scan targets on a placed database
CHECK_ODB ?= $(FLOW_BUILD)/detail_place.odb
check-floorplan: $(FLOW_VARS)
	@mkdir -p $(FLOW_BUILD)/logs
	@set -a; . $(FLOW_VARS); set +a; export FLOW_BUILD=$(FLOW_BUILD) CHECK_ODB=$(CHECK_ODB); \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -e '^check' -e 'Error' $(FLOW_BUILD)/logs/check_floorplan.log; exit $$status

flow-clean:
	rm -rf $(FLOW_BUILD)
