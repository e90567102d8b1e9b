module trk_invariants #(
  parameter int COLUMNS = 8
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   row_valid,
  input logic [7:0]             new_cell,
  input logic [10:0]            new_tag,
  input logic [COLUMNS*28-1:0]  new_row,
  input logic                   phase_odd,
  input logic                   lookup_half,
  input logic                   sweep_busy,
  input logic                   scan_start,
  input logic                   scan_half,
  input logic                   scan_edge,
  input logic                   issued_valid,
  input logic [7:0]             issued_cell,
  input logic [10:0]            scan_tag,
  input logic [10:0]            row_tag,
  input logic                   dropped
);

  logic [COLUMNS*28+18:0] new_word;
  logic                   row_edge;
  logic                   row_0_edge;

  assign new_word = {new_cell, new_tag, new_row};
  assign row_edge = scan_edge & issued_valid;
  assign row_0_edge = row_edge & (issued_cell == 8'd0);

  // Pass actions count only checks whose condition held, so a run that never reaches a
  // check shows a count of 0, which the make target refuses.
  initial $assertvacuousoff(0, trk_invariants);

  int new_row_edge_checks = 0;
  int new_row_enable_checks = 0;
  int lookup_half_checks = 0;
  int scan_half_checks = 0;
  int row_tag_checks = 0;
  int row_tag_held_checks = 0;
  int dropped_reset_checks = 0;

  // new-row registers of the peak finder
  // The word is taken in the falling edge's active region, ahead of any register that loads
  // at that edge, and must still stand at the next rising edge.
  logic [COLUMNS*28+18:0] new_word_at_fall;
  logic                   fall_armed = 1'b0;

  always @(negedge clk) begin
    new_word_at_fall <= new_word;
    fall_armed <= rst_n;
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   fall_armed |-> new_word === new_word_at_fall)
    new_row_edge_checks++;
  else
    $error("invariant new_row_edge: u_peak new-row registers changed at a falling core_clk edge");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !row_valid |=> new_word === $past(new_word))
    new_row_enable_checks++;
  else
    $error("invariant new_row_enable: u_peak new-row registers changed across an edge without row_valid");

  // lookup half
  assert property (@(posedge clk) disable iff (!rst_n)
                   phase_odd |=> lookup_half === $past(lookup_half))
    lookup_half_checks++;
  else
    $error("invariant lookup_half_phase: u_lookup.lookup_half changed at an edge with phase_odd high");

  // scan half
  // The sweep after reset counts through both halves, so it is left out.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !sweep_busy & !scan_start |=> scan_half === $past(scan_half))
    scan_half_checks++;
  else
    $error("invariant scan_half_start: u_event_ctrl.scan_half changed after the sweep at an edge without scan_start");

  // row tag
  assert property (@(posedge clk) disable iff (!rst_n)
                   !row_0_edge |=> row_tag === $past(row_tag))
    row_tag_checks++;
  else
    $error("invariant row_tag_first_row: u_event_ctrl.row_tag changed at an edge that takes no row 0");

  // A row after row 0 must find the scan tag that row 0 took, which is what lets the row
  // tag load at row 0 only. The release rule holds the next scan start back until then.
  assert property (@(posedge clk) disable iff (!rst_n)
                   row_edge & (issued_cell != 8'd0) |-> scan_tag === row_tag)
    row_tag_held_checks++;
  else
    $error("invariant row_tag_held: u_event_ctrl.scan_tag differs from row_tag at a row after row 0");

  // drop pulse
  // A core reset clears the pulse at once, not at the first edge under the reset. Resets
  // before the core first ran are left out, because the pulse is unknown until then.
  logic core_started = 1'b0;

  always @(posedge clk) begin
    if (rst_n) core_started <= 1'b1;
  end

  assert property (@(posedge clk) core_started & !rst_n |-> !dropped)
    dropped_reset_checks++;
  else
    $error("invariant dropped_reset: u_input.dropped high at an edge under the core reset");

  // changes seen
  // A register that never moves passes its check whatever the design does.
  int new_row_changes = 0;
  int lookup_half_changes = 0;
  int scan_half_changes = 0;
  int row_tag_changes = 0;
  int scan_tag_changes = 0;
  int dropped_changes = 0;

  logic [COLUMNS*28+18:0] new_word_before;
  logic                   lookup_half_before;
  logic                   scan_half_before;
  logic [10:0]            row_tag_before;
  logic [10:0]            scan_tag_before;
  logic                   dropped_before;

  always @(posedge clk) begin
    if (rst_n) begin
      if (new_word !== new_word_before) new_row_changes++;
      if (lookup_half !== lookup_half_before) lookup_half_changes++;
      if (scan_half !== scan_half_before) scan_half_changes++;
      if (row_tag !== row_tag_before) row_tag_changes++;
      if (scan_tag !== scan_tag_before) scan_tag_changes++;
      if (dropped !== dropped_before) dropped_changes++;
    end
    new_word_before <= new_word;
    lookup_half_before <= lookup_half;
    scan_half_before <= scan_half;
    row_tag_before <= row_tag;
    scan_tag_before <= scan_tag;
    dropped_before <= dropped;
  end

  final begin
    $display("invariant new_row_edge: %0d checks, %0d changes", new_row_edge_checks, new_row_changes);
    $display("invariant new_row_enable: %0d checks, %0d changes", new_row_enable_checks, new_row_changes);
    $display("invariant lookup_half_phase: %0d checks, %0d changes", lookup_half_checks, lookup_half_changes);
    $display("invariant scan_half_start: %0d checks, %0d changes", scan_half_checks, scan_half_changes);
    $display("invariant row_tag_first_row: %0d checks, %0d changes", row_tag_checks, row_tag_changes);
    $display("invariant row_tag_held: %0d checks, %0d changes", row_tag_held_checks, scan_tag_changes);
    $display("invariant dropped_reset: %0d checks, %0d changes", dropped_reset_checks, dropped_changes);
  end

endmodule

bind trk_top trk_invariants #(.COLUMNS(COLUMNS)) u_invariants (
  .clk          (core_clk),
  .rst_n        (core_reset_n),
  .row_valid    (row_valid),
  .new_cell     (u_peak.new_cell),
  .new_tag      (u_peak.new_tag),
  .new_row      (u_peak.new_row),
  .phase_odd    (phase[0]),
  .lookup_half  (u_lookup.lookup_half),
  .sweep_busy   (sweep_busy),
  .scan_start   (u_event_ctrl.scan_start),
  .scan_half    (u_event_ctrl.scan_half),
  .scan_edge    (u_event_ctrl.scan_edge),
  .issued_valid (u_event_ctrl.issued_valid),
  .issued_cell  (u_event_ctrl.issued_cell),
  .scan_tag     (u_event_ctrl.scan_tag),
  .row_tag      (row_tag),
  .dropped      (dropped)
);
