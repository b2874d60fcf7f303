# Hand-off views of the top level

# The views are written from the routed databases of both levels into
# $(BUILD_ROOT)/handoff, one stage a view with the Makefile's content stamps.
# One layout serves both speed grades, so the GDS, LEF, netlist and
# parasitics serve both. The functional constraints come once a grade
# (cnr_top_func_130.sdc, cnr_top_func_150.sdc), and the shift constraints
# serve both, because shift runs at 40 ns in either grade. One Liberty view
# a corner serves both grades, as its stage checks. Every view names the
# registers after the RTL, without the tags of synthesis, and a register map
# of each level pairs those names with the ones that sign-off reads.
# HANDOFF_BUILD_cnr_top names another build of the top, such as a metal-only
# ECO's, whose views are then handed off.
# Every stamp's name starts with handoff_, so that no stage rule of the
# Makefile takes it, and each stage is named by its first output.
HANDOFF := $(BUILD_ROOT)/handoff
HANDOFF_BUILD_cnr_top ?= cnr_top
build_of = $(or $(HANDOFF_BUILD_$(1)),$(1))
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_CORNERS := slow fast
HANDOFF_GRADES := 130 150
HANDOFF_SDCS := $(HANDOFF_GRADES:%=func_%) shift
HANDOFF_STAGES := $(HANDOFF)/cnr_top.gds $(HANDOFF)/cnr_top.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/cnr_top_%.lib) \
	$(HANDOFF)/cnr_top.v $(LEVELS:%=$(HANDOFF)/%_slow.spef) $(HANDOFF_SDCS:%=$(HANDOFF)/cnr_top_%.sdc) \
	$(LEVELS:%=$(HANDOFF)/%_registers.tsv)

.PHONY: handoff
handoff: $(HANDOFF_STAGES)

# Engine views and environment of one grade
engine_views_of = $(if $(filter $(BUILD_GRADE),$(1)),$(ENGINE_VIEWS),$(ENGINE_VIEWS_$(1)))
handoff_grade_env = CNR_GRADE=$(1) \
	MACRO_LIBS_SLOW="$(SRAM_LIBS_SLOW) $(call engine_views_of,$(1))/cnr_engine_slow.lib" \
	MACRO_LIBS_FAST="$(SRAM_LIBS_FAST) $(call engine_views_of,$(1))/cnr_engine_fast.lib"
HANDOFF_ENGINE_VIEWS := $(ENGINE_VIEW_FILES) $(ENGINE_VIEW_FILES_130)

# Netlist, DEF and parasitics of each level, with its registers renamed
handoff_parasitics = $(HANDOFF)/$(1)_slow.spef $(HANDOFF)/$(1)_fast.spef $(HANDOFF)/work/$(1)_netlist.v \
	$(HANDOFF)/work/$(1).odb $(HANDOFF)/work/$(1).def $(HANDOFF)/work/$(1)_names.tsv \
	$(HANDOFF)/work/$(1)_register_names.tsv
$(HANDOFF_STAMPS)/handoff_%_parasitics.sum: $(BUILD_ROOT)/$$(call build_of,$$*)/eco.odb flow/common/handoff_parasitics.tcl \
	$$(MACRO_FILES_$$*) FORCE
	$(call stamp,$(call handoff_parasitics,$*))
$(HANDOFF)/%_slow.spef: $(HANDOFF_STAMPS)/handoff_%_parasitics.sum
	$(call unfinish,$<,$(call handoff_parasitics,$*))
	$(call layout,$(call build_of,$*),flow/common/handoff_parasitics.tcl,HANDOFF_DIR=$(HANDOFF),_handoff)
	$(call finish,$<,$(call handoff_parasitics,$*))

# GDS of each level, merged as the GDS stage merges it, from the renamed DEF
# $(1) is the level, $(2) the output and $(3) the GDS of its macros.
handoff_gds = klayout -zz -r flow/common/gds.py -rd design=$(1) -rd tech_file=$(KLAYOUT_TECH) \
	-rd def_file=$(HANDOFF)/work/$(1).def -rd output_file=$(2) \
	-rd lef_files="$(CELL_LEFS) $(MACRO_LEFS_$(1))" -rd gds_files="$(CELL_GDS) $(3)" \
	2>&1 | tee $(BUILD_ROOT)/$(call build_of,$(1))/logs/gds_handoff.log

$(HANDOFF_STAMPS)/handoff_cnr_engine_gds.sum: $(HANDOFF)/cnr_engine_slow.spef flow/common/gds.py FORCE
	$(call stamp,$(HANDOFF)/work/cnr_engine.gds,$(HANDOFF)/work/cnr_engine.def)
$(HANDOFF)/work/cnr_engine.gds: $(HANDOFF_STAMPS)/handoff_cnr_engine_gds.sum
	$(call unfinish,$<,$@)
	$(call handoff_gds,cnr_engine,$@,$(MACRO_GDS_cnr_engine))
	$(call finish,$<,$@)

# The top's GDS must equal the build's own in all but the instance names,
# which the DEF reader writes into the GDS as properties
HANDOFF_TOP_GDS := $(BUILD_ROOT)/$(call build_of,cnr_top)/final.gds
$(HANDOFF_STAMPS)/handoff_cnr_top_gds.sum: $(HANDOFF)/cnr_top_slow.spef $(HANDOFF)/work/cnr_engine.gds flow/common/gds.py \
	$(filter-out $(BUILD_ROOT)/cnr_engine/final.gds,$(MACRO_GDS_cnr_top)) $(MACRO_LEFS_cnr_top) $(HANDOFF_TOP_GDS) FORCE
	$(call stamp,$(HANDOFF)/cnr_top.gds,$(HANDOFF)/work/cnr_top.def)
$(HANDOFF)/cnr_top.gds: $(HANDOFF_STAMPS)/handoff_cnr_top_gds.sum
	$(call unfinish,$<,$@)
	$(call handoff_gds,cnr_top,$@,$(filter-out $(BUILD_ROOT)/cnr_engine/final.gds,$(MACRO_GDS_cnr_top)) \
		$(HANDOFF)/work/cnr_engine.gds)
	strmcmp --without-properties --max-count=10 $(HANDOFF_TOP_GDS) $@
	@echo "handoff: $@ equals $(HANDOFF_TOP_GDS) but for its instance names"
	$(call finish,$<,$@)

# Abstract with the keep-out left free
$(HANDOFF_STAMPS)/handoff_%_abstract.sum: $(BUILD_ROOT)/$$(call build_of,$$*)/eco.odb flow/%/abstract.tcl \
	$$(MACRO_FILES_$$*) FORCE
	$(call stamp,$(HANDOFF)/$*.lef)
$(HANDOFF)/%.lef: $(HANDOFF_STAMPS)/handoff_%_abstract.sum
	$(call unfinish,$<,$@)
	$(call layout,$(call build_of,$*),flow/$*/abstract.tcl,HANDOFF_DIR=$(HANDOFF),_handoff)
	$(call finish,$<,$@)

# Hierarchical netlist, the engine's module first
handoff_netlists := $(LEVELS:%=$(HANDOFF)/work/%_netlist.v)
$(HANDOFF_STAMPS)/handoff_%_netlist.sum: $(LEVELS:%=$(HANDOFF)/%_slow.spef) FORCE
	$(call stamp,$(HANDOFF)/$*.v,$(handoff_netlists))
$(HANDOFF)/%.v: $(HANDOFF_STAMPS)/handoff_%_netlist.sum
	$(call unfinish,$<,$@)
	cat $(handoff_netlists) > $@
	$(call finish,$<,$@)

# Register map of each level, written with its renamed netlist
$(HANDOFF_STAMPS)/handoff_%_registers.sum: $(HANDOFF)/%_slow.spef FORCE
	$(call stamp,$(HANDOFF)/$*_registers.tsv,$(HANDOFF)/work/$*_register_names.tsv)
$(HANDOFF)/%_registers.tsv: $(HANDOFF_STAMPS)/handoff_%_registers.sum
	$(call unfinish,$<,$@)
	cp $(HANDOFF)/work/$*_register_names.tsv $@
	$(call finish,$<,$@)

# Liberty of the top at one corner, from that corner's parasitics alone
# A model is written at each grade, with that grade's constraints and engine
# views. No arc of a model holds the clock period, so the build grade's
# model is handed off for both, and the stage fails where the other grade's
# differs from it in more than the line that names the writer.
handoff_models = $(HANDOFF_GRADES:%=$(HANDOFF)/work/cnr_top_$(1)_%.lib)
define newline


endef
handoff_model = $(call layout,$(call build_of,cnr_top),flow/common/handoff_timing.tcl, \
	CORNERS=$(1) HANDOFF_DIR=$(HANDOFF) $(call handoff_grade_env,$(2)),_handoff_$(1)_$(2))
$(HANDOFF_STAMPS)/handoff_timing_%.sum: $(HANDOFF)/cnr_top_slow.spef flow/common/handoff_timing.tcl constraints/cnr_top.sdc \
	$(MACRO_FILES_cnr_top) $(HANDOFF_ENGINE_VIEWS) FORCE
	$(call stamp,$(HANDOFF)/cnr_top_$*.lib $(call handoff_models,$*),$(HANDOFF)/cnr_top_$*.spef $(HANDOFF)/work/cnr_top.odb)
$(HANDOFF)/cnr_top_%.lib: $(HANDOFF_STAMPS)/handoff_timing_%.sum
	$(call unfinish,$<,$@ $(call handoff_models,$*))
	$(foreach grade,$(HANDOFF_GRADES),$(call handoff_model,$*,$(grade))$(newline))
	@for grade in $(filter-out $(BUILD_GRADE),$(HANDOFF_GRADES)); do \
		if ! diff -q -I '^/\* generated-by: ' $(HANDOFF)/work/cnr_top_$*_$(BUILD_GRADE).lib $(HANDOFF)/work/cnr_top_$*_$$grade.lib; then \
			echo "handoff: the $* models of grades $(BUILD_GRADE) and $$grade differ, so each grade needs its own"; exit 1; \
		fi; \
	done
	cp $(HANDOFF)/work/cnr_top_$*_$(BUILD_GRADE).lib $@
	$(call finish,$<,$@ $(call handoff_models,$*))

# Constraints of one mode, resolved on the routed top
# The stem is func_GRADE, or shift, which runs at 40 ns in either grade and
# is resolved at the build grade.
sdc_mode = $(firstword $(subst _, ,$(1)))
sdc_grade = $(or $(word 2,$(subst _, ,$(1))),$(BUILD_GRADE))
$(HANDOFF_STAMPS)/handoff_sdc_%.sum: $(HANDOFF)/cnr_top_slow.spef flow/common/handoff_sdc.tcl constraints/cnr_top.sdc \
	constraints/reference_register.tcl $(MACRO_FILES_cnr_top) $(HANDOFF_ENGINE_VIEWS) FORCE
	$(call stamp,$(HANDOFF)/cnr_top_$*.sdc,$(HANDOFF)/cnr_top_fast.spef $(HANDOFF)/work/cnr_top.odb)
$(HANDOFF)/cnr_top_%.sdc: $(HANDOFF_STAMPS)/handoff_sdc_%.sum
	$(call unfinish,$<,$@)
	$(call layout,$(call build_of,cnr_top),flow/common/handoff_sdc.tcl,CORNERS="$(HANDOFF_CORNERS)" \
		SIGNOFF_MODE=$(call sdc_mode,$*) HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$@ \
		$(call handoff_grade_env,$(call sdc_grade,$*)),_handoff_$*)
	$(call finish,$<,$@)

# Check of the views
# For each grade the routed top is timed at each corner first, then the
# views are read in a trial chip and compared with it, and the grade's
# functional constraints are read on the hand-off netlist. The shift
# constraints are read once. Every step reads the renamed database.
# The register map of each level is held to the hand-off netlist and to the
# level's eco.v, the netlist of the routed database that sign-off reads. make
# signoff writes eco.v before it runs this check, and make check-netlists
# writes it alone.
VIEW_CHECK_DIR := $(BUILD_ROOT)/checks/views
VIEW_CHECK_CASES := pin_layer top_metal setup_shift run_on_number missing_view unknown_attribute sdc_source sdc_grade \
	sdc_reference
REGISTER_LIBS := $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(ENGINE_VIEWS)/cnr_engine_slow.lib
register_map_check = python3 scripts/check_register_map.py --level $(1) --map $(HANDOFF)/$(1)_registers.tsv \
	--handoff-netlist $(HANDOFF)/cnr_top.v --signoff-netlist $(BUILD_ROOT)/$(call build_of,$(1))/eco.v \
	$(addprefix --liberty ,$(REGISTER_LIBS)) $(2)
view_env = $(call handoff_grade_env,$(1)) CHECK_TABLES=$(VIEW_CHECK_DIR)/$(1) CHECK_DB=$(HANDOFF)/work/cnr_top.odb
grade_view_checks = for corner in $(HANDOFF_CORNERS); do \
		$(call view_check,block,$(HANDOFF),$(VIEW_CHECK_DIR)/$(1),$(call view_env,$(1)) CORNERS=$$corner,block_$$corner) \
		|| status=1; \
	done; \
	$(call view_check,chip,$(HANDOFF),$(VIEW_CHECK_DIR)/$(1)/chip,$(call view_env,$(1)),chip) || status=1; \
	$(call view_check,sdc,$(HANDOFF),$(VIEW_CHECK_DIR)/$(1)/sdc_func,$(call view_env,$(1)) CHECK_MODE=func,sdc_func) \
	|| status=1;

.PHONY: check-views check-views-self-test
check-views: $(HANDOFF_STAGES)
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; \
	$(foreach grade,$(HANDOFF_GRADES),$(call grade_view_checks,$(grade))) \
	$(call view_check,sdc,$(HANDOFF),$(VIEW_CHECK_DIR)/sdc_shift,$(call view_env,$(BUILD_GRADE)) CHECK_MODE=shift,sdc_shift) \
	|| status=1; \
	$(foreach level,$(LEVELS),$(call register_map_check,$(level)) 2>&1 | tee $(VIEW_CHECK_DIR)/registers_$(level).log \
	|| status=1;) \
	exit $$status

# See each step fail on each doctored copy of the views, after the views as
# they are have passed, at the build grade
check-views-self-test: check-views
	@status=0; \
	for name in $(VIEW_CHECK_CASES); do \
		echo "self-test: case $$name"; \
		folder=$(VIEW_CHECK_DIR)/self_test/$$name; \
		$(call view_check,doctor,$(HANDOFF),$$folder,$(call view_env,$(BUILD_GRADE)) CHECK_CASE=$$name,doctor_$$name) \
			|| { status=1; continue; }; \
		step=chip; case $$name in sdc_*) step=sdc;; esac; \
		if $(call view_check,$$step,$$folder/views,$$folder,$(call view_env,$(BUILD_GRADE)) CHECK_MODE=func,self_test_$$name); then \
			echo "self-test: FAIL, case $$name passed"; status=1; \
		elif grep -q "^FAIL  $$(cat $$folder/expected.txt):" $$folder/self_test_$$name.log; then \
			echo "self-test: case $$name failed as it must"; \
		else \
			echo "self-test: FAIL, case $$name failed on another item"; status=1; \
		fi; \
	done; \
	$(foreach level,$(LEVELS),echo "self-test: register map of $(level)"; \
	$(call register_map_check,$(level),--self-test --work $(VIEW_CHECK_DIR)/self_test/registers_$(level)) || status=1;) \
	echo "self-test: $$( [ $$status = 0 ] && echo PASS || echo FAIL ), $(words $(VIEW_CHECK_CASES)) cases"; \
	exit $$status
