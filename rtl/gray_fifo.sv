// Gray-pointer FIFO from clk_rx into clk_otn

module gray_fifo
  import davangere_pkg::*;
#(
  parameter int ENTRIES = FIFO_ENTRIES
) (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic [67:0] write_word,
  output logic        write_dropped,
  output logic [15:0] dropped_count,
  output logic [15:0] written_count,
  input  logic        read_clk,
  input  logic        read_reset,
  output logic [4:0]  read_count,
  output logic [67:0] read_word,
  input  logic        read_pop,
  output logic        read_arrival,
  output logic        read_full);

  // Check the depth
  if (ENTRIES % 2 != 0 || ENTRIES < 4 || ENTRIES > 16) begin : gen_depth_check
    $error("gray_fifo: ENTRIES must be even and between 4 and 16");
  end

  // Pointers count 2 x ENTRIES values around 2^(BITS-1), so that the wrap also changes one bit
  localparam int BITS = (ENTRIES <= 4) ? 3 : (ENTRIES <= 8) ? 4 : 5;
  localparam int INDEX_BITS = BITS - 1;
  localparam logic [BITS-1:0] BASE = BITS'((1 << (BITS - 1)) - ENTRIES);
  localparam logic [BITS-1:0] LAST = BITS'((1 << (BITS - 1)) + ENTRIES - 1);
  localparam logic [BITS:0] SPAN = (BITS + 1)'(2 * ENTRIES);
  localparam logic [BITS-1:0] BASE_GRAY = BASE ^ (BASE >> 1);
  localparam logic [INDEX_BITS-1:0] INDEX_LAST = INDEX_BITS'(ENTRIES - 1);
  localparam int COUNT_BITS = (ENTRIES < 8) ? 3 : (ENTRIES < 16) ? 4 : 5;

  function automatic logic [BITS-1:0] to_gray(input logic [BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [BITS-1:0] to_binary(input logic [BITS-1:0] gray);
    logic [BITS-1:0] binary;
    binary[BITS-1] = gray[BITS-1];
    for (int i = BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [BITS-1:0] successor(input logic [BITS-1:0] pointer);
    return (pointer == LAST) ? BASE : pointer + BITS'(1);
  endfunction

  // Entries between two pointers, modulo 2 x ENTRIES
  function automatic logic [4:0] distance(input logic [BITS-1:0] ahead, input logic [BITS-1:0] behind);
    logic [BITS:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (difference[BITS]) begin
      difference = difference + SPAN;
    end
    return 5'(difference[BITS-1:0]);
  endfunction

  logic [BITS-1:0] write_gray;
  logic [BITS-1:0] read_gray;
  logic [BITS-1:0] read_gray_in_write;
  logic [BITS-1:0] write_gray_in_read;

  // Cross the pointers
  synchronizer #(.STAGES(2), .WIDTH(BITS)) u_sync_read_pointer (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_in_write));

  synchronizer #(.STAGES(3), .WIDTH(BITS)) u_sync_write_pointer (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_in_read));

  // Write end
  logic [BITS-1:0]       write_pointer;
  logic [INDEX_BITS-1:0] write_index;
  logic                  write_reset_seen;
  logic                  write_started;
  logic                  write_space;
  logic                  write_enable;
  logic                  write_drop;
  logic                  read_at_base;

  assign write_pointer = to_binary(write_gray);
  assign read_at_base = read_gray_in_write == BASE_GRAY;
  assign write_space = distance(write_pointer, to_binary(read_gray_in_write)) != 5'(ENTRIES);
  assign write_enable = write_valid & write_started & write_space & ~write_reset;
  assign write_drop = write_valid & write_started & ~write_space;

  // Write only after the read pointer is seen at base, during the hold or after it. The
  // first cycle of each hold forgets a sighting from before.
  always_ff @(posedge write_clk) begin
    write_reset_seen <= write_reset;
    if (write_reset) begin
      write_started <= write_reset_seen & (write_started | read_at_base);
    end else begin
      write_started <= write_started | read_at_base;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_gray <= BASE_GRAY;
      write_index <= '0;
      write_dropped <= 1'b0;
      dropped_count <= 16'd0;
      written_count <= 16'd0;
    end else begin
      write_dropped <= write_drop;
      if (write_enable) begin
        write_gray <= to_gray(successor(write_pointer));
        write_index <= (write_index == INDEX_LAST) ? '0 : write_index + 1'b1;
        written_count <= written_count + 16'd1;
      end
      if (write_drop) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  // Storage, one gated clock per entry. The gates take no reset term: a hold of the
  // write end must not overwrite entries that the read end can still pop.
  logic [67:0] storage [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic        entry_clk;
    logic [67:0] entry_word;

    clock_gate u_gate (
      .clk(write_clk),
      .enable(write_enable && write_index == INDEX_BITS'(e)),
      .reset(1'b0),
      .test_enable(test_mode),
      .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      entry_word <= write_word;
    end

    assign storage[e] = entry_word;
  end

  // Read end
  logic [BITS-1:0]       read_pointer;
  logic [INDEX_BITS-1:0] read_index;
  logic [BITS-1:0]       write_gray_previous;
  logic                  read_reset_seen;
  logic                  read_started;
  logic                  write_at_base;
  logic                  read_take;
  logic [BITS-1:0]       write_in_read;
  logic [4:0]            count_kept;
  logic [4:0]            count_taken;
  logic [4:0]            count_next;
  logic [COUNT_BITS-1:0] count;

  assign read_pointer = to_binary(read_gray);
  assign write_at_base = write_gray_in_read == BASE_GRAY;
  assign write_in_read = to_binary(write_gray_in_read);
  assign read_take = read_pop & (read_count != 5'd0);
  assign count_kept = distance(write_in_read, read_pointer);
  assign count_taken = distance(write_in_read, successor(read_pointer));
  assign count_next = read_take ? count_taken : count_kept;

  // Read only after the write pointer is seen at base, by the same rule
  always_ff @(posedge read_clk) begin
    read_reset_seen <= read_reset;
    write_gray_previous <= write_gray_in_read;
    if (read_reset) begin
      read_started <= read_reset_seen & (read_started | write_at_base);
    end else begin
      read_started <= read_started | write_at_base;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_gray <= BASE_GRAY;
      read_index <= '0;
      count <= '0;
      read_full <= 1'b0;
      read_arrival <= 1'b0;
    end else begin
      if (read_take) begin
        read_gray <= to_gray(successor(read_pointer));
        read_index <= (read_index == INDEX_LAST) ? '0 : read_index + 1'b1;
      end
      count <= read_started ? COUNT_BITS'(count_next) : '0;
      read_full <= read_started & (count_next == 5'(ENTRIES));
      read_arrival <= read_started & (write_gray_in_read != write_gray_previous);
    end
  end

  assign read_count = 5'(count);

  // Head entry, stable while read_count shows it
  assign read_word = storage[read_index];

endmodule
