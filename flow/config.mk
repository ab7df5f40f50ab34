# ============================================================================
# config.mk    Flow settings for canoas_tdl by stage
# ============================================================================

export DESIGN                 = canoas_tdl
export PLATFORM_DIR           = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

export TECH_VT_PRIMARY        = LVT
export TECH_VT_REPAIR         = SLVT
export TECH_VT_HOLD           = RVT
export TECH_CORNERS           = SS FF TT
export TECH_MACROS            = fakeram_256x128
export TECH_SIGNAL_LAYERS     = M2 M7
export TECH_CLOCK_LAYERS      = M4 M7
export TECH_POWER_LAYERS      = M8 M9
export TECH_POWER_RESISTANCE  = M8 8.4e-3 M9 8.9e-3

# ----------------------------------------------------------------------------
# Every OpenROAD stage
# ----------------------------------------------------------------------------

# SS times setup and hold, FF hold. TT is read only for power.
export FLOW_CORNERS           = SS FF
export FLOW_SDC               = constraints/clocks.sdc constraints/ports.sdc
export FLOW_CLOCK_WIRE_LAYER  = M5

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_PARAMETERS       = LANES=128
export SYNTH_ABC_SCRIPT       = area
export SYNTH_PREFIX_ADDER_MODULES = tdl_phase_tracker tdl_sequencer tdl_skew_buffer tdl_dose_mapper
export SYNTH_DRIVER           = BUFx2_ASAP7_75t_L
export SYNTH_LOAD_FF          = 3.898

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FLOORPLAN_UTILIZATION  = 0.52
export FLOORPLAN_ASPECT       = 1.5
export FLOORPLAN_KEEPOUT      = 0.2
export FLOORPLAN_SCAN_CHAINS  = 16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_MAX_WIRE         = 70

# Broadcast nets (place.tcl): nets of this many loads or more are buffered
# first, with wires cut at PLACE_BROADCAST_WIRE um. A routed net reads
# about a sixth more wire delay than its global-route estimate, and a
# broadcast puts several long nets in series on one path, so the cut
# keeps the sum of their errors inside the 30 ps bound of the RC
# correlation. A shorter cut adds buffers in series to the broadcast.
# A net of fewer loads lies alone on its paths and keeps the 70 um cut.
export PLACE_BROADCAST_LOADS  = 8
export PLACE_BROADCAST_WIRE   = 50

# Spare cells (spares.tcl): a cluster for each 30 um bin with 60 placed
# cells or more, and more clusters until every placed cell lies within
# 25 um of one, which leaves 5 um of the 30 um spread for legalization and
# later buffers. On the placement of run r13g this gives 36 clusters of 15
# cells, about 1.2% of the placed cells. The mix serves a 2:1 select
# (three NAND2), an AND-OR term, a parity or counter bit, a long net (the
# BUFx4f) and a hold fix (HB1). The flop is a scan flop on clk. Spare
# flops on ring_clk joined the free ring registers that the tree stage
# gathers on its delay chain, the ring body lost its lag behind the
# holding register, and global route put 317 hold buffers on the ring
# (trial t1), so the ring has none.
export PLACE_SPARE_BIN        = 30
export PLACE_SPARE_MIN_CELLS  = 60
export PLACE_SPARE_REACH      = 25
export PLACE_SPARE_CELLS      = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NAND2xp5_ASAP7_75t_L \
                                NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L NOR2xp33_ASAP7_75t_L AOI21xp5_ASAP7_75t_L \
                                OAI21xp5_ASAP7_75t_L AOI22xp5_ASAP7_75t_L XNOR2xp5_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
                                HB1xp67_ASAP7_75t_L
export PLACE_SPARE_FLOP       = SDFHx1_ASAP7_75t_L
export PLACE_SPARE_TIE        = TIELOx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Left to pick from the whole list, the tree builder took BUFx24 for every
# stage and clusters of about 15 registers, and 700 such buffers drew as
# much power as the registers. Leaves of 30 registers within 50 um on BUFx8
# and a trunk of BUFx16f meet the 45 ps split target of cts.tcl with 40%
# less buffer area (runs table, trials t1 to t4).
export CTS_TREE_BUFFERS       = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER        = BUFx16f_ASAP7_75t_L
export CTS_LEAF_BUFFER        = BUFx8_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 30
export CTS_CLUSTER_DIAMETER   = 50

# Lag of the ring body's clock behind the other ring_clk registers (ps at
# SS), which the copy into the holding register needs for hold.
export CTS_RING_BODY_LAG      = 25

# Lag of the stage sample registers' clock behind the free clk registers
# (ps at SS): planned as ideal latency before the tree (setup.tcl), and
# the first aim of the leaf of their own that the tree stage builds
# (cts.tcl), whose final lag is chosen for slack below. Their input paths
# from the south pins set the worst slack of placement and of the tree
# stage, where they carry the on-chip variation of two whole clock
# paths. Plans of 22 and 24 ps gave other placements, whose trees missed
# setup elsewhere (trials t3 and t4) or stopped global route (trial t6),
# so the plan stays at 15 ps.
export FLOW_STAGE_SAMPLE_LAG  = 15

# The tree stage builds the stage sample leaf for slack and not for the
# plan (cts.tcl): its delay buffer is tried on each tree net within reach
# and in each size below, and the try with the best worst setup slack over
# the paths into and out of the sample registers is kept. The input paths
# carry the derate of two whole clock paths, which the ideal latency of the
# plan leaves out, so the leaf built 13.0 ps behind the free registers, as
# planned, left them at +37.5 ps at the tree stage against +70.4 ps out
# of the registers (run r15c). A try must keep the lag within
# CTS_SAMPLE_LAG_MAX ps at SS, which leaves about 10 ps of the 41.65 ps
# port-register skew of sign-off, and the hold of the inputs at FF at
# CTS_SAMPLE_HOLD_MIN ps or more, the global-route hold margin, so that no
# hold buffer lands on a stage input.
export CTS_SAMPLE_DELAY_BUFFERS = BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
export CTS_SAMPLE_LAG_MAX     = 32
export CTS_SAMPLE_HOLD_MIN    = 6

# ----------------------------------------------------------------------------
# Setup margins by stage (ps)
# ----------------------------------------------------------------------------

export PLACE_SETUP_MARGIN     = 75
export CTS_SETUP_MARGIN       = 50
export GRT_SETUP_MARGIN       = 35
export ROUTE_SETUP_MARGIN     = 15

# Area recovery at global route (area_recovery.tcl): cells whose setup
# slack at SS is at least this many ps are sized down, and kept at it.
# It lies twice the global-route margin above it, so no path that it
# touches comes near the margins of the later stages, and it leaves the
# drivers of the long nets below alone. The broadcast cut of placement
# adds about 14 um2 of cells, buffers and the hold buffers that follow
# them, and 70 ps takes back about 4 um2 more than 80 ps, which keeps the
# cell area about 5 um2 under its goal of 6,880 um2 (runs/release17.rst).
export GRT_RECOVERY_SLACK     = 70

# Drivers of long nets (grt.tcl): a net with this much wire capacitance in
# fF (about 25 um) or more on the kit's layer values, whose driver has
# less than GRT_LONG_NET_SLACK ps of setup slack, has its driver sized in
# the repair flavour for this slew in ps at SS or faster on the kit's
# values, since its routed capacitance can exceed the fitted estimate.
export GRT_LONG_NET_CAP       = 4
export GRT_LONG_NET_SLACK     = 130
export GRT_LONG_NET_SLEW      = 75

# ----------------------------------------------------------------------------
# Hold margins by stage (ps)
# ----------------------------------------------------------------------------

# Worst hold at FF fell by 2.9 to 6.1 ps from global to detailed route in
# six builds (runs table), and the ECO repairs what remains. Global route
# repairs hold again before any wire is fixed, so the tree stage repairs
# only what fails.
export CTS_HOLD_MARGIN        = 0
export GRT_HOLD_MARGIN        = 6
