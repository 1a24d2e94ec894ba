.PHONY: cts global_route detail_route route fill eco final gds views update-views signoff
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

# hand-off views: GDS, LEF, Liberty for each mode and corner, netlist, SPEF and SDC
VIEW_INPUTS := $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.spef flow/views.tcl flow/common.tcl
FUNC_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
SHIFT_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_shift_$(corner).lib)
VIEW_LIBS := $(FUNC_VIEW_LIBS) $(SHIFT_VIEW_LIBS)
$(FUNC_VIEW_LIBS): $(VIEWS)/$(TOP)_%.lib: $(VIEW_INPUTS) $(FUNC_SDC)
	@mkdir -p $(@D)
	VIEW_KIND=liberty VIEW_MODE=func VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(VIEWS)/liberty_func_$*.log)
$(SHIFT_VIEW_LIBS): $(VIEWS)/$(TOP)_shift_%.lib: $(VIEW_INPUTS) $(SHIFT_SDC)
	@mkdir -p $(@D)
	VIEW_KIND=liberty VIEW_MODE=shift VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(VIEWS)/liberty_shift_$*.log)
$(VIEWS)/$(TOP).lef: $(BUILD)/final.odb flow/abstract.tcl flow/common.tcl flow/settings.mk
	$(call run_layout,flow/abstract.tcl,$(BUILD)/abstract.log)
$(VIEWS)/$(TOP).%: $(BUILD)/final.%
	@mkdir -p $(@D)
	cp $< $@

# SDC of each mode resolved at each corner by the standalone timer
CORNER_SDCS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(mode)_$(corner).sdc))
$(CORNER_SDCS): $(VIEWS)/%.sdc: $(VIEW_INPUTS) $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(@D)
	VIEW_KIND=sdc VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  $(VIEW_TIMER) -no_splash -threads $(THREADS) -exit flow/views.tcl > $(VIEWS)/sdc_$*.log 2>&1 \
	  || { tail -30 $(VIEWS)/sdc_$*.log; rm -f $@; exit 1; }
	@if grep -E '$(subst $(eval) ,|,$(UNMATCHED_CODES))' $(VIEWS)/sdc_$*.log; then \
	  echo "$(VIEWS)/sdc_$*.log: a constraint matches nothing"; rm -f $@; exit 1; fi

# the hand-off SDC of each mode, from its slow and fast corners
$(VIEWS)/func.sdc $(VIEWS)/shift.sdc: $(VIEWS)/%.sdc: $(VIEWS)/%_slow.sdc $(VIEWS)/%_fast.sdc
	VIEW_KIND=pair VIEW_MODE=$* tclsh flow/views.tcl || { rm -f $@; exit 1; }

views: $(VIEW_LIBS) $(VIEWS)/$(TOP).lef $(addprefix $(VIEWS)/$(TOP).,gds v spef) $(CORNER_SDCS) $(VIEWS)/func.sdc \
  $(VIEWS)/shift.sdc

# committed copies of the abstract and the functional timing views, which sign-off holds equal to a fresh build
COMMITTED_VIEWS := views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),views/$(TOP)_$(corner).lib)
update-views: $(VIEWS)/$(TOP).lef $(FUNC_VIEW_LIBS)
	@mkdir -p views
	cp $^ views/

# a clean rebuild of every stage to GDS and views, then the sign-off command and the project's own checks, the trial
# change's failing runs among them; all run, and any failure fails the target
# decap-figures reads the kit's SPICE netlists and models, which only the kit under PDK_ROOT holds, so a missing
# kit stops the target before the rebuild rather than at its end
signoff:
	@test -d "$(PDK_ROOT)/asap7/netlist" || { echo "signoff: PDK_ROOT must hold the asap7 kit's SPICE netlists"; exit 1; }
	$(MAKE) clean-flow
	$(MAKE) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D flow=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) $(SIGNOFF_CHECKS) SCAN_STAGE=final POWER_STAGE=final \
	  THREADS=$(SIGNOFF_CHECK_THREADS) || status=1; \
	$(MAKE) -k $(SIGNOFF_LATE_CHECKS) || status=1; \
	exit $$status
