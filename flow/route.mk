# mct clock tree and routing rules

FINAL_ODB = $(FLOW_BUILD)/final.odb
FINAL_GDS = $(FLOW_BUILD)/final.gds
FINAL_NETLIST = $(FLOW_BUILD)/final.v
FINAL_DEF = $(FLOW_BUILD)/final.def
ECO_ODB = $(FLOW_BUILD)/eco.odb
ECO_GDS = $(FLOW_BUILD)/eco.gds
ROUTE_THREADS = 6
ROUTE_COMMON = flow/scripts/load.tcl flow/constraints/mct.sdc flow/constraints/scan.sdc

.PHONY: cts route final eco picture

cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/detail_route.odb
final: $(FINAL_ODB) $(FINAL_GDS)
eco: $(ECO_ODB) $(ECO_GDS)
picture: $(FLOW_BUILD)/reports/eco.png

# Stages after placement, each from the previous stage's database and the files of earlier stages that it reads
define route_stage
$(FLOW_BUILD)/$(1).hash: $(FLOW_BUILD)/$(2).odb $(FLOW_VARS) FORCE
	+@$(FLOW_STAMP) --settings $(FLOW_VARS) $$@ flow/scripts/$(1).tcl $(ROUTE_COMMON) $(FLOW_BUILD)/$(2).odb $(3)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "flow: $(1)"
	@set -a; . $(FLOW_VARS); set +a; export FLOW_BUILD=$(FLOW_BUILD); \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || (grep -v -e read_liberty -e STA-1212 -e STA-1140 $(FLOW_BUILD)/logs/$(1).log | tail -30; exit 1)
	@grep -h -e '^$(1):' -e '^cts:' -e '^clock:' -e '^eco:' $(FLOW_BUILD)/logs/$(1).log || true
endef
$(eval $(call route_stage,cts,detail_place,$(FLOW_BUILD)/scan_chains.txt))
$(eval $(call route_stage,global_route,cts))
$(eval $(call route_stage,detail_route,global_route))
$(eval $(call route_stage,final,detail_route))
$(eval $(call route_stage,eco,final,$(FLOW_BUILD)/spef/final.spef))

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_ODB)
$(FLOW_BUILD)/eco.def $(FLOW_BUILD)/eco.v: $(ECO_ODB)

# KLayout technology with the kit's layer map; its LEF paths count from the DEF's folder. Replace it only when
# its content changes, so that settings that do not reach it stream no GDS again.
$(FLOW_BUILD)/klayout.lyt: $(FLOW_VARS)
	@set -a; . $(FLOW_VARS); set +a; \
	  $$PYTHON_EXE $$UTILS_DIR/generate_klayout_tech.py --template $$PLATFORM_DIR/KLayout/asap7.lyt --output $@.new \
	  --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --reference-dir $(FLOW_BUILD)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stream the GDS from a DEF and the kit's cell layouts; the SRAM views have no layout and stay black boxes
$(FLOW_BUILD)/%.gds: $(FLOW_BUILD)/%.def $(FLOW_BUILD)/klayout.lyt
	@echo "flow: stream $@"
	@set -a; . $(FLOW_VARS); set +a; export GDS_ALLOW_EMPTY='fake.*'; \
	  klayout -zz -rd design_name=mct -rd in_def=$< -rd in_files="$$GDS_FILES" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	  -r $$UTILS_DIR/def2stream.py > $(FLOW_BUILD)/logs/stream_$*.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/stream_$*.log; exit 1)
	@if grep -q -e ERROR -e 'No such file' $(FLOW_BUILD)/logs/stream_$*.log; then grep -e ERROR -e 'No such file' $(FLOW_BUILD)/logs/stream_$*.log; exit 1; fi

# Layout picture of the routed design, committed as runs/final.png
$(FLOW_BUILD)/reports/eco.png: $(ECO_ODB) flow/scripts/image.tcl flow/scripts/image.py
	@set -a; . $(FLOW_VARS); set +a; \
	  IMAGE_ODB=$< IMAGE_BOXES=$(FLOW_BUILD)/reports/eco.boxes openroad -exit -no_init flow/scripts/image.tcl > $(FLOW_BUILD)/logs/image_eco.log 2>&1 \
	  && $$PYTHON_EXE flow/scripts/image.py $(FLOW_BUILD)/reports/eco.boxes $@
