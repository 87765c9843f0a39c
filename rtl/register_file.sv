// Register file and lane handshakes

module register_file
  import davangere_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        otn_in_reset,
  input  logic [3:0]  rx_in_reset,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  output logic [3:0]  otn_config_request,
  output logic [35:0] otn_config_data [4],
  input  logic [3:0]  otn_config_acknowledge,
  output logic [3:0]  rx_config_request,
  output logic [15:0] rx_config_data [4],
  input  logic [3:0]  rx_config_acknowledge,
  output logic [3:0]  otn_status_request,
  output logic [1:0]  otn_status_address [4],
  input  logic [3:0]  otn_status_acknowledge,
  input  logic [31:0] otn_status_data [4],
  output logic [3:0]  rx_status_request,
  output logic [1:0]  rx_status_address [4],
  input  logic [3:0]  rx_status_acknowledge,
  input  logic [31:0] rx_status_data [4],
  input  logic [3:0]  lock_loss_toggle,
  input  logic [3:0]  rx_lost_toggle);

  localparam logic [31:0] ID_VALUE = 32'h4D41_5034;
  localparam logic [5:0] TIMER_LAST = 6'(HANDSHAKE_TIMEOUT - 1);

  logic [7:0]  page;
  logic [7:0]  offset;
  logic        global_page;
  logic        lane_page;
  logic [1:0]  lane_index;
  logic        rx_status_hit;
  logic        otn_status_hit;
  logic        status_read;
  logic [31:0] local_data;

  logic        armed;
  logic        busy;
  logic        issued;
  logic [5:0]  timer;
  logic        accept;
  logic        write_enable;
  logic        target_in_reset;
  logic        target_idle;
  logic [31:0] target_data;
  logic        timed_out;
  logic        issue;
  logic [7:0]  alarm;
  logic [3:0]  lock_loss_seen;
  logic [3:0]  lock_loss_reference;
  logic [3:0]  rx_lost_seen;
  logic [3:0]  rx_lost_reference;
  logic [7:0]  lane_held;
  logic [7:0]  lane_event;
  logic [7:0]  lane_clear;
  logic [7:0]  lane_alarm;

  otn_config_t otn_config [4];
  rx_config_t  rx_config [4];

  logic        otn_end_reset;
  logic [3:0]  rx_end_reset;
  logic [3:0]  otn_config_write;
  logic [3:0]  rx_config_write;
  logic [3:0]  otn_config_start;
  logic [3:0]  rx_config_start;
  logic [3:0]  otn_status_issue;
  logic [3:0]  rx_status_issue;
  logic [3:0]  otn_config_ack_sync;
  logic [3:0]  rx_config_ack_sync;
  logic [3:0]  otn_status_ack_sync;
  logic [3:0]  rx_status_ack_sync;

  // Decode the word address
  assign page = cfg_addr[15:8];
  assign offset = cfg_addr[7:0];
  assign global_page = page == 8'h00;
  assign lane_page = page >= 8'h01 && page <= 8'h04;
  assign lane_index = page[1:0] - 2'd1;
  assign rx_status_hit = lane_page && offset >= 8'h10 && offset <= 8'h12;
  assign otn_status_hit = lane_page && offset >= 8'h20 && offset <= 8'h23;
  assign status_read = !cfg_write && (rx_status_hit || otn_status_hit);

  // Read the registers held in clk_cfg
  always_comb begin
    local_data = '0;
    if (global_page) begin
      case (offset)
        8'h00: local_data = ID_VALUE;
        8'h01: local_data = {27'd0, 5'(FIFO_ENTRIES)};
        8'h02: local_data = {27'd0, rx_in_reset, otn_in_reset};
        8'h03: local_data = {16'd0, lane_alarm, alarm};
        default: local_data = '0;
      endcase
    end
    if (lane_page) begin
      case (offset)
        8'h00: local_data = {24'd0, otn_config[lane_index].depth};
        8'h01: local_data = {18'd0, otn_config[lane_index].slots};
        8'h02: local_data = {18'd0, otn_config[lane_index].cm_nominal};
        8'h03: local_data = {16'd0, rx_config[lane_index].hf_length};
        default: local_data = '0;
      endcase
    end
  end

  // Select the domain of a status read
  assign target_in_reset = otn_status_hit ? otn_in_reset : rx_in_reset[lane_index];
  assign target_idle = otn_status_hit ? otn_status_request[lane_index] == otn_status_ack_sync[lane_index]
                                      : rx_status_request[lane_index] == rx_status_ack_sync[lane_index];
  assign target_data = otn_status_hit ? otn_status_data[lane_index] : rx_status_data[lane_index];

  // Serve one host access at a time, the next only after cfg_req was low
  assign accept = !busy && armed && cfg_req;
  assign write_enable = accept && cfg_write;
  assign timed_out = timer == TIMER_LAST;
  assign issue = busy && !target_in_reset && !issued && target_idle && !timed_out;

  always_ff @(posedge clk) begin
    // A request held through a reset is served once it ends, because no
    // access is acknowledged during the reset.
    if (reset) begin
      armed <= 1'b1;
      busy <= 1'b0;
      issued <= 1'b0;
      timer <= 6'd0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      alarm <= 8'd0;
    end else begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      if (!cfg_req) begin
        armed <= 1'b1;
      end
      if (busy) begin
        timer <= timer + 6'd1;
        if (target_in_reset) begin
          busy <= 1'b0;
          cfg_ack <= 1'b1;
        end else if (issued && target_idle) begin
          busy <= 1'b0;
          cfg_ack <= 1'b1;
          cfg_rdata <= target_data;
        end else if (timed_out) begin
          busy <= 1'b0;
          cfg_ack <= 1'b1;
          cfg_rdata <= '1;
          alarm[{otn_status_hit, lane_index}] <= 1'b1;
        end else if (issue) begin
          issued <= 1'b1;
        end
      end else if (accept) begin
        armed <= 1'b0;
        if (status_read && !target_in_reset) begin
          busy <= 1'b1;
          issued <= 1'b0;
          timer <= 6'd0;
        end else begin
          // Answer a status read of a domain in reset here too, with 0
          cfg_ack <= 1'b1;
          if (!cfg_write) begin
            cfg_rdata <= local_data;
          end
          if (cfg_write && global_page && offset == 8'h03) begin
            alarm <= alarm & ~cfg_wdata[7:0];
          end
        end
      end
    end
  end

  // Bring the lock-loss and lost-clock toggles into clk_cfg
  synchronizer #(.STAGES(3), .WIDTH(4)) u_sync_lock_loss (
    .clk(clk),
    .d(lock_loss_toggle),
    .q(lock_loss_seen));

  synchronizer #(.STAGES(3), .WIDTH(4)) u_sync_rx_lost (
    .clk(clk),
    .d(rx_lost_toggle),
    .q(rx_lost_seen));

  // Follow the far ends at every edge, in reset too
  always_ff @(posedge clk) begin
    lock_loss_reference <= lock_loss_seen;
    rx_lost_reference <= rx_lost_seen;
  end

  // Take no event while this end or the far end is in reset. A far end's
  // reset moves its toggle, and the move reaches the compare no earlier than
  // the fourth clk_cfg edge after the pin falls, where the reset holds this
  // end already.
  assign lane_held = {{4{otn_in_reset}}, rx_in_reset} | {8{reset}};
  assign lane_event = {rx_lost_seen ^ rx_lost_reference, lock_loss_seen ^ lock_loss_reference} & ~lane_held;
  assign lane_clear = (write_enable && global_page && offset == 8'h03) ? cfg_wdata[15:8] : 8'd0;

  // Set the lane alarms; an event wins over a clearing write
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_alarm <= 8'd0;
    end else begin
      lane_alarm <= (lane_alarm & ~lane_clear) | lane_event;
    end
  end

  // Hold the configuration copies
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < 4; lane++) begin
        otn_config[lane].depth <= 8'(DEPTH_DEFAULT);
        otn_config[lane].slots <= 14'(SLOTS_DEFAULT);
        otn_config[lane].cm_nominal <= 14'(CM_NOMINAL_DEFAULT);
        rx_config[lane].hf_length <= 16'(HF_LENGTH_DEFAULT);
      end
    end else if (write_enable && lane_page) begin
      case (offset)
        8'h00: otn_config[lane_index].depth <= cfg_wdata[7:0];
        8'h01: otn_config[lane_index].slots <= cfg_wdata[13:0];
        8'h02: otn_config[lane_index].cm_nominal <= cfg_wdata[13:0];
        8'h03: rx_config[lane_index].hf_length <= cfg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Bring the domain acknowledges into clk_cfg
  synchronizer #(.STAGES(2), .WIDTH(4)) u_sync_otn_config_ack (
    .clk(clk),
    .d(otn_config_acknowledge),
    .q(otn_config_ack_sync));

  synchronizer #(.STAGES(2), .WIDTH(4)) u_sync_rx_config_ack (
    .clk(clk),
    .d(rx_config_acknowledge),
    .q(rx_config_ack_sync));

  synchronizer #(.STAGES(2), .WIDTH(4)) u_sync_otn_status_ack (
    .clk(clk),
    .d(otn_status_acknowledge),
    .q(otn_status_ack_sync));

  synchronizer #(.STAGES(2), .WIDTH(4)) u_sync_rx_status_ack (
    .clk(clk),
    .d(rx_status_acknowledge),
    .q(rx_status_ack_sync));

  // Reset each handshake end from clk_cfg and from its domain
  assign otn_end_reset = reset || otn_in_reset;
  assign rx_end_reset = {4{reset}} | rx_in_reset;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic otn_config_toggle;
    logic otn_config_pending;
    logic rx_config_toggle;
    logic rx_config_pending;
    logic otn_status_toggle;
    logic rx_status_toggle;
    logic lane_write;

    // Mark a write to this lane's configuration
    assign lane_write = write_enable && lane_page && lane_index == 2'(lane);
    assign otn_config_write[lane] = lane_write && offset <= 8'h02;
    assign rx_config_write[lane] = lane_write && offset == 8'h03;

    // Start a transfer when one is pending and the last one is acknowledged
    assign otn_config_start[lane] = otn_config_pending && otn_config_toggle == otn_config_ack_sync[lane];
    assign rx_config_start[lane] = rx_config_pending && rx_config_toggle == rx_config_ack_sync[lane];

    // Send the otn configuration; a held end leaves it pending for resend
    always_ff @(posedge clk) begin
      if (otn_end_reset) begin
        otn_config_toggle <= 1'b0;
        otn_config_pending <= 1'b1;
      end else begin
        if (otn_config_start[lane]) begin
          otn_config_toggle <= ~otn_config_toggle;
          otn_config_pending <= 1'b0;
        end
        if (otn_config_write[lane]) begin
          otn_config_pending <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (otn_config_start[lane]) begin
        otn_config_data[lane] <= otn_config[lane];
      end
    end

    // Send the rx configuration
    always_ff @(posedge clk) begin
      if (rx_end_reset[lane]) begin
        rx_config_toggle <= 1'b0;
        rx_config_pending <= 1'b1;
      end else begin
        if (rx_config_start[lane]) begin
          rx_config_toggle <= ~rx_config_toggle;
          rx_config_pending <= 1'b0;
        end
        if (rx_config_write[lane]) begin
          rx_config_pending <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rx_config_start[lane]) begin
        rx_config_data[lane] <= rx_config[lane];
      end
    end

    // Request status words; the address is held until the acknowledge
    assign otn_status_issue[lane] = issue && otn_status_hit && lane_index == 2'(lane);
    assign rx_status_issue[lane] = issue && !otn_status_hit && lane_index == 2'(lane);

    always_ff @(posedge clk) begin
      if (otn_end_reset) begin
        otn_status_toggle <= 1'b0;
      end else if (otn_status_issue[lane]) begin
        otn_status_toggle <= ~otn_status_toggle;
      end
    end

    always_ff @(posedge clk) begin
      if (otn_status_issue[lane]) begin
        otn_status_address[lane] <= cfg_addr[1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rx_end_reset[lane]) begin
        rx_status_toggle <= 1'b0;
      end else if (rx_status_issue[lane]) begin
        rx_status_toggle <= ~rx_status_toggle;
      end
    end

    always_ff @(posedge clk) begin
      if (rx_status_issue[lane]) begin
        rx_status_address[lane] <= cfg_addr[1:0];
      end
    end

    // Drive the request toggles
    assign otn_config_request[lane] = otn_config_toggle;
    assign rx_config_request[lane] = rx_config_toggle;
    assign otn_status_request[lane] = otn_status_toggle;
    assign rx_status_request[lane] = rx_status_toggle;
  end

endmodule
