# Result partition settings

TOP        = pme_result
SOURCES   ?= $(call design_files,designs/pme_result.json)
PARAMETERS =
BLACKBOXES =
MACROS     = fakeram_256x128 fakeregfile_128x64
SDC_FUNC   = constraints/pme_result.func.sdc
SDC_SHIFT  = constraints/pme_result.shift.sdc
CLOCKS     = core_clk

# Floorplan
# The counter pipeline and hit list are denser than the bank's logic, so the start is 54%.
CORE_UTILIZATION = 54
# Narrowest logic column between the pin edges of the two rule table columns.
# The utilization would set the width above it, but the macro stack sets the
# height, and at 54% (a 24 um column) the trial global route failed (run 06).
LOGIC_COLUMN = 28
# Room for the router to reach the SRAM pins and for the taps beside them
MACRO_HALO = 2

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
PLACE_DENSITY = 0.72
# Keep data slew near 140 ps ahead of the tree and the B0 limit of 120 ps
SLEW_MARGIN = 20
# Room for the clock tree and the routes still to come
SETUP_MARGIN = 20

# Scan
# Four chains on core_clk, numbered as the level's scan ports
SCAN_CHAINS = core_clk:0 core_clk:1 core_clk:2 core_clk:3

# Clock tree
# Strong LVT buffers keep the insertion delay short, and the sink slew aim
# leaves the clock pins under 100 ps at SS and 60 ps at typical.
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_SINK_SLEW = 80
# Port registers must sit within 30 ps of the mean arrival at sign-off.
CTS_MAX_SKEW = 30
# Hold margin at SS and FF; the boundary pins get B0's 10 ps on top of it
HOLD_MARGIN = 5

# Routing
# The platform's own cut of a quarter of the tracks for global routing
ROUTE_ADJUSTMENT = 0.25
# Fill every row, since the deck fails on a gap; decaps after routing can break spacing to wires
FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

LAYOUT_SETTINGS = CORE_UTILIZATION=$(CORE_UTILIZATION) LOGIC_COLUMN=$(LOGIC_COLUMN) \
  MACRO_HALO=$(MACRO_HALO) \
  STRAP_WIDTH=$(STRAP_WIDTH) STRAP_PITCH=$(STRAP_PITCH) MIN_LAYER=$(MIN_LAYER) MAX_LAYER=$(MAX_LAYER) \
  PLACE_DENSITY=$(PLACE_DENSITY) SLEW_MARGIN=$(SLEW_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) SCAN_CHAINS="$(SCAN_CHAINS)" \
  CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$(CTS_BUFFERS)" CTS_SINK_SLEW=$(CTS_SINK_SLEW) \
  CTS_MAX_SKEW=$(CTS_MAX_SKEW) HOLD_MARGIN=$(HOLD_MARGIN) ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) FILL_CELLS="$(FILL_CELLS)"
