// Read half of the in-flight scoreboard: slot states, attempt counts, head and tail.
module lrb_rd_slots
  import lrb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // ALLOCATION AT THE TAIL
  input  logic                 allocate,
  output logic [SEQ_W-1:0]     tail_seq,
  output logic [SLOT_W:0]      count,

  // RETURNS
  input  logic                 return_valid,
  input  logic [SEQ_W-1:0]     return_seq,
  output logic                 return_taken,

  // DECODE RESULTS
  input  logic                 result_valid,
  input  logic [SLOT_W-1:0]    result_slot,
  input  logic                 result_failed,

  // HEAD TIMER
  output logic                 head_waiting,
  input  logic                 timeout_expired,
  output logic                 timeout_fired,

  // RETRY REQUESTS
  output logic                 failed_any,
  output logic [SLOT_W-1:0]    failed_slot,
  input  logic                 request_busy,            // request_slot is being served
  input  logic                 request_sent,
  input  logic [SLOT_W-1:0]    request_slot,
  output logic [ATTEMPT_W-1:0] request_attempt,

  // ISSUE NOTICES AND POISON DECISIONS
  input  logic                 response_valid,
  input  logic                 response_poison,
  input  logic [SEQ_W-1:0]     response_seq,
  output logic                 response_taken,

  // RELEASE AT THE HEAD
  output logic [SEQ_W-1:0]     head_seq,
  output logic                 head_poisoned,
  output logic                 head_releasable,
  input  logic                 release_head
);

  typedef enum logic [2:0] {
    FREE      = 3'd0,
    WAIT      = 3'd1,                        // request on the link, data awaited
    DECODE    = 3'd2,                        // return taken, in the decode stages
    FAILED    = 3'd3,                        // retry request to send
    REQUESTED = 3'd4,                        // retry request sent, notice awaited
    READY     = 3'd5,
    POISONED  = 3'd6
  } slot_state_t;

  // Packed, so that synthesis does not infer a memory and rename the slot registers.
  slot_state_t [SLOTS-1:0]          state;
  logic [SLOTS-1:0][ATTEMPT_W-1:0]  attempt;
  logic [SEQ_W-1:0]                 head;
  logic [SLOTS-1:0]                 at_head;  // one-hot copy of the head slot
  logic [SEQ_W-1:0]                 tail;

  logic [SLOT_W-1:0] head_slot;
  logic [SLOT_W-1:0] tail_slot;
  logic [SLOT_W-1:0] return_slot;
  logic [SLOT_W-1:0] response_slot;

  assign head_slot = head[SLOT_W-1:0];
  assign tail_slot = tail[SLOT_W-1:0];
  assign return_slot = return_seq[SLOT_W-1:0];
  assign response_slot = response_seq[SLOT_W-1:0];
  assign head_seq = head;
  assign tail_seq = tail;

  // SEQUENCE MATCH
  // Each slot keeps the upper bits of its sequence number, so a return or a response
  // matches a slot by its own bits instead of a window compare against the head.
  localparam int LAP_W = SEQ_W - SLOT_W;

  logic [SLOTS-1:0][LAP_W-1:0] lap;
  logic [LAP_W-1:0]            return_lap;
  logic [LAP_W-1:0]            response_lap;

  assign return_lap = return_seq[SEQ_W-1:SLOT_W];
  assign response_lap = response_seq[SEQ_W-1:SLOT_W];

  // PER-SLOT EVENTS
  // Each event is decoded against the slot's own state, so no slot waits for a
  // 64-way state multiplexer.
  logic [SLOTS-1:0] allocated;
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] expired;
  logic [SLOTS-1:0] decoded;
  logic [SLOTS-1:0] sent;
  logic [SLOTS-1:0] answered;
  logic [SLOTS-1:0] released;
  logic [SLOTS-1:0] failed;
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] poisoned;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      allocated[s] = allocate & (tail_slot == SLOT_W'(s)) & (state[s] == FREE);
      taken[s] = return_valid & (return_slot == SLOT_W'(s)) & (return_lap == lap[s]) & (state[s] == WAIT);
      expired[s] = timeout_expired & at_head[s] & (state[s] == WAIT) & !taken[s];
      decoded[s] = result_valid & (result_slot == SLOT_W'(s)) & (state[s] == DECODE);
      sent[s] = request_sent & (request_slot == SLOT_W'(s)) & (state[s] == FAILED);
      answered[s] = response_valid & (response_slot == SLOT_W'(s)) & (response_lap == lap[s]) & (state[s] == REQUESTED);
      released[s] = release_head & at_head[s];
      waiting[s] = (state[s] == WAIT);
      ready[s] = (state[s] == READY);
      poisoned[s] = (state[s] == POISONED);
      failed[s] = (state[s] == FAILED);
    end
  end

  assign return_taken = |taken;
  assign response_taken = |answered;

  // HEAD STATE
  // A return taken by the head in the cycle its timer expires wins over the timeout. The
  // head holds sequence number head, so the return is compared with it directly.
  assign head_waiting = |(waiting & at_head);
  assign head_poisoned = |(poisoned & at_head);
  assign timeout_fired = timeout_expired & head_waiting & !(return_valid & (return_seq == head));

  // RELEASABLE HEAD, ONE EDGE AHEAD
  // The head's ready or poisoned state is registered from the slots' next states, so the
  // release decision starts from a flop. When the head is released, the next slot's
  // state is taken instead.
  logic [SLOTS-1:0] releasable_next;
  logic             releasable_stay;
  logic             releasable_move;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      releasable_next[s] = ready[s]
                         | poisoned[s]
                         | (decoded[s] & !result_failed)
                         | (answered[s] & response_poison);
    end
  end

  assign releasable_stay = |(releasable_next & at_head);
  assign releasable_move = |(releasable_next & {at_head[SLOTS-2:0], at_head[SLOTS-1]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_releasable <= 1'b0;
    end else begin
      head_releasable <= release_head ? releasable_move : releasable_stay;
    end
  end

  // FAILED SLOT CHOICE
  // The head goes first because it blocks the release, then the lowest failed slot. The
  // choice is registered and works on a registered copy of the failed slots, without the
  // one being served, which is still failed for one edge after its request is sent. Any
  // slot chosen is therefore still failed when the retry logic takes it.
  logic [SLOTS-1:0] failed_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed_seen <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        failed_seen[s] <= failed[s] & !(request_busy & (request_slot == SLOT_W'(s)));
      end
    end
  end

  localparam int BIT_W = 3;
  localparam int GROUP_W = SLOT_W - BIT_W;
  localparam int GROUP = 1 << BIT_W;
  localparam int GROUPS = 1 << GROUP_W;

  logic [GROUPS-1:0]              group_failed;
  logic [GROUPS-1:0][BIT_W-1:0]   group_first;
  logic [GROUP_W-1:0]             first_group;
  logic [BIT_W-1:0]               first_bit;

  // Every group finds its own first slot while the first group is chosen.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_failed[g] = |failed_seen[GROUP*g +: GROUP];
      group_first[g] = '0;
      for (int b = GROUP - 1; b >= 0; b--) begin
        if (failed_seen[GROUP*g + b]) begin
          group_first[g] = BIT_W'(b);
        end
      end
    end
  end

  always_comb begin
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_failed[g]) begin
        first_group = GROUP_W'(g);
      end
    end
  end

  assign first_bit = group_first[first_group];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed_any <= 1'b0;
      failed_slot <= '0;
    end else begin
      failed_any <= |failed_seen;
      failed_slot <= (|(failed_seen & at_head)) ? head_slot : {first_group, first_bit};
    end
  end

  assign request_attempt = attempt[request_slot];

  // SLOT UPDATE
  // Every state has one way out, except wait, where a taken return wins over the timeout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        state[s] <= FREE;
      end
      attempt <= '0;
      lap <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocated[s]) begin
          state[s] <= WAIT;
          attempt[s] <= '0;
          lap[s] <= tail[SEQ_W-1:SLOT_W];
        end else if (taken[s]) begin
          state[s] <= DECODE;
        end else if (expired[s]) begin
          state[s] <= FAILED;
          attempt[s] <= attempt[s] + 1'b1;
        end else if (decoded[s]) begin
          if (result_failed) begin
            state[s] <= FAILED;
          end else begin
            state[s] <= READY;
          end
          attempt[s] <= attempt[s] + ATTEMPT_W'(result_failed);
        end else if (sent[s]) begin
          state[s] <= REQUESTED;
        end else if (answered[s]) begin
          if (response_poison) begin
            state[s] <= POISONED;
          end else begin
            state[s] <= WAIT;
          end
        end else if (released[s]) begin
          state[s] <= FREE;
        end
      end
    end
  end

  // HEAD, TAIL AND COUNT
  // Both counts are formed ahead of the late release decision.
  logic [SLOT_W:0] count_after_hold;
  logic [SLOT_W:0] count_after_release;

  assign count_after_hold = count + (SLOT_W+1)'(allocate);
  assign count_after_release = count_after_hold - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      at_head <= SLOTS'(1);
      tail <= '0;
      count <= '0;
    end else begin
      if (release_head) begin
        head <= head + 1'b1;
        at_head <= {at_head[SLOTS-2:0], at_head[SLOTS-1]};
      end
      if (allocate) begin
        tail <= tail + 1'b1;
      end
      count <= release_head ? count_after_release : count_after_hold;
    end
  end

endmodule
