// Reorder memory of two buffers of four SRAM banks, with its pin registers and capture registers.
module fmt_reorder_mem
  import fmt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // stream A write
  input  logic                wr_a_valid,
  input  logic                wr_a_buffer,
  input  logic                wr_a_bank,
  input  logic [ROW_BITS-1:0] wr_a_row,
  input  logic [31:0]         wr_a_data,

  // stream B write
  input  logic                wr_b_valid,
  input  logic                wr_b_buffer,
  input  logic                wr_b_bank,
  input  logic [ROW_BITS-1:0] wr_b_row,
  input  logic [31:0]         wr_b_data,

  // read
  input  logic                rd_en,
  input  logic                rd_pair,
  input  logic                rd_buffer,
  input  logic [ROW_BITS-1:0] rd_addr,
  output logic [255:0]        cap_data
);

  // WRITE REGISTERS (s9)
  logic [ROW_BITS-1:0] write_a_row;
  logic [31:0]         write_a_data;
  logic [ROW_BITS-1:0] write_b_row;
  logic [31:0]         write_b_data;

  always_ff @(posedge clk) begin
    write_a_row <= wr_a_row;
    write_a_data <= wr_a_data;
    write_b_row <= wr_b_row;
    write_b_data <= wr_b_data;
  end

  // BANKS
  // Macro n is bank n mod 4 of buffer n div 4, and banks 2 and 3 are stream B.
  // The address select is the bank's own write enable register, so it never
  // waits for rd_en. A bank is never written while its buffer drains, so the
  // read address has every cycle without a write.
  for (genvar n = 0; n < 8; n++) begin : g_bank
    localparam logic STREAM = 1'((n / 2) % 2);
    localparam logic BUFFER = 1'(n / 4);
    localparam logic BANK = 1'(n % 2);

    logic                write_request;
    logic                write_enable;
    logic                read_select;
    logic [ROW_BITS-1:0] address;
    logic [31:0]         write_data;
    logic [31:0]         read_data;
    logic [31:0]         capture;

    assign write_request = STREAM ? wr_b_valid & (wr_b_buffer == BUFFER) & (wr_b_bank == BANK)
                                  : wr_a_valid & (wr_a_buffer == BUFFER) & (wr_a_bank == BANK);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable <= 1'b0;
      end else begin
        write_enable <= write_request;
      end
    end

    assign read_select = rd_en & (rd_buffer == BUFFER) & (rd_pair == STREAM);
    assign write_data = STREAM ? write_b_data : write_a_data;

    always_comb begin
      if (write_enable) begin
        address = STREAM ? write_b_row : write_a_row;
      end else begin
        address = rd_addr;
      end
    end

    fmt_sram_512x32 u_sram (
      .clk(clk),
      .men(write_enable | read_select),
      .wen(write_enable),
      .ren(read_select),
      .addr(address),
      .din(write_data),
      .dout(read_data)
    );

    // CAPTURE
    // Nothing may stand before this register, because A_DOUT settles only
    // about 6.5 ns after the clock at the slow corner.
    always_ff @(posedge clk) begin
      capture <= read_data;
    end

    assign cap_data[32*n +: 32] = capture;
  end

endmodule
