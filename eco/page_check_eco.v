// ============================================================================
// page_check_eco.v
// Page prefetch check on the layout's register outputs
// ============================================================================

// The scan flops of the layout drive only their inverted output, so the
// check reads those nets and drives the inverted room term in place of
// the pages_room flop's output.
module fru_page_check_eco (
  input  wire       pages_room_n,
  input  wire [2:0] prefetch_held_n,
  input  wire       prefetch_low_n,
  input  wire       prefetch_high_n,
  input  wire       stage_valid_n,
  input  wire [1:0] stage_beat_n,
  input  wire       ready_n,
  input  wire       in_packet_n,
  input  wire [1:0] beat_count_n,
  output wire       start_room_n
);

  wire start_room;

  fru_page_check u_check (
    .pages_room    (!pages_room_n),
    .prefetch_held (~prefetch_held_n),
    .prefetch_low  (!prefetch_low_n),
    .prefetch_high (!prefetch_high_n),
    .stage_valid   (!stage_valid_n),
    .stage_beat    (~stage_beat_n),
    .ready         (!ready_n),
    .in_packet     (!in_packet_n),
    .beat_count    (~beat_count_n),
    .start_room    (start_room)
  );

  assign start_room_n = !start_room;

endmodule
