# Bank settings

TOP        = pme_bank
SOURCES   ?= $(call design_files,designs/pme_bank.json)
# Prefixes per bank, set after the first synthesis to bring the bank nearest 28,000 cells
PARAMETERS =
BLACKBOXES =
MACROS     = fakeram_256x128
SDC_FUNC   = constraints/pme_bank.func.sdc
SDC_SHIFT  = constraints/pme_bank.shift.sdc
CLOCKS     = core_clk

# Floorplan
# Half of the free core is kept for scan, the clock tree, repair and routing.
CORE_UTILIZATION = 50
# Logic column between the pin edges of the two SRAM columns
LOGIC_COLUMN = 28
# Room for the router to reach the SRAM pins and for the taps beside them
MACRO_HALO = 2
# The prefix array at the north end is capped so that the column takes its overflow.
NORTH_DENSITY = 60

# Power grid
# Upright M5 straps carry the rails to the top's M6 straps; 0.8% of drop is the partition's share.
STRAP_WIDTH = 0.216
STRAP_PITCH = 5.4

# Routing layers
# The top routes over the partitions from M6 up.
MIN_LAYER = M2
MAX_LAYER = M5

# Placement
# Near the utilization, with room for the scan and repair cells that follow
PLACE_DENSITY = 0.70
# Keep data slew near 140 ps ahead of the tree and the B0 limit of 120 ps
SLEW_MARGIN = 20
# Room for the clock tree and the routes still to come
SETUP_MARGIN = 20

# Scan
# Four chains on core_clk, numbered as the level's scan ports
SCAN_CHAINS = core_clk:0 core_clk:1 core_clk:2 core_clk:3

LAYOUT_SETTINGS = CORE_UTILIZATION=$(CORE_UTILIZATION) LOGIC_COLUMN=$(LOGIC_COLUMN) \
  MACRO_HALO=$(MACRO_HALO) NORTH_DENSITY=$(NORTH_DENSITY) \
  STRAP_WIDTH=$(STRAP_WIDTH) STRAP_PITCH=$(STRAP_PITCH) MIN_LAYER=$(MIN_LAYER) MAX_LAYER=$(MAX_LAYER) \
  PLACE_DENSITY=$(PLACE_DENSITY) SLEW_MARGIN=$(SLEW_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) SCAN_CHAINS="$(SCAN_CHAINS)"
