// The packer turns fabric beats into flits of 59 TLP DWs. A beat popped from the ingress FIFO
// is registered with its valid-DW mask and the packed position of each DW; in the next cycle
// every valid DW is steered straight to its flit slot, into a ring of three beat registers
// for beats 0 to 6 or into a three-DW register for beat 7. Complete beats move to the output
// register, which requests the replay-ring write and holds the beat until it is granted.
module ftx_packer
  import ftx_pkg::*;
(
  input  logic                         clk_link,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         fifo_valid,
  input  logic [255:0]                 fifo_data,
  input  logic [STARTS_PER_BEAT-1:0]   fifo_sop,
  input  logic [3*STARTS_PER_BEAT-1:0] fifo_sop_dw,
  input  logic [STARTS_PER_BEAT-1:0]   fifo_eop,
  input  logic [3*STARTS_PER_BEAT-1:0] fifo_eop_dw,
  output logic                         fifo_pop,
  output logic                         wr_req,
  output logic [9:0]                   wr_seq,
  output logic [2:0]                   wr_beat,
  output logic [255:0]                 wr_data,
  input  logic                         wr_grant,
  output logic [9:0]                   next_seq
);

  // Ring registers are numbered 0 to 2
  function automatic logic [1:0] increment_register(input logic [1:0] register);
    return (register == 2'd2) ? 2'd0 : register + 2'd1;
  endfunction

  // Valid DWs of the FIFO head
  // After a link reset the fabric may go on with a TLP whose start the reset cut off. Its
  // DWs are discarded up to its end marker, which is then the first end of a beat taken
  // outside a TLP with no start ahead of it.
  logic                       in_tlp;
  logic                       orphan_end;
  logic [STARTS_PER_BEAT-1:0] head_eop;
  logic [7:0]                 head_dw_valid;

  assign orphan_end = ~in_tlp & fifo_eop[0] & ~(fifo_sop[0] & (fifo_sop_dw[2:0] < fifo_eop_dw[2:0]));
  assign head_eop = fifo_eop & ~STARTS_PER_BEAT'(orphan_end);

  always_comb begin
    for (int dw = 0; dw < 8; dw++) begin
      head_dw_valid[dw] = in_tlp;
      for (int start = 0; start < STARTS_PER_BEAT; start++) begin
        head_dw_valid[dw] = head_dw_valid[dw] ^ (fifo_sop[start] & (fifo_sop_dw[3*start+:3] <= 3'(dw)));
        head_dw_valid[dw] = head_dw_valid[dw] ^ (head_eop[start] & (fifo_eop_dw[3*start+:3] < 3'(dw)));
      end
    end
  end

  // Packed position of each DW
  // Positions are summed as a tree of pairs and quads to keep the adders shallow.
  logic [2:0] head_position [8];
  logic [3:0] head_count;

  always_comb begin
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int index = 0; index < 4; index++) begin
      pair[index] = 2'(head_dw_valid[2*index]) + 2'(head_dw_valid[2*index+1]);
    end
    quad[0] = 3'(pair[0]) + 3'(pair[1]);
    quad[1] = 3'(pair[2]) + 3'(pair[3]);
    head_position[0] = 3'd0;
    head_position[1] = 3'(head_dw_valid[0]);
    head_position[2] = 3'(pair[0]);
    head_position[3] = 3'(pair[0]) + 3'(head_dw_valid[2]);
    head_position[4] = quad[0];
    head_position[5] = quad[0] + 3'(head_dw_valid[4]);
    head_position[6] = quad[0] + 3'(pair[2]);
    head_position[7] = quad[0] + 3'(pair[2]) + 3'(head_dw_valid[6]);
    head_count = 4'(quad[0]) + 4'(quad[1]);
  end

  // Beat register
  logic        beat_valid;
  logic        accept;
  logic        beat_clock;
  logic [7:0][31:0] beat_data;
  logic [7:0]  beat_dw_valid;
  logic [7:0][2:0]  beat_position;
  logic [3:0]  beat_count;

  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      in_tlp <= 1'b0;
    end else begin
      beat_valid <= fifo_pop | (beat_valid & ~accept);
      if (fifo_pop) begin
        in_tlp <= in_tlp ^ (^fifo_sop) ^ (^head_eop);
      end
    end
  end

  ftx_clock_gate u_beat_gate (
    .clk       (clk_link),
    .enable    (fifo_pop),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    for (int dw = 0; dw < 8; dw++) begin
      beat_data[dw] <= fifo_data[32*dw+:32];
      beat_position[dw] <= head_position[dw];
    end
    beat_dw_valid <= head_dw_valid;
    beat_count <= head_count;
  end

  // Fill state of the current flit
  // room counts the DWs still free in the flit (59 down to 1). to_end and to_side are the
  // distances to the flit end and to beat 7, saturated at 9. The next DW goes to ring
  // register tail_register, lane tail_lane, and the first DW of the next flit to lane 0 of
  // next_register.
  logic [5:0] room;
  logic [3:0] to_side;
  logic [3:0] to_end;
  logic [1:0] tail_register;
  logic [2:0] tail_lane;
  logic [1:0] next_register;
  logic [1:0] side_offset;

  assign side_offset = 2'd3 - room[1:0];

  // DW steering
  logic       to_ring [8];
  logic       into_side [8];
  logic [1:0] slot_register [8];
  logic [2:0] slot_lane [8];
  logic [1:0] side_lane [8];

  always_comb begin
    for (int dw = 0; dw < 8; dw++) begin
      logic [2:0] position;
      logic       at_side;
      logic       past_end;
      logic [3:0] lane_sum;
      position = beat_position[dw];
      at_side = {1'b0, position} >= to_side;
      past_end = {1'b0, position} >= to_end;
      to_ring[dw] = beat_valid & beat_dw_valid[dw] & (~at_side | past_end);
      into_side[dw] = beat_valid & beat_dw_valid[dw] & at_side & ~past_end;
      lane_sum = 4'(tail_lane) + 4'(position);
      if (past_end) begin
        slot_register[dw] = next_register;
        slot_lane[dw] = position - to_end[2:0];
      end else begin
        slot_register[dw] = lane_sum[3] ? increment_register(tail_register) : tail_register;
        slot_lane[dw] = lane_sum[2:0];
      end
      side_lane[dw] = position[1:0] + side_offset;
    end
  end

  // Lane multiplexers
  // A lane of the ring never takes two DWs of one beat, because the DWs of beat 7 go to
  // the side register, so one multiplexer per lane feeds every ring register. With no beat
  // the lanes carry zero, which a close writes.
  logic [31:0] lane_data [8];
  logic [31:0] side_data_in [3];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_data[lane] = '0;
      for (int dw = 0; dw < 8; dw++) begin
        if (to_ring[dw] && slot_lane[dw] == 3'(lane)) begin
          lane_data[lane] = lane_data[lane] | beat_data[dw];
        end
      end
    end
    for (int lane = 0; lane < 3; lane++) begin
      side_data_in[lane] = '0;
      for (int dw = 0; dw < 8; dw++) begin
        if (into_side[dw] && side_lane[dw] == 2'(lane)) begin
          side_data_in[lane] = side_data_in[lane] | beat_data[dw];
        end
      end
    end
  end

  // Emission state
  logic [2:0] emit_beat;
  logic [1:0] head;
  logic [4:0] ring_used;
  logic       side_full;
  logic       closed;
  logic [2:0] zero_from;

  // Next beat to emit
  // After a close, the beats from zero_from to 6 of that flit are all zero and are emitted
  // without a ring register.
  logic zero_beat;
  logic ring_ready;
  logic beat_ready;
  logic output_free;
  logic emit;
  logic emit_ring;
  logic emit_last;

  assign zero_beat = closed & (emit_beat >= zero_from) & (emit_beat != 3'd7);
  assign ring_ready = (emit_beat != 3'd7) & ~zero_beat & (ring_used >= 5'd8);
  assign beat_ready = ring_ready | zero_beat | ((emit_beat == 3'd7) & side_full);
  assign output_free = ~wr_req | wr_grant;
  assign emit = beat_ready & output_free;
  assign emit_ring = ring_ready & output_free;
  assign emit_last = (emit_beat == 3'd7) & side_full & output_free;

  // Acceptance
  // A beat is taken only when all its DWs fit in the free ring slots, so neither accept nor
  // fifo_pop waits for the grant. The third ring register is there for this: with two, a
  // beat could only be taken against the register the grant frees. Side DWs are counted as
  // ring DWs, which is safe and still keeps one write per cycle.
  assign accept = beat_valid & (6'(beat_count) + 6'(ring_used) <= 6'd24);
  assign fifo_pop = fifo_valid & (~beat_valid | accept);

  // Close
  // Outside a TLP the flit closes when no TLP DW waits: a beat without one, in the beat
  // register or at the FIFO head, counts as no beat. Such a beat is still taken, and its
  // accept leaves the fill state as it is, so the close wins over it.
  logic beat_has_dw;
  logic head_has_dw;
  logic close;

  assign beat_has_dw = beat_valid & (beat_count != 4'd0);
  assign head_has_dw = fifo_valid & (|head_dw_valid);
  assign close = ~beat_has_dw & ~head_has_dw & ~in_tlp & (room != 6'd59) & ~side_full;

  // Ring and side write enables
  logic       ring_write [3][8];
  logic       side_write [3];
  logic [1:0] side_filled;

  assign side_filled = (room <= 6'd3) ? 2'(6'd3 - room) : 2'd0;

  always_comb begin
    for (int register = 0; register < 3; register++) begin
      for (int lane = 0; lane < 8; lane++) begin
        logic hit;
        logic zero_fill;
        hit = 1'b0;
        for (int dw = 0; dw < 8; dw++) begin
          hit = hit | (to_ring[dw] & (slot_register[dw] == 2'(register)) & (slot_lane[dw] == 3'(lane)));
        end
        zero_fill = (tail_register == 2'(register)) & (tail_lane != 3'd0) & (3'(lane) >= tail_lane);
        ring_write[register][lane] = (accept & hit) | (close & zero_fill);
      end
    end
    for (int lane = 0; lane < 3; lane++) begin
      logic hit;
      hit = 1'b0;
      for (int dw = 0; dw < 8; dw++) begin
        hit = hit | (into_side[dw] & (side_lane[dw] == 2'(lane)));
      end
      side_write[lane] = (accept & hit) | (close & (2'(lane) >= side_filled));
    end
  end

  // Ring registers
  logic [31:0] ring_data [3][8];
  logic [31:0] side_data [3];

  for (genvar register = 0; register < 3; register++) begin : g_ring
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic        lane_clock;
      logic [31:0] lane_value;

      ftx_clock_gate u_gate (
        .clk       (clk_link),
        .enable    (ring_write[register][lane]),
        .scan_en   (scan_en),
        .gated_clk (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        lane_value <= lane_data[lane];
      end

      assign ring_data[register][lane] = lane_value;
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_side
    logic        lane_clock;
    logic [31:0] lane_value;

    ftx_clock_gate u_gate (
      .clk       (clk_link),
      .enable    (side_write[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_value <= side_data_in[lane];
    end

    assign side_data[lane] = lane_value;
  end

  // Fill state after an accepted beat
  logic       reach_end;
  logic [3:0] ring_count;
  logic [5:0] accept_room;
  logic [3:0] accept_to_side;
  logic [3:0] accept_to_end;
  logic [1:0] accept_tail_register;
  logic [2:0] accept_tail_lane;

  always_comb begin
    logic [5:0] left;
    logic [1:0] skip;
    logic [3:0] before_side;
    logic [3:0] lane_sum;
    reach_end = beat_count >= to_end;
    left = room - 6'(beat_count);
    skip = (to_end < 4'd3) ? to_end[1:0] : 2'd3;
    before_side = (beat_count < to_side) ? beat_count : to_side;
    lane_sum = 4'(tail_lane) + before_side;
    if (reach_end) begin
      ring_count = beat_count - 4'(skip);
      accept_room = 6'd59 + 6'(to_end) - 6'(beat_count);
      accept_to_end = 4'd9;
      accept_to_side = 4'd9;
      accept_tail_register = next_register;
      accept_tail_lane = 3'(beat_count - to_end);
    end else begin
      ring_count = before_side;
      accept_room = left;
      accept_to_end = (left >= 6'd9) ? 4'd9 : left[3:0];
      accept_to_side = (left >= 6'd12) ? 4'd9 : ((left <= 6'd3) ? 4'd0 : 4'(left - 6'd3));
      accept_tail_register = lane_sum[3] ? increment_register(tail_register) : tail_register;
      accept_tail_lane = lane_sum[2:0];
    end
  end

  // Fill state after a close
  logic [1:0] close_register;
  logic [3:0] close_count;
  logic [5:0] close_position;

  assign close_register = (tail_lane != 3'd0) ? increment_register(tail_register) : tail_register;
  assign close_count = (tail_lane != 3'd0) ? 4'd8 - 4'(tail_lane) : 4'd0;
  assign close_position = 6'd59 - room;

  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      room <= 6'd59;
      to_side <= 4'd9;
      to_end <= 4'd9;
      tail_register <= '0;
      tail_lane <= '0;
      next_register <= 2'd1;
    end else if (close) begin
      room <= 6'd59;
      to_side <= 4'd9;
      to_end <= 4'd9;
      tail_register <= close_register;
      tail_lane <= '0;
      next_register <= increment_register(close_register);
    end else if (accept) begin
      room <= accept_room;
      to_side <= accept_to_side;
      to_end <= accept_to_end;
      tail_register <= accept_tail_register;
      tail_lane <= accept_tail_lane;
      if (reach_end) begin
        next_register <= increment_register(next_register);
      end
    end
  end

  // Ring occupancy
  logic [4:0] accept_used;
  logic [4:0] close_used;
  logic [4:0] filled_used;

  assign accept_used = ring_used + 5'(ring_count);
  assign close_used = ring_used + 5'(close_count);
  assign filled_used = close ? close_used : (accept ? accept_used : ring_used);

  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      ring_used <= '0;
    end else begin
      ring_used <= emit_ring ? filled_used - 5'd8 : filled_used;
    end
  end

  // Sequence numbers
  // flit_seq advances in the cycle after beat 7 moves to the output register and is read
  // through a bypass, so that no adder sits behind the grant.
  logic       last_emitted;
  logic [9:0] flit_seq;
  logic [9:0] current_seq;

  assign current_seq = last_emitted ? flit_seq + 10'd1 : flit_seq;

  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      last_emitted <= 1'b0;
      flit_seq <= '0;
    end else begin
      last_emitted <= emit_last;
      flit_seq <= current_seq;
    end
  end

  // Emission state
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      emit_beat <= '0;
      head <= '0;
      side_full <= 1'b0;
      closed <= 1'b0;
      zero_from <= '0;
    end else begin
      if (emit) begin
        emit_beat <= emit_beat + 3'd1;
      end
      if (emit_ring) begin
        head <= increment_register(head);
      end
      side_full <= (accept & reach_end) | close | (side_full & ~emit_last);
      if (close) begin
        closed <= room > 6'd3;
        zero_from <= close_position[5:3] + 3'(close_position[2:0] != 3'd0);
      end else if (emit_last) begin
        closed <= 1'b0;
      end
    end
  end

  // Output register
  logic        select_ring [3];
  logic        select_side;
  logic        output_clock;
  logic [31:0] output_data [8];

  always_comb begin
    for (int register = 0; register < 3; register++) begin
      select_ring[register] = ring_ready & (head == 2'(register));
    end
  end

  assign select_side = emit_beat == 3'd7;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      output_data[lane] = '0;
      for (int register = 0; register < 3; register++) begin
        output_data[lane] = output_data[lane] | ({32{select_ring[register]}} & ring_data[register][lane]);
      end
      if (lane < 3) begin
        output_data[lane] = output_data[lane] | ({32{select_side}} & side_data[lane]);
      end
    end
  end

  ftx_clock_gate u_output_gate (
    .clk       (clk_link),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    for (int lane = 0; lane < 8; lane++) begin
      wr_data[32*lane+:32] <= output_data[lane];
    end
  end

  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
      wr_beat <= '0;
      wr_seq <= '0;
      next_seq <= '0;
    end else begin
      wr_req <= emit | (wr_req & ~wr_grant);
      if (emit) begin
        wr_beat <= emit_beat;
        wr_seq <= current_seq;
      end
      if (wr_req && wr_grant && wr_beat == 3'd0) begin
        next_seq <= wr_seq + 10'd1;
      end
    end
  end

endmodule
