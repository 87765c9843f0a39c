// Davangere-MAP top level

module davangere_map (
  input  logic        clk_otn,
  input  logic        rst_otn_n,
  input  logic        otn_frame,
  input  logic        otn_grant,
  output logic [95:0] otn_data,
  output logic [1:0]  otn_lane,
  output logic        otn_valid,
  input  logic        clk_rx0,
  input  logic        clk_rx1,
  input  logic        clk_rx2,
  input  logic        clk_rx3,
  input  logic        rst_rx0_n,
  input  logic        rst_rx1_n,
  input  logic        rst_rx2_n,
  input  logic        rst_rx3_n,
  input  logic [19:0] rx0_data,
  input  logic [19:0] rx1_data,
  input  logic [19:0] rx2_data,
  input  logic [19:0] rx3_data,
  input  logic        rx0_los,
  input  logic        rx1_los,
  input  logic        rx2_los,
  input  logic        rx3_los,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out);

  logic        otn_reset;
  logic [3:0]  otn_rx_reset;
  logic        otn_cfg_reset;
  logic [3:0]  rx_reset;
  logic [3:0]  rx_otn_reset;
  logic [3:0]  rx_cfg_reset;
  logic        cfg_reset;
  logic        cfg_otn_reset;
  logic [3:0]  cfg_rx_reset;
  logic [3:0]  frame_strobe;
  logic [3:0]  slot_strobe;
  logic [95:0] lane_word [4];
  logic [3:0]  otn_config_request;
  logic [35:0] otn_config_data [4];
  logic [3:0]  otn_config_acknowledge;
  logic [3:0]  rx_config_request;
  logic [15:0] rx_config_data [4];
  logic [3:0]  rx_config_acknowledge;
  logic [3:0]  otn_status_request;
  logic [1:0]  otn_status_address [4];
  logic [3:0]  otn_status_acknowledge;
  logic [31:0] otn_status_data [4];
  logic [3:0]  rx_status_request;
  logic [1:0]  rx_status_address [4];
  logic [3:0]  rx_status_acknowledge;
  logic [31:0] rx_status_data [4];
  logic [3:0]  lock_loss_toggle;
  logic [3:0]  rx_lost_toggle;

  // Synchronize every reset pin into clk_otn
  reset_synchronizer #(.STAGES(3)) u_reset_otn (
    .clk(clk_otn),
    .reset_n_pin(rst_otn_n),
    .test_mode(test_mode),
    .reset(otn_reset));

  reset_synchronizer #(.STAGES(3)) u_reset_otn_rx0 (
    .clk(clk_otn),
    .reset_n_pin(rst_rx0_n),
    .test_mode(test_mode),
    .reset(otn_rx_reset[0]));

  reset_synchronizer #(.STAGES(3)) u_reset_otn_rx1 (
    .clk(clk_otn),
    .reset_n_pin(rst_rx1_n),
    .test_mode(test_mode),
    .reset(otn_rx_reset[1]));

  reset_synchronizer #(.STAGES(3)) u_reset_otn_rx2 (
    .clk(clk_otn),
    .reset_n_pin(rst_rx2_n),
    .test_mode(test_mode),
    .reset(otn_rx_reset[2]));

  reset_synchronizer #(.STAGES(3)) u_reset_otn_rx3 (
    .clk(clk_otn),
    .reset_n_pin(rst_rx3_n),
    .test_mode(test_mode),
    .reset(otn_rx_reset[3]));

  reset_synchronizer #(.STAGES(3)) u_reset_otn_cfg (
    .clk(clk_otn),
    .reset_n_pin(rst_cfg_n),
    .test_mode(test_mode),
    .reset(otn_cfg_reset));

  // Synchronize the lane 0 pin, rst_otn_n and rst_cfg_n into clk_rx0
  reset_synchronizer #(.STAGES(2)) u_reset_rx0 (
    .clk(clk_rx0),
    .reset_n_pin(rst_rx0_n),
    .test_mode(test_mode),
    .reset(rx_reset[0]));

  reset_synchronizer #(.STAGES(2)) u_reset_rx0_otn (
    .clk(clk_rx0),
    .reset_n_pin(rst_otn_n),
    .test_mode(test_mode),
    .reset(rx_otn_reset[0]));

  reset_synchronizer #(.STAGES(2)) u_reset_rx0_cfg (
    .clk(clk_rx0),
    .reset_n_pin(rst_cfg_n),
    .test_mode(test_mode),
    .reset(rx_cfg_reset[0]));

  // Synchronize the lane 1 pin, rst_otn_n and rst_cfg_n into clk_rx1
  reset_synchronizer #(.STAGES(2)) u_reset_rx1 (
    .clk(clk_rx1),
    .reset_n_pin(rst_rx1_n),
    .test_mode(test_mode),
    .reset(rx_reset[1]));

  reset_synchronizer #(.STAGES(2)) u_reset_rx1_otn (
    .clk(clk_rx1),
    .reset_n_pin(rst_otn_n),
    .test_mode(test_mode),
    .reset(rx_otn_reset[1]));

  reset_synchronizer #(.STAGES(2)) u_reset_rx1_cfg (
    .clk(clk_rx1),
    .reset_n_pin(rst_cfg_n),
    .test_mode(test_mode),
    .reset(rx_cfg_reset[1]));

  // Synchronize the lane 2 pin, rst_otn_n and rst_cfg_n into clk_rx2
  reset_synchronizer #(.STAGES(2)) u_reset_rx2 (
    .clk(clk_rx2),
    .reset_n_pin(rst_rx2_n),
    .test_mode(test_mode),
    .reset(rx_reset[2]));

  reset_synchronizer #(.STAGES(2)) u_reset_rx2_otn (
    .clk(clk_rx2),
    .reset_n_pin(rst_otn_n),
    .test_mode(test_mode),
    .reset(rx_otn_reset[2]));

  reset_synchronizer #(.STAGES(2)) u_reset_rx2_cfg (
    .clk(clk_rx2),
    .reset_n_pin(rst_cfg_n),
    .test_mode(test_mode),
    .reset(rx_cfg_reset[2]));

  // Synchronize the lane 3 pin, rst_otn_n and rst_cfg_n into clk_rx3
  reset_synchronizer #(.STAGES(2)) u_reset_rx3 (
    .clk(clk_rx3),
    .reset_n_pin(rst_rx3_n),
    .test_mode(test_mode),
    .reset(rx_reset[3]));

  reset_synchronizer #(.STAGES(2)) u_reset_rx3_otn (
    .clk(clk_rx3),
    .reset_n_pin(rst_otn_n),
    .test_mode(test_mode),
    .reset(rx_otn_reset[3]));

  reset_synchronizer #(.STAGES(2)) u_reset_rx3_cfg (
    .clk(clk_rx3),
    .reset_n_pin(rst_cfg_n),
    .test_mode(test_mode),
    .reset(rx_cfg_reset[3]));

  // Synchronize every reset pin into clk_cfg
  reset_synchronizer #(.STAGES(2)) u_reset_cfg (
    .clk(clk_cfg),
    .reset_n_pin(rst_cfg_n),
    .test_mode(test_mode),
    .reset(cfg_reset));

  reset_synchronizer #(.STAGES(2)) u_reset_cfg_otn (
    .clk(clk_cfg),
    .reset_n_pin(rst_otn_n),
    .test_mode(test_mode),
    .reset(cfg_otn_reset));

  reset_synchronizer #(.STAGES(2)) u_reset_cfg_rx0 (
    .clk(clk_cfg),
    .reset_n_pin(rst_rx0_n),
    .test_mode(test_mode),
    .reset(cfg_rx_reset[0]));

  reset_synchronizer #(.STAGES(2)) u_reset_cfg_rx1 (
    .clk(clk_cfg),
    .reset_n_pin(rst_rx1_n),
    .test_mode(test_mode),
    .reset(cfg_rx_reset[1]));

  reset_synchronizer #(.STAGES(2)) u_reset_cfg_rx2 (
    .clk(clk_cfg),
    .reset_n_pin(rst_rx2_n),
    .test_mode(test_mode),
    .reset(cfg_rx_reset[2]));

  reset_synchronizer #(.STAGES(2)) u_reset_cfg_rx3 (
    .clk(clk_cfg),
    .reset_n_pin(rst_rx3_n),
    .test_mode(test_mode),
    .reset(cfg_rx_reset[3]));

  // Receive and map lane 0
  lane #(.LANE(0)) u_lane0 (
    .clk_rx(clk_rx0),
    .rx_reset(rx_reset[0]),
    .rx_otn_reset(rx_otn_reset[0]),
    .rx_cfg_reset(rx_cfg_reset[0]),
    .rx_data(rx0_data),
    .rx_los(rx0_los),
    .clk_otn(clk_otn),
    .otn_reset(otn_reset),
    .otn_rx_reset(otn_rx_reset[0]),
    .otn_cfg_reset(otn_cfg_reset),
    .test_mode(test_mode),
    .frame_strobe(frame_strobe[0]),
    .slot_strobe(slot_strobe[0]),
    .lane_word(lane_word[0]),
    .otn_config_request(otn_config_request[0]),
    .otn_config_data(otn_config_data[0]),
    .otn_config_acknowledge(otn_config_acknowledge[0]),
    .rx_config_request(rx_config_request[0]),
    .rx_config_data(rx_config_data[0]),
    .rx_config_acknowledge(rx_config_acknowledge[0]),
    .otn_status_request(otn_status_request[0]),
    .otn_status_address(otn_status_address[0]),
    .otn_status_acknowledge(otn_status_acknowledge[0]),
    .otn_status_data(otn_status_data[0]),
    .rx_status_request(rx_status_request[0]),
    .rx_status_address(rx_status_address[0]),
    .rx_status_acknowledge(rx_status_acknowledge[0]),
    .rx_status_data(rx_status_data[0]),
    .lock_loss_toggle(lock_loss_toggle[0]),
    .rx_lost_toggle(rx_lost_toggle[0]));

  // Receive and map lane 1
  lane #(.LANE(1)) u_lane1 (
    .clk_rx(clk_rx1),
    .rx_reset(rx_reset[1]),
    .rx_otn_reset(rx_otn_reset[1]),
    .rx_cfg_reset(rx_cfg_reset[1]),
    .rx_data(rx1_data),
    .rx_los(rx1_los),
    .clk_otn(clk_otn),
    .otn_reset(otn_reset),
    .otn_rx_reset(otn_rx_reset[1]),
    .otn_cfg_reset(otn_cfg_reset),
    .test_mode(test_mode),
    .frame_strobe(frame_strobe[1]),
    .slot_strobe(slot_strobe[1]),
    .lane_word(lane_word[1]),
    .otn_config_request(otn_config_request[1]),
    .otn_config_data(otn_config_data[1]),
    .otn_config_acknowledge(otn_config_acknowledge[1]),
    .rx_config_request(rx_config_request[1]),
    .rx_config_data(rx_config_data[1]),
    .rx_config_acknowledge(rx_config_acknowledge[1]),
    .otn_status_request(otn_status_request[1]),
    .otn_status_address(otn_status_address[1]),
    .otn_status_acknowledge(otn_status_acknowledge[1]),
    .otn_status_data(otn_status_data[1]),
    .rx_status_request(rx_status_request[1]),
    .rx_status_address(rx_status_address[1]),
    .rx_status_acknowledge(rx_status_acknowledge[1]),
    .rx_status_data(rx_status_data[1]),
    .lock_loss_toggle(lock_loss_toggle[1]),
    .rx_lost_toggle(rx_lost_toggle[1]));

  // Receive and map lane 2
  lane #(.LANE(2)) u_lane2 (
    .clk_rx(clk_rx2),
    .rx_reset(rx_reset[2]),
    .rx_otn_reset(rx_otn_reset[2]),
    .rx_cfg_reset(rx_cfg_reset[2]),
    .rx_data(rx2_data),
    .rx_los(rx2_los),
    .clk_otn(clk_otn),
    .otn_reset(otn_reset),
    .otn_rx_reset(otn_rx_reset[2]),
    .otn_cfg_reset(otn_cfg_reset),
    .test_mode(test_mode),
    .frame_strobe(frame_strobe[2]),
    .slot_strobe(slot_strobe[2]),
    .lane_word(lane_word[2]),
    .otn_config_request(otn_config_request[2]),
    .otn_config_data(otn_config_data[2]),
    .otn_config_acknowledge(otn_config_acknowledge[2]),
    .rx_config_request(rx_config_request[2]),
    .rx_config_data(rx_config_data[2]),
    .rx_config_acknowledge(rx_config_acknowledge[2]),
    .otn_status_request(otn_status_request[2]),
    .otn_status_address(otn_status_address[2]),
    .otn_status_acknowledge(otn_status_acknowledge[2]),
    .otn_status_data(otn_status_data[2]),
    .rx_status_request(rx_status_request[2]),
    .rx_status_address(rx_status_address[2]),
    .rx_status_acknowledge(rx_status_acknowledge[2]),
    .rx_status_data(rx_status_data[2]),
    .lock_loss_toggle(lock_loss_toggle[2]),
    .rx_lost_toggle(rx_lost_toggle[2]));

  // Receive and map lane 3
  lane #(.LANE(3)) u_lane3 (
    .clk_rx(clk_rx3),
    .rx_reset(rx_reset[3]),
    .rx_otn_reset(rx_otn_reset[3]),
    .rx_cfg_reset(rx_cfg_reset[3]),
    .rx_data(rx3_data),
    .rx_los(rx3_los),
    .clk_otn(clk_otn),
    .otn_reset(otn_reset),
    .otn_rx_reset(otn_rx_reset[3]),
    .otn_cfg_reset(otn_cfg_reset),
    .test_mode(test_mode),
    .frame_strobe(frame_strobe[3]),
    .slot_strobe(slot_strobe[3]),
    .lane_word(lane_word[3]),
    .otn_config_request(otn_config_request[3]),
    .otn_config_data(otn_config_data[3]),
    .otn_config_acknowledge(otn_config_acknowledge[3]),
    .rx_config_request(rx_config_request[3]),
    .rx_config_data(rx_config_data[3]),
    .rx_config_acknowledge(rx_config_acknowledge[3]),
    .otn_status_request(otn_status_request[3]),
    .otn_status_address(otn_status_address[3]),
    .otn_status_acknowledge(otn_status_acknowledge[3]),
    .otn_status_data(otn_status_data[3]),
    .rx_status_request(rx_status_request[3]),
    .rx_status_address(rx_status_address[3]),
    .rx_status_acknowledge(rx_status_acknowledge[3]),
    .rx_status_data(rx_status_data[3]),
    .lock_loss_toggle(lock_loss_toggle[3]),
    .rx_lost_toggle(rx_lost_toggle[3]));

  // Share the south port between the lanes
  output_calendar u_calendar (
    .clk(clk_otn),
    .reset(otn_reset),
    .test_mode(test_mode),
    .otn_frame(otn_frame),
    .otn_grant(otn_grant),
    .frame_strobe(frame_strobe),
    .slot_strobe(slot_strobe),
    .lane_word(lane_word),
    .otn_data(otn_data),
    .otn_lane(otn_lane),
    .otn_valid(otn_valid));

  // Serve the register port
  register_file u_register_file (
    .clk(clk_cfg),
    .reset(cfg_reset),
    .otn_in_reset(cfg_otn_reset),
    .rx_in_reset(cfg_rx_reset),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_ack(cfg_ack),
    .otn_config_request(otn_config_request),
    .otn_config_data(otn_config_data),
    .otn_config_acknowledge(otn_config_acknowledge),
    .rx_config_request(rx_config_request),
    .rx_config_data(rx_config_data),
    .rx_config_acknowledge(rx_config_acknowledge),
    .otn_status_request(otn_status_request),
    .otn_status_address(otn_status_address),
    .otn_status_acknowledge(otn_status_acknowledge),
    .otn_status_data(otn_status_data),
    .rx_status_request(rx_status_request),
    .rx_status_address(rx_status_address),
    .rx_status_acknowledge(rx_status_acknowledge),
    .rx_status_data(rx_status_data),
    .lock_loss_toggle(lock_loss_toggle),
    .rx_lost_toggle(rx_lost_toggle));

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 10'd0;

endmodule
