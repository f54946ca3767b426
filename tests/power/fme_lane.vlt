// Lane trace scope

`verilator_config

tracing_off -scope "aloft_fme_tb.*"
tracing_on -scope "aloft_fme_tb.dut.u_lane0.*"
