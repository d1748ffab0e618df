# PARTITION VIEWS
# Abstract and slow timing view of mfib_bank, written from the partition's placed database until
# its routed hand-off views exist.
set bank_views $build_dir/bank_views
set hardened_lefs [list $bank_views/mfib_bank.lef]
set hardened_libraries [list $bank_views/mfib_bank_slow.lib]

# FLOORPLAN
set site_name asap7sc7p5t
set core_margin 1.08                    ;# four rows
set head_width 300.0                    ;# room for the sequencer east of the filter rows
set band_height 30.0                    ;# bank links at the west end, 789 wires
set bank_master mfib_bank
set bank_gap 4.0                        ;# least channel between partitions
set bank_step 0.432                     ;# M5 track and site grid, so partition pins stay on track
set filter_master fakeram_256x64
set filter_channel 10.8
set regfile_master fakeregfile_64x64
set regfile_channel 8.1
set back_gap 1.08                       ;# between the pinless backs of two macros
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set clock_port clk
set west_pin_layers {M4 M6}

# BAND
# Register groups by instance name prefix, each held to a stretch of the band of the given width.
# A stretch is centred at a share of the way from the head's east side to the east edge, or where
# a far bank's relay leaves the same slack on the wire to the partition's pins as on the wire and
# logic to the head, for the given logic on the head side in ps. An instance joins the first group
# that names it, so each far bank's outbound relay comes before its return registers, and both
# before the link ends, which take those of banks 0 and 1.
set relay_groups {
    bank2_outbound {u_link.g_bank[2].g_outbound_relay. u_link.g_bank[2].wake u_link.g_bank[2].start
                    bank_far_rst$}                                     {relay u_bank2 outbound 50}  24.0
    bank3_outbound {u_link.g_bank[3].g_outbound_relay. u_link.g_bank[3].wake
                    u_link.g_bank[3].start}                            {relay u_bank3 outbound 50}  24.0
    bank2_return   {u_link.g_bank[2].}                                 {relay u_bank2 return 470}   24.0
    bank3_return   {u_link.g_bank[3].}                                 {relay u_bank3 return 470}   24.0
    link_ends      {u_link.g_bank[ u_sequencer.g_launch[ u_sequencer.bk_valid u_sequencer.g_capture[
                    u_sequencer.capture_ u_config.g_result[ u_config.cfg_}  {share 0.0}   100.0
    result_near    {u_egress.u_result_relay0. u_egress.credit_pulse$}    {share 0.333}  24.0
    result_far     {u_egress.u_result_relay1. u_egress.credit_relay$}    {share 0.667}  24.0
    result_port    {u_egress.u_result_port. u_egress.credit_port$}       {share 1.0}    24.0
}
set relay_free_pins {clk scan_en scan_in* scan_out* test_mode}     ;# partition pins that no relay carries
set link_register_offset 29.0           ;# um west of bank 0, the head's launch and capture registers as placed
set band_wire_delay 0.7                 ;# ps/um, band wires as the repair buffers them
set bank_side_budget 390                ;# ps of wire from a partition pin to a top register
set head_side_budget 725                ;# ps of wire and logic between two top registers

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 2.7}
set strap_m8 {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
set strap_m9 {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
set cut_pitch_v6 0.078
set cut_pitch_v7 0.080
set cut_pitch_v8 0.114
set bump_pitch 50.0
set bump_pad 16.0                       ;# square pad footprint on M9
set bump_point_step 2.0                 ;# feed points along a strap under a pad

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set place_padding 1                     ;# sites right of every cell, for pin access on M2
set setup_margin 10                     ;# ps, kept for the clock tree and routing
set spare_pitch 30                      ;# um, grid of the spare groups
set spare_clock_skip {clock_*_pad*}     ;# balance chains, whose leaves no spare flop joins
set spare_clock_skip_masters {ICG*}    ;# gates that drive their registers with no buffer, sized for them alone
set spare_clock_reach 25                ;# um, farther spare flops take a buffer beside their register
set spare_clock_buffer BUFx12_ASAP7_75t_R

# SCAN
set scan_enable scan_en
set scan_chains {
    {scan_in[8] scan_out[8] clk}
    {scan_in[9] scan_out[9] clk}
    {scan_in[10] scan_out[10] clk}
    {scan_in[11] scan_out[11] pclk}
}
set scan_band 5.4                       ;# height of one serpentine band
set sync_first_stages {*stage1*}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_skew 25                   ;# ps
set macro_gate_master ICGx4_ASAP7_75t_R
set trunk_buffer BUFx16f_ASAP7_75t_R
set balance_buffer BUFx4_ASAP7_75t_R      ;# delay stages behind a chain's driver
set trunk_layers M6-M7
set trunk_start 186.0                   ;# east of the south filter row, at the clock pin's height
set link_end_reach 56.0                 ;# east of bank 0's west edge, the link ends stay on the head's tree
set spine_height 3.0                    ;# um above the core's south edge, the spine and east branch
set head_route_offset 25                ;# ps at SS, the head's tree routed against its estimate
set east_tap_offset 0                   ;# ps at SS, the east port registers' tap against the head's mean
set balance_stage 33                    ;# ps at SS, one balance buffer in a chain
set port_skew_limit 42                  ;# ps, port registers from the mean of all registers
set hold_margin 10                      ;# ps, at SS and FF
set output_hold_repair 0                ;# outputs hold by clock to output delay, see corners.tcl
set input_hold_margin 5                 ;# ps, below sign-off's reading of the request inputs' hold
set margin_inputs {req_* res_credit scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}
# The request inputs must meet hold at FF with cells whose delay at SS still fits their setup, and the
# SLVT hold cells are slower at FF for their delay at SS (about 1.75 times, against 2.1 in RVT).
set hold_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set hold_wire_buffer BUFx4_ASAP7_75t_R
set port_chain_inputs $margin_inputs     ;# inputs whose hold chains go to SLVT in the ECO while hold allows
set port_chain_setup_floor 5            ;# ps, an input under it trades hold down to the stricter reading's zero
set port_barred_buffers {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}   ;# kept out of the ECO's port round
set result_outputs {res_*}
set output_hold_margin 8                ;# ps, the result outputs' hold at FF against the late reference
set eco_slew_limit 288                  ;# ps, nine tenths of the library's 320 at SS, in the ECO stage alone
set eco_setup_margin 25                 ;# ps, the router reads some head paths that much better than sign-off
set band_run_span 35                    ;# um, nets longer than a repeater hop of the band, timed later in the ECO
set hold_slew_target 256                ;# ps, a fifth under the library's 320 at SS
set port_buffer BUFx4_ASAP7_75t_R

# ROUTING
set layer_adjustment 0.25
set congestion_iterations 100
set route_iterations 64

# FINAL
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}      ;# every flavour, for its own implant
