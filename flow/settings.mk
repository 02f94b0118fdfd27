# COMMON
DESIGN        = fjord_pimc
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef
# Results repeat exactly only at a fixed thread count. Twelve leave three of the 15 cores for other work.
THREADS       = 12
MACROS        = fakeram_256x64 fakeram_256x128 fakeram7_128x64
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS  = M4-M7

# Vt flavours by their tags: the first gives flops and the clock tree
VT_BASE       = L
VT_FAST       = SL
VT_LOW_LEAK   = R

# Weak gates are barred for congestion, and so are flops without a scan twin
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDFL*

# SYNTH
SYNTH_DONT_USE    = SDF* ICG*
SYNTH_PERIOD_PS   = 1000
SYNTH_DRIVER      = BUFx2_ASAP7_75t_L
SYNTH_LOAD_FF     = 3.9

# FLOORPLAN
FLOORPLAN_UTILIZATION  = 0.54
# The core outline fixed at the RTL freeze (54% of the frozen netlist); empty values size it from the
# utilization above. A netlist that fills it to more than the maximum stops the stage.
FLOORPLAN_CORE_WIDTH   = 229.122
FLOORPLAN_CORE_HEIGHT  = 152.280
FLOORPLAN_MAX_UTILIZATION = 0.56
FLOORPLAN_ASPECT       = 1.5
FLOORPLAN_CORE_MARGIN  = 1.08
FLOORPLAN_PAIR_CHANNEL = 14.0
FLOORPLAN_CENTRAL      = 45.0
FLOORPLAN_EDGE_GAP     = 14.0
FLOORPLAN_PIN_HALO     = 2.16
FLOORPLAN_SIDE_HALO    = 0.54
FLOORPLAN_BUFFER_ZONE  = 2.0
FLOORPLAN_TAP_DISTANCE = 25
FLOORPLAN_PIN_LAYER_H  = M4
FLOORPLAN_PIN_LAYER_V  = M5

# PDN
PDN_RAIL_PITCH   = 0.54
PDN_M5_WIDTH     = 0.12
PDN_M5_PITCH     = 5.4
PDN_M5_OFFSET    = 0.3
PDN_M6_WIDTH     = 0.288
PDN_M6_PITCH     = 5.4
PDN_M6_OFFSET    = 0.513
PDN_M7_WIDTH     = 0.544
PDN_M7_PITCH     = 10.8
PDN_M6_M7_CUT_PITCH = 0.34 0.08
PDN_TOP_M8_PITCH = 10.8

# SCAN
SCAN_CORE_CLOCK    = core_clk
SCAN_CORE_CHAINS   = 12
SCAN_FABRIC_CLOCK  = ahb_hclk
SCAN_FABRIC_CHAINS = 1
SCAN_MAX_LENGTH    = 1500
SCAN_BAND          = 10.8
SCAN_ENABLE_FANOUT = 32

# PLACE
# With one site of padding a side the padded cells filled 66% of the free area of the frozen RTL, and the
# placer replaced the density by a uniform 0.67 (GPL-0302, runs/r14_sixth_pass.rst). Without it (r17) the
# placer keeps 0.62, and setup with ideal clocks went from -71.2 to -33.7 ps. r17's detailed route
# converged no worse than r14's with the padding, and its violations gathered at a stack of clock delay
# buffers, not at packed cells (runs/r17_seventh_pass.rst).
PLACE_DENSITY     = 0.62
PLACE_GLOBAL_OPTIONS = -timing_driven -routability_driven
PLACE_PAD         = 0
# Depth from each SRAM's pin edge of the region that holds its read-data registers and read clock gate
# (flow/place.tcl), half the 14 um pair channel; 0 leaves them free
PLACE_READ_REGION_UM = 7
PLACE_SLEW_MARGIN = 20
PLACE_CAP_MARGIN  = 20
PLACE_CLOCK_LAYER = M5
PLACE_LAYER_ADJUSTMENT = 0.25
PLACE_CLOCK_PORTS = core_clk ahb_hclk
PLACE_ASYNC_INPUTS = core_rst_n ahb_hresetn
PLACE_ACC_REGISTERS = *lane0*acc_* *lane1*acc_*

# CTS
CTS_CORNERS           = SS FF
CTS_BUFFERS           = BUFx4 BUFx8 BUFx12
CTS_CLUSTER_SIZE      = 20
CTS_CLUSTER_DIAMETER  = 40
CTS_MACRO_GATE        = ICGx4
CTS_CLOCK_SLEW        = 40
CTS_SPLIT_ROUNDS      = 3
CTS_DELAY_BUFFER      = BUFx4
CTS_DELAY_STEP        = 20
CTS_BALANCE_CORNER    = SS
CTS_BALANCE_TOLERANCE = 8
CTS_BALANCE_ROUNDS    = 6
# Delay common to every branch below a clock net goes once on that net (hoist_moves in
# flow/clock_balance.tcl); 0 puts every branch's delay at its own driver
CTS_BALANCE_HOIST     = 1
# Rounds of parting the clock nets that join two parts of the macro row (flow/clock_leaves.tcl)
CTS_ROW_ROUNDS        = 8
CTS_SETUP_MARGIN      = 10
CTS_HOLD_MARGIN       = 15
CTS_TNS_PERCENT       = 100

# ROUTE
# Capacity taken off each layer for global routing. Only M6 crosses the macro row horizontally and M5
# and M7 vertically, and M7 carried 2.5% of its capacity in the second pass, so the upper layers keep
# the most.
ROUTE_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.10 M7 0.10
ROUTE_CONGESTION_ITERATIONS = 100
ROUTE_MAX_OVERFLOW     = 0
ROUTE_CLOCK_SLEW       = 50
# Leaf buffers brought to their loads (flow/groute.tcl), off until a pass is judged with it
ROUTE_LEAF_MOVES       = 0
# Extracted slews in r07 passed the 320 ps limit by up to 32% on 1- to 4-load nets of 57 to 122 um driven
# by BUFx2, INVx1 and SDFHx1 (ties aside), which global-route repair at a 10% margin had passed.
ROUTE_SLEW_MARGIN      = 30
ROUTE_CAP_MARGIN       = 10
# Longest signal wire (um) that the global-route repair leaves unbuffered. In r21 a BUFx3 in the macro row
# drove one scan input beside it and two OA222 inputs 110 um west; global route passed it, and sign-off
# read 413 ps of slew at SS on the far pins. At 100 that net gets a buffer (r22c); at 80 (r22b) the rule
# also buffered core_rst's fan-out on the path into the RLS engine's clock gate, which fell from -15.2
# to -25.7 ps at global route (runs/r21_level_trial.rst).
ROUTE_MAX_WIRE_UM      = 100
ROUTE_SETUP_MARGIN     = 10
ROUTE_HOLD_MARGIN      = 15
# Registers that an input's path reaches with less setup slack than the margin (ps) are clocked later, to
# at most the limit (ps) after the mean (flow/groute.tcl, port capture skew). The margin covers the
# 13 ps that r09's worst path lost from global route to the routed database (runs/r09_fifth_pass.rst).
# The limit counts CTS_DELAY_STEP a buffer, which is short: on r22's global routes, with a limit of 30,
# u_rls.pi_reading took two buffers from at least 10 ps before the mean to 47.6 ps after it, against
# sign-off's 50.
ROUTE_PORT_SKEW_MARGIN = 25
ROUTE_PORT_SKEW_LIMIT  = 20
# Clock gates whose enable has less setup slack than the margin (ps) are placed at the median of their
# nets' pins, given back the latency that their loads gain as delay buffers in front of the gate, and
# the registers that launch such enables are hung a stage higher where their outputs hold and their
# inputs set up by the two margins (ps) that follow (flow/gate_enables.tcl). In r22c the RLS engine's
# gate missed its enable check by 15.2 ps at global route; on those routes, with placement estimates,
# the three steps took it from -5.2 to +33.0 ps.
ROUTE_GATE_MARGIN       = 20
ROUTE_GATE_HOLD_MARGIN  = 15
ROUTE_GATE_SETUP_MARGIN = 40

# PATCH
# Leaf buffers are brought to their loads at global route (flow/groute.tcl) and, for leaf nets with a
# register clock pin still over PATCH_CLOCK_SLEW at PATCH_CORNER (sign-off's 60 ps at TT, less a margin),
# on the routed database (flow/patch.tcl). Loads within PATCH_CLUSTER_UM of each other form one group,
# and a group within PATCH_NEAR_UM of its driver stays on it. In r09 the slow leaves' buffers stood 25 to
# 55 um from their loads.
PATCH_CORNER     = TT
PATCH_CLOCK_SLEW = 50
PATCH_NEAR_UM    = 20
PATCH_CLUSTER_UM = 20
PATCH_ROUTE_ATTEMPTS = 4
# The patch stage's route, off until the incremental route converges on this block
# (runs/r10_patch_trial.rst). A setting of its own, so that the global-route stage's stamp, which holds
# the PATCH settings, does not change with it.
LEAF_REROUTE     = 0
# Signal nets with an input over LEAF_SIGNAL_SLEW (ps) at PATCH_CORNER on the routed database get a driver
# for each group of loads far from theirs, and only the changed nets are routed again (flow/patch.tcl).
# These settings, too, are named LEAF_ so that only the patch stage's stamp holds them.
# The limit is sign-off's 320 ps less 12.5%: r24's worst such pin read 440.3 ps at TT, 439.7 at SS and
# 459.1 at FF.
LEAF_SIGNAL_SLEW    = 280
LEAF_SIGNAL_BUFFER  = BUFx4
# The split and its route run only where a net reaches LEAF_SIGNAL_ROUTE_SLEW at PATCH_CORNER: sign-off's
# 320 ps less 5%, since r24's slow net read 4% more at FF than at TT. Below it the nets are listed. r28's
# one net over 280 ps, net4557, read 297.8 ps at TT (sign-off's worst signal slew 294.9 ps at SS), and the route
# that the split needs took 1 h 52 min on r27.
LEAF_SIGNAL_ROUTE_SLEW = 305
# On r24's routed database the route of the split nets walked the whole die, stood at 2,503 violations
# at 90% of its first iteration after 34 minutes, and stopped on a pin without access (DRT-1231) of an
# untouched net; the stage's next attempt takes that net's wires off as well (7_patch_blocked.txt). The
# route costs about as much as one pass of the detailed router, and it is the one fix that reads the
# extracted slews: r24's three slow nets read 2.5 times their placement estimate (runs/r27_patch.rst).
LEAF_SIGNAL_REROUTE = 1
# With the other wires kept the route did not converge on r24 (2,928 then 2,731 violations, then DRT-1231
# on another untouched pin), so every wire is taken off and the block routed again from the guides.
LEAF_ROUTE_ALL      = 1
# Port registers further than this (ps) before their clock's mean on the routed database get delay buffers
# at their clock pins (flow/port_window.tcl): sign-off's 50 ps, less 5 ps for the ECO's and the finish
# stage's changes. Named LEAF_ so that only the patch stage's stamp holds it.
LEAF_PORT_WINDOW    = 45
# Slack (ps) that the delay buffers leave on what such a register launches and captures. The ECO's hold
# repair, at ECO_HOLD_MARGIN, follows.
LEAF_PORT_SETUP_MARGIN = 10
LEAF_PORT_HOLD_MARGIN  = 5

# ECO
ECO_CLOCK_SLEW   = 50
ECO_SLEW_BUFFER  = BUFx8
ECO_SETUP_MARGIN = 5
ECO_HOLD_MARGIN  = 10
ECO_SLEW_MARGIN  = 10
# Sign-off's slew limit (the kit's max_transition at SS), and the rounds of flavour swaps against it.
ECO_SLEW_LIMIT   = 320
ECO_SLEW_ROUNDS  = 3
ECO_CAP_MARGIN   = 10
ECO_HOLD_ROUNDS  = 20
ECO_SETUP_ROUNDS = 20
# Clock buffers that the ECO's port capture skew may slow, from a register's leaf up, and how far after
# its clock's mean (ps) a port register may then stand: sign-off's 50 ps, less 5, as the patch stage's
# window. Named SKEW_ so that only the ECO stage's stamp holds them: the global-route stage's holds the
# ECO settings.
SKEW_LEVELS      = 3
SKEW_PORT_WINDOW = 45
# Hold slack (ps) that those swaps leave on the registers' inputs; the hold repair that follows brings
# them back to ECO_HOLD_MARGIN.
SKEW_HOLD_FLOOR  = 0
# The repair that needs new wires routes the whole block again (flow/eco.tcl), so it is off
ECO_REROUTE      = 0

# FINISH
FINISH_FILL         = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
FINISH_EMPTY_CELLS  = fakeram.*
FINISH_VIEW_CORNERS = SS FF
FINISH_VIEW_MODES   = func shift
FINISH_IMAGE_WIDTH  = 800
