# Result partition settings, D0

include flow/pme_result.mk

SOURCES    = $(call design_files,designs/pme_result_d0.json)
SDC_FUNC   = constraints/pme_result.d0.func.sdc
SDC_SHIFT  = constraints/pme_result.d0.shift.sdc
LEVEL_INPUTS += flow/pme_result.d0.mk

# Floorplan
# The first D0 route overflowed by 1 track on M2 at (33.1, 69.5) um, in the
# column 17 um below the upper rule tables, where the lower tables' read data
# turn north, so the capped band starts 20 um below that pair.
READ_BAND_BELOW = 20

# Routing
# D0's repair to 120 ps of transition leaves 15% more cells than A0's in the
# same column, and with 15% of the tracks kept back the first route overflowed
# by 1 to 6 tracks at the column's necks beside the register files. With 8%
# kept back it routes with no overflow, and detailed routing ends with no marker.
ROUTE_ADJUSTMENT = 0.08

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
