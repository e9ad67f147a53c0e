`verilator_config

// The wrapper's and the bench's own variables are not dumped. With them,
// version 5.046 stops with an internal error in its localize step.
tracing_off -scope "xbar_power_tb" -levels 1
tracing_off -scope "xbar_power_tb.bench" -levels 1
