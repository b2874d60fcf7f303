# Baryte-CNR implementation flow

LEVEL ?= cnr_engine
THREADS ?= 8
BUILD_ROOT ?= build
LEVELS := cnr_engine cnr_top
FLOW_STAGES := floorplan pdn place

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
ENGINE_VIEW_FILES := $(ENGINE_VIEWS)/cnr_engine.lef $(ENGINE_VIEWS)/cnr_engine_slow.lib $(ENGINE_VIEWS)/cnr_engine_fast.lib
SYNTH_LEFS_cnr_top := $(SRAM_LEFS)
SYNTH_LIBS_cnr_top := $(SRAM_LIBS_SLOW)
MACRO_LEFS_cnr_top := $(SRAM_LEFS) $(ENGINE_VIEWS)/cnr_engine.lef
MACRO_LIBS_SLOW_cnr_top := $(SRAM_LIBS_SLOW) $(ENGINE_VIEWS)/cnr_engine_slow.lib
MACRO_LIBS_FAST_cnr_top := $(SRAM_LIBS_FAST) $(ENGINE_VIEWS)/cnr_engine_fast.lib
MACRO_FILES_cnr_top := $(SRAM_LEFS) $(SRAM_LIBS_SLOW) $(SRAM_LIBS_FAST) $(ENGINE_VIEW_FILES)

# Environment of every stage
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) SDC_FILE=constraints/$(1).sdc THREADS=$(THREADS) \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW_$(1))" MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_$(1))"

include tools/tools.mk

# Content stamps
# A stage depends on its stamp, which holds the checksums of the stage's
# inputs and is rewritten only when one of them changes. A new date alone
# therefore reruns nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(@F)) of $* changed"; fi
endef
VIEW_SCRIPTS := flow/common/abstract.tcl flow/common/timing_model.tcl flow/common/picture.tcl flow/common/netlist.tcl
COMMON_FLOW := $(filter-out $(VIEW_SCRIPTS),$(wildcard flow/common/*.tcl))
stage_inputs = flow/$$*/$(1).tcl $$(wildcard flow/$$*/settings.* flow/$$*/pins.tcl) $(COMMON_FLOW) constraints/$$*.sdc $$(MACRO_FILES_$$*) FORCE

# Synthesis
$(BUILD_ROOT)/%/stamps/synth.sum: $$(RTL_$$*) constraints/%.sdc tools/synth.tcl $$(SYNTH_LIBS_$$*) FORCE
	$(stamp)
$(BUILD_ROOT)/%/synth.v: $(BUILD_ROOT)/%/stamps/synth.sum
	$(call synthesize,$*)

# Floorplan, power grid and placement
$(BUILD_ROOT)/%/stamps/floorplan.sum: $(BUILD_ROOT)/%/synth.v $(call stage_inputs,floorplan)
	$(stamp)
$(BUILD_ROOT)/%/floorplan.odb: $(BUILD_ROOT)/%/stamps/floorplan.sum
	$(call layout,$*,flow/$*/floorplan.tcl)

$(BUILD_ROOT)/%/stamps/pdn.sum: $(BUILD_ROOT)/%/floorplan.odb $(call stage_inputs,pdn)
	$(stamp)
$(BUILD_ROOT)/%/pdn.odb: $(BUILD_ROOT)/%/stamps/pdn.sum
	$(call layout,$*,flow/$*/pdn.tcl)

$(BUILD_ROOT)/%/stamps/place.sum: $(BUILD_ROOT)/%/pdn.odb $(call stage_inputs,place)
	$(stamp)
$(BUILD_ROOT)/%/place.odb $(BUILD_ROOT)/%/place.def: $(BUILD_ROOT)/%/stamps/place.sum
	$(call layout,$*,flow/$*/place.tcl)

# Abstract and timing views, one corner a session
$(BUILD_ROOT)/%/stamps/views.sum: $(BUILD_ROOT)/%/place.odb flow/common/abstract.tcl flow/common/timing_model.tcl constraints/%.sdc FORCE
	$(stamp)
$(ENGINE_VIEWS)/cnr_engine.lef: $(BUILD_ROOT)/cnr_engine/stamps/views.sum
	$(call layout,cnr_engine,flow/common/abstract.tcl)
$(ENGINE_VIEWS)/cnr_engine_%.lib: $(BUILD_ROOT)/cnr_engine/stamps/views.sum
	$(call layout,cnr_engine,flow/common/timing_model.tcl,CORNERS=$*,_$*)

# Picture of the placed layout
$(BUILD_ROOT)/%/place.png: $(BUILD_ROOT)/%/place.def flow/common/picture.tcl
	$(call stage_env,$*) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl \
	2>&1 | tee $(BUILD_ROOT)/$*/logs/picture.log

# The top's floorplan needs the engine's views
$(BUILD_ROOT)/cnr_top/stamps/floorplan.sum: $(ENGINE_VIEW_FILES)

# Targets at one level
.PHONY: synth floorplan pdn place views picture flow
synth: $(BUILD_ROOT)/$(LEVEL)/synth.v
floorplan: $(BUILD_ROOT)/$(LEVEL)/floorplan.odb
pdn: $(BUILD_ROOT)/$(LEVEL)/pdn.odb
place: $(BUILD_ROOT)/$(LEVEL)/place.odb
views: $(ENGINE_VIEW_FILES)
picture: $(BUILD_ROOT)/$(LEVEL)/place.png

# Run a level as far as its stage scripts go
last_stage = $(or $(lastword $(foreach stage,$(FLOW_STAGES),$(if $(wildcard flow/$(1)/$(stage).tcl),$(stage)))),floorplan)
flow: $(BUILD_ROOT)/$(LEVEL)/$(call last_stage,$(LEVEL)).odb

# Prove the level's last netlist equal to its RTL, with scan held off
.PHONY: equiv
equiv: $(BUILD_ROOT)/$(LEVEL)/$(call last_stage,$(LEVEL)).odb
	$(call layout,$(LEVEL),flow/common/netlist.tcl,STAGE=$(call last_stage,$(LEVEL)))
	$(call equivalence,$(LEVEL),$(call last_stage,$(LEVEL)))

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

# Every check that continuous integration runs
.PHONY: ci
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(addprefix $(BUILD_ROOT)/,$(LEVELS))

.PHONY: FORCE
FORCE:
