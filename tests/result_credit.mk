# the result path's credit, with SymbiYosys, from the repository root. Beats are issued only under the credit and
# a cycle after it, as the value aligner issues them, and reach the result path eight cycles later with free row
# counts, as the lanes and the reducer deliver them (make result-source-proof).
CREDIT_DIR ?= build/result_credit
CREDIT_SBY := tests/formal/result_credit.sby
CREDIT_INPUTS := $(CREDIT_SBY) tests/formal/npe_result_credit_check.sv tests/formal/fakeram_256x64_free.sv
CREDIT_TASKS := buffers pages space cover

.PHONY: result-credit-proof result-credit-proof-fails

# $(1) the folder, $(2) the sby file, $(3) the task; sets status to PASS, FAIL or the word that sby left
run_credit_sby = sby -f -d $(1)/$(3) $(2) $(3) > $(1)/$(3).log 2>&1; \
  grep -E 'summary: +(engine|  )|DONE' $(1)/$(3).log || true; \
  status=$$(cut -d ' ' -f 1 $(1)/$(3)/status 2> /dev/null); status=$${status:-ERROR}

# the slot debt alone keeps every packer buffer free before it is filled again and stays within one half word of
# its limit (property directed); the slot debt with the page count keeps a free descriptor for every page
# (induction over lemmas of the page count); the space count keeps the FIFO within its 256 words (induction over
# lemmas that account for the count exactly, about 22 minutes); the cover run shows the debt one past its limit,
# four buffers in use and eight pages held
result-credit-proof: $(CREDIT_INPUTS) $(RTL_FILES)
	@mkdir -p $(CREDIT_DIR)
	@failed=0; \
	for task in $(CREDIT_TASKS); do \
	  $(call run_credit_sby,$(CREDIT_DIR),$(CREDIT_SBY),$$task); \
	  if [ "$$status" = PASS ]; then \
	    echo "result-credit-proof $$task: PASS"; \
	  else \
	    echo "result-credit-proof $$task: $$status, see $(CREDIT_DIR)/$$task.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# the same checks on spoiled copies, each of which must give a counterexample at its own assertion: a debt limit
# of four half words overruns a packer buffer, the page count that keeps no descriptor for the beat in flight
# overruns a descriptor (a bounded run without the page lemmas, so that the drain's assertion fails first), and a
# space term without its margin of 24 results overruns the FIFO (a bounded run of the quickest fill, at the FIFO
# words assertion)
CREDIT_SPOIL_DIR := $(CREDIT_DIR)/spoiled
CREDIT_CHECK := tests/formal/npe_result_credit_check.sv
result-credit-proof-fails: $(CREDIT_INPUTS) $(RTL_FILES)
	@rm -rf $(CREDIT_SPOIL_DIR) && mkdir -p $(CREDIT_SPOIL_DIR)/buffers $(CREDIT_SPOIL_DIR)/pages $(CREDIT_SPOIL_DIR)/space
	@sed "s/^  localparam logic \[2:0\] DEBT_LIMIT = 3'd2;$$/  localparam logic [2:0] DEBT_LIMIT = 3'd4;/" \
	  rtl/npe_result_path.sv > $(CREDIT_SPOIL_DIR)/buffers/npe_result_path.sv
	@sed "s/(pages_needed < 4'(PAGES))/(pages_needed <= 4'(PAGES))/" \
	  rtl/npe_result_path.sv > $(CREDIT_SPOIL_DIR)/pages/npe_result_path.sv
	@sed "s/13'(SPACE - 24)/13'(SPACE)/" rtl/npe_result_path.sv > $(CREDIT_SPOIL_DIR)/space/npe_result_path.sv
	@words_line=$$(grep -n "assert (fifo_words <= 9'd256);" $(CREDIT_CHECK) | cut -d : -f 1); \
	if [ $$(echo $$words_line | wc -w) -ne 1 ]; then \
	  echo "result-credit-proof-fails: no single FIFO words assertion in $(CREDIT_CHECK)"; exit 1; fi; \
	failed=0; \
	for run in buffers,buffers,npe_packer.sv pages,pages_bmc,npe_result_drain.sv \
	  space,space_bmc,npe_result_credit_check.sv:$$words_line; do \
	  spoil=$${run%%,*}; task=$${run#*,}; task=$${task%%,*}; check=$${run##*,}; folder=$(CREDIT_SPOIL_DIR)/$$spoil; \
	  if cmp -s rtl/npe_result_path.sv $$folder/npe_result_path.sv; then \
	    echo "result-credit-proof-fails: the $$spoil spoil found nothing"; exit 1; fi; \
	  sed "s#^rtl/npe_result_path.sv\$$#$$folder/npe_result_path.sv#" $(CREDIT_SBY) > $$folder/result_credit.sby; \
	  grep -q "^$$folder/npe_result_path.sv\$$" $$folder/result_credit.sby \
	    || { echo "result-credit-proof-fails: the $$spoil copy is not in its sby file"; exit 1; }; \
	  $(call run_credit_sby,$$folder,$$folder/result_credit.sby,$$task); \
	  if [ "$$status" = FAIL ] && grep -Eq "failed assertion .* at $$check[:.]" $$folder/$$task.log; then \
	    echo "result-credit-proof-fails: the $$spoil check fails at $$check on the spoiled copy, as it must"; \
	  else \
	    echo "result-credit-proof-fails: no counterexample at $$check for $$spoil ($$status), see $$folder/$$task.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
