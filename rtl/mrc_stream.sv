// ============================================================================
// mrc_stream.sv : packet builder and arbiter for the output stream
// ============================================================================
module mrc_stream
  import mrc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Dump records from the partitions
  input  logic [3:0]       dmp_valid,
  input  logic [3:0][63:0] dmp_data,
  input  logic [3:0]       dmp_last,
  output logic [3:0]       dmp_ready,

  // Settings
  input  logic             dump_enable,
  input  logic             spectrum_enable,
  input  logic             ray_enable,

  // Completed frames
  input  logic             frame_done,
  input  logic [1:0]       frame_channel,
  input  logic [15:0]      frame_index,

  // Tracker results
  input  logic             result_valid,
  output logic             result_ready,
  input  logic [1:0]       result_channel,
  input  logic [15:0]      result_frame,
  input  logic [2:0]       result_count,
  input  logic [4:0]       result_steps,
  input  logic [24:0]      result_energy,
  input  logic [3:0][15:0] result_power,
  input  logic [3:0][8:0]  result_bin,
  input  logic [3:0][9:0]  result_centroid,
  input  logic [3:0][9:0]  result_spread,

  // Spectrum reads from the frame memories
  output logic             read_request,
  output logic [1:0]       read_channel,
  output logic [8:0]       read_addr,
  input  logic             read_grant,
  input  logic             read_valid,
  input  logic [63:0]      read_data,

  // Frame memory slots that hold a waiting or unsent spectrum packet
  output logic [3:0][3:0]  slot_busy,

  // Output stream
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tlast,

  // Drop counts
  output logic [31:0]      spectrum_drops,
  output logic [31:0]      ray_drops
);

  localparam int          WORDS     = 8 * NUM_FINGERS;
  localparam logic [1:0]  IDLE      = 2'd0;
  localparam logic [1:0]  DUMP      = 2'd1;
  localparam logic [1:0]  RAY       = 2'd2;
  localparam logic [1:0]  SPECTRUM  = 2'd3;

  logic [1:0]  state;
  logic [1:0]  channel;
  logic        push_valid;
  logic [63:0] push_data;
  logic        push_last;
  logic        push_ready;

  // --------------------------------------------------------------------------
  // Dump inputs, two-beat buffer per partition
  // --------------------------------------------------------------------------
  // The partition registers dmp_ready and then registers dmp_valid, so every
  // valid word is taken, and a word may arrive two cycles after dmp_ready.
  // dmp_ready rises only when the buffer has room for the two words already
  // allowed and one more.
  logic [3:0]       ready_before;
  logic [3:0]       in_valid;
  logic [3:0]       in_first;
  logic [3:0][1:0]  buffer_count;
  logic [3:0]       buffer_head;
  logic [3:0]       buffer_tail;
  logic [63:0]      buffer_data [4][2];
  logic [3:0]       buffer_last [2];
  logic [3:0]       head_first;
  logic [3:0]       head_last;
  logic [3:0][63:0] head_data;
  logic [3:0]       discarding;
  logic [3:0]       pop;
  logic [3:0]       pop_send;
  logic [3:0]       pop_discard;
  logic [3:0][1:0]  count_next;

  assign in_valid = dmp_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dmp_ready    <= 4'd0;
      ready_before <= 4'd0;
    end else begin
      ready_before <= dmp_ready;
      for (int lane = 0; lane < 4; lane++)
        dmp_ready[lane] <= (2'(count_next[lane]) + 2'(dmp_ready[lane]) + 2'(ready_before[lane])) <= 2'd1;
    end

  for (genvar lane = 0; lane < 4; lane++) begin : g_dump
    assign head_data[lane]   = buffer_data[lane][buffer_head[lane]];
    assign head_last[lane]   = buffer_last[buffer_head[lane]][lane];
    assign pop_discard[lane] = (buffer_count[lane] != 2'd0)
                               && (discarding[lane] || (head_first[lane] && !dump_enable
                                   && !(state == DUMP && channel == 2'(lane))));
    assign pop_send[lane]    = (state == DUMP) && (channel == 2'(lane)) && push_valid && push_ready;
    assign pop[lane]         = pop_send[lane] || pop_discard[lane];
    assign count_next[lane]  = buffer_count[lane] + 2'(in_valid[lane]) - 2'(pop[lane]);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        buffer_count[lane] <= 2'd0;
        buffer_head[lane]  <= 1'b0;
        buffer_tail[lane]  <= 1'b0;
        head_first[lane]   <= 1'b1;
        discarding[lane]   <= 1'b0;
        in_first[lane]     <= 1'b1;
      end else begin
        buffer_count[lane] <= count_next[lane];
        if (in_valid[lane]) begin
          buffer_tail[lane] <= !buffer_tail[lane];
          in_first[lane]    <= dmp_last[lane];
        end
        if (pop[lane]) begin
          buffer_head[lane] <= !buffer_head[lane];
          head_first[lane]  <= head_last[lane];
          discarding[lane]  <= pop_discard[lane] && !head_last[lane];
        end
      end

    // The buffer is the top's register at the partition's dump ports, so it
    // stays on the ungated clock (Siracusa-MRC Specification, section 9.1).
    always_ff @(posedge clk)
      if (in_valid[lane]) begin
        buffer_data[lane][buffer_tail[lane]] <= dmp_data[lane];
        buffer_last[buffer_tail[lane]][lane] <= dmp_last[lane];
      end
  end

  // --------------------------------------------------------------------------
  // Comb offsets of each frame, noted from every dump record
  // --------------------------------------------------------------------------
  // Two frames per channel are kept, indexed by the frame's low bit, since
  // a frame is transformed before the records of the frame after next begin.
  // The notes load straight from the partition's dump ports, so they stay on
  // the ungated clock with the dump buffer.
  logic [3:0][1:0]       note_used;
  logic [3:0][1:0][10:0] note_frame;
  logic [3:0][1:0][7:0]  note_first;
  logic [3:0][1:0][7:0]  note_after;
  logic [3:0][1:0][7:0]  note_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      note_used  <= '0;
      note_frame <= '0;
      note_first <= '0;
      note_after <= '0;
      note_slot  <= '0;
    end else
      for (int lane = 0; lane < 4; lane++)
        if (in_valid[lane] && in_first[lane]) begin
          if (!note_used[lane][dmp_data[lane][37]] || dmp_data[lane][36:32] == 5'd0
              || note_frame[lane][dmp_data[lane][37]] != dmp_data[lane][47:37]) begin
            note_used[lane][dmp_data[lane][37]]  <= 1'b1;
            note_frame[lane][dmp_data[lane][37]] <= dmp_data[lane][47:37];
            note_first[lane][dmp_data[lane][37]] <= dmp_data[lane][55:48];
            note_after[lane][dmp_data[lane][37]] <= dmp_data[lane][55:48];
            note_slot[lane][dmp_data[lane][37]]  <= 8'hFF;
          end else if (note_slot[lane][dmp_data[lane][37]] == 8'hFF
                       && note_first[lane][dmp_data[lane][37]] != dmp_data[lane][55:48]) begin
            note_after[lane][dmp_data[lane][37]] <= dmp_data[lane][55:48];
            note_slot[lane][dmp_data[lane][37]]  <= {3'd0, dmp_data[lane][36:32]};
          end
        end

  // --------------------------------------------------------------------------
  // Spectrum packets waiting, one per channel
  // --------------------------------------------------------------------------
  logic [3:0]       spectrum_waiting;
  logic [3:0][15:0] spectrum_frame;
  logic [3:0][7:0]  spectrum_first;
  logic [3:0][7:0]  spectrum_after;
  logic [3:0][7:0]  spectrum_slot;
  logic             note_match;
  logic             start_spectrum;
  logic             start_ray;
  logic             start_dump;
  logic [1:0]       start_channel;

  assign note_match = note_used[frame_channel][frame_index[0]]
                      && (note_frame[frame_channel][frame_index[0]] == frame_index[10:0]);

  logic       spectrum_done;
  logic       spectrum_drop;
  logic       spectrum_drop_clk;
  logic [7:0] noted_first;
  logic [7:0] noted_after;
  logic [7:0] noted_slot;

  assign spectrum_done = frame_done && spectrum_enable;
  assign spectrum_drop = spectrum_done && spectrum_waiting[frame_channel];
  assign noted_first   = note_match ? note_first[frame_channel][frame_index[0]] : 8'd0;
  assign noted_after   = note_match ? note_after[frame_channel][frame_index[0]] : 8'd0;
  assign noted_slot    = note_match ? note_slot[frame_channel][frame_index[0]] : 8'hFF;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      spectrum_waiting <= 4'd0;
    end else begin
      if (start_spectrum)
        spectrum_waiting[start_channel] <= 1'b0;
      if (spectrum_done && !spectrum_waiting[frame_channel])
        spectrum_waiting[frame_channel] <= 1'b1;
    end

  for (genvar lane = 0; lane < 4; lane++) begin : g_spectrum
    logic        header_clk;
    logic [15:0] frame;
    logic [7:0]  first;
    logic [7:0]  after;
    logic [7:0]  slot;

    assign spectrum_frame[lane] = frame;
    assign spectrum_first[lane] = first;
    assign spectrum_after[lane] = after;
    assign spectrum_slot[lane]  = slot;

    mrc_clk_gate u_gate (
      .clk         (clk),
      .enable      (spectrum_done && !spectrum_waiting[lane] && (frame_channel == 2'(lane))),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n)
      if (!rst_n) begin
        frame <= 16'd0;
        first <= 8'd0;
        after <= 8'd0;
        slot  <= 8'd0;
      end else begin
        frame <= frame_index;
        first <= noted_first;
        after <= noted_after;
        slot  <= noted_slot;
      end
  end

  mrc_clk_gate u_gate_spectrum_drops (
    .clk         (clk),
    .enable      (spectrum_drop),
    .test_enable (scan_en),
    .gated_clk   (spectrum_drop_clk)
  );

  always_ff @(posedge spectrum_drop_clk or negedge rst_n)
    if (!rst_n)
      spectrum_drops <= 32'd0;
    else
      spectrum_drops <= spectrum_drops + 32'd1;

  // --------------------------------------------------------------------------
  // Ray packets waiting, one per channel
  // --------------------------------------------------------------------------
  // A result for a channel whose ray packet is on the stream waits for its
  // end, since that packet is read from the same registers.
  logic [3:0]            ray_waiting;
  logic [3:0][15:0]      ray_frame;
  logic [3:0][2:0]       ray_count;
  logic [3:0][4:0]       ray_steps;
  logic [3:0][24:0]      ray_energy;
  logic [3:0][3:0][15:0] ray_power;
  logic [3:0][3:0][8:0]  ray_bin;
  logic [3:0][3:0][9:0]  ray_centroid;
  logic [3:0][3:0][9:0]  ray_spread;
  logic                  finish_ray;

  logic result_take;
  logic ray_drop;
  logic ray_drop_clk;

  assign result_ready = !(state == RAY && channel == result_channel);
  assign result_take  = result_valid && result_ready && ray_enable;
  assign ray_drop     = result_take && ray_waiting[result_channel];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ray_waiting <= 4'd0;
    end else begin
      if (finish_ray)
        ray_waiting[channel] <= 1'b0;
      if (result_take && !ray_waiting[result_channel])
        ray_waiting[result_channel] <= 1'b1;
    end

  mrc_clk_gate u_gate_ray_drops (
    .clk         (clk),
    .enable      (ray_drop),
    .test_enable (scan_en),
    .gated_clk   (ray_drop_clk)
  );

  always_ff @(posedge ray_drop_clk or negedge rst_n)
    if (!rst_n)
      ray_drops <= 32'd0;
    else
      ray_drops <= ray_drops + 32'd1;

  // One gate per channel's record
  for (genvar lane = 0; lane < 4; lane++) begin : g_ray
    logic             record_clk;
    logic [15:0]      frame;
    logic [2:0]       count;
    logic [4:0]       steps;
    logic [24:0]      energy;
    logic [3:0][15:0] power;
    logic [3:0][8:0]  bin;
    logic [3:0][9:0]  centroid;
    logic [3:0][9:0]  spread;

    assign ray_frame[lane]    = frame;
    assign ray_count[lane]    = count;
    assign ray_steps[lane]    = steps;
    assign ray_energy[lane]   = energy;
    assign ray_power[lane]    = power;
    assign ray_bin[lane]      = bin;
    assign ray_centroid[lane] = centroid;
    assign ray_spread[lane]   = spread;

    mrc_clk_gate u_gate (
      .clk         (clk),
      .enable      (result_take && !ray_waiting[lane] && (result_channel == 2'(lane))),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      frame    <= result_frame;
      count    <= result_count;
      steps    <= result_steps;
      energy   <= result_energy;
      power    <= result_power;
      bin      <= result_bin;
      centroid <= result_centroid;
      spread   <= result_spread;
    end
  end

  // --------------------------------------------------------------------------
  // Arbiter: ray, dump, spectrum, lowest channel first
  // --------------------------------------------------------------------------
  logic [3:0] dump_startable;

  always_comb
    for (int lane = 0; lane < 4; lane++)
      dump_startable[lane] = (buffer_count[lane] != 2'd0) && head_first[lane]
                             && !discarding[lane] && dump_enable;

  always_comb begin
    start_ray      = 1'b0;
    start_dump     = 1'b0;
    start_spectrum = 1'b0;
    start_channel  = 2'd0;
    if (state == IDLE) begin
      if (|ray_waiting) begin
        start_ray = 1'b1;
        for (int lane = 3; lane >= 0; lane--)
          if (ray_waiting[lane])
            start_channel = 2'(lane);
      end else if (|dump_startable) begin
        start_dump = 1'b1;
        for (int lane = 3; lane >= 0; lane--)
          if (dump_startable[lane])
            start_channel = 2'(lane);
      end else if (|spectrum_waiting) begin
        start_spectrum = 1'b1;
        for (int lane = 3; lane >= 0; lane--)
          if (spectrum_waiting[lane])
            start_channel = 2'(lane);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packet engine
  // --------------------------------------------------------------------------
  logic [7:0]  word_index;
  logic [63:0] spectrum_header;
  logic [3:0]  fetch_count;
  logic [7:0]  words_fetched;
  logic [63:0] fetch_data [4];
  logic [1:0]  fetch_head;
  logic [1:0]  fetch_tail;
  logic [2:0]  fetch_stored;
  logic        fetch_pop;
  logic [1:0]  peak_select;
  logic [63:0] ray_header;
  logic [63:0] ray_word;

  assign peak_select = 2'(word_index - 8'd1);
  assign ray_header  = {4'd3, channel, ray_count[channel], ray_steps[channel], 2'd0,
                        ray_frame[channel], 7'd0, ray_energy[channel]};
  assign ray_word    = {ray_power[channel][peak_select],
                        7'd0, ray_bin[channel][peak_select],
                        {6{ray_centroid[channel][peak_select][9]}}, ray_centroid[channel][peak_select],
                        6'd0, ray_spread[channel][peak_select]};

  always_comb begin
    push_valid = 1'b0;
    push_data  = 64'd0;
    push_last  = 1'b0;
    case (state)
      DUMP: begin
        push_valid = (buffer_count[channel] != 2'd0);
        push_data  = head_data[channel];
        if (head_first[channel])
          push_data[59:58] = channel;
        push_last  = head_last[channel];
      end
      RAY: begin
        push_valid = 1'b1;
        push_data  = (word_index == 8'd0) ? ray_header : ray_word;
        push_last  = (word_index == 8'(ray_count[channel]));
      end
      SPECTRUM: begin
        push_valid = (word_index == 8'd0) || (fetch_stored != 3'd0);
        push_data  = (word_index == 8'd0) ? spectrum_header : fetch_data[fetch_head];
        push_last  = (word_index == 8'(WORDS));
      end
      default: ;
    endcase
  end

  assign finish_ray = (state == RAY) && push_ready && push_last;
  assign fetch_pop  = (state == SPECTRUM) && (word_index != 8'd0) && push_valid && push_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= IDLE;
      channel    <= 2'd0;
      word_index <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          word_index <= 8'd0;
          channel    <= start_channel;
          if (start_ray)
            state <= RAY;
          else if (start_dump)
            state <= DUMP;
          else if (start_spectrum)
            state <= SPECTRUM;
        end
        default: begin
          if (push_valid && push_ready) begin
            word_index <= word_index + 8'd1;
            if (push_last)
              state <= IDLE;
          end
        end
      endcase
    end

  logic header_clk;

  mrc_clk_gate u_gate_header (
    .clk         (clk),
    .enable      (start_spectrum),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n)
    if (!rst_n)
      spectrum_header <= 64'd0;
    else
      spectrum_header <= {4'd2, start_channel, 2'd0, spectrum_first[start_channel],
                          spectrum_after[start_channel], spectrum_slot[start_channel],
                          spectrum_frame[start_channel], 16'(WORDS)};

  // Slots of the waiting and the sending packet of each channel. The FFT
  // holds back a frame of that slot until the packet has been read.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slot_busy <= '0;
    else
      for (int lane = 0; lane < 4; lane++)
        for (int slot = 0; slot < 4; slot++)
          slot_busy[lane][slot] <= (spectrum_waiting[lane] && spectrum_frame[lane][1:0] == 2'(slot))
                                   || (state == SPECTRUM && channel == 2'(lane)
                                       && spectrum_header[17:16] == 2'(slot));

  // Spectrum prefetch of four words, one read every other cycle at most
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_request  <= 1'b0;
      read_channel  <= 2'd0;
      read_addr     <= 9'd0;
      words_fetched <= 8'd0;
      fetch_count   <= 4'd0;
      fetch_head    <= 2'd0;
      fetch_tail    <= 2'd0;
      fetch_stored  <= 3'd0;
    end else begin
      if (state == IDLE) begin
        read_channel  <= start_channel;
        read_addr     <= {spectrum_frame[start_channel][1:0], 7'd0};
        words_fetched <= 8'd0;
        fetch_count   <= 4'd0;
        fetch_head    <= 2'd0;
        fetch_tail    <= 2'd0;
        fetch_stored  <= 3'd0;
      end else begin
        if (read_request && read_grant) begin
          read_request  <= 1'b0;
          read_addr     <= read_addr + 9'd1;
          words_fetched <= words_fetched + 8'd1;
        end else if (state == SPECTRUM && !read_request
                     && words_fetched != 8'(WORDS) && fetch_count < 4'd4) begin
          read_request <= 1'b1;
        end
        fetch_count  <= fetch_count + 4'(read_request && read_grant) - 4'(fetch_pop);
        fetch_stored <= fetch_stored + 3'(read_valid) - 3'(fetch_pop);
        if (read_valid)
          fetch_tail <= fetch_tail + 2'd1;
        if (fetch_pop)
          fetch_head <= fetch_head + 2'd1;
      end
    end

  // One gate per prefetch word
  for (genvar entry = 0; entry < 4; entry++) begin : g_fetch
    logic        entry_clk;
    logic [63:0] data;

    assign fetch_data[entry] = data;

    mrc_clk_gate u_gate (
      .clk         (clk),
      .enable      (read_valid && (fetch_tail == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data <= read_data;
  end

  // --------------------------------------------------------------------------
  // Output registers with a skid register on m_axis_tready
  // --------------------------------------------------------------------------
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        push_accept;

  assign push_ready  = !skid_valid;
  assign push_accept = push_valid && push_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 64'd0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
      skid_data     <= 64'd0;
      skid_last     <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= skid_data;
        m_axis_tlast  <= skid_last;
        skid_valid    <= 1'b0;
      end else begin
        m_axis_tvalid <= push_accept;
        if (push_accept) begin
          m_axis_tdata <= push_data;
          m_axis_tlast <= push_last;
        end
      end
    end else if (push_accept) begin
      skid_valid <= 1'b1;
      skid_data  <= push_data;
      skid_last  <= push_last;
    end

endmodule
