// ============================================================================
// mrc_doppler.sv : model Doppler, comb offset and finger carrier words
// ============================================================================
module mrc_doppler
  import mrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Epoch events
  input  logic                   start,
  input  logic                   update,
  input  logic                   active,

  // Configuration
  input  logic                   commit,
  input  logic [3:0][47:0]       doppler_shadow,
  input  logic [23:0]            comb_step,
  input  logic [6:0]             offset_limit,

  // Recenter command
  input  logic                   recenter_valid,
  input  logic [4:0]             recenter_steps,

  // Epoch state
  output logic                   starting,
  output logic                   take,
  output logic                   commit_pending,
  output logic [31:0]            model_word,
  output logic [7:0]             offset,

  // Carrier word buses
  output logic                   word_valid,
  output logic [FINGER_BITS-1:0] word_index,
  output logic [31:0]            word,
  output logic                   second_valid,
  output logic [FINGER_BITS-1:0] second_index,
  output logic [31:0]            second_word,

  // Test
  input  logic                   scan_en
);

  // Sequencer steps, radix-4 product digits first, then the model word
  localparam int PRODUCT_STEPS = 5;
  localparam int WORD_FIRST    = 10;
  localparam int WORD_LAST     = WORD_FIRST + NUM_FINGERS - 1;
  localparam int CENTRE        = NUM_FINGERS / 2;

  logic             take_clk;
  logic             difference_load;
  logic             difference_clk;
  logic [2:0][47:0] state;
  logic [47:0]      third_difference;
  logic             commit_request;
  logic             updating;
  logic [23:0]      step_size;
  logic [6:0]       limit;
  logic [6:0]       limit_next;
  logic signed [7:0] pending;
  logic signed [7:0] pending_base;
  logic signed [8:0] pending_sum;
  logic signed [7:0] pending_next;
  logic signed [8:0] offset_sum;
  logic signed [8:0] limit_signed;
  logic signed [7:0] offset_next;
  logic [23:0]       step_previous;
  logic              sequence_begin;
  logic signed [8:0] multiplier;
  logic [10:0]       multiplier_bits;
  logic [1:0]        unit_begin;
  logic [1:0]        running;
  logic [1:0][4:0]   step;
  logic [1:0][31:0]  accumulator;
  logic [1:0]        word_phase;

  // Epoch events, decided at the flag and applied one cycle later
  assign commit_pending = commit_request | commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting <= 1'b0;
      updating <= 1'b0;
      take     <= 1'b0;
    end else begin
      starting <= start;
      updating <= update;
      take     <= start | (update & commit_request);
    end
  end

  // A commit that arrives with the flag waits for the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
    end else if (commit) begin
      commit_request <= 1'b1;
    end else if (start | update) begin
      commit_request <= 1'b0;
    end
  end

  // Forward differences
  assign difference_load = take | updating;

  mrc_clk_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_load),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (take) begin
      state <= doppler_shadow[2:0];
    end else begin
      state[0] <= state[0] + state[1];
      state[1] <= state[1] + state[2];
      state[2] <= state[2] + third_difference;
    end
  end

  // Step size of the previous epoch, for its words still being sent
  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_previous <= 24'd0;
    end else begin
      step_previous <= step_size;
    end
  end

  assign model_word = state[0][47:16];

  // Third difference and start registers
  mrc_clk_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      third_difference <= 48'd0;
      step_size        <= 24'd0;
      limit            <= 7'd0;
    end else begin
      third_difference <= doppler_shadow[3];
      step_size        <= comb_step;
      limit            <= offset_limit;
    end
  end

  // Pending recenter steps, saturated, a command with the flag included
  assign pending_base = (starting | updating) ? 8'sd0 : pending;
  assign pending_sum  = 9'(pending_base) + 9'(signed'(recenter_steps));

  always_comb begin
    if (pending_sum > 9'sd127) begin
      pending_next = 8'sd127;
    end else if (pending_sum < -9'sd128) begin
      pending_next = -8'sd128;
    end else begin
      pending_next = pending_sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 8'sd0;
    end else if (active & recenter_valid) begin
      pending <= pending_next;
    end else if (starting | updating) begin
      pending <= 8'sd0;
    end
  end

  // Offset for the new epoch, clamped
  assign limit_signed = signed'({2'b00, limit_next});
  assign limit_next   = take ? offset_limit : limit;
  assign offset_sum   = 9'(signed'(offset)) + 9'(pending);

  always_comb begin
    if (offset_sum > limit_signed) begin
      offset_next = limit_signed[7:0];
    end else if (offset_sum < -limit_signed) begin
      offset_next = 8'(-limit_signed);
    end else begin
      offset_next = offset_sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 8'd0;
    end else if (starting) begin
      offset <= 8'd0;
    end else if (updating) begin
      offset <= offset_next;
    end
  end

  // Word sequencers. An epoch of one or two samples ends while its words are
  // still being made, so the next epoch takes the second unit. Each unit reads
  // the offset and the model word by step 5, before the next epoch can change
  // them (at least 7 cycles after its own start).
  assign sequence_begin = starting | updating;
  assign unit_begin[0]  = sequence_begin & ~running[0];
  assign unit_begin[1]  = sequence_begin & running[0];

  // Multiplier (offset - N/2), with a zero below for the radix-4 digits
  assign multiplier      = 9'(signed'(offset)) - 9'(CENTRE);
  assign multiplier_bits = {multiplier[8], multiplier, 1'b0};

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    logic [2:0]  digit;
    logic        digit_one;
    logic        digit_two;
    logic        digit_negative;
    logic [23:0] increment;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic        negate;
    logic        accumulator_clk;
    logic        unit_running;
    logic [4:0]  unit_step;
    logic [31:0] unit_accumulator;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_running <= 1'b0;
        unit_step    <= 5'd0;
      end else if (unit_begin[unit]) begin
        unit_running <= 1'b1;
        unit_step    <= 5'd0;
      end else if (unit_running) begin
        unit_running <= (unit_step != 5'(WORD_LAST));
        unit_step    <= unit_step + 5'd1;
      end
    end

    // Booth digit of this step, most significant first
    always_comb begin
      case (unit_step[2:0])
        3'd0:    digit = multiplier_bits[10:8];
        3'd1:    digit = multiplier_bits[8:6];
        3'd2:    digit = multiplier_bits[6:4];
        3'd3:    digit = multiplier_bits[4:2];
        default: digit = multiplier_bits[2:0];
      endcase
    end

    assign digit_one      = digit[1] ^ digit[0];
    assign digit_two      = (digit == 3'b100) | (digit == 3'b011);
    assign digit_negative = digit[2] & ~(digit[1] & digit[0]);

    // The first unit's words use the step size of its own epoch
    if (unit == 0) begin : g_previous
      assign increment = running[1] ? step_previous : step_size;
    end else begin : g_current
      assign increment = step_size;
    end

    // Product (offset - N/2) x step, then the model word, then one step a finger
    always_comb begin
      operand_a = unit_accumulator;
      operand_b = {8'd0, increment};
      negate    = 1'b0;
      if (unit_step < 5'(PRODUCT_STEPS)) begin
        operand_a = (unit_step == 5'd0) ? 32'd0 : {unit_accumulator[29:0], 2'b00};
        operand_b = digit_two ? {7'd0, increment, 1'b0} : (digit_one ? {8'd0, increment} : 32'd0);
        negate    = digit_negative;
      end else if (unit_step == 5'(PRODUCT_STEPS)) begin
        operand_b = model_word;
      end else if (unit_step < 5'(WORD_FIRST)) begin
        operand_b = 32'd0;
      end
    end

    mrc_clk_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (unit_running),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_accumulator <= 32'd0;
      end else begin
        unit_accumulator <= operand_a + (operand_b ^ {32{negate}}) + 32'(negate);
      end
    end

    assign running[unit]     = unit_running;
    assign step[unit]        = unit_step;
    assign accumulator[unit] = unit_accumulator;
    assign word_phase[unit]  = unit_running & (unit_step >= 5'(WORD_FIRST));
  end

  // Word buses, finger k in step WORD_FIRST + k. The second bus carries the
  // second unit's word when both units send, which only low fingers receive.
  assign word_valid   = word_phase[0] | word_phase[1];
  assign word_index   = word_phase[0] ? FINGER_BITS'(step[0] - 5'(WORD_FIRST)) : FINGER_BITS'(step[1] - 5'(WORD_FIRST));
  assign word         = word_phase[0] ? accumulator[0] : accumulator[1];
  assign second_valid = word_phase[0] & word_phase[1];
  assign second_index = FINGER_BITS'(step[1] - 5'(WORD_FIRST));
  assign second_word  = accumulator[1];

endmodule
