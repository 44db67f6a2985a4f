# Chinhoyi-PME build

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

.DEFAULT_GOAL := all

# Runs repeat exactly only at a fixed thread count
THREADS = 8

LEVELS = pme_bank pme_result pme_top
LEVEL ?= pme_bank
REV = a0
# D0 is built anew at every level, in build/LEVEL_d0 with the settings of flow/LEVEL.d0.mk, which
# E0's change on the D0 top keeps
D0_LEVEL = $(filter d0 e0,$(REV))
BUILD ?= build/$(LEVEL)$(if $(D0_LEVEL),_d0)

# Revisions: A0 from the flow in build/LEVEL, B0 from the ECO round on each
# routed A0 level in build/LEVEL_b0, C0 from a functional ECO on the routed
# B0 top in build/pme_top_c0, which keeps B0's partitions and constraints, and
# D0, the 1.1 GHz grade, from the flow again in build/LEVEL_d0, and E0 from a metal-only change on
# the routed D0 top in build/pme_top_e0, which keeps D0's partitions and constraints
REVISIONS = a0 b0 c0 d0 e0
rev_suffix = $(if $(filter-out a0,$(1)),_$(1))
top_only = $(if $(filter c0,$(1)),b0,$(if $(filter e0,$(1)),d0))
level_folder = $(1)$(call rev_suffix,$(if $(call top_only,$(2)),$(if $(filter pme_top,$(1)),$(2),$(call top_only,$(2))),$(2)))
rev_build = build/$(call level_folder,$(1),$(2))
REV_SUFFIX = $(call rev_suffix,$(REV))
REV_SDC = $(subst _,.,$(call rev_suffix,$(or $(call top_only,$(REV)),$(REV))))
# Each level and its folder in the revision, as pairs for the check scripts
REV_FOLDERS = $(foreach level,$(LEVELS),$(level) $(call level_folder,$(level),$(REV)))
# The levels that a revision builds itself; C0 takes B0's partitions as they are, and E0 D0's
rev_levels = $(if $(call top_only,$(1)),pme_top,$(LEVELS))
part_rev = $(or $(call top_only,$(1)),$(1))

# Kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
# Python with the layout viewer's module, for the picture
PYTHON_EXE   ?= python3
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SET_RC_TCL    = $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL    = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SIGNOFF_SDC_DIR = /opt/signoff

VTS        = LVT RVT SLVT
vt_tag     = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
SS_LIBS   = $(call corner_libs,SS)
TT_LIBS   = $(call corner_libs,TT)
FF_LIBS   = $(call corner_libs,FF)
CELL_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Flops without a scan twin, latches and the platform's crowded small cells
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# RTL files of a level, as its design description lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Level settings
LEVEL_SETTINGS = flow/$(LEVEL)$(if $(D0_LEVEL),.d0).mk
include $(LEVEL_SETTINGS)

# The clock-tree and routing settings that every level passes to its stages
ROUTE_SETTINGS = CTS_GATE_CELL=$(CTS_GATE_CELL) CTS_GATE_SPAN=$(CTS_GATE_SPAN) CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$(CTS_BUFFERS)" \
  CTS_SINK_SLEW=$(CTS_SINK_SLEW) CTS_MACRO_LEVELS=$(CTS_MACRO_LEVELS) CTS_MACRO_BUFFER=$(CTS_MACRO_BUFFER) \
  CTS_FOLLOW_CLOCKS="$(CTS_FOLLOW_CLOCKS)" CTS_FOLLOW_WITHIN=$(CTS_FOLLOW_WITHIN) CTS_FOLLOW_BUFFER=$(CTS_FOLLOW_BUFFER) \
  CTS_MAX_SKEW=$(CTS_MAX_SKEW) HOLD_MARGIN=$(HOLD_MARGIN) HOLD_AT_INPUTS=$(HOLD_AT_INPUTS) HOLD_CELLS="$(HOLD_CELLS)" \
  PORT_BUFFER=$(PORT_BUFFER) \
  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTED_REPAIR_ROUNDS=$(ROUTED_REPAIR_ROUNDS) FILL_CELLS="$(FILL_CELLS)"
KIT_MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
KIT_MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(KIT_MACRO_LIBS) $(VIEW_LIBS)
MACRO_LEFS = $(KIT_MACRO_LEFS) $(VIEW_LEFS)

export LEVEL THREADS PLATFORM_DIR TECH_LEF SET_RC_TCL TRACKS_TCL SIGNOFF_SDC_DIR DONT_USE
export SS_LIBS TT_LIBS FF_LIBS CELL_LEFS MACRO_LIBS MACRO_LEFS

# Content stamps: a stage reruns when the hash of its inputs changes
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(strip $(2))'; sha256sum $(1); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_INPUTS = $(SOURCES) $(SDC_FUNC) $(SYNTH_SCRIPT) constraints/common.sdc

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(TOP) $(PARAMETERS) $(BLACKBOXES) $(VTS) $(DONT_USE) $(MACROS))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@echo "synth: $(LEVEL)"
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(BUILD) SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(KIT_MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(KIT_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_BLACKBOXES="$(BLACKBOXES)" \
	SYNTH_SOURCES="$(SOURCES)" \
	$(synthesize) 2>&1 | tee $(BUILD)/synth.log

# Layout stages, each from the database of the one before

# Each stage runs flow/$(X_SCRIPT).tcl, and its inputs follow that setting
1_floorplan_SCRIPT    ?= floorplan
2_scan_swap_SCRIPT    ?= scan_swap
3_power_SCRIPT        ?= power
4_global_place_SCRIPT ?= global_place
5_scan_stitch_SCRIPT  ?= scan_stitch
6_detail_place_SCRIPT ?= detail_place
7_cts_SCRIPT          ?= clock_tree
8_grt_SCRIPT          ?= global_route
9_drt_SCRIPT          ?= detail_route
final_SCRIPT          ?= final
stage_script = flow/$($(1)_SCRIPT).tcl

1_floorplan_INPUTS    = $(BUILD)/synth.v $(call stage_script,1_floorplan) flow/$(LEVEL).floorplan.tcl flow/spare_group.tcl
2_scan_swap_INPUTS    = $(BUILD)/1_floorplan.odb $(call stage_script,2_scan_swap)
3_power_INPUTS        = $(BUILD)/2_scan_swap.odb $(call stage_script,3_power) flow/$(LEVEL).power.tcl
4_global_place_INPUTS = $(BUILD)/3_power.odb $(call stage_script,4_global_place) $(wildcard flow/$(LEVEL).place.tcl) \
  flow/spares.tcl flow/spare_group.tcl flow/trace.tcl
5_scan_stitch_INPUTS  = $(BUILD)/4_global_place.odb $(call stage_script,5_scan_stitch) flow/trace.tcl
6_detail_place_INPUTS = $(BUILD)/5_scan_stitch.odb $(call stage_script,6_detail_place)
7_cts_INPUTS          = $(BUILD)/6_detail_place.odb $(call stage_script,7_cts) flow/boundary.tcl
8_grt_INPUTS          = $(BUILD)/7_cts.odb $(call stage_script,8_grt) flow/boundary.tcl
9_drt_INPUTS          = $(BUILD)/8_grt.odb $(call stage_script,9_drt)
final_INPUTS          = $(BUILD)/9_drt.odb $(call stage_script,final)

# Repair after the tree times both corners of hold in one session
7_cts_CORNERS = SS FF
8_grt_CORNERS = SS FF
9_drt_CORNERS = SS FF
final_CORNERS = SS FF
7_cts_SETTINGS = $(ROUTE_SETTINGS)
8_grt_SETTINGS = $(ROUTE_SETTINGS)
9_drt_SETTINGS = $(ROUTE_SETTINGS)
final_SETTINGS = $(ROUTE_SETTINGS)
FLOW_COMMON = flow/open.tcl flow/checks.tcl flow/$(LEVEL).mk $(SDC_FUNC) constraints/common.sdc $(LEVEL_INPUTS)

$(BUILD)/1_floorplan.stamp: $(BUILD)/synth.v $(LEVEL_INPUTS)
$(BUILD)/2_scan_swap.stamp: $(BUILD)/1_floorplan.odb
$(BUILD)/3_power.stamp: $(BUILD)/2_scan_swap.odb
$(BUILD)/4_global_place.stamp: $(BUILD)/3_power.odb
$(BUILD)/5_scan_stitch.stamp: $(BUILD)/4_global_place.odb
$(BUILD)/6_detail_place.stamp: $(BUILD)/5_scan_stitch.odb
$(BUILD)/7_cts.stamp: $(BUILD)/6_detail_place.odb
$(BUILD)/8_grt.stamp: $(BUILD)/7_cts.odb
$(BUILD)/9_drt.stamp: $(BUILD)/8_grt.odb
$(BUILD)/final.stamp: $(BUILD)/9_drt.odb
$(BUILD)/reports.stamp $(BUILD)/abstract.stamp: $(BUILD)/6_detail_place.odb

$(BUILD)/%.stamp: FORCE
	$(call stamp,$($*_INPUTS) $(FLOW_COMMON),$(LAYOUT_SETTINGS) $($*_SETTINGS) $(VTS) $(DONT_USE) $(MACROS) $(MACRO_LEFS))

$(BUILD)/%.odb: $(BUILD)/%.stamp
	@echo "layout: $(LEVEL) $*"
	STAGE=$* BUILD_DIR=$(BUILD) SDC_FUNC=$(SDC_FUNC) $(LAYOUT_SETTINGS) $($*_SETTINGS) $(if $($*_CORNERS),CORNERS="$($*_CORNERS)") \
	$(pnr) $(call stage_script,$*) 2>&1 | tee $(BUILD)/$*.log

# Reports of the placed level
$(BUILD)/reports.stamp: FORCE
	$(call stamp,$(BUILD)/6_detail_place.odb flow/reports.tcl $(FLOW_COMMON) $(SDC_SHIFT),$(LAYOUT_SETTINGS))

$(BUILD)/reports/func/timing.rpt: $(BUILD)/reports.stamp
	@echo "reports: $(LEVEL)"
	for mode in shift func; do \
	  MODE=$$mode BUILD_DIR=$(BUILD) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) $(LAYOUT_SETTINGS) \
	  $(pnr) flow/reports.tcl 2>&1 | tee $(BUILD)/reports_$$mode.log; \
	done

# Run a script of your own on the placed level, as the reports do
.PHONY: script
script:
	MODE=func BUILD_DIR=$(BUILD) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) $(LAYOUT_SETTINGS) \
	$(pnr) $(SCRIPT)

# Picture from the placed DEF
$(BUILD)/layout.png: $(BUILD)/reports/func/timing.rpt flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) openroad -no_init -no_splash -exit flow/picture.tcl \
	  2>&1 | tee $(BUILD)/picture.log

# Abstract views of a placed partition
$(BUILD)/abstract.stamp: FORCE
	$(call stamp,$(BUILD)/6_detail_place.odb flow/abstract.tcl $(FLOW_COMMON),$(LAYOUT_SETTINGS))

$(BUILD)/views/$(TOP).lef: $(BUILD)/abstract.stamp
	@echo "abstract: $(LEVEL)"
	for corner in SS TT FF; do \
	  CORNER=$$corner BUILD_DIR=$(BUILD) SDC_FUNC=$(SDC_FUNC) $(LAYOUT_SETTINGS) \
	  $(pnr) flow/abstract.tcl 2>&1 | tee $(BUILD)/abstract_$$corner.log; \
	done

# Routed level: clock tree, global and detailed route, fill, final views and reports
$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) PICTURE_DEF=$(BUILD)/final.def PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(BUILD)/final_picture.log

# Congestion picture of the first global route, also of one that stopped on overflow
ROUTE_PICTURE = runs/images/route_$(LEVEL).png
ROUTE_PICTURE_DEF = $(BUILD)/7_cts.def
# Width in pixels and the lowest routing demand drawn, in percent of the tracks
ROUTE_PICTURE_WIDTH ?= 300
ROUTE_PICTURE_MIN ?= 40

.PHONY: route-picture
route-picture:
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) PICTURE_DEF=$(ROUTE_PICTURE_DEF) PICTURE=$(ROUTE_PICTURE) \
	  PICTURE_WIDTH=$(ROUTE_PICTURE_WIDTH) PICTURE_MIN=$(ROUTE_PICTURE_MIN) \
	  openroad -gui -no_init -no_splash flow/route_picture.tcl 2>&1 | tee $(BUILD)/route_picture.log

# GDS of the routed level, streamed from its DEF with the cells' and blocks' layouts
CELL_GDS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py $(BLOCK_GDS)
	@echo "gds: $(LEVEL)"
	KLAYOUT_TECH=$(KLAYOUT_TECH) DEF_FILE=$(BUILD)/final.def GDS_FILE=$@ GDS_FILES="$(CELL_GDS) $(BLOCK_GDS)" \
	  klayout -zz -r flow/gds.py 2>&1 | tee $(BUILD)/gds.log

# Views of a routed partition for the top and its sign-off, one corner a session
$(BUILD)/views.stamp: $(BUILD)/final.odb
$(BUILD)/views.stamp: FORCE
	$(call stamp,$(BUILD)/final.odb flow/abstract.tcl $(FLOW_COMMON),$(LAYOUT_SETTINGS) $(ROUTE_SETTINGS))

$(BUILD)/views/$(TOP).routed: $(BUILD)/views.stamp
	@echo "views: $(LEVEL)"
	for corner in SS TT FF; do \
	  CORNER=$$corner FROM=final BUILD_DIR=$(BUILD) SDC_FUNC=$(SDC_FUNC) $(LAYOUT_SETTINGS) $(ROUTE_SETTINGS) \
	  $(pnr) flow/abstract.tcl 2>&1 | tee $(BUILD)/views_$$corner.log; \
	done
	touch $@

.PHONY: route gds routed-views
route: $(BUILD)/final.odb $(BUILD)/final.png
gds: $(BUILD)/final.gds
routed-views: $(BUILD)/views/$(TOP).routed

# Hand-off views of every revision and level, each from its routed database and GDS
HANDOFF_ROOT = build/views
HANDOFF_FROM = $(call rev_build,$(LEVEL),$(REV))
HANDOFF_DIR = $(HANDOFF_ROOT)/$(REV)/$(LEVEL)
HANDOFF_MISSING = $(if $(filter a0,$(REV)),route and stream it first (make signoff),run its ECO first, or name the revisions to build with REVISIONS=a0 or REVISIONS="a0 b0")
HANDOFF_LOGS = $(HANDOFF_ROOT)/$(REV)/logs
handoff_sdc = constraints/$(LEVEL)$(REV_SDC).$(1).sdc
HANDOFF_SDCS = $(call handoff_sdc,func) $(call handoff_sdc,shift)
# The top is timed with its partitions' hand-off views of the same revision.
HANDOFF_PARTS = $(foreach part,$(PARTITIONS),$(addprefix $(HANDOFF_ROOT)/$(call part_rev,$(REV))/$(part)/$(part),.lef _ss.lib _tt.lib _ff.lib))
HANDOFF_MACRO_LEFS = $(KIT_MACRO_LEFS) $(filter %.lef,$(HANDOFF_PARTS))
HANDOFF_MACRO_LIBS = $(KIT_MACRO_LIBS) $(filter %_ss.lib,$(HANDOFF_PARTS))
# B0's constraints may read A0's, so the stamp takes both.
HANDOFF_INPUTS = $(HANDOFF_FROM)/final.odb $(HANDOFF_FROM)/final.def $(HANDOFF_FROM)/final.gds \
  $(sort $(HANDOFF_SDCS) $(SDC_FUNC) $(SDC_SHIFT)) $(HANDOFF_PARTS)
HANDOFF_SESSION = FROM=final BUILD_DIR=$(HANDOFF_FROM) VIEWS_DIR=$(HANDOFF_DIR) \
  SDC_FUNC=$(call handoff_sdc,func) SDC_SHIFT=$(call handoff_sdc,shift) \
  MACRO_LEFS="$(HANDOFF_MACRO_LEFS)" MACRO_LIBS="$(HANDOFF_MACRO_LIBS)" $(LAYOUT_SETTINGS) $(ROUTE_SETTINGS)

.PHONY: views handoff-views
views:
	$(foreach rev,$(REVISIONS),$(foreach level,$(call rev_levels,$(rev)),$(MAKE) LEVEL=$(level) REV=$(rev) handoff-views &&)) true

handoff-views: $(HANDOFF_DIR)/$(LEVEL).done

# A revision that has not been routed stops the target, so that no hand-off goes out short of a level
$(HANDOFF_DIR)/views.stamp: FORCE
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "views: FAIL, $(REV) of $(LEVEL) has no $$file: $(HANDOFF_MISSING)"; exit 1; }; \
	done
	$(call stamp,$(HANDOFF_INPUTS) flow/open.tcl flow/abstract.tcl flow/views.tcl flow/pin_map.py flow/$(LEVEL).mk constraints/common.sdc $(if $(HANDOFF_BUDGETS),flow/handoff_sdc.tcl flow/read_routed.tcl),$(LAYOUT_SETTINGS) $(ROUTE_SETTINGS))

$(HANDOFF_DIR)/$(LEVEL).done: $(HANDOFF_DIR)/views.stamp
	@echo "views: $(REV) $(LEVEL) from $(HANDOFF_FROM)"
	mkdir -p $(HANDOFF_LOGS)
	cp $(HANDOFF_FROM)/final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	python3 flow/pin_map.py $(HANDOFF_FROM)/final.def $(HANDOFF_DIR)/$(LEVEL).pins.csv
	for corner in SS TT FF; do \
	  CORNER=$$corner $(HANDOFF_SESSION) $(pnr) flow/abstract.tcl > $(HANDOFF_LOGS)/$(LEVEL)_abstract_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/$(LEVEL)_abstract_$$corner.log; exit 1; }; \
	  grep "^abstract:" $(HANDOFF_LOGS)/$(LEVEL)_abstract_$$corner.log; \
	done
	for mode in func shift; do \
	  MODE=$$mode $(HANDOFF_SESSION) $(pnr) flow/views.tcl > $(HANDOFF_LOGS)/$(LEVEL)_views_$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/$(LEVEL)_views_$$mode.log; exit 1; }; \
	  grep "^views:" $(HANDOFF_LOGS)/$(LEVEL)_views_$$mode.log; \
	done
	$(if $(HANDOFF_BUDGETS),$(MAKE) handoff-budgets)
	touch $@

# A D0 partition's hand-off SDC, with its budgets against the register that sign-off takes
HANDOFF_BUDGETS = $(if $(D0_LEVEL),$(filter-out pme_top,$(LEVEL)))
HANDOFF_SIGNOFF = $(SIGNOFF_DIR)/$(call level_folder,$(LEVEL),$(REV))
HANDOFF_BUDGET_SESSION = DEF_FILE=$(HANDOFF_FROM)/final.def SPEF_FILE=$(HANDOFF_SIGNOFF)/parasitics/SS.spef

.PHONY: handoff-budgets
handoff-budgets:
	@test -f $(HANDOFF_SIGNOFF)/parasitics/SS.spef || { echo "views: FAIL, no sign-off wires in $(HANDOFF_SIGNOFF): sign $(LEVEL) off first"; exit 1; }
	for mode in func shift; do \
	  $(HANDOFF_BUDGET_SESSION) SDC_FILE=$(call handoff_sdc,$$mode) OUT_SDC=$(HANDOFF_DIR)/$(LEVEL).$$mode.sdc \
	  openroad -no_init -no_splash -exit flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(LEVEL)_budgets_$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/$(LEVEL)_budgets_$$mode.log; exit 1; }; \
	  grep "^handoff_sdc:" $(HANDOFF_LOGS)/$(LEVEL)_budgets_$$mode.log; \
	done

# The hand-off SDC read back in OpenSTA against sign-off's setup slack at SS, for a D0 partition
HANDOFF_CHECK_SDC = $(HANDOFF_DIR)/$(LEVEL).func.sdc
handoff_check = $(HANDOFF_BUDGET_SESSION) HANDOFF_SDC=$(1) WITHIN_PS=1 \
  SIGNOFF_SLACK_NS=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["setup_slack_func_SS_ns"])' \
    $(HANDOFF_SIGNOFF)/report.json) \
  openroad -no_init -no_splash -exit checks/handoff_sdc.tcl

.PHONY: handoff-sdc handoff-sdc-selftest
handoff-sdc:
	$(call handoff_check,$(HANDOFF_CHECK_SDC)) 2>&1 | grep "^handoff_sdc:"

# The same with A0's bank SDC, written by the layout tool's own search, which must fail
handoff-sdc-selftest:
	mkdir -p build/checks
	if $(MAKE) REV=a0 LEVEL=pme_bank handoff-sdc > build/checks/handoff_sdc_a0.log 2>&1; then \
	  echo "handoff_sdc: A0's bank SDC passed"; exit 1; \
	elif grep -q "handoff_sdc: FAIL" build/checks/handoff_sdc_a0.log; then \
	  echo "handoff_sdc: A0's bank SDC failed: $$(grep -m1 'gives' build/checks/handoff_sdc_a0.log)"; \
	else \
	  echo "handoff_sdc: A0's bank SDC did not get as far as the slack"; tail -3 build/checks/handoff_sdc_a0.log; exit 1; \
	fi

# Equivalence of the netlist after global placement with the RTL
comma := ,
space := $(subst ,, )
EQUIV_DIR = $(realpath build)/$(LEVEL)/equiv

equiv: $(BUILD)/4_global_place.odb
	@echo "equivalence: $(LEVEL)"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	STAGE=4_global_place BUILD_DIR=$(BUILD) NETLIST=$(EQUIV_DIR)/in/net.v $(pnr) flow/netlist.tcl
	$(call equivalence_check,$(EQUIV_DIR))

# Targets of one level
.PHONY: synth floorplan place picture abstract equiv ci-place clean-level
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/3_power.odb
place: $(BUILD)/reports/func/timing.rpt
picture: $(BUILD)/layout.png
abstract: $(BUILD)/views/$(TOP).lef
clean-level:
	rm -rf $(BUILD)

# Bank through global placement, as CI runs it
ci-place:
	$(MAKE) LEVEL=pme_bank equiv

# Every level placed and drawn; the top builds the partitions' views first
# Floorplan picture of the routed top for the README: partitions, macros and cells
.PHONY: readme-picture
# The README shows the newest revision
README_PICTURE_REV = d0
readme-picture:
	$(MAKE) LEVEL=pme_top REV=$(README_PICTURE_REV) PARTITION_VIEWS=routed-views route
	mkdir -p doc/images
	TOP_DEF=$(call rev_build,pme_top,$(README_PICTURE_REV))/final.def \
	PARTITION_DEFS="$(foreach part,pme_bank pme_result,$(part)=$(call rev_build,$(part),$(README_PICTURE_REV))/final.def)" \
	  LEFS="$(CELL_LEFS) $(SLICE_MACRO_LEFS)" PICTURE=doc/images/pme_top_routed.png PICTURE_WIDTH=1000 \
	  $(PYTHON_EXE) flow/picture_floorplan.py

.PHONY: picture-script
picture-script:
	openroad -no_init -no_splash -exit flow/picture.tcl

# Four-state simulation: no control output unknown after reset, for C0, D0 and E0 on their patched copies
FOUR_STATE_PATCHED = $(filter c0 d0 e0,$(REV))
FOUR_STATE_SRC = $(if $(filter e0,$(REV)),$(E0_SRC),$(if $(filter d0,$(REV)),$(D0_SRC),$(C0_SRC)))
FOUR_STATE_PATCHES = $(if $(filter e0,$(REV)),C0's to E0's,$(if $(filter d0,$(REV)),C0's and D0's,C0's))
FOUR_STATE_RTL = $(if $(FOUR_STATE_PATCHED),$(FOUR_STATE_SRC)/rtl/*.v,$(sort $(wildcard rtl/*.v)))
FOUR_STATE_FILES = $(FOUR_STATE_RTL) $(wildcard macros/*.v) checks/four_state_tb.sv

.PHONY: four-state four-state-selftest
four-state:
	$(if $(FOUR_STATE_PATCHED),$(MAKE) $(REV)-sources)
	@echo "four-state: RTL of commit $$(git rev-parse --short HEAD 2>/dev/null)$(if $(FOUR_STATE_PATCHED), with $(FOUR_STATE_PATCHES) patches)"
	$(simulate) --top four_state_tb $(FOUR_STATE_FILES)

# The same on a copy whose verdict valid flag has lost its reset, which must fail
four-state-selftest:
	rm -rf build/four_state/unreset && mkdir -p build/four_state/unreset
	cp -r rtl build/four_state/unreset/
	patch -s -p1 -d build/four_state/unreset < tests/cases/four_state_unreset_verdict.patch
	if $(simulate) --top four_state_tb build/four_state/unreset/rtl/*.v $(wildcard macros/*.v) checks/four_state_tb.sv \
	  > build/four_state/unreset.log 2>&1; then \
	  echo "four-state: the damaged copy passed"; exit 1; \
	elif grep -q "four-state: FAIL" build/four_state/unreset.log; then \
	  echo "four-state: the damaged copy failed: $$(grep -m1 'four-state: FAIL' build/four_state/unreset.log)"; \
	else \
	  echo "four-state: the damaged copy did not get as far as the check"; tail -3 build/four_state/unreset.log; exit 1; \
	fi

# AXI4-Lite directed tests: writes across a core reset, the order of reads among writes, and the
# readies around a core reset, on A0's RTL (B0's is the same) or on C0's, D0's or E0's patched copy
AXI_TESTS_REV = $(if $(filter c0 d0 e0,$(REV)),$(REV),a0)
AXI_TESTS_DESIGN = $(if $(filter a0,$(AXI_TESTS_REV)),design.json,designs/pme_top_$(AXI_TESTS_REV).json)
AXI_TESTS_MODELS = $(wildcard macros/*.v)$(if $(filter d0 e0,$(REV)), $(wildcard d0/*.v))
core_period = $(shell python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk"][0])' $(1))
AXI_TESTS_RUN = $(simulate) --timescale 1ns/1ps --top pme_axi_tb

.PHONY: axi-tests axi-tests-selftest
axi-tests:
	$(if $(filter-out a0,$(AXI_TESTS_REV)),$(MAKE) $(REV)-sources)
	mkdir -p build/axi_tests
	@echo "axi-tests: $(AXI_TESTS_REV) sources of commit $$(git rev-parse --short HEAD 2>/dev/null) as $(AXI_TESTS_DESIGN) lists them"
	$(AXI_TESTS_RUN) $(call design_files,$(AXI_TESTS_DESIGN)) $(AXI_TESTS_MODELS) tb/pme_axi_tb.sv \
	  +revision=$(AXI_TESTS_REV) +period_ns=$(call core_period,$(AXI_TESTS_DESIGN)) | tee build/axi_tests/$(AXI_TESTS_REV).log
	test "$$(tail -n 1 build/axi_tests/$(AXI_TESTS_REV).log)" = "AXI TESTS PASS"

# The same on a copy of A0's RTL with the three faults that the tests were written for put back,
# on which each test must fail for its own reason
AXI_FAULTS = build/axi_tests/faults
axi-tests-selftest:
	rm -rf $(AXI_FAULTS) && mkdir -p $(AXI_FAULTS)
	cp -r rtl $(AXI_FAULTS)/
	patch -s -p1 -d $(AXI_FAULTS) < tests/cases/axi_faults.patch
	$(AXI_TESTS_RUN) $(AXI_FAULTS)/rtl/*.v $(wildcard macros/*.v) tb/pme_axi_tb.sv \
	  +revision=a0 +period_ns=$(call core_period,design.json) > $(AXI_FAULTS).log 2>&1 || true
	if [ "$$(tail -n 1 $(AXI_FAULTS).log)" != "AXI TESTS FAIL" ]; then \
	  echo "axi-tests: the faulty copy did not fail as a whole"; tail -5 $(AXI_FAULTS).log; exit 1; \
	fi
	status=0; \
	for expected in "write_across_reset: .*the second write's data" "read_order: .*beyond 40" \
	  "readies_in_reset: .*with the core logic in reset"; do \
	  if line=$$(grep -m1 "^FAIL $$expected" $(AXI_FAULTS).log); then \
	    echo "axi-tests: the faulty copy failed as expected: $$line"; \
	  else \
	    echo "axi-tests: the faulty copy did not fail with /$$expected/"; status=1; \
	  fi; \
	done; \
	exit $$status

# Scan shift simulation through every chain of a placed level
SCAN_DIR = build/scan$(REV_SUFFIX)
SCAN_STAGE ?= 6_detail_place
SCAN_PARTS = $(if $(filter pme_top,$(LEVEL)),$(foreach part,pme_bank pme_result,$(SCAN_DIR)/$(part).v))
# D0's clock tree resizes the register files' gates to ICGx5, which needs a model of its own
SCAN_MODELS = $(wildcard macros/*.v)$(if $(D0_LEVEL), $(wildcard d0/*.v))

.PHONY: scan-netlist scan-shift scan-shift-selftest
scan-netlist:
	mkdir -p $(SCAN_DIR)
	STAGE=$(SCAN_STAGE) BUILD_DIR=$(BUILD) NETLIST=$(SCAN_DIR)/$(LEVEL).v $(pnr) flow/netlist.tcl > $(SCAN_DIR)/$(LEVEL).netlist.log

# Cell models from the slow Liberty files, in a folder of the build
$(SCAN_DIR)/cells.v: $(SS_LIBS)
	mkdir -p $(SCAN_DIR)/lib
	for lib in $(SS_LIBS); do \
	  case $$lib in *.gz) zcat $$lib > $(SCAN_DIR)/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(SCAN_DIR)/lib/ ;; esac; \
	done
	yosys -q -p "$(foreach lib,$(notdir $(SS_LIBS:.gz=)),read_liberty -ignore_miss_func $(SCAN_DIR)/lib/$(lib);) write_verilog -noattr $@"

scan-shift: $(SCAN_DIR)/cells.v
	$(if $(SCAN_PARTS),$(foreach part,pme_bank pme_result,$(MAKE) MAKEOVERRIDES= LEVEL=$(part) BUILD=$(call rev_build,$(part),$(REV)) REV=$(REV) scan-netlist;))
	$(MAKE) scan-netlist
	python3 checks/scan_shift.py $(TOP) $(SCAN_DIR)/$(LEVEL).v $(SCAN_DIR)/$(LEVEL)_tb.sv \
	  --models $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(SCAN_PARTS)
	$(simulate) --top scan_shift_tb $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(SCAN_PARTS) \
	  $(SCAN_DIR)/$(LEVEL).v $(SCAN_DIR)/$(LEVEL)_tb.sv

# The same on a bank whose first scan input is tied low, which must fail
scan-shift-selftest: $(SCAN_DIR)/cells.v
	$(MAKE) MAKEOVERRIDES= LEVEL=pme_bank BUILD=build/pme_bank scan-netlist
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_DIR)/pme_bank.v > $(SCAN_DIR)/pme_bank_cut.v
	python3 checks/scan_shift.py pme_bank $(SCAN_DIR)/pme_bank_cut.v $(SCAN_DIR)/pme_bank_cut_tb.sv \
	  --models $(SCAN_DIR)/cells.v $(wildcard macros/*.v)
	if $(simulate) --top scan_shift_tb $(SCAN_DIR)/cells.v $(wildcard macros/*.v) $(SCAN_DIR)/pme_bank_cut.v \
	  $(SCAN_DIR)/pme_bank_cut_tb.sv > $(SCAN_DIR)/pme_bank_cut.log 2>&1; then \
	  echo "scan_shift: the cut chain passed"; exit 1; \
	elif grep -q "does not repeat" $(SCAN_DIR)/pme_bank_cut.log; then \
	  echo "scan_shift: the cut chain failed: $$(grep -m1 'does not repeat' $(SCAN_DIR)/pme_bank_cut.log)"; \
	else \
	  echo "scan_shift: the cut copy did not get as far as the shift"; tail -3 $(SCAN_DIR)/pme_bank_cut.log; exit 1; \
	fi

# Order of every chain of the routed top against B0's, whose scan order was frozen from A0
SCAN_ORDER_REFERENCE = $(call rev_build,pme_top,$(or $(call top_only,$(REV)),b0))/final.def
SCAN_ORDER_LAYOUT = $(call rev_build,pme_top,$(REV))/final.def
# Flops that the revision stitches at the end of a chain, as --added 'NAME=REASON'
SCAN_ORDER_ADDED =

.PHONY: scan-order scan-order-selftest
scan-order:
	mkdir -p $(SCAN_DIR)
	python3 checks/scan_order.py $(SCAN_ORDER_REFERENCE) $(SCAN_ORDER_LAYOUT) $(SCAN_ORDER_ADDED) \
	  --order $(SCAN_DIR)/pme_top.order.tsv

# The same on a copy of B0's top in which two neighbours of chain 22 trade places, which must fail.
# The SI pins of the pair and of the flop after it move between their three nets.
scan-order-selftest:
	mkdir -p build/checks
	python3 checks/scan_order.py $(SCAN_ORDER_REFERENCE) $(SCAN_ORDER_REFERENCE) --order build/checks/scan_order_b0.tsv \
	  > build/checks/scan_order_b0.log
	awk -F'\t' '$$1 == 22 && $$2 >= 40 && $$2 <= 42 { print $$3 }' build/checks/scan_order_b0.tsv > build/checks/scan_order_pair.txt
	test $$(wc -l < build/checks/scan_order_pair.txt) -eq 3
	awk 'NR == FNR { name[FNR] = $$0; next } \
	  FNR == 1 { for (pin = 1; pin <= 3; pin++) { from[pin] = "( " name[pin] " SI )"; to[pin] = "( " name[pin % 3 + 1] " SI )" } } \
	  /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets { for (pin = 1; pin <= 3; pin++) { at = index($$0, from[pin]); \
	           if (at) { $$0 = substr($$0, 1, at - 1) "@" pin "@" substr($$0, at + length(from[pin])); moved++ } } \
	         for (pin = 1; pin <= 3; pin++) { at = index($$0, "@" pin "@"); \
	           if (at) $$0 = substr($$0, 1, at - 1) to[pin] substr($$0, at + 3) } } \
	  { print } END { if (moved != 3) exit 1 }' \
	  build/checks/scan_order_pair.txt $(SCAN_ORDER_REFERENCE) > build/checks/scan_order_swapped.def
	if python3 checks/scan_order.py $(SCAN_ORDER_REFERENCE) build/checks/scan_order_swapped.def \
	  > build/checks/scan_order_swapped.log; then \
	  echo "scan_order: the swapped pair passed"; exit 1; \
	elif grep -q "^chain 22: FAIL, order differs at position 40" build/checks/scan_order_swapped.log; then \
	  echo "scan_order: the swapped pair failed: $$(grep -m1 '^chain 22: FAIL' build/checks/scan_order_swapped.log)"; \
	else \
	  echo "scan_order: the swapped copy did not fail on the pair"; tail -3 build/checks/scan_order_swapped.log; exit 1; \
	fi

# SLVT share and hold buffer area of a placed or routed level
CELL_STAGE ?= 6_detail_place

.PHONY: cell-targets cell-targets-selftest
cell-targets:
	python3 checks/cell_targets.py $(LEVEL) $(BUILD)/$(CELL_STAGE).def

# The same on a bank whose cells are all turned SLVT, which must fail
cell-targets-selftest:
	mkdir -p build/checks
	sed -E 's/^(    - [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)[RL] /\1SL /' build/pme_bank/$(CELL_STAGE).def > build/checks/all_slvt.def
	if python3 checks/cell_targets.py pme_bank build/checks/all_slvt.def > build/checks/all_slvt.log; then \
	  echo "cell_targets: the all-SLVT bank passed"; exit 1; \
	elif grep -q "^FAIL  SLVT" build/checks/all_slvt.log; then \
	  echo "cell_targets: the all-SLVT bank failed: $$(grep -m1 '^FAIL' build/checks/all_slvt.log)"; \
	else \
	  echo "cell_targets: the all-SLVT copy did not get as far as the SLVT count"; tail -3 build/checks/all_slvt.log; exit 1; \
	fi

# Flat timing across the levels, from the netlists and parasitics of their sign-off runs
FLAT_DIR = build/flat_timing$(REV_SUFFIX)
SIGNOFF_DIR = build/signoff
signoff_run = $(SIGNOFF_DIR)/$(call level_folder,$(1),$(REV))
FLAT_NETLISTS = $(foreach level,pme_bank pme_result pme_top,$(call signoff_run,$(level))/layout/final.v)
FLAT_RUNS = $(foreach level,$(LEVELS),$(level) $(call signoff_run,$(level)))
# The slice's SRAMs, which stand inside the partitions
SLICE_MACROS = fakeram_256x128 fakeregfile_128x64
SLICE_MACRO_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
FLAT_MACRO_LIBS = $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)

.PHONY: flat-timing flat-timing-selftest
flat-timing:
	@for file in $(FLAT_NETLISTS); do test -f $$file || { echo "flat_timing: FAIL, no $$file: run the three sign-offs first"; exit 1; }; done
	mkdir -p $(FLAT_DIR); status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner FLAT_OUT=$(FLAT_DIR) FLAT_SDC=constraints/pme_top$(REV_SDC).$$mode.sdc \
	  LEVEL_RUNS="$(FLAT_RUNS)" \
	  NETLISTS="$(FLAT_NETLISTS)" MACRO_LIBS_FLAT="$(FLAT_MACRO_LIBS)" \
	  $(pnr) checks/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/$${mode}_$${corner}.log | grep "flat_timing" \
	  || status=1; \
	  grep -q "flat_timing: FAIL" $(FLAT_DIR)/$${mode}_$${corner}.log && status=1; \
	done; done; exit $$status

# The same with the core clock at half its period, which must fail
flat-timing-selftest:
	mkdir -p $(FLAT_DIR)
	sed 's/create_clock -name core_clk -period 1000/create_clock -name core_clk -period 500/' constraints/pme_top.func.sdc > $(FLAT_DIR)/fast.sdc
	if MODE=func CORNER=SS FLAT_OUT=$(FLAT_DIR) FLAT_SDC=$(FLAT_DIR)/fast.sdc LEVEL_RUNS="$(FLAT_RUNS)" \
	  NETLISTS="$(FLAT_NETLISTS)" MACRO_LIBS_FLAT="$(FLAT_MACRO_LIBS)" \
	  $(pnr) checks/flat_timing.tcl > $(FLAT_DIR)/fast.log 2>&1; then \
	  echo "flat_timing: the halved period passed"; exit 1; \
	elif grep -q "setup misses" $(FLAT_DIR)/fast.log; then \
	  echo "flat_timing: the halved period failed: $$(grep -m1 'flat_timing: func' $(FLAT_DIR)/fast.log)"; \
	else \
	  echo "flat_timing: the damaged run did not get as far as timing"; tail -3 $(FLAT_DIR)/fast.log; exit 1; \
	fi

# The specification's SRAM powers scaled to D0's 1.1 GHz, as MASTER=WATTS
D0_SRAM_POWER = fakeram_256x128=2.2e-3 fakeregfile_128x64=0.99e-3

# Static IR drop of the whole slice from the sign-off layouts and powers, with
# every partition's cells, macros and grid flattened into the top
FLAT_IR_DIR = build/flat_ir$(REV_SUFFIX)
FLAT_IR_LEVELS = pme_top pme_bank pme_result
# Supply of the typical corner, at which the sign-off measures power
FLAT_IR_VOLTS = 0.7
# The partitions' supply pins, the top layer of their own grid
FLAT_IR_PIN_LAYER = M5
# Powers that replace the macros' own, as MASTER=WATTS
FLAT_IR_MACRO_POWER =
# Powers below which no macro is taken, as MASTER=WATTS. D0's gated register files may
# draw less in sign-off than the specification assumes, and then the assumed power stands.
FLAT_IR_MACRO_FLOOR = $(if $(D0_LEVEL),$(D0_SRAM_POWER))
# D0 has limit files of its own
FLAT_IR_LIMITS = signoff/%$(if $(D0_LEVEL),_d0).limits.toml

flat_ir_prepare = python3 checks/flat_ir.py --top $(call signoff_run,pme_top)/layout/final.def \
  $(foreach part,pme_bank pme_result,--partition $(part)=$(call signoff_run,$(part))/layout/final.def) \
  $(foreach level,$(FLAT_IR_LEVELS),--power $(level)=$(call signoff_run,$(level))/power/instances.tsv) \
  --lefs "$(CELL_LEFS) $(SLICE_MACRO_LEFS)" --tech-lef $(TECH_LEF) --feed signoff/pme_top.feed.toml --volts $(FLAT_IR_VOLTS) \
  $(addprefix --macro-power ,$(FLAT_IR_MACRO_POWER))$(if $(FLAT_IR_MACRO_FLOOR), $(addprefix --macro-floor ,$(FLAT_IR_MACRO_FLOOR))) --out $(1) $(2)
flat_ir_solve = FLAT_IR_DIR=$(1) FLAT_IR_VOLTS=$(FLAT_IR_VOLTS) FLAT_IR_LEFS="$(SLICE_MACRO_LEFS)" \
  FLAT_IR_PIN_LAYER=$(FLAT_IR_PIN_LAYER) \
  FLAT_IR_TOP_LIMITS=$(patsubst %,$(FLAT_IR_LIMITS),pme_top) \
  FLAT_IR_PARTITION_LIMITS="$(patsubst %,$(FLAT_IR_LIMITS),pme_bank pme_result)" \
  $(pnr) checks/flat_ir.tcl

.PHONY: flat-ir flat-ir-selftest
flat-ir flat-ir-selftest: THREADS = 4
flat-ir:
	mkdir -p $(FLAT_IR_DIR)
	$(call flat_ir_prepare,$(FLAT_IR_DIR))
	$(call flat_ir_solve,$(FLAT_IR_DIR)) 2>&1 | tee $(FLAT_IR_DIR)/solve.log | grep --line-buffered "^flat_ir:" \
	  || { grep -q "^flat_ir: FAIL" $(FLAT_IR_DIR)/solve.log \
	       || echo "flat_ir: FAIL, the router stopped, see $(FLAT_IR_DIR)/solve.log"; exit 1; }

# The same with every partition drawing ten times its power, which must fail
flat-ir-selftest:
	mkdir -p $(FLAT_IR_DIR)/tenfold
	$(call flat_ir_prepare,$(FLAT_IR_DIR)/tenfold,--partition-scale 10) > $(FLAT_IR_DIR)/tenfold.log \
	  || { tail -1 $(FLAT_IR_DIR)/tenfold.log; exit 1; }
	if $(call flat_ir_solve,$(FLAT_IR_DIR)/tenfold) >> $(FLAT_IR_DIR)/tenfold.log 2>&1; then \
	  echo "flat_ir: the tenfold partition power passed"; exit 1; \
	elif grep -q "budget of the slice" $(FLAT_IR_DIR)/tenfold.log; then \
	  echo "flat_ir: the tenfold partition power failed: $$(grep -m1 'budget of the slice' $(FLAT_IR_DIR)/tenfold.log)"; \
	else \
	  echo "flat_ir: the tenfold run did not get as far as the drop"; tail -3 $(FLAT_IR_DIR)/tenfold.log; exit 1; \
	fi

# The top's M4.W.3 markers against the SRAM supply pins nested in the partitions
NESTED_ARGS = $(foreach level,pme_top pme_bank pme_result,$(call rev_build,$(level),$(REV))/final.def) \
  --lefs $(SLICE_MACRO_LEFS)

.PHONY: nested-pins nested-pins-selftest
nested-pins:
	python3 checks/nested_pins.py $(call signoff_run,pme_top)/drc/violations.txt $(NESTED_ARGS)

# The same with one marker moved into the north strip, where no partition lies, which must fail
nested-pins-selftest:
	mkdir -p build/checks
	awk '$$1 == "M4.W.3" && !moved { $$3 = 275.0; $$5 = 275.096; moved = 1 } 1' $(SIGNOFF_DIR)/pme_top/drc/violations.txt \
	  > build/checks/nested_moved.txt
	if python3 checks/nested_pins.py build/checks/nested_moved.txt $(NESTED_ARGS) > build/checks/nested_moved.log; then \
	  echo "nested_pins: the moved marker passed"; exit 1; \
	elif grep -q "is on no SRAM supply pin" build/checks/nested_moved.log; then \
	  echo "nested_pins: the moved marker failed: $$(grep -m1 'is on no' build/checks/nested_moved.log)"; \
	else \
	  echo "nested_pins: the moved copy failed before the pin check"; tail -1 build/checks/nested_moved.log; exit 1; \
	fi

# SRAM power of the partitions' sign-off power analysis against the static IR figures
# D0's tables count what its sign-off configurations add to each macro ([power] macro_mw)
MACRO_POWER_TABLES = $(foreach level,pme_bank pme_result,$(call signoff_run,$(level))/power/instances.tsv$(if $(D0_LEVEL),@signoff/$(level)_d0.toml))
MACRO_POWER_ARGS = $(strip $(foreach power,$(if $(D0_LEVEL),$(D0_SRAM_POWER)),--assumed $(power)) $(MACRO_POWER_TABLES))

.PHONY: macro-power macro-power-selftest
macro-power:
	python3 checks/macro_power.py $(MACRO_POWER_ARGS)

# The same on a bank with one SRAM at 1.4 mW, which must fail
macro-power-selftest:
	mkdir -p build/checks
	awk -F'\t' -v OFS='\t' '$$2 == "fakeram_256x128" && !done { $$6 = "0.0014"; done = 1 } 1' \
	  $(SIGNOFF_DIR)/pme_bank/power/instances.tsv > build/checks/macro_power_low.tsv
	if python3 checks/macro_power.py build/checks/macro_power_low.tsv > build/checks/macro_power_low.log; then \
	  echo "macro_power: the 1.4 mW SRAM passed"; exit 1; \
	elif grep -q "below 2.0 mW" build/checks/macro_power_low.log; then \
	  echo "macro_power: the 1.4 mW SRAM failed: $$(grep -m1 'below' build/checks/macro_power_low.log)"; \
	else \
	  echo "macro_power: the damaged copy failed before the power check"; tail -1 build/checks/macro_power_low.log; exit 1; \
	fi

# Clock insertion delay of the routed partitions against the plan's figures at SS
CLOCK_LOGS = $(foreach level,pme_bank pme_result,$(call rev_build,$(level),$(REV))/final.log)
# D0 scales A0's 250 ps target with the period to 227 ps, so that the tree's on-chip
# variation takes the same share of the shorter cycle
CLOCK_ARGS = $(strip $(if $(D0_LEVEL),--target 227) $(CLOCK_LOGS))

.PHONY: clock-targets clock-targets-selftest
clock-targets:
	python3 checks/clock_targets.py $(CLOCK_ARGS)

# The same with the result partition's tree 50 ps late, which must fail
clock-targets-selftest:
	mkdir -p build/checks
	awk '/^insertion core_clk SS / { $$4 += 50 } 1' build/pme_result/final.log > build/checks/clock_late.log
	if python3 checks/clock_targets.py build/pme_bank/final.log build/checks/clock_late.log > build/checks/clock_late.out; then \
	  echo "clock_targets: the late tree passed"; exit 1; \
	elif grep -q "clock_late.log: .* more than 20 ps over" build/checks/clock_late.out; then \
	  echo "clock_targets: the late tree failed: $$(grep -m1 'FAIL' build/checks/clock_late.out)"; \
	else \
	  echo "clock_targets: the damaged copy failed before the target check"; tail -1 build/checks/clock_late.out; exit 1; \
	fi

# Own checks of the routed levels
.PHONY: layout-checks
layout-checks:
	REV=$(REV) REV_FOLDERS="$(REV_FOLDERS)" checks/layout_checks.sh

# Worst setup paths at SS and hold paths at FF of every level's sign-off run, with
# where each runs on its floorplan, for the run records
PATH_EXCERPTS = runs/signoff/paths.txt

.PHONY: path-excerpts
path-excerpts:
	{ echo "Generated by make path-excerpts (checks/path_places.py) from the sign-off runs under $(SIGNOFF_DIR)"; \
	  for level in $(LEVELS) $(addsuffix _b0,$(LEVELS)); do for mode in func shift; do \
	    echo; \
	    python3 checks/path_places.py $(SIGNOFF_DIR)/$$level/timing/$$mode/SS/setup.rpt $(SIGNOFF_DIR)/$$level/layout/final.def \
	      --title "$$level $$mode: worst setup paths at SS"; \
	    python3 checks/path_places.py $(SIGNOFF_DIR)/$$level/timing/$$mode/FF/hold.rpt $(SIGNOFF_DIR)/$$level/layout/final.def \
	      --title "$$level $$mode: worst hold paths at FF"; \
	  done; done; } > $(PATH_EXCERPTS).new
	mv $(PATH_EXCERPTS).new $(PATH_EXCERPTS)

# Feed points of the top's supplies for the static IR check, from its routed grid
.PHONY: feed-points
feed-points:
	python3 checks/feed_points.py build/pme_top/final.def signoff/pme_top.feed.toml

# Proofs that the surviving mutants change no output, each with a self-test that must fail
.PHONY: mutant-proofs
mutant-proofs:
	tests/proofs/run.sh

# The partitions' stamps under a variable given to the top alone, from dry runs
.PHONY: partition-settings
partition-settings:
	tests/partition_settings.sh

# Checks of every landing
.PHONY: ci
ci:
	checks/ci.sh

.PHONY: all
all:
	$(MAKE) LEVEL=pme_bank place picture
	$(MAKE) LEVEL=pme_result place picture
	$(MAKE) LEVEL=pme_top place picture

# Every level of A0 and then of B0 routed, streamed and signed off, the partitions first, then
# C0's top, then every level of D0, then E0's top, then the own checks; a failing level does not
# stop the next, and the exit status tells of all
SIGNOFF_OUT = build/signoff
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS =
.PHONY: signoff
signoff:
	status=0; \
	for level in pme_bank pme_result; do \
	  $(MAKE) LEVEL=$$level route gds routed-views && \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) LEVEL=pme_top PARTITION_VIEWS=routed-views route gds feed-points && \
	signoff run signoff/pme_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pme_top || status=1; \
	$(MAKE) b0-signoff || status=1; \
	$(MAKE) c0-signoff || status=1; \
	$(MAKE) d0-signoff || status=1; \
	$(MAKE) e0-signoff || status=1; \
	$(MAKE) layout-checks || status=1; \
	$(MAKE) REV=b0 layout-checks || status=1; \
	$(MAKE) REV=c0 layout-checks || status=1; \
	$(MAKE) REV=d0 layout-checks || status=1; \
	$(MAKE) REV=e0 layout-checks || status=1; \
	exit $$status

# Targets by level name
define level_targets
.PHONY: synth-$(1) floorplan-$(1) place-$(1) picture-$(1) abstract-$(1) route-$(1) gds-$(1) routed-views-$(1)
synth-$(1) floorplan-$(1) place-$(1) picture-$(1) abstract-$(1) route-$(1) gds-$(1) routed-views-$(1):
	$$(MAKE) LEVEL=$(1) $$(patsubst %-$(1),%,$$@)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))
include eco/eco.mk
include eco/c0.mk
include d0/d0.mk
include e0/e0.mk
