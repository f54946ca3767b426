// Top trace scope

`verilator_config

// Lane internals stay out, because the lanes count as macros at the top
tracing_off -scope "aloft_fme_tb.*"
tracing_on -scope "aloft_fme_tb.dut.*"
tracing_off -scope "aloft_fme_tb.dut.u_lane*.u_*"
