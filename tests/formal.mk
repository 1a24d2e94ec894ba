# proofs with SymbiYosys, from the repository root
FORMAL_DIR ?= build/formal
FORMAL_SBY := tests/formal/slot_order.sby
STRETCH_SBY := tests/formal/reset_stretch.sby
FORMAL_INPUTS := $(FORMAL_SBY) tests/formal/npe_slot_order_check.sv tests/formal/fakeram_256x64_free.sv $(STRETCH_SBY) \
  tests/formal/npe_reset_stretch_check.sv

.PHONY: formal formal-fails

# no beat reaches the reducer with a live slot after a dead one, proved for every input from reset; the cover run
# shows that full, partial and flush beats reach it at all
# the reset stretch never reaches its last count once released, in the core (12 cycles) and fabric (4 cycles)
# instances, so its ending output does not need the released term (mutant 21 of the sign-off draw); the cover runs
# show the stretch ending and staying released
FORMAL_RUNS := slot_order:prove slot_order:cover reset_stretch:core_prove reset_stretch:core_cover \
  reset_stretch:fabric_prove reset_stretch:fabric_cover
formal: $(FORMAL_INPUTS) $(RTL_FILES)
	@mkdir -p $(FORMAL_DIR)
	@status=0; \
	for run in $(FORMAL_RUNS); do \
	  sby_file=tests/formal/$${run%%:*}.sby; task=$${run##*:}; name=$${run%%:*}_$$task; \
	  sby -f -d $(FORMAL_DIR)/$$name $$sby_file $$task > $(FORMAL_DIR)/$$name.log 2>&1; \
	  grep -E 'summary: +(engine|  )|DONE' $(FORMAL_DIR)/$$name.log || true; \
	  if grep -q '^PASS' $(FORMAL_DIR)/$$name/status 2> /dev/null; then \
	    echo "formal $$name: PASS"; \
	  else \
	    echo "formal $$name: FAIL, see $(FORMAL_DIR)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# the same proof on a copy of the level reader that numbers the valid slots of a short beat from slot 7 down, which
# must give a counterexample
FORMAL_SPOIL_DIR := $(FORMAL_DIR)/spoiled
formal-fails: $(FORMAL_INPUTS) $(RTL_FILES)
	@rm -rf $(FORMAL_SPOIL_DIR) && mkdir -p $(FORMAL_SPOIL_DIR)
	@sed 's/k\[2:0\] <= tag_c.count;/3'"'"'d7 - k[2:0] <= tag_c.count;/' rtl/npe_level_reader.sv \
	  > $(FORMAL_SPOIL_DIR)/npe_level_reader.sv
	@! cmp -s rtl/npe_level_reader.sv $(FORMAL_SPOIL_DIR)/npe_level_reader.sv \
	  || { echo "formal-fails: the spoil found nothing"; exit 1; }
	@sed 's#^rtl/npe_level_reader.sv$$#$(FORMAL_SPOIL_DIR)/npe_level_reader.sv#' $(FORMAL_SBY) \
	  > $(FORMAL_SPOIL_DIR)/slot_order.sby
	@sby -f -d $(FORMAL_SPOIL_DIR)/prove $(FORMAL_SPOIL_DIR)/slot_order.sby prove \
	  > $(FORMAL_SPOIL_DIR)/prove.log 2>&1 || true
	@grep -E 'summary: +(engine|  )|DONE' $(FORMAL_SPOIL_DIR)/prove.log || true
	@if grep -q '^FAIL' $(FORMAL_SPOIL_DIR)/prove/status 2> /dev/null; then \
	  echo "formal-fails: the proof fails on the spoiled reader, as it must"; \
	else \
	  echo "formal-fails: no counterexample on the spoiled reader, see $(FORMAL_SPOIL_DIR)/prove.log"; exit 1; \
	fi

# and the stretch proofs on a copy whose count runs on after release and wraps to the last count, which must give
# a counterexample in both instances
	@sed -e 's/end else if (!released) begin/end else begin/' -e 's/released <= ending;/released <= released || ending;/' \
	  rtl/npe_reset_stretch.sv > $(FORMAL_SPOIL_DIR)/npe_reset_stretch.sv
	@grep -q '^    end else begin$$' $(FORMAL_SPOIL_DIR)/npe_reset_stretch.sv \
	  && grep -q 'released <= released || ending;' $(FORMAL_SPOIL_DIR)/npe_reset_stretch.sv \
	  || { echo "formal-fails: the stretch spoil found nothing"; exit 1; }
	@sed 's#^rtl/npe_reset_stretch.sv$$#$(FORMAL_SPOIL_DIR)/npe_reset_stretch.sv#' $(STRETCH_SBY) \
	  > $(FORMAL_SPOIL_DIR)/reset_stretch.sby
	@status=0; \
	for task in core_prove fabric_prove; do \
	  sby -f -d $(FORMAL_SPOIL_DIR)/$$task $(FORMAL_SPOIL_DIR)/reset_stretch.sby $$task \
	    > $(FORMAL_SPOIL_DIR)/$$task.log 2>&1 || true; \
	  grep -E 'summary: +(engine|  )|DONE' $(FORMAL_SPOIL_DIR)/$$task.log || true; \
	  if grep -q '^FAIL' $(FORMAL_SPOIL_DIR)/$$task/status 2> /dev/null; then \
	    echo "formal-fails: the $$task proof fails on the spoiled stretch, as it must"; \
	  else \
	    echo "formal-fails: no counterexample on the spoiled stretch in $$task, see $(FORMAL_SPOIL_DIR)/$$task.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# unit benches in Verilator, each against a model of its unit
UNIT_DIR ?= build/unit
UNIT_SEEDS ?= 1 2 3
UNIT_JOBS ?= 2
ALIGNER_SOURCES := rtl/npe_pkg.sv rtl/npe_value_window.sv rtl/npe_expand_crossbar.sv rtl/npe_value_aligner.sv \
  tests/unit/npe_value_aligner_tb.sv
REDUCER_RTL := rtl/npe_pkg.sv rtl/npe_reduce_local.sv rtl/npe_reduce_carry.sv rtl/npe_reducer.sv
REDUCER_BENCH := tb/npe_model_pkg.sv tests/unit/npe_reducer_tb.sv

# $(1) the bench top, $(2) the build folder, $(3) the sources
build_unit = mkdir -p $(2) && verilator --binary --timing -j $(UNIT_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style --top-module $(1) --Mdir $(2)/obj -o bench $(3) > $(2)/build.log 2>&1 \
  || { tail -20 $(2)/build.log; echo "$(2): build failed"; exit 1; }

# $(1) the build folder; a run passes on exit 0 with BENCH PASS as its last line and no error
run_unit = passed=0; failed=0; \
  for seed in $(UNIT_SEEDS); do \
    log=$(1)/seed$$seed.log; \
    status=0; timeout 120 $(1)/obj/bench +seed=$$seed > $$log 2>&1 || status=$$?; \
    last=$$(grep -v -E '^\s*$$|^- ' $$log | tail -1); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $$log; then \
      passed=$$((passed + 1)); \
    else \
      grep -m 3 -E '%Error|BENCH FAIL' $$log; failed=$$((failed + 1)); \
    fi; \
  done; \
  grep -h '^UNIT' $(1)/seed*.log

.PHONY: aligner-unit reducer-unit reducer-unit-fails

# every valid and every present mask of the eight slots, with random values, random gaps and flush beats
aligner-unit: $(ALIGNER_SOURCES)
	@$(call build_unit,npe_value_aligner_tb,$(UNIT_DIR)/aligner,$(ALIGNER_SOURCES))
	@$(call run_unit,$(UNIT_DIR)/aligner); \
	echo "aligner-unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# every slot mask of a beat, live slots after dead ones included, in pages of interleaved columns
reducer-unit: $(REDUCER_RTL) $(REDUCER_BENCH)
	@$(call build_unit,npe_reducer_tb,$(UNIT_DIR)/reducer,$(REDUCER_RTL) $(REDUCER_BENCH))
	@$(call run_unit,$(UNIT_DIR)/reducer); \
	echo "reducer-unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# the same bench on a copy of the reducer in which slot 4, when it is the first live slot of a beat, has its
# repetition level taken as 0 while a row is open instead of while none is (mutant 31 of the sign-off draw); every
# seed must fail
REDUCER_MUTANT_DIR := $(UNIT_DIR)/reducer-mutant
REDUCER_MUTANT_RTL := $(subst rtl/npe_reduce_local.sv,$(REDUCER_MUTANT_DIR)/npe_reduce_local.sv,$(REDUCER_RTL))
reducer-unit-fails: $(REDUCER_RTL) $(REDUCER_BENCH)
	@rm -rf $(REDUCER_MUTANT_DIR) && mkdir -p $(REDUCER_MUTANT_DIR)
	@sed 's/if (slot_live\[i\] && !seen && !open_now)/if (slot_live[i] \&\& !seen \&\& (i == 4 ? open_now : !open_now))/' \
	  rtl/npe_reduce_local.sv > $(REDUCER_MUTANT_DIR)/npe_reduce_local.sv
	@! cmp -s rtl/npe_reduce_local.sv $(REDUCER_MUTANT_DIR)/npe_reduce_local.sv \
	  || { echo "reducer-unit-fails: the mutant found nothing to change"; exit 1; }
	@$(call build_unit,npe_reducer_tb,$(REDUCER_MUTANT_DIR),$(REDUCER_MUTANT_RTL) $(REDUCER_BENCH))
	@$(call run_unit,$(REDUCER_MUTANT_DIR)) || true; \
	echo "reducer-unit-fails: $$failed of $$((passed + failed)) runs fail on the mutant"; \
	if [ $$passed -ne 0 ] || [ $$failed -eq 0 ]; then \
	  echo "reducer-unit-fails: the bench passed a mutated reducer"; exit 1; \
	fi

# checks with sight of the inside for the ERRORS bits and COUNT_LIMIT, outside CI
INSIDE_DIR ?= build/inside
STICKY_SBY := tests/formal/errors_sticky.sby
REDUCER_SBY := tests/formal/count_limit_reducer.sby
INSIDE_INPUTS := $(STICKY_SBY) tests/formal/npe_errors_sticky_check.sv $(REDUCER_SBY) \
  tests/formal/npe_count_limit_reducer_check.sv tests/unit/npe_count_limit_check.sv
LIMIT_BENCH := tb/npe_model_pkg.sv tb/npe_stim_pkg.sv tb/tulle_npe_tb.sv

# A count of 0xFFFE takes 8,191 beats, beyond any cover depth, so the reducer is also proved and covered on a copy
# of the package whose saturated count is 14.
SMALL_DIR := $(INSIDE_DIR)/small
small_package = mkdir -p $(1) \
  && sed "s/^\( *localparam logic \[15:0\] COUNT_MAX = \)16'hFFFE;$$/\116'h000E;/" rtl/npe_pkg.sv > $(1)/npe_pkg.sv \
  && ! cmp -s rtl/npe_pkg.sv $(1)/npe_pkg.sv \
  && sed "s\#^rtl/npe_pkg.sv\$$\#$(1)/npe_pkg.sv\#" $(REDUCER_SBY) > $(1)/count_limit_reducer.sby \
  || { echo "$(1): no saturated count in the package"; exit 1; }

# $(1) the run's name, $(2) the sby file, $(3) the task; sets passed to 1 on a PASS status
run_sby = sby -f -d $(INSIDE_DIR)/$(1) $(2) $(3) > $(INSIDE_DIR)/$(1).log 2>&1; \
  grep -E 'summary: +(engine|  )|DONE' $(INSIDE_DIR)/$(1).log || true; \
  passed=0; grep -q '^PASS' $(INSIDE_DIR)/$(1)/status 2> /dev/null && passed=1

# $(1) the build folder, $(2) the RTL files; the sign-off bench with the checker bound into the design
# The C++ is compiled without optimization because the bench takes minutes to build with it and seconds to run
# without it.
build_limit = mkdir -p $(1) && verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module tulle_npe_tb --Mdir $(1)/obj -o bench \
  $(2) $(wildcard tb/models/*.v) $(LIMIT_BENCH) tests/unit/npe_count_limit_check.sv > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; echo "$(1): build failed"; exit 1; }

# $(1) the build folder; sets bench and check to pass, fail or none
run_limit = status=0; timeout 300 $(1)/obj/bench +test=count_limit +period_ns=1.0 > $(1)/run.log 2>&1 || status=$$?; \
  grep -h -E '^(count limit check: [0-9]|COUNT LIMIT CHECK)' $(1)/run.log || true; \
  bench=fail; \
  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(1)/run.log && ! grep -q -E 'BENCH FAIL|%Error' $(1)/run.log; then \
    bench=pass; fi; \
  check=none; \
  if grep -qx 'COUNT LIMIT CHECK PASS' $(1)/run.log; then check=pass; fi; \
  if grep -q '^COUNT LIMIT CHECK FAIL' $(1)/run.log; then check=fail; fi

.PHONY: inside-checks inside-checks-fails

# ERRORS bits kept by a set in the cycle of a clear; COUNT_LIMIT set no later than the FIFO write of its row
inside-checks: $(INSIDE_INPUTS) $(RTL_FILES) $(LIMIT_BENCH)
	@mkdir -p $(INSIDE_DIR)
	@$(call small_package,$(SMALL_DIR))
	@status=0; \
	for run in $(STICKY_SBY):prove:errors_sticky_prove $(STICKY_SBY):cover:errors_sticky_cover \
	    $(REDUCER_SBY):prove:count_limit_reducer_prove $(SMALL_DIR)/count_limit_reducer.sby:prove:small_reducer_prove \
	    $(SMALL_DIR)/count_limit_reducer.sby:cover:small_reducer_cover; do \
	  sby_file=$${run%%:*}; name=$${run##*:}; task=$${run#*:}; task=$${task%%:*}; \
	  $(call run_sby,$$name,$$sby_file,$$task); \
	  if [ $$passed -eq 1 ]; then \
	    echo "inside-checks $$name: PASS"; \
	  else \
	    echo "inside-checks $$name: FAIL, see $(INSIDE_DIR)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status
	@$(call build_limit,$(INSIDE_DIR)/count_limit,$(RTL_FILES))
	@$(call run_limit,$(INSIDE_DIR)/count_limit); \
	if [ $$bench = pass ] && [ $$check = pass ]; then \
	  echo "inside-checks count_limit: PASS"; \
	else \
	  grep -m 5 -E '%Error|BENCH FAIL' $(INSIDE_DIR)/count_limit/run.log; \
	  echo "inside-checks count_limit: FAIL (bench $$bench, check $$check), see $(INSIDE_DIR)/count_limit/run.log"; \
	  exit 1; \
	fi

INSIDE_SPOIL_DIR := $(INSIDE_DIR)/spoiled
LATE_CARRY := $(INSIDE_SPOIL_DIR)/late/npe_reduce_carry.sv

# the same checks on copies where one bit's clear wins over its set, and where the count-limit set is three edges late
inside-checks-fails: $(INSIDE_INPUTS) $(RTL_FILES) $(LIMIT_BENCH)
	@rm -rf $(INSIDE_SPOIL_DIR) && mkdir -p $(INSIDE_SPOIL_DIR)/late
	@status=0; \
	for bit in 0 1 2 3 4 5; do \
	  folder=$(INSIDE_SPOIL_DIR)/sticky_bit$$bit; mkdir -p $$folder; \
	  sed 's/^\( *\)| \({err_count_limit, .*, err_underrun}\);$$/\1| (\2 \& ~(error_clear \& (1 << '$$bit')));/' \
	    rtl/npe_config_regs.sv > $$folder/npe_config_regs.sv; \
	  if cmp -s rtl/npe_config_regs.sv $$folder/npe_config_regs.sv; then \
	    echo "inside-checks-fails: the spoil of bit $$bit found nothing"; status=1; continue; fi; \
	  sed "s#^rtl/npe_config_regs.sv\$$#$$folder/npe_config_regs.sv#" $(STICKY_SBY) > $$folder/errors_sticky.sby; \
	  $(call run_sby,spoiled/sticky_bit$$bit/prove,$$folder/errors_sticky.sby,prove); \
	  if grep -q '^FAIL' $$folder/prove/status 2> /dev/null \
	      && grep -q "failed assertion npe_errors_sticky_check.\\\\g_bit\[$$bit\].sticky " $$folder/prove.log; then \
	    echo "inside-checks-fails: the proof fails on bit $$bit when its clear wins, as it must"; \
	  else \
	    echo "inside-checks-fails: no counterexample for bit $$bit, see $$folder/prove.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# The count-limit set is delayed three edges, which puts it one edge after the earliest FIFO write.
	@sed -e 's/^  \/\/ count limit$$/&\n  logic [2:0] count_limit_late;/' \
	  -e 's/^    count_limit <= beat_valid/    count_limit_late <= {count_limit_late[1:0], beat_valid/' \
	  -e 's/^\( *&& sum_count == COUNT_MAX\);$$/\1};\n    count_limit <= count_limit_late[2];/' \
	  rtl/npe_reduce_carry.sv > $(LATE_CARRY)
	@grep -q 'logic \[2:0\] count_limit_late;' $(LATE_CARRY) \
	  && grep -q 'count_limit <= count_limit_late\[2\];' $(LATE_CARRY) \
	  || { echo "inside-checks-fails: the count-limit spoil found nothing"; exit 1; }
	@$(call small_package,$(INSIDE_SPOIL_DIR)/late)
	@sed -i "s#^rtl/npe_reduce_carry.sv\$$#$(LATE_CARRY)#" $(INSIDE_SPOIL_DIR)/late/count_limit_reducer.sby
	@$(call run_sby,spoiled/late/prove,$(INSIDE_SPOIL_DIR)/late/count_limit_reducer.sby,prove); \
	if grep -q '^FAIL' $(INSIDE_SPOIL_DIR)/late/prove/status 2> /dev/null \
	    && grep -q 'failed assertion .*\.set_with_result ' $(INSIDE_SPOIL_DIR)/late/prove.log; then \
	  echo "inside-checks-fails: the reducer proof fails on the late set, as it must"; \
	else \
	  echo "inside-checks-fails: no counterexample on the late set, see $(INSIDE_SPOIL_DIR)/late/prove.log"; exit 1; \
	fi
	@$(call build_limit,$(INSIDE_SPOIL_DIR)/late,$(subst rtl/npe_reduce_carry.sv,$(LATE_CARRY),$(RTL_FILES)))
	@$(call run_limit,$(INSIDE_SPOIL_DIR)/late); \
	if [ $$check = fail ] && grep -q '^COUNT LIMIT CHECK ERROR: result taken' $(INSIDE_SPOIL_DIR)/late/run.log; then \
	  echo "inside-checks-fails: the count-limit check fails on the late set, as it must (bench alone: $$bench)"; \
	else \
	  echo "inside-checks-fails: the count-limit check passed a late set (check $$check)," \
	    "see $(INSIDE_SPOIL_DIR)/late/run.log"; \
	  exit 1; \
	fi
