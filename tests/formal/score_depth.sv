module score_depth (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         q_valid,
  input  logic [1:0]   q_class,
  input  logic [31:0]  q_tag,
  input  logic [12:0]  q_start,
  input  logic [12:0]  q_end,
  input  logic         q_complete,
  input  logic         end_event,
  input  logic [12:0]  end_pos,
  input  logic [12:0]  ring_write_pos,
  input  logic         load_busy,
  input  logic [5:0]   profile_w,
  input  logic [1:0]   em_we,
  input  logic [7:0]   em_addr_0,
  input  logic [7:0]   em_addr_1,
  input  logic [255:0] emit_rdata_0,
  input  logic [255:0] emit_rdata_1,
  input  logic [1:0]   tr_we,
  input  logic [5:0]   tr_addr_0,
  input  logic [5:0]   tr_addr_1,
  input  logic         rescale_next_a,
  input  logic         rescale_next_b,
  input  logic [15:0]  final_c,
  input  logic [15:0]  final_scale,
  input  logic         m_axis_tready,
  input  logic         spare_credit,
  input  logic         stray_result
);

  logic        hold;
  logic        tag_push;
  logic        tag_kind;
  logic [31:0] tag_value;
  logic        credit_return;
  logic        credit_seen;
  logic        final_request;
  logic        final_slot;
  logic        final_valid;
  logic        ev_result;
  logic        ev_batch;
  logic [2:0]  tags_in;
  logic [2:0]  results_in;
  logic [2:0]  tags_waiting;
  logic [2:0]  results_waiting;

  // a credit that no word returned, in the extra_credit run only
`ifdef EXTRA_CREDIT
  assign credit_seen = credit_return | spare_credit;
`else
  assign credit_seen = credit_return;
`endif

  // the row unit presents its result in the cycle of the request, and free_result breaks that link
`ifdef FREE_RESULT
  assign final_valid = stray_result;
`else
  assign final_valid = final_request;
`endif

  fwd_seq u_seq (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (1'b0),
    .hold           (hold),
    .busy           (),
    .q_valid        (q_valid),
    .q_class        (q_class),
    .q_tag          (q_tag),
    .q_start        (q_start),
    .q_end          (q_end),
    .q_complete     (q_complete),
    .q_pop          (),
    .end_event      (end_event),
    .end_pos        (end_pos),
    .ring_write_pos (ring_write_pos),
    .ring_free_pos  (),
    .load_start     (),
    .load_busy      (load_busy),
    .profile_w      (profile_w),
    .em_we          (em_we),
    .em_addr_0      (em_addr_0),
    .em_addr_1      (em_addr_1),
    .em_grant       (),
    .emit_ce        (),
    .emit_we        (),
    .emit_addr_0    (),
    .emit_addr_1    (),
    .emit_rdata_0   (emit_rdata_0),
    .emit_rdata_1   (emit_rdata_1),
    .capture_a      (),
    .capture_b      (),
    .tr_we          (tr_we),
    .tr_addr_0      (tr_addr_0),
    .tr_addr_1      (tr_addr_1),
    .trans_ce       (),
    .trans_we       (),
    .trans_addr_0   (),
    .trans_addr_1   (),
    .prev_ren       (),
    .prev_raddr     (),
    .prev_wen       (),
    .prev_waddr     (),
    .tag_push       (tag_push),
    .tag_kind       (tag_kind),
    .tag_value      (tag_value),
    .credit_return  (credit_seen),
    .slot1          (),
    .clear1         (),
    .slot3          (),
    .first3         (),
    .slot4          (),
    .start4         (),
    .node4          (),
    .one4           (),
    .rescale4       (),
    .slot5          (),
    .partial5       (),
    .rescale6       (),
    .start7         (),
    .mark8          (),
    .mark_slot8     (),
    .init1          (),
    .init_slot1     (),
    .rescale_a      (),
    .rescale_b      (),
    .final_request  (final_request),
    .final_slot     (final_slot),
    .rescale_next_a (rescale_next_a),
    .rescale_next_b (rescale_next_b)
  );

  fwd_score u_score (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .hold          (hold),
    .tag_push      (tag_push),
    .tag_kind      (tag_kind),
    .tag_value     (tag_value),
    .final_valid   (final_valid),
    .final_c       (final_c),
    .final_scale   (final_scale),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (m_axis_tready),
    .credit_return (credit_return),
    .ev_result     (ev_result),
    .ev_batch      (ev_batch)
  );

  // occupancy seen from the ports, a pop shows as an event one cycle later
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tags_in <= 3'd0;
      results_in <= 3'd0;
    end else begin
      tags_in <= tags_in + {2'd0, tag_push} - {2'd0, ev_result | ev_batch};
      results_in <= results_in + {2'd0, final_valid & ~hold} - {2'd0, ev_result};
    end
  end

  assign tags_waiting = tags_in - {2'd0, ev_result | ev_batch};
  assign results_waiting = results_in - {2'd0, ev_result};

  always_comb begin
    if (~core_reset) begin
      assert (tags_waiting <= 3'd2);
      assert (results_waiting == 3'd0);
      cover (tags_waiting == 3'd2);
      cover (ev_result);
    end
  end

endmodule
