module trk_top #(
  parameter int COLUMNS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        hit_valid,
  input  logic [23:0] hit_data,
  output logic        hit_ready,
  output logic        cand_valid,
  output logic [31:0] cand_data,
  input  logic        cand_ready,
  input  logic        ring_in,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                  core_reset_n;
  logic                  core_timed_reset_n;
  logic                  ring_reset_n;
  logic                  table_hold;
  logic [1:0]            phase;
  logic                  fill_half;
  logic                  release_ok;
  logic                  sweep_busy;
  logic                  enable;
  logic [15:0]           sector_mask;
  logic                  dropped;
  logic [6:0]            threshold;
  logic [7:0]            curvature_slope;
  logic [7:0]            projection_slope;
  logic                  issue_valid;
  logic                  issue_side;
  logic [3:0]            sector;
  logic [3:0]            wire_index;
  logic [3:0]            bin;
  logic                  half;
  logic                  event_end;
  logic [10:0]           event_tag;
  logic                  table_select_low;
  logic                  table_select_high;
  logic                  table_write;
  logic [8:0]            table_address;
  logic [31:0]           table_write_data;
  logic [31:0]           table_read_low;
  logic [31:0]           table_read_high;
  logic [COLUMNS-1:0]    update_valid;
  logic [COLUMNS*9-1:0]  update_address;
  logic [COLUMNS*2-1:0]  update_fine;
  logic [COLUMNS*4-1:0]  update_wire;
  logic                  scan_read;
  logic [8:0]            scan_address;
  logic [COLUMNS*28-1:0] cell_words;
  logic                  row_valid;
  logic [7:0]            row_cell;
  logic [COLUMNS*32-1:0] row_data;
  logic [10:0]           row_tag;
  logic                  peak_room;
  logic                  peak_valid;
  logic [78:0]           peak_data;
  logic                  peak_next_valid;
  logic                  peak_next_marker;
  logic [1:0]            peak_pop;
  logic                  request;
  logic                  acknowledge;
  logic                  command_done;
  logic                  command_write;
  logic [2:0]            command_space;
  logic [10:0]           command_address;
  logic [31:0]           command_data;
  logic [31:0]           read_data;

  // scan chains are inserted after synthesis
  assign scan_out = 8'd0;

  // resets
  trk_reset_sync #(.TIMED_OUTPUT(1'b1)) u_core_reset_sync (
    .clk             (core_clk),
    .rst_n_in        (core_rst_n),
    .scan_mode       (scan_mode),
    .rst_n_out       (core_reset_n),
    .timed_rst_n_out (core_timed_reset_n)
  );

  trk_reset_sync u_ring_reset_sync (
    .clk             (ring_clk),
    .rst_n_in        (ring_rst_n),
    .scan_mode       (scan_mode),
    .rst_n_out       (ring_reset_n),
    .timed_rst_n_out ()
  );

  // Table pins come from registers that are reset at clock edges, and scan mode alone
  // holds the chip selects. Gating them with the raw reset would cut an access short
  // inside the macro's setup and hold window.
  assign table_hold = scan_mode;

  // hit input
  trk_input u_input (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .timed_rst_n (core_timed_reset_n),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data),
    .hit_ready   (hit_ready),
    .phase       (phase),
    .fill_half   (fill_half),
    .release_ok  (release_ok),
    .sweep_busy  (sweep_busy),
    .enable      (enable),
    .sector_mask (sector_mask),
    .dropped     (dropped),
    .issue_valid (issue_valid),
    .issue_side  (issue_side),
    .sector      (sector),
    .wire_index  (wire_index),
    .bin         (bin),
    .half        (half),
    .event_end   (event_end),
    .event_tag   (event_tag)
  );

  // table lookup
  trk_lookup #(.COLUMNS(COLUMNS)) u_lookup (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .table_hold        (table_hold),
    .phase_odd         (phase[0]),
    .issue_valid       (issue_valid),
    .issue_side        (issue_side),
    .sector            (sector),
    .wire_index        (wire_index),
    .bin               (bin),
    .half              (half),
    .table_select_low  (table_select_low),
    .table_select_high (table_select_high),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_low    (table_read_low),
    .table_read_high   (table_read_high),
    .update_valid      (update_valid),
    .update_address    (update_address),
    .update_fine       (update_fine),
    .update_wire       (update_wire)
  );

  // accumulation banks
  for (genvar j = 0; j < COLUMNS; j++) begin : gen_bank
    trk_accum_bank u_bank (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .hold           (scan_mode),
      .phase_odd      (phase[0]),
      .update_valid   (update_valid[j]),
      .update_address (update_address[9*j +: 9]),
      .update_fine    (update_fine[2*j +: 2]),
      .update_wire    (update_wire[4*j +: 4]),
      .scan_read      (scan_read),
      .scan_address   (scan_address),
      .sweep          (sweep_busy),
      .cell_word      (cell_words[28*j +: 28])
    );
  end

  // halves, scan and rows
  trk_event_ctrl #(.COLUMNS(COLUMNS)) u_event_ctrl (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .timed_rst_n  (core_timed_reset_n),
    .event_end    (event_end),
    .event_tag    (event_tag),
    .peak_room    (peak_room),
    .phase        (phase),
    .fill_half    (fill_half),
    .release_ok   (release_ok),
    .sweep_busy   (sweep_busy),
    .scan_read    (scan_read),
    .scan_address (scan_address),
    .cell_words   (cell_words),
    .row_valid    (row_valid),
    .row_cell     (row_cell),
    .row_data     (row_data),
    .row_tag      (row_tag)
  );

  // peaks and fit
  trk_peak #(.COLUMNS(COLUMNS)) u_peak (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .row_valid        (row_valid),
    .row_cell         (row_cell),
    .row_data         (row_data),
    .row_tag          (row_tag),
    .threshold        (threshold),
    .peak_room        (peak_room),
    .peak_valid       (peak_valid),
    .peak_data        (peak_data),
    .peak_next_valid  (peak_next_valid),
    .peak_next_marker (peak_next_marker),
    .peak_pop         (peak_pop)
  );

  trk_fit #(.COLUMNS(COLUMNS)) u_fit (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .curvature_slope  (curvature_slope),
    .projection_slope (projection_slope),
    .peak_valid       (peak_valid),
    .peak_data        (peak_data),
    .peak_next_valid  (peak_next_valid),
    .peak_next_marker (peak_next_marker),
    .peak_pop         (peak_pop),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .cand_ready       (cand_ready)
  );

  // register ring
  trk_ring u_ring (
    .clk             (ring_clk),
    .rst_n           (ring_reset_n),
    .scan_en         (scan_en),
    .ring_in         (ring_in),
    .ring_update     (ring_update),
    .ring_out        (ring_out),
    .request         (request),
    .acknowledge     (acknowledge),
    .command_done    (command_done),
    .command_write   (command_write),
    .command_space   (command_space),
    .command_address (command_address),
    .command_data    (command_data),
    .read_data       (read_data)
  );

  trk_config u_config (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .timed_rst_n       (core_timed_reset_n),
    .scan_en           (scan_en),
    .request           (request),
    .acknowledge       (acknowledge),
    .command_done      (command_done),
    .command_write     (command_write),
    .command_space     (command_space),
    .command_address   (command_address),
    .command_data      (command_data),
    .read_data         (read_data),
    .phase_odd         (phase[0]),
    .sweep_busy        (sweep_busy),
    .dropped           (dropped),
    .enable            (enable),
    .sector_mask       (sector_mask),
    .threshold         (threshold),
    .curvature_slope   (curvature_slope),
    .projection_slope  (projection_slope),
    .table_select_low  (table_select_low),
    .table_select_high (table_select_high),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_low    (table_read_low),
    .table_read_high   (table_read_high)
  );

endmodule
