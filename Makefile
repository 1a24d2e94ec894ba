include flow/settings.mk
include tools/tools.mk

.PHONY: all synth floorplan global_place place timing check check-fails picture clean-flow
.DELETE_ON_ERROR:
.EXPORT_ALL_VARIABLES:

all: timing check picture

# synthesis
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) $(BUILD)/synth/rtl_files.txt $(FUNC_SDC) tools/synth.tcl flow/settings.mk
	$(call run_synthesis,$(BUILD)/synth)

# the file list, rewritten only when it changes
$(BUILD)/synth/rtl_files.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(RTL_FILES)' | cmp -s - $@ || echo '$(RTL_FILES)' > $@
FORCE:

# layout stages, each from the database of the one before
LAYOUT_DEPS := flow/common.tcl flow/settings.mk $(FUNC_SDC)

$(BUILD)/floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan.log)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb flow/pdn.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/pdn.tcl,$(BUILD)/pdn.log)

$(BUILD)/taps.odb: $(BUILD)/pdn.odb flow/taps.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/taps.tcl,$(BUILD)/taps.log)

$(BUILD)/scan_swap.odb: $(BUILD)/taps.odb flow/scan_swap.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/scan_swap.tcl,$(BUILD)/scan_swap.log)

$(BUILD)/global_place.odb: $(BUILD)/scan_swap.odb flow/global_place.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/global_place.tcl,$(BUILD)/global_place.log)

$(BUILD)/scan_stitch.odb: $(BUILD)/global_place.odb flow/scan_stitch.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/scan_stitch.tcl,$(BUILD)/scan_stitch.log)

$(BUILD)/detail_place.odb: $(BUILD)/scan_stitch.odb flow/detail_place.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/detail_place.tcl,$(BUILD)/detail_place.log)

floorplan: $(BUILD)/scan_swap.odb
global_place: $(BUILD)/scan_stitch.odb
place: $(BUILD)/detail_place.odb

# timing at the slow corner, hold at the fast one
$(BUILD)/reports/timing.rpt: $(BUILD)/$(TIMING_STAGE).odb flow/timing.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/timing.tcl,$(BUILD)/timing.log)
timing: $(BUILD)/reports/timing.rpt
	@cat $<

# the placed design against the floorplan and scan targets
check: $(BUILD)/detail_place.odb scripts/check_floorplan.tcl
	CHECK_DB=$< $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)
	@grep -E "^(PASS|FAIL|FLOORPLAN)" $(BUILD)/check_floorplan.log

# the same check must fail on a spoiled copy of the placement
check-fails: $(BUILD)/detail_place.odb scripts/check_floorplan.tcl
	if CHECK_DB=$< CHECK_SPOIL=1 $(call layout_status,scripts/check_floorplan.tcl,$(BUILD)/check_spoiled.log); then \
	  echo "the floorplan check passed a spoiled placement"; exit 1; fi
	grep -E "^(FAIL|FLOORPLAN CHECK FAIL)" $(BUILD)/check_spoiled.log

# picture of the placed block
picture: $(BUILD)/detail_place.png
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ $(call run_view,flow/picture.tcl,$(BUILD)/picture.log)

clean-flow:
	rm -rf $(BUILD)
