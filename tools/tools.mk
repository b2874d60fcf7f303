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
	$(call stage_env,$(1)) $(3) laypnr -no_splash -threads $(THREADS) -exit $(2) \
	2>&1 | tee $(BUILD_ROOT)/$(1)/logs/$(basename $(notdir $(2)))$(4).log
endef

# Equivalence of a stage's netlist with the RTL
# $(1) is the level and $(2) the stage. The checker refuses paths through the
# build link and inputs in its own folder, so it runs in the real folder with
# its inputs one folder below. x in the reference may take any value, as the
# reference's findings list such places, and scan_en is held low.
define equivalence
	@rm -rf $(BUILD_ROOT)/$(1)/equiv
	@mkdir -p $(BUILD_ROOT)/$(1)/equiv/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(CELL_LIB_SLOW) $(SYNTH_LIBS_$(1))) \
	$(addprefix --blackbox ,$(BLACKBOXES_$(1))) --remove-port scan_out \
	--findings $(BUILD_ROOT)/$(1)/equiv/in/ref.findings -o $(BUILD_ROOT)/$(1)/equiv/in/ref.v $(RTL_$(1))
	cp $(BUILD_ROOT)/$(1)/$(2)_functional.v $(BUILD_ROOT)/$(1)/equiv/in/net.v
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(1)" \
		"verilog_design2_top: $(1)" \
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
