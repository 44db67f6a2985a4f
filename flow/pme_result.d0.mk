# Result partition settings, D0

include flow/pme_result.mk

SOURCES    = $(call design_files,designs/pme_result_d0.json)
SDC_FUNC   = constraints/pme_result.d0.func.sdc
SDC_SHIFT  = constraints/pme_result.d0.shift.sdc
LEVEL_INPUTS += flow/pme_result.d0.mk

# Floorplan
# The lower tables' write data and address pins and the upper tables' read
# data meet in the column between 48 and 125 um, where the first route with
# spares overflowed, so the capped band starts 40 um below the upper pair.
READ_BAND_BELOW = 40
# Logic that serves both counter channels crosses the back-to-back middle pair
# of register files through the gap between their rows, where the first route
# at 15% overflowed most. Two macro pitches there, with the upper row under the
# north edge, took the first route's overflow at 10% from 103 tracks to 5.
COUNTER_ROW_GAP = 2
LAYOUT_SETTINGS += COUNTER_ROW_GAP=$(COUNTER_ROW_GAP)

# Routing
# D0's repair to 120 ps of transition leaves 15% more cells than A0's in the
# same column. With spares, the floorplan above and the 530 ps vd_ready budget,
# 10% of the tracks kept back route with no overflow before and after repair,
# where 12% overflowed after repair by 17 tracks in the west counter channel.
ROUTE_ADJUSTMENT = 0.10

# Clock tree
# Register file clock pins behind their gates stay there. Such a pin left an
# ICGx4 at 102 ps of slew against 100, and the strongest gate crowded the
# column's neck beside the register files, where the route after repair
# overflowed by a track.
CTS_KEEP_GATED_MACROS = 1
CTS_MACRO_GATE_CELL = ICGx5_ASAP7_75t_R
LAYOUT_SETTINGS += CTS_KEEP_GATED_MACROS=$(CTS_KEEP_GATED_MACROS) CTS_MACRO_GATE_CELL=$(CTS_MACRO_GATE_CELL)

# Power grid
# Every macro pin edge lies 0.5 um or more from a strap pair at this offset,
# where A0's 1.0 um put one 72 nm from the east register files' pin edge.
STRAP_OFFSET = 1.6
LAYOUT_SETTINGS += STRAP_OFFSET=$(STRAP_OFFSET)

# Spare cells
# As in the bank; the macro stack already fixes the height, so the core widens.
SPARE_REACH = 20
SPARE_SHARE = 0.02
LAYOUT_SETTINGS += SPARE_REACH=$(SPARE_REACH) SPARE_SHARE=$(SPARE_SHARE)
