# release 1.2: the count-limit flag and revision 2 as a metal-only change on the layout of release 1.1
ECO_BUILD := $(BUILD)/eco1
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(wildcard eco/*.patch)
TB_FILES := $(shell find tb -type f)

.PHONY: eco-source

# patched copies of rtl/, tb/ and design.json, whose paths then name the copies
$(ECO_SOURCE)/design.json: $(ECO_PATCHES) $(RTL_FILES) $(TB_FILES) design.json eco/eco.mk
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  path = sys.argv[1]; copy = sys.argv[2]; \
	  move = lambda item: {k: move(v) for k, v in item.items()} if isinstance(item, dict) else \
	    [move(v) for v in item] if isinstance(item, list) else \
	    copy + "/" + item if isinstance(item, str) and item.startswith(("rtl/", "tb/")) else item; \
	  design = move(json.load(open(path))); \
	  json.dump(design, open(path, "w"), indent=2); open(path, "a").write("\n")' \
	  $@ $(ECO_SOURCE)
eco-source: $(ECO_SOURCE)/design.json

# the patched RTL resynthesized: the reference for equivalence, never laid out
ECO_RTL_FILES = $(ECO_SOURCE)/rtl/npe_pkg.sv $(filter-out %/npe_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
.PHONY: eco-synth
$(ECO_SYNTH_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_SOURCE)/design.json $(FUNC_SDC) tools/synth.tcl flow/settings.mk
	$(call run_synthesis,$(ECO_BUILD)/synth)
eco-synth: $(ECO_SYNTH_NETLIST)

# sign-off judges the ECO layout; the configuration of release 1.1 stays for the base
BASE_SIGNOFF_CONFIG := $(SIGNOFF_CONFIG)
SIGNOFF_CONFIG := signoff/tulle_npe_eco1.toml

# the change on the routed and filled base, which must first match the released hashes
ECO_CHANGES := eco/count_limit.tsv
.PHONY: eco-layout eco-final eco-views eco-checks
$(ECO_BUILD)/eco.odb: $(BUILD)/base.checked $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.spef $(ECO_CHANGES) \
  flow/eco_spares.tcl scripts/eco_frozen_check.py $(ECO_CHECK_HOOK) $(BACKEND_DEPS)
	@mkdir -p $(ECO_BUILD)/reports
	cp $(BUILD)/reports/scan_chains.rpt $(ECO_BUILD)/reports/
	ECO_BASE=$(BUILD) ECO_CHANGES=$(ECO_CHANGES) ECO_OUT=$(ECO_BUILD) \
	  $(call run_layout,flow/eco_spares.tcl,$(ECO_BUILD)/eco_spares.log)
eco-layout: $(ECO_BUILD)/eco.odb

# final files, views and own checks of the ECO layout come from the base flow's scripts, run on the ECO's folder,
# which holds no earlier stage
ECO_FINAL_FILES := $(addprefix $(ECO_BUILD)/final.,odb def v spef gds)
$(ECO_FINAL_FILES) &: $(ECO_BUILD)/eco.odb flow/final.tcl flow/stream_gds.py $(BACKEND_DEPS)
	BUILD=$(ECO_BUILD) $(call run_layout,flow/final.tcl,$(ECO_BUILD)/final.log)
eco-final: $(ECO_FINAL_FILES)

# the change is routed at the base's thread count too, so that a rebuild gives the same wires
$(ECO_BUILD)/eco.odb $(ECO_FINAL_FILES): override THREADS := 8

# Every folder and file that the checks take from BUILD is given again, because make hands the sub-make its own
# values and a default would keep the base's.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/eco.odb RTL_FILES="$(ECO_RTL_FILES)" \
  TB_DIR=$(ECO_SOURCE)/tb UTILIZATION_STAGE=../scan_swap SIGNOFF_REPORT=build/signoff/$(TOP)_eco1/report.json \
  VIEWS=$(ECO_BUILD)/views VIEW_CHECK_DIR=$(ECO_BUILD)/views/check ABSTRACT_LEF=$(ECO_BUILD)/views/$(TOP).lef \
  CHECKS_DIR=$(ECO_BUILD)/checks FAULT_DB=$(ECO_BUILD)/final.odb DECAP_LAYOUT=$(ECO_BUILD)/final.odb \
  SPARE_CHANGES=$(ECO_CHANGES) CORRELATION_SIGNOFF=build/signoff/$(TOP)_eco1 \
  WAKE_DECAP=$(ECO_BUILD)/checks/decap/decap_totals.txt \
  CORRELATION_SPEF=$(ECO_BUILD)/final.spef CORRELATION_REPORT=$(ECO_BUILD)/checks/timing_correlation.rpt \
  WAKE_POWER=$(ECO_BUILD)/views/$(TOP)_idle_power.rpt WAKE_REPORT=$(ECO_BUILD)/checks/wake_droop.rpt \
  XCHECK_DIR=$(ECO_BUILD)/sim-x SCAN_DIR=$(ECO_BUILD)/scan-sim
eco-views: $(ECO_FINAL_FILES) $(ECO_SYNTH_NETLIST)
	$(ECO_MAKE) views

# committed copies of the ECO layout's functional timing views, which differ from release 1.1's; its abstract is the
# same and stays in views/
.PHONY: eco-update-views
eco-update-views: eco-views
	@mkdir -p views/eco1
	cp $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/views/$(TOP)_$(corner).lib) views/eco1/

# the project's own checks on the ECO layout and the proof of its netlist, all run, any failure failing the target
eco-checks: $(ECO_FINAL_FILES) $(ECO_SYNTH_NETLIST)
	status=0; \
	$(ECO_MAKE) -k -j $(SIGNOFF_CHECK_JOBS) $(SIGNOFF_CHECKS) SCAN_STAGE=final POWER_STAGE=final \
	  THREADS=$(SIGNOFF_CHECK_THREADS) || status=1; \
	$(ECO_MAKE) -k $(SIGNOFF_LATE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco-equiv THREADS=$(SIGNOFF_CHECK_THREADS) || status=1; \
	exit $$status

# the patched RTL against its own synthesis, then against the routed ECO netlist, whose registers keep the names of
# synthesis but for the three spare flops of the change: the table names them, and the proof takes that as search
# hints, which it does not believe
ECO_REGISTERS := eco/count_limit_registers.tsv
ECO_HINTS := $(ECO_BUILD)/equiv_hints
.PHONY: eco-equiv eco-equiv-fails
eco-equiv: $(ECO_BUILD)/final.v $(ECO_SYNTH_NETLIST) $(ECO_REGISTERS)
	RTL_FILES="$(ECO_RTL_FILES)" $(call run_equiv,build/equiv-eco1-synth,$(ECO_SYNTH_NETLIST),$(ECO_BUILD)/synth/stages)
	$(call run_equiv_hints,$(ECO_BUILD)/synth/stages,$(ECO_HINTS),$(ECO_REGISTERS),$(ECO_BUILD)/final.v)
	RTL_FILES="$(ECO_RTL_FILES)" $(call run_equiv,build/equiv-eco1,$(ECO_BUILD)/final.v,$(ECO_HINTS))

# the second proof must not pass against a copy of the patched RTL that keeps the ID of release 1.1
ECO_SPOILED := $(ECO_BUILD)/equiv_spoiled
eco-equiv-fails: $(ECO_BUILD)/final.v $(ECO_SYNTH_NETLIST) $(ECO_REGISTERS)
	rm -rf $(ECO_SPOILED) && mkdir -p $(ECO_SPOILED) && cp -r $(ECO_SOURCE)/rtl $(ECO_SPOILED)/
	sed -i "s/32'h4E50_4502/32'h4E50_4501/" $(ECO_SPOILED)/rtl/npe_config_regs.sv
	grep -q "32'h4E50_4501" $(ECO_SPOILED)/rtl/npe_config_regs.sv
	$(call run_equiv_hints,$(ECO_BUILD)/synth/stages,$(ECO_HINTS),$(ECO_REGISTERS),$(ECO_BUILD)/final.v)
	@if RTL_FILES="$(subst $(ECO_SOURCE)/rtl/,$(ECO_SPOILED)/rtl/,$(ECO_RTL_FILES))" \
	  $(call run_equiv,build/equiv-eco1-fails,$(ECO_BUILD)/final.v,$(ECO_HINTS)); then \
	  echo "eco-equiv-fails: the routed ECO netlist passed against an RTL with the ID of release 1.1"; exit 1; fi
	@echo "eco-equiv-fails: the proof does not pass against an RTL with the ID of release 1.1, as it must"

# each source net of the change proved equal to its RTL signal, on the base netlist and on the ECO's
.PHONY: eco-cones
eco-cones: $(BUILD)/final.v $(ECO_BUILD)/final.v scripts/eco_cones.py scripts/eco_cone_proofs.sh
	NETLIST_LIBS="$(SLOW_LIBS)" scripts/eco_cone_proofs.sh $(BUILD)/final.v $(ECO_BUILD)/final.v $(ECO_BUILD)/cones

# a picture of the ECO layout with the change's nets (clock nets aside) highlighted and no other signal wiring, and a
# scaled copy for runs/, made with ImageMagick
.PHONY: eco-picture
$(ECO_BUILD)/eco_nets.png: $(ECO_BUILD)/final.def $(ECO_CHANGES) flow/eco_picture.tcl
	grep -v '^#' $(ECO_CHANGES) | awk 'NF >= 4 && $$4 !~ /^clknet_/ {print $$4}' | sort -u > $(ECO_BUILD)/picture_nets.txt
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_NETS=$(ECO_BUILD)/picture_nets.txt \
	  $(call run_view,flow/eco_picture.tcl,$(ECO_BUILD)/eco_picture.log)
eco-picture: $(ECO_BUILD)/eco_nets.png
	convert $< -resize 900x -colors 64 runs/tulle_npe_eco1_nets.png
