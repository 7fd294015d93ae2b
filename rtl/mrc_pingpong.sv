// ============================================================================
// mrc_pingpong.sv : two prompt buffer banks and their read port
// ============================================================================
module mrc_pingpong
  import mrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Prompt writes
  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        write_first,
  input  logic        write_last,

  // Buffer read port
  input  logic        buf_rd,
  input  logic [8:0]  buf_addr,
  output logic        buf_rvalid,
  output logic [31:0] buf_rdata,
  output logic        buf_full,

  // Status
  output logic [1:0]  bank_full,
  output logic        frame_drop
);

  localparam logic [8:0] LAST_ADDRESS = 9'(FRAME_EPOCHS * NUM_FINGERS - 1);

  logic        read_request;
  logic [8:0]  read_address;
  logic        read_bank;
  logic        read_select;
  logic        read_issued;
  logic        dropping;
  logic        write_allowed;
  logic        mark;
  logic        release_bank;
  logic        mark_hidden;
  logic [1:0]  full_next;
  logic        read_bank_next;
  logic [1:0]  bank_write;
  logic [1:0]  bank_enable;
  logic [1:0][8:0]  bank_address;
  logic [1:0][31:0] bank_data;

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_address <= 9'd0;
    end else begin
      read_request <= buf_rd;
      read_address <= buf_addr;
    end
  end

  // A frame whose bank is still full at its first write is dropped whole
  assign frame_drop    = write_valid & write_first & bank_full[write_bank];
  assign write_allowed = write_valid & ~(write_first ? bank_full[write_bank] : dropping);
  assign mark          = write_allowed & write_last;
  assign release_bank  = read_request & (read_address == LAST_ADDRESS) & bank_full[read_bank];

  // A frame that completes while the other bank is full lowers buf_full for
  // one cycle, so that every complete frame shows as one rise
  assign mark_hidden   = mark & bank_full[~write_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (write_valid & write_first) begin
      dropping <= bank_full[write_bank];
    end
  end

  // Bank state, reads go to the oldest full bank
  always_comb begin
    full_next      = bank_full;
    read_bank_next = read_bank;
    if (release_bank) begin
      full_next[read_bank] = 1'b0;
      read_bank_next       = ~read_bank;
    end
    if (mark) begin
      full_next[write_bank] = 1'b1;
      if (!full_next[~write_bank]) begin
        read_bank_next = write_bank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= 2'b00;
      read_bank <= 1'b0;
      buf_full  <= 1'b0;
    end else begin
      bank_full <= full_next;
      read_bank <= read_bank_next;
      buf_full  <= |bank_full & ~mark_hidden;
    end
  end

  // Memories, a write wins over a read of the same bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank]   = write_allowed & (write_bank == 1'(bank));
    assign bank_enable[bank]  = bank_write[bank] | (read_request & (read_bank == 1'(bank)));
    assign bank_address[bank] = bank_write[bank] ? write_address : read_address;

    mrc_sram_512x32 u_sram (
      .clk   (clk),
      .en    (bank_enable[bank]),
      .we    (bank_write[bank]),
      .addr  (bank_address[bank]),
      .wdata (write_data),
      .rdata (bank_data[bank])
    );
  end

  // Read data registers at the macro pins, then the bank select
  logic [1:0][31:0] bank_captured;
  logic             captured_select;
  logic             captured_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select     <= 1'b0;
      read_issued     <= 1'b0;
      bank_captured   <= '0;
      captured_select <= 1'b0;
      captured_valid  <= 1'b0;
    end else begin
      read_select     <= read_bank;
      read_issued     <= read_request;
      bank_captured   <= bank_data;
      captured_select <= read_select;
      captured_valid  <= read_issued;
    end
  end

  // Output register, four cycles after buf_rd
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_rvalid <= 1'b0;
      buf_rdata  <= 32'd0;
    end else begin
      buf_rvalid <= captured_valid;
      buf_rdata  <= bank_captured[captured_select];
    end
  end

endmodule
