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
