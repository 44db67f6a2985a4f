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

# The views come from the placed partitions (abstract) or, for routing and
# sign-off, from the routed ones (views), under the same names.
PARTITION_VIEWS ?= abstract
$(LEVEL_INPUTS): partition-views
.PHONY: partition-views
partition-views:
	$(foreach part,$(PARTITIONS),$(MAKE) LEVEL=$(part) BUILD=build/$(part) $(PARTITION_ARGS) $(PARTITION_VIEWS);)

# The partitions' own GDS go into the top's
BLOCK_GDS = $(foreach part,$(PARTITIONS),build/$(part)/final.gds)
$(BLOCK_GDS): partition-gds
.PHONY: partition-gds
partition-gds:
	$(foreach part,$(PARTITIONS),$(MAKE) LEVEL=$(part) BUILD=build/$(part) $(PARTITION_ARGS) gds;)

# Pass the partitions only PARTITION_ARGS. Variables given to the top on the
# command line travel in MAKEFLAGS, which a sub-make's own MAKEOVERRIDES= does
# not clear, so the top's copy is emptied for these two targets.
PARTITION_ARGS ?=
partition-views partition-gds: MAKEOVERRIDES :=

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
# die take the chip's feed; 1.2% of drop is the top's share. The result
# partition draws 63 mW, 44 mW of it in its register files, so M6 runs at the
# partitions' own 5.4 um pitch, 0.544 um wide, and M7, fed only every 40 um,
# at half that pitch. At 0.544 um the M7 straps took 1.24% from the feed to
# u_result's pins on VDD (make flat-ir); 0.64 um gives 1.15% and still routes
# with no overflow, where 0.72 um overflowed.
STRAP_WIDTH = 0.544
STRAP_PITCH = 5.4
UPPER_STRAP_WIDTH = 0.64
UPPER_STRAP_PITCH = 2.7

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
# The top holds no SRAM, so the macro settings are the bank's.
CTS_MACRO_LEVELS = 0
CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_L
# axi_clk is divided from core_clk outside the slice, and its tree follows
# core_clk's, one buffer at a time, until it is less than the margin ahead.
# Stopped within 15 ps, the routed chain came out 43 ps behind core_clk's
# registers, 54 ps later than estimated, and core-to-AXI hold missed at FF.
CTS_FOLLOW_CLOCKS = axi_clk:core_clk
CTS_FOLLOW_WITHIN = 60
CTS_FOLLOW_BUFFER = BUFx4_ASAP7_75t_L
# Buffer that a port gets again where placement repair took its own
PORT_BUFFER = BUFx4_ASAP7_75t_R
# Port registers must sit within 30 ps of the mean arrival at sign-off. With
# the pass-through port buffers beside their pins, a tree bounded at 30 ps left
# the west stage's inputs 1,569 hold buffers, 8.3% of the top's cell area
# against its 8%; bounded at 15 ps it left them 1,006, and the top 5.5%.
CTS_MAX_SKEW = 15
# Hold margin at SS and FF; the boundary pins get B0's 10 ps on top of it
HOLD_MARGIN = 5
# The slice's own inputs take the plain margin, and only the partitions' pins
# get B0's 10 ps; with it the 528 bus inputs took 1,300 hold buffers.
HOLD_AT_INPUTS = 0
# Hold repair may take the platform's delay cells, which every other step is
# barred from. With buffers alone the routed top held 7.32% of its cell area in
# hold buffers and B0's round took it to 8.43%, over the top's 8% (run 17).
# With the delay cells, a rebuild of run 17's top from its placement held
# 4.3% when routed and 5.0% after B0's round.
HOLD_CELLS = $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)

# Routing
# Rounds of setup repair on the extracted route, for the AXI crossing's padding
ROUTED_REPAIR_ROUNDS = 3
# Global routing keeps 15% of the tracks for detailed routing, as in the
# partitions: with the quarter, the hold and setup repair's buffers at the
# east pass-through stage left 28 tracks of overflow in the die's south-east
# corner after the repair, where the first route had none (run 17).
ROUTE_ADJUSTMENT = 0.15
# Fill every row in each Vt, since the deck fails on a gap; decaps after routing can break spacing to wires
FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Congestion picture, with only the demand near the tracks' limit drawn over the partitions
ROUTE_PICTURE_WIDTH = 600
ROUTE_PICTURE_MIN = 95

LAYOUT_SETTINGS = NORTH_STRIP=$(NORTH_STRIP) SOUTH_STRIP=$(SOUTH_STRIP) SIDE_STRIP=$(SIDE_STRIP) \
  CHANNEL=$(CHANNEL) MACRO_HALO=$(MACRO_HALO) STRAP_WIDTH=$(STRAP_WIDTH) STRAP_PITCH=$(STRAP_PITCH) \
  UPPER_STRAP_WIDTH=$(UPPER_STRAP_WIDTH) UPPER_STRAP_PITCH=$(UPPER_STRAP_PITCH) \
  MIN_LAYER=$(MIN_LAYER) MAX_LAYER=$(MAX_LAYER) PLACE_DENSITY=$(PLACE_DENSITY) \
  SLEW_MARGIN=$(SLEW_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) SCAN_CHAINS="$(SCAN_CHAINS)"
