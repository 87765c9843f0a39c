// Lane: receive front to lane word

module lane
  import davangere_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk_rx,
  input  logic        rx_reset,
  input  logic        rx_otn_reset,
  input  logic        rx_cfg_reset,
  input  logic [19:0] rx_data,
  input  logic        rx_los,
  input  logic        clk_otn,
  input  logic        otn_reset,
  input  logic        otn_rx_reset,
  input  logic        otn_cfg_reset,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        frame_strobe,
  input  logic        slot_strobe,
  output logic [95:0] lane_word,
  input  logic        otn_config_request,
  input  logic [35:0] otn_config_data,
  output logic        otn_config_acknowledge,
  input  logic        rx_config_request,
  input  logic [15:0] rx_config_data,
  output logic        rx_config_acknowledge,
  input  logic        otn_status_request,
  input  logic [1:0]  otn_status_address,
  output logic        otn_status_acknowledge,
  output logic [31:0] otn_status_data,
  input  logic        rx_status_request,
  input  logic [1:0]  rx_status_address,
  output logic        rx_status_acknowledge,
  output logic [31:0] rx_status_data,
  output logic        lock_loss_toggle,
  output logic        rx_lost_toggle);

  // Handshake ends and the FIFO ends are held by either domain's reset
  logic rx_handshake_reset;
  logic otn_handshake_reset;
  logic fifo_write_reset;
  logic fifo_read_reset;

  // clk_rx side
  rx_config_t  rx_configuration;
  logic        symbol_valid;
  logic [8:0]  symbol0;
  logic [8:0]  symbol1;
  logic        error0;
  logic        error1;
  logic        block_start;
  logic        block_deliver;
  logic        hyperframe_start;
  logic [1:0]  lock_state;
  logic        los;
  logic [4:0]  offset;
  logic [15:0] code_violations;
  logic [15:0] disparity_errors;
  logic [7:0]  lock_losses;
  logic [7:0]  hyperframes;
  logic        lock_loss;
  logic        fifo_write_valid;
  logic [FIFO_WIDTH-1:0] fifo_write_word;
  logic [15:0] dropped_count;
  logic [15:0] written_count;
  logic        rx_down;
  logic        rx_toggle;
  logic [1:0]  rx_status_select;
  logic [31:0] rx_status_word;

  // clk_otn side
  otn_config_t otn_configuration;
  logic [4:0]  fifo_count;
  logic [FIFO_WIDTH-1:0] fifo_word;
  logic        fifo_pop;
  logic        fifo_arrival;
  logic        fifo_full;
  logic        rx_down_seen;
  logic        rx_toggle_seen;
  logic        read_first;
  logic        read_both;
  logic        flush;
  logic        trim;
  logic [8:0]  buffer_fill;
  logic [BLOCK_BITS-1:0] block;
  logic        parity_error;
  logic        word_data;
  logic        word_double;
  logic        word_count;
  logic [36:0] count_field;
  logic [3:0][31:0] otn_status;
  logic [1:0]  otn_status_select;

  assign rx_handshake_reset = rx_reset | rx_cfg_reset;
  assign otn_handshake_reset = otn_reset | otn_cfg_reset;
  assign fifo_write_reset = rx_reset | rx_otn_reset;
  assign fifo_read_reset = otn_reset | otn_rx_reset;

  // Receive the hyperframe length
  config_receiver #(
    .WIDTH(16),
    .STAGES(2),
    .RESET_VALUE(16'(HF_LENGTH_DEFAULT))
  ) u_rx_config (
    .clk(clk_rx),
    .reset(rx_handshake_reset),
    .scan_en(scan_en),
    .request(rx_config_request),
    .data(rx_config_data),
    .acknowledge(rx_config_acknowledge),
    .configuration(rx_configuration));

  // Align, decode and lock
  rx_front u_rx_front (
    .clk(clk_rx),
    .reset(rx_reset),
    .test_mode(test_mode),
    .rx_data(rx_data),
    .rx_los(rx_los),
    .hf_length(rx_configuration.hf_length),
    .symbol_valid(symbol_valid),
    .symbol0(symbol0),
    .symbol1(symbol1),
    .error0(error0),
    .error1(error1),
    .block_start(block_start),
    .block_deliver(block_deliver),
    .hyperframe_start(hyperframe_start),
    .lock_state(lock_state),
    .los(los),
    .offset(offset),
    .code_violations(code_violations),
    .disparity_errors(disparity_errors),
    .lock_losses(lock_losses),
    .lock_loss(lock_loss),
    .hyperframes(hyperframes));

  // Transcode eight symbols into a block
  transcoder u_transcoder (
    .clk(clk_rx),
    .reset(rx_reset),
    .symbol_valid(symbol_valid),
    .block_start(block_start),
    .block_deliver(block_deliver),
    .hyperframe_start(hyperframe_start),
    .symbol0(symbol0),
    .symbol1(symbol1),
    .error0(error0),
    .error1(error1),
    .word_valid(fifo_write_valid),
    .word(fifo_write_word));

  // Cross into clk_otn
  gray_fifo u_fifo (
    .write_clk(clk_rx),
    .write_reset(fifo_write_reset),
    .test_mode(test_mode),
    .write_valid(fifo_write_valid),
    .write_word(fifo_write_word),
    .write_dropped(),
    .dropped_count(dropped_count),
    .written_count(written_count),
    .read_clk(clk_otn),
    .read_reset(fifo_read_reset),
    .read_count(fifo_count),
    .read_word(fifo_word),
    .read_pop(fifo_pop),
    .read_arrival(fifo_arrival),
    .read_full(fifo_full));

  // Register the link state and a divided clock for clk_otn to watch
  always_ff @(posedge clk_rx) begin
    if (rx_reset) begin
      rx_down <= 1'b1;
      rx_toggle <= 1'b0;
    end else begin
      rx_down <= los || lock_state != 2'd2;
      rx_toggle <= ~rx_toggle;
    end
  end

  // Carry each lock loss to clk_cfg as a toggle
  always_ff @(posedge clk_rx) begin
    if (rx_reset) begin
      lock_loss_toggle <= 1'b0;
    end else if (lock_loss) begin
      lock_loss_toggle <= ~lock_loss_toggle;
    end
  end

  // Answer the rx status reads
  always_comb begin
    case (rx_status_select)
      2'd0: rx_status_word = {8'd0, hyperframes, lock_losses, offset, los, lock_state};
      2'd1: rx_status_word = {disparity_errors, code_violations};
      2'd2: rx_status_word = {written_count, dropped_count};
      default: rx_status_word = 32'd0;
    endcase
  end

  status_responder #(
    .WIDTH(32),
    .ADDRESS_WIDTH(2),
    .STAGES(2)
  ) u_rx_status (
    .clk(clk_rx),
    .reset(rx_handshake_reset),
    .request(rx_status_request),
    .address(rx_status_address),
    .acknowledge(rx_status_acknowledge),
    .reply(rx_status_data),
    .select(rx_status_select),
    .word(rx_status_word));

  // Receive the depth, P and nominal Cm
  config_receiver #(
    .WIDTH(36),
    .STAGES(3),
    .RESET_VALUE({8'(DEPTH_DEFAULT), 14'(SLOTS_DEFAULT), 14'(CM_NOMINAL_DEFAULT)})
  ) u_otn_config (
    .clk(clk_otn),
    .reset(otn_handshake_reset),
    .scan_en(scan_en),
    .request(otn_config_request),
    .data(otn_config_data),
    .acknowledge(otn_config_acknowledge),
    .configuration(otn_configuration));

  // Bring the link state and the divided clock into clk_otn
  synchronizer #(.STAGES(3), .WIDTH(2)) u_sync_rx_state (
    .clk(clk_otn),
    .d({rx_down, rx_toggle}),
    .q({rx_down_seen, rx_toggle_seen}));

  // Map the client into the lane's slots
  gmp_mapper u_mapper (
    .clk(clk_otn),
    .reset(otn_reset),
    .scan_en(scan_en),
    .frame_strobe(frame_strobe),
    .slot_strobe(slot_strobe),
    .configuration(otn_configuration),
    .rx_reset_seen(otn_rx_reset),
    .rx_down(rx_down_seen),
    .rx_toggle(rx_toggle_seen),
    .fifo_count(fifo_count),
    .fifo_arrival(fifo_arrival),
    .fifo_full(fifo_full),
    .buffer_fill(buffer_fill),
    .parity_error(parity_error),
    .read_first(read_first),
    .read_both(read_both),
    .flush(flush),
    .trim(trim),
    .word_data(word_data),
    .word_double(word_double),
    .word_count(word_count),
    .count_field(count_field),
    .status(otn_status),
    .rx_lost_toggle(rx_lost_toggle));

  // Hold the blocks between FIFO and gearbox
  lane_buffer u_buffer (
    .clk(clk_otn),
    .reset(otn_reset),
    .scan_en(scan_en),
    .fifo_count(fifo_count),
    .fifo_word(fifo_word),
    .fifo_pop(fifo_pop),
    .read_first(read_first),
    .read_both(read_both),
    .flush(flush),
    .trim(trim),
    .fill(buffer_fill),
    .block(block),
    .parity_error(parity_error));

  // Pack the blocks into words
  gearbox u_gearbox (
    .clk(clk_otn),
    .reset(otn_reset),
    .scan_en(scan_en),
    .word_data(word_data),
    .word_double(word_double),
    .word_count(word_count),
    .count_field(count_field),
    .block(block),
    .word(lane_word));

  // Answer the otn status reads
  status_responder #(
    .WIDTH(32),
    .ADDRESS_WIDTH(2),
    .STAGES(3)
  ) u_otn_status (
    .clk(clk_otn),
    .reset(otn_handshake_reset),
    .request(otn_status_request),
    .address(otn_status_address),
    .acknowledge(otn_status_acknowledge),
    .reply(otn_status_data),
    .select(otn_status_select),
    .word(otn_status[otn_status_select]));

endmodule
