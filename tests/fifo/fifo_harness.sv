// FIFO test harness for one depth

`timescale 1ns/1ps

module fifo_harness #(parameter int ENTRIES = 8, parameter int INDEX = 0) (
  input  bit start,
  output bit done,
  output int errors);

  localparam int SEGMENTS = 24;
  localparam real RESET_NS = 200.0;

  // Clocks and the raw reset pins of the two domains
  logic write_clk;
  logic read_clk;
  real  write_period;
  real  read_period;
  logic rx_pin_n;
  logic otn_pin_n;
  bit   cross_reset;

  // Resets as the lane builds them: own pin, and the other pin synchronized
  logic [1:0] rx_in_write;
  logic [1:0] otn_in_write;
  logic [2:0] otn_in_read;
  logic [2:0] rx_in_read;
  logic       write_reset;
  logic       read_reset;

  always @(posedge write_clk) begin
    rx_in_write <= {rx_in_write[0], !rx_pin_n};
    otn_in_write <= {otn_in_write[0], !otn_pin_n};
  end

  always @(posedge read_clk) begin
    otn_in_read <= {otn_in_read[1:0], !otn_pin_n};
    rx_in_read <= {rx_in_read[1:0], !rx_pin_n};
  end

  assign write_reset = rx_in_write[1] | (cross_reset & otn_in_write[1]);
  assign read_reset = otn_in_read[2] | (cross_reset & rx_in_read[2]);

  // Design under test
  logic        write_valid;
  logic [67:0] write_word;
  logic        write_dropped;
  logic [15:0] dropped_count;
  logic [15:0] written_count;
  logic [4:0]  read_count;
  logic [67:0] read_word;
  logic        read_pop;
  logic        read_arrival;
  logic        read_full;

  gray_fifo #(.ENTRIES(ENTRIES)) dut (
    .write_clk     (write_clk),
    .write_reset   (write_reset),
    .test_mode     (1'b0),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .write_dropped (write_dropped),
    .dropped_count (dropped_count),
    .written_count (written_count),
    .read_clk      (read_clk),
    .read_reset    (read_reset),
    .read_count    (read_count),
    .read_word     (read_word),
    .read_pop      (read_pop),
    .read_arrival  (read_arrival),
    .read_full     (read_full));

  // Traffic settings of the current segment
  bit  writing;
  bit  reading;
  int  write_percent;
  int  read_percent;
  int  write_every;
  bit  judging;

  // Writer and reader records
  longint next_seq;
  longint presented;
  longint write_cycle;
  longint popped;
  longint last_popped_seq;
  longint gaps;
  longint arrivals;
  longint pops_total;
  real    pop_times [$];
  int     previous_count;
  bit     previous_pop;
  bit     write_reset_seen;
  bit     read_reset_seen;
  bit     read_reset_held;
  bit     stale_watch;
  longint first_fresh_seq;
  bit     after_reset;
  bit     gap_skip;
  longint presented_at_release;
  longint popped_at_reset;
  longint arrivals_at_reset;
  longint gaps_at_reset;

  function automatic logic [67:0] encode(input longint seq);
    return {32'(seq), 4'(INDEX), ~32'(seq)};
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR depth %0d t=%0.3f ns: %s", ENTRIES, $realtime, message);
    end
  endfunction

  // Clock generators with periods set per segment
  initial begin
    write_clk = 1'b0;
    wait (start);
    forever begin
      #(write_period / 2.0);
      write_clk = ~write_clk;
    end
  end

  initial begin
    read_clk = 1'b0;
    wait (start);
    #(0.37 * real'(INDEX + 1));
    forever begin
      #(read_period / 2.0);
      read_clk = ~read_clk;
    end
  end

  // Write side: present numbered words, track the write end's reset
  always @(negedge write_clk) begin
    write_cycle++;
    if (write_reset) begin
      write_reset_seen = 1'b1;
    end else if (write_reset_seen) begin
      write_reset_seen = 1'b0;
      first_fresh_seq = next_seq;
      presented_at_release = presented;
      if (judging && (written_count != 0 || dropped_count != 0)) begin
        fail($sformatf("counters %0d written, %0d dropped just after the write end's reset", written_count, dropped_count));
      end
    end
    if (writing && (write_every == 0 ? ($urandom % 100 < write_percent) : (write_cycle % write_every == 0))) begin
      write_valid <= 1'b1;
      write_word <= encode(next_seq);
      next_seq++;
      if (!write_reset) begin
        presented++;
      end
    end else begin
      write_valid <= 1'b0;
      write_word <= '0;
    end
  end

  // Read side: judge the visible count and every word taken
  always @(negedge read_clk) begin
    logic pop;
    longint seq;
    pop = 1'b0;
    if (read_reset) begin
      read_reset_held = read_reset_seen;
      read_reset_seen = 1'b1;
      gap_skip = 1'b1;
      popped_at_reset = popped;
      arrivals_at_reset = arrivals;
      gaps_at_reset = gaps;
      if (after_reset) begin
        stale_watch = 1'b1;
      end
      if (judging && read_reset_held && (read_count != 0 || read_full)) begin
        fail($sformatf("read end in reset shows %0d entries", read_count));
      end
    end else if (judging) begin
      if (read_count > ENTRIES) begin
        fail($sformatf("%0d entries visible", read_count));
      end
      if (read_full != (read_count == ENTRIES)) begin
        fail($sformatf("read_full %b with %0d entries", read_full, read_count));
      end
      if (!read_reset_seen && int'(read_count) < previous_count - int'(previous_pop)) begin
        fail($sformatf("visible count falls from %0d to %0d with %0d taken", previous_count, read_count, previous_pop));
      end
      if (longint'(read_count) > presented - popped) begin
        fail($sformatf("%0d entries visible, but only %0d words were presented and not yet taken", read_count, presented - popped));
      end
      if (read_arrival) begin
        arrivals++;
      end

      // Take the head word at random
      if (reading && read_count != 0 && $urandom % 100 < read_percent) begin
        pop = 1'b1;
        seq = longint'(read_word[67:36]);
        if (read_word != encode(seq)) begin
          fail($sformatf("head word %h is not a word that was written", read_word));
        end else begin
          if (seq <= last_popped_seq) begin
            fail($sformatf("word %0d taken after word %0d: repeated or out of order", seq, last_popped_seq));
          end
          if (stale_watch && (first_fresh_seq < 0 || seq < first_fresh_seq)) begin
            fail($sformatf("word %0d, written before the reset, taken after it", seq));
          end
          if (last_popped_seq >= 0 && !gap_skip && seq > last_popped_seq + 1) begin
            gaps += seq - last_popped_seq - 1;
          end
          gap_skip = 1'b0;
          last_popped_seq = seq;
          popped++;
          pop_times.push_back($realtime);
        end
      end
      read_reset_seen = 1'b0;
      read_reset_held = 1'b0;
    end
    previous_count = int'(read_count);
    previous_pop = pop;
    read_pop <= pop;
  end

  // Drops only when the write end can believe the FIFO full
  always @(posedge write_clk) begin
    int recent;
    if (write_dropped && judging && !write_reset) begin
      recent = 0;
      while (pop_times.size() > 0 && pop_times[0] < $realtime - 4.0 * write_period - 5.0 * read_period) begin
        void'(pop_times.pop_front());
      end
      recent = pop_times.size();
      if (presented - popped + recent < ENTRIES) begin
        fail($sformatf("word dropped with %0d in flight and %0d taken lately, of %0d entries", presented - popped, recent, ENTRIES));
      end
    end
  end

  // Wait until the reader has taken everything the writer got in
  task automatic drain();
    writing = 1'b0;
    reading = 1'b1;
    read_percent = 100;
    repeat (40) @(negedge write_clk);
    repeat (40) @(negedge read_clk);
    while (read_count != 0) begin
      @(negedge read_clk);
    end
    repeat (8) @(negedge read_clk);
    repeat (8) @(negedge write_clk);

    // Words offered after the last one taken were dropped, unless a reset discarded them
    if (!gap_skip && next_seq - 1 > last_popped_seq && last_popped_seq >= 0) begin
      gaps += next_seq - 1 - last_popped_seq;
    end
    last_popped_seq = next_seq - 1;
  endtask

  // Counts since a segment began must add up after the drain
  task automatic reconcile(input string kind, input int written_start, input int dropped_start, input longint presented_start,
                           input longint popped_start, input longint gaps_start, input longint arrivals_start, input bit exact_arrivals,
                           input int startup_slack);
    int written;
    int dropped;
    longint offered;
    written = (int'(written_count) - written_start + 65536) % 65536;
    dropped = (int'(dropped_count) - dropped_start + 65536) % 65536;
    offered = presented - presented_start;
    if (offered < longint'(written + dropped) || offered > longint'(written + dropped + startup_slack)) begin
      fail($sformatf("%s: %0d words offered, the FIFO counted %0d written and %0d dropped", kind, offered, written, dropped));
    end
    if (popped - popped_start != longint'(written)) begin
      fail($sformatf("%s: %0d words taken, %0d written", kind, popped - popped_start, written));
    end
    if (gaps - gaps_start != longint'(dropped)) begin
      fail($sformatf("%s: %0d words missing from the taken sequence, %0d counted as dropped", kind, gaps - gaps_start, dropped));
    end
    if (exact_arrivals && arrivals - arrivals_start != longint'(written)) begin
      fail($sformatf("%s: %0d arrival strobes for %0d words written", kind, arrivals - arrivals_start, written));
    end
    if (!exact_arrivals && arrivals - arrivals_start > longint'(written)) begin
      fail($sformatf("%s: %0d arrival strobes for only %0d words written", kind, arrivals - arrivals_start, written));
    end
  endtask

  task automatic reset_pin(input bit rx_side);
    if (rx_side) begin
      rx_pin_n = 1'b0;
    end else begin
      otn_pin_n = 1'b0;
    end
    #(RESET_NS);
    rx_pin_n = 1'b1;
    otn_pin_n = 1'b1;
  endtask

  initial begin : run
    int kind;
    int written_start;
    int dropped_start;
    longint presented_start;
    longint popped_start;
    longint gaps_start;
    longint arrivals_start;
    int reset_count;
    errors = 0;
    done = 1'b0;
    write_period = 2.0;
    read_period = 1.0;
    cross_reset = !$test$plusargs("fault_no_cross_reset");
    rx_pin_n = 1'b0;
    otn_pin_n = 1'b0;
    rx_in_write = 2'b11;
    otn_in_write = 2'b11;
    otn_in_read = 3'b111;
    rx_in_read = 3'b111;
    write_valid = 1'b0;
    write_word = '0;
    read_pop = 1'b0;
    writing = 1'b0;
    reading = 1'b0;
    judging = 1'b0;
    write_percent = 50;
    read_percent = 50;
    write_every = 0;
    next_seq = 0;
    presented = 0;
    write_cycle = 0;
    popped = 0;
    last_popped_seq = -1;
    gaps = 0;
    arrivals = 0;
    pops_total = 0;
    previous_count = 0;
    previous_pop = 1'b0;
    write_reset_seen = 1'b0;
    read_reset_seen = 1'b0;
    read_reset_held = 1'b0;
    stale_watch = 1'b0;
    first_fresh_seq = -1;
    after_reset = 1'b0;
    gap_skip = 1'b0;
    presented_at_release = 0;
    popped_at_reset = 0;
    arrivals_at_reset = 0;
    gaps_at_reset = 0;
    reset_count = 0;
    wait (start);

    // Both ends from reset
    #(RESET_NS);
    rx_pin_n = 1'b1;
    otn_pin_n = 1'b1;
    repeat (10) @(negedge write_clk);
    repeat (10) @(negedge read_clk);
    judging = 1'b1;

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      kind = segment % 4;
      written_start = int'(written_count);
      dropped_start = int'(dropped_count);
      presented_start = presented;
      popped_start = popped;
      gaps_start = gaps;
      arrivals_start = arrivals;
      stale_watch = 1'b0;
      after_reset = 1'b0;

      // Pick the clock ratio and the traffic of this segment
      if (kind == 0) begin
        write_period = 2.034;
        read_period = 0.916;
        write_every = 4;
        read_percent = 60 + int'($urandom % 41);
      end else begin
        write_period = 0.8 + real'($urandom % 5200) / 1000.0;
        read_period = 0.8 + real'($urandom % 5200) / 1000.0;
        write_every = 0;
        write_percent = 10 + int'($urandom % 91);
        read_percent = 10 + int'($urandom % 91);
      end
      writing = 1'b1;
      reading = 1'b1;
      #(400.0 + real'($urandom % 1200));

      // Reset one end alone in mid-traffic
      if (kind == 2 || kind == 3) begin
        drain();
        reconcile($sformatf("segment %0d before its reset", segment), written_start, dropped_start, presented_start, popped_start,
                  gaps_start, arrivals_start, 1'b0, 0);
        writing = 1'b1;
        reading = 1'b1;
        #(50.0 + real'($urandom % 300));
        after_reset = 1'b1;
        first_fresh_seq = -1;
        reset_pin(kind == 2);
        reset_count++;
        repeat (12) @(negedge write_clk);
        repeat (12) @(negedge read_clk);
        written_start = 0;
        dropped_start = 0;
        presented_start = presented_at_release;
        popped_start = popped_at_reset;
        gaps_start = gaps_at_reset;
        arrivals_start = arrivals_at_reset;
        after_reset = 1'b0;
        #(400.0 + real'($urandom % 800));
      end
      drain();
      reconcile($sformatf("segment %0d (%s, write %0.3f ns, read %0.3f ns)", segment,
                          kind == 0 ? "receive-like" : (kind == 1 ? "random" : (kind == 2 ? "after a write-end reset" : "after a read-end reset")),
                          write_period, read_period), written_start, dropped_start, presented_start, popped_start, gaps_start,
                arrivals_start, kind == 0, (kind >= 2) ? 12 : 0);
    end
    $display("depth %0d: %0d words taken, %0d dropped as full, %0d arrival strobes, %0d resets, %0d errors", ENTRIES, popped,
             gaps, arrivals, reset_count, errors);
    done = 1'b1;
  end

endmodule
