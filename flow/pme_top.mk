# Slice top settings

TOP        = pme_top
SOURCES   ?= $(call design_files,design.json)
PARAMETERS =
BLACKBOXES = pme_bank pme_result
MACROS     =
SDC_FUNC   = constraints/pme_top.func.sdc
SDC_SHIFT  = constraints/pme_top.shift.sdc
CLOCKS     = core_clk axi_clk pb_clk

# The top's own paths meet their clocks with room, while the repeaters of the
# pass-through bus would take SLVT cells past the limit of 32% of cells.
DONT_USE += *_ASAP7_75t_SL

# The partitions are placed from their abstracts at the slow corner
PARTITIONS = pme_bank pme_result
VIEW_LEFS = $(foreach part,$(PARTITIONS),build/$(part)/views/$(part).lef)
VIEW_LIBS = $(foreach part,$(PARTITIONS),build/$(part)/views/$(part)_ss.lib)
LEVEL_INPUTS = $(VIEW_LEFS) $(VIEW_LIBS)

$(LEVEL_INPUTS): partition-views
.PHONY: partition-views
partition-views:
	$(foreach part,$(PARTITIONS),$(MAKE) MAKEOVERRIDES= LEVEL=$(part) BUILD=build/$(part) abstract;)

# Floorplan
# Strips around the row and channels between partitions hold the top's own
# logic: ingress and AXI north, verdict and scan south, the pass-through
# stages west and east.
NORTH_STRIP = 12
SOUTH_STRIP = 12
SIDE_STRIP = 10
CHANNEL = 12
# The partitions' abstracts close M1 to M5, so a narrow halo keeps rows off their edges.
MACRO_HALO = 1

# Power grid
# M6 straps across the partitions feed their M5 pins, and M7 straps over the
# die take the chip's feed; 1.2% of drop is the top's share.
STRAP_WIDTH = 0.288
STRAP_PITCH = 10.8

# Routing layers
MIN_LAYER = M2
MAX_LAYER = M7

# Placement
# The strips are sparse, so the density only keeps the cells near their pins.
PLACE_DENSITY = 0.60
# Keep data slew near 140 ps ahead of the tree and the B0 limit of 120 ps
SLEW_MARGIN = 20
# Room for the clock tree and the routes still to come
SETUP_MARGIN = 20

# Scan
# Two chains on core_clk and one on each of the other clocks, as the scan ports are numbered
SCAN_CHAINS = core_clk:20 core_clk:21 axi_clk:22 pb_clk:23

LAYOUT_SETTINGS = NORTH_STRIP=$(NORTH_STRIP) SOUTH_STRIP=$(SOUTH_STRIP) SIDE_STRIP=$(SIDE_STRIP) \
  CHANNEL=$(CHANNEL) MACRO_HALO=$(MACRO_HALO) STRAP_WIDTH=$(STRAP_WIDTH) STRAP_PITCH=$(STRAP_PITCH) \
  MIN_LAYER=$(MIN_LAYER) MAX_LAYER=$(MAX_LAYER) PLACE_DENSITY=$(PLACE_DENSITY) \
  SLEW_MARGIN=$(SLEW_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) SCAN_CHAINS="$(SCAN_CHAINS)"
