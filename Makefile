# Baryte-CNR implementation flow

LEVEL ?= cnr_engine
THREADS ?= 8
BUILD_ROOT ?= build
LEVELS := cnr_engine cnr_top
FLOW_STAGES := floorplan pdn place cts route eco

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.SUFFIXES:
comma := ,
space := $(subst ,, )

# RTL, packages first
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
packages := $(sort $(wildcard rtl/*/*_pkg.sv))
sources = $(filter-out $(packages),$(sort $(wildcard $(addsuffix /*.sv,$(1)))))
RTL_cnr_engine ?= $(packages) $(call sources,rtl/common rtl/engine)
RTL_cnr_top ?= $(packages) $(call sources,rtl/common rtl/engine rtl/top)
BLACKBOXES_cnr_top := cnr_engine

# Macros
SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEFS := $(SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef)
SRAM_LIBS_SLOW := $(SRAMS:%=$(KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
SRAM_LIBS_FAST := $(SRAMS:%=$(KIT)/sg13g2_sram/lib/%_fast_1p32V_m55C.lib)
ENGINE_VIEWS := $(BUILD_ROOT)/cnr_engine/views
ENGINE_VIEW_FILES := $(ENGINE_VIEWS)/cnr_engine.lef $(ENGINE_VIEWS)/cnr_engine_slow.lib $(ENGINE_VIEWS)/cnr_engine_typ.lib \
	$(ENGINE_VIEWS)/cnr_engine_fast.lib
SYNTH_LEFS_cnr_top := $(SRAM_LEFS)
SYNTH_LIBS_cnr_top := $(SRAM_LIBS_SLOW)
MACRO_LEFS_cnr_top := $(SRAM_LEFS) $(ENGINE_VIEWS)/cnr_engine.lef
MACRO_LIBS_SLOW_cnr_top := $(SRAM_LIBS_SLOW) $(ENGINE_VIEWS)/cnr_engine_slow.lib
MACRO_LIBS_FAST_cnr_top := $(SRAM_LIBS_FAST) $(ENGINE_VIEWS)/cnr_engine_fast.lib
MACRO_FILES_cnr_top := $(SRAM_LEFS) $(SRAM_LIBS_SLOW) $(SRAM_LIBS_FAST) $(ENGINE_VIEW_FILES)

# Speed grades
# One layout serves both grades and is built at the faster one. GRADE names
# the grade that the checks time, and the sign-off configuration of a level
# at that grade.
BUILD_GRADE := 150
GRADE ?= 150
grade_config = $(1)$(if $(filter 130,$(GRADE)),,_$(GRADE))
GRADE_PERIOD = $(if $(filter 130,$(GRADE)),7.69,6.666)

# Environment of every stage
# A build that reuses another level's module and constraints, as the ECO of
# release 1.4 does with the top's, names that level in TOP_<build>.
level_top = $(or $(TOP_$(1)),$(1))
stage_env = LEVEL=$(call level_top,$(1)) BUILD_DIR=$(BUILD_ROOT)/$(1) SDC_FILE=constraints/$(call level_top,$(1)).sdc \
	CNR_GRADE=$(BUILD_GRADE) THREADS=$(THREADS) \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW_$(1))" MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_$(1))" \
	MACRO_LIBS_TYP="$(MACRO_LIBS_TYP_$(1))"

include tools/tools.mk

# Content stamps
# A stage depends on its stamp, which holds the checksums of the stage's
# inputs. A stage that finishes records the checksums of its stamp and of
# each output beside the stamp. The stamp is rewritten, and the stage runs
# again, when an input's content changes or when an output differs from the
# one its last finished run recorded. A stage that was stopped part way, or
# an output that was written over, therefore never passes for current,
# however new its date, and a new date alone reruns nothing.
# Each stage is one target, named by its first output, and later stages
# depend on that one only. Make 4.4 reran the other members of a rule with
# several targets when their stamp had been checked for another goal of the
# same run, so a stage could run twice in one make, after a later stage had
# read its first outputs.
# $(1) lists the stage's outputs and $(2) the inputs that are hashed but are
# not targets, such as the other outputs of an earlier stage.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(2) > $@.new
	@if ! cmp -s $@.new $@; then \
		mv $@.new $@; echo "Inputs of $(basename $(@F)) of $(notdir $(patsubst %/,%,$(dir $(@D)))) changed"; \
	elif ! { $(foreach output,$(1),sha256sum --check --status $(@D)/$(notdir $(output)).done 2>/dev/null &&) true; }; then \
		mv $@.new $@; echo "Outputs of $(basename $(@F)) of $(notdir $(patsubst %/,%,$(dir $(@D)))) are not those of a finished run"; \
	else \
		rm $@.new; \
	fi
endef

# Forget and record the finished outputs of a stage
# $(1) is the stamp and $(2) lists the outputs.
define unfinish
	@rm -f $(foreach output,$(2),$(dir $(1))$(notdir $(output)).done)
endef
define finish
	@$(foreach output,$(2),sha256sum $(1) $(output) > $(dir $(1))$(notdir $(output)).done;) true
endef

VIEW_SCRIPTS := flow/common/abstract.tcl flow/common/timing_model.tcl flow/common/picture.tcl flow/common/netlist.tcl
LATE_SCRIPTS := flow/common/cts.tcl flow/common/route.tcl flow/common/eco.tcl flow/common/figures.tcl \
	flow/common/macro_clock.tcl flow/common/antenna_guard.tcl flow/common/antenna_repair.tcl \
	flow/common/wire_rc.tcl flow/common/decap.tcl flow/common/decap_cells.tcl
ECO_SCRIPTS := flow/common/functional_eco.tcl flow/common/cell_eco.tcl flow/common/metal_eco.tcl
ANALYSIS_SCRIPTS := $(wildcard flow/common/em_*.tcl flow/common/handoff_*.tcl)
COMMON_FLOW := $(filter-out $(VIEW_SCRIPTS) $(LATE_SCRIPTS) $(ECO_SCRIPTS) $(ANALYSIS_SCRIPTS),$(wildcard flow/common/*.tcl))
stage_inputs = flow/$$*/$(1).tcl $$(wildcard flow/$$*/settings.* flow/$$*/pins.tcl flow/$$*/pin_places.tcl) $(COMMON_FLOW) constraints/$$*.sdc $$(MACRO_FILES_$$*) FORCE
late_inputs = $(LATE_SCRIPTS) $$(wildcard flow/$$*/settings.*) $(COMMON_FLOW) constraints/$$*.sdc constraints/reference_register.tcl \
	$$(MACRO_FILES_$$*) FORCE

# Synthesis
$(BUILD_ROOT)/%/stamps/synth.sum: $$(RTL_$$*) constraints/%.sdc tools/synth.tcl $$(SYNTH_LIBS_$$*) FORCE
	$(call stamp,$(BUILD_ROOT)/$*/synth.v)
$(BUILD_ROOT)/%/synth.v: $(BUILD_ROOT)/%/stamps/synth.sum
	$(call unfinish,$<,$(BUILD_ROOT)/$*/synth.v)
	$(call synthesize,$*)
	$(call finish,$<,$(BUILD_ROOT)/$*/synth.v)

# Floorplan, power grid and placement
$(BUILD_ROOT)/%/stamps/floorplan.sum: $(BUILD_ROOT)/%/synth.v $(call stage_inputs,floorplan)
	$(call stamp,$(BUILD_ROOT)/$*/floorplan.odb)
$(BUILD_ROOT)/%/floorplan.odb: $(BUILD_ROOT)/%/stamps/floorplan.sum
	$(call unfinish,$<,$(BUILD_ROOT)/$*/floorplan.odb)
	$(call layout,$*,flow/$*/floorplan.tcl)
	$(call finish,$<,$(BUILD_ROOT)/$*/floorplan.odb)

$(BUILD_ROOT)/%/stamps/pdn.sum: $(BUILD_ROOT)/%/floorplan.odb $(call stage_inputs,pdn)
	$(call stamp,$(BUILD_ROOT)/$*/pdn.odb)
$(BUILD_ROOT)/%/pdn.odb: $(BUILD_ROOT)/%/stamps/pdn.sum
	$(call unfinish,$<,$(BUILD_ROOT)/$*/pdn.odb)
	$(call layout,$*,flow/$*/pdn.tcl)
	$(call finish,$<,$(BUILD_ROOT)/$*/pdn.odb)

$(BUILD_ROOT)/%/stamps/place.sum: $(BUILD_ROOT)/%/pdn.odb $(call stage_inputs,place)
	$(call stamp,$(BUILD_ROOT)/$*/place.odb $(BUILD_ROOT)/$*/place.def)
$(BUILD_ROOT)/%/place.odb: $(BUILD_ROOT)/%/stamps/place.sum
	$(call unfinish,$<,$(BUILD_ROOT)/$*/place.odb $(BUILD_ROOT)/$*/place.def)
	$(call layout,$*,flow/$*/place.tcl)
	$(call finish,$<,$(BUILD_ROOT)/$*/place.odb $(BUILD_ROOT)/$*/place.def)

# Clock tree, routing and the repair of the routed database, at both corners
$(BUILD_ROOT)/%/stamps/cts.sum: $(BUILD_ROOT)/%/place.odb $(late_inputs)
	$(call stamp,$(BUILD_ROOT)/$*/cts.odb)
$(BUILD_ROOT)/%/cts.odb: $(BUILD_ROOT)/%/stamps/cts.sum
	$(call unfinish,$<,$(BUILD_ROOT)/$*/cts.odb)
	$(call layout,$*,flow/common/cts.tcl,CORNERS="slow fast")
	$(call finish,$<,$(BUILD_ROOT)/$*/cts.odb)

$(BUILD_ROOT)/%/stamps/route.sum: $(BUILD_ROOT)/%/cts.odb $(late_inputs)
	$(call stamp,$(BUILD_ROOT)/$*/route.odb $(BUILD_ROOT)/$*/route.def)
$(BUILD_ROOT)/%/route.odb: $(BUILD_ROOT)/%/stamps/route.sum
	$(call unfinish,$<,$(BUILD_ROOT)/$*/route.odb $(BUILD_ROOT)/$*/route.def)
	$(call layout,$*,flow/common/route.tcl,CORNERS="slow fast")
	$(call finish,$<,$(BUILD_ROOT)/$*/route.odb $(BUILD_ROOT)/$*/route.def)

$(BUILD_ROOT)/%/stamps/eco.sum: $(BUILD_ROOT)/%/route.odb $(late_inputs)
	$(call stamp,$(BUILD_ROOT)/$*/eco.odb $(BUILD_ROOT)/$*/eco.def $(BUILD_ROOT)/$*/eco.spef)
$(BUILD_ROOT)/%/eco.odb: $(BUILD_ROOT)/%/stamps/eco.sum
	$(call unfinish,$<,$(BUILD_ROOT)/$*/eco.odb $(BUILD_ROOT)/$*/eco.def $(BUILD_ROOT)/$*/eco.spef)
	$(call layout,$*,flow/common/eco.tcl,CORNERS="slow fast")
	$(call finish,$<,$(BUILD_ROOT)/$*/eco.odb $(BUILD_ROOT)/$*/eco.def $(BUILD_ROOT)/$*/eco.spef)

# GDS, merged from the kit's cells, the SRAMs and the engine's own GDS
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS_cnr_top := $(SRAMS:%=$(KIT)/sg13g2_sram/gds/%.gds) $(BUILD_ROOT)/cnr_engine/final.gds
$(BUILD_ROOT)/%/stamps/gds.sum: $(BUILD_ROOT)/%/eco.odb flow/common/gds.py $$(MACRO_GDS_$$*) $$(MACRO_LEFS_$$*) FORCE
	$(call stamp,$(BUILD_ROOT)/$*/final.gds,$(BUILD_ROOT)/$*/eco.def)
$(BUILD_ROOT)/%/final.gds: $(BUILD_ROOT)/%/stamps/gds.sum
	$(call unfinish,$<,$@)
	@mkdir -p $(BUILD_ROOT)/$*/logs
	klayout -zz -r flow/common/gds.py -rd design=$(call level_top,$*) -rd tech_file=$(KLAYOUT_TECH) \
		-rd def_file=$(BUILD_ROOT)/$*/eco.def -rd output_file=$@ \
		-rd lef_files="$(CELL_LEFS) $(MACRO_LEFS_$*)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS_$*)" \
		2>&1 | tee $(BUILD_ROOT)/$*/logs/gds.log
	$(call finish,$<,$@)

# Parasitics of the routed engine at each corner, from one extraction
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ENGINE_PARASITICS := $(BUILD_ROOT)/cnr_engine/parasitics
ENGINE_SPEFS := $(ENGINE_PARASITICS)/cnr_engine_slow.spef $(ENGINE_PARASITICS)/cnr_engine_typ.spef \
	$(ENGINE_PARASITICS)/cnr_engine_fast.spef
$(BUILD_ROOT)/%/stamps/parasitics.sum: $(BUILD_ROOT)/%/eco.odb flow/common/corner_parasitics.tcl flow/common/kit.tcl \
	$(EXTRACTION_RULES) FORCE
	$(call stamp,$(ENGINE_SPEFS))
$(ENGINE_PARASITICS)/cnr_engine_slow.spef: $(BUILD_ROOT)/cnr_engine/stamps/parasitics.sum
	$(call unfinish,$<,$(ENGINE_SPEFS))
	$(call layout,cnr_engine,flow/common/corner_parasitics.tcl)
	$(call finish,$<,$(ENGINE_SPEFS))

# Abstract and timing views of the routed level, one corner a session, each
# from that corner's parasitics
$(BUILD_ROOT)/%/stamps/views.sum: $(BUILD_ROOT)/%/eco.odb $(ENGINE_PARASITICS)/cnr_engine_slow.spef \
	flow/common/abstract.tcl flow/common/timing_model.tcl constraints/%.sdc FORCE
	$(call stamp,$(ENGINE_VIEW_FILES),$(filter-out $(firstword $(ENGINE_SPEFS)),$(ENGINE_SPEFS)))
$(ENGINE_VIEWS)/cnr_engine.lef: $(BUILD_ROOT)/cnr_engine/stamps/views.sum
	$(call unfinish,$<,$@)
	$(call layout,cnr_engine,flow/common/abstract.tcl)
	$(call finish,$<,$@)
$(ENGINE_VIEWS)/cnr_engine_%.lib: $(BUILD_ROOT)/cnr_engine/stamps/views.sum
	$(call unfinish,$<,$@)
	$(call layout,cnr_engine,flow/common/timing_model.tcl,CORNERS=$*,_$*)
	$(call finish,$<,$@)

# Timing views of the 130 MHz grade, from the same layout and parasitics
# The layout is built at 150 MHz, whose views the top's flow reads.
ENGINE_VIEWS_130 := $(BUILD_ROOT)/cnr_engine/views_130
ENGINE_VIEW_FILES_130 := $(ENGINE_VIEWS_130)/cnr_engine_slow.lib $(ENGINE_VIEWS_130)/cnr_engine_typ.lib \
	$(ENGINE_VIEWS_130)/cnr_engine_fast.lib
# Their stamp stands in a folder of its own, because a stage records each
# output by its file name beside the stamp.
$(BUILD_ROOT)/cnr_engine/stamps/views_130/views.sum: $(BUILD_ROOT)/cnr_engine/eco.odb \
	$(ENGINE_PARASITICS)/cnr_engine_slow.spef flow/common/timing_model.tcl constraints/cnr_engine.sdc FORCE
	$(call stamp,$(ENGINE_VIEW_FILES_130),$(filter-out $(firstword $(ENGINE_SPEFS)),$(ENGINE_SPEFS)))
$(ENGINE_VIEWS_130)/cnr_engine_%.lib: $(BUILD_ROOT)/cnr_engine/stamps/views_130/views.sum
	$(call unfinish,$<,$@)
	$(call layout,cnr_engine,flow/common/timing_model.tcl,CORNERS=$* CNR_GRADE=130 VIEWS_DIR=$(ENGINE_VIEWS_130),_130_$*)
	$(call finish,$<,$@)

# Pictures of the placed and the routed layout
$(BUILD_ROOT)/%/stamps/place_picture.sum: $(BUILD_ROOT)/%/place.odb flow/common/picture.tcl $$(MACRO_LEFS_$$*) FORCE
	$(call stamp,$(BUILD_ROOT)/$*/place.png,$(BUILD_ROOT)/$*/place.def)
$(BUILD_ROOT)/%/place.png: $(BUILD_ROOT)/%/stamps/place_picture.sum
	$(call unfinish,$<,$@)
	$(call stage_env,$*) STAGE=place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl \
	2>&1 | tee $(BUILD_ROOT)/$*/logs/picture.log
	$(call finish,$<,$@)
$(BUILD_ROOT)/%/stamps/eco_picture.sum: $(BUILD_ROOT)/%/eco.odb flow/common/picture.tcl $$(MACRO_LEFS_$$*) FORCE
	$(call stamp,$(BUILD_ROOT)/$*/eco.png,$(BUILD_ROOT)/$*/eco.def)
$(BUILD_ROOT)/%/eco.png: $(BUILD_ROOT)/%/stamps/eco_picture.sum
	$(call unfinish,$<,$@)
	$(call stage_env,$*) STAGE=eco QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl \
	2>&1 | tee $(BUILD_ROOT)/$*/logs/picture_eco.log
	$(call finish,$<,$@)

# The top's floorplan needs the engine's views
$(BUILD_ROOT)/cnr_top/stamps/floorplan.sum: $(ENGINE_VIEW_FILES)

# Targets at one level
.PHONY: synth floorplan pdn place cts route eco gds views picture route-picture flow
synth: $(BUILD_ROOT)/$(LEVEL)/synth.v
floorplan: $(BUILD_ROOT)/$(LEVEL)/floorplan.odb
pdn: $(BUILD_ROOT)/$(LEVEL)/pdn.odb
place: $(BUILD_ROOT)/$(LEVEL)/place.odb
cts: $(BUILD_ROOT)/$(LEVEL)/cts.odb
route: $(BUILD_ROOT)/$(LEVEL)/route.odb
eco: $(BUILD_ROOT)/$(LEVEL)/eco.odb
gds: $(BUILD_ROOT)/$(LEVEL)/final.gds
views: $(ENGINE_VIEW_FILES) $(ENGINE_VIEW_FILES_130)
picture: $(BUILD_ROOT)/$(LEVEL)/place.png
route-picture: $(BUILD_ROOT)/$(LEVEL)/eco.png

# Run a level as far as its stage scripts go
last_stage = $(or $(lastword $(foreach stage,$(FLOW_STAGES),$(if $(wildcard flow/$(1)/$(stage).tcl flow/common/$(stage).tcl),$(stage)))),floorplan)
flow: $(BUILD_ROOT)/$(LEVEL)/$(call last_stage,$(LEVEL)).odb

# Prove the level's last netlist equal to its RTL, with scan held off
.PHONY: equiv
equiv: $(BUILD_ROOT)/$(LEVEL)/$(call last_stage,$(LEVEL)).odb
	$(call layout,$(LEVEL),flow/common/netlist.tcl,STAGE=$(call last_stage,$(LEVEL)))
	$(call equivalence,$(LEVEL),$(call last_stage,$(LEVEL)))

# Prove the RTL equal to a release's at the ports, after a reset
# The release's RTL comes from the repository's history. EQUIV_SOURCE is the
# folder whose rtl/ is compared with it, the checkout by default. Without
# LEVEL on the command line both levels are compared, the top with its
# engines as boxes.
# The reset passes one register in the engine and three at the top, so it
# is held for its minimum length of one clock and as many clocks more,
# which puts every register that has a reset at its reset value (Baryte-CNR
# interface, Reset). The default release is 1.4, whose RTL commit b04db78
# took into the sources.
RELEASE_REF ?= b04db78
EQUIV_SOURCE ?= .
RELEASE_BUDGET ?= 1800
RELEASE_DIR := $(BUILD_ROOT)/release_equiv
RELEASE_RESET_cnr_engine := {rst_n: 0}
RELEASE_RESET_CYCLES_cnr_engine := 2
RELEASE_RESET_cnr_top := {rst_n: 0}
RELEASE_RESET_CYCLES_cnr_top := 4
RELEASE_FOLDERS_cnr_engine := common engine

# Compare the top unit by unit where the whole top gets no answer
# (RELEASE_BY_UNIT=1). Each unit takes the reset pipeline's reset, asserted
# high, at its next clock. The top's own logic and its reset pipeline are
# compared with every unit and engine as a box (cnr_top_glue).
RELEASE_UNITS := cnr_input_port cnr_dechirp cnr_input_ring cnr_bank cnr_scheduler cnr_bank_switch \
	cnr_phase_table cnr_phase_ram cnr_output_unit
TOP_cnr_top_glue := cnr_top
BLACKBOXES_cnr_top_glue := cnr_engine $(RELEASE_UNITS)
SYNTH_LIBS_cnr_top_glue := $(SYNTH_LIBS_cnr_top)
RELEASE_RESET_cnr_top_glue := {rst_n: 0}
RELEASE_RESET_CYCLES_cnr_top_glue := 4
$(foreach unit,$(RELEASE_UNITS),$(eval SYNTH_LIBS_$(unit) := $(SYNTH_LIBS_cnr_top)) \
	$(eval RELEASE_RESET_$(unit) := {reset: 1})$(eval RELEASE_RESET_CYCLES_$(unit) := 1))
release_builds_cnr_engine := cnr_engine
release_builds_cnr_top = $(if $(RELEASE_BY_UNIT),cnr_top_glue $(RELEASE_UNITS),cnr_top)
release_levels = $(if $(filter file default,$(origin LEVEL)),$(LEVELS),$(LEVEL))
release_folders = $(or $(RELEASE_FOLDERS_$(1)),common engine top)
rtl_of = $(sort $(wildcard $(1)/rtl/*/*_pkg.sv)) \
	$(filter-out %_pkg.sv,$(sort $(wildcard $(foreach folder,$(2),$(1)/rtl/$(folder)/*.sv))))
release_rtl = $(call rtl_of,$(RELEASE_DIR)/source,$(call release_folders,$(1)))
current_rtl = $(call rtl_of,$(EQUIV_SOURCE),$(call release_folders,$(1)))
RELEASE_BUILDS := cnr_engine cnr_top cnr_top_glue $(RELEASE_UNITS)

# Extract the release first, since a make that is running may not see
# files that a recipe has just written
.PHONY: equiv-release $(RELEASE_BUILDS:%=equiv-release-%)
equiv-release:
	rm -rf $(RELEASE_DIR)/source
	mkdir -p $(RELEASE_DIR)/source
	git archive $(RELEASE_REF) rtl | tar -x -C $(RELEASE_DIR)/source
	git rev-parse --verify $(RELEASE_REF)^{commit} > $(RELEASE_DIR)/source/commit
	@status=0; \
	for build in $(foreach level,$(release_levels),$(release_builds_$(level))); do \
		$(MAKE) --no-print-directory equiv-release-$$build || status=1; \
	done; \
	exit $$status

$(RELEASE_BUILDS:%=equiv-release-%): equiv-release-%:
	@test "$$(cat $(RELEASE_DIR)/source/commit)" = "$$(git rev-parse --verify $(RELEASE_REF)^{commit})" || \
		{ echo "equiv-release: release $(RELEASE_REF) is not extracted, run make equiv-release"; exit 1; }
	@test -n "$(strip $(call release_rtl,$*))" || { echo "equiv-release: no RTL of release $(RELEASE_REF)"; exit 1; }
	@test -n "$(strip $(call current_rtl,$*))" || { echo "equiv-release: no RTL in $(EQUIV_SOURCE)/rtl"; exit 1; }
	$(call release_equivalence,$*,$(call release_rtl,$*),$(call current_rtl,$*),$(RELEASE_DIR)/$*, \
	$(RELEASE_RESET_$*),$(RELEASE_RESET_CYCLES_$*),$(RELEASE_REF),$(EQUIV_SOURCE))

# Shortcuts
.PHONY: synth-engine synth-top ci-flow clean
synth-engine: $(BUILD_ROOT)/cnr_engine/synth.v
synth-top: $(BUILD_ROOT)/cnr_top/synth.v

# Run every level as far as it goes, prove its netlist, and fail if any
# level fails
ci-flow:
	@status=0; \
	for level in $(LEVELS); do \
		echo "Flow of $$level"; \
		$(MAKE) --no-print-directory LEVEL=$$level flow equiv || status=1; \
	done; \
	exit $$status

# Checks of the targets that sign-off does not measure
# Each level is checked at its latest database, so the top is checked placed
# until it routes, and fails where that database cannot answer.
latest_stage = $(lastword $(foreach stage,$(FLOW_STAGES),$(if $(wildcard $(BUILD_ROOT)/$(1)/$(stage).odb),$(stage))))
latest = $(BUILD_ROOT)/$(1)/$(call latest_stage,$(1))
CHECKS_DIR := $(BUILD_ROOT)/checks/$(GRADE)
PYTHON_EXE ?= python3
# The top that the checks read, the ECO's after a metal-only change
CHECKED_TOP ?= cnr_top
CHECKS := check-regfile-gates check-regfile-loop check-clock-tree check-top-metal check-flat-timing

.PHONY: checks checks-self-test $(CHECKS)
check-regfile-gates: check-netlist-cnr_engine
	python3 scripts/check_regfile_gates.py $(call latest,cnr_engine).v

check-regfile-loop: check-netlist-cnr_engine
	python3 scripts/check_regfile_loop.py --spef $(call latest,cnr_engine).spef --work $(CHECKS_DIR) \
	$(call latest,cnr_engine).v

check-top-metal:
	@status=0; \
	$(PYTHON_EXE) scripts/check_top_metal.py --level cnr_engine $(BUILD_ROOT)/cnr_engine/final.gds || status=1; \
	$(PYTHON_EXE) scripts/check_top_metal.py --level cnr_top $(BUILD_ROOT)/$(CHECKED_TOP)/final.gds || status=1; \
	exit $$status

# Flat timing from the layouts and parasitics of the sign-off runs
FLAT_TOP_RUN ?= $(BUILD_ROOT)/signoff/$(call grade_config,cnr_top)
FLAT_ENGINE_RUN ?= $(BUILD_ROOT)/signoff/$(call grade_config,cnr_engine)
flat_runs = --top-run $(FLAT_TOP_RUN) --block cnr_engine=$(FLAT_ENGINE_RUN) --work $(CHECKS_DIR)

check-flat-timing:
	$(call flat_timing,$(flat_runs))

# Hierarchical against flat timing of the crossings into and out of the
# engines, from the same sign-off runs and the engine's views
HIER_VIEWS ?= $(if $(filter 130,$(GRADE)),$(ENGINE_VIEWS_130),$(ENGINE_VIEWS))
HIER_TIMING_OUT ?= $(CHECKS_DIR)/hier_timing
hier_runs = --top-run $(FLAT_TOP_RUN) --block cnr_engine=$(FLAT_ENGINE_RUN) --views $(HIER_VIEWS) --out $(HIER_TIMING_OUT)

.PHONY: compare-hier-timing compare-hier-timing-self-test
compare-hier-timing: $(HIER_VIEWS)/cnr_engine_slow.lib $(HIER_VIEWS)/cnr_engine_fast.lib
	$(call hier_timing,$(hier_runs))

compare-hier-timing-self-test: $(HIER_VIEWS)/cnr_engine_slow.lib $(HIER_VIEWS)/cnr_engine_fast.lib
	$(call hier_timing,--self-test $(hier_runs))

# Power by unit and register group, from the sign-off runs' power and
# activity reports
CELL_LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIBS_TYP := $(SRAMS:%=$(KIT)/sg13g2_sram/lib/%_typ_1p20V_25C.lib)
POWER_DIR ?= $(CHECKS_DIR)/power
power_run = $(BUILD_ROOT)/signoff/$(call grade_config,$(1))
power_libs_cnr_engine := $(CELL_LIB_TYP)
power_libs_cnr_top = $(CELL_LIB_TYP) $(SRAM_LIBS_TYP) $(HIER_VIEWS)/cnr_engine_typ.lib

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_DIR)
	@status=0; \
	for level in $(LEVELS); do \
		python3 scripts/power_breakdown.py --top $$level --period-ns $(GRADE_PERIOD) \
			--netlist $(call power_run,$$level)/layout/final.v \
			--instances $(call power_run,$$level)/power/instances.tsv \
			--activity $(call power_run,$$level)/activity/activity.tcl \
			--lib $$(if [ $$level = cnr_top ]; then echo $(power_libs_cnr_top); else echo $(power_libs_cnr_engine); fi) \
			--out-units $(POWER_DIR)/$${level}_units.csv --out-groups $(POWER_DIR)/$${level}_groups.csv || status=1; \
	done; \
	exit $$status

# Power of each measure's register groups against release 1.2's run T15
.PHONY: power-measures
power-measures: power-breakdown
	python3 scripts/power_measures.py runs/power/t15_cnr_engine_groups.csv $(POWER_DIR)/cnr_engine_groups.csv

# Run every check, and fail if any fails
checks:
	@status=0; \
	for check in $(CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# See each check fail on a doctored copy of the routed engine's files
checks-self-test: check-netlist-cnr_engine
	python3 scripts/check_regfile_gates.py --self-test --work $(CHECKS_DIR) $(call latest,cnr_engine).v
	python3 scripts/check_regfile_loop.py --self-test --spef $(call latest,cnr_engine).spef --work $(CHECKS_DIR) \
	$(call latest,cnr_engine).v
	$(MAKE) --no-print-directory check-clock-tree-self-test
	$(PYTHON_EXE) scripts/check_top_metal.py --self-test --level cnr_engine --work $(CHECKS_DIR) \
	$(BUILD_ROOT)/cnr_engine/final.gds
	$(call flat_timing,--self-test $(flat_runs))

# The kit's antenna deck, made stricter, on a level's GDS
# The kit's deck counts a driver that only a higher metal joins as a diode,
# so it passes most antennas that a hardened block's edge leaves. The copy
# counts only real diodes. It takes about 25 minutes at the top, outside CI,
# and reads the GDS as it stands, so that it can run beside the build.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR = $(BUILD_ROOT)/$(LEVEL)/antenna_strict

.PHONY: antenna-strict
antenna-strict:
	@test -s $(BUILD_ROOT)/$(LEVEL)/final.gds || { echo "antenna-strict: no GDS, run make LEVEL=$(LEVEL) gds"; exit 1; }
	@rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@if cmp -s $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc || ! grep -q '"d" => diode' $(ANTENNA_DIR)/strict.drc; then \
		echo "antenna-strict: the kit's deck no longer takes the changes"; exit 1; fi
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(BUILD_ROOT)/$(LEVEL)/final.gds) \
		-rd topcell=$(call level_top,$(LEVEL)) -rd report=$(abspath $(ANTENNA_DIR)/antenna.lyrdb) 2>&1 | tee $(ANTENNA_DIR)/antenna.log
	@grep -q '<items' $(ANTENNA_DIR)/antenna.lyrdb 2>/dev/null || { echo "antenna-strict: no report or no marker list"; exit 1; }
	@markers=$$(grep -c '<item>' $(ANTENNA_DIR)/antenna.lyrdb || true); \
	echo "antenna-strict: $$markers markers in $(ANTENNA_DIR)/antenna.lyrdb"; \
	test "$$markers" -eq 0

# Search of the generator's phases for its surviving mutants
# Each copy changes one constant of the generator, and the recipe fails
# where that edit no longer matches the source. The search then checks the
# RTL's sweep against the model and each copy's against the model's
# prediction.
GENERATOR_DIR = $(BUILD_ROOT)/generator_search
GENERATOR_SOURCES := rtl/common/cnr_pkg.sv rtl/common/cnr_clock_gate.sv rtl/common/cnr_sine_table.sv \
	rtl/common/cnr_cossin.sv
generator_copy = mkdir -p $(GENERATOR_DIR)/$(1) && cp $(GENERATOR_SOURCES) $(GENERATOR_DIR)/$(1)/ && \
	sed -i "$(3)" $(GENERATOR_DIR)/$(1)/$(2) && ! cmp -s rtl/common/$(2) $(GENERATOR_DIR)/$(1)/$(2)

.PHONY: generator-search
generator-search:
	@rm -rf $(GENERATOR_DIR) && mkdir -p $(GENERATOR_DIR)/rtl
	cp $(GENERATOR_SOURCES) $(GENERATOR_DIR)/rtl/
	$(call generator_copy,bias_4,cnr_cossin.sv,s/(cosine_correction_product + 29'd1048576)/(cosine_correction_product + 29'd1048580)/)
	$(call generator_copy,bias_512,cnr_cossin.sv,s/(cosine_correction_product + 29'd1048576)/(cosine_correction_product + 29'd1049088)/)
	$(call generator_copy,clamp_0,cnr_pkg.sv,s/return 16'sh8000;/return 16'sh0000;/)
	$(call cossin_sweep,$(GENERATOR_DIR)/rtl,$(GENERATOR_DIR)/rtl.log)
	$(call cossin_sweep,$(GENERATOR_DIR)/bias_4,$(GENERATOR_DIR)/bias_4.log)
	$(call cossin_sweep,$(GENERATOR_DIR)/bias_512,$(GENERATOR_DIR)/bias_512.log)
	$(call cossin_sweep,$(GENERATOR_DIR)/clamp_0,$(GENERATOR_DIR)/clamp_0.log)
	python3 model/generator_search.py --rtl $(GENERATOR_DIR)/rtl.log --mutant bias:4=$(GENERATOR_DIR)/bias_4.log \
	--mutant bias:512=$(GENERATOR_DIR)/bias_512.log --mutant clamp:0=$(GENERATOR_DIR)/clamp_0.log
	python3 model/generator_search.py --self-test --work $(GENERATOR_DIR)/self_test

# Every check that continuous integration runs
.PHONY: ci
ci:
	bash scripts/ci.sh

# Sign-off of both levels at both grades from RTL to GDS, then the project's
# own checks at both grades and the hand-off views (SIGNOFF_FLAGS=--record
# records the figures)
# Each step runs even when one before it fails, and the target fails if any
# step does. Only SIGNOFF PASS in every configuration and passing checks
# sign off.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory LEVEL=cnr_engine gds views equiv || status=1; \
	signoff run signoff/cnr_engine.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cnr_engine_150.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory LEVEL=cnr_top gds equiv || status=1; \
	signoff run signoff/cnr_top.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cnr_top_150.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory bench || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory table-reset || status=1; \
	$(MAKE) --no-print-directory LEVEL=cnr_engine scan-sim || status=1; \
	$(MAKE) --no-print-directory LEVEL=cnr_top scan-sim || status=1; \
	for grade in 130 150; do \
		$(MAKE) --no-print-directory checks GRADE=$$grade || status=1; \
		$(MAKE) --no-print-directory compare-hier-timing GRADE=$$grade || status=1; \
	done; \
	$(MAKE) --no-print-directory power-measures GRADE=130 || status=1; \
	$(MAKE) --no-print-directory em || status=1; \
	$(MAKE) --no-print-directory em-self-test GRADE=150 || status=1; \
	python3 scripts/flow_gate.py --levels cnr_engine cnr_top || status=1; \
	python3 scripts/check_floorplan.py --level cnr_engine $(BUILD_ROOT)/cnr_engine/eco.def || status=1; \
	python3 scripts/check_floorplan.py $(BUILD_ROOT)/cnr_top/eco.def || status=1; \
	$(MAKE) --no-print-directory check-views-self-test || status=1; \
	exit $$status

clean:
	rm -rf $(addprefix $(BUILD_ROOT)/,$(LEVELS) $(ECO_BUILD))

include flow/eco.mk
include flow/handoff.mk
.PHONY: FORCE
FORCE:

# Average supply current per supply pin shape of each level
# The power comes from the recorded sign-off run and the shapes from the
# abstracts, and the integration notes must hold the table.
SUPPLY_RECORD ?= runs/signoff.csv
SUPPLY_CHECK ?= doc/integration.rst
SUPPLY_ABSTRACTS := $(HANDOFF)/cnr_top.lef $(ENGINE_VIEWS)/cnr_engine.lef

.PHONY: supply-current supply-current-self-test
supply-current: $(SUPPLY_ABSTRACTS)
	python3 scripts/supply_current.py --record $(SUPPLY_RECORD) --liberty $(CELL_LIB_TYP) \
	--lef cnr_top=$(HANDOFF)/cnr_top.lef --lef cnr_engine=$(ENGINE_VIEWS)/cnr_engine.lef \
	$(if $(SUPPLY_CHECK),--check $(SUPPLY_CHECK))

supply-current-self-test:
	python3 scripts/supply_current.py --self-test

# Electromigration of the supply grids and of the clock and signal nets
# Each grade reads the layouts and the sign-off runs of that grade, with
# their parasitics and the workload's activity, which EM_PARASITICS_LEVEL
# and EM_RUN_LEVEL can take from other runs. OpenROAD gives each instance's
# power, because the layout tool's own power fell short of sign-off's on the
# same inputs, as the tools' notes record. An engine's grid is fed where the
# top's via arrays land on its pins, once for each engine, and the top gives
# each engine the power of the engine's own analysis. Every corner is
# recorded and the fast one is judged. The nets are screened with the
# largest of the sign-off run's capacitances, at the fast corner's supply,
# once with the workload's activity and once with a rising edge a cycle on
# every net, which bounds scan shift and any other workload.
EM_DIR ?= $(BUILD_ROOT)/em
EM_CORNERS ?= typ fast
EM_LIMITS := constraints/em_limits.csv
EM_GRADE_DIR = $(EM_DIR)/$(GRADE)
EM_RUN_cnr_engine ?= $(BUILD_ROOT)/signoff/$(call grade_config,cnr_engine)
EM_RUN_cnr_top ?= $(BUILD_ROOT)/signoff/$(call grade_config,cnr_top)
EM_PARASITICS_cnr_engine ?= $(EM_RUN_cnr_engine)/parasitics
EM_PARASITICS_cnr_top ?= $(EM_RUN_cnr_top)/parasitics
EM_SPEF_typ := typ_1p20V_25C
EM_SPEF_fast := fast_1p32V_m40C
EM_NETS_SPEF := slow_1p08V_125C
MACRO_LIBS_TYP_cnr_top := $(SRAM_LIBS_TYP) $(ENGINE_VIEWS)/cnr_engine_typ.lib
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Power of each instance of a level at a corner
# $(1) is the level and $(2) the corner. $(3) names another activity file,
# and $(4) another output folder.
em_power = $(call stage_env,$(1)) CNR_GRADE=$(GRADE) EM_CORNER=$(2) EM_DEF=$(BUILD_ROOT)/$(1)/eco.def \
	EM_SPEF=$(EM_PARASITICS_$(1))/$(EM_SPEF_$(2)).spef EM_ACTIVITY=$(or $(3),$(EM_RUN_$(1))/activity/activity.tcl) \
	EM_OUT=$(or $(4),$(EM_GRADE_DIR)/$(1)_power_$(2)) openroad -no_splash -threads $(THREADS) -exit flow/common/em_power.tcl \
	2>&1 | tee $(or $(4),$(EM_GRADE_DIR)/$(1)_power_$(2)).log

# Screen of a level's nets
# $(1) is the level and $(2) more options.
em_nets = python3 scripts/em_nets.py --level $(1) --def $(BUILD_ROOT)/$(1)/eco.def \
	--spef $(EM_PARASITICS_$(1))/$(EM_NETS_SPEF).spef --lef $(TECH_LEF) --limits $(EM_LIMITS) --volts 1.32 \
	--mhz $(GRADE) $(2)
em_activity = --activity $(EM_RUN_$(1))/activity/activity.tcl

em_feeds = $(shell tail -n +2 $(EM_DIR)/feeds/engines.csv 2>/dev/null | cut -d, -f2)
em_runs_of = cnr_top_$(1)=$(EM_GRADE_DIR)/cnr_top_grid_$(1) \
	$(foreach feeds,$(em_feeds),cnr_engine_$(feeds)_$(1)=$(EM_GRADE_DIR)/cnr_engine_$(feeds)_grid_$(1))
em_grid_runs = $(foreach corner,$(EM_CORNERS),$(addprefix $(if $(filter fast,$(corner)),--run,--record) ,$(call em_runs_of,$(corner))))

.PHONY: em em-grade em-feeds em-self-test
em:
	@status=0; \
	for grade in 130 150; do \
		$(MAKE) --no-print-directory em-grade GRADE=$$grade || status=1; \
	done; \
	exit $$status

em-feeds:
	@mkdir -p $(EM_DIR)/feeds
	$(call layout,cnr_top,flow/common/em_feeds.tcl,EM_FEEDS_DIR=$(EM_DIR)/feeds,_em)

# Grids first, engines before the top, then the nets
em_engine_grids = tail -n +2 $(EM_DIR)/feeds/engines.csv | while IFS=, read -r instance feeds; do \
		$(call layout_command,cnr_engine,flow/common/em_grid.tcl,EM_CORNER=$(1) \
			EM_POWER=$(EM_GRADE_DIR)/cnr_engine_power_$(1)/instances.csv EM_FEEDS=$(EM_DIR)/feeds/$$feeds \
			EM_OUT=$(EM_GRADE_DIR)/cnr_engine_$${feeds}_grid_$(1),_em_$(GRADE)_$${feeds}_$(1)) || exit 1; \
	done
em_engine_power = awk -F, 'NR == FNR { if (FNR > 1) total += $$2; next } FNR == 1 { print "instance,watts"; next } \
	{ printf "%s,%.12g\n", $$1, total }' $(EM_GRADE_DIR)/cnr_engine_power_$(1)/instances.csv $(EM_DIR)/feeds/engines.csv \
	> $(EM_GRADE_DIR)/engines_$(1).csv
em_top_grid = $(call layout_command,cnr_top,flow/common/em_grid.tcl,EM_CORNER=$(1) \
	EM_POWER=$(EM_GRADE_DIR)/cnr_top_power_$(1)/instances.csv EM_MACRO_POWER=$(EM_GRADE_DIR)/engines_$(1).csv \
	EM_OUT=$(EM_GRADE_DIR)/cnr_top_grid_$(1),_em_$(GRADE)_$(1))

em-grade: em-feeds
	@rm -rf $(EM_GRADE_DIR) && mkdir -p $(EM_GRADE_DIR)/logs $(BUILD_ROOT)/cnr_engine/logs $(BUILD_ROOT)/cnr_top/logs
	@status=0; \
	$(foreach corner,$(EM_CORNERS),$(call em_power,cnr_engine,$(corner)) || exit 1; \
		$(call em_power,cnr_top,$(corner)) || exit 1; \
		$(call em_engine_grids,$(corner)) || exit 1; \
		$(call em_engine_power,$(corner)) || exit 1; \
		$(call em_top_grid,$(corner)) || exit 1;) \
	python3 scripts/em_grid.py $(em_grid_runs) --limits $(EM_LIMITS) --out $(EM_GRADE_DIR)/grid.txt || status=1; \
	$(foreach level,$(LEVELS),$(call em_nets,$(level),$(call em_activity,$(level)) --out $(EM_GRADE_DIR)/$(level)_nets) \
		|| status=1; \
		$(call em_nets,$(level),--activity-bound --out $(EM_GRADE_DIR)/$(level)_nets_bound) || status=1;) \
	exit $$status

# See each analysis fail on bad inputs, after a grade's analysis has run
# The grid check takes that grade's judged analyses, and the screen the
# engine's nets, whose worst net goes over its limit with the limits cut to
# a tenth.
EM_SELF_TEST := $(EM_GRADE_DIR)/self_test
em-self-test:
	@rm -rf $(EM_SELF_TEST) && mkdir -p $(EM_SELF_TEST)
	@if $(call em_power,cnr_engine,fast,$(EM_SELF_TEST)/no_activity.tcl,$(EM_SELF_TEST)/no_activity); then \
		echo "self-test: FAIL, the power ran without an activity file"; exit 1; \
	elif grep -q "no activity file" $(EM_SELF_TEST)/no_activity.log; then \
		echo "self-test: the power failed as it must without an activity file"; \
	else \
		echo "self-test: FAIL, the power failed on another error"; exit 1; \
	fi
	python3 scripts/em_grid.py --self-test $(addprefix --run ,$(call em_runs_of,fast)) --limits $(EM_LIMITS) \
		--work $(EM_SELF_TEST)/grid
	$(call em_nets,cnr_engine,$(call em_activity,cnr_engine) --self-test --work $(EM_SELF_TEST)/nets)

