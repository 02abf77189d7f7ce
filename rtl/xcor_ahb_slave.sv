// ---------------------------------------------------------------------------
// xcor_ahb_slave.sv    AHB-Lite slave, registers, image window and irq
// ---------------------------------------------------------------------------

module xcor_ahb_slave
  import xcor_pkg::*;
(
  input  logic                          hclk,
  input  logic                          hresetn,
  input  logic                          scan_en,

  // AHB-Lite
  input  logic                          ahb_hsel,
  input  logic [15:0]                   ahb_haddr,
  // htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                    ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata,
  output logic                          irq,

  // Core state and events, synchronized to hclk
  input  logic                          core_reset,
  input  logic                          image_ready_event,
  input  logic                          config_acknowledge,
  input  logic                          config_waiting,

  // Handshakes towards the core
  output logic                          fabric_active,
  output logic                          config_request,
  output logic [17:0]                   held_max_frames,
  output logic [31:0]                   held_sk_window,
  output logic [SUBBANDS-1:0][31:0]     held_threshold,
  output logic                          image_release,

  // Dump SRAM read side
  output logic [2:0]                    read_enable,
  output logic [6:0]                    read_address,
  input  logic [2:0][63:0]              read_data
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE          = 32'h5843_4F52;
  localparam logic [11:0] OFFSET_ID         = 12'h000;
  localparam logic [11:0] OFFSET_STATUS     = 12'h004;
  localparam logic [11:0] OFFSET_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] OFFSET_RELEASE    = 12'h00C;
  localparam logic [11:0] OFFSET_MAX_FRAMES = 12'h010;
  localparam logic [11:0] OFFSET_SK_WINDOW  = 12'h014;
  localparam logic [7:0]  OFFSET_THRESHOLD  = 8'h02;
  localparam logic [3:0]  PAGE_REGISTERS    = 4'h0;
  localparam logic [3:0]  PAGE_IMAGE        = 4'h1;
  localparam logic [2:0]  SIZE_WORD         = 3'b010;
  localparam logic [2:0]  STARTUP_CYCLES    = 3'd7;

  localparam logic [31:0] THRESHOLD_WORD    = {4{THRESHOLD_DEFAULT}};
  localparam logic [31:0] WINDOW_DEFAULT    = {SK_HIGH_DEFAULT, SK_LOW_DEFAULT};

  typedef enum logic [3:0] {
    READ_NONE,
    READ_ID,
    READ_STATUS,
    READ_IRQ_ENABLE,
    READ_MAX_FRAMES,
    READ_SK_WINDOW,
    READ_THRESHOLD0,
    READ_THRESHOLD1,
    READ_THRESHOLD2,
    READ_THRESHOLD3,
    READ_IMAGE
  } read_select_t;

  // OKAY and ERROR_LAST end a data phase (hreadyout high). MAX_FRAMES and
  // RELEASE writes spend one wait state in CHECK because their ERROR
  // depends on the write data. Image reads wait in IMAGE_ADDRESS (read port
  // enabled) and IMAGE_DATA (read data out of the SRAM).
  typedef enum logic [2:0] {
    OKAY,
    ERROR_FIRST,
    ERROR_LAST,
    CHECK,
    IMAGE_ADDRESS,
    IMAGE_DATA
  } response_t;

  // ------------------------------------------------------------------------
  // Address phase decode
  // ------------------------------------------------------------------------

  logic        sample;
  logic [11:0] offset;
  logic        register_page;
  logic        image_page;
  logic        is_id;
  logic        is_status;
  logic        is_irq_enable;
  logic        is_release;
  logic        is_max_frames;
  logic        is_sk_window;
  logic        is_threshold;
  logic        is_config;
  logic        decide_write;
  logic        address_error;
  logic        image_ready;

  assign sample        = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign offset        = ahb_haddr[11:0];
  assign register_page = (ahb_haddr[15:12] == PAGE_REGISTERS);
  assign image_page    = (ahb_haddr[15:12] == PAGE_IMAGE) && (ahb_haddr[11:10] != 2'b11);
  assign is_id         = register_page && (offset == OFFSET_ID);
  assign is_status     = register_page && (offset == OFFSET_STATUS);
  assign is_irq_enable = register_page && (offset == OFFSET_IRQ_ENABLE);
  assign is_release    = register_page && (offset == OFFSET_RELEASE);
  assign is_max_frames = register_page && (offset == OFFSET_MAX_FRAMES);
  assign is_sk_window  = register_page && (offset == OFFSET_SK_WINDOW);
  assign is_threshold  = register_page && (offset[11:4] == OFFSET_THRESHOLD);
  assign is_config     = is_max_frames || is_sk_window || is_threshold;

  // Word writes to MAX_FRAMES and RELEASE always pass through CHECK, so
  // their response takes the same shape whatever decides an ERROR.
  assign decide_write  = ahb_hwrite && (is_max_frames || is_release) && (ahb_hsize == SIZE_WORD);

  assign address_error = (ahb_hsize != SIZE_WORD)
                      || (ahb_haddr[1:0] != 2'b00)
                      || !(is_id || is_status || is_irq_enable || is_release || is_config || image_page)
                      || (ahb_hwrite && (is_id || is_status || image_page))
                      || (!ahb_hwrite && is_release)
                      || (ahb_hwrite && (is_config || is_release) && core_reset)
                      || (!ahb_hwrite && image_page && !image_ready);

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------

  response_t    state;
  response_t    next_state;
  read_select_t read_select;
  read_select_t next_read_select;
  logic         open_phase;
  logic         accepted;
  logic         check_release;
  logic         check_ok;
  logic         max_frames_ok;
  logic         release_ok;
  logic [7:0]   image_number;

  assign open_phase    = (state == OKAY) || (state == ERROR_LAST);
  assign accepted      = open_phase && sample;
  assign max_frames_ok = (ahb_hwdata != 32'd0) && (ahb_hwdata <= 32'(MAX_FRAMES_LIMIT)) && !core_reset;
  assign release_ok    = image_ready && !core_reset && (ahb_hwdata[7:0] == image_number);
  assign check_ok      = check_release ? release_ok : max_frames_ok;

  always_comb begin
    next_state       = OKAY;
    next_read_select = READ_NONE;
    case (state)
      ERROR_FIRST:   next_state = ERROR_LAST;
      CHECK: begin
        if (!check_ok) begin
          next_state = ERROR_FIRST;
        end
      end
      IMAGE_ADDRESS: next_state = IMAGE_DATA;
      IMAGE_DATA:    next_state = OKAY;
      default: begin
        if (accepted) begin
          if (decide_write) begin
            next_state = CHECK;
          end else if (address_error) begin
            next_state = ERROR_FIRST;
          end else if (image_page) begin
            next_state = IMAGE_ADDRESS;
          end
          if (!address_error && !ahb_hwrite) begin
            if (is_id)                                     next_read_select = READ_ID;
            if (is_status)                                 next_read_select = READ_STATUS;
            if (is_irq_enable)                             next_read_select = READ_IRQ_ENABLE;
            if (is_max_frames)                             next_read_select = READ_MAX_FRAMES;
            if (is_sk_window)                              next_read_select = READ_SK_WINDOW;
            if (is_threshold && (offset[3:2] == 2'd0))     next_read_select = READ_THRESHOLD0;
            if (is_threshold && (offset[3:2] == 2'd1))     next_read_select = READ_THRESHOLD1;
            if (is_threshold && (offset[3:2] == 2'd2))     next_read_select = READ_THRESHOLD2;
            if (is_threshold && (offset[3:2] == 2'd3))     next_read_select = READ_THRESHOLD3;
          end
        end
      end
    endcase
    if (state == IMAGE_DATA) begin
      next_read_select = READ_IMAGE;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state         <= OKAY;
      read_select   <= READ_NONE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      state         <= next_state;
      read_select   <= next_read_select;
      ahb_hreadyout <= (next_state == OKAY) || (next_state == ERROR_LAST);
      ahb_hresp     <= (next_state == ERROR_FIRST) || (next_state == ERROR_LAST);
    end
  end

  // ------------------------------------------------------------------------
  // Write strobes
  // ------------------------------------------------------------------------

  // Zero-wait writes land at the end of the data phase that follows the
  // accepted address phase; CHECK writes land at the end of CHECK.
  logic                write_irq_enable;
  logic                write_sk_window;
  logic [SUBBANDS-1:0] write_threshold;
  logic                write_max_frames;
  logic                write_release;
  logic                config_write;
  logic                accepted_write;

  assign accepted_write   = accepted && !address_error && ahb_hwrite;
  assign write_max_frames = (state == CHECK) && !check_release && max_frames_ok;
  assign write_release    = (state == CHECK) && check_release && release_ok;
  assign config_write     = write_sk_window || (|write_threshold) || write_max_frames;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_irq_enable <= 1'b0;
      write_sk_window  <= 1'b0;
      write_threshold  <= '0;
      check_release    <= 1'b0;
    end else begin
      write_irq_enable <= accepted_write && is_irq_enable;
      write_sk_window  <= accepted_write && is_sk_window;
      for (int t = 0; t < SUBBANDS; t++) begin
        write_threshold[t] <= accepted_write && is_threshold && (offset[3:2] == 2'(t));
      end
      if (accepted) begin
        check_release <= is_release;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------------

  logic                      irq_enable;
  logic [17:0]               max_frames;
  logic [31:0]               sk_window;
  logic [SUBBANDS-1:0][31:0] threshold;
  logic                      max_frames_clock;
  logic                      sk_window_clock;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable <= 1'b0;
    end else if (write_irq_enable) begin
      irq_enable <= ahb_hwdata[0];
    end
  end

  xcor_clock_gate u_max_frames_gate (
    .clk       (hclk),
    .enable    (write_max_frames || !hresetn),
    .scan_en   (scan_en),
    .gated_clk (max_frames_clock)
  );

  always_ff @(posedge max_frames_clock) begin
    if (!hresetn) begin
      max_frames <= MAX_FRAMES_DEFAULT;
    end else begin
      max_frames <= ahb_hwdata[17:0];
    end
  end

  xcor_clock_gate u_sk_window_gate (
    .clk       (hclk),
    .enable    (write_sk_window || !hresetn),
    .scan_en   (scan_en),
    .gated_clk (sk_window_clock)
  );

  always_ff @(posedge sk_window_clock) begin
    if (!hresetn) begin
      sk_window <= WINDOW_DEFAULT;
    end else begin
      sk_window <= ahb_hwdata;
    end
  end

  for (genvar t = 0; t < SUBBANDS; t++) begin : g_threshold
    logic threshold_clock;
    logic [31:0] value;

    xcor_clock_gate u_threshold_gate (
      .clk       (hclk),
      .enable    (write_threshold[t] || !hresetn),
      .scan_en   (scan_en),
      .gated_clk (threshold_clock)
    );

    always_ff @(posedge threshold_clock) begin
      if (!hresetn) begin
        value <= THRESHOLD_WORD;
      end else begin
        value <= ahb_hwdata;
      end
    end

    assign threshold[t] = value;
  end

  // ------------------------------------------------------------------------
  // Startup after hresetn
  // ------------------------------------------------------------------------

  // fabric_active holds the core end of every handshake in reset for eight
  // cycles after hresetn, long enough for the core to see even a one-cycle
  // hresetn. Events from the core are ignored until then.
  logic [2:0] startup_count;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      startup_count <= '0;
      fabric_active <= 1'b0;
    end else if (!fabric_active) begin
      startup_count <= startup_count + 3'd1;
      fabric_active <= (startup_count == STARTUP_CYCLES);
    end
  end

  // ------------------------------------------------------------------------
  // Configuration handshake
  // ------------------------------------------------------------------------

  // The held word changes only when a copy is sent and stays stable until
  // the core acknowledges it by returning the toggle. The core raises
  // config_waiting at the edge that acknowledges a copy and lowers it once
  // the newest copy is applied. Its synchronizer can run one cycle behind
  // the acknowledge's, so CFG_PENDING also holds for the cycle after the
  // acknowledge arrives.
  logic in_flight;
  logic in_flight_last;
  logic send_request;
  logic send_start;
  logic cfg_pending;
  logic ready_event;
  logic held_clock;

  assign in_flight  = config_request ^ config_acknowledge;
  assign send_start = send_request && !in_flight && fabric_active && !core_reset;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_request <= 1'b0;
      in_flight_last <= 1'b0;
      send_request   <= 1'b1;
      cfg_pending    <= 1'b1;
    end else if (core_reset) begin
      config_request <= 1'b0;
      in_flight_last <= 1'b0;
      send_request   <= 1'b1;
      cfg_pending    <= 1'b1;
    end else begin
      if (send_start) begin
        config_request <= !config_request;
      end
      in_flight_last <= in_flight;
      send_request   <= config_write || (send_request && !send_start);
      cfg_pending    <= config_write
                        || (cfg_pending && (send_request || in_flight || in_flight_last || config_waiting));
    end
  end

  xcor_clock_gate u_held_gate (
    .clk       (hclk),
    .enable    (send_start),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_max_frames <= max_frames;
    held_sk_window  <= sk_window;
    held_threshold  <= threshold;
  end

  // ------------------------------------------------------------------------
  // Image ownership and interrupt
  // ------------------------------------------------------------------------

  // Core events pass one register before use. A toggle that the core resets
  // can then arrive at most one cycle before core_reset and is still masked.
  logic ready_event_q;

  assign ready_event = ready_event_q && fabric_active && !core_reset;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ready_event_q <= 1'b0;
      image_ready   <= 1'b0;
      image_number  <= '0;
      image_release <= 1'b0;
      irq           <= 1'b0;
    end else begin
      ready_event_q <= image_ready_event;
      image_release <= write_release;
      irq           <= image_ready && irq_enable;

      if (core_reset) begin
        image_ready <= 1'b0;
      end else if (ready_event) begin
        image_ready <= 1'b1;
      end else if (write_release) begin
        image_ready <= 1'b0;
      end

      if (ready_event) begin
        image_number <= image_number + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Image window
  // ------------------------------------------------------------------------

  logic        image_upper;
  logic [1:0]  image_bank;
  logic [63:0] bank_data;
  logic [31:0] image_data;
  logic        image_clock;

  assign bank_data = read_data[image_bank];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_enable <= '0;
    end else begin
      for (int bank = 0; bank < 3; bank++) begin
        read_enable[bank] <= accepted && !address_error && image_page
                          && (ahb_haddr[11:10] == 2'(bank));
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (accepted && image_page) begin
      read_address <= ahb_haddr[9:3];
      image_bank   <= ahb_haddr[11:10];
      image_upper  <= ahb_haddr[2];
    end
  end

  xcor_clock_gate u_image_gate (
    .clk       (hclk),
    .enable    (state == IMAGE_DATA),
    .scan_en   (scan_en),
    .gated_clk (image_clock)
  );

  always_ff @(posedge image_clock) begin
    image_data <= image_upper ? bank_data[63:32] : bank_data[31:0];
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  always_comb begin
    case (read_select)
      READ_ID:         ahb_hrdata = ID_VALUE;
      READ_STATUS:     ahb_hrdata = {16'd0, image_number, 5'd0, cfg_pending, image_ready, core_reset};
      READ_IRQ_ENABLE: ahb_hrdata = {31'd0, irq_enable};
      READ_MAX_FRAMES: ahb_hrdata = {14'd0, max_frames};
      READ_SK_WINDOW:  ahb_hrdata = sk_window;
      READ_THRESHOLD0: ahb_hrdata = threshold[0];
      READ_THRESHOLD1: ahb_hrdata = threshold[1];
      READ_THRESHOLD2: ahb_hrdata = threshold[2];
      READ_THRESHOLD3: ahb_hrdata = threshold[3];
      READ_IMAGE:      ahb_hrdata = image_data;
      default:         ahb_hrdata = '0;
    endcase
  end

endmodule
