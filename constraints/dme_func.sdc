# Dewberry-DME functional mode
# Times in ps, capacitances in fF.

# Speed grade
# The layouts are built for the 1.2 GHz grade. DME_GRADE = 1.0 gives the
# period and port budgets of the 1.0 GHz grade, by which the sign-off judges
# the same layouts once more (signoff/dme.toml). Each core-clock budget
# keeps its share of the period: west 40% (L2 controller) and 55% (load-store
# unit), east 45%. The fabric clock and every other budget are the same in
# both grades.
set dme_grade 1.2
if {[info exists ::env(DME_GRADE)]} {
    set dme_grade $::env(DME_GRADE)
}
switch -- $dme_grade {
    1.2 {
        set dme_period 833
        set dme_l2_budget 333
        set dme_lsu_budget 458
        set dme_mesh_budget 375
    }
    1.0 {
        set dme_period 1000
        set dme_l2_budget 400
        set dme_lsu_budget 550
        set dme_mesh_budget 450
    }
    default {
        error "dme_func.sdc: unknown speed grade DME_GRADE=$dme_grade"
    }
}

# Core clock
create_clock -name clk -period $dme_period [get_ports clk]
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
set_input_delay {*}$core -max $dme_l2_budget $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs

set l2_outputs [get_ports {l2_req_* l2_upd_* l2_st_hit l2_fill_hit l2_snp_* l2_wb_credit}]
set_output_delay {*}$core -max $dme_l2_budget $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# West edge, load-store unit
set lsu_inputs [get_ports {lsu_hint_valid lsu_hint[*] lsu_st_* lsu_fill_*}]
set_input_delay {*}$core -max $dme_lsu_budget $lsu_inputs
set_input_delay {*}$core -min 0 $lsu_inputs

set lsu_outputs [get_ports lsu_hint_ready]
set_output_delay {*}$core -max $dme_lsu_budget $lsu_outputs
set_output_delay {*}$core -min 0 $lsu_outputs

# East edge, mesh stop channel, snoops and acknowledgments
set mesh_inputs [get_ports {mesh_tx_credit mesh_stop_ready mesh_snp_valid mesh_snp_addr[*] mesh_snp_id[*] mesh_ack_valid mesh_ack[*]}]
set_input_delay {*}$core -max $dme_mesh_budget $mesh_inputs
set_input_delay {*}$core -min 0 $mesh_inputs

set mesh_outputs [get_ports {mesh_tx_valid mesh_tx_flit[*] mesh_snp_credit mesh_credit_ready}]
set_output_delay {*}$core -max $dme_mesh_budget $mesh_outputs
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
# Bound these paths by one period of the faster clock, clk at 1.2 GHz, in
# both grades, and drop their hold checks, since the synchronizers retime
# the release.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n frst_n}]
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
set dme_scan_budget [expr {$dme_period / 2}]
set_input_delay {*}$core -max $dme_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $dme_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# Crossings between clk and fclk
source [file join [file dirname [info script]] dme_crossings.sdc]
