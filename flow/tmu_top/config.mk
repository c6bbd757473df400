# ============================================================================
# config.mk
# Flow settings of the top
# ============================================================================

export DESIGN_NAME            = tmu_top

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
export VT_LIST                = R L SL
export DONT_USE_CELLS         = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
export OCV_DERATE             = 0.05
export SRAM_DERATE            = 0.10

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_MARGIN            = 1.08
export CHANNEL_WIDTH          = 9.936
export BAND_UTILIZATION       = 50
export BANK_STRIP_UTILIZATION = 27
export BANK_SLICES            = 0 1 2 3
export NORTH_PATTERN          = ^(u_remap|u_req_stage|u_rsp_join|g_lane|g_desc|u_desc_table|tex_reset_north)
export SLICE_ROW_MIN_WIDTH    = 4.0
export PLACE_SITE             = asap7sc7p5t
export MACRO_ROWS_HALO_X      = 2.0
export MACRO_ROWS_HALO_Y      = 2.0
export MACRO_PAIR_GAP         = 0.216
export BANK_REGION_MARGIN     = 20
export BANK_REGION_EXCLUDE    = \.blk_data\W
export HEAD_REGION_SLICES     = 3
export HEAD_REGION_REACH      = 24
export PIN_BUFFER_CELL        = BUFx4_ASAP7_75t_SL
export HOLD_BUF_CELL          = BUFx2_ASAP7_75t_R
export HOLD_BUFFERS_PER_INPUT = 3
export HOLD_STRIP_FILL        = 50
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export TAP_CELL_NAME          = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE           = 25
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export SUPPLY_PIN_LAYER       = M9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_EXCLUDE           = \.stage[12]\W|^spare_
export SCAN_DOMAINS           = tex_clk:32:12 fab_clk:44:1 apb_clk:45:1
export SCAN_MAX_LENGTH        = 1600
export SCAN_END_AT_PORT       = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.68
export MAX_WIRE_LENGTH        = 100

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
export SPARE_PITCH            = 30
export SPARE_REACH            = 25
export SPARE_AREA_PCT         = 1.0
export SPARE_CELLS            = NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 INVx1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 DFFHQNx1_ASAP7_75t_R:1
export SPARE_TIE_CELL         = TIELOx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
export SETUP_MARGIN           = 15
export SETUP_GOAL             = 22
export MEMORY_PIN_KEEPOUT     = 0.5
export HOLD_MARGIN            = 10
export GLOBAL_ROUTE_REPAIR     = 0
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTE_LAYER_ADJUSTMENT = M2 0.3 M3 0.25 M4-M7 0.2
export FILL_CELLS             = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export DETAILED_ROUTE_ITERATIONS = 64
