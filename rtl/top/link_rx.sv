// Track link receiver

module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] d0_min,

  // Link beats
  input  logic [63:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  output logic        s_tready,

  // Header decision by align_control
  output logic        header_pending,
  output logic [15:0] header_event,
  output logic        header_good,
  input  logic        header_store,
  input  logic        header_discard,

  // End of this link's part
  output logic        part_done,
  output logic        part_error,

  // Kept tracks as {index, d0..phi}
  output logic        track_valid,
  output logic [65:0] track_data,
  input  logic        track_pop,

  // Counter events
  output logic        crc_error_pulse,
  output logic        cut_drop_pulse,
  output logic        overflow_drop_pulse,
  output logic        trailer_error_pulse,

  output logic        idle
);

  typedef enum logic [2:0] {
    DISCARD,
    HEADER,
    HEADER_WAIT,
    TRACK_LOW,
    TRACK_HIGH,
    TRAILER
  } state_t;

  state_t      state;

  logic        ready_q;
  logic        take;
  logic        consume;
  logic        main_valid;
  logic        main_last;
  logic [63:0] main_data;
  logic        spare_valid;
  logic        spare_last;
  logic [63:0] spare_data;
  logic        main_valid_next;
  logic        spare_valid_next;
  logic        load_main_from_spare;
  logic        load_main_from_link;
  logic        load_spare;

  logic [15:0] beat_crc;
  logic        beat_crc_ok;
  logic [15:0] low_crc;
  logic [15:0] track_crc;
  logic        track_crc_ok;
  logic [16:0] d0_magnitude;
  logic        d0_below_cut;

  logic [59:0] low_fields;
  logic [15:0] low_crc_q;
  logic        low_cut_q;
  logic        header_good_q;
  logic        header_last_q;
  logic [15:0] header_event_q;
  logic        bad_pending;
  logic        skip_beat;
  logic        next_header;
  logic [8:0]  received;
  logic [6:0]  kept;
  logic        trailer_error_q;

  logic        fifo_full;
  logic        fifo_empty;
  logic        high_beat;
  logic        track_complete;
  logic        track_push;
  logic        low_trailer_ok;

  // Accept beats into a two-entry skid, so that tready leaves a flop
  assign take     = s_tvalid && ready_q;
  assign s_tready = ready_q;

  // A bad header takes the beats of its own event while it waits, and then
  // the next header, so that every header reaches the alignment decision in
  // the same cycle after the port whatever came before. Only this link's
  // flops decide, to keep the decision off the skid's select path.
  always_comb begin
    case (state)
      DISCARD,
      HEADER,
      TRACK_LOW:   consume = main_valid;
      HEADER_WAIT: consume = main_valid && !header_good_q && !bad_pending;
      TRACK_HIGH:  consume = main_valid && (main_last || !fifo_full);
      default:     consume = 1'b0;
    endcase
  end

  always_comb begin
    main_valid_next      = main_valid;
    spare_valid_next     = spare_valid;
    load_main_from_spare = 1'b0;
    load_main_from_link  = 1'b0;
    load_spare           = 1'b0;
    if (consume || !main_valid) begin
      if (spare_valid) begin
        load_main_from_spare = 1'b1;
        main_valid_next      = 1'b1;
        spare_valid_next     = take;
        load_spare           = take;
      end else begin
        load_main_from_link = take;
        main_valid_next     = take;
      end
    end else begin
      spare_valid_next = spare_valid || take;
      load_spare       = take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready_q     <= enable && !spare_valid_next;
      main_valid  <= main_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_main_from_spare) begin
      main_data <= spare_data;
      main_last <= spare_last;
    end else if (load_main_from_link) begin
      main_data <= s_tdata;
      main_last <= s_tlast;
    end
    if (load_spare) begin
      spare_data <= s_tdata;
      spare_last <= s_tlast;
    end
  end

  // Check header and trailer beats, both covering bits [47:0]
  link_crc #(
    .DATA_WIDTH (48)
  ) u_beat_crc (
    .crc_in  (16'hFFFF),
    .data    (main_data[47:0]),
    .crc_out (beat_crc)
  );

  assign beat_crc_ok = (beat_crc == main_data[63:48]);

  // Run the track CRC over the low beat, then finish it on the high beat
  link_crc #(
    .DATA_WIDTH (64)
  ) u_low_crc (
    .crc_in  (16'hFFFF),
    .data    (main_data),
    .crc_out (low_crc)
  );

  link_crc #(
    .DATA_WIDTH (48)
  ) u_track_crc (
    .crc_in  (low_crc_q),
    .data    (main_data[47:0]),
    .crc_out (track_crc)
  );

  assign track_crc_ok = (track_crc == main_data[63:48]);

  // Apply the displacement cut on the low beat
  assign d0_magnitude = main_data[15] ? (17'd0 - {1'b1, main_data[15:0]}) : {1'b0, main_data[15:0]};
  assign d0_below_cut = (d0_magnitude < {1'b0, d0_min});

  // Walk the event by beat position
  assign high_beat      = (state == TRACK_HIGH) && consume;
  assign track_complete = high_beat && !main_last;
  assign track_push     = track_complete && track_crc_ok && !low_cut_q && !kept[6];
  assign low_trailer_ok = beat_crc_ok && (main_data[15:0] == header_event_q) && ({1'b0, main_data[23:16]} == received);
  assign skip_beat      = (state == HEADER_WAIT) && consume && !header_last_q;
  assign next_header    = (state == HEADER_WAIT) && consume && header_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= DISCARD;
      received        <= '0;
      kept            <= '0;
      trailer_error_q <= 1'b0;
    end else begin
      case (state)
        DISCARD: begin
          if (consume && main_last) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (consume) begin
            state <= HEADER_WAIT;
          end
        end
        HEADER_WAIT: begin
          if (header_store) begin
            received <= '0;
            kept     <= '0;
            if (header_last_q) begin
              state           <= TRAILER;
              trailer_error_q <= 1'b1;
            end else begin
              state <= TRACK_LOW;
            end
          end else if (bad_pending || next_header) begin
            state <= HEADER_WAIT;
          end else if (header_discard && (header_last_q || (skip_beat && main_last))) begin
            state <= HEADER;
          end else if (header_discard) begin
            state <= DISCARD;
          end
        end
        TRACK_LOW: begin
          if (consume) begin
            if (main_last) begin
              state           <= TRAILER;
              trailer_error_q <= !low_trailer_ok;
            end else begin
              state <= TRACK_HIGH;
            end
          end
        end
        TRACK_HIGH: begin
          if (consume) begin
            if (main_last) begin
              state           <= TRAILER;
              trailer_error_q <= 1'b1;
            end else begin
              state <= TRACK_LOW;
              if (received != 9'h1FF) begin
                received <= received + 1'b1;
              end
              if (track_push) begin
                kept <= kept + 1'b1;
              end
            end
          end
        end
        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // Keep a bad header's decision due while the next header waits behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_pending <= 1'b0;
    end else if (next_header) begin
      bad_pending <= !header_discard;
    end else if (header_discard) begin
      bad_pending <= 1'b0;
    end
  end

  // Hold the header and the low beat. A bad header's last flag also marks
  // the end of its event once the trailer is skipped.
  always_ff @(posedge clk) begin
    if (((state == HEADER) && consume) || next_header) begin
      header_event_q <= main_data[15:0];
      header_good_q  <= beat_crc_ok;
      header_last_q  <= main_last;
    end else if (skip_beat) begin
      header_last_q <= main_last;
    end
    if ((state == TRACK_LOW) && consume && !main_last) begin
      low_fields <= main_data[59:0];
      low_crc_q  <= low_crc;
      low_cut_q  <= d0_below_cut;
    end
  end

  assign header_pending = (state == HEADER_WAIT);
  assign header_event   = header_event_q;
  assign header_good    = header_good_q && !bad_pending;

  assign part_done  = (state == TRAILER);
  assign part_error = trailer_error_q;

  // Queue kept tracks for the event buffer
  reg_fifo #(
    .WIDTH      (66),
    .ADDR_WIDTH (2)
  ) u_track_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (track_push),
    .push_data ({kept[5:0], low_fields}),
    .pop       (track_pop),
    .pop_data  (track_data),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  assign track_valid = !fifo_empty;

  assign crc_error_pulse     = track_complete && !track_crc_ok;
  assign cut_drop_pulse      = track_complete && track_crc_ok && low_cut_q;
  assign overflow_drop_pulse = track_complete && track_crc_ok && !low_cut_q && kept[6];
  assign trailer_error_pulse = part_done && trailer_error_q;

  assign idle = fifo_empty && ((state == HEADER_WAIT) || (((state == DISCARD) || (state == HEADER)) && !main_valid));

endmodule
