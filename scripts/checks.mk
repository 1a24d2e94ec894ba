# the project's own checks
OWN_CHECKS := check-rules check-utilization check-slvt idle-power
.PHONY: $(OWN_CHECKS) $(addsuffix -fails,$(OWN_CHECKS))

CHECKS_DIR ?= $(BUILD)/checks
RULES_STAGE ?= final
UTILIZATION_STAGE ?= scan_swap
SLVT_STAGE ?= final
IDLE_POWER_MAX_PCT := 15

# a target made for one speed grade ends in the grade's name, or in it and -fails; its stem gives the grade, whose
# core period goes to every timer session that reads the functional SDC
target_grade = $(firstword $(subst -, ,$*))
grade_period = CORE_PERIOD_PS=$(GRADE_PERIOD_PS_$(target_grade))

# a check's log must hold one PASS or FAIL line for each item, or the check fails
show_items = grep -E '^(PASS|FAIL)' $(1) || { tail -20 $(1); echo "$(1) has no result"; exit 1; }; \
  test $$(grep -c -E '^(PASS|FAIL)' $(1)) -eq $(2) || { echo "$(1) has not every result"; exit 1; }

# the three manufacturability rules on the routed block: $(1) is the database
rules_check = mkdir -p $(CHECKS_DIR); \
  status=0; RULES_DB=$(1) $(call layout_status,scripts/check_rules.tcl,$(CHECKS_DIR)/rules.log) || status=1; \
  $(call show_items,$(CHECKS_DIR)/rules.log,3); exit $$status

check-rules: $(BUILD)/$(RULES_STAGE).odb scripts/check_rules.tcl
	@$(call rules_check,$<)

check-rules-fails: $(BUILD)/$(RULES_STAGE).odb scripts/check_rules.tcl
	@mkdir -p $(CHECKS_DIR)
	RULES_DB=$< RULES_SPOIL_OUT=$(CHECKS_DIR)/rules_spoiled.odb \
	  $(call run_layout,scripts/check_rules.tcl,$(CHECKS_DIR)/rules_spoil.log)
	@grep '^spoiled' $(CHECKS_DIR)/rules_spoil.log
	@if RULES_DB=$(CHECKS_DIR)/rules_spoiled.odb $(call layout_status,scripts/check_rules.tcl,$(CHECKS_DIR)/rules_spoiled.log); then \
	  echo "the rules check passed a spoiled database"; exit 1; fi
	@rm -f $(CHECKS_DIR)/rules_spoiled.odb
	@grep -E '^FAIL' $(CHECKS_DIR)/rules_spoiled.log
	@test $$(grep -c -E '^FAIL (clock_trunk_layers|padding|reserved_m7_tracks) ' $(CHECKS_DIR)/rules_spoiled.log) -eq 3 \
	  || { echo "every rule must fail on the spoiled copy"; exit 1; }

# rule faults for the sign-off command
# A fault damages the routed database of a copied project in place, and the check then reads it as it stands. File
# dates in a copy say nothing about the layout, so neither target has the database as a prerequisite, and nothing
# here can start the flow again.
# the stock abstract, which blocks every M7 track, planted over the built one for the sign-off fault
.PHONY: abstract-fault check-abstract-as-built
abstract-fault:
	@mkdir -p $(CHECKS_DIR)
	ABSTRACT_DB=$(BUILD)/$(ABSTRACT_STAGE).odb ABSTRACT_SPOIL_OUT=$(ABSTRACT_LEF).stock \
	  $(call run_layout,scripts/check_abstract.tcl,$(CHECKS_DIR)/abstract_fault.log)
	mv $(ABSTRACT_LEF).stock $(ABSTRACT_LEF)

# the abstract check on the files as they stand, which never starts the flow
check-abstract-as-built:
	@mkdir -p $(CHECKS_DIR)
	@status=0; ABSTRACT_DB=$(BUILD)/$(ABSTRACT_STAGE).odb ABSTRACT_LEF=$(ABSTRACT_LEF) \
	  $(call layout_status,scripts/check_abstract.tcl,$(CHECKS_DIR)/abstract.log) || status=1; \
	$(call show_items,$(CHECKS_DIR)/abstract.log,8); exit $$status

.PHONY: rules-fault check-rules-as-built
FAULT_DB ?= $(BUILD)/$(RULES_STAGE).odb

rules-fault: tests/faults/rules_$(FAULT).tcl
	@mkdir -p $(CHECKS_DIR)
	FAULT_DB=$(FAULT_DB) $(call run_layout,$<,$(CHECKS_DIR)/fault_$(FAULT).log)
	@grep '^planted' $(CHECKS_DIR)/fault_$(FAULT).log

check-rules-as-built: scripts/check_rules.tcl
	@test -f $(FAULT_DB) || { echo "$(FAULT_DB) is missing"; exit 1; }
	@$(call rules_check,$(FAULT_DB))

# starting utilization of the scan-inserted netlist in the floorplan
check-utilization: $(BUILD)/$(UTILIZATION_STAGE).odb scripts/check_utilization_slvt.tcl
	@mkdir -p $(CHECKS_DIR)
	@status=0; CHECK_DB=$< CHECK_ITEMS=utilization \
	  $(call layout_status,scripts/check_utilization_slvt.tcl,$(CHECKS_DIR)/utilization.log) || status=1; \
	$(call show_items,$(CHECKS_DIR)/utilization.log,1); exit $$status

# SLVT share of the final block
check-slvt: $(BUILD)/$(SLVT_STAGE).odb scripts/check_utilization_slvt.tcl
	@mkdir -p $(CHECKS_DIR)
	@status=0; CHECK_DB=$< CHECK_ITEMS=slvt \
	  $(call layout_status,scripts/check_utilization_slvt.tcl,$(CHECKS_DIR)/slvt.log) || status=1; \
	$(call show_items,$(CHECKS_DIR)/slvt.log,1); exit $$status

# each on a copy with 1,500 more flops and a third of the cells turned SLVT
define expect_failure
@mkdir -p $(CHECKS_DIR)
CHECK_DB=$< CHECK_SPOIL_OUT=$(CHECKS_DIR)/$(1)_spoiled.odb \
  $(call run_layout,scripts/check_utilization_slvt.tcl,$(CHECKS_DIR)/$(1)_spoil.log)
@if CHECK_DB=$(CHECKS_DIR)/$(1)_spoiled.odb CHECK_ITEMS=$(1) \
    $(call layout_status,scripts/check_utilization_slvt.tcl,$(CHECKS_DIR)/$(1)_spoiled.log); then \
  echo "the $(1) check passed a spoiled database"; exit 1; fi
@rm -f $(CHECKS_DIR)/$(1)_spoiled.odb
@grep -E '^FAIL (utilization|slvt_share) ' $(CHECKS_DIR)/$(1)_spoiled.log
endef

check-utilization-fails: $(BUILD)/$(UTILIZATION_STAGE).odb scripts/check_utilization_slvt.tcl
	$(call expect_failure,utilization)

check-slvt-fails: $(BUILD)/$(SLVT_STAGE).odb scripts/check_utilization_slvt.tcl
	$(call expect_failure,slvt)

# idle power against full load at each speed grade, with the workload run at the grade's period, on the last layout
# stage: routed with extracted parasitics, else placed
POWER_STAGE ?= $(if $(wildcard $(BUILD)/final.odb),final,detail_place)
POWER_SPEF = $(if $(filter final,$(POWER_STAGE)),$(BUILD)/final.spef)
# the bench takes its period when it runs, so one build serves every grade
POWER_BENCH_DIR := $(CHECKS_DIR)/power_bench
POWER_BENCH := $(POWER_BENCH_DIR)/obj/power_bench
# the testbench folder, which the checks of release 1.2 take from the patched copy
TB_DIR ?= tb
POWER_BENCH_FILES := $(addprefix $(TB_DIR)/,npe_model_pkg.sv npe_stim_pkg.sv tulle_npe_tb.sv npe_power_tb.sv)

$(POWER_BENCH): $(RTL_FILES) $(wildcard $(TB_DIR)/models/*.v) $(POWER_BENCH_FILES)
	@mkdir -p $(POWER_BENCH_DIR)
	verilator --binary --timing --trace-saif -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module npe_power_tb --Mdir $(POWER_BENCH_DIR)/obj -o power_bench $(RTL_FILES) \
	  $(wildcard $(TB_DIR)/models/*.v) $(POWER_BENCH_FILES) > $(POWER_BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(POWER_BENCH_DIR)/build.log; exit 1; }

# each grade's activity and report in a folder of its own, the failing run's beside it
IDLE_POWER_RUNS := $(foreach grade,$(GRADES),idle-power-$(grade) idle-power-$(grade)-fails)
.PHONY: $(IDLE_POWER_RUNS)
power_spoiled = $(filter %-fails,$@)
power_dir = $(CHECKS_DIR)/$(target_grade)/power$(if $(power_spoiled),_spoiled)

idle-power: $(addprefix idle-power-,$(GRADES))
idle-power-fails: $(addsuffix -fails,$(addprefix idle-power-,$(GRADES)))

$(IDLE_POWER_RUNS): idle-power-%: $(POWER_BENCH) $(BUILD)/$(POWER_STAGE).odb $(POWER_SPEF) scripts/idle_power.py \
  scripts/idle_power.tcl
	python3 scripts/idle_power.py $(POWER_BENCH) $(power_dir) --period-ps $(GRADE_PERIOD_PS_$(target_grade)) \
	  $(if $(power_spoiled),--spoil)
	@status=0; $(grade_period) POWER_DIR=$(power_dir) POWER_DB=$(BUILD)/$(POWER_STAGE).odb POWER_SPEF=$(POWER_SPEF) \
	  POWER_WORKLOAD=$(power_dir)/workload.tsv POWER_IDLE=$(power_dir)/idle$(if $(power_spoiled),_spoiled).tsv \
	  $(call layout_status,scripts/idle_power.tcl,$(power_dir)/idle_power.log) || status=1; \
	grep -E '^(POWER|METHOD)' $(power_dir)/idle_power.log; $(call show_items,$(power_dir)/idle_power.log,1); \
	if [ -n "$(power_spoiled)" ]; then \
	  if [ $$status -eq 0 ]; then echo "the idle power check passed a clock that never stops"; exit 1; fi; \
	  grep -q '^FAIL idle_power ' $(power_dir)/idle_power.log; \
	else exit $$status; fi

# the abstract against the routed block: reserved M7 tracks open and supply straps in place in R0 and MY, pins, pin
# access, obstruction, outline
.PHONY: check-abstract check-abstract-fails
ABSTRACT_STAGE ?= final
ABSTRACT_LEF ?= $(BUILD)/views/$(TOP).lef

check-abstract: $(BUILD)/$(ABSTRACT_STAGE).odb $(ABSTRACT_LEF) scripts/check_abstract.tcl
	@mkdir -p $(CHECKS_DIR)
	@status=0; ABSTRACT_DB=$< ABSTRACT_LEF=$(ABSTRACT_LEF) \
	  $(call layout_status,scripts/check_abstract.tcl,$(CHECKS_DIR)/abstract.log) || status=1; \
	$(call show_items,$(CHECKS_DIR)/abstract.log,8); exit $$status

# the stock abstract, which obstructs the whole of M7, must fail on the reserved tracks
check-abstract-fails: $(BUILD)/$(ABSTRACT_STAGE).odb scripts/check_abstract.tcl
	@mkdir -p $(CHECKS_DIR)
	ABSTRACT_DB=$< ABSTRACT_SPOIL_OUT=$(CHECKS_DIR)/abstract_spoiled.lef \
	  $(call run_layout,scripts/check_abstract.tcl,$(CHECKS_DIR)/abstract_spoil.log)
	@grep '^spoiled' $(CHECKS_DIR)/abstract_spoil.log
	@if ABSTRACT_DB=$< ABSTRACT_LEF=$(CHECKS_DIR)/abstract_spoiled.lef \
	    $(call layout_status,scripts/check_abstract.tcl,$(CHECKS_DIR)/abstract_spoiled.log); then \
	  echo "the abstract check passed the stock abstract"; exit 1; fi
	@$(call show_items,$(CHECKS_DIR)/abstract_spoiled.log,8)
	@grep -q -E '^FAIL reserved_m7_tracks ' $(CHECKS_DIR)/abstract_spoiled.log \
	  || { echo "the reserved tracks must fail on the stock abstract"; exit 1; }

# timing by endpoint class on the routed block at each speed grade, setup at SS and hold at FF, one corner a session
# as sign-off times it
# The routed block is read as it stands and is no prerequisite, so that a copied layout never starts the flow.
CLASSES_RUNS := $(addprefix timing-classes-,$(GRADES))
.PHONY: timing-classes $(CLASSES_RUNS)
CLASSES_SESSIONS := func_slow func_fast shift_slow shift_fast
# flat timing at a top reads hold up to 6 ps worse inside a block than alone, so a hold class under this is marked
CLASSES_TOP_HOLD_MARGIN := 6
classes_report = $(BUILD)/reports/timing_classes_$*.rpt

timing-classes: $(CLASSES_RUNS)

$(CLASSES_RUNS): timing-classes-%: scripts/timing_classes.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@for file in $(BUILD)/final.odb $(BUILD)/final.spef; do test -f $$file || { echo "$$file is missing"; exit 1; }; done
	@mkdir -p $(dir $(classes_report)) $(CHECKS_DIR)/$*
	@rm -f $(classes_report) $(CHECKS_DIR)/$*/classes_*.rpt
	@for session in $(CLASSES_SESSIONS); do \
	  $(grade_period) CLASSES_MODE=$${session%_*} CLASSES_CORNER=$${session#*_} CLASSES_DB=$(BUILD)/final.odb \
	    CLASSES_SPEF=$(BUILD)/final.spef CLASSES_OUT=$(CHECKS_DIR)/$*/classes_$$session.rpt \
	    $(call run_layout,scripts/timing_classes.tcl,$(CHECKS_DIR)/$*/classes_$$session.log); \
	done
	@{ printf '%-18s %-5s %-5s %-6s %9s %8s %8s %-8s %s\n' class mode check corner worst_ps under_10 under_20 \
	    top_hold 'endpoint, startpoint'; \
	  cat $(foreach session,$(CLASSES_SESSIONS),$(CHECKS_DIR)/$*/classes_$(session).rpt); \
	  short=$$(awk '$$8 == "short" {print $$1 "/" $$2}' $(CHECKS_DIR)/$*/classes_*_fast.rpt | xargs); \
	  echo "hold classes under $(CLASSES_TOP_HOLD_MARGIN) ps: $${short:-none}"; \
	  echo "func at a core period of $(GRADE_PERIOD_PS_$*) ps"; } > $(classes_report).tmp
	@mv $(classes_report).tmp $(classes_report)
	@cat $(classes_report)

# hand-off reports beside the views, after the sign-off command has judged this layout: the rules check, the scan
# chains as routed and the spares, and at each speed grade the idle-power check and the static drop of each rail from
# that grade's sign-off report
HANDOFF_GRADE_REPORTS := $(addprefix handoff-reports-,$(GRADES))
.PHONY: handoff-reports handoff-layout-reports $(HANDOFF_GRADE_REPORTS)

# spare cells that a change file uses; the base uses none
SPARE_CHANGES ?=

handoff-reports: handoff-layout-reports $(HANDOFF_GRADE_REPORTS)

$(HANDOFF_GRADE_REPORTS): POWER_STAGE := final
$(HANDOFF_GRADE_REPORTS): handoff-reports-%: idle-power-% $(BUILD)/final.def scripts/handoff_reports.py
	@mkdir -p $(VIEWS)
	@rm -f $(foreach report,idle_power static_drop,$(VIEWS)/$(TOP)_$*_$(report).rpt)
	python3 scripts/handoff_reports.py idle-power $(power_dir)/idle_power.log $(VIEWS)/$(TOP)_$*_idle_power.rpt
	python3 scripts/handoff_reports.py drop $(SIGNOFF_OUT_$*)/report.json $(BUILD)/final.def \
	  $(VIEWS)/$(TOP)_$*_static_drop.rpt

handoff-layout-reports: RULES_STAGE := final
handoff-layout-reports: check-rules $(BUILD)/final.odb $(BUILD)/final.def scripts/scan_table.tcl \
  scripts/handoff_reports.py scripts/spare_report.tcl
	@mkdir -p $(VIEWS) $(CHECKS_DIR)
	@rm -f $(foreach report,rules scan_chains spares,$(VIEWS)/$(TOP)_$(report).rpt)
	python3 scripts/handoff_reports.py rules $(CHECKS_DIR)/rules.log $(VIEWS)/$(TOP)_rules.rpt
	SCAN_TABLE_DB=$(BUILD)/final.odb SCAN_TABLE_OUT=$(VIEWS)/$(TOP)_scan_chains.rpt \
	  $(call run_layout,scripts/scan_table.tcl,$(CHECKS_DIR)/scan_table.log)
	@status=0; SPARE_DB=$(BUILD)/final.odb SPARE_REPORT=$(VIEWS)/$(TOP)_spares.rpt SPARE_CHANGES=$(SPARE_CHANGES) \
	  $(call layout_status,scripts/spare_report.tcl,$(CHECKS_DIR)/spares.log) || status=1; \
	$(call show_items,$(CHECKS_DIR)/spares.log,1); exit $$status

# decap capacitance and leakage from the kit's transistor netlists, with their totals over a placed block
# DECAP_LAYOUT takes a database, a DEF or a list of masters with their instance counts. It is read as it stands and
# is no prerequisite, so that a copied layout never starts the flow.
.PHONY: decap-figures
DECAP_DIR := $(CHECKS_DIR)/decap
DECAP_LAYOUT ?= $(BUILD)/final.odb
DECAP_MASTERS = $(if $(filter %.odb,$(DECAP_LAYOUT)),$(DECAP_DIR)/masters.txt,$(DECAP_LAYOUT))

decap-figures: scripts/decap_figures.py scripts/decap_count.tcl
	@test -f $(DECAP_LAYOUT) || { echo "$(DECAP_LAYOUT) is missing"; exit 1; }
	@mkdir -p $(DECAP_DIR)
	@rm -f $(DECAP_DIR)/masters.txt
	$(if $(filter %.odb,$(DECAP_LAYOUT)),DECAP_DB=$(DECAP_LAYOUT) DECAP_COUNTS=$(DECAP_DIR)/masters.txt \
	  $(call run_layout,scripts/decap_count.tcl,$(DECAP_DIR)/count.log))
	python3 scripts/decap_figures.py --out $(DECAP_DIR) --jobs $(THREADS) --lef $(TECH_LEF) $(CELL_LEFS) \
	  --cells $(DECAP_CELLS) --layout $(DECAP_MASTERS)

# hand-off SDC read back on the routed block, and each timing view in place of the block, both timed by OpenSTA as
# the chip reads them; each table is measured afresh in a session of its own, so several can run with make -j
# A speed grade's hand-off SDCs are its func set and the shift set, so the shift tables serve both grades.
VIEW_SDC_RUNS := $(addprefix check-views-sdc-,$(GRADES))
VIEW_TIMING_RUNS := $(addprefix check-views-timing-,$(GRADES))
.PHONY: check-views-sdc check-views-timing $(VIEW_SDC_RUNS) $(VIEW_TIMING_RUNS)
VIEW_CHECK_DIR ?= $(VIEWS)/check
VIEW_CHECK_CORNERS := slow fast
# the hand-off SDC is resolved by this timer too, and its values are rounded to a thousandth of a picosecond; the
# tolerance was set when OpenROAD's timer resolved it with reference arrivals up to 0.4 ps apart
VIEW_SDC_TOLERANCE_PS := 0.5
# the model's tables are interpolated at the outside driver's slew and the port loads, which moves port slack by
# well under a picosecond; a few ps stays a pass
VIEW_TIMING_TOLERANCE_PS := 3
VIEW_TIMER := sta

# the grade of a hand-off SDC set or of a file named after it, none for shift, and the core period for its session
set_grade = $(filter $(GRADES),$(subst _, ,$(1)))
set_period = $(if $(call set_grade,$(1)),CORE_PERIOD_PS=$(GRADE_PERIOD_PS_$(call set_grade,$(1))))

# each set's tables in a folder of its own: the flat block under the project SDC, the set's pair and its corner SDC,
# and the timing view under the pair
VIEW_SDC_TABLES := $(foreach set,$(VIEW_SDC_SETS),$(foreach corner,$(VIEW_CHECK_CORNERS),\
  $(foreach sdc,project handoff corner,$(VIEW_CHECK_DIR)/$(set)/flat_$(sdc)_$(corner).tsv)))
VIEW_MODEL_TABLES := $(foreach set,$(VIEW_SDC_SETS),$(foreach corner,$(VIEW_CHECK_CORNERS),\
  $(VIEW_CHECK_DIR)/$(set)/view_$(corner).tsv))
table_set = $(notdir $(@D))
table_mode = $(firstword $(subst _, ,$(table_set)))
table_corner = $(lastword $(subst _, ,$(basename $(@F))))
table_sdc = $(word 2,$(subst _, ,$(basename $(@F))))
project_sdc = $(if $(filter func,$(table_mode)),$(FUNC_SDC),$(SHIFT_SDC))
handoff_sdc = $(VIEWS)/$(table_set)$(if $(filter corner,$(table_sdc)),_$(table_corner)).sdc
view_check_sdc = $(if $(filter project,$(table_sdc)),$(project_sdc),$(handoff_sdc))
view_check_lib = $(VIEWS)/$(TOP)_$(if $(filter shift,$(table_mode)),shift_)$(table_corner).lib

# measure: flat or view, the SDC, and the view's Liberty
define measure_views
@for file in $(BUILD)/final.v $(BUILD)/final.spef $(2) $(3); do \
  test -f $$file || { echo "$$file is missing"; exit 1; }; done
@mkdir -p $(@D)
@$(call set_period,$(table_set)) VIEW_CHECK_STEP=measure VIEW_CHECK_MODE=$(table_mode) \
  VIEW_CHECK_CORNER=$(table_corner) VIEW_CHECK_KIND=$(1) VIEW_CHECK_LIB=$(3) VIEW_CHECK_SDC=$(2) VIEW_CHECK_OUT=$@ \
  $(VIEW_TIMER) -no_splash -threads $(THREADS) -exit scripts/check_views.tcl > $(@:.tsv=.log) 2>&1 \
  || { tail -20 $(@:.tsv=.log); rm -f $@; exit 1; }
@if grep -E '^(Warning|Error)' $(@:.tsv=.log) | grep -v '^Warning 1212: .*timing group from output port'; then \
  echo "$(@:.tsv=.log): a warning or error in the timer session"; rm -f $@; exit 1; fi
endef

$(VIEW_SDC_TABLES): $(VIEW_CHECK_DIR)/%.tsv: scripts/check_views.tcl FORCE
	$(call measure_views,flat,$(view_check_sdc),)

$(VIEW_MODEL_TABLES): $(VIEW_CHECK_DIR)/%.tsv: scripts/check_views.tcl FORCE
	$(call measure_views,view,$(VIEWS)/$(table_set).sdc,$(view_check_lib))

check-views-sdc: $(VIEW_SDC_RUNS)
check-views-timing: $(VIEW_TIMING_RUNS)

# each grade's report names its own sets
$(VIEW_SDC_RUNS): check-views-sdc-%: $(foreach corner,$(VIEW_CHECK_CORNERS),$(foreach sdc,project handoff corner,\
  $(VIEW_CHECK_DIR)/func_%/flat_$(sdc)_$(corner).tsv $(VIEW_CHECK_DIR)/shift/flat_$(sdc)_$(corner).tsv))
	@rm -f $(VIEW_CHECK_DIR)/views_sdc_$*.rpt
	@status=0; for set in func_$* shift; do \
	  VIEW_CHECK_STEP=sdc VIEW_CHECK_SET=$$set VIEW_CHECK_MODE=$${set%%_*} VIEW_CHECK_DIR=$(VIEW_CHECK_DIR)/$$set \
	    VIEW_CORNERS='$(VIEW_CHECK_CORNERS)' tclsh scripts/check_views.tcl >> $(VIEW_CHECK_DIR)/views_sdc_$*.rpt \
	    || status=1; \
	done; cat $(VIEW_CHECK_DIR)/views_sdc_$*.rpt; exit $$status

$(VIEW_TIMING_RUNS): check-views-timing-%: $(foreach corner,$(VIEW_CHECK_CORNERS),$(foreach table,view flat_handoff,\
  $(VIEW_CHECK_DIR)/func_%/$(table)_$(corner).tsv $(VIEW_CHECK_DIR)/shift/$(table)_$(corner).tsv))
	@rm -f $(VIEW_CHECK_DIR)/views_timing_$*.rpt
	@status=0; for set in func_$* shift; do \
	  VIEW_CHECK_STEP=timing VIEW_CHECK_SET=$$set VIEW_CHECK_MODE=$${set%%_*} VIEW_CHECK_DIR=$(VIEW_CHECK_DIR)/$$set \
	    tclsh scripts/check_views.tcl >> $(VIEW_CHECK_DIR)/views_timing_$*.rpt || status=1; \
	done; cat $(VIEW_CHECK_DIR)/views_timing_$*.rpt; exit $$status

# the spare report must fail when the layout holds other groups than the settings name
.PHONY: spare-report-fails
spare-report-fails: $(BUILD)/final.odb scripts/spare_report.tcl
	@mkdir -p $(CHECKS_DIR)
	if SPARE_GROUPS=$$(($(SPARE_GROUPS) - 1)) SPARE_DB=$< SPARE_REPORT=$(CHECKS_DIR)/spares_spoiled.rpt \
	  $(call layout_status,scripts/spare_report.tcl,$(CHECKS_DIR)/spares_spoiled.log); then \
	  echo "the spare report passed a wrong group count"; exit 1; fi
	grep -E "^FAIL spares" $(CHECKS_DIR)/spares_spoiled.log
	printf '0\tspare_00_inv_1\tA\teco_unused\n' > $(CHECKS_DIR)/spares_listed.tsv
	if SPARE_CHANGES=$(CHECKS_DIR)/spares_listed.tsv SPARE_DB=$< SPARE_REPORT=$(CHECKS_DIR)/spares_listed.rpt \
	  $(call layout_status,scripts/spare_report.tcl,$(CHECKS_DIR)/spares_listed.log); then \
	  echo "the spare report passed a listed cell that is still tied"; exit 1; fi
	grep -E "^FAIL spares" $(CHECKS_DIR)/spares_listed.log

# flow and sign-off timing side by side by endpoint class at each speed grade, setup at SS and hold at FF: the routed
# block as the flow's timer reads it, one corner a session as in timing-classes, against the endpoint slacks of that
# grade's sign-off reports. Neither the block nor the reports are prerequisites, so that a copied layout never starts
# the flow. CORRELATION_SPEF may name the sign-off command's own extraction, which parts the extraction from the timer.
CORRELATION_RUNS := $(addprefix timing-correlation-,$(GRADES))
.PHONY: timing-correlation $(CORRELATION_RUNS)
CORRELATION_SESSIONS := func_slow func_fast shift_slow shift_fast
CORRELATION_SPEF ?= $(BUILD)/final.spef
correlation_dir = $(CHECKS_DIR)/$*/correlation

timing-correlation: $(CORRELATION_RUNS)

$(CORRELATION_RUNS): timing-correlation-%: scripts/timing_correlation.tcl scripts/timing_correlation.py $(FUNC_SDC) \
  $(SHIFT_SDC)
	@for file in $(BUILD)/final.odb $(CORRELATION_SPEF) $(SIGNOFF_OUT_$*)/report.json; do \
	  test -f $$file || { echo "FAIL timing_correlation $$file is missing"; exit 1; }; done
	@mkdir -p $(correlation_dir)
	@rm -f $(correlation_dir)/correlation_*.tsv $(CHECKS_DIR)/$*/timing_correlation.rpt
	@for session in $(CORRELATION_SESSIONS); do \
	  $(grade_period) CORRELATION_MODE=$${session%_*} CORRELATION_CORNER=$${session#*_} \
	    CORRELATION_DB=$(BUILD)/final.odb CORRELATION_SPEF=$(CORRELATION_SPEF) \
	    CORRELATION_OUT=$(correlation_dir)/correlation_$$session.tsv \
	    $(call run_layout,scripts/timing_correlation.tcl,$(correlation_dir)/correlation_$$session.log); \
	done
	@python3 scripts/timing_correlation.py --flow $(correlation_dir) --signoff $(SIGNOFF_OUT_$*) \
	  --modes $(sort $(foreach session,$(CORRELATION_SESSIONS),$(firstword $(subst _, ,$(session))))) \
	  --flow-source "$(BUILD)/final.odb with $(CORRELATION_SPEF), read by the flow's timer as in timing-classes" \
	  --out $(CHECKS_DIR)/$*/timing_correlation.rpt

# first-order droop of the root gate's wake step at each speed grade, with and without the decaps: the step current
# of the standard cells from the grade's idle-power report and sign-off power, the rail capacitance of the decaps, the
# cells and the grid, and the grid's resistance from the grade's static drop; an estimate, read from the files as
# they stand
WAKE_RUNS := $(addprefix wake-droop-,$(GRADES))
.PHONY: wake-droop $(WAKE_RUNS)
WAKE_DECAP ?= $(DECAP_DIR)/decap_totals.txt
wake_report = $(CHECKS_DIR)/$*/wake_droop.rpt

wake-droop: $(WAKE_RUNS)

$(WAKE_RUNS): wake-droop-%: scripts/wake_droop.py
	@mkdir -p $(CHECKS_DIR)/$*
	@python3 scripts/wake_droop.py --def $(BUILD)/final.def --tech-lef $(TECH_LEF) --spef $(BUILD)/final.spef \
	  --decap $(WAKE_DECAP) --idle-power $(VIEWS)/$(TOP)_$*_idle_power.rpt \
	  --signoff $(SIGNOFF_OUT_$*)/report.json > $(wake_report).tmp; \
	status=$$?; cat $(wake_report).tmp; \
	if [ $$status -ne 0 ]; then rm -f $(wake_report).tmp; exit 1; fi; mv $(wake_report).tmp $(wake_report)

# signal pins of the built abstract against a released one, for the integration notes
.PHONY: pin-moves
PIN_RELEASE ?= 5d3cb5b
pin-moves: $(VIEWS)/$(TOP).lef scripts/pin_moves.py
	@mkdir -p $(CHECKS_DIR)
	git show $(PIN_RELEASE):views/$(TOP).lef > $(CHECKS_DIR)/released.lef
	python3 scripts/pin_moves.py $(CHECKS_DIR)/released.lef $< | column -t
