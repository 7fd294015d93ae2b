// ============================================================================
// mrc_finger.sv : correlator finger with carrier NCO and six sums
// ============================================================================
module mrc_finger
  import mrc_pkg::*;
#(
  parameter int INDEX      = 0,
  parameter int SHORT_BITS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Sample token from the previous stage
  input  logic                   in_accumulate,
  input  logic                   in_start,
  input  logic                   in_capture,
  input  logic                   in_record,
  input  logic                   in_short,
  input  logic [3:0]             in_sample,
  input  logic [2:0]             in_chips,

  // Sample token to the next finger
  output logic                   out_accumulate,
  output logic                   out_start,
  output logic                   out_capture,
  output logic                   out_record,
  output logic                   out_short,
  output logic [3:0]             out_sample,
  output logic [2:0]             out_chips,

  // Carrier word buses
  input  logic                   word_valid,
  input  logic [FINGER_BITS-1:0] word_index,
  input  logic [31:0]            word,
  input  logic                   second_valid,
  input  logic [FINGER_BITS-1:0] second_index,
  input  logic [31:0]            second_word,

  // Dump record chain
  input  logic                   shift,
  input  logic [3*SUM_BITS-1:0]  chain_in,
  output logic [3*SUM_BITS-1:0]  chain_out,

  // Prompt sums of the ended epoch
  output logic                   prompt_valid,
  output logic [2*SUM_BITS-1:0]  prompt_sums,
  output logic                   short_valid,
  output logic [2*SHORT_BITS-1:0] short_sums,

  // Carrier word in force
  output logic [31:0]            carrier_word,

  // Test
  input  logic                   scan_en
);

  logic                          token_accumulate;
  logic                          token_start;
  logic                          token_capture;
  logic                          token_record;
  logic                          token_short;
  logic [3:0]                    token_sample;
  logic [2:0]                    token_chips;
  logic                          word_load;
  logic                          second_load;
  logic [31:0]                   word_next;
  logic                          word_clk;
  logic                          accumulate_clk;
  logic [31:0]                   phase;
  logic [31:0]                   phase_base;
  logic [2:0]                    octant;
  logic signed [2:0]             level_i;
  logic signed [2:0]             level_q;
  logic signed [2:0]             cosine;
  logic signed [2:0]             sine;
  logic signed [4:0]             wiped_i_next;
  logic signed [4:0]             wiped_q_next;
  logic signed [4:0]             wiped_i;
  logic signed [4:0]             wiped_q;
  logic [2:0]                    chips;
  logic                          restart;
  logic                          running;
  logic [2:0]                    step;
  logic [5:0][SUM_BITS-1:0]      sums;
  logic [SUM_BITS-1:0]           stored;
  logic signed [4:0]             term;
  logic                          negate;
  logic [SUM_BITS-1:0]           base;
  logic [SUM_BITS-1:0]           sum_next;
  logic                          record_load;
  logic                          record_clk;
  logic [3*SUM_BITS-1:0]         record_a;
  logic [3*SUM_BITS-1:0]         record_b;

  // Token stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_accumulate <= 1'b0;
      token_start      <= 1'b0;
      token_capture    <= 1'b0;
      token_record     <= 1'b0;
      token_short      <= 1'b0;
      token_sample     <= 4'd0;
      token_chips      <= 3'd0;
    end else begin
      token_accumulate <= in_accumulate;
      token_start      <= in_start;
      token_capture    <= in_capture;
      token_record     <= in_record;
      token_short      <= in_short;
      token_sample     <= in_sample;
      token_chips      <= in_chips;
    end
  end

  assign out_accumulate = token_accumulate;
  assign out_start      = token_start;
  assign out_capture    = token_capture;
  assign out_record     = token_record;
  assign out_short      = token_short;
  assign out_sample     = token_sample;
  assign out_chips      = token_chips;

  // Carrier word of this finger. Only the low fingers can be sent a word of
  // the next epoch while the previous epoch's words still use the first bus.
  if (INDEX <= NUM_FINGERS - 8) begin : g_second
    assign second_load = second_valid & (second_index == FINGER_BITS'(INDEX));
    assign word_next   = second_load ? second_word : word;
  end else begin : g_first
    assign second_load = 1'b0;
    assign word_next   = word;
  end

  assign word_load = (word_valid & (word_index == FINGER_BITS'(INDEX))) | second_load;

  mrc_clk_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_word <= 32'd0;
    end else begin
      carrier_word <= word_next;
    end
  end

  // Carrier phase base, zero at the start
  assign phase_base = token_start ? 32'd0 : phase;

  // Sample levels, bit 1 sign and bit 0 magnitude
  assign level_i = token_sample[0] ? (token_sample[1] ? -3'sd3 : 3'sd3) : (token_sample[1] ? -3'sd1 : 3'sd1);
  assign level_q = token_sample[2] ? (token_sample[3] ? -3'sd3 : 3'sd3) : (token_sample[3] ? -3'sd1 : 3'sd1);

  // Carrier table
  assign octant = phase_base[31:29];

  always_comb begin
    case (octant)
      3'd0:    cosine =  3'sd2;
      3'd1:    cosine =  3'sd1;
      3'd2:    cosine = -3'sd1;
      3'd3:    cosine = -3'sd2;
      3'd4:    cosine = -3'sd2;
      3'd5:    cosine = -3'sd1;
      3'd6:    cosine =  3'sd1;
      default: cosine =  3'sd2;
    endcase
  end

  always_comb begin
    case (octant)
      3'd0:    sine =  3'sd1;
      3'd1:    sine =  3'sd2;
      3'd2:    sine =  3'sd2;
      3'd3:    sine =  3'sd1;
      3'd4:    sine = -3'sd1;
      3'd5:    sine = -3'sd2;
      3'd6:    sine = -3'sd2;
      default: sine = -3'sd1;
    endcase
  end

  // Carrier wipe-off
  assign wiped_i_next = 5'(level_i * cosine) + 5'(level_q * sine);
  assign wiped_q_next = 5'(level_q * cosine) - 5'(level_i * sine);

  // Phase and wiped sample, once a slot
  mrc_clk_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (token_accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= 32'd0;
      wiped_i <= 5'sd0;
      wiped_q <= 5'sd0;
      chips   <= 3'd0;
      restart <= 1'b0;
    end else begin
      phase   <= phase_base + carrier_word;
      wiped_i <= wiped_i_next;
      wiped_q <= wiped_q_next;
      chips   <= token_chips;
      restart <= token_start | token_capture;
    end
  end

  // Sum sequence, one sum a cycle after the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 3'd0;
    end else if (token_accumulate) begin
      running <= 1'b1;
      step    <= 3'd0;
    end else if (running) begin
      running <= (step != 3'd5);
      step    <= step + 3'd1;
    end
  end

  // Shared adder, sums in order E_I E_Q P_I P_Q L_I L_Q
  always_comb begin
    case (step)
      3'd0:    stored = sums[0];
      3'd1:    stored = sums[1];
      3'd2:    stored = sums[2];
      3'd3:    stored = sums[3];
      3'd4:    stored = sums[4];
      default: stored = sums[5];
    endcase
  end

  assign term     = step[0] ? wiped_q : wiped_i;
  assign negate   = (step[2:1] == 2'd0) ? chips[2] : ((step[2:1] == 2'd1) ? chips[1] : chips[0]);
  assign base     = restart ? '0 : stored;
  assign sum_next = base + (SUM_BITS'(term) ^ {SUM_BITS{negate}}) + SUM_BITS'(negate);

  // Sums in place, each written in its own step
  for (genvar index = 0; index < 6; index++) begin : g_sum
    logic                load;
    logic                sum_clk;
    logic [SUM_BITS-1:0] value;

    assign load = running & (step == 3'(index));

    mrc_clk_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= sum_next;
      end
    end

    assign sums[index] = value;
  end

  // Record capture and chain
  assign record_load = token_record | shift;

  mrc_clk_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_a <= '0;
      record_b <= '0;
    end else if (token_record) begin
      record_a <= {sums[0], sums[1], sums[2]};
      record_b <= {sums[3], sums[4], sums[5]};
    end else begin
      record_a <= record_b;
      record_b <= chain_in;
    end
  end

  assign chain_out = record_a;

  // Prompt sums on the shared buses, an epoch of at most two samples on the narrow one
  assign prompt_valid = token_capture & ~token_short;
  assign prompt_sums  = prompt_valid ? {sums[2], sums[3]} : '0;
  assign short_valid  = token_capture & token_short;
  assign short_sums   = short_valid ? {sums[2][SHORT_BITS-1:0], sums[3][SHORT_BITS-1:0]} : '0;

endmodule
