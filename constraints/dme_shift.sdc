# Dewberry-DME scan shift mode
# Times in ps, capacitances in fF.

# Core clock, shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock, shifting at 100 MHz
create_clock -name fclk -period 10000 [get_ports fclk]
set_clock_uncertainty -setup 75 [get_clocks fclk]
set_clock_uncertainty -hold 10 [get_clocks fclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode bypasses the reset synchronizers. scan_en stays free, so the
# shift paths and the paths through the clock gates' test enable are timed
# and repaired for hold.
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and derates
source [file join [file dirname [info script]] dme_electrical.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fclk]

# South edge, chains 0 to 15 on clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

# South edge, chain 16 on fclk
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# South edge, scan enable into both domains
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# South edge, resets
# With the synchronizers bypassed the resets act as synchronous inputs from
# the tester, so they get the scan budget.
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 4000 [get_ports frst_n]
set_input_delay {*}$fabric -min 0 [get_ports frst_n]

# West and east edges
# The tester drives and samples the functional ports on the shift clock
# with the scan budget, so that no path in this mode is left untimed.
set core_inputs [get_ports {l2_in_valid l2_in_hdr[*] l2_in_line[*] l2_ready lsu_hint_valid lsu_hint[*] lsu_st_* lsu_fill_* mesh_tx_credit mesh_stop_ready mesh_snp_valid mesh_snp_addr[*] mesh_snp_id[*] mesh_ack_valid mesh_ack[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {l2_req_* l2_upd_* l2_st_hit l2_fill_hit l2_snp_* l2_wb_credit lsu_hint_ready mesh_tx_valid mesh_tx_flit[*] mesh_snp_credit mesh_credit_ready}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# North edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 4000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$fabric -max 4000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Crossings between clk and fclk
source [file join [file dirname [info script]] dme_crossings.sdc]
