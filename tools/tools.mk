# Tool commands and their own options

# Synthesis
SYNTH_TOOL   = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
synthesize   = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Remap of a small netlist onto named cells alone, for a change on spare cells
remap = tools/remap.sh
# Detailed routing of a metal-only change, whose antennas are cured in metal alone,
# since the router would otherwise cure them with repeaters
METAL_ONLY_ROUTE = -bridge_antennas

# Place and route
PNR_TOOL  = laypnr
PNR_FLAGS = -exit -no_init -no_splash -threads $(THREADS)
pnr       = $(PNR_TOOL) $(PNR_FLAGS)

# Simulator
SIM_TOOL  = poppy
SIM_FLAGS = sim --seed 1
simulate  = $(SIM_TOOL) $(SIM_FLAGS)

# Equivalence
EQUIV_TOOL = eqcheck
equivalence = $(EQUIV_TOOL) --config

# Equivalence of a layout netlist in $(1)/in/net.v with the RTL, run in the
# real folder $(1) because the checker refuses paths through links
define equivalence_check
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix -G ,$(PARAMETERS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	  $(addprefix --lib ,$(SS_LIBS) $(KIT_MACRO_LIBS)) -o $(1)/in/ref.v --findings $(1)/in/ref.found $(SOURCES)
	cp -r $(BUILD)/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS) $(KIT_MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(CLOCKS),'$(clock)'))]"; \
	  $(if $(word 2,$(CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
	cd $(1) && $(equivalence) job.yaml
endef
