# the tools behind synthesis, layout and pictures; nothing outside tools/ names them

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
VIEW_TOOL := openroad

# warnings of a constraint that matches nothing: a missing port, pin, net, instance, clock or library cell, and
# an exception left with an empty list
UNMATCHED_CODES := STA-0349 STA-0351 STA-0354 STA-0361 STA-0363 STA-0366 STA-0471 STA-0473 STA-0138

# synthesis: $(1) is the folder for the netlist and reports
run_synthesis = mkdir -p $(1) && SYNTH_DIR=$(1) $(SYNTH_TOOL) tools/synth.tcl 2> $(1)/synth.log \
  || { tail -20 $(1)/synth.log; exit 1; }

# one layout stage: $(1) is the script, $(2) its log
run_layout = $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null \
  || { tail -30 $(2); exit 1; }; \
  if grep -E '$(subst $(eval) ,|,$(UNMATCHED_CODES))' $(2); then \
    echo "$(2): a constraint matches nothing"; exit 1; fi

# the same, giving the tool's exit status alone
layout_status = $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null

# a picture of a DEF: $(1) the script, $(2) its log
run_view = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null \
  || { tail -30 $(2); exit 1; }

# simulation in four states: $(1) the file list, $(2) the top, $(3) the log
SIM_TOOL := poppy
run_four_state = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# a netlist with the kit's cell models, which start from X, with their timing checks off
run_netlist_sim = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --seed 1 > $(3) 2>&1

# equivalence of a netlist with the RTL: $(1) the work folder, $(2) the netlist, $(3) the synthesis stages
EQUIV_WALL_S ?= 600
run_equiv = tools/equiv.sh $(1) $(2) $(3) $(4)

TOOL_COMMANDS := $(SYNTH_TOOL) $(LAYOUT_TOOL) $(VIEW_TOOL) $(SIM_TOOL) eqcheck

# the router counts the root clock gate's clock pin as a register pin, so the trunk ahead of it would take the leaf
# layers; this hook gives every clock net its layer range by name
CLOCK_LAYER_HOOK := tools/hooks/clock_layers.tcl

# rule and wiring checks of the router on a routed block, for the metal-only change
ECO_CHECK_HOOK := tools/hooks/eco_route_checks.tcl
