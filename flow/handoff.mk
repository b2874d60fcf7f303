# Hand-off views of the top level

# The views are written from the routed databases of both levels into
# $(BUILD_ROOT)/handoff, one stage a view with the Makefile's content stamps.
# The top's views are those of release 1.4, from the ECO's database.
# HANDOFF_BUILD_cnr_top=cnr_top gives those of release 1.3.
# Every stamp's name starts with handoff_, so that no stage rule of the
# Makefile takes it, and each stage is named by its first output.
HANDOFF := $(BUILD_ROOT)/handoff
HANDOFF_BUILD_cnr_top ?= $(ECO_BUILD)
build_of = $(or $(HANDOFF_BUILD_$(1)),$(1))
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_STAGES := $(HANDOFF)/cnr_top.gds $(HANDOFF)/cnr_top.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/cnr_top_%.lib) \
	$(HANDOFF)/cnr_top.v $(LEVELS:%=$(HANDOFF)/%_slow.spef) $(HANDOFF_MODES:%=$(HANDOFF)/cnr_top_%.sdc)

.PHONY: handoff
handoff: $(HANDOFF_STAGES)

# GDS, as the GDS stage merged it
$(HANDOFF_STAMPS)/handoff_%_gds.sum: $(BUILD_ROOT)/$$(call build_of,$$*)/final.gds FORCE
	$(call stamp,$(HANDOFF)/$*.gds)
$(HANDOFF)/%.gds: $(HANDOFF_STAMPS)/handoff_%_gds.sum
	$(call unfinish,$<,$@)
	cp $(BUILD_ROOT)/$(call build_of,$*)/final.gds $@
	$(call finish,$<,$@)

# Abstract with the keep-out left free
$(HANDOFF_STAMPS)/handoff_%_abstract.sum: $(BUILD_ROOT)/$$(call build_of,$$*)/eco.odb flow/%/abstract.tcl \
	$$(MACRO_FILES_$$*) FORCE
	$(call stamp,$(HANDOFF)/$*.lef)
$(HANDOFF)/%.lef: $(HANDOFF_STAMPS)/handoff_%_abstract.sum
	$(call unfinish,$<,$@)
	$(call layout,$(call build_of,$*),flow/$*/abstract.tcl,HANDOFF_DIR=$(HANDOFF),_handoff)
	$(call finish,$<,$@)

# Netlist and parasitics of each level at both corners
handoff_parasitics = $(HANDOFF)/$(1)_slow.spef $(HANDOFF)/$(1)_fast.spef $(HANDOFF)/work/$(1)_netlist.v
$(HANDOFF_STAMPS)/handoff_%_parasitics.sum: $(BUILD_ROOT)/$$(call build_of,$$*)/eco.odb flow/common/handoff_parasitics.tcl \
	$$(MACRO_FILES_$$*) FORCE
	$(call stamp,$(call handoff_parasitics,$*))
$(HANDOFF)/%_slow.spef: $(HANDOFF_STAMPS)/handoff_%_parasitics.sum
	$(call unfinish,$<,$(call handoff_parasitics,$*))
	$(call layout,$(call build_of,$*),flow/common/handoff_parasitics.tcl,HANDOFF_DIR=$(HANDOFF),_handoff)
	$(call finish,$<,$(call handoff_parasitics,$*))

# Hierarchical netlist, the engine's module first
handoff_netlists := $(LEVELS:%=$(HANDOFF)/work/%_netlist.v)
$(HANDOFF_STAMPS)/handoff_%_netlist.sum: $(LEVELS:%=$(HANDOFF)/%_slow.spef) FORCE
	$(call stamp,$(HANDOFF)/$*.v,$(handoff_netlists))
$(HANDOFF)/%.v: $(HANDOFF_STAMPS)/handoff_%_netlist.sum
	$(call unfinish,$<,$@)
	cat $(handoff_netlists) > $@
	$(call finish,$<,$@)

# Liberty of the top at one corner, from that corner's parasitics alone
$(HANDOFF_STAMPS)/handoff_timing_%.sum: $(BUILD_ROOT)/$(call build_of,cnr_top)/eco.odb $(HANDOFF)/cnr_top_slow.spef \
	flow/common/handoff_timing.tcl constraints/cnr_top.sdc $(MACRO_FILES_cnr_top) FORCE
	$(call stamp,$(HANDOFF)/cnr_top_$*.lib,$(HANDOFF)/cnr_top_$*.spef)
$(HANDOFF)/cnr_top_%.lib: $(HANDOFF_STAMPS)/handoff_timing_%.sum
	$(call unfinish,$<,$@)
	$(call layout,$(call build_of,cnr_top),flow/common/handoff_timing.tcl,CORNERS=$* HANDOFF_DIR=$(HANDOFF),_handoff_$*)
	$(call finish,$<,$@)

# Constraints of one mode, resolved on the routed top
$(HANDOFF_STAMPS)/handoff_sdc_%.sum: $(BUILD_ROOT)/$(call build_of,cnr_top)/eco.odb $(HANDOFF)/cnr_top_slow.spef \
	flow/common/handoff_sdc.tcl constraints/cnr_top.sdc constraints/reference_register.tcl $(MACRO_FILES_cnr_top) FORCE
	$(call stamp,$(HANDOFF)/cnr_top_$*.sdc,$(HANDOFF)/cnr_top_fast.spef)
$(HANDOFF)/cnr_top_%.sdc: $(HANDOFF_STAMPS)/handoff_sdc_%.sum
	$(call unfinish,$<,$@)
	$(call layout,$(call build_of,cnr_top),flow/common/handoff_sdc.tcl,CORNERS="$(HANDOFF_CORNERS)" SIGNOFF_MODE=$* HANDOFF_DIR=$(HANDOFF),_handoff_$*)
	$(call finish,$<,$@)

# Check of the views
# The routed top is timed at each corner first, then the views are read in a
# trial chip and compared with it, and each mode's constraints are read on
# the hand-off netlist.
VIEW_CHECK_DIR := $(BUILD_ROOT)/checks/views
VIEW_CHECK_CASES := pin_layer top_metal setup_shift run_on_number missing_view unknown_attribute sdc_source

.PHONY: check-views check-views-self-test
check-views: $(HANDOFF_STAGES)
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		$(call view_check,block,$(HANDOFF),$(VIEW_CHECK_DIR),CORNERS=$$corner,block_$$corner) || status=1; \
	done; \
	$(call view_check,chip,$(HANDOFF),$(VIEW_CHECK_DIR)/chip,,chip) || status=1; \
	for mode in $(HANDOFF_MODES); do \
		$(call view_check,sdc,$(HANDOFF),$(VIEW_CHECK_DIR)/sdc_$$mode,CHECK_MODE=$$mode,sdc_$$mode) || status=1; \
	done; \
	exit $$status

# See the chip step fail on each doctored copy of the views, after the
# views as they are have passed
check-views-self-test: check-views
	@status=0; \
	for name in $(VIEW_CHECK_CASES); do \
		echo "self-test: case $$name"; \
		$(call view_check,doctor,$(HANDOFF),$(VIEW_CHECK_DIR)/self_test/$$name,CHECK_CASE=$$name,doctor_$$name) \
			|| { status=1; continue; }; \
		step=chip; case $$name in sdc_*) step=sdc;; esac; \
		folder=$(VIEW_CHECK_DIR)/self_test/$$name; \
		if $(call view_check,$$step,$$folder/views,$$folder,CHECK_MODE=func,self_test_$$name); then \
			echo "self-test: FAIL, case $$name passed"; status=1; \
		elif grep -q "^FAIL  $$(cat $$folder/expected.txt):" $$folder/self_test_$$name.log; then \
			echo "self-test: case $$name failed as it must"; \
		else \
			echo "self-test: FAIL, case $$name failed on another item"; status=1; \
		fi; \
	done; \
	echo "self-test: $$( [ $$status = 0 ] && echo PASS || echo FAIL ), $(words $(VIEW_CHECK_CASES)) cases"; \
	exit $$status
