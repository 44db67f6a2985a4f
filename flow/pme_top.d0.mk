# Slice top settings, D0

include flow/pme_top.mk

SOURCES    = $(call design_files,designs/pme_top_d0.json)
SDC_FUNC   = constraints/pme_top.d0.func.sdc
SDC_SHIFT  = constraints/pme_top.d0.shift.sdc

# The D0 partitions, placed from their abstracts at the slow corner
D0_VIEW_LEFS = $(foreach part,$(PARTITIONS),build/$(part)_d0/views/$(part).lef)
D0_VIEW_LIBS = $(foreach part,$(PARTITIONS),build/$(part)_d0/views/$(part)_ss.lib)
VIEW_LEFS = $(D0_VIEW_LEFS)
VIEW_LIBS = $(D0_VIEW_LIBS)
$(D0_VIEW_LEFS) $(D0_VIEW_LIBS): d0-partition-views
.PHONY: d0-partition-views d0-partition-gds
d0-partition-views:
	$(foreach part,$(PARTITIONS),$(MAKE) LEVEL=$(part) REV=d0 $(PARTITION_ARGS) $(PARTITION_VIEWS);)

BLOCK_GDS = $(foreach part,$(PARTITIONS),build/$(part)_d0/final.gds)
$(BLOCK_GDS): d0-partition-gds
d0-partition-gds:
	$(foreach part,$(PARTITIONS),$(MAKE) LEVEL=$(part) REV=d0 $(PARTITION_ARGS) gds;)
d0-partition-views d0-partition-gds: MAKEOVERRIDES :=

# Floorplan
# The die and every signal pin are the routed C0 top's, read from its
# database, and the row of wider partitions takes its width from the channels.
FROZEN_DB = build/pme_top_c0/final.odb
FROZEN_PINS = $(BUILD)/frozen_top.tcl
$(BUILD)/frozen_top.stamp: FORCE
	@test -f $(FROZEN_DB) || { echo "floorplan: FAIL, no $(FROZEN_DB): D0's top takes its die and pins from C0's (make c0-layout)"; exit 1; }
	$(call stamp,$(FROZEN_DB:.odb=.def) flow/frozen_top.tcl,)
$(FROZEN_PINS): $(BUILD)/frozen_top.stamp
	FROZEN_DB=$(FROZEN_DB) FROZEN_PINS=$@ $(pnr) flow/frozen_top.tcl 2>&1 | tee $(BUILD)/frozen_top.log
MIN_CHANNEL = 6

# Clock tree
CTS_MACRO_GATE_CELL = ICGx5_ASAP7_75t_R

LEVEL_INPUTS = $(D0_VIEW_LEFS) $(D0_VIEW_LIBS) $(FROZEN_PINS) flow/pme_top.d0.mk
LAYOUT_SETTINGS += FROZEN_PINS=$(FROZEN_PINS) MIN_CHANNEL=$(MIN_CHANNEL) CTS_MACRO_GATE_CELL=$(CTS_MACRO_GATE_CELL)

# Spare cells
# One group within 20 um of every cell that a fix can reach, four or more by
# the AXI4-Lite slave and bridge, and two in each pass-through strip.
SPARE_REACH = 20
SPARE_TOKEN_STRIP = $(SIDE_STRIP)
SPARE_TOKEN_GROUPS = 2
SPARE_NEAR = u_axi.* u_bridge.*
SPARE_NEAR_GROUPS = 4
LAYOUT_SETTINGS += SPARE_REACH=$(SPARE_REACH) SPARE_TOKEN_STRIP=$(SPARE_TOKEN_STRIP) SPARE_TOKEN_GROUPS=$(SPARE_TOKEN_GROUPS) \
  SPARE_NEAR="$(SPARE_NEAR)" SPARE_NEAR_GROUPS=$(SPARE_NEAR_GROUPS)
