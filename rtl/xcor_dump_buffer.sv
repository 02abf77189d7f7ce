// ---------------------------------------------------------------------------
// xcor_dump_buffer.sv    Dump image writer and core-side ownership
// ---------------------------------------------------------------------------

module xcor_dump_buffer
  import xcor_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          handshake_rst_n,
  input  logic                          scan_en,

  // Integration record
  input  logic                          integration_end,
  input  logic                          end_by_strobe,
  input  logic                          end_by_max,
  input  logic [17:0]                   frame_count,
  input  logic [31:0]                   integration_number,
  input  logic [17:0]                   max_frames,
  input  logic [31:0]                   sk_window,
  input  logic [SUBBANDS-1:0][31:0]     threshold,
  input  logic                          dump_busy,
  output logic                          image_accepted,

  // Partition streams
  input  logic [SUBBANDS-1:0]           dump_valid,
  input  logic [SUBBANDS-1:0][63:0]     dump_data,

  // Ownership handshake
  output logic                          image_ready,
  input  logic                          image_release,

  // Dump SRAM write side
  output logic [2:0]                    write_enable,
  output logic [6:0]                    write_address,
  output logic [63:0]                   write_data
);

  localparam logic [8:0] LAST_STREAM_WORD = 9'(HEADER_WORD - 1);
  localparam logic [3:0] LAST_TAIL_WORD   = 4'(IMAGE_WORDS - HEADER_WORD - 1);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    WRITING = 2'd1,
    HOST    = 2'd2
  } image_state_t;

  image_state_t state;

  // ------------------------------------------------------------------------
  // Ownership
  // ------------------------------------------------------------------------

  // The header and the zero tail (words 372 to 383) are written in the
  // cycles right after the integration ends, before the boundary changes the
  // active configuration. The four streams follow from frame cycle 128.
  logic        accept;
  logic        discard;
  logic        abandon;
  logic        stream_any;
  logic        stream_write;
  logic        image_done;
  logic        header_active;
  logic [3:0]  header_index;
  logic [8:0]  stream_count;
  logic [31:0] discard_count;
  logic        clear_discards;
  logic [1:0]  discard_pending;
  logic        discard_fresh;
  logic        count_discard;
  logic [31:0] discard_ahead;
  logic [3:0]  discard_full;
  logic [31:0] discard_next;

  assign accept         = integration_end && (state == FREE) && !dump_busy && handshake_rst_n;
  assign discard        = integration_end && !accept;
  assign abandon        = (state == WRITING) && !handshake_rst_n;
  assign stream_any     = |dump_valid;
  assign stream_write   = stream_any && (state == WRITING);
  assign image_done     = stream_write && (stream_count == LAST_STREAM_WORD);
  assign clear_discards = header_active && (header_index == 4'd1);
  assign count_discard  = discard_fresh && (discard_pending != 2'd0) && !clear_discards;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FREE;
    end else if (!handshake_rst_n) begin
      state <= FREE;
    end else begin
      case (state)
        FREE:    if (accept)        state <= WRITING;
        WRITING: if (image_done)    state <= HOST;
        HOST:    if (image_release) state <= FREE;
        default:                    state <= FREE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_accepted  <= 1'b0;
      header_active   <= 1'b0;
      header_index    <= '0;
      stream_count    <= '0;
      discard_count   <= '0;
      discard_pending <= '0;
      discard_fresh   <= 1'b0;
    end else begin
      image_accepted <= accept;

      if (accept) begin
        header_active <= 1'b1;
        header_index  <= '0;
      end else if (header_active) begin
        header_index  <= header_index + 4'd1;
        if (header_index == LAST_TAIL_WORD) begin
          header_active <= 1'b0;
        end
      end

      if (accept) begin
        stream_count <= '0;
      end else if (stream_write) begin
        stream_count <= stream_count + 9'd1;
      end

      discard_pending <= discard_pending + 2'(discard) + 2'(abandon) - 2'(count_discard);
      discard_fresh   <= !(count_discard || clear_discards);
      if (clear_discards) begin
        discard_count <= '0;
      end else if (count_discard) begin
        discard_count <= discard_next;
      end
    end
  end

  // Discards are counted one at a time from a +1 prepared a cycle earlier in
  // 8-bit slices, so no carry runs through all 32 bits in one cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      discard_ahead[8 * k +: 8] <= discard_count[8 * k +: 8] + 8'd1;
      discard_full[k]           <= &discard_count[8 * k +: 8];
    end
  end

  always_comb begin
    logic carry;
    carry = 1'b1;
    for (int k = 0; k < 4; k++) begin
      discard_next[8 * k +: 8] = carry ? discard_ahead[8 * k +: 8] : discard_count[8 * k +: 8];
      carry                    = carry && discard_full[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      image_ready <= 1'b0;
    end else begin
      image_ready <= image_done;
    end
  end

  // ------------------------------------------------------------------------
  // Write stage
  // ------------------------------------------------------------------------

  logic        dump_clock;
  logic        write_valid;
  logic [8:0]  image_address;
  logic [63:0] stream_word;
  logic [63:0] header_word;

  always_comb begin
    stream_word = '0;
    for (int p = 0; p < SUBBANDS; p++) begin
      stream_word = stream_word | (dump_data[p] & {64{dump_valid[p]}});
    end
  end

  always_comb begin
    case (header_index)
      4'd0:    header_word = {integration_number, 14'd0, frame_count};
      4'd1:    header_word = {30'd0, end_by_strobe, end_by_max, discard_count};
      4'd2:    header_word = {14'd0, max_frames, sk_window};
      4'd3:    header_word = {threshold[1], threshold[0]};
      4'd4:    header_word = {threshold[3], threshold[2]};
      default: header_word = '0;
    endcase
  end

  xcor_clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (state == WRITING),
    .scan_en   (scan_en),
    .gated_clk (dump_clock)
  );

  always_ff @(posedge dump_clock) begin
    if (header_active) begin
      write_data    <= header_word;
      image_address <= 9'(HEADER_WORD) + 9'(header_index);
    end else begin
      write_data    <= stream_word;
      image_address <= stream_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (state == WRITING) && (header_active || stream_any) && handshake_rst_n;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      write_enable[bank] = write_valid && (image_address[8:7] == 2'(bank));
    end
  end

  assign write_address = image_address[6:0];

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // One stream at a time, never during the header, never past the image,
  // and every discard is counted in the header that follows it. A discard
  // still pending when a header clears the count can only be the image
  // that hresetn abandoned since that header's integration was accepted.
  // The checks hold once a reset has lasted four cycles. From a random
  // start, as in gate-level simulation, the reset synchronizer and the
  // registers behind it hold any value for the first cycles, which can
  // show a reset pulse that is not one. Synthesis removes the checks and
  // with them these registers.
  logic [1:0] reset_cycles;
  logic       checks_armed;
  logic [1:0] abandoned_since_accept;
  initial begin
    reset_cycles           = 2'd0;
    checks_armed           = 1'b0;
    abandoned_since_accept = 2'd0;
  end
  always @(posedge clk) begin
    reset_cycles <= rst_n ? 2'd0 : reset_cycles + {1'b0, reset_cycles != 2'd3};
    if (!rst_n && (reset_cycles == 2'd3)) checks_armed <= 1'b1;
    if (!rst_n || accept) begin
      abandoned_since_accept <= 2'd0;
    end else if (abandon && (abandoned_since_accept != 2'd3)) begin
      abandoned_since_accept <= abandoned_since_accept + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((dump_valid & (dump_valid - 4'd1)) == '0);
      assert (!(stream_write && header_active));
      assert (!(write_valid && (image_address >= 9'(IMAGE_WORDS))));
      assert (!(clear_discards && (discard_pending > abandoned_since_accept)));
    end
  end

endmodule
