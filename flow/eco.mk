# Metal-only ECO on the routed top

# A later change that must keep the layers below Metal1 is laid onto the
# routed top by the ECO stage's metal-only mode. The change is a patch of the
# RTL, testbench, model and cases, applied to a copy of the sources, and a
# change file that names its spare cells and nets (Baryte-CNR specification,
# Metal-only changes). Name both on make's command line:
#   make LEVEL=cnr_top_eco ECO_PATCH=eco/NAME.patch ECO_CHANGE=eco/NAME.tcl eco gds equiv
# The copy's top is synthesized for the proofs, and the routed top takes the
# change on its spare cells. The engine is not touched.
ECO_BUILD := cnr_top_eco
ECO := $(BUILD_ROOT)/$(ECO_BUILD)
ECO_SOURCE := $(ECO)/source
ECO_PATCH ?=
ECO_CHANGE ?=
ECO_START := $(BUILD_ROOT)/cnr_top/eco.odb
ECO_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv tests/*/*.* tests/*/*/*.* model/*.py)) design.json \
	signoff/designs/cnr_engine.json scripts/run_bench.sh

# The ECO build is the top's module with the top's constraints and macros
TOP_$(ECO_BUILD) := cnr_top
RTL_$(ECO_BUILD) := $(addprefix $(ECO_SOURCE)/,$(RTL_cnr_top))
BLACKBOXES_$(ECO_BUILD) := $(BLACKBOXES_cnr_top)
SYNTH_LEFS_$(ECO_BUILD) := $(SYNTH_LEFS_cnr_top)
SYNTH_LIBS_$(ECO_BUILD) := $(SYNTH_LIBS_cnr_top)
MACRO_LEFS_$(ECO_BUILD) := $(MACRO_LEFS_cnr_top)
MACRO_LIBS_SLOW_$(ECO_BUILD) := $(MACRO_LIBS_SLOW_cnr_top)
MACRO_LIBS_FAST_$(ECO_BUILD) := $(MACRO_LIBS_FAST_cnr_top)
MACRO_FILES_$(ECO_BUILD) := $(MACRO_FILES_cnr_top)
MACRO_GDS_$(ECO_BUILD) := $(MACRO_GDS_cnr_top)

# Patched copy, and its design file with paths from the checkout's root
$(ECO)/stamps/source.sum: $(ECO_COPIED) $(ECO_PATCH) scripts/eco_design.py FORCE
	@test -n "$(ECO_PATCH)" -a -n "$(ECO_CHANGE)" || { echo "eco: name the change in ECO_PATCH and ECO_CHANGE"; exit 1; }
	$(call stamp,$(ECO)/design.json)
$(ECO)/design.json: $(ECO)/stamps/source.sum
	$(call unfinish,$<,$@)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(abspath $(ECO_PATCH))
	python3 scripts/eco_design.py $(ECO_SOURCE) > $@
	python3 scripts/eco_design.py --design signoff/designs/cnr_engine.json $(ECO_SOURCE) > $(ECO)/cnr_engine.json
	$(call finish,$<,$@)
$(RTL_$(ECO_BUILD)): $(ECO)/design.json ;

# Synthesis of the patched top
$(ECO)/stamps/synth.sum: $(RTL_$(ECO_BUILD)) constraints/cnr_top.sdc tools/synth.tcl $(SYNTH_LIBS_cnr_top) FORCE
	$(call stamp,$(ECO)/synth.v)
$(ECO)/synth.v: $(ECO)/stamps/synth.sum
	$(call unfinish,$<,$@)
	$(call synthesize,$(ECO_BUILD))
	$(call finish,$<,$@)

# The metal-only ECO stage on the routed top
ECO_OUTPUTS := $(ECO)/eco.odb $(ECO)/eco.def $(ECO)/eco.spef
$(ECO)/stamps/eco.sum: $(ECO_START) $(ECO_CHANGE) flow/common/functional_eco.tcl flow/common/metal_eco.tcl \
	$(LATE_SCRIPTS) $(COMMON_FLOW) flow/cnr_top/settings.tcl constraints/cnr_top.sdc $(MACRO_FILES_cnr_top) FORCE
	@test -n "$(ECO_CHANGE)" || { echo "eco: name the change file in ECO_CHANGE"; exit 1; }
	$(call stamp,$(ECO_OUTPUTS))
$(ECO)/eco.odb: $(ECO)/stamps/eco.sum
	$(call unfinish,$<,$(ECO_OUTPUTS))
	$(call layout,$(ECO_BUILD),flow/common/functional_eco.tcl,CORNERS="slow fast" ECO_START_DB=$(ECO_START) \
		ECO_CHANGE=$(ECO_CHANGE))
	$(call finish,$<,$(ECO_OUTPUTS))

# Testbench, model and four-state check of the patched copy
.PHONY: eco-source eco-bench eco-model eco-xcheck
eco-source: $(ECO)/design.json

eco-bench: $(ECO)/design.json
	cd $(ECO_SOURCE) && SIMULATOR="$(SIMULATOR)" bash scripts/run_bench.sh

eco-model: $(ECO)/design.json
	cd $(ECO_SOURCE) && python3 -m unittest discover -s model

eco-xcheck: $(ECO)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(RTL_$(ECO_BUILD))" \
		XCHECK_BENCH=$(ECO_SOURCE)/tests/xcheck/cnr_xcheck_tb.sv XCHECK_DIR=$(ECO)/xcheck

# Mask-level check of the change: the layers below Metal1 of the routed top
# and of its ECO are equal, and the same XOR finds a cell moved by one site
# XOR_PICTURE=1 also draws the shapes that differ into build/cnr_top_eco/xor.png.
.PHONY: xor-base-layers
xor-base-layers: $(BUILD_ROOT)/cnr_top/final.gds $(ECO)/final.gds
	$(PYTHON_EXE) scripts/xor_base_layers.py --threads $(THREADS) $(if $(XOR_PICTURE),--picture $(ECO)/xor.png) $^
	$(PYTHON_EXE) scripts/xor_base_layers.py --self-test --threads $(THREADS) $^

# The proof of the ECO's netlist reads the patched copy, and sign-off reads
# its synthesis too
ifeq ($(LEVEL),$(ECO_BUILD))
equiv: $(ECO)/synth.v
endif
