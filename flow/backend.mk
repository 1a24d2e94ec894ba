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

# SDC of each set resolved at each corner by the standalone timer, func at each speed grade's core period
CORNER_SDCS := $(foreach set,$(VIEW_SDC_SETS),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(set)_$(corner).sdc))
$(CORNER_SDCS): $(VIEWS)/%.sdc: $(VIEW_INPUTS) $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(@D)
	$(call set_period,$*) VIEW_KIND=sdc VIEW_SET=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
	  VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  $(VIEW_TIMER) -no_splash -threads $(THREADS) -exit flow/views.tcl > $(VIEWS)/sdc_$*.log 2>&1 \
	  || { tail -30 $(VIEWS)/sdc_$*.log; rm -f $@; exit 1; }
	@if grep -E '$(subst $(eval) ,|,$(UNMATCHED_CODES))' $(VIEWS)/sdc_$*.log; then \
	  echo "$(VIEWS)/sdc_$*.log: a constraint matches nothing"; rm -f $@; exit 1; fi

# the hand-off SDC of each set, from its slow and fast corners
PAIR_SDCS := $(foreach set,$(VIEW_SDC_SETS),$(VIEWS)/$(set).sdc)
$(PAIR_SDCS): $(VIEWS)/%.sdc: $(VIEWS)/%_slow.sdc $(VIEWS)/%_fast.sdc
	VIEW_KIND=pair VIEW_SET=$* VIEW_MODE=$(firstword $(subst _, ,$*)) tclsh flow/views.tcl || { rm -f $@; exit 1; }

views: $(VIEW_LIBS) $(VIEWS)/$(TOP).lef $(addprefix $(VIEWS)/$(TOP).,gds v spef) $(CORNER_SDCS) $(PAIR_SDCS)

# committed copies of the abstract and the functional timing views, which sign-off holds equal to a fresh build
COMMITTED_VIEWS := views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),views/$(TOP)_$(corner).lib)
update-views: $(VIEWS)/$(TOP).lef $(FUNC_VIEW_LIBS)
	@mkdir -p views
	cp $^ views/

# a clean rebuild of every stage to GDS and views, then the sign-off command at each speed grade on the same layout,
# one after the other, and the project's own checks, the trial change's failing runs among them; all run, and any
# failure fails the target
# decap-figures reads the kit's SPICE netlists and models, which only the kit under PDK_ROOT holds, so a missing
# kit stops the target before the rebuild rather than at its end
# Each step is a recipe line of its own and notes a failure in a file, because make -n still runs a line that calls
# $(MAKE), and a sign-off run on such a line would start.
SIGNOFF_FAILED = $(BUILD)/signoff.failed
define signoff_grade
signoff run $(GRADE_SIGNOFF_$(1)) -j $(SIGNOFF_CORES) -D flow=$(BUILD) --out $(SIGNOFF_OUT_$(1)) $(SIGNOFF_FLAGS) \
  || touch $(SIGNOFF_FAILED)

endef

signoff:
	@test -d "$(PDK_ROOT)/asap7/netlist" || { echo "signoff: PDK_ROOT must hold the asap7 kit's SPICE netlists"; exit 1; }
	$(MAKE) clean-flow
	$(MAKE) views
	@rm -f $(SIGNOFF_FAILED)
	$(foreach grade,$(GRADES),$(call signoff_grade,$(grade)))
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) $(SIGNOFF_CHECKS) SCAN_STAGE=final POWER_STAGE=final \
	  THREADS=$(SIGNOFF_CHECK_THREADS) || touch $(SIGNOFF_FAILED)
	$(MAKE) -k $(SIGNOFF_LATE_CHECKS) || touch $(SIGNOFF_FAILED)
	@if [ -f $(SIGNOFF_FAILED) ]; then echo "signoff: a sign-off run or an own check failed"; exit 1; fi
