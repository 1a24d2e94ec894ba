.PHONY: cts global_route detail_route route fill eco final gds views signoff
BACKEND_DEPS := flow/backend.tcl $(LAYOUT_DEPS) $(SHIFT_SDC)

# clock tree and routing, each stage from the database of the one before
$(BUILD)/cts.odb: $(BUILD)/detail_place.odb flow/cts.tcl $(BACKEND_DEPS)
	$(call run_layout,flow/cts.tcl,$(BUILD)/cts.log)

$(BUILD)/global_route.odb: $(BUILD)/cts.odb flow/global_route.tcl $(CLOCK_LAYER_HOOK) $(BACKEND_DEPS)
	$(call run_layout,flow/global_route.tcl,$(BUILD)/global_route.log)

$(BUILD)/detail_route.odb: $(BUILD)/global_route.odb flow/detail_route.tcl $(BACKEND_DEPS)
	$(call run_layout,flow/detail_route.tcl,$(BUILD)/detail_route.log)

$(BUILD)/fill.odb: $(BUILD)/detail_route.odb flow/fill.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/fill.tcl,$(BUILD)/fill.log)

$(BUILD)/eco.odb: $(BUILD)/fill.odb flow/eco.tcl $(CLOCK_LAYER_HOOK) $(BACKEND_DEPS)
	$(call run_layout,flow/eco.tcl,$(BUILD)/eco.log)

cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
route: $(BUILD)/fill.odb
fill: $(BUILD)/fill.odb
eco: $(BUILD)/eco.odb

# routed block, extracted parasitics and GDS
FINAL_FILES := $(addprefix $(BUILD)/final.,odb def v spef gds)
$(FINAL_FILES) &: $(BUILD)/eco.odb flow/final.tcl flow/stream_gds.py $(BACKEND_DEPS)
	$(call run_layout,flow/final.tcl,$(BUILD)/final.log)
final gds: $(BUILD)/final.gds

# hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
VIEWS := $(BUILD)/views
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
$(VIEWS)/$(TOP)_%.lib: $(BUILD)/final.odb $(BUILD)/final.spef flow/views.tcl $(FUNC_SDC)
	VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(BUILD)/views_$*.log)
$(VIEWS)/$(TOP).lef: $(BUILD)/final.odb flow/abstract.tcl flow/common.tcl flow/settings.mk
	$(call run_layout,flow/abstract.tcl,$(BUILD)/abstract.log)
$(VIEWS)/$(TOP).%: $(BUILD)/final.%
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
views: $(VIEW_LIBS) $(VIEWS)/$(TOP).lef $(addprefix $(VIEWS)/$(TOP).,gds v spef) $(VIEWS)/func.sdc $(VIEWS)/shift.sdc

# a clean rebuild of every stage, then the sign-off command and the project's own checks on the routed block; all
# run, and any failure fails the target
signoff:
	$(MAKE) clean-flow
	$(MAKE) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D flow=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) SCAN_STAGE=final POWER_STAGE=final || status=1; \
	exit $$status
