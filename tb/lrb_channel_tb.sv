`timescale 1ns/1ps

module lrb_channel_tb;

  import lrb_pkg::*;
  import lrb_tb_pkg::*;

  localparam int PCS = PC_PER_CHANNEL;
  localparam int RESET_CYCLES = 128;
  localparam int FIRST_ACK_SEQ = 17;
  localparam int FLOOD_ACK_SEQ = 200;

  // The partition alone resets its flops at the second edge that samples rst_n low and runs
  // again from the edge after the first that samples it high.
  localparam int ENTRY = 1;
  localparam int EXIT = 1;

  // CLOCK, RESET, SCAN, CONFIGURATION
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [SCAN_CHAINS_CHANNEL-1:0] scan_in;
  logic [SCAN_CHAINS_CHANNEL-1:0] scan_out;
  logic [TIMER_W-1:0] cfg_wr_timeout;
  logic [TIMER_W-1:0] cfg_rd_timeout;

  // PSEUDO-CHANNEL PORTS
  logic                 wr_valid [PCS];
  logic                 wr_ready [PCS];
  logic [ADDR_W-1:0]    wr_addr [PCS];
  logic [DATA_W-1:0]    wr_data [PCS];
  logic [6:0]           wr_retired [PCS];
  logic                 rd_valid [PCS];
  logic                 rd_ready [PCS];
  logic [ADDR_W-1:0]    rd_addr [PCS];
  logic [TAG_W-1:0]     rd_tag [PCS];
  logic                 cpl_valid [PCS];
  logic                 cpl_ready [PCS];
  logic [DATA_W-1:0]    cpl_data [PCS];
  logic [TAG_W-1:0]     cpl_tag [PCS];
  logic                 cpl_poison [PCS];
  logic                 tx_valid [PCS];
  logic [CODE_W-1:0]    tx_code [PCS];
  logic [SEQ_W-1:0]     tx_seq [PCS];
  logic [ADDR_W-1:0]    tx_addr [PCS];
  logic                 rdreq_valid [PCS];
  logic [ADDR_W-1:0]    rdreq_addr [PCS];
  logic [SEQ_W-1:0]     rdreq_seq [PCS];
  logic                 rx_valid [PCS];
  logic [CODE_W-1:0]    rx_code [PCS];
  logic [SEQ_W-1:0]     rx_seq [PCS];
  logic                 ack_valid [PCS];
  logic                 ack_nak [PCS];
  logic [SEQ_W-1:0]     ack_seq [PCS];
  logic                 restart [PCS];
  logic                 req_valid [PCS];
  logic                 req_ready [PCS];
  logic [SEQ_W-1:0]     req_seq [PCS];
  logic [ADDR_W-1:0]    req_addr [PCS];
  logic [ATTEMPT_W-1:0] req_attempt [PCS];
  logic                 rsp_valid [PCS];
  logic                 rsp_poison [PCS];
  logic [SEQ_W-1:0]     rsp_seq [PCS];
  logic                     log_valid [PCS];
  logic [EVENT_TYPE_W-1:0]  log_type [PCS];
  logic [SEQ_W-1:0]         log_seq [PCS];
  logic [LOST_W-1:0]        log_lost [PCS];
  logic [2:0]               log_corrected [PCS];

  lrb_channel dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .ctl_pc0_wr_valid    (wr_valid[0]),
    .ctl_pc0_wr_ready    (wr_ready[0]),
    .ctl_pc0_wr_addr     (wr_addr[0]),
    .ctl_pc0_wr_data     (wr_data[0]),
    .ctl_pc0_wr_retired  (wr_retired[0]),
    .ctl_pc0_rd_valid    (rd_valid[0]),
    .ctl_pc0_rd_ready    (rd_ready[0]),
    .ctl_pc0_rd_addr     (rd_addr[0]),
    .ctl_pc0_rd_tag      (rd_tag[0]),
    .ctl_pc0_cpl_valid   (cpl_valid[0]),
    .ctl_pc0_cpl_ready   (cpl_ready[0]),
    .ctl_pc0_cpl_data    (cpl_data[0]),
    .ctl_pc0_cpl_tag     (cpl_tag[0]),
    .ctl_pc0_cpl_poison  (cpl_poison[0]),
    .phy_pc0_tx_valid    (tx_valid[0]),
    .phy_pc0_tx_code     (tx_code[0]),
    .phy_pc0_tx_seq      (tx_seq[0]),
    .phy_pc0_tx_addr     (tx_addr[0]),
    .phy_pc0_rdreq_valid (rdreq_valid[0]),
    .phy_pc0_rdreq_addr  (rdreq_addr[0]),
    .phy_pc0_rdreq_seq   (rdreq_seq[0]),
    .phy_pc0_rx_valid    (rx_valid[0]),
    .phy_pc0_rx_code     (rx_code[0]),
    .phy_pc0_rx_seq      (rx_seq[0]),
    .phy_pc0_ack_valid   (ack_valid[0]),
    .phy_pc0_ack_nak     (ack_nak[0]),
    .phy_pc0_ack_seq     (ack_seq[0]),
    .phy_pc0_restart     (restart[0]),
    .rty_pc0_req_valid   (req_valid[0]),
    .rty_pc0_req_ready   (req_ready[0]),
    .rty_pc0_req_seq     (req_seq[0]),
    .rty_pc0_req_addr    (req_addr[0]),
    .rty_pc0_req_attempt (req_attempt[0]),
    .rty_pc0_rsp_valid   (rsp_valid[0]),
    .rty_pc0_rsp_poison  (rsp_poison[0]),
    .rty_pc0_rsp_seq     (rsp_seq[0]),
    .log_pc0_valid       (log_valid[0]),
    .log_pc0_type        (log_type[0]),
    .log_pc0_seq         (log_seq[0]),
    .log_pc0_lost        (log_lost[0]),
    .log_pc0_corrected   (log_corrected[0]),
    .ctl_pc1_wr_valid    (wr_valid[1]),
    .ctl_pc1_wr_ready    (wr_ready[1]),
    .ctl_pc1_wr_addr     (wr_addr[1]),
    .ctl_pc1_wr_data     (wr_data[1]),
    .ctl_pc1_wr_retired  (wr_retired[1]),
    .ctl_pc1_rd_valid    (rd_valid[1]),
    .ctl_pc1_rd_ready    (rd_ready[1]),
    .ctl_pc1_rd_addr     (rd_addr[1]),
    .ctl_pc1_rd_tag      (rd_tag[1]),
    .ctl_pc1_cpl_valid   (cpl_valid[1]),
    .ctl_pc1_cpl_ready   (cpl_ready[1]),
    .ctl_pc1_cpl_data    (cpl_data[1]),
    .ctl_pc1_cpl_tag     (cpl_tag[1]),
    .ctl_pc1_cpl_poison  (cpl_poison[1]),
    .phy_pc1_tx_valid    (tx_valid[1]),
    .phy_pc1_tx_code     (tx_code[1]),
    .phy_pc1_tx_seq      (tx_seq[1]),
    .phy_pc1_tx_addr     (tx_addr[1]),
    .phy_pc1_rdreq_valid (rdreq_valid[1]),
    .phy_pc1_rdreq_addr  (rdreq_addr[1]),
    .phy_pc1_rdreq_seq   (rdreq_seq[1]),
    .phy_pc1_rx_valid    (rx_valid[1]),
    .phy_pc1_rx_code     (rx_code[1]),
    .phy_pc1_rx_seq      (rx_seq[1]),
    .phy_pc1_ack_valid   (ack_valid[1]),
    .phy_pc1_ack_nak     (ack_nak[1]),
    .phy_pc1_ack_seq     (ack_seq[1]),
    .phy_pc1_restart     (restart[1]),
    .rty_pc1_req_valid   (req_valid[1]),
    .rty_pc1_req_ready   (req_ready[1]),
    .rty_pc1_req_seq     (req_seq[1]),
    .rty_pc1_req_addr    (req_addr[1]),
    .rty_pc1_req_attempt (req_attempt[1]),
    .rty_pc1_rsp_valid   (rsp_valid[1]),
    .rty_pc1_rsp_poison  (rsp_poison[1]),
    .rty_pc1_rsp_seq     (rsp_seq[1]),
    .log_pc1_valid       (log_valid[1]),
    .log_pc1_type        (log_type[1]),
    .log_pc1_seq         (log_seq[1]),
    .log_pc1_lost        (log_lost[1]),
    .log_pc1_corrected   (log_corrected[1]),
    .cfg_wr_timeout      (cfg_wr_timeout),
    .cfg_rd_timeout      (cfg_rd_timeout)
  );

  // RUN SETTINGS
  string test;
  real period_ns;
  int period_ps;
  int low_ps;
  int high_ps;
  longint watchdog_cycles;

  // CLOCK
  initial begin
    clk = 0;
    wait (period_ps > 0);
    forever begin
      #(low_ps * 1ps);
      cycle++;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
      clk = 1;
      #(high_ps * 1ps);
      clk = 0;
    end
  end

  // RESET PHASES OF THE PARTITION ALONE
  // The bench sees each edge's result at the following edge.
  function automatic bit in_reset(longint edge_number);
    if (reset_high_edge < reset_low_edge) begin
      return edge_number > reset_low_edge + ENTRY;
    end
    return edge_number > reset_low_edge + ENTRY && edge_number <= reset_high_edge + EXIT;
  endfunction

  function automatic bit first_after_reset(longint edge_number);
    return reset_high_edge > reset_low_edge && edge_number == reset_high_edge + EXIT + 1;
  endfunction

  // PORT RULES IN EVERY CYCLE
  typedef struct {
    logic [EVENT_TYPE_W-1:0] kind;
    logic [SEQ_W-1:0]        seq;
  } event_t;

  event_t events [PCS][$];
  int     expected_tx_seq [PCS];

  always @(posedge clk) begin
    if (cycle > reset_low_edge + ENTRY) begin
      check(scan_out === '0, $sformatf("scan_out %h", scan_out));
      for (int n = 0; n < PCS; n++) begin
        if ($isunknown({wr_ready[n], rd_ready[n], cpl_valid[n], cpl_poison[n], wr_retired[n],
                        tx_valid[n], rdreq_valid[n], restart[n], req_valid[n], log_valid[n],
                        log_lost[n], log_corrected[n]})) begin
          fail($sformatf("pc%0d control output unknown", n));
        end

        // Reset values
        if (in_reset(cycle)) begin
          check(wr_ready[n] === 1'b0 && rd_ready[n] === 1'b0 && wr_retired[n] === '0
                    && cpl_valid[n] === 1'b0 && cpl_data[n] === '0 && cpl_tag[n] === '0
                    && cpl_poison[n] === 1'b0,
                $sformatf("pc%0d controller outputs not at their reset values in reset", n));
          check(tx_valid[n] === 1'b0 && tx_code[n] === '0 && tx_seq[n] === '0 && tx_addr[n] === '0
                    && rdreq_valid[n] === 1'b0 && rdreq_addr[n] === '0 && rdreq_seq[n] === '0,
                $sformatf("pc%0d PHY outputs not at their reset values in reset", n));
          check(req_valid[n] === 1'b0 && req_seq[n] === '0 && req_addr[n] === '0
                    && req_attempt[n] === '0,
                $sformatf("pc%0d retry request not at its reset value in reset", n));
          check(log_valid[n] === 1'b0 && log_type[n] === '0 && log_seq[n] === '0
                    && log_lost[n] === '0 && log_corrected[n] === '0,
                $sformatf("pc%0d event port not at its reset value in reset: type %h seq %h lost %h corrected %h",
                          n, log_type[n], log_seq[n], log_lost[n], log_corrected[n]));
        end
        check(restart[n] === in_reset(cycle),
              $sformatf("pc%0d phy_restart %b, expected %b", n, restart[n], in_reset(cycle)));

        // Ready rises at the first edge out of reset
        if (first_after_reset(cycle)) begin
          check(wr_ready[n] === 1'b1 && rd_ready[n] === 1'b1,
                $sformatf("pc%0d ready %b %b at the first edge out of reset", n, wr_ready[n],
                          rd_ready[n]));
        end

        // Event port
        if (log_valid[n] === 1'b1) begin
          events[n].push_back('{kind: log_type[n], seq: log_seq[n]});
        end else begin
          check(log_type[n] === '0 && log_seq[n] === '0,
                $sformatf("pc%0d log type %h seq %h while log valid is low", n, log_type[n],
                          log_seq[n]));
        end
        check(log_lost[n] === '0 && log_corrected[n] === '0,
              $sformatf("pc%0d log lost %0d corrected %0d with no loss and no read", n, log_lost[n],
                        log_corrected[n]));

        // New writes leave in sequence order from 0
        if (in_reset(cycle)) begin
          expected_tx_seq[n] = 0;
        end else if (tx_valid[n] === 1'b1) begin
          check(int'(tx_seq[n]) == expected_tx_seq[n],
                $sformatf("pc%0d tx seq %0d, expected %0d", n, tx_seq[n], expected_tx_seq[n]));
          expected_tx_seq[n] = (expected_tx_seq[n] + 1) % 256;
        end
      end
    end
  end

  // RUN CONTROL
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    wait_cycles(8);
    $display("checks %0d, failures %0d, cycles %0d", checks, failures, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  // Resets change at a falling edge, so the edge that first samples them is never in doubt.
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 0;
    reset_low_edge = cycle + 1;
    repeat (length) @(negedge clk);
    rst_n = 1;
    reset_high_edge = cycle + 1;
    $display("core reset: rst_n sampled low from edge %0d to edge %0d", reset_low_edge,
             reset_high_edge - 1);
  endtask

  // Every event logged since the last call must be an out-of-window ACK naming seq.
  task automatic check_events(input string where, input int seq, input int least);
    for (int n = 0; n < PCS; n++) begin
      check(events[n].size() >= least,
            $sformatf("%s: pc%0d logged %0d events, expected at least %0d", where, n,
                      events[n].size(), least));
      foreach (events[n][i]) begin
        check(events[n][i].kind == EVENT_ACK_OUT_OF_WINDOW && int'(events[n][i].seq) == seq,
              $sformatf("%s: pc%0d event type %0d seq %0d, expected type %0d seq %0d", where, n,
                        events[n][i].kind, events[n][i].seq, EVENT_ACK_OUT_OF_WINDOW, seq));
      end
      $display("%s: pc%0d logged %0d events", where, n, events[n].size());
      events[n].delete();
    end
  endtask

  // TESTS
  // A first ACK after reset that is out of window, then writes and an out-of-window ACK in
  // every cycle, cut by a core reset. Inputs stay driven through the reset.
  task automatic test_partition_reset();
    @(negedge clk);
    for (int n = 0; n < PCS; n++) begin
      ack_valid[n] = 1;
      ack_seq[n] = SEQ_W'(FIRST_ACK_SEQ);
    end
    @(negedge clk);
    for (int n = 0; n < PCS; n++) begin
      ack_valid[n] = 0;
    end
    wait_cycles(16);
    check_events("first ACK after reset", FIRST_ACK_SEQ, 1);

    @(negedge clk);
    for (int n = 0; n < PCS; n++) begin
      wr_valid[n] = 1;
      wr_addr[n] = ADDR_W'(n + 1);
      wr_data[n] = {8{32'hC0DE_0000 | 32'(n)}};
    end
    wait_cycles(24);
    @(negedge clk);
    for (int n = 0; n < PCS; n++) begin
      ack_valid[n] = 1;
      ack_seq[n] = SEQ_W'(FLOOD_ACK_SEQ);
    end
    wait_cycles(40);
    core_reset(RESET_CYCLES);
    for (int n = 0; n < PCS; n++) begin
      ack_valid[n] = 0;
    end
    wait_cycles(48);
    check_events("ACK flood cut by a core reset", FLOOD_ACK_SEQ, 30);
    for (int n = 0; n < PCS; n++) begin
      check(expected_tx_seq[n] > 0, $sformatf("pc%0d sent no write after the reset", n));
    end
  endtask

  // FIRST RESET RELEASE
  initial begin
    wait (cycle == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1;
    reset_high_edge = cycle + 1;
  end

  // RUN
  initial begin
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    cfg_wr_timeout = WR_TIMEOUT_RESET;
    cfg_rd_timeout = RD_TIMEOUT_RESET;
    for (int n = 0; n < PCS; n++) begin
      wr_valid[n] = 0;
      wr_addr[n] = '0;
      wr_data[n] = '0;
      rd_valid[n] = 0;
      rd_addr[n] = '0;
      rd_tag[n] = '0;
      cpl_ready[n] = 1;
      rx_valid[n] = 0;
      rx_code[n] = '0;
      rx_seq[n] = '0;
      ack_valid[n] = 0;
      ack_nak[n] = 0;
      ack_seq[n] = '0;
      req_ready[n] = 0;
      rsp_valid[n] = 0;
      rsp_poison[n] = 0;
      rsp_seq[n] = '0;
      expected_tx_seq[n] = 0;
    end
    period_ps = 0;
    cycle = 0;
    failures = 0;
    checks = 0;
    reset_low_edge = 1;
    reset_high_edge = -1000;
    if (!$value$plusargs("test=%s", test)) begin
      test = "partition_reset";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = int'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    high_ps = period_ps - low_ps;
    watchdog_cycles = 4000;
    $display("run %s, clk %0d ps (%0d + %0d)", test, period_ps, low_ps, high_ps);

    wait (rst_n === 1'b1);
    wait (cycle == reset_high_edge);

    case (test)
      "partition_reset": test_partition_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
