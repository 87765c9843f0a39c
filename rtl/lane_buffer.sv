// Lane buffer

module lane_buffer
  import davangere_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [4:0]            fifo_count,
  input  logic [FIFO_WIDTH-1:0] fifo_word,
  output logic                  fifo_pop,
  input  logic                  read_first,
  input  logic                  read_both,
  input  logic                  flush,
  input  logic                  trim,
  output logic [8:0]            fill,
  output logic [BLOCK_BITS-1:0] block,
  output logic                  parity_error);

  logic                  read_now;
  logic                  write_issue;
  logic                  second_read;
  logic                  read_pending;
  logic                  sram_read;
  logic [7:0]            read_pointer;
  logic [7:0]            write_pointer;
  logic                  sram_enable;
  logic                  sram_write;
  logic [7:0]            sram_address;
  logic [FIFO_WIDTH-1:0] write_data;
  logic [33:0]           read_low;
  logic [33:0]           read_high;
  logic                  parity_bad;
  logic                  read_last;
  logic                  block_clock_enable;
  logic                  block_clk;

  // Give reads the address register, so that a write waits in the FIFO
  assign read_now = read_first | second_read;
  assign write_issue = fifo_count != 5'd0 && !fill[8] && !flush && !read_now;

  // Drop the FIFO head unwritten while the buffer is flushed
  assign fifo_pop = write_issue | (flush && fifo_count != 5'd0);

  // Drive the macro pins from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 8'd0;
    end else begin
      sram_enable <= read_now | write_issue;
      sram_write <= write_issue;
      sram_address <= read_now ? read_pointer : write_pointer;
    end
  end

  // Take the FIFO head every cycle, since the macro only writes it with sram_write
  always_ff @(posedge clk) begin
    write_data <= fifo_word;
  end

  // Advance the pointers and count the fill. A flush in the cycle of a second
  // read must win over its pointer advance, because the fill already counts
  // both blocks of the slot. A trim drops the oldest block unread.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 8'd0;
      write_pointer <= 8'd0;
      fill <= 9'd0;
      second_read <= 1'b0;
    end else begin
      second_read <= read_first & read_both;
      if (write_issue) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (flush) begin
        read_pointer <= write_pointer;
      end else if (read_now || trim) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (flush) begin
        fill <= 9'd0;
      end else if (read_first) begin
        fill <= read_both ? fill - 9'd2 : fill - 9'd1;
      end else if (write_issue && !trim) begin
        fill <= fill + 9'd1;
      end else if (trim && !write_issue) begin
        fill <= fill - 9'd1;
      end
    end
  end

  // Store the low half west and the high half east
  sram_256x34 u_sram_low (
    .clk(clk),
    .test_enable(scan_en),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(write_data[33:0]),
    .read_data(read_low));

  sram_256x34 u_sram_high (
    .clk(clk),
    .test_enable(scan_en),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(write_data[67:34]),
    .read_data(read_high));

  // Follow each read to the macro output
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      sram_read <= 1'b0;
    end else begin
      read_pending <= read_now;
      sram_read <= read_pending;
    end
  end

  // Clock the read register in a read cycle and the cycle after it. Without
  // a read it loads the replacement block, so the cycle after takes that
  // value once and the register then holds it.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_last <= 1'b0;
    end else begin
      read_last <= sram_read;
    end
  end

  assign block_clock_enable = sram_read | read_last;

  clock_gate u_block_gate (
    .clk(clk),
    .enable(block_clock_enable),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(block_clk));

  // Check even parity of both halves and replace a bad block
  assign parity_bad = (^read_low) | (^read_high);

  always_ff @(posedge block_clk) begin
    if (reset) begin
      block <= REPLACEMENT_BLOCK;
      parity_error <= 1'b0;
    end else begin
      block <= sram_read && !parity_bad ? {read_high[31:0], read_low[32:0]} : REPLACEMENT_BLOCK;
      parity_error <= sram_read & parity_bad;
    end
  end

endmodule
