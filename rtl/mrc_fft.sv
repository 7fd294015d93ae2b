// ============================================================================
// mrc_fft.sv : shared 32-point FFT with bin power
// ============================================================================
module mrc_fft
  import mrc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Partition buffer ports
  output logic [3:0]       buf_rd,
  output logic [3:0][8:0]  buf_addr,
  input  logic [3:0]       buf_rvalid,
  input  logic [3:0][31:0] buf_rdata,
  input  logic [3:0]       buf_full,

  // Settings and frame in progress
  input  logic [15:0]      frame_now,
  input  logic [5:0]       spec_shift,
  input  logic [3:0][3:0]  slot_busy,

  // Frame memory writes
  output logic             store_write,
  output logic [1:0]       store_channel,
  output logic [8:0]       store_addr,
  output logic [63:0]      store_data,

  // Completed frames
  output logic             done_valid,
  input  logic             done_ready,
  output logic [1:0]       done_channel,
  output logic [15:0]      done_frame,
  output logic [31:0]      frame_count
);

  localparam int          LAST_FINGER = NUM_FINGERS - 1;
  localparam int          BUBBLE      = 3;
  localparam logic [1:0]  IDLE        = 2'd0;
  localparam logic [1:0]  LOAD        = 2'd1;
  localparam logic [1:0]  BUTTERFLY   = 2'd2;
  localparam logic [1:0]  POWER       = 2'd3;

  // Twiddle table
  function automatic logic [31:0] twiddle(input logic [3:0] index);
    case (index)
      4'd0:    twiddle = {16'sd16384,  16'sd0};
      4'd1:    twiddle = {16'sd16069,  -16'sd3196};
      4'd2:    twiddle = {16'sd15137,  -16'sd6270};
      4'd3:    twiddle = {16'sd13623,  -16'sd9102};
      4'd4:    twiddle = {16'sd11585,  -16'sd11585};
      4'd5:    twiddle = {16'sd9102,   -16'sd13623};
      4'd6:    twiddle = {16'sd6270,   -16'sd15137};
      4'd7:    twiddle = {16'sd3196,   -16'sd16069};
      4'd8:    twiddle = {16'sd0,      -16'sd16384};
      4'd9:    twiddle = {-16'sd3196,  -16'sd16069};
      4'd10:   twiddle = {-16'sd6270,  -16'sd15137};
      4'd11:   twiddle = {-16'sd9102,  -16'sd13623};
      4'd12:   twiddle = {-16'sd11585, -16'sd11585};
      4'd13:   twiddle = {-16'sd13623, -16'sd9102};
      4'd14:   twiddle = {-16'sd15137, -16'sd6270};
      default: twiddle = {-16'sd16069, -16'sd3196};
    endcase
  endfunction

  function automatic logic [4:0] bit_reverse(input logic [4:0] value);
    bit_reverse = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // --------------------------------------------------------------------------
  // Partition boundary registers
  // --------------------------------------------------------------------------
  logic [3:0]       full_seen;
  logic [3:0]       full_before;
  logic [3:0]       return_valid;
  logic [3:0][31:0] return_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      full_seen    <= 4'd0;
      full_before  <= 4'd0;
      return_valid <= 4'd0;
    end else begin
      full_seen    <= buf_full;
      full_before  <= full_seen;
      return_valid <= buf_rvalid;
    end

  always_ff @(posedge clk)
    return_data <= buf_rdata;

  // --------------------------------------------------------------------------
  // Frame index of each full bank
  // --------------------------------------------------------------------------
  logic [3:0][15:0] pending_frame;
  logic [3:0]       held;
  logic             select_found;
  logic [1:0]       select_channel;
  logic             select_take;
  logic [1:0]       last_served;
  logic [3:0]       frame_arrived;

  assign frame_arrived = full_seen & ~full_before;

  // Each rise of buf_full is one complete frame, which ended at the frame
  // flag before the frame in progress. The partition reads its banks in the
  // order they filled, so the indices queue in that order.
  for (genvar channel = 0; channel < 4; channel++) begin : g_pending
    logic             queue_take;
    logic             queue_load;
    logic             queue_clk;
    logic [1:0]       stored;
    logic [1:0][15:0] queue;

    assign queue_take             = select_take && select_channel == 2'(channel);
    assign queue_load             = frame_arrived[channel] || queue_take;
    assign pending_frame[channel] = queue[0];
    assign held[channel]          = slot_busy[channel][queue[0][1:0]];

    mrc_clk_gate u_gate (
      .clk         (clk),
      .enable      (queue_load),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n)
      if (!rst_n) begin
        stored <= 2'b00;
        queue  <= '0;
      end else if (queue_take) begin
        stored   <= {1'b0, stored[1]};
        queue[0] <= queue[1];
      end else begin
        stored            <= {stored[0], 1'b1};
        queue[stored[0]]  <= frame_now - 16'd1;
      end
  end

  // Round robin after the last channel served
  always_comb begin
    select_found   = 1'b0;
    select_channel = 2'd0;
    for (int step = 4; step >= 1; step--)
      if (full_seen[2'(last_served + 2'(step))] && full_before[2'(last_served + 2'(step))]
          && !held[2'(last_served + 2'(step))]) begin
        select_found   = 1'b1;
        select_channel = 2'(last_served + 2'(step));
      end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic [1:0]  state;
  logic [1:0]  current_channel;
  logic [3:0]  current_finger;
  logic [15:0] current_frame;
  logic [2:0]  stage;
  logic [4:0]  butterfly;
  logic [5:0]  power_index;
  logic        load_active;
  logic [1:0]  load_channel;
  logic [3:0]  load_finger;
  logic [15:0] load_frame;
  logic [5:0]  load_issued;
  logic [5:0]  load_received;
  logic        current_last;
  logic        stage_done;
  logic        enter_power;
  logic        load_done;
  logic        power_done;
  logic        issue_butterfly;
  logic        issue_power;
  logic        issue_load;
  logic        receive_load;
  logic [31:0] load_word;
  logic        start_transform;
  logic        select_load;

  assign current_last    = (current_finger == 4'(LAST_FINGER));
  assign stage_done      = (butterfly == 5'(16 + BUBBLE - 1));
  assign enter_power     = (state == BUTTERFLY) && (stage == 3'd4) && (butterfly == 5'd15)
                           && !(current_last && done_valid);
  assign load_done       = !load_active || (load_received == 6'd32);
  assign power_done      = (power_index == 6'd32);
  assign issue_butterfly = (state == BUTTERFLY) && !butterfly[4] && !(butterfly == 5'd15 && stage == 3'd4 && !enter_power);
  assign issue_power     = (state == POWER) && !power_done;
  assign issue_load      = load_active && (state == LOAD || state == POWER) && !load_issued[5];
  assign receive_load    = load_active && return_valid[load_channel];
  assign load_word       = return_data[load_channel];
  assign select_take     = select_found
                           && ((state == IDLE) || (enter_power && current_last));
  assign start_transform = ((state == LOAD) && (load_received == 6'd32))
                           || ((state == POWER) && power_done && load_done && load_active);
  assign select_load     = ((state == IDLE) && select_found)
                           || (enter_power && (!current_last || select_found));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= IDLE;
      stage         <= 3'd0;
      butterfly     <= 5'd0;
      power_index   <= 6'd0;
      load_active   <= 1'b0;
      load_issued   <= 6'd0;
      load_received <= 6'd0;
      last_served   <= 2'd3;
    end else begin
      // Load counters
      if (issue_load)
        load_issued <= load_issued + 6'd1;
      if (receive_load)
        load_received <= load_received + 6'd1;

      case (state)
        IDLE: begin
          if (select_found) begin
            state         <= LOAD;
            load_active   <= 1'b1;
            load_issued   <= 6'd0;
            load_received <= 6'd0;
            last_served   <= select_channel;
          end
        end

        LOAD: begin
          if (load_received == 6'd32) begin
            state       <= BUTTERFLY;
            load_active <= 1'b0;
            stage       <= 3'd0;
            butterfly   <= 5'd0;
          end
        end

        BUTTERFLY: begin
          if (enter_power) begin
            state         <= POWER;
            power_index   <= 6'd0;
            load_issued   <= 6'd0;
            load_received <= 6'd0;
            if (!current_last) begin
              load_active <= 1'b1;
            end else if (select_found) begin
              load_active <= 1'b1;
              last_served <= select_channel;
            end else begin
              load_active <= 1'b0;
            end
          end else if (stage_done) begin
            stage     <= stage + 3'd1;
            butterfly <= 5'd0;
          end else if (!(stage == 3'd4 && butterfly == 5'd15)) begin
            butterfly <= butterfly + 5'd1;
          end
        end

        default: begin
          if (!power_done)
            power_index <= power_index + 6'd1;
          if (power_done && load_done) begin
            if (load_active) begin
              state       <= BUTTERFLY;
              load_active <= 1'b0;
              stage       <= 3'd0;
              butterfly   <= 5'd0;
            end else begin
              state <= IDLE;
            end
          end
        end
      endcase
    end

  // Next finger to load
  logic select_clk;

  mrc_clk_gate u_gate_select (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n)
    if (!rst_n) begin
      load_channel <= 2'd0;
      load_finger  <= 4'd0;
      load_frame   <= 16'd0;
    end else if (enter_power && !current_last) begin
      load_channel <= current_channel;
      load_finger  <= current_finger + 4'd1;
      load_frame   <= current_frame;
    end else begin
      load_channel <= select_channel;
      load_finger  <= 4'd0;
      load_frame   <= pending_frame[select_channel];
    end

  // Finger under transform
  logic transform_clk;

  mrc_clk_gate u_gate_transform (
    .clk         (clk),
    .enable      (start_transform),
    .test_enable (scan_en),
    .gated_clk   (transform_clk)
  );

  always_ff @(posedge transform_clk or negedge rst_n)
    if (!rst_n) begin
      current_channel <= 2'd0;
      current_finger  <= 4'd0;
      current_frame   <= 16'd0;
    end else begin
      current_channel <= load_channel;
      current_finger  <= load_finger;
      current_frame   <= load_frame;
    end

  // Buffer read requests, held per partition
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      buf_rd   <= 4'd0;
      buf_addr <= '0;
    end else
      for (int channel = 0; channel < 4; channel++) begin
        buf_rd[channel] <= issue_load && (load_channel == 2'(channel));
        if (issue_load && load_channel == 2'(channel))
          buf_addr[channel] <= {load_finger, bit_reverse(load_issued[4:0])};
      end

  // --------------------------------------------------------------------------
  // Working memory, two banks split by index parity
  // --------------------------------------------------------------------------
  // Indices that differ in one bit have opposite parity, so every butterfly
  // reads and writes one word in each bank.
  logic [15:0][45:0] bank_zero;
  logic [15:0][45:0] bank_one;
  logic [4:0]        index_top;
  logic [4:0]        index_bottom;
  logic [3:0]        twiddle_index;
  logic              top_parity;
  logic [3:0]        read_addr_zero;
  logic [3:0]        read_addr_one;
  logic [45:0]       read_zero;
  logic [45:0]       read_one;

  always_comb begin
    case (stage)
      3'd0: begin
        index_top     = {butterfly[3:0], 1'b0};
        twiddle_index = 4'd0;
      end
      3'd1: begin
        index_top     = {butterfly[3:1], 1'b0, butterfly[0]};
        twiddle_index = {butterfly[0], 3'd0};
      end
      3'd2: begin
        index_top     = {butterfly[3:2], 1'b0, butterfly[1:0]};
        twiddle_index = {butterfly[1:0], 2'd0};
      end
      3'd3: begin
        index_top     = {butterfly[3], 1'b0, butterfly[2:0]};
        twiddle_index = {butterfly[2:0], 1'b0};
      end
      default: begin
        index_top     = {1'b0, butterfly[3:0]};
        twiddle_index = butterfly[3:0];
      end
    endcase
    index_bottom = index_top | (5'd1 << stage);
  end

  // In power mode only the power index is read, as the lower operand
  always_comb begin
    if (state == POWER) begin
      top_parity     = ~^power_index[4:0];
      read_addr_zero = power_index[4:1];
      read_addr_one  = power_index[4:1];
    end else begin
      top_parity     = ^index_top;
      read_addr_zero = top_parity ? index_bottom[4:1] : index_top[4:1];
      read_addr_one  = top_parity ? index_top[4:1] : index_bottom[4:1];
    end
  end

  assign read_zero = bank_zero[read_addr_zero];
  assign read_one  = bank_one[read_addr_one];

  // --------------------------------------------------------------------------
  // Pipeline stage 0: operands
  // --------------------------------------------------------------------------
  logic               op_valid;
  logic               op_power;
  logic [4:0]         op_index;
  logic               op_parity;
  logic [3:0]         op_addr_top;
  logic [3:0]         op_addr_bottom;
  logic [45:0]        op_upper;
  logic [45:0]        op_lower;
  logic signed [15:0] op_weight_a;
  logic signed [15:0] op_weight_b;
  logic signed [15:0] op_weight_c;
  logic signed [15:0] op_weight_d;
  logic [45:0]        lower_word;
  logic [31:0]        twiddle_pair;
  logic               op_load;
  logic               op_clk;

  assign lower_word   = top_parity ? read_zero : read_one;
  assign twiddle_pair = twiddle(twiddle_index);
  assign op_load      = issue_butterfly || issue_power;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_power <= 1'b0;
    end else begin
      op_valid <= op_load;
      op_power <= issue_power;
    end

  mrc_clk_gate u_gate_op (
    .clk         (clk),
    .enable      (op_load),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_index       <= power_index[4:0];
    op_parity      <= top_parity;
    op_addr_top    <= index_top[4:1];
    op_addr_bottom <= index_bottom[4:1];
    op_upper       <= top_parity ? read_one : read_zero;
    op_lower       <= lower_word;
    if (state == POWER) begin
      op_weight_a <= {{5{lower_word[22]}}, lower_word[22:12]};
      op_weight_b <= {{5{lower_word[45]}}, lower_word[45:35]};
      op_weight_c <= {4'd0, lower_word[11:0]};
      op_weight_d <= {4'd0, lower_word[34:23]};
    end else begin
      op_weight_a <= twiddle_pair[31:16];
      op_weight_b <= twiddle_pair[15:0];
      op_weight_c <= twiddle_pair[15:0];
      op_weight_d <= twiddle_pair[31:16];
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline stage 1: partial products, 12 by 16 bits
  // --------------------------------------------------------------------------
  // Products A and C take the real part, B and D the imaginary part. The
  // butterfly uses A - B and C + D, and the power uses A + B and C + D.
  logic signed [10:0] real_high;
  logic signed [12:0] real_low;
  logic signed [10:0] imag_high;
  logic signed [12:0] imag_low;
  logic signed [26:0] part_a_high;
  logic signed [28:0] part_a_low;
  logic signed [26:0] part_b_high;
  logic signed [28:0] part_b_low;
  logic signed [26:0] part_c_high;
  logic signed [28:0] part_c_low;
  logic signed [26:0] part_d_high;
  logic signed [28:0] part_d_low;
  logic               part_valid;
  logic               part_power;
  logic [4:0]         part_index;
  logic               part_parity;
  logic [3:0]         part_addr_top;
  logic [3:0]         part_addr_bottom;
  logic [45:0]        part_upper;
  logic               part_clk;

  assign real_high = op_lower[22:12];
  assign real_low  = {1'b0, op_lower[11:0]};
  assign imag_high = op_lower[45:35];
  assign imag_low  = {1'b0, op_lower[34:23]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_power <= 1'b0;
    end else begin
      part_valid <= op_valid;
      part_power <= op_power;
    end

  mrc_clk_gate u_gate_part (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_a_high      <= real_high * op_weight_a;
    part_a_low       <= real_low * op_weight_a;
    part_b_high      <= imag_high * op_weight_b;
    part_b_low       <= imag_low * op_weight_b;
    part_c_high      <= real_high * op_weight_c;
    part_c_low       <= real_low * op_weight_c;
    part_d_high      <= imag_high * op_weight_d;
    part_d_low       <= imag_low * op_weight_d;
    part_index       <= op_index;
    part_parity      <= op_parity;
    part_addr_top    <= op_addr_top;
    part_addr_bottom <= op_addr_bottom;
    part_upper       <= op_upper;
  end

  // --------------------------------------------------------------------------
  // Pipeline stage 2: sums of whole products
  // --------------------------------------------------------------------------
  logic signed [38:0] product_a;
  logic signed [38:0] product_b;
  logic signed [38:0] product_c;
  logic signed [38:0] product_d;
  logic signed [39:0] sum_first;
  logic signed [39:0] sum_second;
  logic               sum_valid;
  logic               sum_power;
  logic [4:0]         sum_index;
  logic               sum_parity;
  logic [3:0]         sum_addr_top;
  logic [3:0]         sum_addr_bottom;
  logic [45:0]        sum_upper;
  logic               sum_clk;

  assign product_a = (39'(part_a_high) <<< 12) + 39'(part_a_low);
  assign product_b = (39'(part_b_high) <<< 12) + 39'(part_b_low);
  assign product_c = (39'(part_c_high) <<< 12) + 39'(part_c_low);
  assign product_d = (39'(part_d_high) <<< 12) + 39'(part_d_low);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_power <= 1'b0;
    end else begin
      sum_valid <= part_valid;
      sum_power <= part_power;
    end

  mrc_clk_gate u_gate_sum (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (part_power)
      sum_first <= 40'(product_a) + 40'(product_b);
    else
      sum_first <= 40'(product_a) - 40'(product_b);
    sum_second      <= 40'(product_c) + 40'(product_d);
    sum_index       <= part_index;
    sum_parity      <= part_parity;
    sum_addr_top    <= part_addr_top;
    sum_addr_bottom <= part_addr_bottom;
    sum_upper       <= part_upper;
  end

  // --------------------------------------------------------------------------
  // Pipeline stage 3: butterfly write-back, or bin power
  // --------------------------------------------------------------------------
  logic [22:0] rotated_real;
  logic [22:0] rotated_imag;
  logic [45:0] result_top;
  logic [45:0] result_bottom;
  logic        write_butterfly;
  logic [45:0] power_sum;
  logic        power_valid;
  logic [4:0]  power_bin;
  logic        power_load;
  logic        power_clk;

  assign rotated_real    = sum_first[36:14];
  assign rotated_imag    = sum_second[36:14];
  assign result_top      = {sum_upper[45:23] + rotated_imag, sum_upper[22:0] + rotated_real};
  assign result_bottom   = {sum_upper[45:23] - rotated_imag, sum_upper[22:0] - rotated_real};
  assign write_butterfly = sum_valid && !sum_power;
  assign power_load      = sum_valid && sum_power;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      power_valid <= 1'b0;
    else
      power_valid <= power_load;

  mrc_clk_gate u_gate_power (
    .clk         (clk),
    .enable      (power_load),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power_sum <= 46'((47'(sum_first) <<< 12) + 47'(sum_second));
    power_bin <= sum_index;
  end

  // Bank writes: butterfly results and buffer loads never meet
  logic [4:0]  load_index;
  logic [45:0] load_value;
  logic        load_zero;
  logic        load_one;
  logic [3:0]  write_addr_zero;
  logic [3:0]  write_addr_one;
  logic [45:0] write_zero;
  logic [45:0] write_one;

  assign load_index      = load_received[4:0];
  assign load_value      = {{7{load_word[31]}}, load_word[31:16], {7{load_word[15]}}, load_word[15:0]};
  assign load_zero       = receive_load && !(^load_index);
  assign load_one        = receive_load && (^load_index);
  assign write_addr_zero = write_butterfly ? (sum_parity ? sum_addr_bottom : sum_addr_top) : load_index[4:1];
  assign write_addr_one  = write_butterfly ? (sum_parity ? sum_addr_top : sum_addr_bottom) : load_index[4:1];
  assign write_zero      = write_butterfly ? (sum_parity ? result_bottom : result_top) : load_value;
  assign write_one       = write_butterfly ? (sum_parity ? result_top : result_bottom) : load_value;

  // One gate per word
  for (genvar word = 0; word < 16; word++) begin : g_word
    logic        zero_enable;
    logic        one_enable;
    logic        zero_clk;
    logic        one_clk;
    logic [45:0] zero_word;
    logic [45:0] one_word;

    assign zero_enable     = (write_butterfly || load_zero) && (write_addr_zero == 4'(word));
    assign one_enable      = (write_butterfly || load_one) && (write_addr_one == 4'(word));
    assign bank_zero[word] = zero_word;
    assign bank_one[word]  = one_word;

    mrc_clk_gate u_gate_zero (
      .clk         (clk),
      .enable      (zero_enable),
      .test_enable (scan_en),
      .gated_clk   (zero_clk)
    );

    mrc_clk_gate u_gate_one (
      .clk         (clk),
      .enable      (one_enable),
      .test_enable (scan_en),
      .gated_clk   (one_clk)
    );

    always_ff @(posedge zero_clk)
      zero_word <= write_zero;

    always_ff @(posedge one_clk)
      one_word <= write_one;
  end

  // --------------------------------------------------------------------------
  // Pipeline stage 4: bin scaling and saturation
  // --------------------------------------------------------------------------
  logic [45:0] shifted_power;
  logic [15:0] bin_value;
  logic        bin_valid;
  logic [4:0]  bin_index;
  logic        bin_clk;

  assign shifted_power = power_sum >> spec_shift;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bin_valid <= 1'b0;
    else
      bin_valid <= power_valid;

  mrc_clk_gate u_gate_bin (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bin_value <= (|shifted_power[45:16]) ? 16'hFFFF : shifted_power[15:0];
    bin_index <= power_bin;
  end

  // --------------------------------------------------------------------------
  // Frame memory words and completion
  // --------------------------------------------------------------------------
  // Index i holds bin (i + 16) mod 32, so word (i div 4) xor 4.
  logic [1:0]       power_channel;
  logic [3:0]       power_finger;
  logic [15:0]      power_frame;
  logic             power_last;
  logic [2:0][15:0] word_low;
  logic             word_complete;
  logic             frame_complete;
  logic             finger_clk;
  logic             store_clk;
  logic             done_clk;

  mrc_clk_gate u_gate_finger (
    .clk         (clk),
    .enable      (enter_power),
    .test_enable (scan_en),
    .gated_clk   (finger_clk)
  );

  always_ff @(posedge finger_clk or negedge rst_n)
    if (!rst_n) begin
      power_channel <= 2'd0;
      power_finger  <= 4'd0;
      power_frame   <= 16'd0;
      power_last    <= 1'b0;
    end else begin
      power_channel <= current_channel;
      power_finger  <= current_finger;
      power_frame   <= current_frame;
      power_last    <= current_last;
    end

  assign word_complete  = bin_valid && (bin_index[1:0] == 2'd3);
  assign frame_complete = word_complete && power_last && (bin_index[4:2] == 3'd7);

  // Low bins of a word, one gate per bin
  for (genvar lane = 0; lane < 3; lane++) begin : g_word_low
    logic        lane_clk;
    logic [15:0] bin;

    assign word_low[lane] = bin;

    mrc_clk_gate u_gate (
      .clk         (clk),
      .enable      (bin_valid && (bin_index[1:0] == 2'(lane))),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk)
      bin <= bin_value;
  end

  // Frame memory write
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      store_write <= 1'b0;
    else
      store_write <= word_complete;

  mrc_clk_gate u_gate_store (
    .clk         (clk),
    .enable      (word_complete),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n)
    if (!rst_n) begin
      store_channel <= 2'd0;
      store_addr    <= 9'd0;
    end else begin
      store_channel <= power_channel;
      store_addr    <= {power_frame[1:0], power_finger, bin_index[4:2] ^ 3'b100};
    end

  always_ff @(posedge store_clk)
    store_data <= {bin_value, word_low};

  // Completion
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      done_valid <= 1'b0;
    else if (frame_complete)
      done_valid <= 1'b1;
    else if (done_ready)
      done_valid <= 1'b0;

  mrc_clk_gate u_gate_done (
    .clk         (clk),
    .enable      (frame_complete),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n)
    if (!rst_n) begin
      done_channel <= 2'd0;
      done_frame   <= 16'd0;
      frame_count  <= 32'd0;
    end else begin
      done_channel <= power_channel;
      done_frame   <= power_frame;
      frame_count  <= frame_count + 32'd1;
    end

endmodule
