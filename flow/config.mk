# mct flow settings

# Design
export DESIGN_NAME = mct
export DESIGN_NICKNAME = mct
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export REPO_DIR := $(abspath $(FLOW_DIR)/..)
RTL_LIST ?= $(REPO_DIR)/rtl/files.f
export VERILOG_FILES ?= $(addprefix $(REPO_DIR)/,$(shell grep -v -e '^\s*\#' -e '^\s*$$' $(RTL_LIST) 2>/dev/null))
export SDC_FILE = $(FLOW_DIR)/constraints/mct.sdc
export SCAN_SDC_FILE = $(FLOW_DIR)/constraints/scan.sdc
# Functional period of the 1.1 GHz grade, which the flow closes; the 1.0 GHz grade is signed off on the same layout
export CORE_CLK_PERIOD_PS = 909

# Macros
MACRO_MASTERS = fakeram_256x128 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corners
# Synthesis maps at the slow corner; placement and later stages time and repair at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_CLK_PERIOD_PS)
# Leave the accumulator and product adders to the RTL's prefix adders, not the kit's full-adder cells.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# Keep lanes and broadcast copies as modules while mapping, so that their registers are not merged.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# DFFHQx4 has no scan twin; flow.mk passes this list on make's command line, since the platform overwrites it.
export MCT_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Floorplan
# Core fixed at RTL freeze from 54% starting utilization at 1.6:1; the die adds CORE_MARGIN on each side.
export CORE_WIDTH = 154.656
export CORE_HEIGHT = 96.660
export CORE_MARGIN = 1.08
export START_UTILIZATION_MAX = 60
export MACRO_HALO = 2.0
# Macro columns, frozen with the outline from the logic areas of the same synthesis (47% of the free area):
# west edge of the lane array from the die origin, its width, and the ingress column west of bank 0
export MACRO_ARRAY_WEST = 59.700
export MACRO_ARRAY_WIDTH = 87.515
export MACRO_INGRESS_COLUMN = 10.449

# Pins
export IO_LAYER_WEST_EAST = M4
export IO_LAYER_NORTH_SOUTH = M5

# Placement
# Logic fills about half of the free area, and of each lane pair fence; 0.62 leaves room for scan and repair.
export PLACE_DENSITY = 0.62
export TAP_DISTANCE = 25

# Scan
export SCAN_CHAINS = 8
# Width of the fast-corner arrival bands that the tree stage walks each chain in, in ps
export SCAN_ARRIVAL_BAND = 4

# Timing repair
# Hold targets beyond the sign-off check in ps, one a repair stage. Each covers the worst loss per endpoint near
# the target that r17 showed after that stage: 8.7 ps from global-route estimates to extraction (scan links), and
# 7.4 ps when the ECO stage routed nets again (memory inputs). The tree stage takes the global route's target.
export HOLD_MARGIN_TREE = 9
export HOLD_MARGIN_ROUTE = 9
export HOLD_MARGIN_ECO = 8
# Delay cells that hold repair may use, which the stock list bars; they have the most delay per area
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The router holds only clock nets that reach no register to this range: the trunk and the upper tree levels.
export CLOCK_TRUNK_LAYERS = M6-M7
export SUPPLY_PIN_LAYER = M9
