# Gyeongju-PME flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LANES ?= 2

# Design
export PLATFORM = asap7
export DESIGN_NAME = gyeongju_pme
export DESIGN_NICKNAME = gyeongju_pme
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/gyeongju_pme.func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Libraries
# Map at the slow corner, because the platform defaults to the fast one.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# Synthesis
# Keep every module, so that cells carry their instance names for placement.
# The stock adder map left the lane 471 ps short at synthesis. The early ABC
# pass cost the multiplier and post-adder stages 18 to 75 ps, so it is off too.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
export CORE_UTILIZATION = 54
export CORE_MARGIN = 2.16
export MACRO_HALO = 2
export CHANNEL_MIN_WIDTH = 15
export CHANNEL_DENSITY = 0.5

# Placement
# Scan flops may be resized once they are in, so only synthesis bars them.
export PLACE_DENSITY = 0.62
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
export FEED_DENSITY = 0.4

# Setup repair margins
# The lane stages must end within 90 ps of each other, and the two stages
# that cross the field (2 and 10) keep about 220 to 250 ps of slack at
# placement. Repair therefore lifts every shorter path to about 160 ps, mostly
# by swapping cells to LVT at the same area, and keeps that margin through the
# tree and global routing. The values are in ps.
export PLACE_SETUP_MARGIN = 180
export CTS_SETUP_MARGIN = 170
export ROUTE_SETUP_MARGIN = 160

# Hold repair margins
# The specification asks for 10 ps of hold at every corner after routing.
# Release 1.1 lost 15 ps (fast) and 33 ps (slow) of hold from the tree's
# placement estimate to the global routes, and 6 ps (fast) and 11 ps (slow)
# more on the extracted layout. Repair at the tree therefore mends only real
# misses, global routing lifts every endpoint to 22 ps at both corners, and
# the ECO holds 12 ps on the extracted layout at both corners. The values are
# in ps.
export CTS_HOLD_MARGIN = 0
export ROUTE_HOLD_MARGIN = 22
export ECO_HOLD_MARGIN = 12

# Routing
# M1 carries the cell pins, so signals start on M2. M8 and M9 belong to the
# chip grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
