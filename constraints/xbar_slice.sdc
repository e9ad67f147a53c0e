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

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# SCAN ENABLE
if {$mode eq "func"} {
    # Every flop captures its D input in functional mode
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Every flop takes its scan input and every clock gate is open in shift mode
    set_case_analysis 1 [get_ports scan_en]
}

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have only a typical view, so they get twice the usual derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

if {$mode eq "shift"} {
    set bus_valid_budget [expr {0.4 * $core_period}]
    set spine_budget [expr {0.4 * $core_period}]
    set target_budget [expr {0.4 * $core_period}]
} else {
    set bus_valid_budget 450
    set spine_budget 750
    set target_budget 750
}

# COMMAND BUS AND CREDITS
set_input_delay {*}$core_clock -max $bus_valid_budget [get_ports bus_valid]
set_input_delay {*}$core_clock -min 0 [get_ports bus_valid]

set bus_inputs [get_ports {bus_cluster* bus_data*}]
set_input_delay {*}$core_clock -max $spine_budget $bus_inputs
set_input_delay {*}$core_clock -min 0 $bus_inputs

set credit_outputs [get_ports {credit_valid credit_cluster*}]
set_output_delay {*}$core_clock -max $spine_budget $credit_outputs
set_output_delay {*}$core_clock -min 0 $credit_outputs

# WRITE PULLS AND WRITE BUSES
set pull_outputs [get_ports {pull_valid pull_cluster* pull_tag*}]
set_output_delay {*}$core_clock -max $spine_budget $pull_outputs
set_output_delay {*}$core_clock -min 0 $pull_outputs

set write_bus_inputs [get_ports {wbus_valid* wbus_last* wbus_data*}]
set_input_delay {*}$core_clock -max $spine_budget $write_bus_inputs
set_input_delay {*}$core_clock -min 0 $write_bus_inputs

# RETURN STREAM AND STATUS
set_input_delay {*}$core_clock -max $spine_budget [get_ports ret_ready*]
set_input_delay {*}$core_clock -min 0 [get_ports ret_ready*]

set return_outputs [get_ports {ret_valid ret_cluster* ret_tag* ret_data* ret_last ret_resp* busy}]
set_output_delay {*}$core_clock -max $spine_budget $return_outputs
set_output_delay {*}$core_clock -min 0 $return_outputs

# RESET
set_input_delay {*}$core_clock -max $spine_budget [get_ports core_rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports core_rst_n]

# TARGET PORT
set target_inputs [get_ports {tg_cmd_ready tg_wr_ready tg_rd_valid tg_rd_data* tg_rd_tag* tg_rd_last tg_rd_resp*}]
set_input_delay {*}$core_clock -max $target_budget $target_inputs
set_input_delay {*}$core_clock -min 0 $target_inputs

set target_outputs [get_ports {tg_cmd_valid tg_cmd_data* tg_cmd_tag* tg_wr_valid tg_wr_data* tg_wr_tag* tg_wr_last tg_rd_ready}]
set_output_delay {*}$core_clock -max $target_budget $target_outputs
set_output_delay {*}$core_clock -min 0 $target_outputs

# SCAN
set scan_budget [expr {0.4 * $core_period}]
if {$mode eq "flow"} {
    set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

    # The flow leaves scan_en free so that the shift paths get hold repair. It only
    # changes at the 10 ns shift rate, so its setup is checked over eight core cycles.
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    # Hold of the same scan_en paths stays at the launch edge
    set_multicycle_path -hold 7 -from [get_ports scan_en]
}

set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
