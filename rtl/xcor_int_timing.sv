// ---------------------------------------------------------------------------
// xcor_int_timing.sv    Frame counter, integrations, broadcast and dump requests
// ---------------------------------------------------------------------------

module xcor_int_timing
  import xcor_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          handshake_rst_n,
  input  logic                          scan_en,

  input  logic                          dump_strobe,

  // Configuration handshake, core end
  input  logic                          config_request,
  input  logic [17:0]                   held_max_frames,
  input  logic [31:0]                   held_sk_window,
  input  logic [SUBBANDS-1:0][31:0]     held_threshold,
  output logic                          config_received,
  output logic                          config_waiting,

  // Partition controls
  output logic [SUBBANDS-1:0]           ctl_frame_start,
  output logic [SUBBANDS-1:0]           ctl_dump,
  output logic [SUBBANDS-1:0][31:0]     cfg_threshold,
  output logic [SUBBANDS-1:0]           dump_req,
  input  logic [SUBBANDS-1:0]           dump_valid,

  // Frame state
  output logic [9:0]                    frame_cycle,
  output logic                          boundary_next,
  output logic                          frames_started,
  output logic [31:0]                   sk_window,
  output logic [17:0]                   max_frames,

  // Integration record
  output logic                          integration_end,
  output logic                          end_by_strobe,
  output logic                          end_by_max,
  output logic [17:0]                   frame_count,
  output logic [31:0]                   integration_number,
  input  logic                          image_accepted,
  output logic                          dump_busy
);

  // ------------------------------------------------------------------------
  // Frame cycle reference
  // ------------------------------------------------------------------------

  // Frame cycle 0 of frame 0 starts at edge 138. The counter holds its reset
  // value through edge 2, the last edge that sees the top reset register low
  // (two edges of reset synchronizer plus the top register), so it starts at
  // (2 - 138) mod 1024.
  localparam int               FRAME_ORIGIN   = FIRST_WORD + PFB_LATENCY + CT_LATENCY;
  localparam int               RESET_EDGE     = 2;
  localparam logic [9:0]       CYCLE_AT_RESET = 10'(FRAME_CYCLES + RESET_EDGE - FRAME_ORIGIN);

  // A strobe loaded at the edge that starts this cycle is the last one of
  // the current frame's words.
  localparam logic [9:0]       STROBE_LAST    = 10'(FRAME_CYCLES - 1 - PFB_LATENCY - CT_LATENCY);
  localparam logic [9:0]       BOUNDARY_CYCLE = 10'(FRAME_CYCLES - 3);
  localparam logic [9:0]       REQUEST_CYCLE  = 10'(DUMP_CYCLE - 1);
  localparam logic [6:0]       LAST_WORD      = 7'(BLOCK_WORDS - 1);
  localparam logic [9:0]       TAKE_CYCLE     = 10'(FRAME_CYCLES + FIRST_WORD - FRAME_ORIGIN - 1);

  localparam logic [31:0]      THRESHOLD_WORD = {4{THRESHOLD_DEFAULT}};
  localparam logic [31:0]      WINDOW_DEFAULT = {SK_HIGH_DEFAULT, SK_LOW_DEFAULT};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cycle <= CYCLE_AT_RESET;
    end else begin
      frame_cycle <= frame_cycle + 10'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Dump strobe and frame association
  // ------------------------------------------------------------------------

  logic strobe_q;
  logic strobe_seen;
  logic frame_end;
  logic frame_strobed;
  logic at_max;

  assign at_max = (frame_count == max_frames);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q        <= 1'b0;
      strobe_seen     <= 1'b0;
      frame_end       <= 1'b0;
      frame_strobed   <= 1'b0;
      integration_end <= 1'b0;
      end_by_strobe   <= 1'b0;
      end_by_max      <= 1'b0;
    end else begin
      strobe_q        <= dump_strobe;
      frame_end       <= (frame_cycle == STROBE_LAST) && frames_started;
      integration_end <= frame_end && (frame_strobed || at_max);

      if (frame_cycle == STROBE_LAST) begin
        strobe_seen   <= 1'b0;
        frame_strobed <= strobe_seen || strobe_q;
      end else begin
        strobe_seen   <= strobe_seen || strobe_q;
      end

      if (frame_end) begin
        end_by_strobe <= frame_strobed;
        end_by_max    <= at_max;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Frame boundary
  // ------------------------------------------------------------------------

  // Both counters change only at a boundary, so their next values are
  // prepared a cycle ahead in short slices and only selected here.
  logic        ending;
  logic        new_integration;
  logic [17:0] count_ahead;
  logic        count_low_full;
  logic [31:0] number_ahead;
  logic [3:0]  number_full;
  logic [31:0] number_next;

  assign ending          = end_by_strobe || end_by_max;
  assign new_integration = !frames_started || ending;

  always_ff @(posedge clk) begin
    count_ahead[8:0]  <= frame_count[8:0] + 9'd1;
    count_ahead[17:9] <= frame_count[17:9] + 9'd1;
    count_low_full    <= &frame_count[8:0];
    for (int k = 0; k < 4; k++) begin
      number_ahead[8 * k +: 8] <= integration_number[8 * k +: 8] + 8'd1;
      number_full[k]           <= &integration_number[8 * k +: 8];
    end
  end

  always_comb begin
    logic carry;
    carry = 1'b1;
    for (int k = 0; k < 4; k++) begin
      number_next[8 * k +: 8] = carry ? number_ahead[8 * k +: 8] : integration_number[8 * k +: 8];
      carry                   = carry && number_full[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_next      <= 1'b0;
      frames_started     <= 1'b0;
      frame_count        <= '0;
      integration_number <= '0;
      ctl_frame_start    <= '0;
      ctl_dump           <= '0;
    end else begin
      boundary_next   <= (frame_cycle == BOUNDARY_CYCLE);
      ctl_frame_start <= {SUBBANDS{boundary_next}};
      ctl_dump        <= {SUBBANDS{boundary_next && frames_started && ending}};

      if (boundary_next) begin
        frames_started <= 1'b1;
        if (new_integration) begin
          frame_count <= 18'd1;
        end else begin
          frame_count <= {count_low_full ? count_ahead[17:9] : frame_count[17:9], count_ahead[8:0]};
        end
        if (frames_started && ending) begin
          integration_number <= number_next;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Configuration receive
  // ------------------------------------------------------------------------

  logic                      receive;
  logic                      receive_clock;
  logic                      received_new;
  logic [17:0]               received_max_frames;
  logic [31:0]               received_sk_window;
  logic [SUBBANDS-1:0][31:0] received_threshold;

  assign receive = config_request ^ config_received;

  xcor_clock_gate u_receive_gate (
    .clk       (clk),
    .enable    (receive),
    .scan_en   (scan_en),
    .gated_clk (receive_clock)
  );

  // Held word from the fabric side, stable while the request is in flight
  always_ff @(posedge receive_clock) begin
    received_max_frames <= held_max_frames;
    received_sk_window  <= held_sk_window;
    received_threshold  <= held_threshold;
  end

  // ------------------------------------------------------------------------
  // Copy taken for the next boundary
  // ------------------------------------------------------------------------

  // The newest received copy is taken at the edge of an integration's
  // first word and applied nine edges later, at the boundary. A copy that
  // arrives after the take waits for the next boundary and leaves the taken
  // one alone, and every applied copy was acknowledged ten edges or more
  // before it is applied.
  logic                      take;
  logic                      take_clock;
  logic                      taken_new;
  logic                      apply;
  logic                      apply_clock;
  logic [17:0]               taken_max_frames;
  logic [31:0]               taken_sk_window;
  logic [SUBBANDS-1:0][31:0] taken_threshold;

  assign take  = (frame_cycle == TAKE_CYCLE) && received_new;
  assign apply = boundary_next && new_integration && taken_new;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      config_received <= 1'b0;
      config_waiting  <= 1'b0;
      received_new    <= 1'b0;
      taken_new       <= 1'b0;
    end else begin
      config_received <= config_request;
      config_waiting  <= receive || received_new || (taken_new && !apply);
      received_new    <= receive || (received_new && !take);
      taken_new       <= take || (taken_new && !apply);
    end
  end

  xcor_clock_gate u_take_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (take_clock)
  );

  always_ff @(posedge take_clock) begin
    taken_max_frames <= received_max_frames;
    taken_sk_window  <= received_sk_window;
    taken_threshold  <= received_threshold;
  end

  // ------------------------------------------------------------------------
  // Active configuration
  // ------------------------------------------------------------------------

  // cfg_threshold doubles as the active threshold set. Its registers sit at
  // the partitions and change only at an integration boundary.
  xcor_clock_gate u_apply_gate (
    .clk       (clk),
    .enable    (apply || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (apply_clock)
  );

  always_ff @(posedge apply_clock) begin
    if (!rst_n) begin
      max_frames    <= MAX_FRAMES_DEFAULT;
      sk_window     <= WINDOW_DEFAULT;
      cfg_threshold <= {SUBBANDS{THRESHOLD_WORD}};
    end else begin
      max_frames    <= taken_max_frames;
      sk_window     <= taken_sk_window;
      cfg_threshold <= taken_threshold;
    end
  end

  // ------------------------------------------------------------------------
  // Dump requests
  // ------------------------------------------------------------------------

  logic       dump_armed;
  logic       dump_active;
  logic [1:0] dump_partition;
  logic [6:0] dump_words;
  logic       request_first;
  logic       word_valid;
  logic       word_last;

  assign request_first = dump_armed && (frame_cycle == REQUEST_CYCLE);
  assign word_valid    = dump_active && dump_valid[dump_partition];
  assign word_last     = word_valid && (dump_words == LAST_WORD);
  assign dump_busy     = dump_armed || dump_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_armed     <= 1'b0;
      dump_active    <= 1'b0;
      dump_partition <= '0;
      dump_words     <= '0;
      dump_req       <= '0;
    end else begin
      dump_req <= '0;

      if (image_accepted) begin
        dump_armed <= 1'b1;
      end

      if (request_first) begin
        dump_armed     <= 1'b0;
        dump_active    <= 1'b1;
        dump_partition <= '0;
        dump_words     <= '0;
        dump_req[0]    <= 1'b1;
      end else if (word_last) begin
        dump_words <= '0;
        if (dump_partition == 2'(SUBBANDS - 1)) begin
          dump_active <= 1'b0;
        end else begin
          dump_partition                  <= dump_partition + 2'd1;
          dump_req[dump_partition + 2'd1] <= 1'b1;
        end
      end else if (word_valid) begin
        dump_words <= dump_words + 7'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // Only the requested partition streams, and no request is accepted twice.
  // The checks hold once a reset has lasted four cycles. From a random
  // start, as in gate-level simulation, the reset synchronizer and the
  // registers behind it hold any value for the first cycles, which can
  // show a reset pulse that is not one. Synthesis removes the checks and
  // with them these registers.
  logic [1:0] reset_cycles;
  logic       checks_armed;
  initial begin
    reset_cycles = 2'd0;
    checks_armed = 1'b0;
  end
  always @(posedge clk) begin
    reset_cycles <= rst_n ? 2'd0 : reset_cycles + {1'b0, reset_cycles != 2'd3};
    if (!rst_n && (reset_cycles == 2'd3)) checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((dump_valid & ~(dump_active ? (SUBBANDS'(1) << dump_partition) : '0)) == '0);
      assert (!(image_accepted && dump_busy));
    end
  end

endmodule
