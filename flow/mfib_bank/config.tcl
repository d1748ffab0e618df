# FLOORPLAN
set die_width 220.0                     ;# 4034 sites, four strips of it and the head make the 8:1 outline
set die_height 118.3                    ;# 430 rows, cells and macros at 54%
set site_name asap7sc7p5t
set core_margin 1.08                    ;# four rows
set table_master fakeram_256x128
set aging_master fakeregfile_64x64
set back_gap 1.08                       ;# between the pinless backs of two pairs
set aging_channel 6.0                   ;# in front of the register file's pins
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M5
set clock_port clk

# POWER GRID
set grid_pin_layer M6
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.300}      ;# a stack from every rail each 2.7 um
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60
set setup_margin 10                     ;# ps, kept for the clock tree and routing
set spare_pitch 30                      ;# um, grid of the spare groups
set spare_clock_gate u_root_icg.u_cell  ;# spare flops clocked like the partition's registers

# SCAN
set scan_enable scan_en
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
}
set scan_band 5.4                       ;# height of one serpentine band
set sync_first_stages {*stage1*}

# CLOCK TREE
set root_clock_gate u_root_icg.u_cell
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_skew 20                   ;# ps
set clock_cluster_size 40               ;# sinks a leaf buffer takes
set clock_cluster_diameter 80           ;# um, with 3,654 sinks the default clusters gave a tree one level deeper
set macro_gate_master ICGx4_ASAP7_75t_R
set macro_feed_levels 2                 ;# tree levels above a macro gate's leaf that feed it
set hold_margin 10                      ;# ps, at SS and FF
set input_hold_margin 6                 ;# ps, below sign-off's reading of the input registers' hold
set margin_inputs {rst_n wake probe_* upd_valid upd_bucket* upd_way* upd_rpf_fail cfg_* bist_start scan_in*}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_wire_buffer BUFx4_ASAP7_75t_R
set hold_slew_target 256                ;# ps, a fifth under the library's 320 at SS
set port_buffer BUFx4_ASAP7_75t_R

# ROUTING
set layer_adjustment 0.25
set congestion_iterations 100
set route_iterations 64

# FINAL
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}      ;# every flavour, for its own implant
