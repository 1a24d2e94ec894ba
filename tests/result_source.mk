# the source that result-credit-proof assumes, with SymbiYosys, from the repository root. The value aligner issues a
# beat only in the cycle after the credit, and the lanes and the reducer deliver exactly one row beat, with the
# issue's last flag, eight cycles after every issue. Every input of the level path is free after reset.
SOURCE_DIR ?= build/result_source
SOURCE_SBY := tests/formal/result_source.sby
SOURCE_INPUTS := $(SOURCE_SBY) tests/formal/npe_result_source_check.sv tests/formal/fakeram_256x64_free.sv
SOURCE_TASKS := prove cover

.PHONY: result-source-proof result-source-proof-fails

# $(1) the folder, $(2) the sby file, $(3) the task; sets status to PASS, FAIL or the word that sby left
run_source_sby = sby -f -d $(1)/$(3) $(2) $(3) > $(1)/$(3).log 2>&1; \
  grep -E 'summary: +(engine|  )|DONE' $(1)/$(3).log || true; \
  status=$$(cut -d ' ' -f 1 $(1)/$(3)/status 2> /dev/null); status=$${status:-ERROR}

# the cover run shows full, empty and back-to-back row beats
result-source-proof: $(SOURCE_INPUTS) $(RTL_FILES)
	@mkdir -p $(SOURCE_DIR)
	@failed=0; \
	for task in $(SOURCE_TASKS); do \
	  $(call run_source_sby,$(SOURCE_DIR),$(SOURCE_SBY),$$task); \
	  if [ "$$status" = PASS ]; then \
	    echo "result-source-proof $$task: PASS"; \
	  else \
	    echo "result-source-proof $$task: $$status, see $(SOURCE_DIR)/$$task.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# the proof on spoiled copies of the RTL, each of which must give a counterexample at its own assertion: a fifth
# lane stage delays every row beat by a cycle, an aligner that ignores the credit issues without it, an aligner that
# raises issue_last from the head beat alone raises it without an issue, and a reducer that takes the last flag a
# stage early puts it on the wrong row beat
SOURCE_SPOIL_DIR := $(SOURCE_DIR)/spoiled
SOURCE_SPOILS := lanes:npe_lane_array.sv:rows_on_time credit:npe_value_aligner.sv:issue_under_credit \
  flag:npe_value_aligner.sv:last_with_issue last:npe_reduce_local.sv:rows_last_carried
result-source-proof-fails: $(SOURCE_INPUTS) $(RTL_FILES)
	@rm -rf $(SOURCE_SPOIL_DIR) && mkdir -p $(addprefix $(SOURCE_SPOIL_DIR)/,lanes credit flag last)
	@sed 's/^  localparam int LATENCY = 4;$$/  localparam int LATENCY = 5;/' \
	  rtl/npe_lane_array.sv > $(SOURCE_SPOIL_DIR)/lanes/npe_lane_array.sv
	@sed 's/head_loaded && credit && !bitmap_take/head_loaded \&\& !bitmap_take/' \
	  rtl/npe_value_aligner.sv > $(SOURCE_SPOIL_DIR)/credit/npe_value_aligner.sv
	@sed 's/^      issue_last <= issue_now && head_last;$$/      issue_last <= head_last;/' \
	  rtl/npe_value_aligner.sv > $(SOURCE_SPOIL_DIR)/flag/npe_value_aligner.sv
	@sed 's/^  assign beat_last = summary_info.last;$$/  assign beat_last = upper_info.last;/' \
	  rtl/npe_reduce_local.sv > $(SOURCE_SPOIL_DIR)/last/npe_reduce_local.sv
	@failed=0; \
	for run in $(SOURCE_SPOILS); do \
	  spoil=$${run%%:*}; file=$${run#*:}; file=$${file%%:*}; check=$${run##*:}; folder=$(SOURCE_SPOIL_DIR)/$$spoil; \
	  if cmp -s rtl/$$file $$folder/$$file; then \
	    echo "result-source-proof-fails: the $$spoil spoil found nothing"; exit 1; fi; \
	  sed "s#^rtl/$$file\$$#$$folder/$$file#" $(SOURCE_SBY) > $$folder/result_source.sby; \
	  grep -q "^$$folder/$$file\$$" $$folder/result_source.sby \
	    || { echo "result-source-proof-fails: the $$spoil copy is not in its sby file"; exit 1; }; \
	  $(call run_source_sby,$$folder,$$folder/result_source.sby,prove); \
	  if [ "$$status" = FAIL ] && grep -q "failed assertion npe_result_source_check\.$$check at" $$folder/prove.log; then \
	    echo "result-source-proof-fails: the $$spoil copy fails at $$check, as it must"; \
	  else \
	    echo "result-source-proof-fails: no counterexample at $$check for $$spoil ($$status), see $$folder/prove.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
