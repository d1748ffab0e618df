# Usage: sta -no_splash -exit scripts/eco_bank_slack.tcl, with PLATFORM_DIR, NETLIST and SPEF in the
# environment. Reads register-to-register setup slack at SS only: the port budgets are not set up here.

set liberty_dir $env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES AT SS
foreach vt {RVT LVT SLVT} {
    read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram_256x128.lib
read_liberty $liberty_dir/fakeregfile_64x64.lib

# ROUTED PARTITION
read_verilog $env(NETLIST)
link_design mfib_bank
read_spef $env(SPEF)
read_sdc constraints/mfib_bank.func.sdc
set_propagated_clock [all_clocks]

# ENDPOINTS OF THE TRIAL
foreach register {u_result.resp_data[0]$_DFF_P_ u_result.resp_parity_error$_DFF_P_ u_result.resp_valid$_DFF_P_} {
    report_checks -to [get_pins "$register/D"] -format end -digits 1
}
report_checks -to [get_pins {u_result.resp_data[0]$_DFF_P_/D}] -digits 1 -fields {cap}
