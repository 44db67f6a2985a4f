# Bank settings, D0

include flow/pme_bank.mk

SOURCES    = $(call design_files,designs/pme_bank_d0.json)
SDC_FUNC   = constraints/pme_bank.d0.func.sdc
SDC_SHIFT  = constraints/pme_bank.d0.shift.sdc
LEVEL_INPUTS += flow/pme_bank.d0.mk

# Clock tree
# Register file clock pins behind their gates stay there.
CTS_KEEP_GATED_MACROS = 1
# An SRAM's clock pin hangs on a net of registers and gates alone.
CTS_MACRO_LEAVES_ONLY = 1
CTS_MACRO_GATE_CELL = ICGx5_ASAP7_75t_R
# The spare flops join the leaves in clusters, and at A0's aim of 50 ps one
# prefix array register's clock pin reached 60.6 ps at TT against 60.
CTS_SINK_SLEW = 45
LAYOUT_SETTINGS += CTS_KEEP_GATED_MACROS=$(CTS_KEEP_GATED_MACROS) CTS_MACRO_LEAVES_ONLY=$(CTS_MACRO_LEAVES_ONLY) \
  CTS_MACRO_GATE_CELL=$(CTS_MACRO_GATE_CELL)

# Routing
# With its SRAM clock pins on true leaves, the bank's first route left one
# track over at the upper east SRAM's control pin corner, where its clock pin
# is the topmost, at 15% of the tracks kept back and again at 14% with 45 ps
# leaves, so 13% are kept back, which routed with no overflow.
ROUTE_ADJUSTMENT = 0.13

# Spare cells
# About 2% of the cells in groups spread by logic density, one within 20 um
# of every cell. The bank keeps D0's 257.04 um die, since the next row step
# would not fit the top's row, so its logic column widens for them.
SPARE_REACH = 20
SPARE_SHARE = 0.02
CORE_HEIGHT = 252.72
LAYOUT_SETTINGS += SPARE_REACH=$(SPARE_REACH) SPARE_SHARE=$(SPARE_SHARE) CORE_HEIGHT=$(CORE_HEIGHT)
