# crossing test at the 1.2 GHz grade
.PHONY: sim-crossing-grade sim-crossing-grade-fails

TESTS_DIR ?= build/tests
CROSSING_GRADE_DIR := $(TESTS_DIR)/crossing-grade
CROSSING_GRADE_FILES := $(wildcard tb/models/*.v) tb/npe_model_pkg.sv tests/crossing/npe_crossing_grade_tb.sv

# plusargs for a single run, such as +late_edges=5 or +period_ns=1.0
CROSSING_GRADE_ARGS ?=

sim-crossing-grade: $(RTL_FILES) $(CROSSING_GRADE_FILES)
	@mkdir -p $(CROSSING_GRADE_DIR)
	@printf '%s\n' $(RTL_FILES) $(CROSSING_GRADE_FILES) $(CROSSING_GRADE_ARGS) > $(CROSSING_GRADE_DIR)/files.f
	@if $(call run_four_state,$(CROSSING_GRADE_DIR)/files.f,npe_crossing_grade_tb,$(CROSSING_GRADE_DIR)/sim.log) \
	    && grep -qx 'CROSSING GRADE PASS' $(CROSSING_GRADE_DIR)/sim.log; then \
	  grep '^crossing-grade' $(CROSSING_GRADE_DIR)/sim.log; echo "sim-crossing-grade: PASS"; \
	else \
	  grep -m 10 -E '^(error|%error|CROSSING GRADE|crossing-grade)' -i $(CROSSING_GRADE_DIR)/sim.log || true; \
	  echo "sim-crossing-grade: FAIL, see $(CROSSING_GRADE_DIR)/sim.log"; exit 1; \
	fi

# spoiled copies, each of which the test must fail
CROSSING_SPOILED := $(TESTS_DIR)/crossing-grade-spoiled
CROSSING_GRADE_SPOILS := request_clear first_transfer core_stretch

# request synchronizer never cleared (mutant 28 of the sign-off draw), which only the late part can show
request_clear_FILE := rtl/npe_control.sv
request_clear_SED := s/^    \.clear    (core_reset | ~fabric_up_core),$$/    .clear    (1'b0),/

# transfers ignored until the fabric's stretch ends, so the one in the first cycle after hresetn rises is lost
first_transfer_FILE := rtl/npe_ahb_subordinate.sv
first_transfer_SED := s/^\(  assign accept = .* & ahb_hready\);$$/\1 \& ~fabric_reset;/

# a core stretch of two cycles, over before the fabric drops its toggle, so a pending access is replayed
core_stretch_FILE := rtl/npe_clock_reset.sv
core_stretch_SED := s/^    \.CYCLES (12)$$/    .CYCLES (2)/

define crossing_grade_spoil
	@rm -rf $(CROSSING_SPOILED)/$(1) && mkdir -p $(CROSSING_SPOILED)/$(1)
	@sed "$($(1)_SED)" $($(1)_FILE) > $(CROSSING_SPOILED)/$(1)/$(notdir $($(1)_FILE))
	@! cmp -s $($(1)_FILE) $(CROSSING_SPOILED)/$(1)/$(notdir $($(1)_FILE)) \
	  || { echo "sim-crossing-grade-fails: the spoil $(1) found nothing"; exit 1; }
	@printf '%s\n' $(filter-out $($(1)_FILE),$(RTL_FILES)) $(CROSSING_SPOILED)/$(1)/$(notdir $($(1)_FILE)) \
	  $(CROSSING_GRADE_FILES) > $(CROSSING_SPOILED)/$(1)/files.f
	@$(call run_four_state,$(CROSSING_SPOILED)/$(1)/files.f,npe_crossing_grade_tb,$(CROSSING_SPOILED)/$(1)/sim.log) || true
	@grep -qE '^CROSSING GRADE (PASS|FAIL)' $(CROSSING_SPOILED)/$(1)/sim.log \
	  || { echo "sim-crossing-grade-fails: no verdict on $(1), see $(CROSSING_SPOILED)/$(1)/sim.log"; exit 1; }
	@if grep -qx 'CROSSING GRADE PASS' $(CROSSING_SPOILED)/$(1)/sim.log; then \
	  echo "sim-crossing-grade-fails: the test passed the spoiled copy $(1)"; exit 1; fi
	@echo "$(1):"; grep -m 3 '^CROSSING GRADE ERROR' $(CROSSING_SPOILED)/$(1)/sim.log || true
	@grep '^crossing-grade' $(CROSSING_SPOILED)/$(1)/sim.log

endef

sim-crossing-grade-fails: $(RTL_FILES) $(CROSSING_GRADE_FILES)
	$(foreach spoil,$(CROSSING_GRADE_SPOILS),$(call crossing_grade_spoil,$(spoil)))
	@echo "sim-crossing-grade-fails: the test fails on each of the $(words $(CROSSING_GRADE_SPOILS)) spoiled copies," \
	  "as it must"
