# Bank settings, D0

include flow/pme_bank.mk

SOURCES    = $(call design_files,designs/pme_bank_d0.json)
SDC_FUNC   = constraints/pme_bank.d0.func.sdc
SDC_SHIFT  = constraints/pme_bank.d0.shift.sdc
LEVEL_INPUTS += flow/pme_bank.d0.mk

# Clock tree
# Register file clock pins behind their gates stay there. Each SRAM clock pin
# takes a buffer of its own two levels above a true leaf of the register tree,
# as in the result partition: hung on a net of the tree, the SRAMs took a net
# that also fed 11 leaf buffers and 3 clock gates, whose clock pins reached
# 133 ps of slew against 120, and hung on leaves, two SRAMs shared one leaf,
# whose registers' clock pins reached 74.9 ps at TT against 60.
CTS_KEEP_GATED_MACROS = 1
CTS_MACRO_LEAVES_ONLY = 1
CTS_MACRO_LEVELS = 2
CTS_MACRO_GATE_CELL = ICGx5_ASAP7_75t_R
LAYOUT_SETTINGS += CTS_KEEP_GATED_MACROS=$(CTS_KEEP_GATED_MACROS) CTS_MACRO_LEAVES_ONLY=$(CTS_MACRO_LEAVES_ONLY) \
  CTS_MACRO_GATE_CELL=$(CTS_MACRO_GATE_CELL)

# Spare cells
# About 2% of the cells in groups spread by logic density, one within 20 um
# of every cell. The bank keeps D0's 257.04 um die, since the next row step
# would not fit the top's row, so its logic column widens for them.
SPARE_REACH = 20
SPARE_SHARE = 0.02
CORE_HEIGHT = 252.72
LAYOUT_SETTINGS += SPARE_REACH=$(SPARE_REACH) SPARE_SHARE=$(SPARE_SHARE) CORE_HEIGHT=$(CORE_HEIGHT)
