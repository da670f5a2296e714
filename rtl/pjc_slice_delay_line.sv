// Delay line of one slice, three register files behind a fill count.
module pjc_slice_delay_line
  import pjc_pkg::*;
(
  input  logic                  clk,
  input  logic                  srst_n,
  input  logic                  write_valid,
  input  logic                  write_sob,
  input  logic [SLICE_BITS-1:0] write_data,
  output logic                  read_valid,
  output logic                  read_sob,
  output logic [SLICE_BITS-1:0] read_data
);

  localparam int ADDRESS_WIDTH = 7;
  localparam int WORD_BITS = 192;
  localparam int FILL_WIDTH = 6;
  localparam logic [ADDRESS_WIDTH-1:0] READ_START = ADDRESS_WIDTH'((1 << ADDRESS_WIDTH) - DELAY_WORDS);
  localparam logic [FILL_WIDTH-1:0] FILL_DONE = FILL_WIDTH'(DELAY_WORDS + 1);

  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [FILL_WIDTH-1:0]    fill_count;
  logic                     filled;
  logic [WORD_BITS-1:0]     write_word;
  logic [WORD_BITS-1:0]     read_word;

  // POINTERS AND FILL COUNT
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_address <= '0;
      read_address <= READ_START;
      fill_count <= '0;
    end else begin
      write_address <= write_address + 1'b1;
      read_address <= read_address + 1'b1;
      if (!filled) begin
        fill_count <= fill_count + 1'b1;
      end
    end
  end

  // The count reaches its end in the cycle the first word written after reset
  // leaves the macros, so no older or unwritten word is flagged valid.
  assign filled = fill_count == FILL_DONE;

  // REGISTER FILES
  assign write_word = {30'b0, write_sob, write_valid, write_data};

  pjc_sram_128x64 u_sram0 (
    .clk(clk),
    .write_enable(srst_n),
    .write_address(write_address),
    .write_data(write_word[63:0]),
    .read_enable(1'b1),
    .read_address(read_address),
    .read_data(read_word[63:0])
  );

  pjc_sram_128x64 u_sram1 (
    .clk(clk),
    .write_enable(srst_n),
    .write_address(write_address),
    .write_data(write_word[127:64]),
    .read_enable(1'b1),
    .read_address(read_address),
    .read_data(read_word[127:64])
  );

  pjc_sram_128x64 u_sram2 (
    .clk(clk),
    .write_enable(srst_n),
    .write_address(write_address),
    .write_data(write_word[191:128]),
    .read_enable(1'b1),
    .read_address(read_address),
    .read_data(read_word[191:128])
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_valid <= 1'b0;
      read_sob <= 1'b0;
    end else begin
      read_valid <= filled & read_word[SLICE_BITS];
      read_sob <= filled & read_word[SLICE_BITS] & read_word[SLICE_BITS+1];
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_word[SLICE_BITS-1:0];
  end

endmodule
