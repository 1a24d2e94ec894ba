# the port-input changes of release 1.4 against release 1.3, with SymbiYosys, from the repository root
RTL_CHANGE_DIR ?= build/rtl_change
RTL_CHANGE_RELEASE := 756ce4d
RTL_CHANGE_SBY := tests/formal/rtl_change.sby
RTL_CHANGE_INPUTS := $(RTL_CHANGE_SBY) tests/formal/npe_value_window_change_check.sv tests/formal/result_path_mends.patch \
  tests/formal/npe_result_drain_change_check.sv tests/formal/npe_result_path_change_check.sv \
  tests/formal/fakeram_256x64_free.sv
RTL_CHANGE_TASKS := value_window result_drain result_path

.PHONY: rtl-change-proof rtl-change-proof-fails

# $(1) the folder; the released value window, drain and result path, renamed so that they can stand beside the
# present ones. The released result path takes the credit mends of release 1.4 (tests/formal/result_path_mends.patch):
# a descriptor kept for the beat that issues while the credit is formed, and no slot refund from the packer.
released_rtl = mkdir -p $(1) \
  && git show $(RTL_CHANGE_RELEASE):rtl/npe_value_window.sv > $(1)/npe_value_window.orig \
  && git show $(RTL_CHANGE_RELEASE):rtl/npe_result_drain.sv > $(1)/npe_result_drain.orig \
  && git show $(RTL_CHANGE_RELEASE):rtl/npe_result_path.sv > $(1)/npe_result_path.orig \
  && patch -s $(1)/npe_result_path.orig tests/formal/result_path_mends.patch \
  && sed 's/^module npe_value_window (/module npe_value_window_released (/' $(1)/npe_value_window.orig \
    > $(1)/npe_value_window.sv \
  && sed 's/^module npe_result_drain /module npe_result_drain_released /' $(1)/npe_result_drain.orig \
    > $(1)/npe_result_drain.sv \
  && sed -e 's/^module npe_result_path (/module npe_result_path_released (/' \
    -e 's/^  npe_result_drain /  npe_result_drain_released /' $(1)/npe_result_path.orig > $(1)/npe_result_path.sv \
  && grep -q '^module npe_value_window_released (' $(1)/npe_value_window.sv \
  && grep -q '^module npe_result_drain_released ' $(1)/npe_result_drain.sv \
  && grep -q '^module npe_result_path_released (' $(1)/npe_result_path.sv \
  && grep -q '^  npe_result_drain_released ' $(1)/npe_result_path.sv \
  && grep -q "(pages_needed < 4'(PAGES));$$" $(1)/npe_result_path.sv \
  && ! grep -q 'refund' $(1)/npe_result_path.sv \
  || { echo "$(1): the modules of release $(RTL_CHANGE_RELEASE) could not be written"; exit 1; }

# $(1) the folder, $(2) the sby file, $(3) the task; sets status to PASS, FAIL or the word that sby left
run_change_sby = RELEASED_DIR=$(RTL_CHANGE_DIR)/released sby -f -d $(1)/$(3) $(2) $(3) > $(1)/$(3).log 2>&1; \
  grep -E 'summary: +(engine|  )|DONE' $(1)/$(3).log || true; \
  status=$$(cut -d ' ' -f 1 $(1)/$(3)/status 2> /dev/null); status=$${status:-ERROR}

# every output of the value window, the drain and the result path equal to release 1.3's in every cycle after a
# common reset, for every input; the result path's macro pins too, as both copies are given the same read data
rtl-change-proof: $(RTL_CHANGE_INPUTS) $(RTL_FILES)
	@mkdir -p $(RTL_CHANGE_DIR)
	@$(call released_rtl,$(RTL_CHANGE_DIR)/released)
	@failed=0; \
	for task in $(RTL_CHANGE_TASKS); do \
	  $(call run_change_sby,$(RTL_CHANGE_DIR),$(RTL_CHANGE_SBY),$$task); \
	  if [ "$$status" = PASS ]; then \
	    echo "rtl-change-proof $$task: PASS"; \
	  else \
	    echo "rtl-change-proof $$task: $$status, see $(RTL_CHANGE_DIR)/$$task.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The same proofs on spoiled copies, each of which must give a counterexample at an output: the input register
# loads the bus while it holds a beat that does not move, the drain takes a beat into a held result, and the credit
# for a taken result compares the space of the other pop outcome. The register correspondence is left out of these
# runs, so that the counterexample shows at an output and not at an inside register first.
RTL_SPOIL_DIR := $(RTL_CHANGE_DIR)/spoiled
rtl-change-proof-fails: $(RTL_CHANGE_INPUTS) $(RTL_FILES)
	@rm -rf $(RTL_SPOIL_DIR) && mkdir -p $(RTL_SPOIL_DIR)/value_window $(RTL_SPOIL_DIR)/result_drain \
	  $(RTL_SPOIL_DIR)/result_path
	@$(call released_rtl,$(RTL_CHANGE_DIR)/released)
	@sed 's/^    end else if (front_free && val_ready_q) begin$$/    end else if (val_ready_q) begin/' \
	  rtl/npe_value_window.sv > $(RTL_SPOIL_DIR)/value_window/npe_value_window.sv
	@sed 's/^  assign take_if_not_ready = !res_valid_q && slot_full\[slot_head_q\];$$/  assign take_if_not_ready = slot_full[slot_head_q];/' \
	  rtl/npe_result_drain.sv > $(RTL_SPOIL_DIR)/result_drain/npe_result_drain.sv
	@sed 's/^\(  assign credit_if_ready = credit_others && (pop_if_ready ? \)popped_fits : kept_fits);$$/\1kept_fits : popped_fits);/' \
	  rtl/npe_result_path.sv > $(RTL_SPOIL_DIR)/result_path/npe_result_path.sv
	@for pair in value_window:npe_value_window result_drain:npe_result_drain result_path:npe_result_path; do \
	  task=$${pair%%:*}; file=$${pair##*:}; folder=$(RTL_SPOIL_DIR)/$$task; \
	  if cmp -s rtl/$$file.sv $$folder/$$file.sv; then \
	    echo "rtl-change-proof-fails: the spoil of $$file found nothing"; exit 1; fi; \
	  sed '/^  \/\/ register correspondence/,/^  end$$/d' tests/formal/$${file}_change_check.sv \
	    > $$folder/$${file}_change_check.sv; \
	  if grep -q 'register correspondence' $$folder/$${file}_change_check.sv \
	      || ! grep -q 'every output' $$folder/$${file}_change_check.sv \
	      || cmp -s tests/formal/$${file}_change_check.sv $$folder/$${file}_change_check.sv; then \
	    echo "rtl-change-proof-fails: the register correspondence of $${file}_change_check.sv was not left out"; exit 1; fi; \
	  sed -e "s#^rtl/$$file.sv\$$#$$folder/$$file.sv#" \
	    -e "s#^tests/formal/$${file}_change_check.sv\$$#$$folder/$${file}_change_check.sv#" \
	    $(RTL_CHANGE_SBY) > $$folder/rtl_change.sby; \
	  grep -q "^$$folder/$$file.sv\$$" $$folder/rtl_change.sby \
	    && grep -q "^$$folder/$${file}_change_check.sv\$$" $$folder/rtl_change.sby \
	    || { echo "rtl-change-proof-fails: $(RTL_CHANGE_SBY) does not read rtl/$$file.sv and its check"; exit 1; }; \
	done
	@failed=0; \
	for task in $(RTL_CHANGE_TASKS); do \
	  $(call run_change_sby,$(RTL_SPOIL_DIR)/$$task,$(RTL_SPOIL_DIR)/$$task/rtl_change.sby,$$task); \
	  if [ "$$status" = FAIL ] && grep -q 'failed assertion npe_.*_change_check\.' $(RTL_SPOIL_DIR)/$$task/$$task.log; then \
	    echo "rtl-change-proof-fails: the $$task proof fails on its spoiled copy, as it must"; \
	  else \
	    echo "rtl-change-proof-fails: no counterexample for the spoiled $$task ($$status)," \
	      "see $(RTL_SPOIL_DIR)/$$task/$$task.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# mutant 12 of the sign-off draw, bit 2 of pages_needed inverted in the credit's page term. The count never passes
# nine, so a page term that compares below eight reads bit 3 alone and the mutant changes nothing: the result path
# proof must pass on it, in every output and cycle. The term that compared up to eight was wrong by one page, and the
# mutant was then the mend.
.PHONY: rtl-change-proof-mutant
RTL_MUTANT_DIR := $(RTL_CHANGE_DIR)/mutant
rtl-change-proof-mutant: $(RTL_CHANGE_INPUTS) $(RTL_FILES)
	@rm -rf $(RTL_MUTANT_DIR) && mkdir -p $(RTL_MUTANT_DIR)/result_path
	@$(call released_rtl,$(RTL_CHANGE_DIR)/released)
	@sed "s/(pages_needed < 4'(PAGES))/({pages_needed[3], ~pages_needed[2], pages_needed[1:0]} < 4'(PAGES))/" \
	  rtl/npe_result_path.sv > $(RTL_MUTANT_DIR)/result_path/npe_result_path.sv
	@! cmp -s rtl/npe_result_path.sv $(RTL_MUTANT_DIR)/result_path/npe_result_path.sv \
	  || { echo "rtl-change-proof-mutant: the mutant found nothing to change"; exit 1; }
	@sed "s#^rtl/npe_result_path.sv\$$#$(RTL_MUTANT_DIR)/result_path/npe_result_path.sv#" $(RTL_CHANGE_SBY) \
	  > $(RTL_MUTANT_DIR)/result_path/rtl_change.sby
	@$(call run_change_sby,$(RTL_MUTANT_DIR)/result_path,$(RTL_MUTANT_DIR)/result_path/rtl_change.sby,result_path); \
	if [ "$$status" = PASS ]; then \
	  echo "rtl-change-proof-mutant: mutant 12 is equal to the result path in every output"; \
	else \
	  echo "rtl-change-proof-mutant: mutant 12 not proved equal ($$status)," \
	    "see $(RTL_MUTANT_DIR)/result_path/result_path.log"; exit 1; \
	fi
