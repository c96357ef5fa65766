# ==============================================================================
# config.mk     Flow settings for cowra_llr by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME          = cowra_llr
export PLATFORM             = asap7
# The machine image sets FLOW_HOME, and the default below is where it puts
# OpenROAD-flow-scripts when a shell starts without it.
export FLOW_HOME           ?= /opt/orfs/flow
export PLATFORM_DIR         = $(FLOW_HOME)/platforms/asap7
export MACRO_MASTERS        = fakeram_256x128 fakeram7_256x34 fakeregfile_128x64
export UNITS                = u_rx_decoder u_frame_generator u_replay_ring u_tx_arbiter \
                              u_retry_controller u_script_engine u_stats_counters u_ring_node \
                              u_reg_bridge u_tod_capture
export SYNCHRONIZER_MODULES = sync_2ff reset_sync
export TOP_PARAMS           = TRIGGER_SLOTS 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The first threshold voltage named gives the flip-flops and clock buffers.
export ASAP7_USE_VT         = LVT RVT SLVT
VT_TAGS                     = $(patsubst %VT,%,$(ASAP7_USE_VT))
PRIMARY_VT_TAG              = $(firstword $(VT_TAGS))
LIB_DIR                     = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF             = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS              = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS           = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIB_FILES      = $(foreach m,$(MACRO_MASTERS),$(LIB_DIR)/$(m).lib)
lib_set                     = $(foreach vt,$(VT_TAGS),\
                                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES       = $(call lib_set,SS) $(MACRO_LIB_FILES)
export FAST_LIB_FILES       = $(call lib_set,FF) $(MACRO_LIB_FILES)
export TYPICAL_LIB_FILES    = $(call lib_set,TT) $(MACRO_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH.
export SYNTH_LIB_FILES      = $(call lib_set,SS)
export DONT_USE_CELLS       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_R
export ADDER_MAP_FILE       =
export LATCH_MAP_FILE       = $(PLATFORM_DIR)/yoSys/cells_latch_$(PRIMARY_VT_TAG).v
export ABC_SCRIPT           = $(FLOW_HOME)/scripts/abc_speed.script
export ABC_CLOCK_PS         = 1000
export ABC_DRIVER_CELL      = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export ABC_LOAD_IN_FF       = 3.898
export TIEHI_CELL_AND_PORT  = TIEHIx1_ASAP7_75t_$(PRIMARY_VT_TAG) H
export TIELO_CELL_AND_PORT  = TIELOx1_ASAP7_75t_$(PRIMARY_VT_TAG) L
export MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export CORE_UTILIZATION     = 53
export CORE_ASPECT          = 2.0
export CORE_MARGIN          = 2.16
# Outline fixed at RTL freeze: the core that 53% gave on the netlist of r13
export CORE_WIDTH           = 328.212
export CORE_HEIGHT          = 162.000
export PLACE_SITE           = asap7sc7p5t
export TAP_CELL             = TAPCELL_ASAP7_75t_$(PRIMARY_VT_TAG)
export MACRO_HALO           = 2.0
export WEST_BAND            = 60
# Each ring channel carries about 540 bank pins. With 12 um channels the
# pairs ended at x = 242 and the ring logic filled the free field east of
# bank 7, so the bank data crossed bank 7 on M6 and overflowed there. The
# wider channels take the row to the east band.
export RING_CHANNEL         = 24
export NORTH_CHANNEL        = 8
export SCAN_FLOP_CELL       = SDFHx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export LOCKUP_LATCH_CELL    = DLLx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_CHAINS          = 16

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
# The padded cells need 0.55 of the free area. At 0.60 the placer converges
# below 10% overflow with room left for repair buffers.
export PLACE_DENSITY        = 0.60
# Largest density in the ring channels and east of bank 7, in percent
export RING_CHANNEL_DENSITY = 30
export RING_EAST_DENSITY    = 45
export TIMING_DRIVEN        = 0
export CORNERS              = slow fast

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# r28 met setup at placement with no margin and read -201.7 ps on its first
# global route, mostly on long paths between units. Placement and the tree
# stage repair to this margin, and the stages on routed parasitics to the
# routed margin.
export SETUP_MARGIN_PS      = 50
export ROUTE_SETUP_MARGIN_PS = 0
# Global routing of r13 found 676 slew and 18 load violations on nets that
# the placement estimate had left at the limit, and their repair there took
# 50 minutes. Placement repair keeps this margin below both limits.
export SLEW_MARGIN_PCT      = 20
export CAP_MARGIN_PCT       = 20
export REPAIR_TNS_PCT       = 100
# r35's tree stage ended at 59.8% and its repair after global routing
# stopped at 60% (RSZ-0025) at -20.3 ps. r36, 0.4% larger, reached 60% in
# its tree stage 56 ps short of the margin.
export MAX_UTILIZATION      = 62

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# 24 SE pins within 30 um load a BUFx4f with about 25 fF. Three levels of
# four give 64 taps over some 800 leaf buffers.
export SCAN_ENABLE_FANOUT      = 24
export SCAN_ENABLE_DIAMETER    = 30
export SCAN_ENABLE_LEAF_BUFFER = BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_NODE_BUFFER = BUFx12f_ASAP7_75t_L
export SCAN_ENABLE_LEVELS      = 3

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# An RVT tree with the root mux and ICGx1 gates reaches about 480 ps at SS,
# so gates and tree buffers are SLVT. The nets above the leaf level (trunk,
# taps and tree buffers) are routed on M6 and M7, where the trunk rule gives
# twice the width. On the global route of r22 the router ran most vertical
# trunk wire on M5, at three times the estimated resistance.
export CLOCK_MIN_LAYER      = M6
export CLOCK_MAX_LAYER      = M7
# Clock wires are estimated as M6 at twice the width, in kohm/um and fF/um.
export CLOCK_WIRE_RES       = 0.0059
export CLOCK_WIRE_CAP       = 0.176
export CLOCK_GATE_TREE_CELL = ICGx3_ASAP7_75t_SL
export CTS_ROOT_BUFFER      = BUFx24_ASAP7_75t_SL
export CTS_BUFFERS          = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE     = 30
export CTS_CLUSTER_DIAMETER = 60
# Clones of ICGx2 with 24 sinks within 20 um reached 71 ps of clock slew at
# TT on placement parasitics, against 60 ps at the clock pins.
export CLOCK_GATE_FANOUT    = 16
export CLOCK_GATE_DIAMETER  = 20
export CLOCK_ROOT_BUFFER    = BUFx24_ASAP7_75t_SL
export CLOCK_TRUNK_BUFFER   = BUFx24_ASAP7_75t_SL
export CLOCK_TAP_BUFFERS    = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL \
                             BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                             BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CLOCK_TAP_FANOUT     = 20
export CLOCK_TAP_DIAMETER   = 30
export CLOCK_TAP_BALANCE_PS = 5
export CLOCK_TAP_ROUNDS     = 10
export CLOCK_LEAF_BUFFER    = BUFx4_ASAP7_75t_SL
export CLOCK_TRUNK_LEVELS   = 3
export CLOCK_BALANCE_BUFFER = BUFx8_ASAP7_75t_SL
export CLOCK_BALANCE_PS     = 15
# A bank's clock gate and its wire from a trunk node take 49 to 58 ps at SS.
export MACRO_CLOCK_EARLY_PS = 40
export MACRO_GATE_DELAY_PS  = 50

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
# The HB delay cells give more hold per area than buffers, and the platform
# bars them with its *xp* pattern.
export HOLD_BUFFER_CELLS    = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_MARGIN_PS       = 5
# The passes after routing repair at the slow and fast corners only. On
# r24's routed parasitics no endpoint within 20 ps of a hold miss was worse
# at TT than at FF (runs/r26_htree_route.rst), so the margin covers only the
# placement estimate of the nets that a pass creates.
export ECO_HOLD_MARGIN_PS   = 10
# The passes on the global route repair to the same margin. How far the
# detailed route moves hold slack from the global route's estimate has not
# been measured on this design.
export ROUTE_HOLD_MARGIN_PS = 10
export ECO_FULL_ROUTE_PCT   = 10
# The route after the repairs starts on a routed die, so its first
# iteration holds as much as the first detailed route's second (42 GB), and
# r32's second try was stopped for memory at 45 GB. jemalloc then returns
# freed pages at once instead of after 10 s.
export ECO_ROUTE_MALLOC_CONF = dirty_decay_ms:0,muzzy_decay_ms:0
# The repair on global-route parasitics fills the design to MAX_UTILIZATION,
# and r32's setup repair after routing stopped there (RSZ-0025) before any
# hold pass. The passes after routing get 4 points more.
export ECO_MAX_UTILIZATION  = 64
export HOLD_BUFFER_PCT      = 20

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------
export ROUTING_ADJUSTMENT      = 0.25
export ROUTING_ADJUSTMENT_UPPER = 0.10
export ROUTING_ITERATIONS      = 10
export GRT_SETUP_REPAIR        = 1
export DETAIL_ROUTE_ITERATIONS = 64
# The router's memory follows the area routed, not the thread count. On
# r35, 14 threads gave the same violation counts as 8, twice as fast, at a
# peak of 45.9 GB against 44.4 GB in the first iteration, with jemalloc,
# which keeps 7% less than glibc's allocator there. The route after the
# repairs peaked at 45 GB on 8 threads (r33) and keeps them.
export DETAIL_ROUTE_THREADS    = 14
export ECO_ROUTE_THREADS       = 8
export DETAIL_ROUTE_ALLOCATOR  = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
export FILL_CELLS              = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                                   DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                                   DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export SC_GDS                  = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The fakeram and fakeregfile macros have no layout.
export GDS_ALLOW_EMPTY         = fake.*

# ------------------------------------------------------------------------------
# Power grid and drop estimate
# ------------------------------------------------------------------------------
export SUPPLY_VOLTAGE       = 0.70
export BUMP_PITCH           = 50
export BUMP_PAD             = 16
export IR_DROP_LIMIT_PCT    = 3
export MACRO_POWER_MW       = fakeram_256x128 3.0 fakeram7_256x34 1.5 fakeregfile_128x64 1.5
