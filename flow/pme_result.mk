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
# At 54% the utilization sets it at 24.02 um. The 24 um column of run 06 failed
# where it met the register files, which now stand north of a 10.8 um junction (run 13).
LOGIC_COLUMN = 24
# Room for the router to reach the SRAM pins and for the taps beside them
MACRO_HALO = 2
# The upper rule tables' read data turn south through the column at the gap
# between the stacked tables, where the first global route overflowed (run 13),
# so the column is capped there as in the bank, at 25%: 35% left 2 tracks.
READ_BAND_DENSITY = 25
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
PLACE_DENSITY = 0.72
# Keep data slew near 140 ps ahead of the tree and the B0 limit of 120 ps
SLEW_MARGIN = 20
# Room for the clock tree and the routes still to come
SETUP_MARGIN = 20

# Scan
# Four chains on core_clk, numbered as the level's scan ports
SCAN_CHAINS = core_clk:0 core_clk:1 core_clk:2 core_clk:3

# Clock tree
# Clock gates as in the bank, though the level has none
CTS_GATE_CELL = ICGx8DC_ASAP7_75t_R
CTS_GATE_SPAN = 40
# Strong LVT buffers keep the insertion delay short.
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Clock pins must stay under 100 ps at SS and 60 ps at typical. Routed leaves
# came out 1.7 times the aim (110 ps at SS for 64), so an aim of 50 ps gives
# about 85 ps at SS, and sign-off's clock check passes with it at every level.
CTS_SINK_SLEW = 50
# The macros' inputs need about 50 ps of hold, and hung on leaves near the
# mean they took 4,500 hold buffers, 11.2% of the cell area, while several
# register files on one leaf had 303 ps of clock slew. Each macro gets a buffer
# of its own, fed two levels above its leaf.
CTS_MACRO_LEVELS = 2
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
# Global routing keeps 15% of the tracks for detailed routing, as in the bank:
# with the platform's quarter the column beside the table gap kept 1 to 16
# tracks of overflow, which detailed routing cleared with no marker (run 13).
ROUTE_ADJUSTMENT = 0.15
# Fill every row in each Vt, since the deck fails on a gap; decaps after routing can break spacing to wires
FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

LAYOUT_SETTINGS = CORE_UTILIZATION=$(CORE_UTILIZATION) LOGIC_COLUMN=$(LOGIC_COLUMN) \
  MACRO_HALO=$(MACRO_HALO) READ_BAND_DENSITY=$(READ_BAND_DENSITY) READ_BAND_BELOW=$(READ_BAND_BELOW) \
  STRAP_WIDTH=$(STRAP_WIDTH) STRAP_PITCH=$(STRAP_PITCH) MIN_LAYER=$(MIN_LAYER) MAX_LAYER=$(MAX_LAYER) \
  PLACE_DENSITY=$(PLACE_DENSITY) SLEW_MARGIN=$(SLEW_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) SCAN_CHAINS="$(SCAN_CHAINS)"
