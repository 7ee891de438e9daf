# place and route: the stock flow's stages run on laypnr
export OPENROAD_EXE := $(shell command -v laypnr)

# synthesis: slow corner, LVT for the flops and most logic, SLVT where paths need it,
# RVT only for the clock gate cell that the RTL instantiates
SYNTHESIS = gatesyn tools/synth.tcl
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT_LIBS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
export SYNTH_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(SYNTH_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SYNTH_VT_LIBS)))) \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram_256x64.lib
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFH*_ASAP7_75t_R FAx1*
export SYNTH_THREADS = 8
export SYNTH_EFFORT = medium
export DESIGN_TOP = cgp

# four-state simulation of a file list from an unknown start: $(call FOUR_STATE_RUN,LIST,TOP)
FOUR_STATE_RUN = poppy sim -f $(1) --top $(2) --seed 1 --threads 4 --build-threads 4

# equivalence
REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck

# Equivalence of the placed netlist with the RTL. eqcheck refuses paths through links and inputs in
# its working folder, so it runs in the build folder's real path with its inputs one folder below.
# scan_out is taken off both designs and scan_en held at 0; with two clocks the control rule is off.
EQCHECK_DIR = $(shell realpath -m build)/cgp/eqcheck
EQCHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(SYNTH_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SYNTH_VT_LIBS)))) \
	$(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram_256x64.lib
define EQUIVALENCE_CHECK
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	$(REFERENCE) --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out -o $(EQCHECK_DIR)/in/reference.v \
	  --findings $(EQCHECK_DIR)/in/findings.txt $(RTL_FILES)
	perl -0pe 's/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/' \
	  $(CGP_PLACED_NETLIST) > $(EQCHECK_DIR)/in/placed.v
	cp -r $(CGP_BUILD)/hints $(EQCHECK_DIR)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQCHECK_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_SL]"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQUIVALENCE) --config job.yaml
endef
comma = ,

# Equivalence of the ECO revision, set up as the check above. Arguments: working folder (a real
# path), golden netlist (empty for the patched RTL itself), candidate netlist, hint folder (empty
# for none) and the patched RTL files. The RTL's reference is written in every case for its list
# of boxes.
# Against a golden netlist the registers are paired by name, one to one (registers: paired, which
# eqcheck proves as mode strict). Under free registers a difference at a register's input did not
# refute the proof, and the probe's refusal came from a timed search alone. The base's untaken spare
# flip-flops have no partner and feed scan inputs, so eco/unchain_spare_flops.py takes them out of
# the candidate's copy first.
# The search is bounded in eqcheck's steps, which do not hang on the machine's speed, so that a job
# ends the same way on a slow machine; eqcheck leaves out its timed guided run from the reset under
# them. On the bases of release 2.0 and after, the netlist proofs take about 0.22e9 steps, the RTL
# proof 0.30e9 to 0.31e9 and the probe's 4.1e6, at 6 threads as at 2. The wall clock is a guard
# alone: a job that reaches it has failed, whatever its verdict. eqcheck's exit status is kept
# beside the report in exit_status.
ECO_EQUIVALENCE_THREADS ?= 6
ECO_EQUIVALENCE_STEPS ?= 20000000000
ECO_EQUIVALENCE_WALL_GUARD_S ?= 3600
define ECO_EQUIVALENCE_CHECK
	rm -rf $(1) && mkdir -p $(1)/in
	$(REFERENCE) --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out -o $(1)/in/reference.v \
	  --findings $(1)/in/findings.txt $(5)
	if [ -n "$(2)" ]; then \
	  perl -0pe 's/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/' $(2) > $(1)/in/golden.v; \
	else cp $(1)/in/reference.v $(1)/in/golden.v; fi
	if [ -n "$(2)" ]; then python3 eco/unchain_spare_flops.py $(3) $(1)/in/unchained.v; \
	else cp $(3) $(1)/in/unchained.v; fi
	perl -0pe 's/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/' \
	  $(1)/in/unchained.v > $(1)/in/candidate.v
	rm $(1)/in/unchained.v
	if [ -n "$(4)" ]; then cp -r $(4) $(1)/in/hints; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQCHECK_LIBS)))]"; \
	  echo "mode: replace"; \
	  if [ -n "$(2)" ]; then echo "registers: paired"; fi; \
	  echo "golden_x: free"; \
	  if [ -z "$(2)" ]; then echo "coarse_cells: true"; fi; \
	  echo "clock: [clk_core, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_SL]"; \
	  if [ -n "$(4)" ]; then echo "hints: ['in/hints']"; fi; \
	  echo "threads: $(ECO_EQUIVALENCE_THREADS)"; \
	  echo "budget_steps: $(ECO_EQUIVALENCE_STEPS)"; \
	  echo "budget_wall_s: $(ECO_EQUIVALENCE_WALL_GUARD_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd $(1) && start=$$(date +%s) && $(EQUIVALENCE) --config job.yaml; status=$$?; echo $$status > exit_status; \
	  echo "equivalence $$(( $$(date +%s) - start )) s, exit $$status"; \
	  python3 -c 'import json, sys; report = json.load(open("report.json")); print("equivalence steps:", report["resources"].get("steps"), "of", report["budgets"].get("steps")); sys.exit(report.get("budget") == "wall")' \
	  || { echo "equivalence: the wall-clock guard of $(ECO_EQUIVALENCE_WALL_GUARD_S) s was reached, or the report is missing: failed"; exit 2; }; \
	  exit $$status
endef

# the cell libraries of every flavor, for the session that edits the routed netlist
ECO_EDIT_LIBS = $(EQCHECK_LIBS)
