# metal-only change on the routed and filled block, from a change file of spare-cell pins (group, instance, pin,
# net a line); CHANGE_FILE names it, and the trial file below serves the failing runs
CHANGE_FILE ?= tests/change/trial.tsv
CHANGE_BUILD ?= $(BUILD)/change
TRIAL_BUILD := $(BUILD)/change-trial
RELEASED_HASHES := flow/released.sha256
CHANGE_SCRIPTS := flow/eco_spares.tcl scripts/eco_frozen_check.py scripts/spare_report.tcl $(ECO_CHECK_HOOK)

.PHONY: change change-base change-trial change-trial-fails

# the routed block must be the released one, byte for byte, before a change is made on it
change-base: $(BUILD)/final.def $(BUILD)/final.gds scripts/base_hash.py
	@test -f $(RELEASED_HASHES) || { echo "change-base: no released hashes in $(RELEASED_HASHES)"; exit 1; }
	python3 scripts/base_hash.py check $(BUILD)/final.def $(BUILD)/final.gds < $(RELEASED_HASHES)

# reconnect the spare cells, route only the changed nets on M2 to M6 with every other net held, compare the result
# with the base (scripts/eco_frozen_check.py), then report the spares used and left
define change_layout
	@mkdir -p $(2)/reports
	cp $(BUILD)/reports/scan_chains.rpt $(2)/reports/
	ECO_BASE=$(BUILD) ECO_CHANGES=$(1) ECO_OUT=$(2) $(call run_layout,flow/eco_spares.tcl,$(2)/eco_spares.log)
	SPARE_DB=$(2)/eco.odb SPARE_REPORT=$(2)/reports/spares.rpt SPARE_CHANGES=$(1) \
	  $(call run_layout,scripts/spare_report.tcl,$(2)/spare_report.log)
endef

$(CHANGE_BUILD)/eco.odb: $(BUILD)/final.odb $(BUILD)/final.spef $(CHANGE_FILE) $(CHANGE_SCRIPTS) $(BACKEND_DEPS)
	$(MAKE) --no-print-directory change-base
	$(call change_layout,$(CHANGE_FILE),$(CHANGE_BUILD))
change: $(CHANGE_BUILD)/eco.odb

# final files of the changed block from the base flow's script
CHANGE_FINAL_FILES := $(addprefix $(CHANGE_BUILD)/final.,odb def v spef gds)
$(CHANGE_FINAL_FILES) &: $(CHANGE_BUILD)/eco.odb flow/final.tcl flow/stream_gds.py $(BACKEND_DEPS)
	BUILD=$(CHANGE_BUILD) $(call run_layout,flow/final.tcl,$(CHANGE_BUILD)/final.log)

# the trial change on whatever block the build holds, which need not be a released one
change-trial: $(BUILD)/final.odb $(BUILD)/final.spef tests/change/trial.tsv $(CHANGE_SCRIPTS)
	rm -rf $(TRIAL_BUILD)
	$(call change_layout,tests/change/trial.tsv,$(TRIAL_BUILD))
	@grep -E '^(frozen check|nets_rerouted |cells_)' $(TRIAL_BUILD)/reports/eco_spares.rpt

# each step must fail on a bad input: the base check on a changed hash, the apply step on a cell listed under
# another group, the frozen check on the trial's layout with one cell moved, and the spare report on the trial's
# file with a cell that the change left tied
TRIAL_SPOILED := $(TRIAL_BUILD)/spoiled
change-trial-fails: change-trial
	@rm -rf $(TRIAL_SPOILED) && mkdir -p $(TRIAL_SPOILED)
	@sed -E '/^[0-9a-f]/s/^./x/' $(RELEASED_HASHES) > $(TRIAL_SPOILED)/hashes.sha256 2> /dev/null \
	  || printf 'x%063d  def\nx%063d  gds\n' 0 0 > $(TRIAL_SPOILED)/hashes.sha256
	@if python3 scripts/base_hash.py check $(BUILD)/final.def $(BUILD)/final.gds < $(TRIAL_SPOILED)/hashes.sha256; then \
	  echo "change-trial-fails: the base check passed a changed hash"; exit 1; fi
	@if ECO_BASE=$(BUILD) ECO_CHANGES=tests/change/trial_wrong_group.tsv ECO_OUT=$(TRIAL_SPOILED)/group \
	  $(call layout_status,flow/eco_spares.tcl,$(TRIAL_SPOILED)/group.log); then \
	  echo "change-trial-fails: the apply step took a cell listed under another group"; exit 1; fi
	@grep -m 1 'is not a cell of spare group' $(TRIAL_SPOILED)/group.log
	@awk '!moved && /^ *- spare_00_inv_3 / {sub(/\( [0-9]+ /, "( 1 "); moved = 1} {print}' $(TRIAL_BUILD)/eco.def \
	  > $(TRIAL_SPOILED)/moved.def
	@! cmp -s $(TRIAL_BUILD)/eco.def $(TRIAL_SPOILED)/moved.def \
	  || { echo "change-trial-fails: the cell move found nothing"; exit 1; }
	@if python3 scripts/eco_frozen_check.py $(BUILD)/final.def $(TRIAL_SPOILED)/moved.def \
	  --report $(TRIAL_SPOILED)/frozen.rpt > $(TRIAL_SPOILED)/frozen.log 2>&1; then \
	  echo "change-trial-fails: the frozen check passed a moved cell"; exit 1; fi
	@grep -m 1 'frozen check FAIL' $(TRIAL_SPOILED)/frozen.log
	@{ cat tests/change/trial.tsv; printf '0\tspare_00_nand2_1\tA\teco_unused\n'; } > $(TRIAL_SPOILED)/tied.tsv
	@if SPARE_DB=$(TRIAL_BUILD)/eco.odb SPARE_REPORT=$(TRIAL_SPOILED)/spares.rpt SPARE_CHANGES=$(TRIAL_SPOILED)/tied.tsv \
	  $(call layout_status,scripts/spare_report.tcl,$(TRIAL_SPOILED)/spares.log); then \
	  echo "change-trial-fails: the spare report passed a listed cell that is still tied"; exit 1; fi
	@grep -m 1 '^FAIL spares' $(TRIAL_SPOILED)/spares.log
	@echo "change-trial-fails: the base check, the apply step, the frozen check and the spare report each fail on their bad input"

# after a release run, the hashes of its DEF and GDS for the base check of the next change
.PHONY: released-hashes
released-hashes: $(BUILD)/final.def $(BUILD)/final.gds scripts/base_hash.py
	{ echo "# $(TOP) as routed and filled by the release run on $$(git rev-parse --short HEAD): final.def, and final.gds with its record dates cleared; written by make released-hashes"; \
	  python3 scripts/base_hash.py show $(BUILD)/final.def $(BUILD)/final.gds; } > $(RELEASED_HASHES)
	cat $(RELEASED_HASHES)
