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
