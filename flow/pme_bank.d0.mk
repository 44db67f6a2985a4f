# Bank settings, D0

include flow/pme_bank.mk

SOURCES    = $(call design_files,designs/pme_bank_d0.json)
SDC_FUNC   = constraints/pme_bank.d0.func.sdc
SDC_SHIFT  = constraints/pme_bank.d0.shift.sdc
LEVEL_INPUTS += flow/pme_bank.d0.mk

# Clock tree
# Register file clock pins behind their gates stay there.
CTS_KEEP_GATED_MACROS = 1
CTS_MACRO_GATE_CELL = ICGx5_ASAP7_75t_R
LAYOUT_SETTINGS += CTS_KEEP_GATED_MACROS=$(CTS_KEEP_GATED_MACROS) CTS_MACRO_GATE_CELL=$(CTS_MACRO_GATE_CELL)
