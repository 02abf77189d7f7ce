// ---------------------------------------------------------------------------
// xcor_tile.sv    Correlator tile top: partitions, top units, resets
// ---------------------------------------------------------------------------

module xcor_tile
  import xcor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] adc0_data,
  input  logic [15:0] adc1_data,
  input  logic [15:0] adc2_data,
  input  logic [15:0] adc3_data,
  input  logic        dump_strobe,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  // scan_in[16] starts chain 16, stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------

  // The partitions and every top unit on clk take core_rst_n, one register
  // after the synchronizer.
  logic       rst_n_sync;
  logic       core_rst_n;
  logic       core_reset_hold;
  logic [3:0] core_reset_count;
  logic       handshake_rst_n;
  logic       fabric_active;
  logic       fabric_active_sync;

  xcor_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n_sync;
  end

  // The reset state seen by the fabric side is held 16 cycles past the
  // synchronizer, so a reset shorter than an hclk period is still seen.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      core_reset_hold  <= 1'b1;
      core_reset_count <= '0;
    end else if (core_reset_hold) begin
      core_reset_count <= core_reset_count + 4'd1;
      core_reset_hold  <= (core_reset_count != 4'd15);
    end
  end

  // Core end of every handshake, also held while the fabric side is in reset
  always_ff @(posedge clk) begin
    handshake_rst_n <= core_rst_n && fabric_active_sync;
  end

  // ------------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------------

  logic [INPUTS-1:0][31:0]              ct_out;
  logic [SUBBANDS-1:0][31:0]            ct_in;
  logic [SUBBANDS-1:0]                  ctl_frame_start;
  logic [SUBBANDS-1:0]                  ctl_dump;
  logic [SUBBANDS-1:0][31:0]            cfg_threshold;
  logic [SUBBANDS-1:0][63:0]            sk_sum;
  logic [SUBBANDS-1:0]                  sk_sum_valid;
  logic [SUBBANDS-1:0][INPUTS-1:0]      sk_flag;
  logic [SUBBANDS-1:0]                  sk_flag_valid;
  logic [SUBBANDS-1:0]                  dump_req;
  logic [SUBBANDS-1:0][63:0]            dump_data;
  logic [SUBBANDS-1:0]                  dump_valid;

  xcor_part u_part0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .adc_data        (adc0_data),
    .ct_out          (ct_out[0]),
    .ct_in           (ct_in[0]),
    .ctl_frame_start (ctl_frame_start[0]),
    .ctl_dump        (ctl_dump[0]),
    .cfg_threshold   (cfg_threshold[0]),
    .sk_sum          (sk_sum[0]),
    .sk_sum_valid    (sk_sum_valid[0]),
    .sk_flag         (sk_flag[0]),
    .sk_flag_valid   (sk_flag_valid[0]),
    .dump_req        (dump_req[0]),
    .dump_data       (dump_data[0]),
    .dump_valid      (dump_valid[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  xcor_part u_part1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .adc_data        (adc1_data),
    .ct_out          (ct_out[1]),
    .ct_in           (ct_in[1]),
    .ctl_frame_start (ctl_frame_start[1]),
    .ctl_dump        (ctl_dump[1]),
    .cfg_threshold   (cfg_threshold[1]),
    .sk_sum          (sk_sum[1]),
    .sk_sum_valid    (sk_sum_valid[1]),
    .sk_flag         (sk_flag[1]),
    .sk_flag_valid   (sk_flag_valid[1]),
    .dump_req        (dump_req[1]),
    .dump_data       (dump_data[1]),
    .dump_valid      (dump_valid[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  xcor_part u_part2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .adc_data        (adc2_data),
    .ct_out          (ct_out[2]),
    .ct_in           (ct_in[2]),
    .ctl_frame_start (ctl_frame_start[2]),
    .ctl_dump        (ctl_dump[2]),
    .cfg_threshold   (cfg_threshold[2]),
    .sk_sum          (sk_sum[2]),
    .sk_sum_valid    (sk_sum_valid[2]),
    .sk_flag         (sk_flag[2]),
    .sk_flag_valid   (sk_flag_valid[2]),
    .dump_req        (dump_req[2]),
    .dump_data       (dump_data[2]),
    .dump_valid      (dump_valid[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  xcor_part u_part3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .adc_data        (adc3_data),
    .ct_out          (ct_out[3]),
    .ct_in           (ct_in[3]),
    .ctl_frame_start (ctl_frame_start[3]),
    .ctl_dump        (ctl_dump[3]),
    .cfg_threshold   (cfg_threshold[3]),
    .sk_sum          (sk_sum[3]),
    .sk_sum_valid    (sk_sum_valid[3]),
    .sk_flag         (sk_flag[3]),
    .sk_flag_valid   (sk_flag_valid[3]),
    .dump_req        (dump_req[3]),
    .dump_data       (dump_data[3]),
    .dump_valid      (dump_valid[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );
  // Chain 16 and the top's share of the clk chains are stitched by the flow.
  assign scan_out[16] = 1'b0;

  // ------------------------------------------------------------------------
  // Corner turn
  // ------------------------------------------------------------------------

  xcor_corner_turn u_corner_turn (
    .clk    (clk),
    .ct_out (ct_out),
    .ct_in  (ct_in)
  );

  // ------------------------------------------------------------------------
  // Frames and integrations
  // ------------------------------------------------------------------------

  logic [9:0]                 frame_cycle;
  logic                       boundary_next;
  logic                       frames_started;
  logic [31:0]                sk_window;
  logic [17:0]                max_frames;
  logic                       integration_end;
  logic                       end_by_strobe;
  logic                       end_by_max;
  logic [17:0]                frame_count;
  logic [31:0]                integration_number;
  logic                       image_accepted;
  logic                       dump_busy;
  logic                       config_request;
  logic                       config_request_sync;
  logic                       config_received;
  logic                       config_acknowledge;
  logic                       config_waiting;
  logic                       config_waiting_seen;
  logic [17:0]                held_max_frames;
  logic [31:0]                held_sk_window;
  logic [SUBBANDS-1:0][31:0]  held_threshold;

  xcor_int_timing u_int_timing (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .handshake_rst_n    (handshake_rst_n),
    .scan_en            (scan_en),
    .dump_strobe        (dump_strobe),
    .config_request     (config_request_sync),
    .held_max_frames    (held_max_frames),
    .held_sk_window     (held_sk_window),
    .held_threshold     (held_threshold),
    .config_received    (config_received),
    .config_waiting     (config_waiting),
    .ctl_frame_start    (ctl_frame_start),
    .ctl_dump           (ctl_dump),
    .cfg_threshold      (cfg_threshold),
    .dump_req           (dump_req),
    .dump_valid         (dump_valid),
    .frame_cycle        (frame_cycle),
    .boundary_next      (boundary_next),
    .frames_started     (frames_started),
    .sk_window          (sk_window),
    .max_frames         (max_frames),
    .integration_end    (integration_end),
    .end_by_strobe      (end_by_strobe),
    .end_by_max         (end_by_max),
    .frame_count        (frame_count),
    .integration_number (integration_number),
    .image_accepted     (image_accepted),
    .dump_busy          (dump_busy)
  );

  // ------------------------------------------------------------------------
  // Spectral-kurtosis flags
  // ------------------------------------------------------------------------

  xcor_sk_decision u_sk_decision (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frame_cycle    (frame_cycle),
    .boundary_next  (boundary_next),
    .frames_started (frames_started),
    .sk_window      (sk_window),
    .sk_sum_valid   (sk_sum_valid),
    .sk_sum         (sk_sum),
    .sk_flag        (sk_flag),
    .sk_flag_valid  (sk_flag_valid)
  );

  // ------------------------------------------------------------------------
  // Dump image
  // ------------------------------------------------------------------------

  logic               image_ready;
  logic               image_ready_event;
  logic               image_release;
  logic               image_release_event;
  logic [2:0]         dump_write_enable;
  logic [6:0]         dump_write_address;
  logic [63:0]        dump_write_data;
  logic [2:0]         dump_read_enable;
  logic [6:0]         dump_read_address;
  logic [2:0][63:0]   dump_read_data;

  xcor_dump_buffer u_dump_buffer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .handshake_rst_n    (handshake_rst_n),
    .scan_en            (scan_en),
    .integration_end    (integration_end),
    .end_by_strobe      (end_by_strobe),
    .end_by_max         (end_by_max),
    .frame_count        (frame_count),
    .integration_number (integration_number),
    .max_frames         (max_frames),
    .sk_window          (sk_window),
    .threshold          (cfg_threshold),
    .dump_busy          (dump_busy),
    .image_accepted     (image_accepted),
    .dump_valid         (dump_valid),
    .dump_data          (dump_data),
    .image_ready        (image_ready),
    .image_release      (image_release_event),
    .write_enable       (dump_write_enable),
    .write_address      (dump_write_address),
    .write_data         (dump_write_data)
  );

  xcor_dpram_128x64 u_dump_ram0 (
    .write_clk     (clk),
    .write_enable  (dump_write_enable[0]),
    .write_address (dump_write_address),
    .write_data    (dump_write_data),
    .read_clk      (hclk),
    .read_enable   (dump_read_enable[0]),
    .read_address  (dump_read_address),
    .read_data     (dump_read_data[0])
  );

  xcor_dpram_128x64 u_dump_ram1 (
    .write_clk     (clk),
    .write_enable  (dump_write_enable[1]),
    .write_address (dump_write_address),
    .write_data    (dump_write_data),
    .read_clk      (hclk),
    .read_enable   (dump_read_enable[1]),
    .read_address  (dump_read_address),
    .read_data     (dump_read_data[1])
  );

  xcor_dpram_128x64 u_dump_ram2 (
    .write_clk     (clk),
    .write_enable  (dump_write_enable[2]),
    .write_address (dump_write_address),
    .write_data    (dump_write_data),
    .read_clk      (hclk),
    .read_enable   (dump_read_enable[2]),
    .read_address  (dump_read_address),
    .read_data     (dump_read_data[2])
  );
  // ------------------------------------------------------------------------
  // Fabric side
  // ------------------------------------------------------------------------

  logic core_reset_seen;
  logic fabric_handshake_rst_n;

  assign fabric_handshake_rst_n = hresetn && !core_reset_seen;

  xcor_ahb_slave u_ahb_slave (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .scan_en              (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .irq                  (irq),
    .core_reset           (core_reset_seen),
    .image_ready_event    (image_ready_event),
    .config_acknowledge   (config_acknowledge),
    .config_waiting       (config_waiting_seen),
    .fabric_active        (fabric_active),
    .config_request       (config_request),
    .held_max_frames      (held_max_frames),
    .held_sk_window       (held_sk_window),
    .held_threshold       (held_threshold),
    .image_release        (image_release),
    .read_enable          (dump_read_enable),
    .read_address         (dump_read_address),
    .read_data            (dump_read_data)
  );

  // ------------------------------------------------------------------------
  // Clock domain crossings
  // ------------------------------------------------------------------------

  xcor_sync u_sync_core_reset (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (core_reset_hold),
    .sync_out (core_reset_seen)
  );

  xcor_sync u_sync_fabric_active (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (fabric_active),
    .sync_out (fabric_active_sync)
  );

  xcor_sync u_sync_config_request (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  xcor_sync u_sync_config_acknowledge (
    .clk      (hclk),
    .rst_n    (fabric_handshake_rst_n),
    .async_in (config_received),
    .sync_out (config_acknowledge)
  );

  xcor_sync u_sync_config_waiting (
    .clk      (hclk),
    .rst_n    (fabric_handshake_rst_n),
    .async_in (config_waiting),
    .sync_out (config_waiting_seen)
  );

  xcor_pulse_sync u_pulse_image_ready (
    .src_clk   (clk),
    .src_rst_n (handshake_rst_n),
    .src_pulse (image_ready),
    .dst_clk   (hclk),
    .dst_rst_n (fabric_handshake_rst_n),
    .dst_pulse (image_ready_event)
  );

  xcor_pulse_sync u_pulse_image_release (
    .src_clk   (hclk),
    .src_rst_n (fabric_handshake_rst_n),
    .src_pulse (image_release),
    .dst_clk   (clk),
    .dst_rst_n (handshake_rst_n),
    .dst_pulse (image_release_event)
  );

endmodule
