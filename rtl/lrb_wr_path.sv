// Write path of one pseudo-channel: acceptance, replay buffer, replay control and transmit.
module lrb_wr_path
  import lrb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // controller write port
  input  logic                    ctl_wr_valid,
  output logic                    ctl_wr_ready,
  input  logic [ADDR_W-1:0]       ctl_wr_addr,
  input  logic [DATA_W-1:0]       ctl_wr_data,
  output logic [6:0]              ctl_wr_retired,

  // PHY transmit and ACK sideband
  output logic                    phy_tx_valid,
  output logic [CODE_W-1:0]       phy_tx_code,
  output logic [SEQ_W-1:0]        phy_tx_seq,
  output logic [ADDR_W-1:0]       phy_tx_addr,
  input  logic                    phy_ack_valid,
  input  logic                    phy_ack_nak,
  input  logic [SEQ_W-1:0]        phy_ack_seq,

  // configuration
  input  logic [TIMER_W-1:0]      cfg_wr_timeout,

  // events
  output logic [8:1]              event_valid,
  output logic [8:1][SEQ_W-1:0]   event_seq
);

  localparam int COUNT_W = $clog2(IN_FLIGHT + 1);
  localparam int REPLAY_W = SEQ_W + ADDR_W;

  // input register
  logic                    accept;
  logic                    input_gate_enable;
  logic                    input_clk;
  logic                    input_valid;
  logic [ADDR_W-1:0]       input_addr;
  logic [DATA_W-1:0]       input_data;

  // scoreboard
  logic [SEQ_W-1:0]        tail;
  logic [SEQ_W-1:0]        oldest;
  logic [COUNT_W-1:0]      count;
  logic [SLOTS-1:0]        pending;
  logic [COUNT_W-1:0]      retired;
  logic                    ack_out_of_window;
  logic                    nak_accepted;
  logic                    window_moved;
  logic                    space;

  // ACK register
  logic                    ack_valid;
  logic                    ack_nak;
  logic [SEQ_W-1:0]        ack_seq;

  // replay control
  logic                    replay_active;
  logic [SEQ_W-1:0]        replay_seq;
  logic                    replay_start;
  logic                    replay_request;
  logic                    replay_drained;
  logic                    replay_at_tail;
  logic                    replay_entry_pending;
  logic                    replay_step;
  logic                    replay_skip;
  logic                    replay_read;
  logic                    replay_ending;
  logic                    replay_hold;
  logic                    ready_next;

  // replay RAMs
  logic                    ram_ce;
  logic [SLOT_W-1:0]       ram_addr;
  logic [DATA_W-1:0]       ram_data;
  logic [REPLAY_W-1:0]     ram_entry;

  // timer
  logic [TIMER_W-1:0]      timer;
  logic                    timer_at_limit;
  logic                    timer_expired;
  logic                    ack_restart;
  logic                    timer_restart;

  // transmit
  logic                    transmit_load;
  logic                    transmit_gate_enable;
  logic                    transmit_clk;
  logic                    sent_replay;
  logic                    sent_oldest;
  logic [SLOT_W-1:0]       sent_slot;
  logic                    sent_still_pending;
  logic [DATA_W-1:0]       encode_data;
  logic [CODE_W-1:0]       encode_code;

  // INPUT REGISTER
  assign accept = ctl_wr_valid && ctl_wr_ready;
  assign input_gate_enable = accept || !rst_n;

  lrb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      input_addr <= '0;
      input_data <= '0;
    end else begin
      input_addr <= ctl_wr_addr;
      input_data <= ctl_wr_data;
    end
  end

  // ACK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_nak <= 1'b0;
      ack_seq <= '0;
    end else begin
      ack_valid <= phy_ack_valid;
      ack_nak <= phy_ack_nak;
      ack_seq <= phy_ack_seq;
    end
  end

  // SCOREBOARD
  lrb_wr_window u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .ack_valid         (ack_valid),
    .ack_nak           (ack_nak),
    .ack_seq           (ack_seq),
    .allocate          (input_valid),
    .reserved          ({1'b0, input_valid} + {1'b0, ctl_wr_ready}),
    .tail              (tail),
    .oldest            (oldest),
    .count             (count),
    .pending           (pending),
    .retired           (retired),
    .ack_out_of_window (ack_out_of_window),
    .nak_accepted      (nak_accepted),
    .window_moved      (window_moved),
    .space             (space)
  );

  assign ctl_wr_retired = 7'(retired);

  // WRITE TIMER
  // The timer is held at zero while nothing is unacknowledged, so the first write of a busy
  // period starts it as it is sent. A window move or an accepted NAK clears it one edge
  // later, through a register, to keep the window compare off the timer's 16 flops. An expiry
  // is dropped in the cycle of a window move or an accepted NAK and in the cycle after, so an
  // ACK that arrives in time is never followed by a replay. The edge after a replay is
  // registered, which loads the pointer, clears it too, so it counts from the replay's first
  // read and even a timeout of 1 lets the oldest entry be sent again.
  assign timer_at_limit = (count != '0) && (timer == cfg_wr_timeout);
  assign timer_expired = timer_at_limit && !nak_accepted && !window_moved && !ack_restart;
  assign timer_restart = (count == '0) || ack_restart || sent_oldest || timer_at_limit || replay_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_restart <= 1'b0;
    end else begin
      ack_restart <= window_moved || nak_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || timer_restart) begin
      timer <= '0;
    end else begin
      timer <= timer + TIMER_W'(1);
    end
  end

  // REPLAY CONTROL
  // A NAK or an expiry registers a replay request, and the pointer is loaded from the
  // updated oldest entry at the next edge, which keeps the window compare off the pointer.
  // A replay reads one entry a cycle once no new write is in the input register or can be
  // accepted at this edge, so the single-port RAMs and the transmit register are free.
  // An entry retired during the replay has its pending flag clear and is not read. The
  // pointer then jumps to the oldest entry one cycle later, which keeps the flag lookup
  // off the pointer's own next-state path.
  assign replay_start = nak_accepted || timer_expired;
  assign replay_drained = !input_valid && !ctl_wr_ready;
  assign replay_at_tail = replay_seq == tail;
  assign replay_entry_pending = pending[replay_seq[SLOT_W-1:0]];
  assign replay_step = replay_active && replay_drained && !replay_at_tail && !replay_skip && !replay_request;
  assign replay_read = replay_step && replay_entry_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_request <= 1'b0;
    end else begin
      replay_request <= replay_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_seq <= '0;
    end else if (replay_request || replay_skip) begin
      replay_active <= 1'b1;
      replay_seq <= oldest;
    end else if (replay_active && replay_drained) begin
      if (replay_at_tail) begin
        replay_active <= 1'b0;
      end else begin
        replay_seq <= replay_seq + SEQ_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || replay_request) begin
      replay_skip <= 1'b0;
    end else begin
      replay_skip <= replay_step && !replay_entry_pending;
    end
  end

  // A read launched at the edge that restarts the replay is dropped, and an entry retired
  // while its read was under way is not sent, so the link never sees an acknowledged entry
  // again or an entry out of the restarted order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_replay <= 1'b0;
      sent_oldest <= 1'b0;
      sent_slot <= '0;
    end else begin
      sent_replay <= replay_read && !replay_start;
      sent_oldest <= replay_read && !replay_start && (replay_seq == oldest);
      sent_slot <= replay_seq[SLOT_W-1:0];
    end
  end

  assign sent_still_pending = pending[sent_slot];

  // WRITE READY
  // Ready is computed one edge ahead, so it counts the write in the input register and a
  // transfer at this edge as taken. A replay holds it low from the edge of the NAK or expiry
  // until the edge at which the pointer reaches the tail.
  assign replay_ending = replay_active && replay_drained && replay_at_tail && !replay_skip;
  assign replay_hold = replay_start || replay_request || (replay_active && !replay_ending);
  assign ready_next = space && !replay_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_wr_ready <= 1'b0;
    end else begin
      ctl_wr_ready <= ready_next;
    end
  end

  // REPLAY RAMS
  // New writes are stored at slot tail mod 64 from the input register, as they are sent.
  assign ram_ce = input_valid || replay_read;
  assign ram_addr = input_valid ? tail[SLOT_W-1:0] : replay_seq[SLOT_W-1:0];

  lrb_ram_64x256 u_replay_data (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (input_valid),
    .addr  (ram_addr),
    .wdata (input_data),
    .rdata (ram_data)
  );

  lrb_ram_64x28 u_replay_entry (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (input_valid),
    .addr  (ram_addr),
    .wdata ({tail, input_addr}),
    .rdata (ram_entry)
  );

  // ENCODERS
  assign encode_data = sent_replay ? ram_data : input_data;

  for (genvar w = 0; w < WORDS; w++) begin : g_encoder
    lrb_secded_enc u_encoder (
      .data (encode_data[w*WORD_W +: WORD_W]),
      .code (encode_code[w*(WORD_W+CHECK_W) +: WORD_W+CHECK_W])
    );
  end

  // TRANSMIT REGISTER
  assign transmit_load = input_valid || sent_replay;
  assign transmit_gate_enable = transmit_load || !rst_n;

  lrb_clock_gate u_transmit_gate (
    .clk         (clk),
    .enable      (transmit_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (transmit_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_tx_valid <= 1'b0;
    end else begin
      phy_tx_valid <= input_valid || (sent_replay && sent_still_pending);
    end
  end

  always_ff @(posedge transmit_clk) begin
    if (!rst_n) begin
      phy_tx_code <= '0;
      phy_tx_seq <= '0;
      phy_tx_addr <= '0;
    end else if (sent_replay) begin
      phy_tx_code <= encode_code;
      phy_tx_seq <= ram_entry[REPLAY_W-1:ADDR_W];
      phy_tx_addr <= ram_entry[ADDR_W-1:0];
    end else begin
      phy_tx_code <= encode_code;
      phy_tx_seq <= tail;
      phy_tx_addr <= input_addr;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
      event_seq <= '0;
    end else begin
      event_valid <= '0;
      event_seq <= '0;
      event_valid[EVENT_NAK] <= nak_accepted;
      event_seq[EVENT_NAK] <= ack_seq;
      event_valid[EVENT_WRITE_TIMEOUT] <= timer_expired;
      event_seq[EVENT_WRITE_TIMEOUT] <= oldest;
      event_valid[EVENT_ACK_OUT_OF_WINDOW] <= ack_out_of_window;
      event_seq[EVENT_ACK_OUT_OF_WINDOW] <= ack_seq;
    end
  end

endmodule
