// ============================================================================
// mrc_channel.sv : one occultation channel partition
// ============================================================================
module mrc_channel
  import mrc_pkg::*;
(
  // Clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Sample and epoch broadcast
  input  logic                   bc_valid,
  input  logic [7:0]             bc_sample,
  input  logic                   bc_epoch,
  input  logic                   bc_frame,

  // Configuration bus
  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ready,
  output logic                   cfg_rvalid,
  output logic [31:0]            cfg_rdata,

  // Dump records
  output logic                   dmp_valid,
  output logic [63:0]            dmp_data,
  output logic                   dmp_last,
  input  logic                   dmp_ready,

  // Prompt buffer read
  input  logic                   buf_rd,
  input  logic [8:0]             buf_addr,
  output logic                   buf_rvalid,
  output logic [31:0]            buf_rdata,
  output logic                   buf_full,

  // Recenter command
  input  logic                   rc_valid,
  input  logic [4:0]             rc_steps,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [CHAN_CHAINS-1:0] scan_in,
  output logic [CHAN_CHAINS-1:0] scan_out
);

  // Token stages. Finger 0 sees a sample one cycle after the first carrier word
  // of its epoch (stage 12), and the chips are stamped between stages 3 and 8,
  // where the code word and taps of an epoch reach exactly its own samples.
  localparam int CODE_STAGE = 7;
  localparam int FEED_STAGE = 12;

  localparam int RECORD_BITS = 3 * SUM_BITS;
  localparam int PROMPT_BITS = 2 * SUM_BITS;

  // Sums of an epoch of at most two samples lie within -18 to 18
  localparam int SHORT_BITS  = 6;

  // Input registers
  logic        sample_valid;
  logic [7:0]  sample_data;
  logic        sample_epoch;
  logic        sample_frame;
  logic        recenter_valid;
  logic [4:0]  recenter_steps;

  // Channel state
  logic        active;
  logic        epoch_flag;
  logic        dump_event;
  logic        start;
  logic        stop;
  logic        update;
  logic        accumulate;
  logic [3:0]  sample_port;
  logic [3:0]  flag_distance;
  logic        short_capture;
  logic [3:0]  feed_distance;

  // Configuration
  logic              enable;
  logic              antenna;
  logic              aid;
  logic [7:0]        prn_taps;
  logic [19:0]       code_init;
  logic [31:0]       code_rate;
  logic [31:0]       code_phase;
  logic [23:0]       comb_step;
  logic [3:0]        prompt_shift;
  logic [6:0]        offset_limit;
  logic [3:0][47:0]  doppler_shadow;
  logic              commit;

  // Epoch state
  logic                   starting;
  logic                   take;
  logic                   commit_pending;
  logic [31:0]            model_word;
  logic [7:0]             offset;
  logic [31:0]            centre_word;
  logic                   word_valid;
  logic [FINGER_BITS-1:0] word_index;
  logic [31:0]            word;
  logic                   second_valid;
  logic [FINGER_BITS-1:0] second_index;
  logic [31:0]            second_word;
  logic                   early;
  logic                   prompt;
  logic                   late;

  // Dump
  logic              accept;
  logic              dump_drop;
  logic [15:0]       epoch_count;
  logic              shift;
  logic              prompt_valid;
  logic [PROMPT_BITS-1:0]  prompt_sums;
  logic              short_valid;
  logic [2*SHORT_BITS-1:0] short_sums;
  logic              write_valid;
  logic              write_bank;
  logic [8:0]        write_address;
  logic [31:0]       write_data;
  logic              write_first;
  logic              write_last;
  logic [1:0]        bank_full;
  logic              frame_drop;

  // Token pipeline
  logic              stage_accumulate [1:FEED_STAGE];
  logic              stage_start      [1:FEED_STAGE];
  logic              stage_capture    [1:FEED_STAGE];
  logic              stage_record     [1:FEED_STAGE];
  logic [3:0]        stage_sample     [1:FEED_STAGE];
  logic [2:0]        stage_chips      [CODE_STAGE+1:FEED_STAGE];

  // Finger chain
  logic              finger_accumulate [0:NUM_FINGERS];
  logic              finger_start      [0:NUM_FINGERS];
  logic              finger_capture    [0:NUM_FINGERS];
  logic              finger_record     [0:NUM_FINGERS];
  logic              finger_short      [0:NUM_FINGERS];
  logic [3:0]        finger_sample     [0:NUM_FINGERS];
  logic [2:0]        finger_chips      [0:NUM_FINGERS];
  logic [RECORD_BITS-1:0]  finger_chain      [0:NUM_FINGERS];
  logic              finger_prompt_valid [NUM_FINGERS];
  logic [PROMPT_BITS-1:0]  finger_prompt_sums  [NUM_FINGERS];
  logic                    finger_short_valid  [NUM_FINGERS];
  logic [2*SHORT_BITS-1:0] finger_short_sums   [NUM_FINGERS];
  logic [31:0]             finger_carrier_word [NUM_FINGERS];

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid   <= 1'b0;
      sample_data    <= 8'd0;
      sample_epoch   <= 1'b0;
      sample_frame   <= 1'b0;
      recenter_valid <= 1'b0;
      recenter_steps <= 5'd0;
    end else begin
      sample_valid   <= bc_valid;
      sample_data    <= bc_sample;
      sample_epoch   <= bc_epoch;
      sample_frame   <= bc_frame;
      recenter_valid <= rc_valid;
      recenter_steps <= rc_steps;
    end
  end

  // Epoch decisions
  assign epoch_flag  = sample_valid & sample_epoch;
  assign dump_event  = epoch_flag & active;
  assign start       = epoch_flag & sample_frame & ~active & enable;
  assign stop        = dump_event & ~enable;
  assign update      = dump_event & enable;
  assign accumulate  = sample_valid & (start | (active & ~stop));
  assign sample_port = antenna ? sample_data[7:4] : sample_data[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (stop) begin
      active <= 1'b0;
    end
  end

  // An epoch whose flag comes at most 15 cycles after the previous start or
  // capture holds at most two samples. Its prompt sums take the narrow bus,
  // since they can meet the previous epoch's on the prompt bus. The count is
  // kept at the flag and again at finger 0's feed, 12 cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_distance <= 4'd15;
    end else if (start | dump_event) begin
      flag_distance <= 4'd0;
    end else if (flag_distance != 4'd15) begin
      flag_distance <= flag_distance + 4'd1;
    end
  end

  assign short_capture = flag_distance != 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_distance <= 4'd15;
    end else if (stage_start[FEED_STAGE] | stage_capture[FEED_STAGE]) begin
      feed_distance <= 4'd0;
    end else if (feed_distance != 4'd15) begin
      feed_distance <= feed_distance + 4'd1;
    end
  end

  // Token pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= FEED_STAGE; stage++) begin
        stage_accumulate[stage] <= 1'b0;
        stage_start[stage]      <= 1'b0;
        stage_capture[stage]    <= 1'b0;
        stage_record[stage]     <= 1'b0;
        stage_sample[stage]     <= 4'd0;
      end
      for (int stage = CODE_STAGE + 1; stage <= FEED_STAGE; stage++) begin
        stage_chips[stage] <= 3'd0;
      end
    end else begin
      stage_accumulate[1] <= accumulate;
      stage_start[1]      <= start;
      stage_capture[1]    <= dump_event;
      stage_record[1]     <= accept;
      stage_sample[1]     <= sample_port;
      for (int stage = 2; stage <= FEED_STAGE; stage++) begin
        stage_accumulate[stage] <= stage_accumulate[stage-1];
        stage_start[stage]      <= stage_start[stage-1];
        stage_capture[stage]    <= stage_capture[stage-1];
        stage_record[stage]     <= stage_record[stage-1];
        stage_sample[stage]     <= stage_sample[stage-1];
      end
      stage_chips[CODE_STAGE+1] <= {early, prompt, late};
      for (int stage = CODE_STAGE + 2; stage <= FEED_STAGE; stage++) begin
        stage_chips[stage] <= stage_chips[stage-1];
      end
    end
  end

  // Channel registers
  mrc_chan_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .enable         (enable),
    .antenna        (antenna),
    .aid            (aid),
    .prn_taps       (prn_taps),
    .code_init      (code_init),
    .code_rate      (code_rate),
    .code_phase     (code_phase),
    .comb_step      (comb_step),
    .prompt_shift   (prompt_shift),
    .offset_limit   (offset_limit),
    .doppler_shadow (doppler_shadow),
    .commit         (commit),
    .active         (active),
    .bank_full      (bank_full),
    .commit_pending (commit_pending),
    .offset         (offset),
    .epoch_count    (epoch_count),
    .dump_drop      (dump_drop),
    .frame_drop     (frame_drop),
    .scan_en        (scan_en)
  );

  // Doppler model and carrier words
  mrc_doppler u_doppler (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .update         (update),
    .active         (active),
    .commit         (commit),
    .doppler_shadow (doppler_shadow),
    .comb_step      (comb_step),
    .offset_limit   (offset_limit),
    .recenter_valid (recenter_valid),
    .recenter_steps (recenter_steps),
    .starting       (starting),
    .take           (take),
    .commit_pending (commit_pending),
    .model_word     (model_word),
    .offset         (offset),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .word           (word),
    .second_valid   (second_valid),
    .second_index   (second_index),
    .second_word    (second_word),
    .scan_en        (scan_en)
  );

  // Code generator
  mrc_code_gen u_code (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (starting),
    .take       (take),
    .advance    (stage_accumulate[CODE_STAGE]),
    .aid        (aid),
    .prn_taps   (prn_taps),
    .code_init  (code_init),
    .code_rate  (code_rate),
    .code_phase (code_phase),
    .model_word (model_word),
    .early      (early),
    .prompt     (prompt),
    .late       (late),
    .scan_en    (scan_en)
  );

  // Fingers
  assign finger_accumulate[0] = stage_accumulate[FEED_STAGE];
  assign finger_start[0]      = stage_start[FEED_STAGE];
  assign finger_capture[0]    = stage_capture[FEED_STAGE];
  assign finger_record[0]     = stage_record[FEED_STAGE];
  assign finger_short[0]      = stage_capture[FEED_STAGE] & (feed_distance != 4'd15);
  assign finger_sample[0]     = stage_sample[FEED_STAGE];
  assign finger_chips[0]      = stage_chips[FEED_STAGE];
  assign finger_chain[NUM_FINGERS] = '0;

  for (genvar index = 0; index < NUM_FINGERS; index++) begin : g_finger
    mrc_finger #(
      .INDEX      (index),
      .SHORT_BITS (SHORT_BITS)
    ) u_finger (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_accumulate  (finger_accumulate[index]),
      .in_start       (finger_start[index]),
      .in_capture     (finger_capture[index]),
      .in_record      (finger_record[index]),
      .in_short       (finger_short[index]),
      .in_sample      (finger_sample[index]),
      .in_chips       (finger_chips[index]),
      .out_accumulate (finger_accumulate[index+1]),
      .out_start      (finger_start[index+1]),
      .out_capture    (finger_capture[index+1]),
      .out_record     (finger_record[index+1]),
      .out_short      (finger_short[index+1]),
      .out_sample     (finger_sample[index+1]),
      .out_chips      (finger_chips[index+1]),
      .word_valid     (word_valid),
      .word_index     (word_index),
      .word           (word),
      .second_valid   (second_valid),
      .second_index   (second_index),
      .second_word    (second_word),
      .shift          (shift),
      .chain_in       (finger_chain[index+1]),
      .chain_out      (finger_chain[index]),
      .prompt_valid   (finger_prompt_valid[index]),
      .prompt_sums    (finger_prompt_sums[index]),
      .short_valid    (finger_short_valid[index]),
      .short_sums     (finger_short_sums[index]),
      .carrier_word   (finger_carrier_word[index]),
      .scan_en        (scan_en)
    );
  end

  // Comb centre word, held by the centre finger
  assign centre_word = finger_carrier_word[NUM_FINGERS / 2];

  // Prompt buses, one finger captures on each in a cycle
  always_comb begin
    prompt_valid = 1'b0;
    prompt_sums  = '0;
    short_valid  = 1'b0;
    short_sums   = '0;
    for (int index = 0; index < NUM_FINGERS; index++) begin
      prompt_valid = prompt_valid | finger_prompt_valid[index];
      prompt_sums  = prompt_sums | finger_prompt_sums[index];
      short_valid  = short_valid | finger_short_valid[index];
      short_sums   = short_sums | finger_short_sums[index];
    end
  end

  // Dump records and prompt words
  mrc_dump #(
    .SHORT_BITS (SHORT_BITS)
  ) u_dump (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .epoch_flag    (epoch_flag),
    .capture       (dump_event),
    .short_capture (short_capture),
    .take          (take),
    .accept        (accept),
    .drop          (dump_drop),
    .epoch_count   (epoch_count),
    .prompt_shift  (prompt_shift),
    .offset        (offset),
    .centre_word   (centre_word),
    .centre_take   (finger_record[NUM_FINGERS / 2]),
    .record_done   (finger_record[NUM_FINGERS]),
    .head          (finger_chain[0]),
    .shift         (shift),
    .prompt_valid  (prompt_valid),
    .prompt_sums   (prompt_sums),
    .short_valid   (short_valid),
    .short_sums    (short_sums),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .write_first   (write_first),
    .write_last    (write_last),
    .dmp_ready     (dmp_ready),
    .dmp_valid     (dmp_valid),
    .dmp_data      (dmp_data),
    .dmp_last      (dmp_last),
    .scan_en       (scan_en)
  );

  // Prompt buffer
  mrc_pingpong u_pingpong (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .write_first   (write_first),
    .write_last    (write_last),
    .buf_rd        (buf_rd),
    .buf_addr      (buf_addr),
    .buf_rvalid    (buf_rvalid),
    .buf_rdata     (buf_rdata),
    .buf_full      (buf_full),
    .bank_full     (bank_full),
    .frame_drop    (frame_drop)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
