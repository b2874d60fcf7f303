# Tool commands

# Synthesis
# $(1) is the level. The run record makes the exit code fail on a run that
# ended early or was not checked.
define synthesize
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	$(call stage_env,$(1)) RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
	MACRO_LIBS="$(SYNTH_LIBS_$(1))" MACRO_LEFS="$(SYNTH_LEFS_$(1))" \
	gatesyn --run-record $(BUILD_ROOT)/$(1)/logs/synth.run.json tools/synth.tcl \
	2>&1 | tee $(BUILD_ROOT)/$(1)/logs/synth.log
endef

# Layout stage
# $(1) is the level, $(2) the script, $(3) extra environment and $(4) a suffix
# for the log. One session a stage, which stops at the first error.
define layout
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	$(call layout_command,$(1),$(2),$(3),$(4))
endef

# Layout session as one shell command, for a recipe line that runs several
# $(1) to $(4) as for layout. The level's log folder must exist.
layout_command = $(call stage_env,$(1)) $(3) laypnr -no_splash -threads $(THREADS) -exit $(2) \
	2>&1 | tee $(BUILD_ROOT)/$(1)/logs/$(basename $(notdir $(2)))$(4).log

# Equivalence of a stage's netlist with the RTL
# $(1) is the level and $(2) the stage. The checker refuses paths through the
# build link and inputs in its own folder, so it runs in the real folder with
# its inputs one folder below. x in the reference may take any value, as the
# reference's findings list such places, and scan_en is held low.
define equivalence
	@rm -rf $(BUILD_ROOT)/$(1)/equiv
	@mkdir -p $(BUILD_ROOT)/$(1)/equiv/in
	gatesyn ref --top $(call level_top,$(1)) $(addprefix --lib ,$(CELL_LIB_SLOW) $(SYNTH_LIBS_$(1))) \
	$(addprefix --blackbox ,$(BLACKBOXES_$(1))) --remove-port scan_out \
	--findings $(BUILD_ROOT)/$(1)/equiv/in/ref.findings -o $(BUILD_ROOT)/$(1)/equiv/in/ref.v $(RTL_$(1))
	cp $(BUILD_ROOT)/$(1)/$(2)_functional.v $(BUILD_ROOT)/$(1)/equiv/in/net.v
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(call level_top,$(1))" \
		"verilog_design2_top: $(call level_top,$(1))" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(CELL_LIB_SLOW) $(SYNTH_LIBS_$(1))))]" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: [clk]" \
		"constants: {scan_en: 0}" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1800" \
		"report_json: equiv.json" \
		"log_file: equiv.log" \
		> $(BUILD_ROOT)/$(1)/equiv/job.yaml
	cd $$(realpath $(BUILD_ROOT)/$(1)/equiv) && eqcheck --config job.yaml
endef

# Equivalence of the RTL with a release's RTL
# $(1) is the build, a level or a unit, whose module level_top names, $(2)
# the release's sources, $(3) the sources under test, $(4) the work folder,
# $(5) the reset as a map of port and asserted value, $(6) its length in
# clocks, $(7) the release and $(8) the folder of the sources under test.
# eqcheck reads word-level cells only in the first design, so the sources
# under test go in as generic gates from gatesyn, which a first job proves
# equal to their own reference. The second job compares them with the
# release. Registers are free and both designs start from the reset, because
# a release may gate, split or hold registers that the other loads in every
# cycle. A library clock gate counts as the enable of its flip-flops. The
# gates keep the declaration of the removed scan_out with no driver, which
# eqcheck refuses, so sed takes it out. A unit has no scan_out, and both
# tools only warn of that.
release_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/$(2).v', 'in/$(2).v.boxes']" \
	"  - ['in/current.gates.v', 'in/$(2).v.boxes']" \
	"verilog_design1_top: $(call level_top,$(1))" \
	"verilog_design2_top: $(call level_top,$(1))" \
	"liberty_files: [$(subst $(space),$(comma) ,$(strip $(CELL_LIB_SLOW) $(SYNTH_LIBS_$(1))))]" \
	"mode: reset" \
	"registers: free" \
	"reset: $(strip $(3))" \
	"reset_cycles: $(4)" \
	"unset_registers: fixed" \
	"clock: [clk]" \
	"clock_gates: as_enables" \
	"constants: {scan_en: 0}" \
	"golden_x: dont_care" \
	"coarse_cells: true" \
	"fine_cells: both" \
	"threads: $(THREADS)" \
	"budget_wall_s: $(RELEASE_BUDGET)" \
	"report_json: $(2).json" \
	"log_file: $(2).log" \
	"trace_vcd: $(2).vcd"

release_reference = gatesyn ref --top $(call level_top,$(1)) $(addprefix --lib ,$(CELL_LIB_SLOW) $(SYNTH_LIBS_$(1))) \
	$(addprefix --blackbox ,$(BLACKBOXES_$(1))) --remove-port scan_out \
	--findings $(2).findings -o $(2).v $(3)

define release_equivalence
	@rm -rf $(4)
	@mkdir -p $(4)/in
	$(call release_reference,$(1),$(4)/in/release,$(2))
	$(call release_reference,$(1),$(4)/in/current,$(3))
	@cmp -s $(4)/in/release.v.boxes $(4)/in/current.v.boxes || \
		{ echo "equiv-release: the boxes' ports differ from the release's, so $(1) cannot be compared with them as boxes"; exit 1; }
	LEVEL=$(call level_top,$(1)) THREADS=$(THREADS) LIBS="$(CELL_LIB_SLOW) $(SYNTH_LIBS_$(1))" \
	BLACKBOXES="$(BLACKBOXES_$(1))" RTL_FILES="$(3)" GATES_FILE=$(4)/in/current.gates.v \
	gatesyn tools/generic_gates.tcl 2>&1 | tee $(4)/gates.log
	sed -i -e '/^module $(call level_top,$(1))(/,/^endmodule/ { s/, scan_out\b//; /^  output \(\[[0-9]*:0\] \)\?scan_out;$$/d }' \
		$(4)/in/current.gates.v
	$(call release_job,$(1),current,$(5),$(6)) > $(4)/current.yaml
	$(call release_job,$(1),release,$(5),$(6)) > $(4)/release.yaml
	cd $$(realpath $(4)) && status=0 && \
	{ eqcheck resets --config release.yaml --design 1 > resets_release.txt || status=1; } && \
	{ eqcheck resets --config release.yaml --design 2 > resets_current.txt || status=1; } && \
	{ eqcheck --config current.yaml || status=1; } && \
	{ eqcheck --config release.yaml || status=1; } && \
	cd $(CURDIR) && python3 tools/release_summary.py --level $(1) --release $(7) --source $(8) --work $(4) \
	$(addprefix --macro-lib ,$(SYNTH_LIBS_$(1))) | tee $(4)/summary.txt && exit $$status
endef

# Simulator
# The rules below must not become make's default goal, so the goal is
# cleared again after them and make takes the Makefile's first target.
SIMULATOR := poppy verilate

.PHONY: bench
bench:
	SIMULATOR="$(SIMULATOR)" bash scripts/run_bench.sh

# Kit models
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SRAMS:%=$(KIT)/sg13g2_sram/verilog/%.v)
SIM_MODELS := $(CELL_MODELS) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Four-state run of the top from X through reset
# Specify blocks are off, because the SRAM models' hold checks fail at every
# edge of a zero-delay RTL run.
XCHECK_RTL ?= $(RTL_cnr_top)
XCHECK_BENCH ?= tests/xcheck/cnr_xcheck_tb.sv
XCHECK_DIR ?= $(BUILD_ROOT)/xcheck

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	poppy sim -nospecify --timescale 1ns/1ps --top cnr_xcheck_tb --seed 1 --build-threads 4 \
	$(XCHECK_RTL) $(SIM_MODELS) $(XCHECK_BENCH) \
	2>&1 | tee $(XCHECK_DIR)/xcheck.log
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# Resets that meet a table load in flight
# table-reset-mutant runs the test on a copy of the RTL whose table write
# queue keeps a write that arrives in the first cycle of a reset, and passes
# only when the test fails there.
TABLE_RESET_DIR ?= $(BUILD_ROOT)/table_reset
TABLE_RESET_MUTANT := $(TABLE_RESET_DIR)/mutant
table_reset_sim = poppy sim -nospecify --timescale 1ns/1ps --top cnr_table_reset_tb --seed 1 --build-threads 4 \
	$(1) $(SIM_MODELS) tests/table_reset/cnr_table_reset_tb.sv 2>&1 | tee $(2)

.PHONY: table-reset table-reset-mutant
table-reset:
	@mkdir -p $(TABLE_RESET_DIR)
	$(call table_reset_sim,$(RTL_cnr_top),$(TABLE_RESET_DIR)/table_reset.log)
	@grep -q '^TABLE RESET PASS' $(TABLE_RESET_DIR)/table_reset.log

table-reset-mutant:
	@rm -rf $(TABLE_RESET_MUTANT)
	@mkdir -p $(TABLE_RESET_MUTANT)
	cp -r rtl $(TABLE_RESET_MUTANT)/
	sed -i 's/queue_count <= 2.d0;/queue_count <= table_write_valid;/' $(TABLE_RESET_MUTANT)/rtl/top/cnr_phase_table.sv
	@grep -q 'queue_count <= table_write_valid;' $(TABLE_RESET_MUTANT)/rtl/top/cnr_phase_table.sv
	-$(call table_reset_sim,$(addprefix $(TABLE_RESET_MUTANT)/,$(RTL_cnr_top)),$(TABLE_RESET_MUTANT)/table_reset.log)
	@grep -q '^TABLE RESET FAIL' $(TABLE_RESET_MUTANT)/table_reset.log

# Every phase through the cosine and sine generator
# $(1) is the folder that holds the generator's sources and $(2) the log.
define cossin_sweep
	poppy sim -nospecify --timescale 1ns/1ps --top cnr_cossin_sweep_tb --seed 1 --build-threads 4 \
	$(addprefix $(1)/,$(notdir $(GENERATOR_SOURCES))) $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v tests/cossin/cnr_cossin_sweep_tb.sv > $(2) 2>&1
endef

# Scan shift through every chain of a level's last netlist
# At the top the engines are instances of the engine's own netlist, so both
# netlists are written. SCAN_NETLISTS may name other netlists to simulate.
scan_levels = $(if $(filter cnr_top,$(call level_top,$(1))),cnr_engine) $(1)
scan_netlist = $(BUILD_ROOT)/$(1)/$(call last_stage,$(1)).v
SCAN_NETLISTS ?= $(foreach level,$(call scan_levels,$(LEVEL)),$(call scan_netlist,$(level)))
SCAN_DIR ?= $(BUILD_ROOT)/$(LEVEL)/scan

.PHONY: scan-sim
scan-sim: $$(foreach level,$$(call scan_levels,$(LEVEL)),$(BUILD_ROOT)/$$(level)/$$(call last_stage,$$(level)).odb)
	$(if $(filter cnr_top,$(call level_top,$(LEVEL))),$(call layout,cnr_engine,flow/common/netlist.tcl,STAGE=$(call last_stage,cnr_engine)))
	$(call layout,$(LEVEL),flow/common/netlist.tcl,STAGE=$(call last_stage,$(LEVEL)))
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/scan_chains.py --top $(call level_top,$(LEVEL)) $(addprefix --cells ,$(CELL_MODELS)) \
	--args $(SCAN_DIR)/chains.args --report $(SCAN_DIR)/chains.rpt $(SCAN_NETLISTS)
	poppy sim -nospecify --timescale 1ns/1ps --top cnr_scan_tb --seed 1 --build-threads 4 \
	-f $(SCAN_DIR)/chains.args $(SCAN_NETLISTS) $(SIM_MODELS) tests/scan/cnr_scan_tb.sv \
	2>&1 | tee $(SCAN_DIR)/scan_sim.log
	@grep -q '^SCAN PASS' $(SCAN_DIR)/scan_sim.log

# Netlist of a level's latest database, for the checks
.PHONY: check-netlists check-clock-tree check-clock-tree-self-test
check-netlists: $(LEVELS:%=check-netlist-%)
check-netlist-%:
	$(call layout,$*,flow/common/netlist.tcl,STAGE=$(call latest_stage,$*))

# Clock tree of a level's latest database, both corners in one session
# $(1) is the level and $(2) extra environment.
clock_tree_check = $(call stage_env,$(1)) CNR_GRADE=$(GRADE) BUILD_DIR=$(CHECKS_DIR)/clock_tree/$(1) CORNERS="slow fast" \
	SIGNOFF_MODE=func CHECK_DB=$(call latest,$(1)).odb CHECK_SPEF=$(wildcard $(call latest,$(1)).spef) \
	CHECK_OUT=$(CHECKS_DIR)/clock_tree/$(1) $(2) laypnr -no_splash -threads $(THREADS) -exit scripts/check_clock_tree.tcl

check-clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@status=0; \
	$(call clock_tree_check,cnr_engine) 2>&1 | tee $(CHECKS_DIR)/clock_tree/cnr_engine.log || status=1; \
	$(call clock_tree_check,$(CHECKED_TOP)) 2>&1 | tee $(CHECKS_DIR)/clock_tree/$(CHECKED_TOP).log || status=1; \
	exit $$status

check-clock-tree-self-test:
	@mkdir -p $(CHECKS_DIR)/self_test/clock_tree
	$(call clock_tree_check,cnr_engine,CHECK_SELF_TEST=1 CHECK_OUT=$(CHECKS_DIR)/self_test/clock_tree/cnr_engine) \
	2>&1 | tee $(CHECKS_DIR)/self_test/clock_tree/cnr_engine.log

# Worst paths of each path class of a level's routed database
# PATH_CLASSES_SPEF= times a placed database on placement wires.
PATH_CLASSES_DB ?= $(BUILD_ROOT)/$(LEVEL)/eco.odb
PATH_CLASSES_SPEF ?= $(PATH_CLASSES_DB:.odb=.spef)
PATH_CLASSES_DIR ?= $(CHECKS_DIR)/path_classes/$(LEVEL)

.PHONY: path-classes
path-classes:
	@mkdir -p $(PATH_CLASSES_DIR)
	$(call stage_env,$(LEVEL)) CNR_GRADE=$(GRADE) SIGNOFF_MODE=func BUILD_DIR=$(PATH_CLASSES_DIR) \
	CHECK_DB=$(PATH_CLASSES_DB) CHECK_SPEF=$(PATH_CLASSES_SPEF) \
	laypnr -no_splash -threads $(THREADS) -exit scripts/path_classes.tcl 2>&1 | tee $(PATH_CLASSES_DIR)/path_classes.log

# Flat timing of the top with its engines
# $(1) is the checker's arguments. The checker starts one timer session a
# mode and corner with this command line. LPN-0068 says that the design was
# linked without LEF, which the session does on purpose.
flat_timing = CNR_GRADE=$(GRADE) python3 scripts/check_flat_timing.py --timer "laypnr -no_splash -threads $(THREADS) -exit" \
	--known-warning LPN-0068 $(1)

# Hierarchical against flat timing of the top's crossings into the engines
# $(1) is the comparison's arguments. It starts each timer session with this
# command line, and its sessions too link without LEF (LPN-0068).
hier_timing = CNR_GRADE=$(GRADE) python3 scripts/compare_hier_timing.py --timer "laypnr -no_splash -threads $(THREADS) -exit" \
	--known-warning LPN-0068 $(1)

# Tool names outside this folder, and the check's own test
.PHONY: tool-names tool-names-self-test
tool-names:
	bash tools/tool_names.sh

tool-names-self-test:
	bash tools/tool_names.sh --self-test

.DEFAULT_GOAL :=

# Hand-off view check in the router
# $(1) is the step (block, chip, sdc or doctor), $(2) the folder of the views,
# $(3) the folder for the step's output and log, $(4) extra environment and
# $(5) the log's name. The block step writes the routed top's figures into
# the check's own folder, where every other step reads them.
view_check = mkdir -p $(3) && $(call stage_env,$(call build_of,cnr_top)) CHECK_STEP=$(1) CHECK_VIEWS=$(2) CHECK_OUT=$(3) \
	CHECK_TABLES=$(VIEW_CHECK_DIR) CHECK_DB=$(BUILD_ROOT)/$(call build_of,cnr_top)/eco.odb $(4) \
	laypnr -no_splash -threads $(THREADS) -exit scripts/check_views.tcl 2>&1 | tee $(3)/$(5).log
