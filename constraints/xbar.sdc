if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# CLOCKS
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1250
}
set reg_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
if {$mode eq "func"} {
    # Every flop captures its D input in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # Resets come through their synchronizers in functional mode
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Every flop takes its scan input and every clock gate is open in shift mode
    set_case_analysis 1 [get_ports scan_en]
    # The reset pins drive the internal resets directly in shift mode
    set_case_analysis 1 [get_ports test_mode]
}
# The flow leaves test_mode free, as it does scan_en. Held at 0, its net was
# left out of port buffering and of repair, and reached the reset copies and
# the slices at 3.7 ns of slew (run t8).

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files inside the slices have only a typical view, so a flat reading gives them
# twice the usual derate, as the slice's own constraints do. Sessions that read the slices by
# their views have no register file instance, so there it changes nothing.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
    set_timing_derate -early -cell_delay 0.90 $register_files
    set_timing_derate -late -cell_delay 1.10 $register_files
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set reg_clock [at_mean_arrival reg_clk]

if {$mode eq "shift"} {
    set cluster_budget [expr {0.4 * $core_period}]
    set target_budget [expr {0.4 * $core_period}]
    set register_budget [expr {0.4 * $reg_period}]
} else {
    set cluster_budget 500
    set target_budget 625
    set register_budget 4500
}

# CLUSTER PORTS
set cluster_inputs [get_ports {cl*_cmd_valid cl*_cmd_data* cl*_wp_ready cl*_wr_valid cl*_wr_data* cl*_wr_last cl*_rd_ready}]
set_input_delay {*}$core_clock -max $cluster_budget $cluster_inputs
set_input_delay {*}$core_clock -min 0 $cluster_inputs

set cluster_outputs [get_ports {cl*_cmd_ready cl*_wp_valid cl*_wp_tag* cl*_wr_ready cl*_rd_valid cl*_rd_data* cl*_rd_tag* cl*_rd_last cl*_rd_resp*}]
set_output_delay {*}$core_clock -max $cluster_budget $cluster_outputs
set_output_delay {*}$core_clock -min 0 $cluster_outputs

# TARGET PORTS
set target_inputs [get_ports {tg*_cmd_ready tg*_wr_ready tg*_rd_valid tg*_rd_data* tg*_rd_tag* tg*_rd_last tg*_rd_resp*}]
set_input_delay {*}$core_clock -max $target_budget $target_inputs
set_input_delay {*}$core_clock -min 0 $target_inputs

set target_outputs [get_ports {tg*_cmd_valid tg*_cmd_data* tg*_cmd_tag* tg*_wr_valid tg*_wr_data* tg*_wr_tag* tg*_wr_last tg*_rd_ready}]
set_output_delay {*}$core_clock -max $target_budget $target_outputs
set_output_delay {*}$core_clock -min 0 $target_outputs

# REGISTER PORT
set register_inputs [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set_input_delay {*}$reg_clock -max $register_budget $register_inputs
set_input_delay {*}$reg_clock -min 0 $register_inputs

set register_outputs [get_ports {rp_ack rp_rdata*}]
set_output_delay {*}$reg_clock -max $register_budget $register_outputs
set_output_delay {*}$reg_clock -min 0 $register_outputs

# SCAN
# Chains 0 to 29 run on core_clk, chain 30 on reg_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}

set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]

set reg_scan_budget [expr {0.4 * $reg_period}]
set_input_delay {*}$reg_clock -max $reg_scan_budget [get_ports {scan_in[30]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[30]}]
set_output_delay {*}$reg_clock -max $reg_scan_budget [get_ports {scan_out[30]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[30]}]

if {$mode eq "flow"} {
    set_input_delay {*}$core_clock -max $core_scan_budget [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

    # The flow leaves scan_en free so that the shift paths get hold repair. It only
    # changes at the 10 ns shift rate, so its setup is checked over eight core cycles.
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    # Hold of the same scan_en paths stays at the launch edge
    set_multicycle_path -hold 7 -from [get_ports scan_en]
}

# RESETS
# Both reset pins are asynchronous. In functional mode each reaches only the first stage of
# its synchronizer, in shift mode every flop of its domain. Bound the pin to those flops by
# one core_clk period so that release lands within a cycle everywhere.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n reg_rst_n}]
if {$mode eq "flow"} {
    # The flow leaves test_mode free, so the pins also reach every flop through the scan-test
    # bypass, which shift mode bounds by its own 10 ns period; the flow gives those paths that
    # bound too. The functional path, into each synchronizer's first stage, keeps one core
    # period. On run t9's first global route the 1.25 ns bound on the bypass made 79 ps of
    # setup misses that neither sign-off mode has.
    set_max_delay -ignore_clock_latency [expr {8 * $core_period}] -from [get_ports {core_rst_n reg_rst_n}]
    set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n reg_rst_n}] \
        -to [get_cells {u_core_reset.u_sync.u_sync.stage1* u_reg_reset.u_sync.stage1*}]
}
# A reset pin has no clock, so it has no hold requirement
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# REGISTER PORT CROSSING
# The request and the access fields (write, address, write data) are registered on reg_clk.
# The request crosses through a two-stage synchronizer, and the fields are held while it is
# high; the acknowledge crosses back the same way. The read data is held by the core while its
# acknowledge is high. The clocks have no fixed phase, so each direction is bounded to one core_clk
# period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledge and read data back to reg_clk
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

if {$mode eq "flow"} {
    # Only the flow's mode times scan_en, on core_clk. Into a reg_clk flop it crosses the
    # clocks, where the one-period bound above would hold its outside delay and the mean
    # core_clk arrival that it counts from against one core period. It changes at the 10 ns
    # shift rate, so it keeps the eight core cycles of its multicycle path there too.
    set_max_delay -ignore_clock_latency [expr {8 * $core_period}] -from [get_ports scan_en] -to [get_clocks reg_clk]
}

if {$mode eq "flow"} {
    # Fanout bound for the flow's repair only. The return crossbar's select nets were
    # single buffers into about 55 AO222 inputs each, within the slew limit on the
    # placement's estimates and up to 0.417 ns once routed (run t9); 277 signal nets
    # had more than 32 loads.
    set_max_fanout 32 [current_design]
}
