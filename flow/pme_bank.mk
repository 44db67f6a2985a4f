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
# The column beside the upper SRAMs' read pins, from 10 um below that pair, is
# capped lower: the first global route overflowed there by 46 tracks.
READ_BAND_DENSITY = 35
READ_BAND_BELOW = 10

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

# Clock tree
# Clock gates: a prefix word's flops spread over the array, about 60 um, and
# its ICGx4 left 154 ps at their clock pins at SS. Every gate becomes the
# strongest, and a gated net longer than the span (um of half perimeter) is
# split over two, since one ICGx8DC still left 67 ps at typical against 60.
CTS_GATE_CELL = ICGx8DC_ASAP7_75t_R
CTS_GATE_SPAN = 40
# Strong LVT buffers keep the insertion delay short.
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Clock pins must stay under 100 ps at SS and 60 ps at typical. Routed leaves
# came out 1.7 times the aim (110 ps at SS for 64), so an aim of 50 ps gives
# about 85 ps at SS, and sign-off's clock check passes with it at every level.
CTS_SINK_SLEW = 50
# Each SRAM clock pin hangs on a leaf itself.
CTS_MACRO_LEVELS = 0
CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_L
# A divided clock's tree follows its master's; a partition has one clock.
CTS_FOLLOW_CLOCKS =
CTS_FOLLOW_WITHIN = 15
CTS_FOLLOW_BUFFER = BUFx4_ASAP7_75t_L
# Buffer that a port gets again where placement repair took its own
PORT_BUFFER = BUFx4_ASAP7_75t_R
# Port registers must sit within 30 ps of the mean arrival at sign-off.
CTS_MAX_SKEW = 30
# Hold margin at SS and FF; the boundary pins get B0's 10 ps on top of it
HOLD_MARGIN = 5
# The partition's inputs get B0's 10 ps, as its macros' pins do.
HOLD_AT_INPUTS = 1

# Routing
# Rounds of setup repair on the extracted route; the partitions meet without
ROUTED_REPAIR_ROUNDS = 0
# Global routing keeps 15% of the tracks for detailed routing, not the
# platform's quarter. In the logic column each gcell under an M5 strap pair
# keeps about 40% of the vertical tracks of its neighbours, the rest being
# straps and via stacks, and the column's demand peaks there; with the
# quarter, the last crowded gcells also moved to M2 and M4 at the upper east
# SRAM's top corner, where its clock and enable pins face the column. Detailed
# routing cleared that column with no marker in run 12.
ROUTE_ADJUSTMENT = 0.15
# Fill every row in each Vt, since the deck fails on a gap; decaps after routing can break spacing to wires
FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Congestion picture
ROUTE_PICTURE_WIDTH = 240
ROUTE_PICTURE_MIN = 55

LAYOUT_SETTINGS = CORE_UTILIZATION=$(CORE_UTILIZATION) LOGIC_COLUMN=$(LOGIC_COLUMN) \
  MACRO_HALO=$(MACRO_HALO) NORTH_DENSITY=$(NORTH_DENSITY) \
  READ_BAND_DENSITY=$(READ_BAND_DENSITY) READ_BAND_BELOW=$(READ_BAND_BELOW) \
  STRAP_WIDTH=$(STRAP_WIDTH) STRAP_PITCH=$(STRAP_PITCH) MIN_LAYER=$(MIN_LAYER) MAX_LAYER=$(MAX_LAYER) \
  PLACE_DENSITY=$(PLACE_DENSITY) SLEW_MARGIN=$(SLEW_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) SCAN_CHAINS="$(SCAN_CHAINS)"
