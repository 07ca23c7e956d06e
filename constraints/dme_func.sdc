# Dewberry-DME functional mode
# Times in ps, capacitances in fF.

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock, asynchronous to clk
create_clock -name fclk -period 2500 [get_ports fclk]
set_clock_uncertainty -setup 75 [get_clocks fclk]
set_clock_uncertainty -hold 10 [get_clocks fclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan and test mode are off in functional use, so shift paths and the
# reset synchronizer bypass are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and derates
source [file join [file dirname [info script]] dme_electrical.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fclk]

# West edge, L2 controller
set l2_inputs [get_ports {l2_in_valid l2_in_hdr[*] l2_in_line[*] l2_ready}]
set_input_delay {*}$core -max 400 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs

set l2_outputs [get_ports {l2_req_* l2_upd_* l2_st_hit l2_fill_hit l2_snp_* l2_wb_credit}]
set_output_delay {*}$core -max 400 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# West edge, load-store unit
set lsu_inputs [get_ports {lsu_hint_valid lsu_hint[*] lsu_st_* lsu_fill_*}]
set_input_delay {*}$core -max 550 $lsu_inputs
set_input_delay {*}$core -min 0 $lsu_inputs

set lsu_outputs [get_ports lsu_hint_ready]
set_output_delay {*}$core -max 550 $lsu_outputs
set_output_delay {*}$core -min 0 $lsu_outputs

# East edge, mesh stop channel, snoops and acknowledgments
set mesh_inputs [get_ports {mesh_tx_credit mesh_stop_ready mesh_snp_valid mesh_snp_addr[*] mesh_snp_id[*] mesh_ack_valid mesh_ack[*]}]
set_input_delay {*}$core -max 450 $mesh_inputs
set_input_delay {*}$core -min 0 $mesh_inputs

set mesh_outputs [get_ports {mesh_tx_valid mesh_tx_flit[*] mesh_snp_credit mesh_credit_ready}]
set_output_delay {*}$core -max 450 $mesh_outputs
set_output_delay {*}$core -min 0 $mesh_outputs

# North edge, AHB-Lite and interrupt on fclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Asynchronous resets
# Both resets assert through the clear pins of their synchronizers, and the
# assertion passes on to the registers that the synchronized reset clears.
# Bound these paths and drop their hold checks, since the synchronizers
# retime the release.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n frst_n}]
set_false_path -hold -from [get_ports {rst_n frst_n}]

# South edge, scan ports
# The chains are static in functional use, but their shift paths are still
# timed through the scan flops, so their ports get half a period of the
# chain's clock. Chains 0 to 15 are on clk, chain 16 on fclk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 500 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# Crossings between clk and fclk
source [file join [file dirname [info script]] dme_crossings.sdc]
