// ==============================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ==============================================================================
`timescale 1ns / 10ps

module scan_shift_tb;

  // ============================================================================
  // Settings
  // ============================================================================
`ifdef LEVEL_TOP
  localparam int CHAINS = 6;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime HALF_PERIOD = 20.0;
  localparam int      MAX_SHIFTS  = 262144;
  localparam int      MARGIN      = 8;

  // Pattern kinds
  localparam int ZEROS  = 0;
  localparam int ONES   = 1;
  localparam int PAIRS  = 2;
  localparam int RANDOM = 3;

  // ============================================================================
  // Ports
  // ============================================================================
  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
  mrc_top dut (
    .clk           (clk),
    .smp_clk       (clk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .smp_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .aclk_phase    (1'b0),
    .epoch_ms      (1'b0),
    .smp_data      (8'd0),
    .m_axis_tready (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rready  (1'b0)
  );
`else
  mrc_channel dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bc_valid  (1'b0),
    .bc_sample (8'd0),
    .bc_epoch  (1'b0),
    .bc_frame  (1'b0),
    .cfg_valid (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .dmp_ready (1'b0),
    .buf_rd    (1'b0),
    .buf_addr  (9'd0),
    .rc_valid  (1'b0),
    .rc_steps  (5'd0)
  );
`endif

  // ============================================================================
  // Shift clock
  // ============================================================================
  // The tester's 40 ns clock drives clk and smp_clk alike. In test mode the
  // AXI clock gate is open, so aclk follows clk.
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // ============================================================================
  // Record of every shift
  // ============================================================================
  // sent[n] is driven before rising edge n, seen[n] is sampled after it
  logic [CHAINS-1:0] sent [1:MAX_SHIFTS];
  logic [CHAINS-1:0] seen [1:MAX_SHIFTS];
  int shifts;
  int limit;
  int seed;

  task automatic shift(input int kind, input int index);
    logic [CHAINS-1:0] value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      case (kind)
        ZEROS:   value[chain] = 1'b0;
        ONES:    value[chain] = 1'b1;
        PAIRS:   value[chain] = (index % 4) >= 2;
        default: value[chain] = $random(seed) & 1;
      endcase
    end
    if (shifts == MAX_SHIFTS) begin
      $display("SCAN ERROR more than %0d shifts", MAX_SHIFTS);
      $finish;
    end
    shifts++;
    scan_in = value;
    sent[shifts] = value;
    @(posedge clk);
    @(negedge clk);
    seen[shifts] = scan_out;
  endtask

  // ============================================================================
  // Flush
  // ============================================================================
  int known_at [CHAINS];
  int length   [CHAINS];
  int ones_from;
  int longest;
  int found;

  initial begin
    shifts = 0;
    if (!$value$plusargs("limit=%d", limit)) begin
      $display("SCAN ERROR no +limit");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Nothing known enters before the first recorded shift
    scan_in = 'x;
    @(negedge clk);

    // Zeros until every output leaves X. Every flop starts at X, so the
    // first known bit is the first zero sent, after one chain length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      known_at[chain] = 0;
    end
    found = 0;
    while (found < CHAINS && shifts < limit) begin
      shift(ZEROS, shifts);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (known_at[chain] == 0 && seen[shifts][chain] !== 1'bx) begin
          known_at[chain] = shifts;
          found++;
        end
      end
    end

    $display("SCAN PHASE zeros, %0d of %0d outputs known after %0d shifts", found, CHAINS, shifts);
    $fflush();

    // Ones until every output shows the first one
    ones_from = shifts + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    found = 0;
    while (found < CHAINS && shifts < ones_from + limit) begin
      shift(ONES, shifts);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && seen[shifts][chain] === 1'b1) begin
          length[chain] = shifts - ones_from + 1;
          found++;
        end
      end
    end

    // The chains are full of ones now. Pairs, random bits and zeros follow,
    // each for longer than the longest chain.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    $display("SCAN PHASE ones, %0d of %0d outputs saw a one, longest chain %0d after %0d shifts",
             found, CHAINS, longest, shifts);
    $fflush();
    for (int index = 0; index < longest + MARGIN; index++) begin
      shift(PAIRS, index);
    end
    for (int index = 0; index < longest + MARGIN; index++) begin
      shift(RANDOM, index);
    end
    $display("SCAN PHASE pairs and random bits done after %0d shifts", shifts);
    $fflush();
    for (int index = 0; index < longest + MARGIN; index++) begin
      shift(ZEROS, index);
    end

    report();
    $finish;
  end

  // ============================================================================
  // Report
  // ============================================================================
  // One line a chain: its length, the shifts compared, the mismatches and
  // the unknown bits among them, and the first mismatch.
  task automatic report();
    int compared;
    int wrong;
    int unknown;
    int first;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = 0;
      wrong = 0;
      unknown = 0;
      first = 0;
      if (length[chain] > 0) begin
        for (int n = length[chain]; n <= shifts; n++) begin
          compared++;
          if (seen[n][chain] !== sent[n - length[chain] + 1][chain]) begin
            wrong++;
            if (seen[n][chain] !== 1'b0 && seen[n][chain] !== 1'b1) begin
              unknown++;
            end
            if (first == 0) begin
              first = n;
            end
          end
        end
      end
      $display("SCAN CHAIN %0d LENGTH %0d KNOWN %0d COMPARED %0d MISMATCH %0d UNKNOWN %0d FIRST %0d",
               chain, length[chain], known_at[chain], compared, wrong, unknown, first);
    end
    $display("SCAN SHIFTS %0d", shifts);
    $display("SCAN DONE");
  endtask

endmodule
