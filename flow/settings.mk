# settings of the physical flow, by stage

# platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PLATFORM_LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_NAMES := fakeram_256x64 fakeram_256x128 fakeram7_128x64
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_LEF_DIR)/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_LIB_DIR)/$(macro).lib)
RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SITE := asap7sc7p5t
THREADS := 8

# corner: SS, 0.63 V, 100 C; LVT first, so flops and clock cells are LVT
VT_ORDER := LVT SLVT RVT
CORNER_LIBS := $(foreach vt,$(VT_ORDER), \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# hold corner: FF, 0.77 V, 0 C, in the same order
FAST_CORNER_LIBS := $(subst _SS_,_FF_,$(CORNER_LIBS))

# constraints: each mode's file sources the common one from its own folder
FUNC_SDC := $(ROOT)/constraints/func.sdc
SHIFT_SDC := $(ROOT)/constraints/shift.sdc
COMMON_SDC := $(ROOT)/constraints/common.sdc
SDC_HELPER_DIR := /opt/signoff

# synthesis
# weak cells crowd the pins; DFFHQx4 and the falling-edge DFFLQx4 have no scan twin;
# scan flops come in after the floorplan; flops and clock gates are LVT
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* \
                  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL* DLL* ICG*
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_L
SYNTH_EFFORT := medium
# late cell derate of synthesis, 5% over the constraints' 1.05, as margin for placement and wires
SYNTH_LATE_DERATE := 1.10
# resets whose asynchronous assertion synthesis does not aim at: their bound in the constraints counts from the
# port without the clock tree, which synthesis's estimate adds, so it read 177 ps out of reach and synthesis then
# aimed every path 177 ps past the period; layout and sign-off still time the bound
SYNTH_ASYNC_RESETS := rst_n hresetn

# floorplan
# utilisation of the final layout: cells, taps and macros over the core
PORT_BUFFER := BUFx3_ASAP7_75t_L
CORE_UTILISATION := 54
# cell area that placement repair, the clock tree, hold buffers and routing repair add to the synthesized cells
# (flops as their scan twins, port buffers and spares apart), in percent: 5,863.2 um2 grew by 640.3 um2 to the
# final layout at 411 rows
CELL_GROWTH := 10.9
# placed figure, in points: the tree, hold buffers and routing repair add 1.9 points after placement
# (52.19% placed, 54.04% final at 411 rows), and the placed figure keeps the final check's band of 1 point either way
UTILISATION_AFTER_PLACEMENT := 1.9
UTILISATION_BAND := 1.0
DIE_ASPECT := 2
# outline of the 1.2 GHz grade in rows, from the final figures of release 1.0's 407 rows: 6,609.1 um2 of cells,
# 105.6 um2 of taps and 6,681.3 um2 of macros in 24,389.0 um2 of core (54.93%), and 60.9 um2 of spares to come.
# At 54% the core needs (6,609.1 + 60.9 + 6,681.3) / (0.54 - 105.6 / 24,389.0) = 24,925 um2 with taps at the same
# density, which 411 rows come nearest: 224.10 x 110.97 um of core, 24,868 um2, 54.1% (410 rows 54.4%, 412 rows
# 53.9%); the die is 226.26 x 113.13 um. Empty sizes the outline from the target utilisation.
OUTLINE_ROWS := 411
ROW_HEIGHT := 0.27
# core margin in rows on every side; the die stays exactly twice as wide as tall
CORE_MARGIN_ROWS := 4
# rows are kept this far from each macro, in um
MACRO_HALO := 1.08
# back-to-back macros stand this far apart, in um: two sites, over the M4 spacing of 0.024 um
MACRO_BACK_GAP := 0.108
# a macro moves east by up to this many sites so that the rows at its open sides end just past a strap
MACRO_RAIL_STEPS := 30
# north row, west to east: pairs face their pins across a channel, the west macro mirrored (MY), the east one R0;
# vectors and previous row under mv_*, background banks under px_*; u_cur R0 against the east edge
MACRO_PAIRS_VECTORS := u_vec0:u_vec1 u_vec2:u_prev
MACRO_PAIRS_BANKS := u_bg0:u_bg1 u_bg2:u_bg3
# west strip kept free of macros for the first pass-through stage, and the strip west of u_cur for the second, in um
PASS_WEST_STRIP := 15
PASS_EAST_STRIP := 8
# channel between facing macros: output registers and about five hold buffers an input, at this density
CHANNEL_HOLD_BUFFERS := 5
CHANNEL_DENSITY := 0.5
HOLD_BUFFER := BUFx2_ASAP7_75t_R
CHANNEL_FLOP := SDFHx1_ASAP7_75t_L
# pins: horizontal edges on M5, vertical edges on M4, and M6 for the east pins over and beside u_cur
PIN_LAYER_NORTH_SOUTH := M5
PIN_LAYER_EAST_WEST := M4
PIN_LAYER_OVER_MACRO := M6
# east pass-through pins on M4, counted from the south: release 1.0 put these 70 south of u_cur and the other 226
# on M6. The speed grade's taller core puts bits 70 and 71 just south of u_cur too, and they keep release 1.0's
# M6, so that the abstract differs from release 1.0's in size only.
PASS_EAST_PINS_LOW := 70
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7
CLOCK_TRUNK_LAYERS := M4-M5
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25

# power grid: M1/M2 rails; M5, M7 and M9 columns and M6 and M8 rows of each net, the two nets half a pitch apart;
# pins on M9
# pitches in um, each net's: M5, M6 and M8 at the strap pitch, M7 and M9 at the mesh pitch. The drop peaks at the
# top of the u_vec0/u_vec1 channel, where leaf buffers of the tree and both SRAM clock buffers sit: 3.35% on VDD
# at 5.4 um, 2.17% on VSS at 4.32 um (run R7). 4.32 um is a tenth of the feed pitch, so every feed point meets its
# stripe alike.
PDN_STRAP_PITCH := 4.32
PDN_MESH_PITCH := 4.32
# M5 straps, in um: wide enough for four V5 bars under each M6 row
PDN_M5_WIDTH := 0.216
# M8 and M9 stripes, in um: over 1 um wide, a stripe needs 1.0 um to the other net's beside it (the technology
# LEF's spacing table), and the nets stand 2.16 um apart at the 4.32 um pitch, so 1.15 um leaves 1.01 um
PDN_MESH_WIDTH := 1.15
# M7 straps under the M9 stripes, in um: a width of the V6 power bar, within M7's 640 nm maximum
PDN_M7_WIDTH := 0.288
# cut pitches in um, x then y: V6 bars 0.288 um long and V7 cuts need 45 nm apart, V8 cuts 57 nm
PDN_CUT_PITCH_V6 := 0.34 0.078
PDN_CUT_PITCH_V7 := 0.078
PDN_CUT_PITCH_V8 := 0.114
# feed points of each rail at this bump pitch in um, and the size of a point; supply at SS for the estimate
POWER_FEED_PITCH := 43.2
POWER_BUMP_SIZE := 1.6
SUPPLY_VOLTS := 0.63

# scan
SCAN_CHAINS := 16
# chains of hclk flops, numbered from the last
SCAN_HCLK_CHAINS := 1
SCAN_ENABLE := scan_en
# chains follow a serpentine over stripes of this height, in um
SCAN_STRIPE := 5.4
# a flop whose data comes from the other clock within this many gates ends no chain
SCAN_SYNC_DEPTH := 3

# placement
# weak cells crowd the pins; repair adds no flops or clock gates
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*
PLACE_DENSITY := 0.62
PLACE_SEED := 1
# percent of each slew limit kept in hand by repair, for the step from estimates to extracted wires
SLEW_MARGIN := 10

# register copies after global placement
REGISTER_COPIES := 1
# the current-row and reference-row registers, which reach all seven lanes; the half-pel registers feed one lane
# each. Both are cleared in reset, so every copy holds its original's value from the first reset edge on.
REGISTER_COPY_CELLS := u_cur.rd_data_q* u_ref.row_q*
# a copy drives sinks within this half-perimeter, in um: about two lanes of the array
REGISTER_COPY_SPAN := 20
# registers with less setup slack than this at SS after global placement get copies, in ps. At 833 ps the 304
# row registers lie between 54.4 and 440.4 ps; the count a 10 ps bin rises to 12 to 14 by 80 ps and stays between
# 9 and 20 from there to 200 ps, so the limit lies in that band. 140 ps, at the end of the band's peak, copies 86
# registers and reads 55.04% at 11_final, over the utilisation check's 55.0%; 120 ps copies 53 (record R9)
REGISTER_COPY_SLACK := 120
# drive of each copied register and copy, from its cluster's load: the smallest of these whose slack lies within
# the tolerance of the best, in ps. The layout's dont-use list keeps repair off every flip-flop.
REGISTER_COPY_SIZES := SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L
REGISTER_COPY_SIZE_TOLERANCE := 10

# spare cells after global placement, in groups on a square grid over the core outside the macros and the
# pass-through strips: a tie cell, gates with their inputs on it and outputs open, kept by dont_touch, and scan flops
# on the port's clock net, data on the tie cell, which the tree takes as sinks and the chains stitch
SPARE_TIE := TIELOx1_ASAP7_75t_L
SPARE_GATES := INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AO21x1_ASAP7_75t_L \
               OA21x2_ASAP7_75t_L
SPARE_FLOP := SDFHx1_ASAP7_75t_L
SPARE_FLOPS := 2
# groups for 1% of the final cells: 43,202 cells without spares at 407 rows (taps and macros apart), so
# 48 groups of 9 make 432 of 43,634
SPARE_GROUPS := 48
# hclk spare flops go to the groups nearest the hclk flops, which are the register slave's
SPARE_CLOCK := clk
SPARE_HCLK_CLOCK := hclk

# clock tree: LVT buffers of x12 class on M5-like wires; the tree's skew stays inside the port skew limit
CLOCK_WIRE_LAYER := M5
CTS_BUFFERS := BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
# ps; port registers must lie within 30 ps of the mean arrival
CTS_MAX_SKEW := 30
# ps at SS, below the clock pin limit of 60 ps at TT
CTS_MAX_SLEW := 50
# clk trunk at places computed from the floorplan (flow/clock_plan.tcl): root and trunk buffers, and a tap with a
# free-running buffer for each region and each lane; LANES as in the RTL
CLOCK_LANES := 7
CLOCK_TRUNK_BUFFER := BUFx16f_ASAP7_75t_L
CLOCK_TAP_BUFFER := BUFx12f_ASAP7_75t_L
# the RTL's clock gates at this size drive up to so many registers alone
CLOCK_GATE_CELL := ICGx5_ASAP7_75t_L
CLOCK_GATE_DIRECT_SINKS := 32
# skew within each subtree that the tree builder builds, in ps: the balance step sets the skew between them.
# At 20 ps a free-running subtree alone spread up to 19 ps, and the tree read 32.3 ps at sign-off's extraction
# on one placement; 10 ps takes more leaf buffers and hold buffers, which the hold repair's delay cells pay for.
CLOCK_BRANCH_MAX_SKEW := 10
# balance: early branches take pads of this cell, counted at this delay in ps at SS, in rounds until the
# registers' late arrivals at SS lie within the skew aim, in ps
CLOCK_PAD_BUFFER := BUFx2_ASAP7_75t_L
CLOCK_PAD_DELAY := 27
CLOCK_BALANCE_ROUNDS := 6
CLOCK_BALANCE_SKEW := 20
MACRO_CLOCK_PIN := clk
# the gate in front of each SRAM clock pin but u_cur's; it stands beside its macro's clock pin from global
# placement on, and the tree takes its clock pin as an ordinary sink
MACRO_CLOCK_GATE := ICGx8DC_ASAP7_75t_L
# um from the macro's edge within which a gate must start on its row, else it takes the row below
MACRO_CLOCK_GATE_REACH := 5
# ps kept above zero by repair, for routing and extraction
SETUP_MARGIN := 10
HOLD_MARGIN := 10
HOLD_BUFFER_PERCENT := 15
# Hold repair alone may also take the kit's delay cells, which the weak-cell rule above bars: HB4xp67 gives
# 35 ps at FF for BUFx4's area, where BUFx4 gives 19 ps, and hold buffers drive a single pin beside it.
HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# global route: no overflow is accepted
ROUTE_CONGESTION_ITERATIONS := 100

# detailed route: signals M2 to M7, M8 and M9 carry power alone; further calls while violations are left.
# M1 is left to the cells' pins, since router wires and patches on M1 widen a pin over its V0 cut (V0.M1.AUX.3).
ROUTE_BOTTOM_LAYER := M2
ROUTE_TOP_LAYER := M7
ROUTE_CALLS := 3

# fill: every row filled, taps kept
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ECO on the final layout, timed with sign-off's parasitics of it; its database is the one handed off
FINAL_STAGE := 12_eco
# the stage that the ECO repairs and the stage that it writes; with fill kept, every cell of the input stays in
# place and fill is removed only where new cells go, as a later ECO on a released database needs
ECO_INPUT := 11_final
ECO_OUTPUT := 12_eco
ECO_KEEP_FILL := 0
ECO_SIGNOFF_OUT ?= $(ROOT)/build/signoff/pre-eco
ECO_PARASITICS_DIR ?= $(ECO_SIGNOFF_OUT)/parasitics
# ps and percent kept in hand: the parasitics are sign-off's own, so only real misses are repaired, except hold,
# which keeps 9 ps: the scan-in ports' paths into the chains' first flip-flops read +1.6 ps at FF with none, the
# timing models, which leave out the driving cell, read hold about 3 ps lower than sign-off, and scan hops between
# the tree's regions part at the root and keep little CRPR
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN := 9
ECO_SLEW_MARGIN := 0
ECO_CAP_MARGIN := 0
# hold buffers at most, in percent of the cells
ECO_HOLD_BUFFER_PERCENT := 1
export FINAL_STAGE ECO_INPUT ECO_OUTPUT ECO_KEEP_FILL ECO_PARASITICS_DIR ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_HOLD_BUFFER_PERCENT

# layout stream and picture
LAYER_MAP_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

export ROOT PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_NAMES MACRO_LEFS MACRO_LIBS RC_SETTINGS TRACKS SITE THREADS
export CORNER_LIBS FAST_CORNER_LIBS FUNC_SDC SHIFT_SDC COMMON_SDC SDC_HELPER_DIR
export MACRO_PAIRS_VECTORS MACRO_PAIRS_BANKS UTILISATION_AFTER_PLACEMENT UTILISATION_BAND
export CORE_UTILISATION CELL_GROWTH OUTLINE_ROWS DIE_ASPECT ROW_HEIGHT CORE_MARGIN_ROWS MACRO_HALO MACRO_BACK_GAP MACRO_RAIL_STEPS PASS_WEST_STRIP PASS_EAST_STRIP
export CHANNEL_HOLD_BUFFERS CHANNEL_DENSITY HOLD_BUFFER CHANNEL_FLOP PORT_BUFFER
export PIN_LAYER_NORTH_SOUTH PIN_LAYER_EAST_WEST PIN_LAYER_OVER_MACRO PASS_EAST_PINS_LOW SIGNAL_LAYERS CLOCK_LAYERS
export TAP_CELL TAP_DISTANCE PDN_STRAP_PITCH PDN_MESH_PITCH PDN_M5_WIDTH PDN_MESH_WIDTH PDN_M7_WIDTH PDN_CUT_PITCH_V6 PDN_CUT_PITCH_V7 PDN_CUT_PITCH_V8 POWER_FEED_PITCH POWER_BUMP_SIZE SUPPLY_VOLTS
export SCAN_CHAINS SCAN_HCLK_CHAINS SCAN_ENABLE SCAN_STRIPE SCAN_SYNC_DEPTH LAYOUT_DONT_USE PLACE_DENSITY PLACE_SEED SLEW_MARGIN
export CLOCK_LANES CLOCK_TRUNK_BUFFER CLOCK_TAP_BUFFER CLOCK_GATE_CELL CLOCK_GATE_DIRECT_SINKS CLOCK_PAD_BUFFER CLOCK_PAD_DELAY CLOCK_BALANCE_ROUNDS CLOCK_BALANCE_SKEW CLOCK_BRANCH_MAX_SKEW
export CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW MACRO_CLOCK_PIN MACRO_CLOCK_GATE MACRO_CLOCK_GATE_REACH SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT HOLD_DELAY_CELLS
export REGISTER_COPIES REGISTER_COPY_CELLS REGISTER_COPY_SPAN REGISTER_COPY_SLACK REGISTER_COPY_SIZES REGISTER_COPY_SIZE_TOLERANCE
export SPARE_TIE SPARE_GATES SPARE_FLOP SPARE_FLOPS SPARE_GROUPS SPARE_CLOCK SPARE_HCLK_CLOCK
export CLOCK_TRUNK_LAYERS ROUTE_CONGESTION_ITERATIONS ROUTE_BOTTOM_LAYER ROUTE_TOP_LAYER ROUTE_CALLS FILL_CELLS LAYER_MAP_TECH CELL_GDS RCX_RULES
