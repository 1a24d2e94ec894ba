include flow/settings.mk
include tools/tools.mk
include scripts/checks.mk
include flow/backend.mk
include tests/formal.mk
include tb/tests.mk
include tests/crossing.mk
include tests/rtl_change.mk
include tests/result_credit.mk
include tests/result_source.mk
include flow/change.mk

.PHONY: vt-cones all synth floorplan global_place place timing check check-fails picture runs-pictures clean-flow bench sim-x sim-x-fails equiv scan-sim ci tools-present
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

$(BUILD)/spares.odb: $(BUILD)/taps.odb flow/spares.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/spares.tcl,$(BUILD)/spares.log)

$(BUILD)/scan_swap.odb: $(BUILD)/spares.odb flow/scan_swap.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/scan_swap.tcl,$(BUILD)/scan_swap.log)

$(BUILD)/global_place.odb: $(BUILD)/scan_swap.odb flow/global_place.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/global_place.tcl,$(BUILD)/global_place.log)

$(BUILD)/scan_stitch.odb $(BUILD)/scan_stitch.v $(BUILD)/scan_stitch.def &: $(BUILD)/global_place.odb flow/scan_stitch.tcl \
  $(LAYOUT_DEPS)
	$(call run_layout,flow/scan_stitch.tcl,$(BUILD)/scan_stitch.log)

$(BUILD)/detail_place.odb $(BUILD)/detail_place.v $(BUILD)/detail_place.def &: $(BUILD)/scan_stitch.odb \
  flow/detail_place.tcl $(LAYOUT_DEPS)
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
CHECK_STAGE ?= detail_place
check: $(BUILD)/$(CHECK_STAGE).odb scripts/check_floorplan.tcl
	CHECK_DB=$< $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)
	@grep -E "^(PASS|FAIL|FLOORPLAN)" $(BUILD)/check_floorplan.log

# the same check must fail on a spoiled copy of the placement
check-fails: $(BUILD)/$(CHECK_STAGE).odb scripts/check_floorplan.tcl
	if CHECK_DB=$< CHECK_SPOIL=1 $(call layout_status,scripts/check_floorplan.tcl,$(BUILD)/check_spoiled.log); then \
	  echo "the floorplan check passed a spoiled placement"; exit 1; fi
	grep -E "^(FAIL|FLOORPLAN CHECK FAIL)" $(BUILD)/check_spoiled.log

# picture of the placed block
picture: $(BUILD)/detail_place.png
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ $(call run_view,flow/picture.tcl,$(BUILD)/picture.log)

# scaled copies of the placed and routed pictures for runs/, made with ImageMagick
runs-pictures: $(BUILD)/detail_place.png $(BUILD)/final.png
	convert $(BUILD)/detail_place.png -resize 900x -colors 64 runs/tulle_npe_placed.png
	convert $(BUILD)/final.png -resize 900x -colors 64 runs/tulle_npe_routed.png

clean-flow:
	rm -rf $(BUILD)

# testbench runs of design.json in Verilator, at the core period of either grade
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 1.0
bench:
	scripts/run_bench.sh build/bench $(BENCH_JOBS) $(BENCH_PERIOD_NS)

# no control output unknown after reset, in four states
XCHECK_DIR := build/sim-x
sim-x: $(RTL_FILES) $(TB_DIR)/npe_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(RTL_FILES) $(wildcard $(TB_DIR)/models/*.v) $(TB_DIR)/npe_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@if $(call run_four_state,$(XCHECK_DIR)/files.f,npe_xcheck_tb,$(XCHECK_DIR)/sim.log) \
	    && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/sim.log; then \
	  echo "sim-x: PASS"; \
	else \
	  grep -m 10 -i -E '^(error|%error)' $(XCHECK_DIR)/sim.log || true; \
	  grep '^XCHECK' $(XCHECK_DIR)/sim.log || true; \
	  echo "sim-x: FAIL, see $(XCHECK_DIR)/sim.log"; exit 1; \
	fi

# the same check on a copy of the RTL whose result-valid register has lost its reset
XSPOIL_DIR := build/sim-x-spoiled
sim-x-fails: $(RTL_FILES) $(TB_DIR)/npe_xcheck_tb.sv
	@rm -rf $(XSPOIL_DIR) && mkdir -p $(XSPOIL_DIR)
	@sed 's/^      res_valid_q <= 1.b0;$$/      res_valid_q <= res_valid_q;/' rtl/npe_result_drain.sv > $(XSPOIL_DIR)/npe_result_drain.sv
	@! cmp -s rtl/npe_result_drain.sv $(XSPOIL_DIR)/npe_result_drain.sv || { echo "sim-x-fails: the spoil found nothing"; exit 1; }
	@printf '%s\n' $(filter-out rtl/npe_result_drain.sv,$(RTL_FILES)) $(XSPOIL_DIR)/npe_result_drain.sv \
	  $(wildcard $(TB_DIR)/models/*.v) $(TB_DIR)/npe_xcheck_tb.sv > $(XSPOIL_DIR)/files.f
	@$(call run_four_state,$(XSPOIL_DIR)/files.f,npe_xcheck_tb,$(XSPOIL_DIR)/sim.log) || true
	@grep '^XCHECK' $(XSPOIL_DIR)/sim.log || { echo "sim-x-fails: no verdict, see $(XSPOIL_DIR)/sim.log"; exit 1; }
	@if grep -qx 'XCHECK PASS' $(XSPOIL_DIR)/sim.log; then echo "sim-x-fails: the check passed a spoiled RTL"; exit 1; fi
	@echo "sim-x-fails: the check fails on the spoiled RTL, as it must"

# the placed netlist against the RTL
equiv: $(BUILD)/detail_place.v
	$(call run_equiv,build/equiv,$<,$(BUILD)/synth/stages)

# a pattern through every scan chain of the netlist of SCAN_STAGE; SCAN_SPOIL=1 cuts one chain to see the check fail
SCAN_DIR := build/scan-sim
SCAN_SPOIL ?= 0
SCAN_STAGE ?= detail_place
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
scan-sim: $(BUILD)/$(SCAN_STAGE).v scripts/scan_shift.py
	python3 scripts/scan_shift.py prepare $< $(BUILD)/reports/scan_chains.rpt $(CELL_MODELS) $(SCAN_DIR) \
	  $(if $(filter 1,$(SCAN_SPOIL)),--spoil)
	$(call run_netlist_sim,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/sim.log) || true
	python3 scripts/scan_shift.py judge $(SCAN_DIR)/sim.log

# threshold voltages of the routed block by timing cone, for the specification's plan
VT_STAGE ?= final
VT_REPORT ?= $(BUILD)/reports/vt_cones.rpt
vt-cones: scripts/vt_cones.tcl
	@test -f $(BUILD)/$(VT_STAGE).odb || { echo "$(BUILD)/$(VT_STAGE).odb is missing"; exit 1; }
	VT_DB=$(BUILD)/$(VT_STAGE).odb VT_REPORT=$(VT_REPORT) $(call run_layout,scripts/vt_cones.tcl,$(BUILD)/vt_cones.log)
	@cat $(VT_REPORT)

# CI: three lanes side by side, the function checks of each grade and the flow with its checks; each step is
# recorded and the run goes on, so that one closing line gives the count
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_GRADE_CHECKS ?= lock,design,bench
CI_THREADS := $(LAYOUT_THREADS)
CI_SIGNOFF_CORES := 10
CI_GRADE_CORES := 3
CI_LOG := build/ci
ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@step() { \
	  name=$$1; shift; \
	  start=$$(date +%s); \
	  if "$$@" > $(CI_LOG)/$$name.log 2>&1; then result=PASS; else result=FAIL; tail -15 $(CI_LOG)/$$name.log; fi; \
	  echo "$$result $$name ($$(( $$(date +%s) - start )) s)" | tee $(CI_LOG)/$$name.status; \
	}; \
	step function scripts/signoff_verdict.sh build/signoff/ci-function $(CI_SIGNOFF_CORES) \
	  --only $(CI_FUNCTION_CHECKS) & \
	step function-1g2 env SIGNOFF_CONFIG=$(GRADE_CONFIG) scripts/signoff_verdict.sh build/signoff/ci-function-1g2 \
	  $(CI_GRADE_CORES) --only $(CI_GRADE_CHECKS) & \
	step flow $(MAKE) --no-print-directory place THREADS=$(CI_THREADS); \
	step equiv $(MAKE) --no-print-directory equiv THREADS=$(CI_THREADS); \
	step early scripts/signoff_verdict.sh build/signoff/ci-early $(CI_THREADS) --early $(BUILD)/detail_place.def; \
	step early-1g2 env SIGNOFF_CONFIG=$(GRADE_CONFIG) scripts/signoff_verdict.sh build/signoff/ci-early-1g2 $(CI_THREADS) \
	  --early $(BUILD)/detail_place.def; \
	step floorplan-check $(MAKE) --no-print-directory check CHECK_STAGE=detail_place THREADS=$(CI_THREADS); \
	step floorplan-check-fails $(MAKE) --no-print-directory check-fails CHECK_STAGE=detail_place THREADS=$(CI_THREADS); \
	wait; \
	passed=$$(cat $(CI_LOG)/*.status | grep -c '^PASS' || true); \
	failed=$$(cat $(CI_LOG)/*.status | grep -c -v '^PASS' || true); \
	test $$(ls $(CI_LOG)/*.status | wc -l) -eq 8 || { echo "ci: a step left no verdict"; failed=$$((failed + 1)); }; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

tools-present:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

# every layout stage runs at the default thread count, whatever the caller gives, since placement and routing depend
# on it and a rebuild must give the released database byte for byte
LAYOUT_STAGES := floorplan pdn taps spares scan_swap global_place scan_stitch detail_place cts global_route \
  detail_route fill eco
$(SYNTH_NETLIST) $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(stage).odb) $(FINAL_FILES): override THREADS := \
  $(LAYOUT_THREADS)
