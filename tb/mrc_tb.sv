// ============================================================================
// mrc_tb.sv : self-checking top-level testbench of Siracusa-MRC
// ============================================================================
`timescale 1ns / 1ps

module mrc_tb;
  import mrc_pkg::*;
  import mrc_model_pkg::*;
  import mrc_check_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] NONE   = 2'b11;
  localparam real      HALF   = NUM_FINGERS / 2;

  // Global register offsets
  localparam bit [15:0] ID_ADDRESS         = 16'h0000;
  localparam bit [15:0] CONFIG_ADDRESS     = 16'h0004;
  localparam bit [15:0] GCTRL_ADDRESS      = 16'h0008;
  localparam bit [15:0] SPEC_SHIFT_ADDRESS = 16'h000C;
  localparam bit [15:0] PEAK_THR_ADDRESS   = 16'h0010;
  localparam bit [15:0] RC_CTRL_ADDRESS    = 16'h0014;
  localparam bit [15:0] STATUS_ADDRESS     = 16'h0018;
  localparam bit [15:0] SCRATCH_ADDRESS    = 16'h001C;

  // Core register offsets
  localparam bit [15:0] SAMPLES_ADDRESS    = 16'h0100;
  localparam bit [15:0] EPOCHS_ADDRESS     = 16'h0104;
  localparam bit [15:0] FRAMES_ADDRESS     = 16'h0108;
  localparam bit [15:0] SPEC_DROP_ADDRESS  = 16'h010C;
  localparam bit [15:0] RAY_DROP_ADDRESS   = 16'h0110;

  // Channel register offsets
  localparam bit [15:0] CTRL_OFFSET        = 16'h00;
  localparam bit [15:0] CHAN_STATUS_OFFSET = 16'h04;
  localparam bit [15:0] PRN_TAPS_OFFSET    = 16'h08;
  localparam bit [15:0] CODE_INIT_OFFSET   = 16'h0C;
  localparam bit [15:0] CODE_RATE_OFFSET   = 16'h10;
  localparam bit [15:0] CODE_PHASE_OFFSET  = 16'h14;
  localparam bit [15:0] COMB_STEP_OFFSET   = 16'h18;
  localparam bit [15:0] DUMP_CTRL_OFFSET   = 16'h1C;
  localparam bit [15:0] DOPPLER_OFFSET     = 16'h20;
  localparam bit [15:0] COMMIT_OFFSET      = 16'h40;
  localparam bit [15:0] RC_OFF_OFFSET      = 16'h44;
  localparam bit [15:0] EPOCH_OFFSET       = 16'h48;
  localparam bit [15:0] DUMP_DROP_OFFSET   = 16'h4C;
  localparam bit [15:0] FRAME_DROP_OFFSET  = 16'h50;

  function automatic bit [15:0] channel_address(int channel, bit [15:0] offset);
    return 16'h1000 + 16'(16'h0400 * channel) + offset;
  endfunction

  function automatic bit [15:0] frame_address(int channel, int slot, int word, bit upper);
    return 16'h8000 + 16'(16'h1000 * channel) + 16'(8 * (128 * slot + word)) + (upper ? 16'd4 : 16'd0);
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk;
  logic        rst_n;
  logic        smp_clk;
  logic        smp_rst_n;
  logic [7:0]  smp_data;
  logic        epoch_ms;
  logic        aclk_phase;
  logic        aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [TOP_CHAINS-1:0] scan_out;

  mrc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .epoch_ms      (epoch_ms),
    .aclk_phase    (aclk_phase),
    .aresetn       (aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run set-up
  // ==========================================================================
  string         test_name;
  string         test_list [$];
  string         test_results;
  int            tests_ended;
  bit            test_ended;
  int            test_errors;
  int            earlier_errors;
  int            failed_tests;
  int            error_limit;
  bit            run_ended = 0;
  int            seed;
  real           clock_period;
  real           clock_low;
  real           clock_high;
  longint        sample_period_ps;
  longint        sample_stretch_ps;
  bit            sample_clock_on;
  int            fabric_parity;
  int            fabric_start;
  real           watchdog_ns;
  real           watchdog_deadline;

  sample_store   store;
  stream_checker scoreboard;

  // Bench random source (xorshift)
  int unsigned   control_state;
  int unsigned   noise_state;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random(control_state) % limit);
  endfunction

  // ==========================================================================
  // Clocks and counters
  // ==========================================================================
  longint cycle;
  longint sample_edges;
  real    sample_edge_time;
  bit     sample_clock_parked = 0;
  bit     sample_clock_rewind = 0;

  initial begin : clock_generator
    clk = 0;
    forever begin
      #(clock_low) clk = 1;
      #(clock_high) clk = 0;
    end
  end

  // Sample edges sit 1 ps off every core edge modulo 5 ps, so the two never meet and the
  // sample count at an epoch edge is exact.
  initial begin : sample_clock_generator
    smp_clk = 0;
    sample_edges = 0;
    #0.001;
    drive_sample();
    #1.0;
    forever begin
      longint low_ps;
      if (!sample_clock_on) begin
        sample_clock_parked = 1;
        wait (sample_clock_on);
        sample_clock_parked = 0;

        // Next test of the run: the same start as at time zero
        if (sample_clock_rewind) begin
          sample_clock_rewind = 0;
          #0.001;
          drive_sample();
          #1.0;
        end
      end
      low_ps = (sample_period_ps / 10) * 5 + sample_stretch_ps;
      sample_stretch_ps = 0;
      #(real'(low_ps) / 1000.0) smp_clk = 1;
      sample_edges = sample_edges + 1;
      sample_edge_time = $realtime;
      #(real'(sample_period_ps - (sample_period_ps / 10) * 5) / 1000.0) smp_clk = 0;
      drive_sample();
    end
  end

  // ==========================================================================
  // Signal generator with a code-modulated carrier on each antenna port
  // ==========================================================================
  typedef struct {
    bit        enable;
    int        amplitude;
    bit [47:0] doppler [4];
    bit [31:0] taps;
    bit [31:0] code_init;
    bit [31:0] code_rate;
    bit        aid;
  } signal_t;

  signal_t       signals [2];
  bit [31:0]     code_phase_start;
  bit [31:0]     signal_phase [2];
  bit [47:0]     signal_doppler [2][4];
  code_generator signal_code [2];
  bit            signal_restart;
  int            cosine_table [1024];
  int            noise_level;

  function automatic int noise_value();
    int total;
    total = 0;
    for (int term = 0; term < 3; term++) total += int'(next_random(noise_state) & 32'h1FF) - 256;
    return (total * noise_level) / 256;
  endfunction

  function automatic bit [1:0] quantize(int value);
    if (value >= 256) return 2'b01;
    if (value >= 0) return 2'b00;
    if (value >= -256) return 2'b10;
    return 2'b11;
  endfunction

  function automatic void drive_sample();
    byte unsigned value;
    value = 0;
    for (int port = 0; port < 2; port++) begin
      int        level_i;
      int        level_q;
      bit [31:0] model;
      bit [31:0] rate;
      level_i = noise_value();
      level_q = noise_value();
      if (signals[port].enable) begin
        int sign;
        int index;
        model = signal_doppler[port][0][47:16];
        sign = signal_code[port].prompt ? -1 : 1;
        index = int'(signal_phase[port][31:22]);
        level_i += sign * (signals[port].amplitude * cosine_table[index]) / 256;
        level_q += sign * (signals[port].amplitude * cosine_table[(index + 768) % 1024]) / 256;
        signal_phase[port] = signal_phase[port] + model;
        rate = signals[port].code_rate;
        if (signals[port].aid) begin
          int word;
          word = int'(model);
          rate = rate + 32'((word >>> 10) + (word >>> 12) + (word >>> 14) + (word >>> 16));
        end
        signal_code[port].advance(rate);
      end
      value[4 * port +: 4] = {quantize(level_q), quantize(level_i)};
    end
    store.put(sample_edges, value);
    smp_data = value;
  endfunction

  // Signal Doppler steps once per epoch like the channel model
  function automatic void step_signals();
    for (int port = 0; port < 2; port++) begin
      if (signal_restart) begin
        signal_doppler[port] = signals[port].doppler;
        signal_code[port].load(signals[port].taps, signals[port].code_init, 32'h0);
      end
      else begin
        bit [47:0] old [4];
        old = signal_doppler[port];
        signal_doppler[port][0] = old[0] + old[1];
        signal_doppler[port][1] = old[1] + old[2];
        signal_doppler[port][2] = old[2] + old[3];
      end
    end
    signal_restart = 0;
  endfunction

  // ==========================================================================
  // Epoch pulses
  // ==========================================================================
  bit     epoch_auto;
  int     epoch_length;
  longint next_epoch_edge;
  bit     epoch_request;
  bit     epoch_block;
  int     pulse_count;
  longint last_pulse_edge;
  longint last_pulse_cycle;
  longint window_quiet_until;
  bit     window_hold;
  bit     segment_request;
  bit     mixing;
  int     epoch_spread;
  longint epoch_gap_ps;
  bit     gap_open;
  real    gap_start;
  bit     pulse_exact;

  // With a gap, the sample clock pauses before each automatic pulse until the FIFO is empty
  always @(negedge clk) begin : epoch_driver
    epoch_ms = 0;
    if (!epoch_block && rst_n && epoch_auto && epoch_gap_ps > 0 && !epoch_request) begin
      if (!gap_open && sample_edges >= next_epoch_edge - 1) begin
        sample_stretch_ps = epoch_gap_ps;
        gap_open = 1;
        gap_start = $realtime;
      end
      else if (gap_open && $realtime >= gap_start + 0.8 * real'(epoch_gap_ps) / 1000.0) begin
        epoch_ms = 1;
        pulse_exact = 1;
        gap_open = 0;
        next_epoch_edge = sample_edges + epoch_length + (epoch_spread > 0 ? random_below(epoch_spread + 1) : 0);
      end
    end
    else if (!epoch_block && rst_n && (epoch_request || (epoch_auto && sample_edges >= next_epoch_edge))) begin
      epoch_ms = 1;
      epoch_request = 0;
      gap_open = 0;
      next_epoch_edge = sample_edges + epoch_length + (epoch_spread > 0 ? random_below(epoch_spread + 1) : 0);
    end
  end

  always @(posedge clk) begin : pulse_recorder
    cycle = cycle + 1;
    if (epoch_ms) begin
      bit window;
      window = !window_hold && !mixing && sample_edges >= window_quiet_until;
      if (segment_request) begin
        scoreboard.open_segment(1, sample_edges - 12, sample_edges + 2, 1);
        segment_request = 0;
        mixing = 0;
        window = 0;
      end
      scoreboard.record_pulse(sample_edges, window, pulse_exact);
      pulse_exact = 0;
      if (mixing) scoreboard.mark_mixed();
      pulse_count = scoreboard.pulses();
      last_pulse_edge = sample_edges;
      last_pulse_cycle = cycle;
      step_signals();
    end
  end

  // ==========================================================================
  // Output stream sink
  // ==========================================================================
  int          ready_percent;
  bit          stream_stall;
  word_queue_t packet_words;
  longint      packet_cycle;
  longint      last_packet_cycle;
  bit          previous_stalled;
  logic [63:0] previous_data;
  logic        previous_last;
  int          packet_count;
  bit          trace_stream;
  int          spectrum_channel;
  int          spectrum_starts;
  bit          ray_hold_armed;
  bit          ray_hold_seen;
  int          ray_hold_channel;
  int          ray_hold_frame;
  bit          spectrum_hold_armed;
  int          spectrum_hold_frame;
  int          spectrum_hold_words;
  int          spectrum_hold_channel;
  longint      spectrum_hold_cycle;
  int          waiting_spectra;

  // Nothing on the stream is judged before the first core reset, since the
  // registers start in any state.
  bit          reset_seen = 0;

  always @(negedge clk) begin : stream_sink
    bit ready;

    // Stall at the header of a ray packet of three or more words, so the packet stays in progress
    if (ray_hold_armed && rst_n && reset_seen && m_axis_tvalid === 1'b1 && packet_words.size() == 0 &&
        m_axis_tdata[63:60] == 4'(TYPE_RAY) && m_axis_tdata[57:55] >= 3'd2 &&
        int'(m_axis_tdata[59:58]) == ray_hold_channel && int'(m_axis_tdata[47:32]) == ray_hold_frame) begin
      stream_stall = 1;
      ray_hold_armed = 0;
      ray_hold_seen = 1;
    end
    ready = !stream_stall && (random_below(100) < ready_percent);
    m_axis_tready = ready;
    if (!rst_n) reset_seen = 1;
    if (!rst_n || !reset_seen) begin
      packet_words = {};
      previous_stalled = 0;
    end
    else begin
      if (previous_stalled) begin
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== previous_data || m_axis_tlast !== previous_last) begin
          scoreboard.fail($sformatf("stream word changed while stalled: %h last %b -> valid %b %h last %b",
                                 previous_data, previous_last, m_axis_tvalid, m_axis_tdata, m_axis_tlast));
        end
      end
      if (trace_stream && m_axis_tvalid === 1'b1) begin
        $display("STREAM %0d ready %b data %h last %b", cycle + 1, ready, m_axis_tdata, m_axis_tlast);
      end
      if (m_axis_tvalid === 1'b1 && ready) begin
        if (packet_words.size() == 0) begin
          packet_cycle = cycle + 1;
          if (m_axis_tdata[63:60] == 4'(TYPE_SPECTRUM)) begin
            spectrum_channel = int'(m_axis_tdata[59:58]);
            spectrum_starts++;
            if (spectrum_hold_cycle > 0 && int'(m_axis_tdata[31:16]) == spectrum_hold_frame &&
                spectrum_channel != spectrum_hold_channel) begin
              waiting_spectra++;
            end
          end
        end
        packet_words.push_back(m_axis_tdata);

        // Stall inside a spectrum packet, so the packet stays in progress
        if (spectrum_hold_armed && packet_words.size() == spectrum_hold_words &&
            packet_words[0][63:60] == 4'(TYPE_SPECTRUM) && int'(packet_words[0][31:16]) == spectrum_hold_frame) begin
          stream_stall = 1;
          spectrum_hold_armed = 0;
          spectrum_hold_channel = int'(packet_words[0][59:58]);
          spectrum_hold_cycle = cycle + 1;
        end
        if (m_axis_tlast === 1'b1) begin
          scoreboard.packet(packet_words, packet_cycle);
          packet_words = {};
          last_packet_cycle = cycle + 1;
          packet_count++;
        end
        else if (packet_words.size() > SPEC_WORDS + 4) begin
          scoreboard.fail($sformatf("stream packet of over %0d words without tlast", SPEC_WORDS + 4));
          packet_words = {};
        end
      end
      else if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        scoreboard.fail("m_axis_tvalid unknown after reset");
      end
      previous_stalled = (m_axis_tvalid === 1'b1) && !ready;
      previous_data = m_axis_tdata;
      previous_last = m_axis_tlast;
    end
  end

  // Stream valid and AXI responses are low while their logic is in reset
  always @(negedge clk) begin : axi_reset_monitor
    #0.2;
    if (!rst_n && m_axis_tvalid === 1'b1) scoreboard.fail("m_axis_tvalid high while rst_n is low");
    if (!aresetn && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) begin
      scoreboard.fail("AXI response valid while aresetn is low");
    end
  end

  // ==========================================================================
  // Fabric AXI clock
  // ==========================================================================
  // The bench divides clk by two as the chip's clock generator does, and the
  // master runs on this clock alone. A shift request holds the clock low for one
  // more clk cycle, which moves its rising edges to the other clk edges.
  logic   fabric_clk;
  bit     fabric_level;
  bit     fabric_skip;
  bit     fabric_shift;
  bit     fabric_rose;
  longint fabric_cycles;
  real    phase_delay;

  always @(posedge clk) begin : fabric_clock
    bit old_level;
    bit phase_value;
    old_level = fabric_level;
    if (fabric_skip) fabric_skip = 0;
    else fabric_level = !fabric_level;
    fabric_rose = !old_level && fabric_level;
    if (fabric_rose) fabric_cycles = fabric_cycles + 1;
    if (!fabric_level && fabric_shift) begin
      fabric_skip = 1;
      fabric_shift = 0;
    end
    fabric_clk <= fabric_level;

    // aclk_phase is high in each clk cycle that ends on a fabric rising edge
    phase_value = !fabric_level && !fabric_skip;
    #(phase_delay);
    aclk_phase = phase_value;
  end

  // Moves the fabric clock edges by one clk cycle while aresetn is low
  task automatic shift_fabric_phase();
    if (aresetn) scoreboard.fail("bench: fabric phase moved while aresetn is high");
    fabric_shift = 1;
    while (fabric_shift || fabric_skip) @(posedge clk);
    fabric_parity = 1 - fabric_parity;
  endtask

  // ==========================================================================
  // AXI slave outputs just before each clk edge
  // ==========================================================================
  logic        view_aresetn;
  logic        view_awready;
  logic        view_wready;
  logic        view_bvalid;
  logic [1:0]  view_bresp;
  logic        view_arready;
  logic        view_rvalid;
  logic [31:0] view_rdata;
  logic [1:0]  view_rresp;
  bit          view_on;
  bit          aresetn_moved;
  int          off_edge_changes;

  always @(aresetn) aresetn_moved = 1;

  // Every slave output must change only on a fabric rising edge. A change after
  // any other clk edge means that the slave runs on the other phase.
  always @(negedge clk) begin : axi_view
    bit changed;
    #(clock_low - 0.01);
    changed = (s_axi_awready !== view_awready) || (s_axi_wready !== view_wready) ||
              (s_axi_bvalid !== view_bvalid) || (s_axi_bresp !== view_bresp) ||
              (s_axi_arready !== view_arready) || (s_axi_rvalid !== view_rvalid) ||
              (s_axi_rdata !== view_rdata) || (s_axi_rresp !== view_rresp);
    if (view_on && changed && !fabric_rose && !aresetn_moved && aresetn && view_aresetn) begin
      off_edge_changes++;
      scoreboard.fail($sformatf("AXI slave output changed on clk edge %0d, which is not a fabric clock edge", cycle));
    end
    view_aresetn = aresetn;
    view_awready = s_axi_awready;
    view_wready = s_axi_wready;
    view_bvalid = s_axi_bvalid;
    view_bresp = s_axi_bresp;
    view_arready = s_axi_arready;
    view_rvalid = s_axi_rvalid;
    view_rdata = s_axi_rdata;
    view_rresp = s_axi_rresp;
    aresetn_moved = 0;
  end

  // ==========================================================================
  // Handshake monitor on the fabric clock
  // ==========================================================================
  int          handshakes_aw;
  int          handshakes_w;
  int          handshakes_b;
  int          handshakes_ar;
  int          handshakes_r;
  bit          write_address_open;
  bit          write_data_open;
  bit          read_open;
  bit          held_bvalid;
  bit [1:0]    held_bresp;
  bit          held_rvalid;
  bit [31:0]   held_rdata;
  bit [1:0]    held_rresp;

  always @(posedge fabric_clk) begin : axi_monitor
    bit address_handshake;
    bit data_handshake;
    bit response_handshake;
    bit read_handshake;
    bit data_back;
    if (view_on && !view_aresetn) begin
      if (view_awready === 1'b1 || view_wready === 1'b1 || view_arready === 1'b1 || view_bvalid === 1'b1 ||
          view_rvalid === 1'b1) begin
        scoreboard.fail("AXI ready or response valid while aresetn is low");
      end
      write_address_open = 0;
      write_data_open = 0;
      read_open = 0;
      held_bvalid = 0;
      held_rvalid = 0;
    end
    else if (view_on) begin
      address_handshake = (s_axi_awvalid === 1'b1) && (view_awready === 1'b1);
      data_handshake = (s_axi_wvalid === 1'b1) && (view_wready === 1'b1);
      read_handshake = (s_axi_arvalid === 1'b1) && (view_arready === 1'b1);
      response_handshake = (view_bvalid === 1'b1) && (s_axi_bready === 1'b1);
      data_back = (view_rvalid === 1'b1) && (s_axi_rready === 1'b1);

      // Responses only to an accepted request, and held until taken
      if (view_bvalid === 1'b1 && !(write_address_open && write_data_open)) begin
        scoreboard.fail("AXI write response with no accepted write");
      end
      if (view_rvalid === 1'b1 && !read_open) scoreboard.fail("AXI read response with no accepted read");
      if (held_bvalid && (view_bvalid !== 1'b1 || view_bresp !== held_bresp)) begin
        scoreboard.fail("AXI write response withdrawn or changed before it was taken");
      end
      if (held_rvalid && (view_rvalid !== 1'b1 || view_rdata !== held_rdata || view_rresp !== held_rresp)) begin
        scoreboard.fail("AXI read response withdrawn or changed before it was taken");
      end
      if ((view_awready !== 1'b0 && view_awready !== 1'b1) || (view_wready !== 1'b0 && view_wready !== 1'b1) ||
          (view_arready !== 1'b0 && view_arready !== 1'b1) || (view_bvalid !== 1'b0 && view_bvalid !== 1'b1) ||
          (view_rvalid !== 1'b0 && view_rvalid !== 1'b1)) begin
        scoreboard.fail("AXI handshake output unknown after reset");
      end

      // Counts
      if (address_handshake) begin
        handshakes_aw++;
        if (write_address_open) scoreboard.fail("second write address accepted for one write");
        write_address_open = 1;
      end
      if (data_handshake) begin
        handshakes_w++;
        if (write_data_open) scoreboard.fail("second write data accepted for one write");
        write_data_open = 1;
      end
      if (read_handshake) begin
        handshakes_ar++;
        if (read_open) scoreboard.fail("second read address accepted for one read");
        read_open = 1;
      end
      if (response_handshake && write_address_open && write_data_open) begin
        handshakes_b++;
        write_address_open = 0;
        write_data_open = 0;
      end
      if (data_back && read_open) begin
        handshakes_r++;
        read_open = 0;
      end
      held_bvalid = (view_bvalid === 1'b1) && !response_handshake;
      held_bresp = view_bresp;
      held_rvalid = (view_rvalid === 1'b1) && !data_back;
      held_rdata = view_rdata;
      held_rresp = view_rresp;
    end
  end

  // ==========================================================================
  // AXI4-Lite master on the fabric clock
  // ==========================================================================
  int     response_delay_max;
  bit     axi_random_order;
  int     axi_timeout;
  real    axi_drive_delay;
  longint axi_request_cycle;
  longint axi_accept_cycle;
  longint axi_accept_edge;
  longint axi_response_cycle;
  int     writes_done;
  int     reads_done;
  int     addresses_accepted;
  int     data_accepted;
  int     reads_accepted;

  // Read latencies in fabric cycles, by address space
  int     latency_seen [2][64];
  bit     latency_noted;

  longint read_latency;

  function automatic void note_response();
    if (latency_noted || view_rvalid !== 1'b1) return;
    latency_noted = 1;
    read_latency = fabric_cycles - axi_accept_edge;
  endfunction

  // Latencies of channel and frame memory reads answered OKAY
  function automatic void count_latency(bit [15:0] address, bit [1:0] response);
    if (response != OKAY || address < 16'h1000 || read_latency < 0 || read_latency >= 64) return;
    latency_seen[address >= 16'h8000][read_latency]++;
  endfunction

  // Parities of the read latencies seen in one address space
  function automatic int latency_parities(int space);
    int parities;
    parities = 0;
    for (int latency = 0; latency < 64; latency++) begin
      if (latency_seen[space][latency] > 0) parities |= 1 << (latency & 1);
    end
    return parities;
  endfunction

  // Drive point after the next fabric clock edge, within the 7.0 ns input budget
  task automatic fabric_edge();
    @(posedge fabric_clk);
    #(axi_drive_delay);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
  endtask

  task automatic master_write(input bit [15:0] address, input bit [31:0] data, output bit [1:0] response,
                           output bit done);
    int order;
    int edges;
    int delay;
    bit address_left;
    bit data_left;
    bit address_go;
    bit data_go;
    order = axi_random_order ? random_below(3) : 0;
    address_left = 1;
    data_left = 1;
    address_go = (order != 2);
    data_go = (order != 1);
    edges = 0;
    done = 0;
    response = NONE;
    axi_drive_delay = 0.5 + 3.0 * random_below(3);
    fabric_edge();
    axi_request_cycle = cycle;
    while (address_left || data_left) begin
      if (!aresetn) begin
        axi_idle();
        return;
      end
      s_axi_awvalid = address_left && address_go;
      s_axi_awaddr = address;
      s_axi_awprot = 3'(random_below(8));
      s_axi_wvalid = data_left && data_go;
      s_axi_wdata = data;
      s_axi_wstrb = 4'(random_below(16));
      @(posedge fabric_clk);
      if (s_axi_awvalid && view_awready === 1'b1 && view_aresetn) begin
        address_left = 0;
        addresses_accepted++;
      end
      if (s_axi_wvalid && view_wready === 1'b1 && view_aresetn) begin
        data_left = 0;
        data_accepted++;
      end
      if (!address_left) data_go = 1;
      if (!data_left) address_go = 1;
      if (!address_left && !data_left) begin
        axi_accept_cycle = cycle;
        axi_accept_edge = fabric_cycles;
      end
      #(axi_drive_delay);
      edges++;
      if (edges > axi_timeout) begin
        scoreboard.fail($sformatf("AXI write to %h not accepted", address));
        axi_idle();
        return;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    delay = random_below(response_delay_max + 1);
    repeat (delay) fabric_edge();
    s_axi_bready = 1;
    forever begin
      if (!aresetn) begin
        axi_idle();
        return;
      end
      @(posedge fabric_clk);
      if (view_bvalid === 1'b1 && view_aresetn) begin
        response = view_bresp;
        axi_response_cycle = cycle;
        break;
      end
      #(axi_drive_delay);
      edges++;
      if (edges > axi_timeout) begin
        scoreboard.fail($sformatf("AXI write to %h gets no response", address));
        axi_idle();
        return;
      end
    end
    #(axi_drive_delay);
    s_axi_bready = 0;
    writes_done++;
    done = 1;
  endtask

  task automatic master_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit done);
    int edges;
    int delay;
    edges = 0;
    done = 0;
    response = NONE;
    data = '0;
    axi_drive_delay = 0.5 + 3.0 * random_below(3);
    fabric_edge();
    axi_request_cycle = cycle;
    latency_noted = 1;
    read_latency = -1;
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    s_axi_arprot = 3'(random_below(8));
    forever begin
      if (!aresetn) begin
        axi_idle();
        return;
      end
      @(posedge fabric_clk);
      if (view_arready === 1'b1 && view_aresetn) break;
      #(axi_drive_delay);
      edges++;
      if (edges > axi_timeout) begin
        scoreboard.fail($sformatf("AXI read of %h not accepted", address));
        axi_idle();
        return;
      end
    end
    axi_accept_cycle = cycle;
    axi_accept_edge = fabric_cycles;
    reads_accepted++;
    latency_noted = 0;
    #(axi_drive_delay);
    s_axi_arvalid = 0;
    delay = random_below(response_delay_max + 1);
    for (int wait_edge = 0; wait_edge < delay; wait_edge++) begin
      @(posedge fabric_clk);
      note_response();
      #(axi_drive_delay);
    end
    s_axi_rready = 1;
    forever begin
      if (!aresetn) begin
        axi_idle();
        return;
      end
      @(posedge fabric_clk);
      note_response();
      if (view_rvalid === 1'b1 && view_aresetn) begin
        data = view_rdata;
        response = view_rresp;
        axi_response_cycle = cycle;
        count_latency(address, response);
        break;
      end
      #(axi_drive_delay);
      edges++;
      if (edges > axi_timeout) begin
        scoreboard.fail($sformatf("AXI read of %h gets no response", address));
        axi_idle();
        return;
      end
    end
    #(axi_drive_delay);
    s_axi_rready = 0;
    reads_done++;
    done = 1;
  endtask

  // One master process serves every access, so its code is generated once
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int           axi_issued;
  int           axi_completed;
  bit [31:0]    axi_result_data;
  bit [1:0]     axi_result_response;
  bit           axi_result_done;

  initial begin : axi_master
    axi_issued = 0;
    axi_completed = 0;
    forever begin
      axi_request_t request;
      while (axi_requests.size() == 0) @(negedge clk);
      request = axi_requests.pop_front();
      if (request.write) begin
        master_write(request.address, request.data, axi_result_response, axi_result_done);
        axi_result_data = '0;
      end
      else begin
        master_read(request.address, axi_result_data, axi_result_response, axi_result_done);
      end
      axi_completed++;
    end
  end

  task automatic axi_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit [1:0] response, output bit done);
    int           ticket;
    axi_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    ticket = axi_issued;
    axi_issued++;
    axi_requests.push_back(request);
    while (axi_completed <= ticket) @(negedge clk);
    read_data = axi_result_data;
    response = axi_result_response;
    done = axi_result_done;
  endtask

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, output bit [1:0] response,
                           output bit done);
    bit [31:0] unused;
    axi_access(1, address, data, unused, response, done);
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit done);
    axi_access(0, address, 32'h0, data, response, done);
  endtask

  task automatic write_expect(bit [15:0] address, bit [31:0] data, bit [1:0] expected);
    bit [1:0] response;
    bit       done;
    axi_write(address, data, response, done);
    if (done && response !== expected) begin
      scoreboard.fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic read_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, bit [1:0] expected_response);
    bit [31:0] data;
    bit [1:0]  response;
    bit        done;
    axi_read(address, data, response, done);
    if (!done) return;
    if (response !== expected_response) begin
      scoreboard.fail($sformatf("read of %h: response %b, expected %b", address, response, expected_response));
    end
    else if (((data ^ expected) & mask) != 0 || (response == SLVERR && data != 0)) begin
      scoreboard.fail($sformatf("read of %h = %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic read_value(bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit       done;
    axi_read(address, data, response, done);
    if (done && response != OKAY) scoreboard.fail($sformatf("read of %h: response %b", address, response));
  endtask

  // ==========================================================================
  // Register mirrors
  // ==========================================================================
  global_setup_t  globals;
  channel_setup_t channel_regs [CHANNELS];

  task automatic write_global(bit [15:0] address, bit [31:0] data);
    write_expect(address, data, OKAY);
    case (address)
      GCTRL_ADDRESS:      globals.gctrl = data & 32'h0000_00F7;
      SPEC_SHIFT_ADDRESS: globals.spec_shift = data & 32'h0000_003F;
      PEAK_THR_ADDRESS:   globals.peak_thr = data & 32'h0000_FFFF;
      RC_CTRL_ADDRESS:    globals.rc_ctrl = data & 32'h000F_0707;
      default: ;
    endcase
    scoreboard.set_global(globals);
  endtask

  task automatic write_channel(int channel, bit [15:0] offset, bit [31:0] data);
    write_expect(channel_address(channel, offset), data, OKAY);
    case (offset)
      CTRL_OFFSET:       channel_regs[channel].ctrl = data & 32'h7;
      PRN_TAPS_OFFSET:   channel_regs[channel].prn_taps = data & 32'hFF;
      CODE_INIT_OFFSET:  channel_regs[channel].code_init = data & 32'hF_FFFF;
      CODE_RATE_OFFSET:  channel_regs[channel].code_rate = data;
      CODE_PHASE_OFFSET: channel_regs[channel].code_phase = data;
      COMB_STEP_OFFSET:  channel_regs[channel].comb_step = data & 32'hFF_FFFF;
      DUMP_CTRL_OFFSET:  channel_regs[channel].dump_ctrl = data & 32'h7F0F;
      default: begin
        if (offset >= DOPPLER_OFFSET && offset < COMMIT_OFFSET) begin
          int index;
          index = (offset - DOPPLER_OFFSET) / 8;
          if (offset[2]) channel_regs[channel].doppler[index][47:32] = data[15:0];
          else channel_regs[channel].doppler[index][31:0] = data;
        end
      end
    endcase
  endtask

  task automatic load_channel(int channel, channel_setup_t setup);
    write_channel(channel, PRN_TAPS_OFFSET, setup.prn_taps);
    write_channel(channel, CODE_INIT_OFFSET, setup.code_init);
    write_channel(channel, CODE_RATE_OFFSET, setup.code_rate);
    write_channel(channel, CODE_PHASE_OFFSET, setup.code_phase);
    write_channel(channel, COMB_STEP_OFFSET, setup.comb_step);
    write_channel(channel, DUMP_CTRL_OFFSET, setup.dump_ctrl);
    load_doppler(channel, setup);
    channel_regs[channel].ctrl = setup.ctrl;
  endtask

  task automatic load_doppler(int channel, channel_setup_t setup);
    for (int index = 0; index < 4; index++) begin
      write_channel(channel, DOPPLER_OFFSET + 16'(8 * index), setup.doppler[index][31:0]);
      write_channel(channel, DOPPLER_OFFSET + 16'(8 * index + 4), {16'h0, setup.doppler[index][47:32]});
    end
  endtask

  // Channel starts at the next frame flag
  task automatic arm_channel(int channel);
    bit [31:0] control;
    control = channel_regs[channel].ctrl | 32'h1;
    write_channel(channel, CTRL_OFFSET, control);
    scoreboard.arm(channel, channel_regs[channel]);
  endtask

  task automatic stop_channel(int channel);
    write_channel(channel, CTRL_OFFSET, channel_regs[channel].ctrl & ~32'h1);
    scoreboard.stop(channel);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  int     core_resets;
  int     core_releases;
  longint core_release_cycle;
  int     axi_resets;

  // The core counts as in reset for up to six cycles after rst_n rises
  function automatic bit core_settled();
    return rst_n && cycle > core_release_cycle + 8;
  endfunction

  task automatic core_reset_assert();
    core_resets++;
    epoch_block = 1;
    epoch_request = 0;
    rst_n = 0;
    for (int channel = 0; channel < CHANNELS; channel++) channel_regs[channel] = channel_reset_setup();
    pulse_count = 0;
    scoreboard.new_generation(globals);
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    core_releases++;
    core_release_cycle = cycle;
    if (smp_rst_n) scoreboard.segment_release(sample_edges);
    fork
      begin
        repeat (12) @(negedge clk);
        epoch_block = 0;
      end
    join_none
  endtask

  task automatic axi_reset_assert();
    axi_resets++;
    scratch_value = 0;
    aresetn = 0;
    globals = global_reset_setup();
    scoreboard.set_global(globals);
  endtask

  task automatic sample_reset_assert();
    smp_rst_n = 0;
    window_hold = 1;
  endtask

  task automatic sample_reset_release();
    smp_rst_n = 1;
    window_hold = 0;
    window_quiet_until = sample_edges + 14;
    if (rst_n) scoreboard.segment_release(sample_edges);
  endtask

  // Sample reset alone in mid-traffic, with the boundary epoch inside it
  task automatic sample_reset_with_epoch(real length_ns);
    real start;
    start = $realtime;
    epoch_auto = 0;
    sample_reset_assert();
    scoreboard.open_segment(1, 0, 0, 0);
    #150;
    epoch_request = 1;
    while (epoch_request) @(negedge clk);
    #(length_ns - ($realtime - start));
    sample_reset_release();
    next_epoch_edge = sample_edges + epoch_length;
    epoch_auto = 1;
  endtask

  // All three resets together
  task automatic reset_all(real length_ns);
    axi_reset_assert();
    sample_reset_assert();
    core_reset_assert();
    #(length_ns);
    smp_rst_n = 1;
    window_hold = 0;
    window_quiet_until = sample_edges + 14;
    aresetn = 1;
    core_reset_release();
  endtask

  // ==========================================================================
  // Background AXI traffic, judged by the reset state around each access
  // ==========================================================================
  bit        background_stop;
  bit        background_busy;
  bit [31:0] scratch_value;
  int        background_count [2];
  int        background_slverr;

  task automatic background_access();
    int        kind;
    int        channel;
    bit [15:0] address;
    bit        write;
    bit [31:0] data;
    bit [31:0] value;
    bit [1:0]  response;
    bit        done;
    int        resets_before;
    int        releases_before;
    int        axi_before;
    bit        axi_down;
    bit        live_before;
    bit        down_before;
    bit        live;
    bit        down;
    kind = random_below(7);
    channel = random_below(CHANNELS);
    write = (kind == 1 || kind == 4);
    data = next_random(control_state);
    case (kind)
      0:       address = ID_ADDRESS;
      1, 2:    address = SCRATCH_ADDRESS;
      3:       address = channel_address(channel, CODE_RATE_OFFSET);
      4:       address = channel_address(channel, DOPPLER_OFFSET + 16'h18);
      5:       address = EPOCHS_ADDRESS;
      default: address = frame_address(channel, random_below(4), random_below(BIN_WORDS), random_below(2));
    endcase
    resets_before = core_resets;
    releases_before = core_releases;
    axi_before = axi_resets;
    axi_down = !aresetn;
    live_before = core_settled();
    down_before = !rst_n;
    axi_access(write, address, data, value, response, done);
    live = live_before && core_resets == resets_before && core_settled();
    down = down_before && !rst_n && core_releases == releases_before;

    // An AXI reset during the access abandons it
    if (axi_down || axi_resets != axi_before || !aresetn) return;
    if (!done) begin
      scoreboard.fail($sformatf("background access to %h never completed", address));
      return;
    end
    background_count[fabric_parity]++;
    if (response == SLVERR) background_slverr++;
    if (response == SLVERR && value != 0) scoreboard.fail($sformatf("SLVERR read of %h with data %h", address, value));
    if (kind <= 2) begin
      if (response != OKAY) scoreboard.fail($sformatf("global access to %h: response %b", address, response));
      else if (kind == 0 && value != 32'h4D52_4301) scoreboard.fail($sformatf("ID reads %h", value));
      else if (kind == 2 && value != scratch_value) begin
        scoreboard.fail($sformatf("SCRATCH reads %h, expected %h", value, scratch_value));
      end
      if (kind == 1) scratch_value = data;
      return;
    end
    if (live && response != OKAY) begin
      scoreboard.fail($sformatf("access to %h with the core running: response %b", address, response));
    end
    if (down && response != SLVERR) begin
      scoreboard.fail($sformatf("access to %h with the core in reset: response %b", address, response));
    end
    if (response == OKAY && kind == 3 && value != channel_regs[channel].code_rate) begin
      scoreboard.fail($sformatf("channel %0d CODE_RATE reads %h, expected %h", channel, value,
                                channel_regs[channel].code_rate));
    end
    if (response == OKAY && kind == 4) channel_regs[channel].doppler[3][31:0] = data;
  endtask

  task automatic background_traffic();
    background_stop = 0;
    background_busy = 1;
    while (!background_stop) begin
      background_access();
      if (random_below(4) == 0) wait_cycles(random_below(12));
    end
    background_busy = 0;
  endtask

  task automatic stop_background();
    background_stop = 1;
    while (background_busy) @(negedge clk);
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================
  function automatic void phase(string name);
    $display("BENCH %0t: %s (pulse %0d, %0d packets, %0d errors)", $realtime, name, pulse_count, packet_count,
             scoreboard.errors);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_samples(int count);
    longint target;
    target = sample_edges + count;
    while (sample_edges < target) @(negedge clk);
  endtask

  task automatic wait_pulses(int count);
    while (pulse_count < count) @(negedge clk);
  endtask

  // Pulses held until the given distance from the last one
  task automatic hold_epochs(int samples);
    epoch_auto = 0;
    while (sample_edges < last_pulse_edge + samples) @(negedge clk);
  endtask

  // Middle of the current epoch, far from both pulses
  task automatic wait_mid_epoch();
    while (sample_edges < last_pulse_edge + epoch_length / 3 || sample_edges > last_pulse_edge + 2 * epoch_length / 3)
      @(negedge clk);
  endtask

  task automatic wait_reported(int limit);
    longint start;
    start = cycle;
    while (!scoreboard.all_reported() && cycle < start + limit) begin
      repeat (64) @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Signals and channel set-ups
  // ==========================================================================
  function automatic channel_setup_t make_setup(bit antenna, bit aid, bit [7:0] taps, bit [23:0] comb_step,
                                               int prompt_shift, int offset_limit, int port, real position);
      channel_setup_t setup;
    longint         shift;
    setup = channel_reset_setup();
    setup.ctrl = {29'h0, aid, antenna, 1'b0};
    setup.prn_taps = {24'h0, taps};
    setup.comb_step = {8'h0, comb_step};
    setup.dump_ctrl = {17'h0, 7'(offset_limit), 4'h0, 4'(prompt_shift)};
    setup.code_rate = signals[port].code_rate;
    setup.code_init = signals[port].code_init;
    setup.code_phase = code_phase_start;
    setup.doppler = signals[port].doppler;
    shift = longint'(position * real'(comb_step));
    setup.doppler[0] = signals[port].doppler[0] - 48'(shift <<< 16);
    return setup;
  endfunction

  // Code rates with low bits set and a code phase, so every bit of the code NCO moves
  function automatic void uneven_code_rates();
    signals[0].code_rate = 32'h2003_1A5F;
    signals[1].code_rate = 32'h1FF8_3A5F;
    code_phase_start = 32'h1234_5679;
  endfunction

  function automatic void standard_signals(int amplitude);
    signals[0].enable = 1;
    signals[0].amplitude = amplitude;
    signals[0].doppler[0] = 48'h00D0_0000_0000;
    signals[0].doppler[1] = 48'h0000_4000_0000;
    signals[0].doppler[2] = -48'h0000_0040_0000;
    signals[0].doppler[3] = 48'h0000_0000_1000;
    signals[0].taps = 32'h62;
    signals[0].code_init = 32'hF_FFFF;
    signals[0].code_rate = 32'h2000_0000;
    signals[0].aid = 1;
    signals[1].enable = 1;
    signals[1].amplitude = amplitude;
    signals[1].doppler[0] = -48'h0123_4567_0000;
    signals[1].doppler[1] = -48'h0000_3000_0000;
    signals[1].doppler[2] = 48'h0000_0010_0000;
    signals[1].doppler[3] = 48'h0;
    signals[1].taps = 32'h73;
    signals[1].code_init = 32'hF_FFFF;
    signals[1].code_rate = 32'h2000_0000;
    signals[1].aid = 0;
    signal_restart = 1;
  endfunction

  // ==========================================================================
  // Frame memory reads against the spectra
  // ==========================================================================
  task automatic read_frame_words(int channel, int frame, int count);
    frame_record record;
    frame_bins_t powers;
    record = scoreboard.frame_of(channel, frame, 0);
    if (record == null || !record.spectrum_seen) return;
    powers = record.expected_known ? record.expected : record.received;
    for (int read = 0; read < count; read++) begin
      int        word;
      bit        upper;
      bit [63:0] expected;
      word = random_below(BIN_WORDS);
      upper = random_below(2);
      expected = bin_word(powers, word);
      read_expect(frame_address(channel, frame % 4, word, upper), upper ? expected[63:32] : expected[31:0],
                  32'hFFFF_FFFF, OKAY);
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic check_counters(bit samples_drained, bit check_drops);
    bit [31:0] value;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      $display("BENCH: channel %0d, %0d dumps, %0d missing, %0d spectra, %0d rays, model at epoch %0d of %0d, offset %0d",
               channel, scoreboard.dump_packets[channel], scoreboard.dump_missing[channel],
               scoreboard.spectrum_packets[channel], scoreboard.ray_packets[channel], scoreboard.model_epoch[channel],
               pulse_count, scoreboard.offset_in_force(channel));
    end
    if (samples_drained && scoreboard.single_segment && scoreboard.segment_resolved[0]) begin
      read_expect(SAMPLES_ADDRESS, 32'(sample_edges - scoreboard.segment_offset[0]), '1, OKAY);
    end
    read_expect(EPOCHS_ADDRESS, 32'(pulse_count), '1, OKAY);
    if (scoreboard.strict) begin
      read_expect(FRAMES_ADDRESS, 32'(scoreboard.frames_complete), '1, OKAY);
    end
    if (check_drops) begin
      read_expect(SPEC_DROP_ADDRESS, 32'(scoreboard.spectrum_missing), '1, OKAY);
      read_expect(RAY_DROP_ADDRESS, 32'(scoreboard.ray_missing), '1, OKAY);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_expect(channel_address(channel, EPOCH_OFFSET), 32'(pulse_count & 16'hFFFF), '1, OKAY);
      read_expect(channel_address(channel, RC_OFF_OFFSET), 32'(scoreboard.offset_in_force(channel) & 8'hFF), '1, OKAY);
      if (check_drops) begin
        read_expect(channel_address(channel, DUMP_DROP_OFFSET), 32'(scoreboard.dump_missing[channel]), '1, OKAY);
        read_expect(channel_address(channel, FRAME_DROP_OFFSET), 32'h0, '1, OKAY);
      end
    end
    read_value(STATUS_ADDRESS, value);
  endtask

  task automatic show_latencies();
    for (int space = 0; space < 2; space++) begin
      string line;
      line = "";
      for (int latency = 0; latency < 64; latency++) begin
        if (latency_seen[space][latency] > 0) begin
          line = {line, $sformatf(" %0d:%0d", latency, latency_seen[space][latency])};
        end
      end
      $display("BENCH: %s read latencies in fabric cycles (latency:count)%s", space ? "frame memory" : "channel",
               line);
    end
  endtask

  task automatic finish_run(bit complete_run);
    show_latencies();
    $display("BENCH: AXI on fabric phase %0d, handshakes AW %0d W %0d B %0d AR %0d R %0d, %0d writes and %0d reads done",
             fabric_parity, handshakes_aw, handshakes_w, handshakes_b, handshakes_ar, handshakes_r, writes_done,
             reads_done);
    $display("BENCH: %0d AXI output changes after a clk edge that is not a fabric edge", off_edge_changes);
    if (handshakes_aw != addresses_accepted || handshakes_w != data_accepted || handshakes_ar != reads_accepted ||
        handshakes_b != writes_done || handshakes_r != reads_done) begin
      scoreboard.fail("AXI handshakes seen by the monitor differ from those of the master");
    end
    scoreboard.finish(complete_run);
    $display("BENCH: %0d packets, %0d dumps, %0d spectra and %0d rays checked bit-exact, %0d peaks, %0d offset changes",
             packet_count, scoreboard.dumps_checked, scoreboard.spectra_checked, scoreboard.rays_checked,
             scoreboard.peaks_seen, scoreboard.offset_changes);
    $display("BENCH: %0d first-sample windows checked, %0d sample alignments, %0d notes", scoreboard.windows_checked,
             scoreboard.alignments, scoreboard.notes);
    test_errors = scoreboard.errors;
    test_ended = 1;
    if (test_errors == 0) begin
      $display("BENCH: test %s passed", test_name);
      test_results = {test_results, $sformatf(" %s passed", test_name)};
    end
    else begin
      $display("BENCH: test %s failed, %0d errors", test_name, test_errors);
      test_results = {test_results, $sformatf(" %s failed", test_name)};
      failed_tests++;
    end
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================
  task automatic start_up(real sample_period_ns, int length);
    sample_period_ps = longint'(sample_period_ns * 1000.0 + 0.5);
    sample_period_ps = sample_period_ps - sample_period_ps % 5;
    epoch_length = length;
    sample_clock_on = 1;
    #400;
    reset_all(300.0);
    wait_cycles(8);
    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      scoreboard.fail("AXI or stream valid not low after reset");
    end
    view_on = 1;
  endtask

  // Start periodic epochs at the next sample
  task automatic start_epochs();
    next_epoch_edge = sample_edges + 2;
    epoch_auto = 1;
  endtask

  task automatic stop_epochs();
    epoch_auto = 0;
  endtask

  // Epoch of one sample, closed by the next sample after a stretched period. The first pulse
  // falls on an empty FIFO with the sample clock stopped, and the clock resumes for one sample
  // just before the second pulse, which tags the sample after it.
  task automatic one_sample_epoch(longint stretch_ps);
    epoch_auto = 0;
    while (sample_edges < last_pulse_edge + 66) @(negedge clk);
    sample_clock_on = 0;
    wait_cycles(150);
    epoch_request = 1;
    while (epoch_request) @(negedge clk);

    // Pulses stay 64 sample periods apart, and sample edges stay 1 ps off the clk edges
    #(64.0 * 61.09);
    @(posedge clk);
    #1.003;
    sample_clock_on = 1;
    @(posedge smp_clk);
    sample_stretch_ps = stretch_ps;
    #60.0;
    epoch_request = 1;
    while (epoch_request) @(negedge clk);
    next_epoch_edge = sample_edges + epoch_length;
    epoch_auto = 1;
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================
  task automatic test_workload();
    real worst;
    scoreboard.strict = 1;
    ready_percent = 100;
    standard_signals(256);
    start_up(7.0 * clock_period, 128);

    phase("Four channels, two ports");
    write_global(GCTRL_ADDRESS, 32'h37);
    load_channel(0, make_setup(0, 1, 8'h62, 24'hCCCCCD, 0, 32, 0, 2.0 - HALF));
    load_channel(1, make_setup(1, 0, 8'h73, 24'h800000, 0, 32, 1, HALF - 2.0));
    load_channel(2, make_setup(0, 1, 8'h62, 24'h400000, 1, 32, 0, 0.5));
    load_channel(3, make_setup(1, 0, 8'h84, 24'hCCCCCD, 0, 32, 1, 0.0));
    for (int channel = 0; channel < CHANNELS; channel++) arm_channel(channel);
    signal_restart = 1;
    start_epochs();

    phase("Two full frames on every channel");
    wait_pulses(65);
    stop_epochs();
    wait_reported(40000);
    sample_clock_on = 0;
    wait_cycles(200);
    check_counters(1, 1);

    phase("Figures from the stream alone");
    worst = 0.0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      real ratio;
      if (scoreboard.figure_samples[channel] == 0) begin
        scoreboard.fail($sformatf("channel %0d has fewer than two dumps", channel));
        continue;
      end
      ratio = real'(scoreboard.last_dump_cycle[channel] - scoreboard.first_dump_cycle[channel]) /
              real'(scoreboard.figure_samples[channel]);
      $display("BENCH: channel %0d, %0d cycles over %0d samples, %0.4f", channel,
               scoreboard.last_dump_cycle[channel] - scoreboard.first_dump_cycle[channel],
               scoreboard.figure_samples[channel], ratio);
      if (ratio > worst) worst = ratio;
    end
    if (scoreboard.frame_gaps < CHANNELS) begin
      scoreboard.fail($sformatf("only %0d frame pairs on the stream", scoreboard.frame_gaps));
    end
    if (!scoreboard.single_segment || !scoreboard.segment_resolved[0]) begin
      scoreboard.fail("samples were lost or never aligned");
    end
    if (scoreboard.dumps_checked != 4 * 64 || scoreboard.spectra_checked != 8 || scoreboard.peaks_seen == 0) begin
      scoreboard.fail("bench: the workload did not check every dump and frame");
    end
    $display("FIGURE sample_cycles %0.2f", worst);
    $display("FIGURE frame_epochs %0d", scoreboard.worst_frame_gap);
    finish_run(1);
  endtask

  // ==========================================================================
  // Helpers shared by the tests
  // ==========================================================================
  task automatic standard_channels(bit [23:0] comb_step, bit [7:0] rc_enable);
    write_global(GCTRL_ADDRESS, {24'h0, rc_enable[3:0], 4'h7});
    load_channel(0, make_setup(0, 1, 8'h62, comb_step, 0, 32, 0, 1.0 - HALF));
    load_channel(1, make_setup(1, 0, 8'h73, comb_step, 0, 32, 1, HALF - 1.5));
    load_channel(2, make_setup(0, 1, 8'h62, comb_step, 1, 3, 0, -3.0 - HALF));
    load_channel(3, make_setup(1, 0, 8'h73, comb_step, 0, 32, 1, 0.5));
  endtask

  task automatic arm_all();
    for (int channel = 0; channel < CHANNELS; channel++) arm_channel(channel);
    signal_restart = 1;
  endtask

  // Reads of the latest reported frame of every channel
  task automatic read_latest_frames(int count);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (scoreboard.last_spectrum_frame[channel] >= 0) begin
        read_frame_words(channel, scoreboard.last_spectrum_frame[channel], count);
      end
    end
  endtask

  // Waits for a pulse while reading frame memories
  task automatic wait_pulses_reading(int count, int reads);
    while (pulse_count < count) begin
      read_latest_frames(reads);
      repeat (50) @(negedge clk);
    end
  endtask

  // FIFO overflow in mid-traffic. The sample mapping starts again at a later pulse.
  task automatic overflow_burst(int samples);
    longint target;
    bit [31:0] value;
    scoreboard.mark_mixed();
    mixing = 1;
    sample_period_ps = 40000;
    target = sample_edges + samples;
    while (sample_edges < target) @(negedge clk);
    sample_period_ps = 61090;
    wait_samples(16);
    if (sample_edges < last_pulse_edge + 64) next_epoch_edge = last_pulse_edge + 64;
    else next_epoch_edge = sample_edges + 1;
    segment_request = 1;
    while (segment_request) @(negedge clk);
    read_value(STATUS_ADDRESS, value);
    if (value[1] !== 1'b1) scoreboard.fail($sformatf("STATUS %h after an overflow, FIFO_OVF expected", value));
  endtask

  // Pulse on an empty FIFO, in a gap of the sample clock
  task automatic pulse_on_empty_fifo();
    epoch_auto = 0;
    while (sample_edges < next_epoch_edge - 1) @(negedge clk);
    sample_stretch_ps = 1500000;
    #900;
    epoch_request = 1;
    while (epoch_request) @(negedge clk);
    next_epoch_edge = sample_edges + epoch_length;
    epoch_auto = 1;
  endtask

  // ==========================================================================
  // Recentering at both comb edges, saturation, commit, memory reads
  // ==========================================================================
  task automatic test_recenter();
    channel_setup_t setup;
    scoreboard.strict = 1;
    standard_signals(320);
    uneven_code_rates();
    start_up(61.09, 64);
    write_global(SPEC_SHIFT_ADDRESS, 32'd14);
    standard_channels(24'hFFFFFF, 8'hF);
    arm_all();
    start_epochs();

    phase("Commit of a new Doppler on channel 3");
    wait_pulses(41);
    wait_mid_epoch();
    setup = channel_regs[3];
    setup.doppler[0] = setup.doppler[0] + 48'(longint'(3 * 24'hFFFFFF) <<< 16);
    setup.doppler[1] = setup.doppler[1] - 48'h0000_0100_0000;
    load_doppler(3, setup);
    write_expect(channel_address(3, COMMIT_OFFSET), 32'h1, OKAY);
    scoreboard.commit(3, channel_regs[3]);
    read_expect(channel_address(3, CHAN_STATUS_OFFSET), 32'h11, 32'h11, OKAY);

    phase("New tracker settings between frames 1 and 2");
    wait_pulses_reading(66, 4);
    wait_reported(30000);
    if (pulse_count > 94) scoreboard.fail("frame 1 reports came too late for the set-up change");
    write_global(PEAK_THR_ADDRESS, 32'h180);
    write_global(RC_CTRL_ADDRESS, 32'h0001_0302);
    write_global(SPEC_SHIFT_ADDRESS, 32'd13);

    phase("Frames 2 and 3 with reads that meet the FFT");
    wait_pulses_reading(129, 6);
    stop_epochs();
    wait_reported(40000);
    read_latest_frames(16);
    sample_clock_on = 0;
    wait_cycles(200);
    check_counters(1, 1);
    if (scoreboard.offset_in_force(0) >= 0 || scoreboard.offset_in_force(1) <= 0 ||
        scoreboard.offset_in_force(2) != -3) begin
      scoreboard.fail($sformatf("bench: offsets %0d %0d %0d do not show both edges and saturation",
                                scoreboard.offset_in_force(0), scoreboard.offset_in_force(1),
                                scoreboard.offset_in_force(2)));
    end
    finish_run(1);
  endtask

  // ==========================================================================
  // Stream back-pressure, stalls at the frame boundary, drops
  // ==========================================================================
  task automatic test_stall();
    scoreboard.strict = 0;
    standard_signals(320);
    start_up(61.09, 64);
    write_global(SPEC_SHIFT_ADDRESS, 32'd14);
    standard_channels(24'hFFFFFF, 8'h3);
    arm_all();
    ready_percent = 60;
    start_epochs();

    phase("Frame boundary on an empty FIFO with the dump port stalled");
    while (pulse_count < 31) begin
      ready_percent = 40 + random_below(60);
      wait_cycles(200);
    end
    while (sample_edges < next_epoch_edge - 6) @(negedge clk);
    stream_stall = 1;
    pulse_on_empty_fifo();
    wait_cycles(300);
    stream_stall = 0;

    phase("One dump record dropped by every channel");
    wait_pulses(45);
    ready_percent = 100;
    wait_cycles(20);
    stream_stall = 1;
    wait_cycles(600);
    stream_stall = 0;
    wait_pulses(48);
    ready_percent = 70;

    // The tracker result of channel 0 frame 2 then waits for the held packet, the FFT waits for the
    // tracker, and channel 3 still holds frame 2 in bank 0 when frame 3 fills bank 1. A long epoch
    // after the frame 3 boundary lets the FFT release bank 0 before frame 4 writes it.
    phase("Ray packet of channel 0 frame 1 held while frames 2 and 3 are transformed");
    ray_hold_channel = 0;
    ray_hold_frame = 1;
    ray_hold_armed = 1;
    while (!ray_hold_seen && pulse_count < 90) begin
      ready_percent = 50 + random_below(50);
      wait_cycles(200);
    end
    if (!ray_hold_seen) scoreboard.fail("bench: no ray packet of channel 0 frame 1 with two or more peaks");
    ray_hold_armed = 0;
    wait_pulses(129);
    next_epoch_edge = last_pulse_edge + 1200;
    wait_cycles(300);
    stream_stall = 0;
    ready_percent = 70;
    wait_pulses(132);
    stop_epochs();
    ready_percent = 100;
    wait_cycles(20000);
    sample_clock_on = 0;
    wait_cycles(200);
    scoreboard.finish(1);
    check_counters(0, 1);
    if (scoreboard.spectrum_missing == 0 || scoreboard.ray_missing == 0) begin
      scoreboard.note("the long stall dropped no spectrum or ray packet");
    end
    finish_run(0);
  endtask

  // ==========================================================================
  // One full epoch of 16,368 samples and prompt word saturation
  // ==========================================================================
  task automatic test_full_epoch();
    frame_record record;
    int          saturated;
    scoreboard.strict = 1;
    standard_signals(768);
    start_up(61.09, 16368);
    write_global(GCTRL_ADDRESS, 32'h7);
    load_channel(0, make_setup(0, 1, 8'h62, 24'h040100, 0, 32, 0, 0.0));
    load_channel(1, make_setup(1, 0, 8'h73, 24'h040100, 1, 32, 1, 0.0));
    load_channel(2, make_setup(0, 1, 8'h62, 24'h040100, 3, 32, 0, 2.0));
    load_channel(3, make_setup(1, 0, 8'h73, 24'h040100, 15, 32, 1, 0.0));
    arm_all();
    start_epochs();
    wait_pulses(1);
    epoch_length = 64;
    wait_pulses(33);
    stop_epochs();
    wait_reported(40000);
    sample_clock_on = 0;
    wait_cycles(200);
    check_counters(1, 1);

    phase("The stimulus must saturate a prompt word");
    saturated = 0;
    record = scoreboard.frame_of(0, 0, 0);
    if (record != null) begin
      for (int finger = 0; finger < NUM_FINGERS; finger++) begin
        bit [31:0] word;
        word = record.words[32 * finger];
        if (word[15:0] == 16'h7FFF || word[15:0] == 16'h8000 || word[31:16] == 16'h7FFF || word[31:16] == 16'h8000)
          saturated++;
      end
    end
    if (saturated == 0) scoreboard.fail("no prompt word of the full epoch saturates");
    finish_run(1);
  endtask

  // ==========================================================================
  // Each reset alone in mid-traffic, FIFO overflow
  // ==========================================================================
  task automatic test_resets();
    bit [31:0] value;
    bit [1:0]  response;
    bit        done;
    scoreboard.strict = 0;
    standard_signals(320);
    start_up(61.09, 64);
    write_global(SPEC_SHIFT_ADDRESS, 32'd14);
    write_global(SCRATCH_ADDRESS, 32'h5A5A_1234);
    standard_channels(24'hFFFFFF, 8'h3);
    arm_all();
    start_epochs();

    phase("Overflow in frame 0");
    wait_pulses(4);
    wait_mid_epoch();
    overflow_burst(160);

    phase("Sample reset alone in frame 1, then an access in its first cycle after");
    wait_pulses(40);
    hold_epochs(66);
    fork
      sample_reset_with_epoch(300.0);
      begin
        while (smp_rst_n) @(negedge clk);
        read_expect(SCRATCH_ADDRESS, 32'h5A5A_1234, '1, OKAY);
        read_expect(channel_address(1, CODE_RATE_OFFSET), channel_regs[1].code_rate, '1, OKAY);
        while (!smp_rst_n) @(negedge clk);
        axi_read(STATUS_ADDRESS, value, response, done);
        if (response != OKAY || value[1] !== 1'b0) begin
          scoreboard.fail($sformatf("STATUS %h response %b after the sample reset, FIFO_OVF expected low", value,
                                    response));
        end
      end
    join

    phase("AXI reset alone after frame 1 is reported");
    wait_pulses_reading(66, 2);
    wait_reported(30000);
    wait_mid_epoch();
    axi_reset_alone(300.0, 1);
    read_expect(GCTRL_ADDRESS, 32'h7, '1, OKAY);
    read_expect(SPEC_SHIFT_ADDRESS, 32'h10, '1, OKAY);
    read_expect(SCRATCH_ADDRESS, 32'h0, '1, OKAY);
    read_expect(channel_address(2, DUMP_CTRL_OFFSET), channel_regs[2].dump_ctrl, '1, OKAY);
    write_global(SPEC_SHIFT_ADDRESS, 32'd14);

    phase("Core reset alone after a second overflow");
    wait_pulses(75);
    wait_mid_epoch();
    overflow_burst(160);
    wait_pulses(78);
    wait_mid_epoch();
    stream_stall = 1;
    wait_cycles(300);
    fork
      core_reset_alone(900.0);
      begin
        while (rst_n) @(negedge clk);
        read_expect(ID_ADDRESS, 32'h4D52_4301, '1, OKAY);
        read_expect(STATUS_ADDRESS, 32'h1, 32'h3, OKAY);
        read_expect(channel_address(0, CODE_RATE_OFFSET), 32'h0, '1, SLVERR);
        write_expect(channel_address(0, CODE_PHASE_OFFSET), 32'h1234, SLVERR);
        read_expect(SAMPLES_ADDRESS, 32'h0, '1, SLVERR);
        read_expect(frame_address(1, 0, 3, 0), 32'h0, '1, SLVERR);
        if (rst_n) scoreboard.fail("bench: the accesses outlasted the core reset");
        while (!rst_n) @(negedge clk);
        axi_read(channel_address(0, CODE_RATE_OFFSET), value, response, done);
        if (!done || !((response == OKAY && value == 32'h2000_0000) || (response == SLVERR && value == 0))) begin
          scoreboard.fail($sformatf("first access after the core reset: %b %h", response, value));
        end
      end
    join
    stream_stall = 0;
    wait_cycles(8);
    read_expect(STATUS_ADDRESS, 32'h0, 32'h3, OKAY);
    read_expect(channel_address(0, CODE_RATE_OFFSET), 32'h2000_0000, '1, OKAY);
    read_expect(EPOCHS_ADDRESS, 32'h0, '1, OKAY);

    phase("New generation: dumps checked again");
    standard_channels(24'hFFFFFF, 8'h3);
    arm_all();
    start_epochs();
    wait_pulses(5);
    stop_epochs();
    wait_reported(4000);
    scoreboard.finish(1);
    if (scoreboard.dump_packets[0] == 0) scoreboard.fail("no dump after the core reset");
    finish_run(0);
  endtask

  // AXI reset alone, with requests that must not be accepted
  task automatic axi_reset_alone(real length_ns, bit probe);
    real start;
    bit [31:0] value;
    bit [1:0]  response;
    bit        done;
    start = $realtime;
    axi_reset_assert();
    fork
      begin
        #(length_ns);
        aresetn = 1;
      end
      if (probe) begin
        fabric_edge();
        while ($realtime - start < length_ns - 60.0) begin
          s_axi_arvalid = 1;
          s_axi_araddr = ID_ADDRESS;
          s_axi_awvalid = 1;
          s_axi_awaddr = SCRATCH_ADDRESS;
          s_axi_wvalid = 1;
          s_axi_wdata = 32'hDEAD_BEEF;
          @(posedge fabric_clk);
          if (view_arready === 1'b1 || view_awready === 1'b1 || view_wready === 1'b1) begin
            scoreboard.fail("AXI request accepted while aresetn is low");
          end
          #(axi_drive_delay);
        end
        axi_idle();
      end
    join
    axi_read(ID_ADDRESS, value, response, done);
    if (!done || response != OKAY || value != 32'h4D52_4301) begin
      scoreboard.fail($sformatf("first read after the AXI reset: %b %h", response, value));
    end
  endtask

  task automatic core_reset_alone(real length_ns);
    core_reset_assert();
    epoch_auto = 0;
    pulse_count = 0;
    #(length_ns);
    core_reset_release();
  endtask

  // ==========================================================================
  // Resets asserted in every cycle of a FIFO pointer transfer
  // ==========================================================================
  task automatic test_fifo_resets();
    scoreboard.strict = 0;
    standard_signals(320);
    start_up(61.09, 64);
    write_global(SPEC_SHIFT_ADDRESS, 32'd14);
    standard_channels(24'hFFFFFF, 8'h0);
    arm_all();
    start_epochs();
    wait_pulses(2);

    phase("Sample reset alone, swept over three sample periods");
    for (int step = 0; step < 31; step++) begin
      hold_epochs(66);
      @(posedge smp_clk);
      #(6.1 * step + 0.001);
      sample_reset_with_epoch(300.0);
      wait_samples(4);
      read_expect(STATUS_ADDRESS, 32'h0, 32'h2, OKAY);
    end
    wait_pulses(pulse_count + 3);
    stop_epochs();
    wait_reported(6000);
    scoreboard.finish(1);
    if (scoreboard.dump_packets[3] < 12) scoreboard.fail("too few dumps across the sample resets");

    phase("Core reset alone and all resets together, swept the same way");
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 10; step++) begin
        bit [31:0] value;
        bit [1:0]  response;
        bit        done;
        int        dumps;
        @(posedge smp_clk);
        #(6.1 * step + 0.001);
        stop_epochs();
        pulse_count = 0;
        if (kind == 0) core_reset_alone(300.0);
        else reset_all(300.0);
        axi_read(channel_address(step % 4, CTRL_OFFSET), value, response, done);
        if (!done || value != 0) scoreboard.fail($sformatf("first access after reset: %b %h", response, value));
        wait_cycles(8);
        read_expect(STATUS_ADDRESS, 32'h0, 32'h2, OKAY);
        if (kind == 1) write_global(SPEC_SHIFT_ADDRESS, 32'd14);
        load_channel(step % 4, make_setup(step % 2, 0, 8'h62 + 8'(step % 2) * 8'h11, 24'hFFFFFF, 0, 32, step % 2,
                                          0.0));
        arm_channel(step % 4);
        arm_channel((step + 1) % 4);
        signal_restart = 1;
        start_epochs();
        wait_pulses(3);
        stop_epochs();
        wait_reported(3000);
        dumps = scoreboard.dump_packets[step % 4];
        scoreboard.finish(1);
        if (!scoreboard.segment_resolved[0]) scoreboard.fail($sformatf("no alignment after reset %0d", step));
      end
    end
    if (scoreboard.alignments < 32) begin
      scoreboard.fail($sformatf("bench: only %0d sample alignments", scoreboard.alignments));
    end
    finish_run(0);
  endtask

  // ==========================================================================
  // Resets in every cycle of a channel access
  // ==========================================================================
  int slverr_outcomes;
  int okay_outcomes;

  task automatic access_under_reset(int kind, int delay, bit [15:0] address, bit write, bit [31:0] written);
    bit [31:0] value;
    bit [1:0]  response;
    bit        done;
    longint    fall_cycle;
    bit        started;
    started = 0;
    fall_cycle = -1;
    response_delay_max = 0;
    fork
      begin
        if (write) axi_write(address, written, response, done);
        else axi_read(address, value, response, done);
      end
      begin
        longint start;
        while (s_axi_arvalid !== 1'b1 && s_axi_awvalid !== 1'b1 && s_axi_wvalid !== 1'b1) @(negedge clk);
        start = cycle;
        while (cycle < start + delay) @(negedge clk);
        #(0.002 + 0.3 * (delay % 3));
        fall_cycle = cycle;
        case (kind)
          0: core_reset_alone(300.0);
          1: reset_all(300.0);
          default: axi_reset_alone(300.0, 0);
        endcase
      end
    join
    response_delay_max = 2;

    // Outcome
    if (kind == 0) begin
      if (!done) begin
        scoreboard.fail($sformatf("access to %h never completed around the core reset", address));
      end
      else if (response == SLVERR) begin
        slverr_outcomes++;
        if (!write && value != 0) scoreboard.fail($sformatf("SLVERR read of %h with data %h", address, value));
        if (fall_cycle >= axi_response_cycle) begin
          scoreboard.fail($sformatf("access to %h answered SLVERR although it ended before the reset", address));
        end
      end
      else if (response == OKAY) begin
        okay_outcomes++;
        if (!write && value != written) scoreboard.fail($sformatf("read of %h = %h, expected %h", address, value,
                                                                  written));
        if (fall_cycle < axi_response_cycle - 5) begin
          scoreboard.fail($sformatf("access to %h outstanding at the core reset answered OKAY", address));
        end
      end
      else scoreboard.fail($sformatf("access to %h response %b", address, response));
    end
    else if (kind == 1 && done && response == OKAY && fall_cycle < axi_response_cycle - 5) begin
      scoreboard.fail($sformatf("access to %h outstanding at the reset answered OKAY", address));
    end

    // First cycle after the reset
    if (kind != 2) begin
      while (!rst_n) @(negedge clk);
      axi_read(address, value, response, done);
      if (!done || !(response == OKAY || response == SLVERR) || value != 0) begin
        scoreboard.fail($sformatf("first access after the reset to %h: %b %h", address, response, value));
      end
    end
    wait_cycles(8);
  endtask

  task automatic test_axi_resets();
    slverr_outcomes = 0;
    okay_outcomes = 0;
    scoreboard.strict = 0;
    standard_signals(320);
    start_up(61.09, 64);
    start_epochs();
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = -1; delay < 16; delay++) begin
        bit [15:0] address;
        bit [31:0] written;
        bit        write;
        int        channel;
        if (kind == 1 && delay > 12) continue;
        if (kind == 2 && delay > 10) continue;
        channel = (delay + 4) % 4;
        write = (delay % 2) != 0;
        written = 32'h1357_0000 + 32'(delay + 16 * kind);
        address = channel_address(channel, CODE_PHASE_OFFSET);
        if (kind == 0 && delay > 12) begin
          address = frame_address(channel, 0, 200, delay % 2);
          write = 0;
          written = 32'h0;
        end
        else write_channel(channel, CODE_PHASE_OFFSET, written);
        if (!write && kind == 0 && delay > 12) begin
          bit [31:0] old;
          bit [1:0]  response;
          bit        done;
          axi_read(address, old, response, done);
          written = old;
        end
        access_under_reset(kind, delay + 1, address, write, written);
        if (kind == 2) begin
          read_expect(channel_address(channel, CODE_PHASE_OFFSET), written, '1, OKAY);
        end
        else if (address < 16'h8000) begin
          read_expect(address, 32'h0, '1, OKAY);
        end
        if (kind != 2) start_epochs();
      end
    end
    $display("BENCH: core reset sweep, %0d accesses answered SLVERR and %0d OKAY", slverr_outcomes, okay_outcomes);
    if (slverr_outcomes < 8 || okay_outcomes < 2) scoreboard.fail("bench: the sweep missed one of the outcomes");

    // Epochs of one sample whose next sample period is stretched by 30 to 46 ns. The carrier words are
    // fixed here. The short_words test checks short epochs while the words change.
    phase("Epochs of one sample between gaps of the sample clock");
    stop_epochs();
    wait_cycles(100);
    core_reset_alone(300.0);
    wait_cycles(16);
    for (int channel = 0; channel < 2; channel++) begin
      channel_setup_t setup;
      setup = make_setup(channel, 0, channel ? 8'h73 : 8'h62, 24'hFFFFFF, 0, 32, channel, 0.5);
      for (int index = 1; index < 4; index++) setup.doppler[index] = '0;
      load_channel(channel, setup);
      arm_channel(channel);
    end
    signal_restart = 1;
    start_epochs();
    wait_pulses(3);
    for (int attempt = 0; attempt < 3; attempt++) begin
      one_sample_epoch(30000 + 8000 * attempt);
      wait_pulses(pulse_count + 2);
    end
    stop_epochs();
    wait_reported(4000);
    scoreboard.finish(1);
    begin
      int single;
      single = 0;
      foreach (scoreboard.epoch_count[epoch]) if (scoreboard.epoch_count[epoch] == 1) single++;
      if (single < 3 || scoreboard.dumps_checked < 16) begin
        scoreboard.fail($sformatf("bench: %0d epochs of one sample, %0d dumps checked", single,
                                  scoreboard.dumps_checked));
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      read_expect(channel_address(channel, DUMP_DROP_OFFSET), 32'(scoreboard.dump_missing[channel]), '1, OKAY);
    end
    finish_run(0);
  endtask

  // ==========================================================================
  // Register map, enables, stop and restart, commit
  // ==========================================================================
  task automatic check_channel_reset_values(int channel);
    read_expect(channel_address(channel, CTRL_OFFSET), 32'h0, '1, OKAY);
    read_expect(channel_address(channel, CHAN_STATUS_OFFSET), 32'h0, 32'h1F, OKAY);
    read_expect(channel_address(channel, PRN_TAPS_OFFSET), 32'h62, '1, OKAY);
    read_expect(channel_address(channel, CODE_INIT_OFFSET), 32'hF_FFFF, '1, OKAY);
    read_expect(channel_address(channel, CODE_RATE_OFFSET), 32'h2000_0000, '1, OKAY);
    read_expect(channel_address(channel, CODE_PHASE_OFFSET), 32'h0, '1, OKAY);
    read_expect(channel_address(channel, COMB_STEP_OFFSET), 32'h4_0100, '1, OKAY);
    read_expect(channel_address(channel, DUMP_CTRL_OFFSET), 32'h2004, '1, OKAY);
    for (int index = 0; index < 8; index++) begin
      read_expect(channel_address(channel, DOPPLER_OFFSET + 16'(4 * index)), 32'h0, '1, OKAY);
    end
    read_expect(channel_address(channel, COMMIT_OFFSET), 32'h0, '1, OKAY);
    read_expect(channel_address(channel, RC_OFF_OFFSET), 32'h0, '1, OKAY);
    read_expect(channel_address(channel, EPOCH_OFFSET), 32'h0, '1, OKAY);
    read_expect(channel_address(channel, DUMP_DROP_OFFSET), 32'h0, '1, OKAY);
    read_expect(channel_address(channel, FRAME_DROP_OFFSET), 32'h0, '1, OKAY);
  endtask

  task automatic check_register_masks(int channel);
    bit [15:0] offsets [15];
    bit [31:0] masks [15];
    offsets = '{CTRL_OFFSET, PRN_TAPS_OFFSET, CODE_INIT_OFFSET, CODE_RATE_OFFSET, CODE_PHASE_OFFSET,
                COMB_STEP_OFFSET, DUMP_CTRL_OFFSET, 16'h20, 16'h24, 16'h28, 16'h2C, 16'h30, 16'h34, 16'h38, 16'h3C};
    masks = '{32'h7, 32'hFF, 32'hF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFF_FFFF, 32'h7F0F, 32'hFFFF_FFFF,
              32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF};
    for (int index = 0; index < 15; index++) begin
      bit [31:0] data;
      data = (index == 0) ? 32'hFFFF_FFF8 : {next_random(control_state)};
      write_expect(channel_address(channel, offsets[index]), data, OKAY);
      read_expect(channel_address(channel, offsets[index]), data & masks[index], '1, OKAY);
      write_expect(channel_address(channel, offsets[index]), 32'hFFFF_FFFF & ~((index == 0) ? 32'h1 : 32'h0), OKAY);
      read_expect(channel_address(channel, offsets[index]), masks[index] & ~((index == 0) ? 32'h1 : 32'h0), '1,
                  OKAY);
    end

    // Read-only registers keep their values
    write_expect(channel_address(channel, CHAN_STATUS_OFFSET), 32'hFFFF_FFFF, SLVERR);
    write_expect(channel_address(channel, RC_OFF_OFFSET), 32'h55, SLVERR);
    write_expect(channel_address(channel, EPOCH_OFFSET), 32'h55, SLVERR);
    write_expect(channel_address(channel, DUMP_DROP_OFFSET), 32'h55, SLVERR);
    write_expect(channel_address(channel, FRAME_DROP_OFFSET), 32'h55, SLVERR);
    read_expect(channel_address(channel, RC_OFF_OFFSET), 32'h0, '1, OKAY);
    read_expect(channel_address(channel, EPOCH_OFFSET), 32'h0, '1, OKAY);
    read_expect(channel_address(channel, DUMP_DROP_OFFSET), 32'h0, '1, OKAY);
    read_expect(channel_address(channel, FRAME_DROP_OFFSET), 32'h0, '1, OKAY);
    read_expect(channel_address(channel, 16'h54), 32'h0, '1, SLVERR);
    read_expect(channel_address(channel, 16'h3FC), 32'h0, '1, SLVERR);
    write_expect(channel_address(channel, 16'h54), 32'h1, SLVERR);

    // Back to the reset values
    load_channel(channel, channel_reset_setup());
    write_channel(channel, CTRL_OFFSET, 32'h0);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    int        stop_pulse;
    bit [15:0] unmapped [12];
    channel_setup_t setup;
    scoreboard.strict = 1;
    standard_signals(320);
    response_delay_max = 3;
    start_up(61.09, 64);

    phase("Global and core registers after reset");
    read_expect(ID_ADDRESS, 32'h4D52_4301, '1, OKAY);
    read_expect(16'h0003, 32'h4D52_4301, '1, OKAY);
    read_expect(CONFIG_ADDRESS, {22'h0, 2'd3, 3'h0, 5'(NUM_FINGERS)}, '1, OKAY);
    read_expect(GCTRL_ADDRESS, 32'h7, '1, OKAY);
    read_expect(SPEC_SHIFT_ADDRESS, 32'h10, '1, OKAY);
    read_expect(PEAK_THR_ADDRESS, 32'h100, '1, OKAY);
    read_expect(RC_CTRL_ADDRESS, 32'h0002_0202, '1, OKAY);
    read_expect(STATUS_ADDRESS, 32'h0, '1, OKAY);
    read_expect(SCRATCH_ADDRESS, 32'h0, '1, OKAY);
    read_expect(EPOCHS_ADDRESS, 32'h0, '1, OKAY);
    read_expect(FRAMES_ADDRESS, 32'h0, '1, OKAY);
    read_expect(SPEC_DROP_ADDRESS, 32'h0, '1, OKAY);
    read_expect(RAY_DROP_ADDRESS, 32'h0, '1, OKAY);
    for (int channel = 0; channel < CHANNELS; channel++) check_channel_reset_values(channel);

    phase("Global masks");
    write_expect(GCTRL_ADDRESS, 32'hFFFF_FFFF, OKAY);
    read_expect(GCTRL_ADDRESS, 32'hF7, '1, OKAY);
    write_expect(SPEC_SHIFT_ADDRESS, 32'hFFFF_FFFF, OKAY);
    read_expect(SPEC_SHIFT_ADDRESS, 32'h3F, '1, OKAY);
    write_expect(PEAK_THR_ADDRESS, 32'hFFFF_FFFF, OKAY);
    read_expect(PEAK_THR_ADDRESS, 32'hFFFF, '1, OKAY);
    write_expect(RC_CTRL_ADDRESS, 32'hFFFF_FFFF, OKAY);
    read_expect(RC_CTRL_ADDRESS, 32'h000F_0707, '1, OKAY);
    write_expect(SCRATCH_ADDRESS, 32'hC0DE_F00D, OKAY);
    read_expect(SCRATCH_ADDRESS, 32'hC0DE_F00D, '1, OKAY);
    write_global(GCTRL_ADDRESS, 32'h7);
    write_global(SPEC_SHIFT_ADDRESS, 32'h10);
    write_global(PEAK_THR_ADDRESS, 32'h100);
    write_global(RC_CTRL_ADDRESS, 32'h0002_0202);

    phase("Errors");
    write_expect(ID_ADDRESS, 32'h1, SLVERR);
    write_expect(CONFIG_ADDRESS, 32'h1, SLVERR);
    write_expect(STATUS_ADDRESS, 32'h3, SLVERR);
    write_expect(SAMPLES_ADDRESS, 32'h1, SLVERR);
    write_expect(FRAMES_ADDRESS, 32'h1, SLVERR);
    write_expect(frame_address(2, 1, 5, 0), 32'h1, SLVERR);
    read_expect(ID_ADDRESS, 32'h4D52_4301, '1, OKAY);
    read_expect(FRAMES_ADDRESS, 32'h0, '1, OKAY);
    unmapped = '{16'h0020, 16'h00FC, 16'h0114, 16'h01FC, 16'h0200, 16'h0FFC, 16'h2000, 16'h7FFC, 16'hC000,
                 16'hFFFC, 16'h0400, 16'h1FFC};
    for (int index = 0; index < 12; index++) begin
      read_expect(unmapped[index], 32'h0, '1, SLVERR);
      write_expect(unmapped[index], 32'hFFFF_FFFF, SLVERR);
    end
    check_register_masks(2);
    check_register_masks(3);

    phase("Channels armed before the first epoch");
    write_global(SPEC_SHIFT_ADDRESS, 32'd14);
    standard_channels(24'hFFFFFF, 8'h0);
    arm_all();
    read_expect(channel_address(0, CHAN_STATUS_OFFSET), 32'h2, 32'h3, OKAY);
    start_epochs();
    wait_pulses(2);
    read_expect(channel_address(0, CHAN_STATUS_OFFSET), 32'h1, 32'h1, OKAY);

    phase("One epoch without dumps");
    wait_pulses(7);
    wait_mid_epoch();
    write_global(GCTRL_ADDRESS, 32'h6);
    wait_pulses(8);
    wait_mid_epoch();
    write_global(GCTRL_ADDRESS, 32'h7);

    phase("EN cleared and set within one epoch, start register written while running");
    wait_pulses(13);
    wait_mid_epoch();
    write_channel(2, CTRL_OFFSET, channel_regs[2].ctrl & ~32'h1);
    write_channel(2, CTRL_OFFSET, channel_regs[2].ctrl | 32'h1);
    write_channel(0, COMB_STEP_OFFSET, 32'h0012_3456);
    write_channel(0, CODE_RATE_OFFSET, 32'h1FFF_0000);

    phase("Commit on channel 1, with a shadow write while it is pending");
    wait_pulses(21);
    wait_mid_epoch();
    setup = channel_regs[1];
    setup.doppler[0] = setup.doppler[0] + 48'h0000_00F0_0000_0000 / 48'h1_0000;
    load_doppler(1, setup);
    write_expect(channel_address(1, COMMIT_OFFSET), 32'h0, OKAY);
    read_expect(channel_address(1, CHAN_STATUS_OFFSET), 32'h11, 32'h11, OKAY);
    write_channel(1, DOPPLER_OFFSET + 16'h8, 32'h0123_4567);
    scoreboard.commit(1, channel_regs[1]);
    wait_pulses(22);
    wait_samples(20);
    read_expect(channel_address(1, CHAN_STATUS_OFFSET), 32'h01, 32'h11, OKAY);

    phase("Frame 0 reports and reads with both response parities");
    wait_pulses(34);
    wait_reported(20000);
    for (int channel = 0; channel < CHANNELS; channel++) read_frame_words(channel, 0, 12);

    phase("Channel 3 stopped in frame 1 and armed again for frame 2");
    wait_pulses(41);
    wait_mid_epoch();
    stop_channel(3);
    stop_pulse = pulse_count;
    wait_pulses(stop_pulse + 1);
    wait_samples(20);
    read_expect(channel_address(3, CHAN_STATUS_OFFSET), 32'h0, 32'h1, OKAY);
    if (stop_pulse > 50) scoreboard.fail("bench: channel 3 stopped too late to restart in frame 2");
    wait_pulses(51);
    wait_mid_epoch();
    arm_channel(3);

    phase("Frame 1 transformed without reports");
    wait_reported(20000);
    wait_mid_epoch();
    if (pulse_count > 62) scoreboard.fail("frame 0 reports came too late for the enable change");
    write_global(GCTRL_ADDRESS, 32'h1);
    wait_pulses(65);
    value = 0;
    while (value < 7 && pulse_count < 94) begin
      wait_cycles(500);
      read_value(FRAMES_ADDRESS, value);
    end
    wait_mid_epoch();
    write_global(GCTRL_ADDRESS, 32'h7);

    phase("Frame 2 with all four channels");
    wait_pulses_reading(97, 4);
    stop_epochs();
    wait_reported(30000);
    read_latest_frames(8);
    sample_clock_on = 0;
    wait_cycles(200);
    check_counters(1, 1);
    finish_run(1);
  endtask

  // ==========================================================================
  // Eighteen frames with recentering on every channel
  // ==========================================================================
  task automatic test_frame_wrap();
    scoreboard.strict = 1;
    standard_signals(320);
    uneven_code_rates();
    start_up(61.09, 64);
    write_global(SPEC_SHIFT_ADDRESS, 32'd14);
    standard_channels(24'hFFFFFF, 8'hF);
    load_channel(0, make_setup(0, 1, 8'h62, 24'hFFFFFF, 0, 2, 0, -3.0 - HALF));
    arm_all();
    start_epochs();

    phase("Channel 0 at its offset limit, committed with a smaller limit");
    wait_pulses(9 * 32 + 5);
    wait_mid_epoch();
    if (scoreboard.offset_in_force(0) != -2) scoreboard.fail("bench: channel 0 is not at its offset limit");
    write_channel(0, DUMP_CTRL_OFFSET, 32'h0000_0100);
    write_expect(channel_address(0, COMMIT_OFFSET), 32'h1, OKAY);
    scoreboard.commit(0, channel_regs[0]);

    phase("Frame index past 16, every frame slot used four times");
    wait_pulses(18 * 32 + 1);
    stop_epochs();
    wait_reported(40000);
    sample_clock_on = 0;
    wait_cycles(200);
    check_counters(1, 1);
    if (scoreboard.spectra_checked < 4 * 17 || scoreboard.offset_changes < 4) begin
      scoreboard.fail($sformatf("bench: %0d spectra checked and %0d offset changes", scoreboard.spectra_checked,
                                scoreboard.offset_changes));
    end
    finish_run(1);
  endtask

  // ==========================================================================
  // AXI master on both fabric phases, each reset alone under traffic
  // ==========================================================================
  task automatic test_fabric();
    int start_parity;
    scoreboard.strict = 0;
    standard_signals(320);
    start_up(61.09, 64);
    standard_channels(24'hFFFFFF, 8'h0);
    arm_all();
    start_epochs();
    wait_pulses(1);
    start_parity = fabric_parity;

    for (int round = 0; round < 2; round++) begin
      phase($sformatf("AXI traffic on fabric phase %0d", fabric_parity));
      fork
        background_traffic();
      join_none
      wait_pulses(pulse_count + 3);

      phase("Sample reset alone under AXI traffic");
      hold_epochs(66);
      sample_reset_with_epoch(300.0);
      wait_pulses(pulse_count + 2);

      phase("Core reset alone under AXI traffic");
      wait_mid_epoch();
      core_reset_alone(300.0 + 2.2 * round);
      wait_cycles(300);
      start_epochs();
      wait_pulses(2);

      phase("AXI reset alone, fabric clock moved by one clk cycle");
      axi_reset_assert();
      #150;
      shift_fabric_phase();
      #150;
      aresetn = 1;
      wait_pulses(pulse_count + 3);
      stop_background();
    end

    phase($sformatf("AXI traffic on fabric phase %0d again", fabric_parity));
    fork
      background_traffic();
    join_none
    wait_pulses(pulse_count + 3);
    stop_background();
    $display("BENCH: %0d background accesses on fabric phase 0, %0d on phase 1, %0d answered SLVERR",
             background_count[0], background_count[1], background_slverr);
    if (fabric_parity != start_parity) scoreboard.fail("bench: the fabric phase did not return");
    if (background_count[0] < 100 || background_count[1] < 100 || background_slverr == 0) begin
      scoreboard.fail("bench: too little AXI traffic on one fabric phase or during the core reset");
    end
    finish_run(0);
  endtask

  // ==========================================================================
  // Reads of both response latency parities
  // ==========================================================================
  task automatic test_read_parity();
    int reads;
    scoreboard.strict = 1;
    standard_signals(320);
    start_up(61.09, 64);
    write_global(SPEC_SHIFT_ADDRESS, 32'd14);
    standard_channels(24'hFFFFFF, 8'h0);
    arm_all();
    ready_percent = 60;
    start_epochs();

    phase("Frame 0 reported");
    wait_pulses(34);
    wait_reported(20000);

    phase("Frame 1 transformed, tracked and read out while frame 0 is read");
    wait_pulses(65);
    reads = 0;
    while (!scoreboard.all_reported() && reads < 4000) begin
      int channel;
      channel = random_below(2) ? spectrum_channel : random_below(CHANNELS);
      read_frame_words(channel, 0, 1);
      if (random_below(4) == 0) begin
        read_expect(channel_address(channel, CODE_RATE_OFFSET), channel_regs[channel].code_rate, '1, OKAY);
      end
      reads++;
    end
    stop_epochs();
    wait_reported(20000);
    check_counters(0, 1);
    scoreboard.finish(1);

    phase("Channel reads in the first cycles after a core reset");
    for (int step = 0; step < 8; step++) begin
      bit [31:0] value;
      bit [1:0]  response;
      bit        done;
      wait_cycles(20 + random_below(8));
      #(1.1 * step);
      core_reset_alone(300.0);
      axi_read(channel_address(step % 4, CODE_RATE_OFFSET), value, response, done);
      if (!done || !((response == OKAY && value == 32'h2000_0000) || (response == SLVERR && value == 0))) begin
        scoreboard.fail($sformatf("first read after the core reset: %b %h", response, value));
      end
      for (int read = 0; read < 3; read++) begin
        read_expect(channel_address(read, CODE_RATE_OFFSET), 32'h2000_0000, '1, OKAY);
      end
    end
    if (latency_parities(1) != 3) scoreboard.fail("frame memory reads answered with one latency parity only");
    finish_run(0);
  endtask

  // ==========================================================================
  // One reset alone in every cycle of a channel register access
  // ==========================================================================
  int  register_outcomes [2][3];
  real reset_length;

  task automatic register_under_reset(bit core_kind, bit write, int offset);
    int        channel;
    bit [15:0] address;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] later_value;
    bit [31:0] value;
    bit [1:0]  response;
    bit        done;
    longint    fall_cycle;
    channel = offset % CHANNELS;
    address = channel_address(channel, CODE_PHASE_OFFSET);
    old_value = next_random(control_state);
    new_value = ~old_value;
    later_value = old_value ^ 32'h00FF_FF00;
    write_channel(channel, CODE_PHASE_OFFSET, old_value);
    response_delay_max = 0;
    fall_cycle = -1;
    value = 0;
    fork
      begin
        if (write) axi_write(address, new_value, response, done);
        else axi_read(address, value, response, done);
      end
      begin
        while (s_axi_arvalid !== 1'b1 && s_axi_awvalid !== 1'b1 && s_axi_wvalid !== 1'b1) @(negedge clk);
        repeat (offset) @(posedge clk);
        #(0.3 + 2.0 * (offset % 4));
        fall_cycle = cycle;
        if (core_kind) core_reset_alone(300.0);
        else begin
          axi_reset_assert();
          #(reset_length);
          aresetn = 1;
        end
      end
    join
    response_delay_max = 2;

    // Outcome of the access itself
    if (done) begin
      register_outcomes[core_kind][response == OKAY ? 0 : 1]++;
      if (response == OKAY && !write && value != old_value) begin
        scoreboard.fail($sformatf("read of %h = %h, expected %h", address, value, old_value));
      end
      if (response == SLVERR && (!core_kind || value != 0)) begin
        scoreboard.fail($sformatf("access to %h answered SLVERR, data %h", address, value));
      end
      if (core_kind && response == SLVERR && fall_cycle >= axi_response_cycle) begin
        scoreboard.fail($sformatf("access to %h answered SLVERR although it ended before the reset", address));
      end
      if (core_kind && response == OKAY && fall_cycle < axi_response_cycle - 5) begin
        scoreboard.fail($sformatf("access to %h outstanding at the core reset answered OKAY", address));
      end
    end
    else register_outcomes[core_kind][2]++;

    // First access after the reset, then the register itself
    if (core_kind) begin
      axi_read(address, value, response, done);
      if (!done || !(response == OKAY || response == SLVERR) || value != 0) begin
        scoreboard.fail($sformatf("first access after the core reset to %h: %b %h", address, response, value));
      end
      wait_cycles(8);
      read_expect(address, 32'h0, '1, OKAY);
    end
    else begin
      axi_read(address, value, response, done);
      if (!done || response != OKAY) begin
        scoreboard.fail($sformatf("first access after the AXI reset to %h: %b", address, response));
      end
      else if (value != old_value && !(write && value == new_value)) begin
        scoreboard.fail($sformatf("%h holds %h after the AXI reset, old %h, new %h", address, value, old_value,
                                  write ? new_value : old_value));
      end
    end

    // Next accesses
    write_channel(channel, CODE_PHASE_OFFSET, later_value);
    read_expect(address, later_value, '1, OKAY);
    read_expect(channel_address((channel + 1) % CHANNELS, CODE_RATE_OFFSET),
                channel_regs[(channel + 1) % CHANNELS].code_rate, '1, OKAY);
  endtask

  // AXI reset alone with a read still in the core, then a read of another register
  task automatic stale_read(bit frame_kind, int offset, int target = -1);
    int        channel;
    int        other;
    bit [15:0] address;
    bit [15:0] other_address;
    bit [31:0] mark;
    bit [31:0] other_mark;
    bit [31:0] value;
    bit [1:0]  response;
    bit        done;
    int        accepted;
    channel = (target >= 0) ? target : offset % CHANNELS;
    other = (channel + 1 + offset / CHANNELS) % CHANNELS;
    mark = 32'hA000_0000 | (32'(offset) << 8) | 32'(channel);
    other_mark = 32'hB000_0000 | (32'(offset) << 8) | 32'(other);
    if (target < 0) begin
      write_channel(channel, DOPPLER_OFFSET, mark);
      write_channel(other, DOPPLER_OFFSET + 16'h8, other_mark);
    end
    else begin
      mark = channel_regs[channel].doppler[0][31:0];
      other_mark = channel_regs[other].doppler[1][31:0];
    end
    if (frame_kind) address = frame_address(channel, random_below(2), random_below(BIN_WORDS), random_below(2));
    else address = channel_address(channel, DOPPLER_OFFSET);
    other_address = channel_address(other, DOPPLER_OFFSET + 16'h8);
    response_delay_max = 0;
    accepted = reads_accepted;
    fork
      axi_read(address, value, response, done);
      begin
        while (reads_accepted == accepted) @(negedge clk);
        repeat (offset) @(posedge clk);
        #(0.5 + 2.0 * (offset % 3));
        axi_reset_assert();
        #(reset_length);
        aresetn = 1;
      end
    join
    response_delay_max = 2;
    if (done && !frame_kind && (response != OKAY || value != mark)) begin
      scoreboard.fail($sformatf("read of %h before the AXI reset: %b %h, expected %h", address, response, value,
                                mark));
    end

    // The first read after the reset must carry its own data
    axi_read(other_address, value, response, done);
    if (!done || response != OKAY || value != other_mark) begin
      scoreboard.fail($sformatf("read of %h after an AXI reset with a %s read of %h outstanding: %b %h, expected %h",
                                other_address, frame_kind ? "frame memory" : "channel", address, response, value,
                                other_mark));
    end
    read_expect(channel_address(channel, DOPPLER_OFFSET), mark, '1, OKAY);
  endtask

  task automatic test_reg_resets();
    scoreboard.strict = 0;
    standard_signals(320);
    start_up(61.09, 64);
    standard_channels(24'hFFFFFF, 8'h0);
    arm_all();
    start_epochs();
    wait_pulses(2);

    phase("AXI reset alone with a channel read in the core");
    for (int offset = 0; offset < 18; offset++) stale_read(0, offset);

    phase("AXI reset alone with a frame memory read in the core, frame 0 in the FFT");
    wait_pulses(33);
    for (int offset = 0; offset < 18; offset++) stale_read(1, offset);

    phase("AXI reset alone with a frame memory read meeting the tracker and the spectrum readout");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      write_channel(channel, DOPPLER_OFFSET, 32'hA000_0000 | 32'(channel));
      write_channel(channel, DOPPLER_OFFSET + 16'h8, 32'hB000_0000 | 32'(channel));
    end
    for (int offset = 0; offset < 8; offset++) begin
      int starts;
      starts = spectrum_starts;
      while (spectrum_starts == starts) @(negedge clk);
      stale_read(1, offset, spectrum_channel);
    end

    phase("AXI reset alone in every cycle of a channel write and read");
    for (int write = 1; write >= 0; write--) begin
      for (int offset = 0; offset < 24; offset++) register_under_reset(0, write, offset);
    end

    phase("Core reset alone in every cycle of a channel write and read");
    for (int write = 1; write >= 0; write--) begin
      for (int offset = 0; offset < 24; offset++) begin
        register_under_reset(1, write, offset);
        start_epochs();
      end
    end
    $display("BENCH: AXI reset sweep %0d OKAY, %0d SLVERR, %0d abandoned; core reset sweep %0d OKAY, %0d SLVERR",
             register_outcomes[0][0], register_outcomes[0][1], register_outcomes[0][2], register_outcomes[1][0],
             register_outcomes[1][1]);
    if (register_outcomes[0][0] < 4 || register_outcomes[0][2] < 4 || register_outcomes[1][0] < 4 ||
        register_outcomes[1][1] < 4) begin
      scoreboard.fail("bench: the sweeps missed one of the outcomes");
    end
    finish_run(0);
  endtask

  // ==========================================================================
  // Short epochs
  // ==========================================================================
  localparam int RESET_FIRST_EDGE = 3;

  int short_epochs [$];
  int short_lengths [$];

  // Epoch of one or two samples made by the sample reset alone. The reset starts 24 samples into
  // an epoch and covers the next pulse, which begins the short epoch. It is released so that the
  // given number of samples are written before the pulse after it. The FIFO writes from the third
  // edge after the release, since the reset is released on the second, so the short epoch's first
  // sample is known exactly. Its dump record is dropped when it follows the previous one within a
  // record's length, and the alignment must not wait for it.
  task automatic short_epoch_by_reset(int samples, int commit_channel = -1);
    longint start;
    longint release_edge;
    epoch_auto = 0;
    start = last_pulse_edge;
    release_edge = start + 130;
    while (sample_edges < start + 24) @(negedge clk);
    sample_reset_assert();
    scoreboard.open_segment(1, 0, 0, 0);
    while (sample_edges < start + 66) @(negedge clk);
    short_epochs.push_back(pulse_count);
    short_lengths.push_back(samples);
    epoch_request = 1;
    while (epoch_request) @(negedge clk);
    while (sample_edges < release_edge) @(negedge clk);
    smp_rst_n = 1;
    window_hold = 0;
    window_quiet_until = sample_edges + 14;
    scoreboard.segment_fixed(sample_edges + RESET_FIRST_EDGE - 1);
    if (commit_channel >= 0) begin
      while (sample_edges < release_edge + RESET_FIRST_EDGE) @(negedge clk);
      short_commit(commit_channel);
    end

    // The pulse comes about 50 ns after the last sample's edge, between its read and the next one's
    while (sample_edges < release_edge + RESET_FIRST_EDGE + samples - 1) @(negedge clk);
    #(sample_edge_time + 45.0 - $realtime);
    epoch_request = 1;
    while (epoch_request) @(negedge clk);
    next_epoch_edge = sample_edges + epoch_length;
    epoch_auto = 1;
  endtask

  // Epoch of one or two samples between gaps of the sample clock. The first pulse falls on an empty
  // FIFO, and the clock resumes for the given number of samples just before the second pulse.
  task automatic short_epoch_by_clock(int samples);
    epoch_auto = 0;
    while (sample_edges < last_pulse_edge + 66) @(negedge clk);
    sample_clock_on = 0;
    wait_cycles(150);
    short_epochs.push_back(pulse_count);
    short_lengths.push_back(samples);
    epoch_request = 1;
    while (epoch_request) @(negedge clk);

    // Pulses stay 64 sample periods apart, and sample edges stay 1 ps off the clk edges
    #(64.0 * 61.09);
    @(posedge clk);
    #1.003;
    sample_clock_on = 1;
    repeat (samples) @(posedge smp_clk);
    sample_stretch_ps = 40000;
    #50.0;
    epoch_request = 1;
    while (epoch_request) @(negedge clk);
    next_epoch_edge = sample_edges + epoch_length;
    epoch_auto = 1;
  endtask

  // Short epoch beginning at the given pulse
  task automatic short_epoch_at(int pulse, int samples, bit by_clock, int commit_channel = -1);
    if (pulse_count >= pulse) scoreboard.fail($sformatf("bench: pulse %0d passed before its short epoch", pulse));
    wait_pulses(pulse);
    if (by_clock) short_epoch_by_clock(samples);
    else short_epoch_by_reset(samples, commit_channel);
  endtask

  // COMMIT write that applies at the flag ending a short epoch of two samples. Issued 4 cycles
  // after the epoch's first sample edge, its request reaches the partition 5 to 7 cycles after that
  // sample's flag, inside the window of -1 to 12 cycles that the two flags leave. Address and data
  // go out together, since the master's random order would move the write by a fabric cycle.
  localparam int COMMIT_DELAY = 4;

  bit commit_busy;
  int commit_epochs [$];

  task automatic short_commit(int channel);
    wait_cycles(COMMIT_DELAY);
    if (pulse_count != short_epochs[short_epochs.size() - 1] + 1) begin
      scoreboard.fail($sformatf("bench: commit on channel %0d after pulse %0d", channel, pulse_count));
    end
    scoreboard.commit(channel, channel_regs[channel]);
    commit_epochs.push_back(pulse_count);
    commit_busy = 1;
    axi_random_order = 0;
    fork
      begin
        write_expect(channel_address(channel, COMMIT_OFFSET), 32'h1, OKAY);
        axi_random_order = 1;
        commit_busy = 0;
      end
    join_none
  endtask

  // Every short epoch as intended, and the frame before a short first epoch reported
  task automatic check_short_epochs();
    foreach (short_epochs[index]) begin
      int epoch;
      epoch = short_epochs[index];
      if (!scoreboard.epoch_count.exists(epoch)) begin
        scoreboard.fail($sformatf("bench: length of short epoch %0d unknown", epoch));
      end
      else if (scoreboard.epoch_count[epoch] != short_lengths[index]) begin
        scoreboard.fail($sformatf("bench: epoch %0d holds %0d samples, %0d intended", epoch,
                                  scoreboard.epoch_count[epoch], short_lengths[index]));
      end
      if (epoch % 32 != 0 || epoch == 0) continue;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        frame_record record;
        record = scoreboard.frame_of(channel, epoch / 32 - 1, 0);
        if (record == null || !record.complete || !record.spectrum_seen || !record.ray_seen) begin
          scoreboard.fail($sformatf("channel %0d frame %0d, before the short first epoch %0d, %s", channel,
                                    epoch / 32 - 1, epoch, (record == null || !record.complete) ?
                                    "never completed by the dumps" : "not sent"));
        end
      end
    end
    $display("BENCH: %0d short epochs checked", short_epochs.size());
  endtask

  // Dump records of short epochs may be dropped, but every frame must be transformed and sent
  task automatic check_frames_sent();
    read_expect(FRAMES_ADDRESS, 32'(scoreboard.frames_complete), '1, OKAY);
    foreach (scoreboard.frames[key]) begin
      frame_record record;
      record = scoreboard.frames[key];
      if (!record.complete) continue;
      if (!record.spectrum_seen) begin
        scoreboard.fail($sformatf("spectrum of channel %0d frame %0d never arrived", record.channel, record.frame));
      end
      if (!record.ray_seen) begin
        scoreboard.fail($sformatf("ray packet of channel %0d frame %0d never arrived", record.channel, record.frame));
      end
    end
  endtask

  function automatic void fixed_word_signals(int amplitude);
    standard_signals(amplitude);
    for (int port = 0; port < 2; port++) begin
      for (int index = 1; index < 4; index++) signals[port].doppler[index] = '0;
    end
  endfunction

  // ==========================================================================
  // Epochs of one and two samples, inside frames and first in a frame
  // ==========================================================================
  task automatic test_short_epochs();
    scoreboard.strict = 0;
    scoreboard.full = 1;
    fixed_word_signals(320);
    start_up(61.09, 64);
    write_global(SPEC_SHIFT_ADDRESS, 32'd14);
    standard_channels(24'hFFFFFF, 8'h0);
    arm_all();
    start_epochs();

    phase("Short epochs inside frame 0");
    short_epoch_at(8, 1, 0);
    short_epoch_at(15, 1, 1);
    short_epoch_at(22, 2, 0);
    short_epoch_at(28, 2, 1);

    phase("Short first epochs of frames 1 to 4");
    short_epoch_at(32, 1, 0);
    short_epoch_at(64, 1, 1);
    short_epoch_at(96, 2, 0);
    short_epoch_at(128, 2, 1);
    wait_pulses(161);
    stop_epochs();
    wait_reported(40000);
    sample_clock_on = 0;
    wait_cycles(200);
    scoreboard.finish(1);
    check_counters(0, 1);
    check_frames_sent();
    check_short_epochs();
    finish_run(1);
  endtask

  // ==========================================================================
  // Short epochs while the carrier words change in every epoch
  // ==========================================================================
  task automatic test_short_words();
    scoreboard.strict = 0;
    scoreboard.full = 1;
    standard_signals(320);
    signals[0].doppler[1] = 48'h2345_6789_0000;
    signals[1].doppler[1] = -48'h1357_9BDF_0000;
    start_up(61.09, 64);
    write_global(SPEC_SHIFT_ADDRESS, 32'd14);
    standard_channels(24'hFFFFFF, 8'h0);
    arm_all();
    start_epochs();

    phase("Epoch of one sample by the sample reset, 30 epochs after it");
    short_epoch_at(6, 1, 0);

    phase("Epoch of two samples by a gap of the sample clock, 30 epochs after it");
    short_epoch_at(37, 2, 1);
    wait_pulses(69);
    stop_epochs();
    wait_reported(40000);
    sample_clock_on = 0;
    wait_cycles(200);
    scoreboard.finish(1);
    check_counters(0, 1);
    check_frames_sent();
    check_short_epochs();
    finish_run(1);
  endtask

  // ==========================================================================
  // Short epochs at raised comb offsets, each ended by a commit of a new prompt shift
  // ==========================================================================
  // Each epoch after a short one at an offset of 2 or more, where (r - N/2) S is near zero or
  // positive, and each frame that holds a commit at the end of a short epoch checked
  task automatic check_short_commits();
    foreach (commit_epochs[index]) begin
      int epoch;
      epoch = commit_epochs[index];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        frame_record record;
        record = scoreboard.frame_of(channel, epoch / 32, 0);
        if (record == null || !record.slot_done[epoch % 32] || record.slot_offset[epoch % 32] < 2) begin
          scoreboard.fail($sformatf("bench: channel %0d epoch %0d, after a short epoch, not at an offset of 2 or more",
                                    channel, epoch));
        end
        else if (!record.spectrum_seen || !record.expected_known) begin
          scoreboard.fail($sformatf("bench: channel %0d frame %0d with a commit at epoch %0d not checked", channel,
                                    epoch / 32, epoch));
        end
      end
    end
    $display("BENCH: %0d commits at the end of a short epoch checked", commit_epochs.size());
  endtask

  task automatic test_short_commit();
    scoreboard.strict = 0;
    scoreboard.full = 1;
    standard_signals(320);
    start_up(61.09, 64);
    write_global(SPEC_SHIFT_ADDRESS, 32'd14);
    write_global(GCTRL_ADDRESS, 32'hF7);
    load_channel(0, make_setup(0, 1, 8'h62, 24'hFFFFFF, 0, 32, 0, HALF - 1.0));
    load_channel(1, make_setup(1, 0, 8'h73, 24'hFFFFFF, 0, 32, 1, HALF - 1.0));
    load_channel(2, make_setup(0, 1, 8'h62, 24'hFFFFFF, 0, 32, 0, HALF - 1.5));
    load_channel(3, make_setup(1, 0, 8'h73, 24'hFFFFFF, 0, 32, 1, HALF - 1.5));
    arm_all();
    start_epochs();

    // Prompt shifts written after the start, which would take them, for the commits to take
    phase("Frame 0 with the signals at the upper comb edge, new prompt shifts written");
    wait_pulses(2);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      write_channel(channel, DUMP_CTRL_OFFSET, {17'h0, 7'd32, 4'h0, 4'(5 + channel)});
    end

    phase("Epochs of two samples in frame 1, each ended by a commit on one channel");
    for (int channel = 0; channel < CHANNELS; channel++) short_epoch_at(48 + 4 * channel, 2, 0, channel);
    wait_pulses(97);
    stop_epochs();
    wait_reported(40000);
    while (commit_busy) @(negedge clk);
    sample_clock_on = 0;
    wait_cycles(200);
    scoreboard.finish(1);
    check_counters(0, 1);
    check_frames_sent();
    check_short_epochs();
    check_short_commits();
    finish_run(1);
  endtask

  // ==========================================================================
  // Stream stalled for over four frames with spectrum packets waiting
  // ==========================================================================
  // Every frame of the run transformed or dropped by its partition, and every transformed one sent
  // or counted as dropped by the stream
  task automatic account_frames();
    bit [31:0] frames;
    bit [31:0] spectrum_drops;
    bit [31:0] ray_drops;
    int        frame_drops;
    int        spectra;
    int        rays;
    read_value(FRAMES_ADDRESS, frames);
    read_value(SPEC_DROP_ADDRESS, spectrum_drops);
    read_value(RAY_DROP_ADDRESS, ray_drops);
    frame_drops = 0;
    spectra = 0;
    rays = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      bit [31:0] value;
      read_value(channel_address(channel, FRAME_DROP_OFFSET), value);
      frame_drops += int'(value);
      spectra += scoreboard.spectrum_packets[channel];
      rays += scoreboard.ray_packets[channel];
      read_expect(channel_address(channel, DUMP_DROP_OFFSET), 32'(scoreboard.dump_missing[channel]), '1, OKAY);
    end
    $display("BENCH: %0d frames complete, FRAMES %0d, FRAME_DROP %0d; %0d spectra, SPEC_DROP %0d; %0d rays, RAY_DROP %0d",
             scoreboard.frames_complete, frames, frame_drops, spectra, spectrum_drops, rays, ray_drops);
    if (int'(frames) + frame_drops != scoreboard.frames_complete) begin
      scoreboard.fail($sformatf("%0d frames complete, but FRAMES %0d and FRAME_DROP %0d account for %0d",
                                scoreboard.frames_complete, frames, frame_drops, int'(frames) + frame_drops));
    end
    if (spectra + int'(spectrum_drops) != int'(frames)) begin
      scoreboard.fail($sformatf("%0d spectrum packets and SPEC_DROP %0d for FRAMES %0d", spectra, spectrum_drops,
                                frames));
    end
    if (rays + int'(ray_drops) != int'(frames)) begin
      scoreboard.fail($sformatf("%0d ray packets and RAY_DROP %0d for FRAMES %0d", rays, ray_drops, frames));
    end
  endtask

  task automatic test_long_stall();
    longint stall_start;
    int     stall_pulse;
    scoreboard.strict = 0;
    scoreboard.full = 1;
    standard_signals(320);
    start_up(61.09, 64);
    write_global(SPEC_SHIFT_ADDRESS, 32'd14);
    standard_channels(24'hFFFFFF, 8'h0);
    arm_all();
    waiting_spectra = 0;

    // Epochs of 64 to 100 samples, each begun on an empty FIFO, so that the epochs whose dumps
    // are dropped still have known boundaries
    epoch_spread = 36;
    epoch_gap_ps = 900000;
    start_epochs();

    phase("Frames 0 and 1 with the stream free");
    wait_pulses(64);

    phase("Stream stopped from frame 2 until the frame 1 packets wait");
    stream_stall = 1;
    wait_pulses(78);

    phase("Stream stopped for over four frames inside a spectrum packet of frame 1");
    spectrum_hold_frame = 1;
    spectrum_hold_words = 4;
    spectrum_hold_armed = 1;
    stream_stall = 0;
    while (spectrum_hold_armed && pulse_count < 84) @(negedge clk);
    if (spectrum_hold_armed) scoreboard.fail("bench: no spectrum packet of frame 1 started");
    spectrum_hold_armed = 0;
    stream_stall = 1;
    stall_start = cycle;
    stall_pulse = pulse_count;

    // Frame 5 completes during the stall, and its frame memory slot holds the frame 1 packets
    while (cycle < stall_start + 90000 || pulse_count < 200) @(negedge clk);
    $display("BENCH: stream stalled for %0d cycles from pulse %0d to %0d, channel %0d in a spectrum packet",
             cycle - stall_start, stall_pulse, pulse_count, spectrum_hold_channel);
    stream_stall = 0;

    phase("A frame after the stall");
    wait_pulses(pulse_count + 45);
    stop_epochs();
    wait_cycles(16000);
    sample_clock_on = 0;
    wait_cycles(200);
    scoreboard.finish(1);
    account_frames();
    if (waiting_spectra == 0) scoreboard.fail("bench: no other spectrum packet of frame 1 waited through the stall");
    $display("BENCH: %0d spectrum packets of frame 1 waited through the stall, %0d exact epoch starts checked",
             waiting_spectra, scoreboard.exact_checked);
    finish_run(0);
  endtask

  // ==========================================================================
  // Channel stopped and started again while a held frame waits
  // ==========================================================================
  localparam int DRAIN_CYCLES  = 2000 * NUM_FINGERS;
  localparam int HOLD_EPOCH    = 28;

  int restart_frame;

  // Every frame of channel 0 after the restart that the dumps complete must leave with its own index,
  // or be counted in FRAME_DROP
  task automatic check_restarted_frames(bit [31:0] drops_before);
    bit [31:0]   drops;
    int          unsent;
    string       frames;
    frame_record first;
    read_value(channel_address(0, FRAME_DROP_OFFSET), drops);
    unsent = 0;
    frames = "";
    for (int frame = restart_frame; 32 * frame + 32 < pulse_count; frame++) begin
      frame_record record;
      record = scoreboard.frame_of(0, frame, 0);
      if (record == null || !record.complete) begin
        scoreboard.fail($sformatf("bench: channel 0 frame %0d not completed by the dumps", frame));
        continue;
      end
      if (record.spectrum_seen || record.ray_seen) continue;
      unsent++;
      frames = {frames, $sformatf(" %0d", frame)};
    end
    $display("BENCH: channel 0 FRAME_DROP %0d before the restart and %0d at the end, frames without a packet:%s",
             drops_before, drops, frames);
    if (int'(drops - drops_before) != unsent) begin
      scoreboard.fail($sformatf("channel 0: %0d frames from frame %0d on left no packet (%s ), FRAME_DROP rose by %0d",
                                unsent, restart_frame, frames, drops - drops_before));
    end
    first = scoreboard.frame_of(0, restart_frame, 0);
    if (first != null && !first.spectrum_seen && !first.ray_seen && int'(drops - drops_before) < unsent) begin
      scoreboard.fail($sformatf("channel 0 frame %0d, the first after the restart, not sent and not in FRAME_DROP",
                                restart_frame));
    end
  endtask

  // A frame is held when its bank is still full at epoch 28 of the next frame, later than the
  // FFT takes to serve all four channels
  task automatic find_held_frame(output int held);
    bit [31:0] value;
    held = -1;
    for (int frame = 1; frame <= 8 && held < 0; frame++) begin
      wait_pulses(32 * frame + HOLD_EPOCH);
      wait_mid_epoch();
      read_value(channel_address(0, CHAN_STATUS_OFFSET), value);
      if (value[2 + (frame - 1) % 2]) held = frame - 1;
    end
  endtask

  // The stream stops before frame 0, so the frame 0 spectrum packets wait in slot 0 and a later frame
  // H stays in its bank. Channel 0 stops in frame H + 1 and starts again at frame H + 3, which fills
  // the other bank and completes before the stream moves.
  task automatic test_stall_restart();
    bit [31:0] value;
    bit [31:0] drops_before;
    bit [31:0] held_bank;
    int        held;
    int        pulse;
    longint    release_cycle;
    scoreboard.strict = 0;
    scoreboard.full = 1;
    standard_signals(320);
    start_up(61.09, 64);
    write_global(SPEC_SHIFT_ADDRESS, 32'd14);
    standard_channels(24'hFFFFFF, 8'h0);
    arm_all();
    epoch_spread = 8;
    epoch_gap_ps = 900000;
    stream_stall = 1;
    start_epochs();

    phase("Stream stopped until a frame of channel 0 is held");
    find_held_frame(held);
    if (held < 0) begin
      scoreboard.fail("bench: no frame of channel 0 held back by frame 8");
      held = 7;
    end
    restart_frame = held + 3;
    held_bank = 32'(1) << (2 + held % 2);
    $display("BENCH: channel 0 frame %0d held, restart at frame %0d", held, restart_frame);

    phase("Channel 0 stopped while the next frame fills the other bank");
    wait_mid_epoch();
    pulse = pulse_count;
    stop_channel(0);
    if (pulse_count != pulse) scoreboard.fail("bench: channel 0 stop written across an epoch flag");
    wait_pulses(pulse + 2);
    read_expect(channel_address(0, CHAN_STATUS_OFFSET), held_bank, held_bank | 32'h3, OKAY);
    read_value(channel_address(0, FRAME_DROP_OFFSET), drops_before);

    phase("Channel 0 armed in the frame before its restart");
    wait_pulses(32 * restart_frame - 24);
    wait_mid_epoch();
    arm_channel(0);
    read_expect(channel_address(0, CHAN_STATUS_OFFSET), 32'h2, 32'h3, OKAY);
    if (pulse_count >= 32 * restart_frame) scoreboard.fail("bench: channel 0 armed too late for its restart frame");

    // No epoch follows the first of the next frame, so that frame never writes its bank
    phase("Stream released after the restart frame is complete");
    wait_pulses(32 * restart_frame + 33);
    stop_epochs();
    wait_cycles(200);
    read_value(channel_address(0, CHAN_STATUS_OFFSET), value);
    $display("BENCH: channel 0 STATUS %h at the release", value);
    stream_stall = 0;
    ready_percent = 100;
    release_cycle = cycle;
    wait_cycles(DRAIN_CYCLES);
    $display("BENCH: last packet %0d cycles after the release", last_packet_cycle - release_cycle);
    sample_clock_on = 0;
    wait_cycles(200);
    scoreboard.finish(1);
    account_frames();
    check_restarted_frames(drops_before);
    if (scoreboard.spectrum_missing == 0) scoreboard.fail("bench: the stall dropped no spectrum packet");
    finish_run(0);
  endtask

  // ==========================================================================
  // Tests of one run
  // ==========================================================================
  // Bench state at the start of every test
  task automatic clear_state();
    cycle = 0;
    fabric_cycles = 0;
    sample_edges = 0;
    sample_edge_time = 0.0;
    axi_drive_delay = 0.5;
    view_on = 0;
    aresetn_moved = 0;
    off_edge_changes = 0;
    handshakes_aw = 0;
    handshakes_w = 0;
    handshakes_b = 0;
    handshakes_ar = 0;
    handshakes_r = 0;
    write_address_open = 0;
    write_data_open = 0;
    read_open = 0;
    held_bvalid = 0;
    held_rvalid = 0;
    writes_done = 0;
    reads_done = 0;
    addresses_accepted = 0;
    data_accepted = 0;
    reads_accepted = 0;
    register_outcomes = '{'{0, 0, 0}, '{0, 0, 0}};
    slverr_outcomes = 0;
    okay_outcomes = 0;
    core_resets = 0;
    core_releases = 0;
    core_release_cycle = 0;
    axi_resets = 0;
    scratch_value = 0;
    background_stop = 0;
    background_busy = 0;
    background_count = '{0, 0};
    background_slverr = 0;
    axi_idle();
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    sample_stretch_ps = 0;
    sample_clock_on = 0;
    sample_period_ps = 61090;
    epoch_auto = 0;
    epoch_length = 128;
    next_epoch_edge = 0;
    epoch_request = 0;
    epoch_block = 1;
    pulse_count = 0;
    last_pulse_edge = 0;
    last_pulse_cycle = 0;
    window_quiet_until = 0;
    window_hold = 0;
    segment_request = 0;
    mixing = 0;
    ready_percent = 100;
    stream_stall = 0;
    packet_words = {};
    packet_cycle = 0;
    last_packet_cycle = 0;
    previous_stalled = 0;
    previous_data = '0;
    previous_last = 0;
    packet_count = 0;
    spectrum_channel = 0;
    spectrum_starts = 0;
    ray_hold_armed = 0;
    ray_hold_seen = 0;
    ray_hold_channel = 0;
    ray_hold_frame = 0;
    spectrum_hold_armed = 0;
    spectrum_hold_frame = 0;
    spectrum_hold_words = 0;
    spectrum_hold_channel = -1;
    spectrum_hold_cycle = 0;
    waiting_spectra = 0;
    epoch_spread = 0;
    epoch_gap_ps = 0;
    gap_open = 0;
    gap_start = 0.0;
    pulse_exact = 0;
    response_delay_max = 2;
    axi_random_order = 1;
    axi_timeout = 400;
    noise_level = 256;
    code_phase_start = 0;
    signal_restart = 1;
    for (int port = 0; port < 2; port++) begin
      signals[port].enable = 0;
      signals[port].amplitude = 0;
      signal_phase[port] = '0;
      for (int index = 0; index < 4; index++) signal_doppler[port][index] = '0;
      signal_code[port] = new();
      signal_code[port].load(32'h62, 32'hF_FFFF, 32'h0);
    end
    for (int space = 0; space < 2; space++) begin
      for (int latency = 0; latency < 64; latency++) latency_seen[space][latency] = 0;
    end
    latency_noted = 1;
    short_epochs = {};
    short_lengths = {};
    commit_busy = 0;
    commit_epochs = {};
    globals = global_reset_setup();
    for (int channel = 0; channel < CHANNELS; channel++) channel_regs[channel] = channel_reset_setup();
    control_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    noise_state = 32'h2545_F491 ^ (seed * 32'h0001_0003 + 7);
  endtask

  // Between two tests every reset is held and the bench goes quiet. The next test
  // starts on a clk rising edge with the fabric clock in its phase at time zero.
  task automatic close_test();
    epoch_auto = 0;
    epoch_block = 1;
    epoch_request = 0;
    stream_stall = 0;
    ray_hold_armed = 0;
    spectrum_hold_armed = 0;
    stop_background();
    while (axi_requests.size() > 0 || axi_completed != axi_issued) @(negedge clk);
    wait_cycles(4);
    rst_n = 0;
    aresetn = 0;
    smp_rst_n = 0;
    sample_clock_on = 0;
    while (!sample_clock_parked) @(negedge clk);
    if (fabric_parity != fabric_start) shift_fabric_phase();
    wait_cycles(100);
    while (fabric_level != fabric_start[0] || fabric_skip || fabric_shift) @(negedge clk);

    // The stream sink draws its random number at this edge before the next test seeds the source
    #0;

    // Errors found after the end checks still count
    earlier_errors += scoreboard.errors;
    if (scoreboard.errors > test_errors) begin
      $display("BENCH: %0d errors after the end of test %s", scoreboard.errors - test_errors, test_name);
    end
    sample_clock_rewind = 1;
  endtask

  task automatic open_test(int index);
    test_name = test_list[index];
    clear_state();
    store = new();
    scoreboard = new(store);
    scoreboard.new_generation(globals);
    store.put(0, 8'h00);
    if (error_limit >= 0) scoreboard.print_limit = error_limit;
    test_ended = 0;
    test_errors = 0;
    if (index > 0) @(posedge clk);
    watchdog_ns = (test_name == "frame_wrap" || test_name == "long_stall") ? 4.0e6 : 3.0e6;
    watchdog_deadline = $realtime + 1.0 + watchdog_ns;
    if (test_list.size() > 1) $display("BENCH %0t: test %0d of %0d", $realtime, index + 1, test_list.size());
    $display("BENCH: test %s, seed %0d, clock %0.3f ns, %0d fingers", test_name, seed, clock_period, NUM_FINGERS);
  endtask

  task automatic run_test();
    case (test_name)
      "workload":      test_workload();
      "recenter":      test_recenter();
      "stall":         test_stall();
      "full_epoch":    test_full_epoch();
      "resets":        test_resets();
      "fifo_resets":   test_fifo_resets();
      "axi_resets":    test_axi_resets();
      "registers":     test_registers();
      "fabric":        test_fabric();
      "read_parity":   test_read_parity();
      "reg_resets":    test_reg_resets();
      "frame_wrap":    test_frame_wrap();
      "long_stall":    test_long_stall();
      "short_epochs":  test_short_epochs();
      "short_words":   test_short_words();
      "short_commit":  test_short_commit();
      "stall_restart": test_stall_restart();
      default: begin
        scoreboard.fail($sformatf("unknown test %s", test_name));
        finish_run(0);
      end
    endcase
    if (!test_ended) begin
      scoreboard.fail($sformatf("bench: test %s returned without its end checks", test_name));
      finish_run(0);
    end
    tests_ended++;
  endtask

  // One verdict over every test, and over the time between them
  task automatic end_run();
    int errors;
    errors = earlier_errors + scoreboard.errors;
    run_ended = 1;
    if (test_list.size() > 1) $display("BENCH: %0d tests,%s", test_list.size(), test_results);
    if (errors == 0 && failed_tests == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  // Each test moves the deadline on
  initial begin : watchdog
    #1;
    while ($realtime < watchdog_deadline) #(watchdog_deadline - $realtime + 0.001);
    $display("BENCH ERROR: watchdog at %0t in test %s, %0d pulses, %0d packets", $realtime, test_name, pulse_count,
             packet_count);
    $display("BENCH FAIL");
    $finish;
  end

  // A run that stops before its last test ends fails
  final begin
    if (!run_ended) begin
      $display("BENCH ERROR: the run stopped in test %s, %0d of %0d tests ended", test_name, tests_ended,
               test_list.size());
      $display("BENCH FAIL");
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    string tests;
    real   period_ns;
    int    first;

    // Ports and clocks
    rst_n = 1;
    aresetn = 1;
    smp_rst_n = 1;
    epoch_ms = 0;
    aclk_phase = 0;
    fabric_clk = 0;
    fabric_skip = 0;
    fabric_shift = 0;
    fabric_rose = 0;
    phase_delay = 1.0;
    m_axis_tready = 0;
    for (int index = 0; index < 1024; index++) begin
      cosine_table[index] = $rtoi($floor(256.0 * $cos(2.0 * 3.14159265358979 * index / 1024.0) + 0.5));
    end

    // Plusargs; +test= takes a list of tests separated by commas
    if (!$value$plusargs("test=%s", tests)) tests = "workload";
    first = 0;
    for (int index = 0; index <= tests.len(); index++) begin
      if (index == tests.len() || tests.getc(index) == ",") begin
        if (index > first) test_list.push_back(tests.substr(first, index - 1));
        first = index + 1;
      end
    end
    if (test_list.size() == 0) test_list.push_back(tests);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_stream = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    clock_period = period_ns;
    clock_low = real'(longint'(period_ns * 500.0 + 0.5)) / 1000.0;
    clock_high = period_ns - clock_low;
    if (!$value$plusargs("fabric=%d", fabric_parity)) fabric_parity = seed & 1;
    fabric_start = fabric_parity;
    fabric_level = fabric_parity[0];

    // A reset below the minimum length only serves to show that a check can fail
    if (!$value$plusargs("reset_ns=%f", reset_length)) reset_length = 300.0;
    if (!$value$plusargs("errors=%d", error_limit)) error_limit = -1;

    test_results = "";
    tests_ended = 0;
    earlier_errors = 0;
    failed_tests = 0;
    for (int index = 0; index < test_list.size(); index++) begin
      if (index > 0) close_test();
      open_test(index);
      if (index == 0 && self_test() != 0) scoreboard.fail("reference model self-test");
      run_test();
    end
    end_run();
  end

endmodule
