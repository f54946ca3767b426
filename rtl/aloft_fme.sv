// Aloft-FME top level

module aloft_fme (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  input  logic         w_tile_valid,
  output logic         w_tile_ready,
  input  logic [255:0] w_tile_data,
  input  logic [2:0]   w_tile_lane,
  input  logic         w_tile_last,

  input  logic         w_src_valid,
  output logic         w_src_ready,
  input  logic [127:0] w_src_data,

  input  logic         w_desc_valid,
  output logic         w_desc_ready,
  input  logic [63:0]  w_desc_data,

  output logic         e_res_valid,
  input  logic         e_res_ready,
  output logic [63:0]  e_res_data,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [32:0]  scan_in,
  output logic [32:0]  scan_out
);

  localparam int LANES = 8;

  // Resets and enables
  logic                   core_reset_sync_n;
  logic                   core_released;
  logic                   west_reset_n;
  logic                   east_reset_n;
  logic                   south_reset_n;
  logic                   tile_reset_n;
  logic                   source_reset_n;
  logic                   fabric_reset_n;
  logic                   core_reset_fabric_n;
  logic                   fabric_reset_core_n;
  logic                   init_done;
  logic                   west_enable;

  // West input to the distribution units
  logic                   tile_valid;
  logic                   tile_ready;
  logic [255:0]           tile_data;
  logic [2:0]             tile_lane;
  logic                   tile_last;
  logic                   source_valid;
  logic                   source_ready;
  logic [127:0]           source_data;
  logic                   descriptor_valid;
  logic                   descriptor_ready;
  logic [71:0]            descriptor_data;
  logic                   descriptor_accepted;
  logic                   batch_space;
  logic                   tile_accepted;
  logic                   tile_stalled;
  logic                   west_idle;

  // Descriptor queue
  logic                   feed_request;
  logic [2:0]             feed_lane;
  logic [71:0]            feed_descriptor;
  logic                   feed_grant;
  logic                   expected_valid;
  logic [2:0]             expected_lane;
  logic                   expected_advance;
  logic                   queue_empty;

  // Lane buses
  logic [LANES-1:0]       lane_tile_valid;
  logic                   lane_tile_last;
  logic [255:0]           lane_tile_data;
  logic [LANES-1:0]       lane_tile_credit;
  logic [LANES-1:0]       lane_feed_valid;
  logic [1:0]             row_feed_desc;
  logic [1:0][127:0]      row_feed_data;
  logic [LANES-1:0]       lane_source_credit;
  logic [LANES-1:0]       lane_descriptor_credit;
  logic [LANES-1:0]       pin_tile_valid;
  logic [LANES-1:0]       pin_tile_credit;
  logic                   far_tile_last;
  logic [255:0]           far_tile_data;
  logic [LANES-1:0]       pin_feed_valid;
  logic [LANES-1:0]       pin_source_credit;
  logic [LANES-1:0]       pin_descriptor_credit;
  logic [1:0]             far_feed_desc;
  logic [1:0][127:0]      far_feed_data;
  logic [LANES-1:0]       lane_reset_n;
  logic [LANES-1:0]       lane_bist_start;
  logic [LANES-1:0]       lane_bist_algorithm;
  logic [LANES-1:0]       lane_res_valid;
  logic [LANES-1:0][63:0] lane_res_data;
  logic [LANES-1:0]       lane_res_credit;
  logic [LANES-1:0]       relay_res_valid;
  logic [LANES-1:0][63:0] relay_res_data;
  logic [LANES-1:0]       collector_res_credit;
  logic                   bist_start;
  logic                   bist_algorithm;
  logic [LANES-1:0]       lane_bist_done;
  logic [LANES-1:0][5:0]  lane_bist_fail;
  logic [LANES-1:0]       lane_bist_idle;
  logic [LANES-1:0]       pin_bist_done;
  logic [LANES-1:0][5:0]  pin_bist_fail;
  logic [LANES-1:0]       pin_bist_idle;
  logic [LANES-1:0][7:0]  lane_scan_in;
  logic [LANES-1:0][7:0]  lane_scan_out;

  // Credits, counters and status
  logic                   tile_credits_full;
  logic                   source_credits_full;
  logic                   descriptor_credits_full;
  logic                   east_idle;
  logic                   top_empty;
  logic [15:0]            order_errors;
  logic [31:0]            tile_beats;
  logic [31:0]            tile_stalls;
  logic [31:0]            result_count;
  logic [7:0]             core_lambda;
  logic                   configured;
  logic                   mbist_start;
  logic                   mbist_algorithm;
  logic                   mbist_hold;
  logic                   mbist_running;
  logic                   mbist_done;
  logic                   mbist_failed;
  logic                   mbist_refused;
  logic [47:0]            mbist_fail_bits;
  logic [163:0]           status;
  logic [163:0]           held_status;
  logic                   status_capture;

  // Fabric side
  logic                   register_write;
  logic [7:0]             register_address;
  logic [31:0]            register_write_data;
  logic [31:0]            register_read_data;
  logic [7:0]             lambda;
  logic                   algorithm;
  logic                   lambda_written;
  logic                   start_written;
  logic                   config_pending;
  logic                   start_acknowledged;

  // Core reset synchronizer
  // It stands apart from the strips, so that it can be placed between the
  // west readies and e_res_valid, which it gates directly.
  fme_reset_sync u_core_reset (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_sync_n)
  );

  // Test control
  fme_test_control u_test_control (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .test_mode           (test_mode),
    .core_reset_sync_n   (core_reset_sync_n),
    .core_released       (core_released),
    .fabric_reset_n      (fabric_reset_n),
    .core_reset_fabric_n (core_reset_fabric_n),
    .fabric_reset_core_n (fabric_reset_core_n),
    .core_reset_n        (south_reset_n),
    .west_idle           (west_idle),
    .configured          (configured),
    .mbist_hold          (mbist_hold),
    .init_done           (init_done),
    .west_enable         (west_enable)
  );

  // Core reset copies, one for each strip and a pipeline for the lanes
  // Each strip registers its own copy, so that no reset net runs from one
  // strip to another within a cycle.
  fme_reset_copy u_west_reset (
    .core_clk     (core_clk),
    .reset_sync_n (core_reset_sync_n),
    .released     (core_released),
    .test_mode    (test_mode),
    .reset_n      (west_reset_n)
  );

  fme_reset_copy u_east_reset (
    .core_clk     (core_clk),
    .reset_sync_n (core_reset_sync_n),
    .released     (core_released),
    .test_mode    (test_mode),
    .reset_n      (east_reset_n)
  );

  fme_reset_copy u_south_reset (
    .core_clk     (core_clk),
    .reset_sync_n (core_reset_sync_n),
    .released     (core_released),
    .test_mode    (test_mode),
    .reset_n      (south_reset_n)
  );

  fme_reset_copy u_tile_reset (
    .core_clk     (core_clk),
    .reset_sync_n (core_reset_sync_n),
    .released     (core_released),
    .test_mode    (test_mode),
    .reset_n      (tile_reset_n)
  );

  fme_reset_copy u_source_reset (
    .core_clk     (core_clk),
    .reset_sync_n (core_reset_sync_n),
    .released     (core_released),
    .test_mode    (test_mode),
    .reset_n      (source_reset_n)
  );

  // West input registers
  fme_west_input u_west_input (
    .core_clk                (core_clk),
    .reset_n                 (west_reset_n),
    .reset_sync_n            (core_reset_sync_n),
    .scan_en                 (scan_en),
    .enable                  (west_enable),
    .descriptor_space        (batch_space),
    .lambda                  (core_lambda),
    .w_tile_valid            (w_tile_valid),
    .w_tile_ready            (w_tile_ready),
    .w_tile_data             (w_tile_data),
    .w_tile_lane             (w_tile_lane),
    .w_tile_last             (w_tile_last),
    .w_src_valid             (w_src_valid),
    .w_src_ready             (w_src_ready),
    .w_src_data              (w_src_data),
    .w_desc_valid            (w_desc_valid),
    .w_desc_ready            (w_desc_ready),
    .w_desc_data             (w_desc_data),
    .tile_valid              (tile_valid),
    .tile_ready              (tile_ready),
    .tile_data               (tile_data),
    .tile_lane               (tile_lane),
    .tile_last               (tile_last),
    .source_valid            (source_valid),
    .source_ready            (source_ready),
    .source_data             (source_data),
    .descriptor_valid        (descriptor_valid),
    .descriptor_ready        (descriptor_ready),
    .descriptor_data         (descriptor_data),
    .descriptor_accepted     (descriptor_accepted),
    .tile_accepted           (tile_accepted),
    .tile_stalled            (tile_stalled),
    .queue_empty             (queue_empty),
    .tile_credits_full       (tile_credits_full),
    .source_credits_full     (source_credits_full),
    .descriptor_credits_full (descriptor_credits_full),
    .idle                    (west_idle)
  );

  // Descriptor queue
  fme_desc_queue u_desc_queue (
    .core_clk            (core_clk),
    .reset_n             (west_reset_n),
    .scan_en             (scan_en),
    .in_valid            (descriptor_valid),
    .in_ready            (descriptor_ready),
    .in_data             (descriptor_data),
    .accepted            (descriptor_accepted),
    .accepted_descriptor (w_desc_data[52:0]),
    .batch_space         (batch_space),
    .lane_credit         (lane_descriptor_credit),
    .feed_request        (feed_request),
    .feed_lane           (feed_lane),
    .feed_data           (feed_descriptor),
    .feed_grant          (feed_grant),
    .expected_valid      (expected_valid),
    .expected_lane       (expected_lane),
    .expected_advance    (expected_advance),
    .empty               (queue_empty),
    .credits_full        (descriptor_credits_full)
  );

  // Tile distributor
  fme_tile_distributor u_tile_distributor (
    .core_clk         (core_clk),
    .reset_n          (tile_reset_n),
    .scan_en          (scan_en),
    .in_valid         (tile_valid),
    .in_ready         (tile_ready),
    .in_data          (tile_data),
    .in_lane          (tile_lane),
    .in_last          (tile_last),
    .lane_credit      (lane_tile_credit),
    .expected_valid   (expected_valid),
    .expected_lane    (expected_lane),
    .expected_advance (expected_advance),
    .tile_accepted    (tile_accepted),
    .tile_stalled     (tile_stalled),
    .tile_valid       (lane_tile_valid),
    .tile_last        (lane_tile_last),
    .tile_data        (lane_tile_data),
    .order_errors     (order_errors),
    .tile_beats       (tile_beats),
    .tile_stalls      (tile_stalls),
    .credits_full     (tile_credits_full)
  );

  // Source router and feed buses
  fme_source_router u_source_router (
    .core_clk           (core_clk),
    .reset_n            (source_reset_n),
    .scan_en            (scan_en),
    .in_valid           (source_valid),
    .in_ready           (source_ready),
    .in_data            (source_data),
    .lane_credit        (lane_source_credit),
    .descriptor_request (feed_request),
    .descriptor_lane    (feed_lane),
    .descriptor_data    (feed_descriptor),
    .descriptor_grant   (feed_grant),
    .feed_valid         (lane_feed_valid),
    .feed_desc          (row_feed_desc),
    .feed_data          (row_feed_data),
    .credits_full       (source_credits_full)
  );

  // Relays for the far lanes
  // Lanes 2, 3, 6 and 7 stand more than a cycle's wire from the west strip,
  // so their tile and feed beats and their credits pass one register in the
  // channels on the way. Lanes 0, 1, 4 and 5 are wired directly.
  fme_bus_relay #(.LANES(4), .WIDTH(257), .CREDITS(1)) u_tile_relay (
    .core_clk   (core_clk),
    .scan_en    (scan_en),
    .in_valid   ({lane_tile_valid[7:6], lane_tile_valid[3:2]}),
    .in_data    ({lane_tile_last, lane_tile_data}),
    .in_credit  ({lane_tile_credit[7:6], lane_tile_credit[3:2]}),
    .out_valid  ({pin_tile_valid[7:6], pin_tile_valid[3:2]}),
    .out_data   ({far_tile_last, far_tile_data}),
    .out_credit ({pin_tile_credit[7:6], pin_tile_credit[3:2]})
  );

  assign pin_tile_valid[1:0] = lane_tile_valid[1:0];
  assign pin_tile_valid[5:4] = lane_tile_valid[5:4];
  assign lane_tile_credit[1:0] = pin_tile_credit[1:0];
  assign lane_tile_credit[5:4] = pin_tile_credit[5:4];

  for (genvar row = 0; row < 2; row++) begin : g_feed_relay
    fme_bus_relay #(.LANES(2), .WIDTH(129), .CREDITS(2), .GATED(1'b0)) u_relay (
      .core_clk   (core_clk),
      .scan_en    (scan_en),
      .in_valid   (lane_feed_valid[4*row+2 +: 2]),
      .in_data    ({row_feed_desc[row], row_feed_data[row]}),
      .in_credit  ({lane_descriptor_credit[4*row+2 +: 2], lane_source_credit[4*row+2 +: 2]}),
      .out_valid  (pin_feed_valid[4*row+2 +: 2]),
      .out_data   ({far_feed_desc[row], far_feed_data[row]}),
      .out_credit ({pin_descriptor_credit[4*row+2 +: 2], pin_source_credit[4*row+2 +: 2]})
    );

    assign pin_feed_valid[4*row +: 2] = lane_feed_valid[4*row +: 2];
    assign lane_source_credit[4*row +: 2] = pin_source_credit[4*row +: 2];
    assign lane_descriptor_credit[4*row +: 2] = pin_descriptor_credit[4*row +: 2];
  end

  // Reset, BIST controls and BIST status, registered beside each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_control
    fme_lane_control u_control (
      .core_clk            (core_clk),
      .reset_sync_n        (core_reset_sync_n),
      .released            (core_released),
      .test_mode           (test_mode),
      .bist_start          (bist_start),
      .bist_algorithm      (bist_algorithm),
      .bist_done           (lane_bist_done[lane]),
      .bist_fail           (lane_bist_fail[lane]),
      .bist_idle           (lane_bist_idle[lane]),
      .lane_reset_n        (lane_reset_n[lane]),
      .lane_bist_start     (lane_bist_start[lane]),
      .lane_bist_algorithm (lane_bist_algorithm[lane]),
      .lane_bist_done      (pin_bist_done[lane]),
      .lane_bist_fail      (pin_bist_fail[lane]),
      .lane_bist_idle      (pin_bist_idle[lane])
    );
  end

  // Result relays, one register each way between a lane and the collector
  for (genvar lane = 0; lane < LANES; lane++) begin : g_relay
    fme_result_relay u_relay (
      .core_clk    (core_clk),
      .lane_valid  (lane_res_valid[lane]),
      .lane_data   (lane_res_data[lane]),
      .lane_credit (lane_res_credit[lane]),
      .valid       (relay_res_valid[lane]),
      .data        (relay_res_data[lane]),
      .credit      (collector_res_credit[lane])
    );
  end

  // Result collector
  fme_result_collector u_result_collector (
    .core_clk      (core_clk),
    .reset_n       (east_reset_n),
    .reset_sync_n  (core_reset_sync_n),
    .scan_en       (scan_en),
    .res_valid     (relay_res_valid),
    .res_data      (relay_res_data),
    .res_credit    (collector_res_credit),
    .e_res_valid   (e_res_valid),
    .e_res_ready   (e_res_ready),
    .e_res_data    (e_res_data),
    .result_count  (result_count),
    .idle          (east_idle)
  );

  // MBIST controller
  assign top_empty = west_idle & east_idle;

  fme_mbist_controller u_mbist_controller (
    .core_clk          (core_clk),
    .reset_n           (south_reset_n),
    .start_request     (mbist_start),
    .algorithm_request (mbist_algorithm),
    .init_done         (init_done),
    .top_empty         (top_empty),
    .lane_idle         (lane_bist_idle),
    .bist_start        (bist_start),
    .bist_algorithm    (bist_algorithm),
    .bist_done         (lane_bist_done),
    .bist_fail         (lane_bist_fail),
    .hold              (mbist_hold),
    .running           (mbist_running),
    .done              (mbist_done),
    .failed            (mbist_failed),
    .refused           (mbist_refused),
    .fail_bits         (mbist_fail_bits)
  );

  // Lanes, north row 0 to 3 and south row 4 to 7
  fme_lane u_lane0 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n[0]),
    .tile_valid       (pin_tile_valid[0]),
    .tile_last        (lane_tile_last),
    .tile_data        (lane_tile_data),
    .tile_credit      (pin_tile_credit[0]),
    .feed_valid       (pin_feed_valid[0]),
    .feed_desc        (row_feed_desc[0]),
    .feed_data        (row_feed_data[0]),
    .feed_src_credit  (pin_source_credit[0]),
    .feed_desc_credit (pin_descriptor_credit[0]),
    .res_valid        (lane_res_valid[0]),
    .res_data         (lane_res_data[0]),
    .res_credit       (lane_res_credit[0]),
    .bist_start       (lane_bist_start[0]),
    .bist_algorithm   (lane_bist_algorithm[0]),
    .bist_done        (pin_bist_done[0]),
    .bist_fail        (pin_bist_fail[0]),
    .bist_idle        (pin_bist_idle[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan_in[0]),
    .scan_out         (lane_scan_out[0])
  );

  fme_lane u_lane1 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n[1]),
    .tile_valid       (pin_tile_valid[1]),
    .tile_last        (lane_tile_last),
    .tile_data        (lane_tile_data),
    .tile_credit      (pin_tile_credit[1]),
    .feed_valid       (pin_feed_valid[1]),
    .feed_desc        (row_feed_desc[0]),
    .feed_data        (row_feed_data[0]),
    .feed_src_credit  (pin_source_credit[1]),
    .feed_desc_credit (pin_descriptor_credit[1]),
    .res_valid        (lane_res_valid[1]),
    .res_data         (lane_res_data[1]),
    .res_credit       (lane_res_credit[1]),
    .bist_start       (lane_bist_start[1]),
    .bist_algorithm   (lane_bist_algorithm[1]),
    .bist_done        (pin_bist_done[1]),
    .bist_fail        (pin_bist_fail[1]),
    .bist_idle        (pin_bist_idle[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan_in[1]),
    .scan_out         (lane_scan_out[1])
  );

  fme_lane u_lane2 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n[2]),
    .tile_valid       (pin_tile_valid[2]),
    .tile_last        (far_tile_last),
    .tile_data        (far_tile_data),
    .tile_credit      (pin_tile_credit[2]),
    .feed_valid       (pin_feed_valid[2]),
    .feed_desc        (far_feed_desc[0]),
    .feed_data        (far_feed_data[0]),
    .feed_src_credit  (pin_source_credit[2]),
    .feed_desc_credit (pin_descriptor_credit[2]),
    .res_valid        (lane_res_valid[2]),
    .res_data         (lane_res_data[2]),
    .res_credit       (lane_res_credit[2]),
    .bist_start       (lane_bist_start[2]),
    .bist_algorithm   (lane_bist_algorithm[2]),
    .bist_done        (pin_bist_done[2]),
    .bist_fail        (pin_bist_fail[2]),
    .bist_idle        (pin_bist_idle[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan_in[2]),
    .scan_out         (lane_scan_out[2])
  );

  fme_lane u_lane3 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n[3]),
    .tile_valid       (pin_tile_valid[3]),
    .tile_last        (far_tile_last),
    .tile_data        (far_tile_data),
    .tile_credit      (pin_tile_credit[3]),
    .feed_valid       (pin_feed_valid[3]),
    .feed_desc        (far_feed_desc[0]),
    .feed_data        (far_feed_data[0]),
    .feed_src_credit  (pin_source_credit[3]),
    .feed_desc_credit (pin_descriptor_credit[3]),
    .res_valid        (lane_res_valid[3]),
    .res_data         (lane_res_data[3]),
    .res_credit       (lane_res_credit[3]),
    .bist_start       (lane_bist_start[3]),
    .bist_algorithm   (lane_bist_algorithm[3]),
    .bist_done        (pin_bist_done[3]),
    .bist_fail        (pin_bist_fail[3]),
    .bist_idle        (pin_bist_idle[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan_in[3]),
    .scan_out         (lane_scan_out[3])
  );

  fme_lane u_lane4 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n[4]),
    .tile_valid       (pin_tile_valid[4]),
    .tile_last        (lane_tile_last),
    .tile_data        (lane_tile_data),
    .tile_credit      (pin_tile_credit[4]),
    .feed_valid       (pin_feed_valid[4]),
    .feed_desc        (row_feed_desc[1]),
    .feed_data        (row_feed_data[1]),
    .feed_src_credit  (pin_source_credit[4]),
    .feed_desc_credit (pin_descriptor_credit[4]),
    .res_valid        (lane_res_valid[4]),
    .res_data         (lane_res_data[4]),
    .res_credit       (lane_res_credit[4]),
    .bist_start       (lane_bist_start[4]),
    .bist_algorithm   (lane_bist_algorithm[4]),
    .bist_done        (pin_bist_done[4]),
    .bist_fail        (pin_bist_fail[4]),
    .bist_idle        (pin_bist_idle[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan_in[4]),
    .scan_out         (lane_scan_out[4])
  );

  fme_lane u_lane5 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n[5]),
    .tile_valid       (pin_tile_valid[5]),
    .tile_last        (lane_tile_last),
    .tile_data        (lane_tile_data),
    .tile_credit      (pin_tile_credit[5]),
    .feed_valid       (pin_feed_valid[5]),
    .feed_desc        (row_feed_desc[1]),
    .feed_data        (row_feed_data[1]),
    .feed_src_credit  (pin_source_credit[5]),
    .feed_desc_credit (pin_descriptor_credit[5]),
    .res_valid        (lane_res_valid[5]),
    .res_data         (lane_res_data[5]),
    .res_credit       (lane_res_credit[5]),
    .bist_start       (lane_bist_start[5]),
    .bist_algorithm   (lane_bist_algorithm[5]),
    .bist_done        (pin_bist_done[5]),
    .bist_fail        (pin_bist_fail[5]),
    .bist_idle        (pin_bist_idle[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan_in[5]),
    .scan_out         (lane_scan_out[5])
  );

  fme_lane u_lane6 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n[6]),
    .tile_valid       (pin_tile_valid[6]),
    .tile_last        (far_tile_last),
    .tile_data        (far_tile_data),
    .tile_credit      (pin_tile_credit[6]),
    .feed_valid       (pin_feed_valid[6]),
    .feed_desc        (far_feed_desc[1]),
    .feed_data        (far_feed_data[1]),
    .feed_src_credit  (pin_source_credit[6]),
    .feed_desc_credit (pin_descriptor_credit[6]),
    .res_valid        (lane_res_valid[6]),
    .res_data         (lane_res_data[6]),
    .res_credit       (lane_res_credit[6]),
    .bist_start       (lane_bist_start[6]),
    .bist_algorithm   (lane_bist_algorithm[6]),
    .bist_done        (pin_bist_done[6]),
    .bist_fail        (pin_bist_fail[6]),
    .bist_idle        (pin_bist_idle[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan_in[6]),
    .scan_out         (lane_scan_out[6])
  );

  fme_lane u_lane7 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n[7]),
    .tile_valid       (pin_tile_valid[7]),
    .tile_last        (far_tile_last),
    .tile_data        (far_tile_data),
    .tile_credit      (pin_tile_credit[7]),
    .feed_valid       (pin_feed_valid[7]),
    .feed_desc        (far_feed_desc[1]),
    .feed_data        (far_feed_data[1]),
    .feed_src_credit  (pin_source_credit[7]),
    .feed_desc_credit (pin_descriptor_credit[7]),
    .res_valid        (lane_res_valid[7]),
    .res_data         (lane_res_data[7]),
    .res_credit       (lane_res_credit[7]),
    .bist_start       (lane_bist_start[7]),
    .bist_algorithm   (lane_bist_algorithm[7]),
    .bist_done        (pin_bist_done[7]),
    .bist_fail        (pin_bist_fail[7]),
    .bist_idle        (pin_bist_idle[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan_in[7]),
    .scan_out         (lane_scan_out[7])
  );

  // Each top chain passes through two chains of one lane
  for (genvar chain = 0; chain < 32; chain++) begin : g_chain
    assign lane_scan_in[chain/4][2*(chain%4)] = scan_in[chain];
    assign lane_scan_in[chain/4][2*(chain%4)+1] = lane_scan_out[chain/4][2*(chain%4)];
    assign scan_out[chain] = lane_scan_out[chain/4][2*(chain%4)+1];
  end

  // The fabric chain is stitched after synthesis
  assign scan_out[32] = scan_in[32];

  // Status word for the fabric copies
  assign status = {mbist_fail_bits, tile_stalls, tile_beats, result_count, order_errors,
                   mbist_refused, mbist_failed, mbist_done, mbist_running};

  fme_status_crossing #(.WIDTH(164)) u_status_crossing (
    .core_clk            (core_clk),
    .core_reset_n        (south_reset_n),
    .fabric_reset_core_n (fabric_reset_core_n),
    .scan_en             (scan_en),
    .status              (status),
    .fabric_clk          (fabric_clk),
    .fabric_reset_n      (fabric_reset_n),
    .core_reset_fabric_n (core_reset_fabric_n),
    .held_status         (held_status),
    .capture             (status_capture)
  );

  // Configuration crossing
  fme_config_crossing u_config_crossing (
    .fabric_clk          (fabric_clk),
    .fabric_reset_n      (fabric_reset_n),
    .core_reset_fabric_n (core_reset_fabric_n),
    .lambda_written      (lambda_written),
    .start_written       (start_written),
    .lambda              (lambda),
    .algorithm           (algorithm),
    .pending             (config_pending),
    .start_acknowledged  (start_acknowledged),
    .core_clk            (core_clk),
    .core_reset_n        (south_reset_n),
    .fabric_reset_core_n (fabric_reset_core_n),
    .core_lambda         (core_lambda),
    .configured          (configured),
    .mbist_start         (mbist_start),
    .mbist_algorithm     (mbist_algorithm)
  );

  // AHB-Lite slave and registers
  fme_ahb_slave u_ahb_slave (
    .fabric_clk     (fabric_clk),
    .fabric_reset_n (fabric_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr[7:0]),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .write_enable   (register_write),
    .address        (register_address),
    .write_data     (register_write_data),
    .read_data      (register_read_data)
  );

  fme_registers u_registers (
    .fabric_clk          (fabric_clk),
    .fabric_reset_n      (fabric_reset_n),
    .scan_en             (scan_en),
    .write_enable        (register_write),
    .address             (register_address),
    .write_data          (register_write_data),
    .read_data           (register_read_data),
    .core_reset_fabric_n (core_reset_fabric_n),
    .lambda              (lambda),
    .algorithm           (algorithm),
    .lambda_written      (lambda_written),
    .start_written       (start_written),
    .config_pending      (config_pending),
    .start_acknowledged  (start_acknowledged),
    .held_status         (held_status),
    .status_capture      (status_capture)
  );

endmodule
