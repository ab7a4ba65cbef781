module segmenter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [127:0] ingress_data,
  input  logic [15:0]  ingress_keep,
  input  logic         ingress_last,
  input  logic [8:0]   ingress_user,
  input  logic         ingress_cut,

  input  logic         table_ready,
  input  logic         mbist_hold,
  output logic         drop_pulse,
  output logic         segmenter_idle,

  input  logic         grant_valid,
  input  logic [1:0]   grant_lane,
  input  logic [1:0]   lookup_ready,
  output logic         lookup_issue,
  output logic         lookup_valid,
  output logic [8:0]   lookup_flow,
  output logic         lookup_first,

  input  logic         result_valid,
  input  logic         result_accept,
  input  logic [10:0]  result_size,
  input  logic [15:0]  result_sequence_low,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_keep,
  output logic         beat_last,
  output logic [1:0]   beat_lane,
  output logic [8:0]   beat_flow,
  output logic [15:0]  beat_sequence_low,
  output logic [10:0]  beat_length
);

  localparam logic [1:0] DISCARD  = 2'd0;
  localparam logic [1:0] TEMPLATE = 2'd1;
  localparam logic [1:0] RUN      = 2'd2;

  localparam logic [1:0] PAYLOAD = 2'd3;

  logic [1:0]   state;
  logic [1:0]   template_index;
  logic [335:0] template_bytes;
  logic [8:0]   buffer_flow;

  logic [127:0] slot_data [2];
  logic         window_pointer;
  logic [127:0] low_data;
  logic         low_valid;
  logic         low_last;
  logic [4:0]   low_bytes;
  logic [127:0] high_data;
  logic         high_valid;
  logic         high_last;
  logic [4:0]   high_bytes;

  logic [1:0]   stream_phase;
  logic [4:0]   stream_offset;
  logic [10:0]  record_remaining;
  logic         remaining_big;
  logic [10:0]  record_sent;

  logic [11:0]  lookup_position;
  logic [11:0]  window_base;
  logic [11:0]  lookup_offset;
  logic         first_pending;
  logic         size_known;
  logic [10:0]  record_size;
  logic         buffer_dropped;

  logic [1:0]   entry_lane [4];
  logic [3:0]   entry_resolved;
  logic [3:0]   entry_accept;
  logic [15:0]  entry_sequence_low [4];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [1:0]   queue_resolve;
  logic [2:0]   queue_count;

  // ingress beat length
  logic [4:0] ingress_bytes;

  always_comb begin
    ingress_bytes = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (ingress_keep[i])
        ingress_bytes = 5'(i + 1);
    end
    if (!ingress_last)
      ingress_bytes = 5'd16;
  end

  // window extent
  logic [5:0] known_end;
  logic       end_known;

  always_comb begin
    if (!low_valid)
      known_end = 6'd0;
    else if (low_last)
      known_end = {1'b0, low_bytes};
    else if (!high_valid)
      known_end = 6'd16;
    else
      known_end = 6'd16 + {1'b0, high_bytes};
  end

  assign end_known = (low_valid && low_last) || (high_valid && high_last);

  // lookup cursor
  logic next_exists;
  logic cursor_done;
  logic lookup_wanted;
  logic result_drop;
  logic first_result;

  assign next_exists = size_known && (lookup_offset < {6'd0, known_end});
  assign cursor_done = size_known && end_known && (lookup_offset >= {6'd0, known_end});
  assign result_drop = result_valid && !result_accept;
  assign first_result = result_valid && result_accept && !size_known;

  assign lookup_wanted = (state == RUN) && !buffer_dropped && !result_drop && !mbist_hold
                         && (first_pending || next_exists);

  assign lookup_issue = lookup_wanted && grant_valid && lookup_ready[buffer_flow[0]] && (queue_count != 3'd4);

  // head record
  logic head_present;
  logic head_stream;
  logic head_skip;

  // an mbist hold abandons the head record, even with its beats at hand, so
  // that a source resting between two beats cannot keep march c- waiting
  assign head_present = (queue_count != 3'd0) && entry_resolved[queue_head];
  assign head_stream  = (state == RUN) && head_present && entry_accept[queue_head] && !mbist_hold;
  assign head_skip    = head_present && !head_stream;

  // payload beat
  // every payload beat but a record's last carries 16 bytes, and the window
  // moves on unless the record ends inside the low word, so the control below
  // needs only end_sum and never waits for the beat length
  logic [4:0] low_available;
  logic [5:0] available;
  logic [4:0] end_sum;
  logic       ends_by_size;
  logic       ends_by_buffer;
  logic       payload_ready;
  logic       payload_last;
  logic       consumes_low;
  logic       window_shift;

  assign low_available  = (low_last ? low_bytes : 5'd16) - stream_offset;
  assign available      = {1'b0, low_available} + ((high_valid && !low_last) ? {1'b0, high_bytes} : 6'd0);
  assign end_sum        = stream_offset + record_remaining[4:0];
  assign ends_by_size   = !remaining_big && (!end_known || ({1'b0, record_remaining[4:0]} <= available));
  assign ends_by_buffer = end_known && (available <= 6'd16) && ({5'd0, available} < record_remaining);
  assign payload_last   = !remaining_big || (low_valid && low_last) || (high_valid && high_last && (high_bytes <= stream_offset));
  assign payload_ready  = low_valid && (low_last || high_valid || (!remaining_big && (!end_sum[4] || (end_sum == 5'd16))));
  assign consumes_low   = !low_last && (remaining_big || end_sum[4]);

  // beat out
  logic [127:0] window_bytes;
  logic         beat_take;

  assign window_bytes = 128'({high_data, low_data} >> {stream_offset[3:0], 3'b000});

  always_comb begin
    beat_valid = head_stream;
    beat_data  = window_bytes;
    beat_keep  = 16'hFFFF;
    beat_last  = 1'b0;
    case (stream_phase)
      2'd0: beat_data = template_bytes[127:0];
      2'd1: beat_data = template_bytes[255:128];
      2'd2: begin
        beat_data = {48'd0, template_bytes[335:256]};
        beat_keep = 16'h03FF;
      end
      default: begin
        beat_valid = head_stream && payload_ready;
        if (ends_by_size)
          beat_keep = 16'hFFFF >> (5'd16 - record_remaining[4:0]);
        else if (ends_by_buffer)
          beat_keep = 16'hFFFF >> (5'd16 - available[4:0]);
        beat_last  = payload_last;
      end
    endcase
  end

  assign beat_lane         = entry_lane[queue_head];
  assign beat_flow         = buffer_flow;
  assign beat_sequence_low = entry_sequence_low[queue_head];
  assign beat_length       = ends_by_size ? record_size : (record_sent + {5'd0, available});

  assign beat_take    = beat_valid && beat_ready;
  assign window_shift = beat_take && (stream_phase == PAYLOAD) && consumes_low;

  // ingress acceptance
  logic ingress_take;

  always_comb begin
    case (state)
      RUN:      ingress_ready = !end_known && !high_valid && !mbist_hold;
      TEMPLATE: ingress_ready = table_ready && !mbist_hold && ((template_index != 2'd2) || (queue_count == 3'd0));
      default:  ingress_ready = table_ready && !mbist_hold;
    endcase
  end

  assign ingress_take = ingress_valid && ingress_ready;

  // buffer end in run
  logic record_done;
  logic buffer_done;
  logic buffer_cut;

  assign record_done = beat_take && beat_last;
  assign buffer_done = (state == RUN) && (queue_count == 3'd0) && !first_pending && cursor_done;
  assign buffer_cut  = (state == RUN) && (queue_count == 3'd0) && mbist_hold && !buffer_done;

  // state and window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= DISCARD;
      template_index <= 2'd0;
      low_valid      <= 1'b0;
      high_valid     <= 1'b0;
      drop_pulse     <= 1'b0;
      first_pending  <= 1'b0;
      size_known     <= 1'b0;
      buffer_dropped <= 1'b0;
      stream_phase   <= 2'd0;
    end else begin
      drop_pulse <= 1'b0;

      case (state)
        DISCARD: begin
          if (ingress_take && ingress_last) begin
            drop_pulse     <= 1'b1;
            state          <= TEMPLATE;
            template_index <= 2'd0;
          end
        end

        TEMPLATE: begin
          if (mbist_hold && (template_index != 2'd0)) begin
            state <= DISCARD;
          end else if (ingress_take) begin
            case (template_index)
              2'd0: begin
                if (ingress_last)
                  drop_pulse <= 1'b1;
                else if (ingress_cut)
                  state <= DISCARD;
                else
                  template_index <= 2'd1;
              end
              2'd1: begin
                if (ingress_last) begin
                  drop_pulse     <= 1'b1;
                  template_index <= 2'd0;
                end else begin
                  template_index <= 2'd2;
                end
              end
              default: begin
                template_index <= 2'd0;
                if (ingress_last && (ingress_bytes <= 5'd10)) begin
                  drop_pulse <= 1'b1;
                end else begin
                  state          <= RUN;
                  low_valid      <= 1'b1;
                  low_last       <= ingress_last;
                  low_bytes      <= ingress_bytes;
                  high_valid     <= 1'b0;
                  stream_phase   <= 2'd0;
                  first_pending  <= 1'b1;
                  size_known     <= 1'b0;
                  buffer_dropped <= 1'b0;
                end
              end
            endcase
          end
        end

        default: begin
          if (result_drop)
            buffer_dropped <= 1'b1;
          if (first_result)
            size_known <= 1'b1;
          if (lookup_issue && first_pending)
            first_pending <= 1'b0;

          if (beat_take) begin
            if (beat_last)
              stream_phase <= 2'd0;
            else if (stream_phase != PAYLOAD)
              stream_phase <= stream_phase + 2'd1;
          end

          // window shift
          if (window_shift) begin
            low_valid  <= high_valid;
            low_last   <= high_last;
            low_bytes  <= high_bytes;
            high_valid <= 1'b0;
          end
          if (ingress_take) begin
            if (window_shift ? !high_valid : !low_valid) begin
              low_valid <= 1'b1;
              low_last  <= ingress_last;
              low_bytes <= ingress_bytes;
            end else begin
              high_valid <= 1'b1;
              high_last  <= ingress_last;
              high_bytes <= ingress_bytes;
            end
          end

          if (buffer_done) begin
            state      <= TEMPLATE;
            low_valid  <= 1'b0;
            high_valid <= 1'b0;
          end else if ((head_skip || buffer_cut) && (end_known || (ingress_take && ingress_last))) begin
            drop_pulse <= 1'b1;
            state      <= TEMPLATE;
            low_valid  <= 1'b0;
            high_valid <= 1'b0;
          end else if (head_skip || buffer_cut) begin
            state      <= DISCARD;
            low_valid  <= 1'b0;
            high_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // window data
  // the two window words stay in their slots and a shift only flips
  // window_pointer, so the late shift decision drives no data select
  logic write_slot;

  assign low_data   = slot_data[window_pointer];
  assign high_data  = slot_data[!window_pointer];
  assign write_slot = (state == RUN) && low_valid ? !window_pointer : window_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_pointer <= 1'b0;
    else if ((state == RUN) && window_shift)
      window_pointer <= !window_pointer;
  end

  always_ff @(posedge clk) begin
    if ((state == TEMPLATE) && ingress_take) begin
      case (template_index)
        2'd0: begin
          template_bytes[127:0] <= ingress_data;
          buffer_flow           <= ingress_user;
        end
        2'd1: template_bytes[255:128] <= ingress_data;
        default: template_bytes[335:256] <= ingress_data[79:0];
      endcase
    end

    if (ingress_take && (((state == TEMPLATE) && (template_index == 2'd2)) || (state == RUN)))
      slot_data[write_slot] <= ingress_data;
  end

  // stream and lookup cursors
  // positions count bytes of the buffer modulo 4096, so a window shift moves
  // only window_base and no late select feeds an adder
  logic [10:0] lookup_step;
  logic [11:0] lookup_sum;

  assign lookup_step   = first_result ? result_size : record_size;
  assign lookup_sum    = lookup_position + {1'b0, lookup_step};
  assign lookup_offset = lookup_position - window_base;

  always_ff @(posedge clk) begin
    if ((state == TEMPLATE) && ingress_take && (template_index == 2'd2)) begin
      stream_offset   <= 5'd10;
      window_base     <= 12'd32;
      lookup_position <= 12'd42;
    end else if (state == RUN) begin
      if (window_shift)
        window_base <= window_base + 12'd16;
      if ((lookup_issue && !first_pending) || first_result)
        lookup_position <= lookup_sum;
      if (beat_take && (stream_phase == PAYLOAD) && ends_by_size)
        stream_offset <= {!consumes_low && end_sum[4], end_sum[3:0]};
    end

    if (first_result && (state == RUN))
      record_size <= result_size;

    if (beat_take && (stream_phase == 2'd2)) begin
      record_remaining <= record_size;
      remaining_big    <= record_size > 11'd16;
      record_sent      <= 11'd0;
    end else if (beat_take && (stream_phase == PAYLOAD)) begin
      record_remaining <= record_remaining - 11'd16;
      remaining_big    <= record_remaining > 11'd32;
      record_sent      <= record_sent + 11'd16;
    end
  end

  // record queue
  logic queue_pop;

  assign queue_pop = record_done || head_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head     <= 2'd0;
      queue_tail     <= 2'd0;
      queue_resolve  <= 2'd0;
      queue_count    <= 3'd0;
      entry_resolved <= 4'd0;
    end else begin
      if (lookup_issue) begin
        entry_lane[queue_tail]     <= grant_lane;
        entry_resolved[queue_tail] <= 1'b0;
        queue_tail                 <= queue_tail + 2'd1;
      end
      if (result_valid) begin
        entry_resolved[queue_resolve]     <= 1'b1;
        entry_accept[queue_resolve]       <= result_accept;
        entry_sequence_low[queue_resolve] <= result_sequence_low;
        queue_resolve                     <= queue_resolve + 2'd1;
      end
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + {2'd0, lookup_issue} - {2'd0, queue_pop};
    end
  end

  // lookup register, edge 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= lookup_issue;
  end

  always_ff @(posedge clk) begin
    if (lookup_issue) begin
      lookup_flow  <= buffer_flow;
      lookup_first <= first_pending;
    end
  end

  assign segmenter_idle = (queue_count == 3'd0);

endmodule
