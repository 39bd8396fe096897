GATEWAY_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export GATEWAY_ROOT
export GATEWAY_FLOW_DIR := $(GATEWAY_ROOT)/flow/c2c_gateway
LINK_ABSTRACT_DIR ?= $(GATEWAY_ROOT)/build/c2c_link/abstract
include $(GATEWAY_ROOT)/tools/tools.mk

# DESIGN
export DESIGN_NAME = c2c_gateway
export DESIGN_NICKNAME = c2c_gateway
export PLATFORM = asap7
export PLATFORM_DIR = $(GATEWAY_ROOT)/build/kit/asap7
export WORK_HOME = $(GATEWAY_ROOT)/build/c2c_gateway/orfs
export NUM_CORES = 4
export SYNTH_NETLIST_FILES = $(GATEWAY_ROOT)/build/c2c_gateway/synth.v
export SDC_FILE = $(GATEWAY_ROOT)/constraints/c2c_gateway_func.sdc

# LIBRARIES
# The partition is a hardened block with a view at each corner. LVT comes
# first, so it gives the flops and the clock tree. Every repair may use
# SLVT, whose cells have the LVT cells' footprints and pins.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(LINK_ABSTRACT_DIR)/c2c_link.lef
export ADDITIONAL_LIBS = $(LINK_ABSTRACT_DIR)/c2c_link_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LINK_ABSTRACT_DIR)/c2c_link_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LINK_ABSTRACT_DIR)/c2c_link_fast.lib

# OUTLINE
# Six links in one row at the module pitch, with a margin at each side and a
# gap under the row for a band of rows that holds the container ports'
# buffers (eleven rows and the macro halo, on the 0.576 um track grid). The
# strip above the row holds the slices of links 2 to 5 and the CHI wires that
# pass the notch corner. The notch takes 45% of the width and half of the
# height, and the outline follows the partition's LEF.
export GATEWAY_LINK_PITCH = 182
export GATEWAY_SIDE_MARGIN = 5
export GATEWAY_ROW_GAP = 5.184
export GATEWAY_STRIP = 31
export GATEWAY_NOTCH_SHARE = 0.45
GATEWAY_LINK_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(LINK_ABSTRACT_DIR)/c2c_link.lef)
GATEWAY_OUTLINE := $(shell echo $(GATEWAY_LINK_SIZE) | awk -v pitch=$(GATEWAY_LINK_PITCH) \
    -v margin=$(GATEWAY_SIDE_MARGIN) -v gap=$(GATEWAY_ROW_GAP) -v strip=$(GATEWAY_STRIP) \
    -v share=$(GATEWAY_NOTCH_SHARE) '{ \
        width = 2 * margin + 5 * pitch + $$1; \
        half = int((gap + $$2 + strip) / 0.27 + 0.999) * 0.27; \
        notch = int(width * (1 - share) / 0.054 + 0.5) * 0.054; \
        printf "%.3f %.3f %.3f", width, 2 * half, notch }')
export GATEWAY_DIE_WIDTH = $(word 1,$(GATEWAY_OUTLINE))
export GATEWAY_DIE_HEIGHT = $(word 2,$(GATEWAY_OUTLINE))
export GATEWAY_NOTCH_X = $(word 3,$(GATEWAY_OUTLINE))
GATEWAY_NOTCH_Y = $(shell echo $(GATEWAY_DIE_HEIGHT) | awk '{printf "%.3f", $$1 / 2}')
export DIE_AREA = 0 0 $(GATEWAY_DIE_WIDTH) 0 $(GATEWAY_DIE_WIDTH) $(GATEWAY_NOTCH_Y) \
    $(GATEWAY_NOTCH_X) $(GATEWAY_NOTCH_Y) $(GATEWAY_NOTCH_X) $(GATEWAY_DIE_HEIGHT) 0 $(GATEWAY_DIE_HEIGHT)
export CORE_AREA = $(DIE_AREA)

# FLOORPLAN
# The design's own scripts place every pin, so the flow's pin placer is skipped.
export FOOTPRINT_TCL = $(GATEWAY_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(GATEWAY_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(GATEWAY_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(GATEWAY_FLOW_DIR)/pins.tcl
export PDN_TCL = $(GATEWAY_FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export REMOVE_ABC_BUFFERS = 0

# Top chains: 0 to 6 on clk_core, 7 on clk_ring.
export SCAN_CHAINS = 8
export SCAN_RING_CHAIN = 7
export SCAN_FIRST_PORT = 96

# PLACEMENT
# The free area is near 5% full, so the density is the placer's working
# density in the free area, not the utilization. Long top-level wires are
# estimated on M4 and M5.
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 0
export LAYER_PARASITICS_FILE = $(GATEWAY_FLOW_DIR)/parasitics.tcl
export POST_GLOBAL_PLACE_TCL = $(GATEWAY_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(GATEWAY_FLOW_DIR)/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(GATEWAY_FLOW_DIR)/region_members.tcl

# Setup is repaired on placement parasitics after the stock slew and load
# repair and a cut of long wires, by the same hook as the partition's. Hold
# waits for the tree.
export POST_RESIZE_TCL = $(GATEWAY_FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# BUFx12 cells build both trees, as in the partition. The tree builder takes
# the partition's clock latency from its timing view, so the top's registers
# are balanced against the partition's registers rather than its clock pin.
# Skew on purpose is bounded, because the registers at the ports must stay
# near the mean arrival that the port budgets count from. Clock gates are
# copied down to their leaf clusters, which keeps each gate close to its
# registers in time.
export CTS_ARGS = $(GATEWAY_CTS_ARGS)
export PRE_CTS_TCL = $(GATEWAY_FLOW_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GATEWAY_FLOW_DIR)/cts_repair.tcl
export GATEWAY_FUNC_SDC = $(GATEWAY_ROOT)/constraints/c2c_gateway_func.sdc
export GATEWAY_SCAN_SDC = $(GATEWAY_ROOT)/constraints/c2c_gateway_scan.sdc
export HOLD_SLACK_MARGIN = 5

# Hold repair keeps 40 ps of setup in hand. With none, it padded the D pins
# of the slices behind their multiplexers, where the CHI inputs need hold
# delay, and so took most of a cycle from the select paths.
export SETUP_SLACK_MARGIN = 40

# GLOBAL ROUTE
# Both modes are timed again before the repair on global routes, and the
# route is checked at the notch's inner corner afterwards.
export PRE_GLOBAL_ROUTE_TCL = $(GATEWAY_FLOW_DIR)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(GATEWAY_FLOW_DIR)/notch_congestion.tcl
export GATEWAY_NOTCH_WINDOW = 20
export GATEWAY_NOTCH_REPORT = $(GATEWAY_ROOT)/build/c2c_gateway/notch_congestion.txt

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(GATEWAY_ROOT)/tools/hooks/top_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(GATEWAY_FLOW_DIR)/route_repair.tcl
export GATEWAY_ROUTE_SETUP_LIMIT = -20
export GATEWAY_ROUTE_GATE ?= report
export SKIP_REPORT_METRICS = 1

# FINISH
# The partition's routed GDS is merged under its instances. The fakeregfile
# has no layout of its own in the kit.
export ADDITIONAL_GDS = $(GATEWAY_ROOT)/build/c2c_link/final.gds
export GDS_ALLOW_EMPTY = fake.*

# IR drop is judged by sign-off, with the package bumps as sources. The
# flow's own analysis would feed the grid over every top strap.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
