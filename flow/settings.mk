# design
TOP := tulle_npe
RTL_FILES ?= rtl/npe_pkg.sv $(filter-out rtl/npe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_HELPER_DIR := /opt/signoff
# the layout closes at the 1.2 GHz grade's core period, whose budgets are no easier than the 1.0 GHz grade's
CORE_PERIOD_PS ?= 833
BUILD := build/flow
LAYOUT_THREADS := 8
THREADS ?= $(LAYOUT_THREADS)

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := L R SL
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS := fakeram_256x64 fakeram_32x46
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 OA_$(vt)_$(1)_nldm_211120 \
    SIMPLE_$(vt)_$(1)_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SITE := asap7sc7p5t

# cells kept out everywhere: the fractional drive strengths crowd the pins, and DFFHQx4 and DFFLQx4 have no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*
# delay cells, freed again in placement for hold repair
HOLD_CELLS := HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*

# synthesis
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE := SDF*
SLVT_MAX_PCT := 25

# floorplan
CORE_UTILIZATION := 52
ASPECT := 1.5
CORE_MARGIN := 2.16
TRACK_GROUP := 4
MACRO_HALO_X := 1.08
MACRO_HALO_Y := 1.08
PAIR_CHANNEL := 12.0
MOUTH_DEPTH := 3.0
TABLE_GAP := 4.32
LEVEL_MACROS := *level*
BITMAP_MACROS := *lane*
RESULT_MACROS := *result*
TABLE_MACROS := *term_table*
PIN_LAYERS_SIDE := M4 M6
PIN_LAYER_SOUTH := M7
CLOCK_PIN_LAYER := M6
SIGNAL_LAYERS := M2-M7

# power grid
SUPPLY_PIN_LAYERS := M8 M9
M5_PITCH := 5.4
M5_OFFSET := 0.3
MACRO_M5_PITCH := 1.08
M6_PITCH := 2.7
M6_OFFSET := 0.513
M7_PITCH := 5.376
M8_PITCH := 7.2
M8_OFFSET := 4.0
# the M9 straps stand half their pitch apart, centred on the die, so they take no offset or spacing from here
M9_PITCH := 7.424
TOP_STRAP_WIDTH := 1.6
TOP_STRAP_SPACING := 2.0
UPPER_LAYER_RESISTANCE := M8 8.4e-3 M9 8.9e-3

# taps
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25

# spare cells for metal-only changes, a group at each grid point of the band and in each pair channel
SPARE_GROUPS := 24
SPARE_BAND_GRID := 8 2
SPARE_RUN := 4.0
SPARE_CELLS := INVx2_ASAP7_75t_R 2 INVx4_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 \
  NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2 \
  TIEHIx1_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 1

# scan
CORE_CHAINS := 15
FABRIC_CHAINS := 1

# placement
PLACE_DENSITY := 0.60
PAD_MIN_PINS := 5
PAD_SITES := 1
MAX_FANOUT := 24
PLACE_REPAIR_TIMING := 1

# timing report
TIMING_STAGE := detail_place

# picture
PICTURE_RESOLUTION := 0.15

# clock tree and its repairs
CLOCK_TRUNK_LAYERS := M5-M7
CLOCK_LEAF_LAYERS := M2-M4
CLOCK_ESTIMATE_LAYERS := M3 M4
CLOCK_GATE_CELLS := ICG*
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
CTS_CLUSTER_SIZE := 24
CTS_CLUSTER_DIAMETER := 40
CTS_NDR := clock_trunk
MACRO_CLOCK_PIN := clk
CTS_MACRO_BUFFER := BUFx4_ASAP7_75t_L
PORT_BUFFER := BUFx2_ASAP7_75t_R
BUFFER_CELLS := BUF* HB*
# inputs held by case analysis in every mode, lifted while slew and capacitance are repaired
TEST_PORTS := scan_en test_mode
# percent of each slew and capacitance limit kept in hand, since sign-off's extraction reads a little higher
LIMIT_MARGIN := 5
SETUP_MARGIN := 0
# hold is repaired 16 ps beyond the uncertainty, because a chip timing the block flat reads its hold 4 to 6 ps worse
# than the block alone, and routing takes a few ps more
HOLD_MARGIN := 16
# ports left out of the port-skew figure: clocks, test ports and the asynchronous resets
PORT_SKEW_IGNORE := clk hclk scan_* test_mode rst_n hresetn

# global route
ROUTE_LAYER_ADJUSTMENT := M2-M7 0.25
ROUTE_CONGESTION_ITERATIONS := 50
# per-net layer ranges for the clock nets come from a hook of the tools
CLOCK_LAYER_HOOK ?=
# distance from a pin within which a clock net may leave its layers to reach the pin, for wires and for the
# guides, which come in whole routing cells
PIN_ACCESS_REACH := 0.5
GUIDE_ACCESS_REACH := 1.2

# detailed route and antennas; the kit has no antenna rules and no diode cell
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
DIODE_CELL :=

# fill, decaps first and the largest that fits, then plain fillers for the gaps of one and two sites; each threshold
# flavour has its own, since a gap takes the implant of the cells beside it
DECAP_CELLS := $(foreach size,10 6 4 2 1,$(foreach vt,$(VT_TAGS),DECAPx$(size)_ASAP7_75t_$(vt)))
FILL_CELLS := $(DECAP_CELLS) $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ECO on the routed block
# routing can take back some of the hold margin of the tree stage, so the ECO round runs whenever hold on extracted
# wires falls under 8 ps: 6 ps for a chip that times the block flat and 2 ps for the flow's extraction, which reads
# hold at the SRAM inputs about 1.5 ps kinder than sign-off
ECO_HOLD_MARGIN := 8

# final block and GDS
NETLIST_REMOVE_CELLS := FILLER* DECAP* TAPCELL*
LAYER_MAP_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram_.*

# hand-off views, one Liberty for each corner
VIEWS ?= $(BUILD)/views
TYPICAL_LIBS := $(call corner_libs,TT)
VIEW_CORNERS := slow typical fast

# sign-off
SIGNOFF_CONFIG := signoff/tulle_npe.toml
GRADE_CONFIG := signoff/tulle_npe_1g2.toml
SIGNOFF_CORES ?= 4
# --record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
# speed grades, each with its core period, its sign-off configuration and the folder of its sign-off run
GRADES := 1g0 1g2
GRADE_PERIOD_PS_1g0 := 1000
GRADE_PERIOD_PS_1g2 := 833
GRADE_SIGNOFF_1g0 := $(SIGNOFF_CONFIG)
GRADE_SIGNOFF_1g2 := $(GRADE_CONFIG)
SIGNOFF_OUT_1g0 ?= build/signoff/$(TOP)
SIGNOFF_OUT_1g2 ?= build/signoff/$(TOP)_1g2
# hand-off SDC sets: func at each grade, and shift, which no grade changes
VIEW_SDC_SETS := $(addprefix func_,$(GRADES)) shift
# the project's own checks, as make targets; those that depend on the core clock run at every grade
SIGNOFF_CHECKS := check-rules check-utilization check-slvt idle-power sim-x scan-sim check-abstract check-views-sdc \
  check-views-timing timing-classes timing-correlation decap-figures handoff-reports
# checks that read the reports of those above
SIGNOFF_LATE_CHECKS := wake-droop change-trial-fails
# they run four at a time, two threads each
SIGNOFF_CHECK_JOBS := 4
SIGNOFF_CHECK_THREADS := 2
