// Power window hookup

bind aloft_fme_tb power_window u_power_window (
  .clock            (core_clk),
  .tile_taken       (w_tile_valid && w_tile_ready),
  .result_taken     (e_res_valid && e_res_ready),
  .results_expected (case_blocks),
  .errors           (error_count)
);
