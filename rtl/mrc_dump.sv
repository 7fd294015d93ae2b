// ============================================================================
// mrc_dump.sv : epoch capture, dump records and prompt words
// ============================================================================
module mrc_dump
  import mrc_pkg::*;
#(
  parameter int SHORT_BITS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Samples and epochs
  input  logic                   sample_valid,
  input  logic                   epoch_flag,
  input  logic                   capture,
  input  logic                   short_capture,
  input  logic                   take,
  output logic                   accept,
  output logic                   drop,
  output logic [15:0]            epoch_count,

  // Epoch state
  input  logic [3:0]             prompt_shift,
  input  logic [7:0]             offset,
  input  logic [31:0]            centre_word,

  // Finger sums
  input  logic                   centre_take,
  input  logic                   record_done,
  input  logic [3*SUM_BITS-1:0]  head,
  output logic                   shift,
  input  logic                   prompt_valid,
  input  logic [2*SUM_BITS-1:0]  prompt_sums,
  input  logic                   short_valid,
  input  logic [2*SHORT_BITS-1:0] short_sums,

  // Prompt buffer writes
  output logic                   write_valid,
  output logic                   write_bank,
  output logic [8:0]             write_address,
  output logic [31:0]            write_data,
  output logic                   write_first,
  output logic                   write_last,

  // Dump records
  input  logic                   dmp_ready,
  output logic                   dmp_valid,
  output logic [63:0]            dmp_data,
  output logic                   dmp_last,

  // Test
  input  logic                   scan_en
);

  localparam int RECORD_WORDS = 2 + 2 * NUM_FINGERS;
  localparam int INDEX_BITS   = 6;
  localparam int DELAY        = NUM_FINGERS - 7;

  logic                   sample_clk;
  logic                   epoch_clk;
  logic                   header_clk;
  logic                   centre_clk;
  logic [31:0]            sample_count;
  logic [31:0]            epoch_first;
  logic [15:0]            epoch_ended;
  logic [3:0]             shift_in_force;
  logic                   busy;
  logic                   sending;
  logic                   ready;
  logic [INDEX_BITS-1:0]  word_index;
  logic [FINGER_BITS-1:0] finger;
  logic [63:0]            word;
  logic [7:0]             header_offset;
  logic [15:0]            header_epoch;
  logic [31:0]            header_first;
  logic [31:0]            header_count;
  logic [31:0]            header_centre;
  logic [4:0]             pending_slot;
  logic                   pending_bank;
  logic [3:0]             pending_scale;
  logic [4:0]             prompt_slot;
  logic                   prompt_bank;
  logic [3:0]             prompt_scale;
  logic [4:0]             short_slot;
  logic                   short_bank;
  logic [3:0]             short_scale;
  logic [FINGER_BITS-1:0] prompt_finger;
  logic                   line_load;
  logic                   line_clk;
  logic [DELAY-1:0]       line_valid;
  logic [DELAY-1:0][2*SHORT_BITS-1:0] line_sums;
  logic                   delayed_valid;
  logic [SHORT_BITS-1:0]  delayed_i;
  logic [SHORT_BITS-1:0]  delayed_q;
  logic [FINGER_BITS-1:0] short_finger;
  logic                   raw_valid;
  logic                   raw_short;
  logic [FINGER_BITS-1:0] raw_finger;
  logic [SUM_BITS-1:0]    raw_i;
  logic [SUM_BITS-1:0]    raw_q;
  logic [4:0]             raw_slot;
  logic                   raw_bank;
  logic [3:0]             raw_scale;

  // Saturate a shifted sum to 16 bits
  function automatic logic [15:0] scale(input logic [SUM_BITS-1:0] value, input logic [3:0] amount);
    logic [SUM_BITS-1:0] shifted;
    shifted = SUM_BITS'(signed'(value) >>> amount);
    if (shifted[SUM_BITS-1:15] == '0 || shifted[SUM_BITS-1:15] == '1) begin
      return shifted[15:0];
    end else begin
      return {shifted[SUM_BITS-1], {15{~shifted[SUM_BITS-1]}}};
    end
  endfunction

  // Record accepted when the previous one has left
  assign accept      = capture & ~busy;
  assign drop        = capture & busy;
  assign epoch_ended = epoch_count - 16'd1;

  // Sample counter
  mrc_clk_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 32'd0;
    end else begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // Epoch counter and first sample
  mrc_clk_gate u_epoch_gate (
    .clk         (clk),
    .enable      (epoch_flag),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= 16'd0;
      epoch_first <= 32'd0;
    end else begin
      epoch_count <= epoch_count + 16'd1;
      epoch_first <= sample_count;
    end
  end

  // Prompt shift in force for the running epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_in_force <= 4'd0;
    end else if (take) begin
      shift_in_force <= prompt_shift;
    end
  end

  // Header of the ended epoch
  mrc_clk_gate u_header_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_offset <= 8'd0;
      header_epoch  <= 16'd0;
      header_first  <= 32'd0;
      header_count  <= 32'd0;
    end else begin
      header_offset <= offset;
      header_epoch  <= epoch_ended;
      header_first  <= epoch_first;
      header_count  <= sample_count - epoch_first;
    end
  end

  // Comb centre word, taken as the record token reaches the centre finger,
  // in the last cycle before the next epoch's word replaces it there
  mrc_clk_gate u_centre_gate (
    .clk         (clk),
    .enable      (centre_take),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_centre <= 32'd0;
    end else begin
      header_centre <= centre_word;
    end
  end

  // Buffer slots. An epoch of at most two samples has its own slot register,
  // and a longer one takes its slot when its first prompt word arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_slot  <= 5'd0;
      pending_bank  <= 1'b0;
      pending_scale <= 4'd0;
    end else if (capture & ~short_capture) begin
      pending_slot  <= epoch_ended[4:0];
      pending_bank  <= epoch_ended[5];
      pending_scale <= shift_in_force;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_slot  <= 5'd0;
      short_bank  <= 1'b0;
      short_scale <= 4'd0;
    end else if (capture & short_capture) begin
      short_slot  <= epoch_ended[4:0];
      short_bank  <= epoch_ended[5];
      short_scale <= shift_in_force;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_slot  <= 5'd0;
      prompt_bank  <= 1'b0;
      prompt_scale <= 4'd0;
    end else if (prompt_valid & (prompt_finger == '0)) begin
      prompt_slot  <= pending_slot;
      prompt_bank  <= pending_bank;
      prompt_scale <= pending_scale;
    end
  end

  // Short prompt words wait until the previous epoch's words are written. With
  // flags 7 cycles apart its last N - 7 words arrive beside the short epoch's.
  assign line_load = short_valid | (|line_valid);

  mrc_clk_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_sums  <= '0;
    end else begin
      line_valid[0] <= short_valid;
      line_sums[0]  <= short_sums;
      for (int stage = 1; stage < DELAY; stage++) begin
        line_valid[stage] <= line_valid[stage-1];
        line_sums[stage]  <= line_sums[stage-1];
      end
    end
  end

  assign delayed_valid = line_valid[DELAY-1];
  assign delayed_i     = line_sums[DELAY-1][2*SHORT_BITS-1:SHORT_BITS];
  assign delayed_q     = line_sums[DELAY-1][SHORT_BITS-1:0];

  // Prompt sums arrive one finger a cycle on each bus. A bus, a finger count
  // and the line's output are zero while idle, and the delayed words never
  // meet a long epoch's, so the two sources are ORed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_finger <= '0;
      short_finger  <= '0;
    end else begin
      if (!prompt_valid || prompt_finger == FINGER_BITS'(NUM_FINGERS - 1)) begin
        prompt_finger <= '0;
      end else begin
        prompt_finger <= prompt_finger + 1'b1;
      end
      if (!delayed_valid || short_finger == FINGER_BITS'(NUM_FINGERS - 1)) begin
        short_finger <= '0;
      end else begin
        short_finger <= short_finger + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid  <= 1'b0;
      raw_short  <= 1'b0;
      raw_finger <= '0;
      raw_i      <= '0;
      raw_q      <= '0;
    end else begin
      raw_valid  <= prompt_valid | delayed_valid;
      raw_short  <= delayed_valid;
      raw_finger <= prompt_finger | short_finger;
      raw_i      <= prompt_sums[2*SUM_BITS-1:SUM_BITS] | SUM_BITS'(signed'(delayed_i));
      raw_q      <= prompt_sums[SUM_BITS-1:0] | SUM_BITS'(signed'(delayed_q));
    end
  end

  assign raw_slot  = raw_short ? short_slot : prompt_slot;
  assign raw_bank  = raw_short ? short_bank : prompt_bank;
  assign raw_scale = raw_short ? short_scale : prompt_scale;

  // Prompt word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_bank    <= 1'b0;
      write_address <= 9'd0;
      write_data    <= 32'd0;
      write_first   <= 1'b0;
      write_last    <= 1'b0;
    end else begin
      write_valid   <= raw_valid;
      write_bank    <= raw_bank;
      write_address <= {raw_finger, raw_slot};
      write_data    <= {scale(raw_q, raw_scale), scale(raw_i, raw_scale)};
      write_first   <= (raw_finger == '0) & (raw_slot == 5'd0);
      write_last    <= (raw_finger == FINGER_BITS'(NUM_FINGERS - 1)) & (raw_slot == 5'(FRAME_EPOCHS - 1));
    end
  end

  // Record state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= dmp_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      sending    <= 1'b0;
      word_index <= '0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end
      if (record_done) begin
        sending    <= 1'b1;
        word_index <= '0;
      end else if (sending & ready) begin
        word_index <= word_index + 1'b1;
        if (word_index == INDEX_BITS'(RECORD_WORDS - 1)) begin
          sending <= 1'b0;
          busy    <= 1'b0;
        end
      end
    end
  end

  // Record words
  assign finger = FINGER_BITS'((word_index - INDEX_BITS'(2)) >> 1);
  assign shift  = sending & ready & (word_index >= INDEX_BITS'(2));

  always_comb begin
    if (word_index == '0) begin
      word = {4'd1, 4'd0, header_offset, header_epoch, header_first};
    end else if (word_index == INDEX_BITS'(1)) begin
      word = {header_centre, header_count};
    end else begin
      word = {finger, head};
    end
  end

  // A word leaves only after dmp_ready was seen high, so at most two follow its fall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmp_valid <= 1'b0;
      dmp_data  <= 64'd0;
      dmp_last  <= 1'b0;
    end else begin
      dmp_valid <= sending & ready;
      dmp_data  <= word;
      dmp_last  <= sending & ready & (word_index == INDEX_BITS'(RECORD_WORDS - 1));
    end
  end

endmodule
