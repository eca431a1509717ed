# Smiltene-TLB flow settings, by stage

export DESIGN_NAME := smiltene_tlb
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export RESULTS := build/smiltene_tlb
export KIT := build/kit
export THREADS := 8
export MODE := func

# Kit
#
# The reduced technology LEF, layer RC and layer map come from the stack
# script. Cell and macro views are used in place.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export VT_TAGS := L R SL
export TECH_LEF := $(KIT)/asap7_tech_1x_201209.lef
export LAYER_RC := $(KIT)/setRC.tcl
export CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACROS := fakeram_256x64 fakeram7_256x32
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

cell_libs = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(2)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz)
export SLOW_LIBS := $(call cell_libs,$(VT_TAGS),SS)
export FAST_LIBS := $(call cell_libs,$(VT_TAGS),FF)

# The platform bars the fractional-drive cells to ease congestion. DFFHQx4
# has no scan twin.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# Synthesis
#
# Flops come from the first threshold named, and SLVT is left to timing
# repair so that its share stays small.
export SYNTH_VT := L R
export SYNTH_LIBS := $(call cell_libs,$(SYNTH_VT),SS)
export SYNTH_FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(SYNTH_VT))VT_SS_nldm_220123.lib
export SYNTH_DONT_USE := $(DONT_USE) SDF* ICG*
export SYNTH_PERIOD_PS := 1000
export SYNTH_DRIVER := BUFx2_ASAP7_75t_$(firstword $(SYNTH_VT))
# About four BUFx2 inputs
export SYNTH_LOAD_FF := 3.9
export TIE_LOW := TIELOx1_ASAP7_75t_$(firstword $(SYNTH_VT)) L
export TIE_HIGH := TIEHIx1_ASAP7_75t_$(firstword $(SYNTH_VT)) H
export PASS_BUFFER := BUFx2_ASAP7_75t_$(firstword $(SYNTH_VT)) A Y
export ADDER_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Floorplan
#
# The core holds the scan netlist at the starting utilization, as a 5:1
# strip. FLOOR_DIE fixes the outline (x0 y0 x1 y1 in um) since the RTL
# freeze: it is the outline that this rule gave the frozen scan netlist
# (8,232.5 um2 of cells and 7,724.6 um2 of macros). Left empty, the outline
# follows the latest synthesis.
export FLOOR_UTILIZATION := 0.50
export FLOOR_ASPECT := 5.0
export FLOOR_MARGIN := 2.16
export FLOOR_DIE := 0 0 411.912 82.62
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export MACRO_HALO := 2.0
export MACRO_CHANNEL := 15.0

# Macro row, west to east, as instance-name patterns (Tcl regexp) with the
# orientation of each macro. Tag macros are mirrored so that their pins face
# the way's channel.
export MACRO_ROW := \
  {tlb_way[^0-9]*0[^0-9].*tag_ram MY} {tlb_way[^0-9]*0[^0-9].*data_ram R0} \
  {tlb_way[^0-9]*1[^0-9].*tag_ram MY} {tlb_way[^0-9]*1[^0-9].*data_ram R0} \
  {gpc_way[^0-9]*0[^0-9].*tag_ram MY} {gpc_way[^0-9]*0[^0-9].*descriptor_ram R0} \
  {gpc_way[^0-9]*1[^0-9].*tag_ram MY} {gpc_way[^0-9]*1[^0-9].*descriptor_ram R0} \
  {tlb_way[^0-9]*2[^0-9].*tag_ram MY} {tlb_way[^0-9]*2[^0-9].*data_ram R0} \
  {tlb_way[^0-9]*3[^0-9].*tag_ram MY} {tlb_way[^0-9]*3[^0-9].*data_ram R0}

# Pins by edge, as port-name patterns. Lookup and memory-side ports sit over
# the centre on spans of the given width (um).
export PIN_LAYER_H := M4
export PIN_LAYER_V := M5
export PINS_NORTH := itlb_* dtlb_*
export PINS_SOUTH := ptw_* gpt_* inv_*
export PINS_WEST := clk clk_reg rst_n rst_reg_n scan_* test_mode reg_*
export PIN_SPAN_NORTH := 140
export PIN_SPAN_SOUTH := 180

# Scan
export SCAN_CHAINS := 8
export SCAN_REGISTER_CHAIN := 7
export SCAN_CORE_CLOCK := clk
export SCAN_REGISTER_CLOCK := clk_reg

# Routing layers, which the placer's congestion estimate uses too
export ROUTING_LAYERS := M2-M7
export CLOCK_LAYERS := M4-M7

# Estimated signal wires, resistance in kohm/um and capacitance in fF/um
#
# With the kit's values (0.0323 and 0.1733) the 400 worst endpoints of
# route-03 read 75 ps better (median) on placement estimates than on global
# route parasitics of the same netlist, because long nets run on M2 and M3
# with their vias and detours. So placement, tree and ECO repair worked on
# slack that routing then took away. At 1.2 and 1.15 times the kit's values
# the median gap is 11 ps, and global route is itself a little pessimistic
# against extraction.
export SIGNAL_WIRE_RC := 0.03878 0.19932

# Placement
export PORT_BUFFER := BUFx2_ASAP7_75t_$(firstword $(SYNTH_VT))
# At 0.62 the placer packed the logic into blobs north-west, in the channels
# and at the east end, and left the south-west and south-east empty, with
# the cells at about 41% of the area beside the macros. At 0.50 they spread
# over the bands, with room left for the tree and repair.
export PLACE_DENSITY := 0.50
export PLACE_RC_TARGET := 1.04
export PLACE_TIMING_OVERFLOW := 30

# Placement buffers
#
# The timing-driven round keeps the resizer's work: it takes out the 4,685
# buffers of synthesis and the 2,232 that repair put on 904 nets (slew 897,
# fanout 76, capacitance 26, long wires 334), and buffers every net again
# for timing, with 6,432 buffers. Without it (place-p1, the same netlist)
# placement ended at -102.9 ps of setup against +2.0 ps, with 490 more cells.
# The fanout limit is ours, since the kit's Liberty has none. It makes the
# reset, scan enable and clock enable nets, which reach thousands of flops,
# into trees that repair can size for slew.
export MAX_FANOUT := 24
export SETUP_MARGIN_PS := 0
export HOLD_CELLS := */HB*xp67_ASAP7_75t_*
export HOLD_MARGIN_PS := 10

# Setup repair covers this share of the failing endpoints, in at most this
# many moves (-1 for no limit), so that a short run can bound its time.
export SETUP_REPAIR_PCT := 100
export SETUP_REPAIR_MOVES := 1000

# Clock tree
#
# The tree is our own, built in LVT with its wires estimated on M5. A leaf
# holds at most 24 registers within 36 um (width plus height): 11.8 fF of
# clock pins (0.49 fF each) and about 12 fF of wire, where BUFx4f and ICGx4
# give a slew of 50 ps at TT, under the 60 ps limit with room for the wire's
# own RC. Each leaf driver then takes the smallest size whose output slew at
# SS is at most 68 ps (about 45 ps at TT), so a light leaf runs on a small
# cell whose delay comes close to that of a full one (47 to 54 ps at SS). A
# branch buffer drives at most 10 leaf drivers within 50 um. The macro clock
# pin (25 fF) takes a BUFx6f, which matches the leaf delay at that load.
export CTS_WIRE_LAYER := M5
export CTS_LEAF_COUNT := 24
export CTS_LEAF_SPAN := 36
export CTS_LEAF_SLEW_PS := 68
export CTS_LEAF_SIZES := $(foreach size,BUFx2 BUFx3 BUFx4f BUFx6f,$(size)_ASAP7_75t_$(firstword $(SYNTH_VT)))
export CTS_GATE_SIZES := $(foreach size,ICGx1 ICGx2 ICGx3 ICGx4,$(size)_ASAP7_75t_$(firstword $(SYNTH_VT)))
export CTS_LEAF_BUFFER := BUFx4f_ASAP7_75t_$(firstword $(SYNTH_VT))
export CTS_GATE_CELL := ICGx4_ASAP7_75t_$(firstword $(SYNTH_VT))
export CTS_MACRO_BUFFER := BUFx6f_ASAP7_75t_$(firstword $(SYNTH_VT))
export CTS_BRANCH_COUNT := 10
export CTS_BRANCH_SPAN := 50
export CTS_BRANCH_BUFFER := BUFx12f_ASAP7_75t_$(firstword $(SYNTH_VT))
export CTS_SUB_COUNT := 6
export CTS_SUB_SPAN := 100
export CTS_TREE_BUFFER := BUFx16f_ASAP7_75t_$(firstword $(SYNTH_VT))
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_$(firstword $(SYNTH_VT))
export CTS_TRUNK_DISTANCE := 120
export CTS_MACRO_SINKS := 12
export CTS_HOLD_MARGIN_PS := 5

# Setup slack that a hold buffer must leave on its path at the tree and
# global route. In route-02 a 202 ps HB4xp67 sat on an input path that
# failed setup by 60 ps once routed.
# The ECO round works on extracted wires and keeps no margin.
export HOLD_SETUP_MARGIN_PS := 10

# Leaf groups whose mean SS arrival lies more than the tolerance below the
# target, the spread below the latest group, get a chain of delay buffers of
# about one step each, for at most this many rounds.
export CTS_DELAY_BUFFER := BUFx4f_ASAP7_75t_$(firstword $(SYNTH_VT))
export CTS_DELAY_STEP_PS := 22
export CTS_BALANCE_SPREAD_PS := 30
export CTS_BALANCE_TOLERANCE_PS := 10
export CTS_BALANCE_ROUNDS := 4

# Routing
#
# M1 serves pin access only. The reserve on M2 leaves room to reach the
# pins, which the detailed router needs most on that layer. The horizontal
# layers M4 and M6 keep less in reserve: with 0.25 on each and 0.40 on M2,
# global route left 895 overflows after three rounds, all on M2, M4 and M6 in
# the 18 um band between the macro row and the south edge at x 100 to
# 140 um, where every east-west wire must run on those three layers; with
# these values it ended with none (route-01).
export ROUTE_THREADS := 8
export ROUTE_BOTTOM_LAYER := M2
export ROUTE_TOP_LAYER := M7
export GRT_ADJUSTMENTS := M2 0.30 M3 0.25 M4 0.15 M5 0.25 M6 0.15 M7 0.25
export ROUTE_HOLD_MARGIN_PS := 5
export ROUTE_SETUP_REPAIR_MOVES := 1000
export ROUTE_ITERATIONS := 64

# ECO
export ECO_HOLD_MARGIN_PS := 3
export ECO_ROUTE_ATTEMPTS := 3
# 1: every signal net is routed again in each round, the clock nets keep
# their wires (see flow/eco.tcl); 0: only the nets that a round touches
export ECO_ROUTE_SIGNALS := 1

# Clock skew in the ECO rounds, on the routed wires. The target leaves
# 16 ps of the 80 ps limit for the rounds' later changes. The slew limit on
# a clock driver that is made slower lies under the 78.7 ps at SS of the
# slowest leaf of route-10 before the ECO, whose 57 ps at TT are close to
# the 60 ps that sign-off allows.
export ECO_SKEW_TARGET_PS := 64
export ECO_CLOCK_SLEW_PS := 75

# Last setup trim by threshold voltage (flow/trim.tcl). The margin covers
# the gap between the flow's final extraction and sign-off's on the worst
# path of route-11 (-1.3 against -4.2 ps); the swaps are capped so that a
# path that the trim cannot close stops it early.
export TRIM_SETUP_MARGIN_PS := 8
export TRIM_SWAPS := 40

# Finishing
#
# Fill comes in each threshold's own implant, since the filler placer looks for
# one of each kind that the rows hold (DPL-0050 otherwise).
export FILL_CELLS := $(foreach vt,$(VT_TAGS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
export RCX_RULES := $(KIT)/rcx_patterns.rules
export CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
