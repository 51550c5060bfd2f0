`timescale 1ns/1ps

module lrb_tb;

  import lrb_pkg::*;
  import lrb_tb_pkg::*;
  import lrb_reference_model::*;

  localparam int PCS = PSEUDO_CHANNELS;
  localparam int RING_HOP = 1;                      // the block is the second node on the ring
  localparam int RESET_CYCLES = 128;
  localparam int RING_RESET_CYCLES = 8;
  localparam int POISON_LATENCY = 17;               // fourth failed return to the completion register

  // CLOCKS, RESETS, SCAN
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic scan_en;
  logic [SCAN_CHAINS_TOP-1:0] scan_in;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  // PSEUDO-CHANNEL PORTS
  logic              wr_valid [PCS];
  logic              wr_ready [PCS];
  logic [ADDR_W-1:0] wr_addr [PCS];
  logic [DATA_W-1:0] wr_data [PCS];
  logic [6:0]        wr_retired [PCS];
  logic              rd_valid [PCS];
  logic              rd_ready [PCS];
  logic [ADDR_W-1:0] rd_addr [PCS];
  logic [TAG_W-1:0]  rd_tag [PCS];
  logic              cpl_valid [PCS];
  logic              cpl_ready [PCS];
  logic [DATA_W-1:0] cpl_data [PCS];
  logic [TAG_W-1:0]  cpl_tag [PCS];
  logic              cpl_poison [PCS];
  logic              tx_valid [PCS];
  logic [CODE_W-1:0] tx_code [PCS];
  logic [SEQ_W-1:0]  tx_seq [PCS];
  logic [ADDR_W-1:0] tx_addr [PCS];
  logic              rdreq_valid [PCS];
  logic [ADDR_W-1:0] rdreq_addr [PCS];
  logic [SEQ_W-1:0]  rdreq_seq [PCS];
  logic              rx_valid [PCS];
  logic [CODE_W-1:0] rx_code [PCS];
  logic [SEQ_W-1:0]  rx_seq [PCS];
  logic              ack_valid [PCS];
  logic              ack_nak [PCS];
  logic [SEQ_W-1:0]  ack_seq [PCS];
  logic              restart [PCS];

  // RETRY LANE
  logic              rty_valid;
  logic [2:0]        rty_pc;
  logic [ADDR_W-1:0] rty_addr;
  logic [SEQ_W-1:0]  rty_seq;

  // RING: MASTER, NODE BEFORE, BLOCK, NODE AFTER, MASTER
  logic       master_valid;
  logic [7:0] master_data;
  logic       ring_in_valid;
  logic [7:0] ring_in_data;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic       return_valid;
  logic [7:0] return_data;

  lrb_top dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .ring_clk                 (ring_clk),
    .ring_rst_n               (ring_rst_n),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out),
    .ctl_pc0_wr_valid      (wr_valid[0]),
    .ctl_pc0_wr_ready      (wr_ready[0]),
    .ctl_pc0_wr_addr       (wr_addr[0]),
    .ctl_pc0_wr_data       (wr_data[0]),
    .ctl_pc0_wr_retired    (wr_retired[0]),
    .ctl_pc0_rd_valid      (rd_valid[0]),
    .ctl_pc0_rd_ready      (rd_ready[0]),
    .ctl_pc0_rd_addr       (rd_addr[0]),
    .ctl_pc0_rd_tag        (rd_tag[0]),
    .ctl_pc0_cpl_valid     (cpl_valid[0]),
    .ctl_pc0_cpl_ready     (cpl_ready[0]),
    .ctl_pc0_cpl_data      (cpl_data[0]),
    .ctl_pc0_cpl_tag       (cpl_tag[0]),
    .ctl_pc0_cpl_poison    (cpl_poison[0]),
    .phy_pc0_tx_valid      (tx_valid[0]),
    .phy_pc0_tx_code       (tx_code[0]),
    .phy_pc0_tx_seq        (tx_seq[0]),
    .phy_pc0_tx_addr       (tx_addr[0]),
    .phy_pc0_rdreq_valid   (rdreq_valid[0]),
    .phy_pc0_rdreq_addr    (rdreq_addr[0]),
    .phy_pc0_rdreq_seq     (rdreq_seq[0]),
    .phy_pc0_rx_valid      (rx_valid[0]),
    .phy_pc0_rx_code       (rx_code[0]),
    .phy_pc0_rx_seq        (rx_seq[0]),
    .phy_pc0_ack_valid     (ack_valid[0]),
    .phy_pc0_ack_nak       (ack_nak[0]),
    .phy_pc0_ack_seq       (ack_seq[0]),
    .phy_pc0_restart       (restart[0]),
    .ctl_pc1_wr_valid      (wr_valid[1]),
    .ctl_pc1_wr_ready      (wr_ready[1]),
    .ctl_pc1_wr_addr       (wr_addr[1]),
    .ctl_pc1_wr_data       (wr_data[1]),
    .ctl_pc1_wr_retired    (wr_retired[1]),
    .ctl_pc1_rd_valid      (rd_valid[1]),
    .ctl_pc1_rd_ready      (rd_ready[1]),
    .ctl_pc1_rd_addr       (rd_addr[1]),
    .ctl_pc1_rd_tag        (rd_tag[1]),
    .ctl_pc1_cpl_valid     (cpl_valid[1]),
    .ctl_pc1_cpl_ready     (cpl_ready[1]),
    .ctl_pc1_cpl_data      (cpl_data[1]),
    .ctl_pc1_cpl_tag       (cpl_tag[1]),
    .ctl_pc1_cpl_poison    (cpl_poison[1]),
    .phy_pc1_tx_valid      (tx_valid[1]),
    .phy_pc1_tx_code       (tx_code[1]),
    .phy_pc1_tx_seq        (tx_seq[1]),
    .phy_pc1_tx_addr       (tx_addr[1]),
    .phy_pc1_rdreq_valid   (rdreq_valid[1]),
    .phy_pc1_rdreq_addr    (rdreq_addr[1]),
    .phy_pc1_rdreq_seq     (rdreq_seq[1]),
    .phy_pc1_rx_valid      (rx_valid[1]),
    .phy_pc1_rx_code       (rx_code[1]),
    .phy_pc1_rx_seq        (rx_seq[1]),
    .phy_pc1_ack_valid     (ack_valid[1]),
    .phy_pc1_ack_nak       (ack_nak[1]),
    .phy_pc1_ack_seq       (ack_seq[1]),
    .phy_pc1_restart       (restart[1]),
    .ctl_pc2_wr_valid      (wr_valid[2]),
    .ctl_pc2_wr_ready      (wr_ready[2]),
    .ctl_pc2_wr_addr       (wr_addr[2]),
    .ctl_pc2_wr_data       (wr_data[2]),
    .ctl_pc2_wr_retired    (wr_retired[2]),
    .ctl_pc2_rd_valid      (rd_valid[2]),
    .ctl_pc2_rd_ready      (rd_ready[2]),
    .ctl_pc2_rd_addr       (rd_addr[2]),
    .ctl_pc2_rd_tag        (rd_tag[2]),
    .ctl_pc2_cpl_valid     (cpl_valid[2]),
    .ctl_pc2_cpl_ready     (cpl_ready[2]),
    .ctl_pc2_cpl_data      (cpl_data[2]),
    .ctl_pc2_cpl_tag       (cpl_tag[2]),
    .ctl_pc2_cpl_poison    (cpl_poison[2]),
    .phy_pc2_tx_valid      (tx_valid[2]),
    .phy_pc2_tx_code       (tx_code[2]),
    .phy_pc2_tx_seq        (tx_seq[2]),
    .phy_pc2_tx_addr       (tx_addr[2]),
    .phy_pc2_rdreq_valid   (rdreq_valid[2]),
    .phy_pc2_rdreq_addr    (rdreq_addr[2]),
    .phy_pc2_rdreq_seq     (rdreq_seq[2]),
    .phy_pc2_rx_valid      (rx_valid[2]),
    .phy_pc2_rx_code       (rx_code[2]),
    .phy_pc2_rx_seq        (rx_seq[2]),
    .phy_pc2_ack_valid     (ack_valid[2]),
    .phy_pc2_ack_nak       (ack_nak[2]),
    .phy_pc2_ack_seq       (ack_seq[2]),
    .phy_pc2_restart       (restart[2]),
    .ctl_pc3_wr_valid      (wr_valid[3]),
    .ctl_pc3_wr_ready      (wr_ready[3]),
    .ctl_pc3_wr_addr       (wr_addr[3]),
    .ctl_pc3_wr_data       (wr_data[3]),
    .ctl_pc3_wr_retired    (wr_retired[3]),
    .ctl_pc3_rd_valid      (rd_valid[3]),
    .ctl_pc3_rd_ready      (rd_ready[3]),
    .ctl_pc3_rd_addr       (rd_addr[3]),
    .ctl_pc3_rd_tag        (rd_tag[3]),
    .ctl_pc3_cpl_valid     (cpl_valid[3]),
    .ctl_pc3_cpl_ready     (cpl_ready[3]),
    .ctl_pc3_cpl_data      (cpl_data[3]),
    .ctl_pc3_cpl_tag       (cpl_tag[3]),
    .ctl_pc3_cpl_poison    (cpl_poison[3]),
    .phy_pc3_tx_valid      (tx_valid[3]),
    .phy_pc3_tx_code       (tx_code[3]),
    .phy_pc3_tx_seq        (tx_seq[3]),
    .phy_pc3_tx_addr       (tx_addr[3]),
    .phy_pc3_rdreq_valid   (rdreq_valid[3]),
    .phy_pc3_rdreq_addr    (rdreq_addr[3]),
    .phy_pc3_rdreq_seq     (rdreq_seq[3]),
    .phy_pc3_rx_valid      (rx_valid[3]),
    .phy_pc3_rx_code       (rx_code[3]),
    .phy_pc3_rx_seq        (rx_seq[3]),
    .phy_pc3_ack_valid     (ack_valid[3]),
    .phy_pc3_ack_nak       (ack_nak[3]),
    .phy_pc3_ack_seq       (ack_seq[3]),
    .phy_pc3_restart       (restart[3]),
    .ctl_pc4_wr_valid      (wr_valid[4]),
    .ctl_pc4_wr_ready      (wr_ready[4]),
    .ctl_pc4_wr_addr       (wr_addr[4]),
    .ctl_pc4_wr_data       (wr_data[4]),
    .ctl_pc4_wr_retired    (wr_retired[4]),
    .ctl_pc4_rd_valid      (rd_valid[4]),
    .ctl_pc4_rd_ready      (rd_ready[4]),
    .ctl_pc4_rd_addr       (rd_addr[4]),
    .ctl_pc4_rd_tag        (rd_tag[4]),
    .ctl_pc4_cpl_valid     (cpl_valid[4]),
    .ctl_pc4_cpl_ready     (cpl_ready[4]),
    .ctl_pc4_cpl_data      (cpl_data[4]),
    .ctl_pc4_cpl_tag       (cpl_tag[4]),
    .ctl_pc4_cpl_poison    (cpl_poison[4]),
    .phy_pc4_tx_valid      (tx_valid[4]),
    .phy_pc4_tx_code       (tx_code[4]),
    .phy_pc4_tx_seq        (tx_seq[4]),
    .phy_pc4_tx_addr       (tx_addr[4]),
    .phy_pc4_rdreq_valid   (rdreq_valid[4]),
    .phy_pc4_rdreq_addr    (rdreq_addr[4]),
    .phy_pc4_rdreq_seq     (rdreq_seq[4]),
    .phy_pc4_rx_valid      (rx_valid[4]),
    .phy_pc4_rx_code       (rx_code[4]),
    .phy_pc4_rx_seq        (rx_seq[4]),
    .phy_pc4_ack_valid     (ack_valid[4]),
    .phy_pc4_ack_nak       (ack_nak[4]),
    .phy_pc4_ack_seq       (ack_seq[4]),
    .phy_pc4_restart       (restart[4]),
    .ctl_pc5_wr_valid      (wr_valid[5]),
    .ctl_pc5_wr_ready      (wr_ready[5]),
    .ctl_pc5_wr_addr       (wr_addr[5]),
    .ctl_pc5_wr_data       (wr_data[5]),
    .ctl_pc5_wr_retired    (wr_retired[5]),
    .ctl_pc5_rd_valid      (rd_valid[5]),
    .ctl_pc5_rd_ready      (rd_ready[5]),
    .ctl_pc5_rd_addr       (rd_addr[5]),
    .ctl_pc5_rd_tag        (rd_tag[5]),
    .ctl_pc5_cpl_valid     (cpl_valid[5]),
    .ctl_pc5_cpl_ready     (cpl_ready[5]),
    .ctl_pc5_cpl_data      (cpl_data[5]),
    .ctl_pc5_cpl_tag       (cpl_tag[5]),
    .ctl_pc5_cpl_poison    (cpl_poison[5]),
    .phy_pc5_tx_valid      (tx_valid[5]),
    .phy_pc5_tx_code       (tx_code[5]),
    .phy_pc5_tx_seq        (tx_seq[5]),
    .phy_pc5_tx_addr       (tx_addr[5]),
    .phy_pc5_rdreq_valid   (rdreq_valid[5]),
    .phy_pc5_rdreq_addr    (rdreq_addr[5]),
    .phy_pc5_rdreq_seq     (rdreq_seq[5]),
    .phy_pc5_rx_valid      (rx_valid[5]),
    .phy_pc5_rx_code       (rx_code[5]),
    .phy_pc5_rx_seq        (rx_seq[5]),
    .phy_pc5_ack_valid     (ack_valid[5]),
    .phy_pc5_ack_nak       (ack_nak[5]),
    .phy_pc5_ack_seq       (ack_seq[5]),
    .phy_pc5_restart       (restart[5]),
    .ctl_pc6_wr_valid      (wr_valid[6]),
    .ctl_pc6_wr_ready      (wr_ready[6]),
    .ctl_pc6_wr_addr       (wr_addr[6]),
    .ctl_pc6_wr_data       (wr_data[6]),
    .ctl_pc6_wr_retired    (wr_retired[6]),
    .ctl_pc6_rd_valid      (rd_valid[6]),
    .ctl_pc6_rd_ready      (rd_ready[6]),
    .ctl_pc6_rd_addr       (rd_addr[6]),
    .ctl_pc6_rd_tag        (rd_tag[6]),
    .ctl_pc6_cpl_valid     (cpl_valid[6]),
    .ctl_pc6_cpl_ready     (cpl_ready[6]),
    .ctl_pc6_cpl_data      (cpl_data[6]),
    .ctl_pc6_cpl_tag       (cpl_tag[6]),
    .ctl_pc6_cpl_poison    (cpl_poison[6]),
    .phy_pc6_tx_valid      (tx_valid[6]),
    .phy_pc6_tx_code       (tx_code[6]),
    .phy_pc6_tx_seq        (tx_seq[6]),
    .phy_pc6_tx_addr       (tx_addr[6]),
    .phy_pc6_rdreq_valid   (rdreq_valid[6]),
    .phy_pc6_rdreq_addr    (rdreq_addr[6]),
    .phy_pc6_rdreq_seq     (rdreq_seq[6]),
    .phy_pc6_rx_valid      (rx_valid[6]),
    .phy_pc6_rx_code       (rx_code[6]),
    .phy_pc6_rx_seq        (rx_seq[6]),
    .phy_pc6_ack_valid     (ack_valid[6]),
    .phy_pc6_ack_nak       (ack_nak[6]),
    .phy_pc6_ack_seq       (ack_seq[6]),
    .phy_pc6_restart       (restart[6]),
    .ctl_pc7_wr_valid      (wr_valid[7]),
    .ctl_pc7_wr_ready      (wr_ready[7]),
    .ctl_pc7_wr_addr       (wr_addr[7]),
    .ctl_pc7_wr_data       (wr_data[7]),
    .ctl_pc7_wr_retired    (wr_retired[7]),
    .ctl_pc7_rd_valid      (rd_valid[7]),
    .ctl_pc7_rd_ready      (rd_ready[7]),
    .ctl_pc7_rd_addr       (rd_addr[7]),
    .ctl_pc7_rd_tag        (rd_tag[7]),
    .ctl_pc7_cpl_valid     (cpl_valid[7]),
    .ctl_pc7_cpl_ready     (cpl_ready[7]),
    .ctl_pc7_cpl_data      (cpl_data[7]),
    .ctl_pc7_cpl_tag       (cpl_tag[7]),
    .ctl_pc7_cpl_poison    (cpl_poison[7]),
    .phy_pc7_tx_valid      (tx_valid[7]),
    .phy_pc7_tx_code       (tx_code[7]),
    .phy_pc7_tx_seq        (tx_seq[7]),
    .phy_pc7_tx_addr       (tx_addr[7]),
    .phy_pc7_rdreq_valid   (rdreq_valid[7]),
    .phy_pc7_rdreq_addr    (rdreq_addr[7]),
    .phy_pc7_rdreq_seq     (rdreq_seq[7]),
    .phy_pc7_rx_valid      (rx_valid[7]),
    .phy_pc7_rx_code       (rx_code[7]),
    .phy_pc7_rx_seq        (rx_seq[7]),
    .phy_pc7_ack_valid     (ack_valid[7]),
    .phy_pc7_ack_nak       (ack_nak[7]),
    .phy_pc7_ack_seq       (ack_seq[7]),
    .phy_pc7_restart       (restart[7]),
    .phy_rty_valid            (rty_valid),
    .phy_rty_pc               (rty_pc),
    .phy_rty_addr             (rty_addr),
    .phy_rty_seq              (rty_seq),
    .ring_in_valid            (ring_in_valid),
    .ring_in_data             (ring_in_data),
    .ring_out_valid           (ring_out_valid),
    .ring_out_data            (ring_out_data)
  );

  // PSEUDO-CHANNEL MODELS
  for (genvar n = 0; n < PCS; n++) begin : g_pc
    lrb_controller_model #(
      .PC (n)
    ) u_controller (
      .clk        (clk),
      .wr_valid   (wr_valid[n]),
      .wr_ready   (wr_ready[n]),
      .wr_addr    (wr_addr[n]),
      .wr_data    (wr_data[n]),
      .wr_retired (wr_retired[n]),
      .rd_valid   (rd_valid[n]),
      .rd_ready   (rd_ready[n]),
      .rd_addr    (rd_addr[n]),
      .rd_tag     (rd_tag[n]),
      .cpl_valid  (cpl_valid[n]),
      .cpl_ready  (cpl_ready[n]),
      .cpl_data   (cpl_data[n]),
      .cpl_tag    (cpl_tag[n]),
      .cpl_poison (cpl_poison[n])
    );

    lrb_phy_model #(
      .PC (n)
    ) u_phy (
      .clk         (clk),
      .tx_valid    (tx_valid[n]),
      .tx_code     (tx_code[n]),
      .tx_seq      (tx_seq[n]),
      .tx_addr     (tx_addr[n]),
      .rdreq_valid (rdreq_valid[n]),
      .rdreq_addr  (rdreq_addr[n]),
      .rdreq_seq   (rdreq_seq[n]),
      .rx_valid    (rx_valid[n]),
      .rx_code     (rx_code[n]),
      .rx_seq      (rx_seq[n]),
      .ack_valid   (ack_valid[n]),
      .ack_nak     (ack_nak[n]),
      .ack_seq     (ack_seq[n]),
      .restart     (restart[n]),
      .rty_valid   (rty_valid),
      .rty_pc      (rty_pc),
      .rty_addr    (rty_addr),
      .rty_seq     (rty_seq)
    );
  end

  // RING MODELS
  lrb_ring_master u_ring_master (
    .ring_clk  (ring_clk),
    .out_valid (master_valid),
    .out_data  (master_data),
    .in_valid  (return_valid),
    .in_data   (return_data)
  );

  lrb_ring_node_model u_node_before (
    .ring_clk  (ring_clk),
    .in_valid  (master_valid),
    .in_data   (master_data),
    .out_valid (ring_in_valid),
    .out_data  (ring_in_data)
  );

  lrb_ring_node_model u_node_after (
    .ring_clk  (ring_clk),
    .in_valid  (ring_out_valid),
    .in_data   (ring_out_data),
    .out_valid (return_valid),
    .out_data  (return_data)
  );

  lrb_ring_monitor u_ring_monitor (
    .ring_clk  (ring_clk),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // RUN SETTINGS
  string test;
  int name_start;
  int seed;
  real period_ns;
  int period_ps;
  int low_ps;
  int high_ps;
  int ring_offset_ps;
  longint watchdog_cycles;

  // CLOCKS
  // The clk halves are exactly half the period, rounded to ps; ring_clk starts at a seeded
  // phase.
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

  initial begin
    ring_clk = 0;
    wait (period_ps > 0);
    #(ring_offset_ps * 1ps);
    forever begin
      #5ns;
      ring_cycle++;
      ring_clk = 1;
      #5ns;
      ring_clk = 0;
    end
  end

  // PORT RULES IN EVERY CYCLE
  always @(posedge clk) begin
    if (cycle >= 4) begin
      for (int n = 0; n < PCS; n++) begin
        if ($isunknown({wr_ready[n], rd_ready[n], cpl_valid[n], cpl_poison[n], wr_retired[n],
                             tx_valid[n], rdreq_valid[n], restart[n]})) begin
          fail($sformatf("pc%0d control output unknown", n));
        end
        if (outputs_in_reset(cycle)) begin
          if (!(wr_ready[n] === 1'b0 && rd_ready[n] === 1'b0 && cpl_valid[n] === 1'b0
                  && cpl_poison[n] === 1'b0 && cpl_data[n] === '0 && cpl_tag[n] === '0
                  && wr_retired[n] === '0 && tx_valid[n] === 1'b0 && tx_code[n] === '0
                  && tx_seq[n] === '0 && tx_addr[n] === '0 && rdreq_valid[n] === 1'b0
                  && rdreq_addr[n] === '0 && rdreq_seq[n] === '0)) begin
            fail($sformatf("pc%0d output not at its reset value in reset", n));
          end
        end
        if (restart[n] !== outputs_in_reset(cycle)) begin
          fail($sformatf("pc%0d phy_restart %b, expected %b (rst_n sampled low from edge %0d, high from edge %0d)",
                        n, restart[n], outputs_in_reset(cycle), reset_low_edge, reset_high_edge));
        end
        if (tx_valid[n] === 1'b1) begin
          if ($isunknown({tx_code[n], tx_seq[n], tx_addr[n]})) begin
            fail($sformatf("pc%0d tx payload unknown", n));
          end
        end
        if (rdreq_valid[n] === 1'b1) begin
          if ($isunknown({rdreq_addr[n], rdreq_seq[n]})) begin
            fail($sformatf("pc%0d rdreq payload unknown", n));
          end
        end
        if (cpl_valid[n] === 1'b1) begin
          if ($isunknown({cpl_data[n], cpl_tag[n]})) begin
            fail($sformatf("pc%0d completion payload unknown", n));
          end
        end
      end
      if ($isunknown(rty_valid)) begin
        fail("phy_rty_valid unknown");
      end
      if (outputs_in_reset(cycle)) begin
        if (!(rty_valid === 1'b0 && rty_pc === '0 && rty_addr === '0 && rty_seq === '0)) begin
          fail("phy_rty not at its reset value in reset");
        end
      end
      if (rty_valid === 1'b1) begin
        if ($isunknown({rty_pc, rty_addr, rty_seq})) begin
          fail("phy_rty payload unknown");
        end
        if (cycle - 1 > reset_low_edge && (reset_high_edge < reset_low_edge || cycle - 1 <= reset_high_edge + 1)) begin
          fail("phy_rty_valid while the core is in reset");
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
    $display("checks %0d, failures %0d, cycles %0d, ring cycles %0d", checks, failures, cycle,
             ring_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  // TRAFFIC SETTINGS
  task automatic set_link(input int round_trip);
    for (int n = 0; n < PCS; n++) begin
      link_delay[n] = round_trip - 2;
    end
  endtask

  task automatic set_traffic(input int write_rate, input int read_rate, input int ready_rate,
                             input int addresses);
    for (int n = 0; n < PCS; n++) begin
      write_percent[n] = write_rate;
      read_percent[n] = read_rate;
      cpl_ready_percent[n] = ready_rate;
      address_count[n] = addresses;
    end
  endtask

  task automatic set_tx_errors(input int single, input int double, input int lost);
    for (int n = 0; n < PCS; n++) begin
      tx_single_percent[n] = single;
      tx_double_percent[n] = double;
      tx_lost_percent[n] = lost;
    end
  endtask

  task automatic set_rx_errors(input int single, input int double, input int lost, input int late,
                               input int poison, input int stray);
    for (int n = 0; n < PCS; n++) begin
      rx_single_percent[n] = single;
      rx_double_percent[n] = double;
      rx_lost_percent[n] = lost;
      rx_late_percent[n] = late;
      rx_poison_percent[n] = poison;
      rx_stray_percent[n] = stray;
    end
  endtask

  task automatic launch(input int writes, input int reads);
    for (int n = 0; n < PCS; n++) begin
      writes_left[n] = writes;
      reads_left[n] = reads;
    end
  endtask

  function automatic bit all_idle();
    for (int n = 0; n < PCS; n++) begin
      if (writes_left[n] > 0 || reads_left[n] > 0 || controller_busy[n] || far_end_busy[n]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Waits for every request to finish, then for events to reach the log.
  task automatic wait_idle(input string where, input int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      quiet = all_idle() ? quiet + 1 : 0;
      if (quiet >= 96) begin
        return;
      end
    end
    for (int n = 0; n < PCS; n++) begin
      $display("pc%0d: writes left %0d, reads left %0d, accepted %0d/%0d retired %0d, reads %0d/%0d completed, busy %b %b",
               n, writes_left[n], reads_left[n], writes_accepted[n], reads_accepted[n],
               writes_retired[n], reads_accepted[n], reads_completed[n], controller_busy[n],
               far_end_busy[n]);
    end
    fail($sformatf("%s: traffic did not finish within %0d cycles", where, limit));
    finish_run();
  endtask

  // RESETS
  // Resets change at a falling edge, so the edge that first samples them is never in doubt.
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 0;
    reset_low_edge = cycle + 1;
    @(negedge clk);
    reset_core();
    repeat (length - 1) @(negedge clk);
    rst_n = 1;
    reset_high_edge = cycle + 1;
    $display("core reset: rst_n sampled low from edge %0d to edge %0d", reset_low_edge, reset_high_edge - 1);
  endtask

  task automatic ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 0;
    ring_reset_low_edge = ring_cycle + 1;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_reset_high_edge = ring_cycle + 1;
    $display("ring reset: ring_rst_n sampled low from ring edge %0d to %0d (clk edge %0d)",
             ring_reset_low_edge, ring_reset_high_edge - 1, cycle);
  endtask

  // REGISTER ACCESS THROUGH THE RING
  task automatic ring_read(input logic [15:0] address, output logic [63:0] value);
    bit unknown;
    u_ring_master.read_until_done(RING_HOP, address, value, unknown);
    if (unknown) begin
      fail($sformatf("register %h read as unknown", address));
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [63:0] value);
    u_ring_master.write_until_done(RING_HOP, address, value);
  endtask

  task automatic set_timeouts(input int write_timeout, input int read_timeout);
    logic [63:0] value;
    value = {32'd0, 16'(read_timeout), 16'(write_timeout)};
    ring_write(REG_CONTROL, value);
    control_value = value;
    wr_timeout = write_timeout;
    rd_timeout = read_timeout;
    ring_read(REG_CONTROL, value);
    if (value != control_value) begin
      fail($sformatf("CONTROL reads %h after writing %h", value, control_value));
    end
    wait_cycles(16);
  endtask

  // Reads the registers and the log while the block is idle and compares them with the
  // reference.
  task automatic check_registers(input string where, input int entries_limit, input bit counters = 1);
    logic [15:0] addresses [$];
    logic [63:0] values [$];
    bit unknown [$];
    logic [63:0] value;
    int count;
    longint lost;
    int entries;
    int first_tail;
    addresses = {REG_ID, REG_CONTROL, REG_LOG_STATUS};
    for (int n = 0; n < PCS && counters; n++) begin
      addresses.push_back(REG_CORRECTED_BASE + 16'(n));
    end
    u_ring_master.read_stream(RING_HOP, addresses, values, unknown);
    foreach (unknown[i]) begin
      if (unknown[i]) begin
        fail($sformatf("%s: register %h read as unknown", where, addresses[i]));
      end
    end
    if (values[0] != ID_VALUE) begin
      fail($sformatf("%s: ID reads %h", where, values[0]));
    end
    if (values[1] != control_value) begin
      fail($sformatf("%s: CONTROL reads %h, expected %h", where, values[1], control_value));
    end
    for (int n = 0; n < PCS && counters; n++) begin
      if (values[3 + n] != 64'(corrected[n] > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : corrected[n])) begin
        fail($sformatf("%s: CORRECTED %0d reads %0d, expected %0d", where, n, values[3 + n],
                       corrected[n]));
      end
    end
    value = values[2];
    if (value[31:9] != '0) begin
      fail($sformatf("%s: LOG_STATUS reserved bits set: %h", where, value));
    end
    count = int'(value[8:0]);
    lost = longint'(value[63:32]);

    // Entries from the head of the log, then from its tail, then one beyond the count.
    addresses.delete();
    entries = count < entries_limit ? count : entries_limit;
    for (int i = 0; i < entries; i++) begin
      addresses.push_back(REG_LOG_ENTRY_BASE + 16'(i));
    end
    first_tail = count - entries_limit / 2 > entries ? count - entries_limit / 2 : entries;
    for (int i = first_tail; i < count; i++) begin
      addresses.push_back(REG_LOG_ENTRY_BASE + 16'(i));
    end
    if (count < 256) begin
      addresses.push_back(REG_LOG_ENTRY_BASE + 16'(count));
    end
    u_ring_master.read_stream(RING_HOP, addresses, values, unknown);
    for (int i = 0; i < entries; i++) begin
      log_readout[i] = values[i];
    end
    for (int i = first_tail; i < count; i++) begin
      log_readout[entries + i - first_tail] = values[entries + i - first_tail];
    end
    if (count < 256 && values[values.size() - 1] != '0) begin
      fail($sformatf("%s: LOG_ENTRY %0d beyond the count reads %h", where, count,
                     values[values.size() - 1]));
    end
    $display("%s: log holds %0d entries, %0d lost, %0d events predicted (%0d certain)", where, count,
             lost, events.size(), required_events());
    check_log(count, lost, entries + count - first_tail, count, where);
  endtask

  task automatic clear_log();
    logic [63:0] value;
    ring_write(REG_LOG_CLEAR, 64'd1);
    events.delete();
    ring_read(REG_LOG_STATUS, value);
    if (value != '0) begin
      fail($sformatf("LOG_STATUS reads %h after LOG_CLEAR", value));
    end
  endtask

  // FIGURES
  function automatic real rate_tbps(longint beats, longint first, longint last);
    if (beats == 0 || last < first) begin
      return 0.0;
    end
    return real'(beats) * real'(DATA_W) / (real'(last - first + 1) * period_ns) / 1000.0;
  endfunction

  // TESTS
  task automatic test_workload();
    real write_rate;
    real read_rate;
    set_link(57);
    set_traffic(100, 100, 100, 4096);
    launch(3000, 3000);
    wait_idle("workload", 40000);
    write_rate = rate_tbps(write_beats, first_write_edge, last_write_edge);
    read_rate = rate_tbps(read_beats, first_read_edge, last_read_edge);
    $display("workload: %0d writes over edges %0d to %0d, %0d reads over edges %0d to %0d",
             write_beats, first_write_edge, last_write_edge, read_beats, first_read_edge,
             last_read_edge);
    $display("FIGURE write_tbps %0.4f", write_rate);
    $display("FIGURE read_tbps %0.4f", read_rate);
    if (write_rate < 2.17) begin
      fail($sformatf("write rate %0.4f Tb/s below 2.17", write_rate));
    end
    if (read_rate < 2.17) begin
      fail($sformatf("read rate %0.4f Tb/s below 2.17", read_rate));
    end
    check_registers("workload", 8);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_latency();
    set_link(10);
    set_traffic(100, 0, 100, 64);
    launch(64, 0);
    wait_idle("latency preload", 4000);
    measure_latency = 1;
    for (int i = 0; i < 12; i++) begin
      for (int n = 0; n < PCS; n++) begin
        read_percent[n] = 100;
        reads_left[n] = 1;
      end
      wait_idle("latency", 2000);
    end
    measure_latency = 0;
    $display("latency: %0d isolated reads measured", latency_samples);
    if (latency_samples != 12 * PCS) begin
      fail($sformatf("latency: %0d samples", latency_samples));
    end
    $display("FIGURE read_latency_cycles %0d", worst_read_latency);
    if (worst_read_latency > 7) begin
      fail($sformatf("read latency %0d edges above 7", worst_read_latency));
    end
    for (int n = 0; n < PCS; n++) begin
      poisoned_heads(n, n < PC_PER_CHANNEL ? SLOTS : 1);
    end
    check_registers("latency", 8);
  endtask

  // POISONED HEAD ALONE
  // Four uncorrectable returns of the only read of one pseudo-channel, with the retry
  // sequencer otherwise idle, an empty completion queue and ctl_cpl_ready high. Each slot
  // has its own releasable term, so pseudo-channels 0 and 1 (u_channel0, where the partition
  // is tested) take the case once in every slot and the others take it once.
  task automatic poisoned_heads(input int n, input int count);
    logic [SLOTS-1:0] slots_seen;
    int slot;
    slots_seen = '0;
    for (int i = 0; i < count; i++) begin
      poisoned_head(n, count == 1, slot);
      if (slot >= 0) begin
        slots_seen[slot] = 1'b1;
      end
    end
    if (count >= SLOTS) begin
      $display("poisoned head: pc%0d released alone in %0d of %0d slots", n, $countones(slots_seen),
               SLOTS);
      check(&slots_seen, $sformatf("pc%0d poisoned head not taken in every slot: %h", n, slots_seen));
    end
  endtask

  task automatic poisoned_head(input int n, input bit report, output int slot);
    longint failed_edge;
    longint completion_edge;
    int returns;
    forced_plans[n].push_back(make_plan(FATE_DOUBLE, FATE_DOUBLE, FATE_DOUBLE, FATE_DOUBLE));
    read_percent[n] = 100;
    reads_left[n] = 1;
    slot = -1;
    returns = 0;
    failed_edge = -1;
    completion_edge = -1;
    for (int i = 0; i < 2000 && completion_edge < 0; i++) begin
      @(posedge clk);
      if (rdreq_valid[n] === 1'b1 && slot < 0) begin
        slot = int'(rdreq_seq[n][SLOT_W-1:0]);
      end
      if (rx_valid[n] === 1'b1) begin
        returns++;
        if (returns == POISON_ATTEMPTS) begin
          failed_edge = cycle;
        end
      end
      if (cpl_valid[n] === 1'b1) begin
        completion_edge = cycle - 1;
      end
    end
    if (report) begin
      $display("poisoned head: pc%0d fourth return received at edge %0d, completion register loaded at edge %0d",
               n, failed_edge, completion_edge);
    end
    check(slot >= 0 && failed_edge >= 0 && completion_edge - failed_edge == POISON_LATENCY
              && cpl_poison[n] === 1'b1,
          $sformatf("pc%0d slot %0d poisoned completion at edge %0d, %0d edges after the fourth failed return at edge %0d, expected %0d",
                    n, slot, completion_edge, completion_edge - failed_edge, failed_edge, POISON_LATENCY));
    wait_pc_idle(n, 2000);
  endtask

  // DIRECTED LINK HELPERS
  task automatic wait_pc_idle(input int n, input int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 32; i++) begin
      @(posedge clk);
      quiet = writes_left[n] == 0 && reads_left[n] == 0 && !controller_busy[n] && !far_end_busy[n]
              ? quiet + 1 : 0;
    end
    if (quiet < 32) begin
      fail($sformatf("pc%0d did not finish within %0d cycles", n, limit));
    end
  endtask

  task automatic inject_ack(input int n, input bit nak, input int seq);
    inject_ack_nak[n] = nak;
    inject_ack_seq[n] = SEQ_W'(seq);
    inject_ack_valid[n] = 1;
    wait (!inject_ack_valid[n]);
    wait_cycles(link_delay[n] + 6);
  endtask

  task automatic force_tx(input int n, input int clean_before, input int fate);
    for (int i = 0; i < clean_before; i++) begin
      forced_tx[n].push_back(TX_CLEAN);
    end
    forced_tx[n].push_back(fate);
  endtask

  task automatic single_reads(input int n, input plan_t plan, input int count);
    for (int i = 0; i < count; i++) begin
      forced_plans[n].push_back(plan);
      read_percent[n] = 100;
      reads_left[n] = 1;
      wait_pc_idle(n, 8000);
    end
  endtask

  // R1 CASES, ORDERING AND TIMERS, ONE CASE PER PSEUDO-CHANNEL
  task automatic test_ack_nak();
    set_link(12);
    set_traffic(0, 0, 100, 64);

    // The read timeout is odd so that a timer which skips or repeats a count misses it.
    set_timeouts(200, 151);
    fork
      // Corrupted and lost codewords in a stream: each NAK names the oldest entry (d = 0).
      begin
        link_delay[0] = 38;
        force_tx(0, 60, TX_DOUBLE);
        force_tx(0, 90, TX_LOST);
        force_tx(0, 40, TX_DOUBLE);
        force_tx(0, 0, TX_DOUBLE);
        write_percent[0] = 100;
        writes_left[0] = 300;
        wait_pc_idle(0, 6000);
        check_read_timer[0] = 1;
        single_reads(0, make_plan(FATE_LOST, FATE_CLEAN, FATE_CLEAN, FATE_CLEAN), 2);
        check_read_timer[0] = 0;
        $display("ack_nak: pc0 done at cycle %0d", cycle);
      end

      // NAK after idle, a lost last codeword left to the write timer, a loss mid-burst.
      begin
        check_write_timer[1] = 1;
        write_percent[1] = 100;
        writes_left[1] = 5;
        wait_pc_idle(1, 2000);
        wait_cycles(300);
        force_tx(1, 0, TX_DOUBLE);
        writes_left[1] = 1;
        wait_pc_idle(1, 2000);
        wait_cycles(100);
        force_tx(1, 0, TX_LOST);
        writes_left[1] = 1;
        wait_pc_idle(1, 2000);
        force_tx(1, 3, TX_LOST);
        writes_left[1] = 3;
        wait_pc_idle(1, 2000);
        force_tx(1, 1, TX_LOST);
        writes_left[1] = 2;
        wait_pc_idle(1, 2000);
        check_write_timer[1] = 0;
        $display("ack_nak: pc1 done at cycle %0d", cycle);
      end

      // An idle link that repeats its last ACK, between bursts.
      begin
        ack_repeat[2] = 1;
        write_percent[2] = 100;
        for (int burst = 0; burst < 4; burst++) begin
          writes_left[2] = 20;
          wait_pc_idle(2, 2000);
          wait_cycles(150);
        end
        ack_repeat[2] = 0;
        $display("ack_nak: pc2 done at cycle %0d", cycle);
      end

      // Sequence numbers across the wrap, ACK 255 then ACK 0, in a stream and singly.
      begin
        force_tx(3, 256, TX_DOUBLE);
        write_percent[3] = 100;
        writes_left[3] = 300;
        wait_pc_idle(3, 3000);
        for (int i = 0; i < 230; i++) begin
          writes_left[3] = 1;
          wait_cycles(2);
        end
        wait_pc_idle(3, 3000);
        $display("ack_nak: pc3 done at cycle %0d", cycle);
      end

      // Out-of-window ACKs and NAKs are ignored and logged; d = 0 retires nothing.
      begin
        ack_hold[4] = 1;
        write_percent[4] = 100;
        writes_left[4] = 10;
        wait_cycles(60);
        inject_ack(4, 0, writes_retired[4] + 30);
        inject_ack(4, 1, writes_retired[4] + 40);
        inject_ack(4, 0, writes_retired[4] + 254);
        inject_ack(4, 0, writes_retired[4] + 255);
        inject_ack(4, 0, writes_retired[4] + 2);
        inject_ack(4, 1, writes_retired[4] + 255);
        wait_cycles(4);
        inject_ack(4, 1, writes_retired[4] + 255);
        ack_hold[4] = 0;
        wait_pc_idle(4, 2000);
        writes_left[4] = 40;
        wait_pc_idle(4, 2000);
        $display("ack_nak: pc4 done at cycle %0d", cycle);
      end

      // Reads and writes on two addresses with replayed writes: the controller holds reads
      // until the writes retire, and the data must be the latest.
      begin
        address_count[5] = 2;
        tx_double_percent[5] = 6;
        tx_lost_percent[5] = 2;
        write_percent[5] = 60;
        read_percent[5] = 60;
        writes_left[5] = 160;
        reads_left[5] = 160;
        wait_pc_idle(5, 12000);
        tx_double_percent[5] = 0;
        tx_lost_percent[5] = 0;
        $display("ack_nak: pc5 done at cycle %0d", cycle);
      end

      // Random link errors in a stream with a repeating ACK.
      begin
        ack_repeat[6] = 1;
        link_delay[6] = 30;
        tx_single_percent[6] = 5;
        tx_double_percent[6] = 3;
        write_percent[6] = 100;
        read_percent[6] = 50;
        writes_left[6] = 300;
        reads_left[6] = 150;
        wait_pc_idle(6, 12000);
        tx_single_percent[6] = 0;
        tx_double_percent[6] = 0;
        ack_repeat[6] = 0;
        $display("ack_nak: pc6 done at cycle %0d", cycle);
      end

      // Isolated reads: lost, late, failing and poisoned, and stray returns.
      begin
        check_read_timer[7] = 1;
        write_percent[7] = 100;
        writes_left[7] = 20;
        wait_pc_idle(7, 2000);
        single_reads(7, make_plan(FATE_LOST, FATE_CLEAN, FATE_CLEAN, FATE_CLEAN), 2);
        single_reads(7, make_plan(FATE_LATE, FATE_CLEAN, FATE_CLEAN, FATE_CLEAN), 2);
        single_reads(7, make_plan(FATE_DOUBLE, FATE_LOST, FATE_SINGLE, FATE_CLEAN), 1);
        single_reads(7, make_plan(FATE_DOUBLE, FATE_DOUBLE, FATE_LOST, FATE_CLEAN), 1);
        single_reads(7, make_plan(FATE_LOST, FATE_DOUBLE, FATE_LOST, FATE_DOUBLE), 1);
        single_reads(7, make_plan(FATE_DOUBLE, FATE_DOUBLE, FATE_DOUBLE, FATE_DOUBLE), 1);
        rx_stray_percent[7] = 4;
        single_reads(7, make_plan(FATE_LOST, FATE_SINGLE, FATE_CLEAN, FATE_CLEAN), 1);
        rx_stray_percent[7] = 0;
        single_reads(7, make_plan(FATE_SINGLE, FATE_CLEAN, FATE_CLEAN, FATE_CLEAN), 2);
        check_read_timer[7] = 0;
        $display("ack_nak: pc7 done at cycle %0d", cycle);
      end
    join
    wait_idle("ack_nak", 4000);
    check_registers("ack_nak", 12);
  endtask

  // R2: AN ERROR BURST THAT FILLS THE RETRY QUEUE
  // Timeouts race late returns, reads are poisoned after three failed retries, and the log
  // overflows into the lost count.
  task automatic test_error_burst();
    set_link(24);
    set_timeouts(300, 200);
    set_traffic(50, 100, 100, 512);
    set_tx_errors(3, 2, 1);
    set_rx_errors(15, 35, 4, 4, 6, 1);
    launch(100, 120);
    wait_idle("error burst", 30000);
    $display("error burst: %0d completions, %0d poisoned", completions_total, poisoned_total);

    // Failures in every slot of every pseudo-channel, a lap of 64 reads each: four failed
    // attempts and poison, three failed attempts and a corrected fourth, then a lost or
    // late return. Only the head times out, one slot after another, so the read timeout
    // is lowered to 64 cycles, still above the round trip of 24 and the retry lane's delay.
    set_timeouts(300, 64);
    set_tx_errors(0, 0, 0);
    set_rx_errors(0, 0, 0, 0, 0, 0);
    set_traffic(0, 100, 100, 512);
    for (int n = 0; n < PCS; n++) begin
      for (int i = 0; i < SLOTS; i++) begin
        forced_plans[n].push_back(make_plan(FATE_DOUBLE, FATE_DOUBLE, FATE_DOUBLE, FATE_DOUBLE));
      end
      for (int i = 0; i < SLOTS; i++) begin
        forced_plans[n].push_back(make_plan(FATE_DOUBLE, FATE_DOUBLE, FATE_DOUBLE, FATE_SINGLE));
      end
      for (int i = 0; i < SLOTS; i++) begin
        forced_plans[n].push_back(make_plan((i + n) % 2 == 0 ? FATE_LOST : FATE_LATE, FATE_CLEAN,
                                            FATE_CLEAN, FATE_CLEAN));
      end
      reads_left[n] = 3 * SLOTS;
    end
    wait_idle("failures in every slot", 30000);
    $display("error burst: %0d completions, %0d poisoned, at cycle %0d", completions_total,
             poisoned_total, cycle);
    check_registers("error burst", 8);

    // After a clear, one poisoned read gives an exact log.
    clear_log();
    set_tx_errors(0, 0, 0);
    set_rx_errors(0, 0, 0, 0, 0, 0);
    forced_plans[3].push_back(make_plan(FATE_DOUBLE, FATE_LOST, FATE_DOUBLE, FATE_LOST));
    forced_plans[3].push_back(make_plan(FATE_LATE, FATE_CLEAN, FATE_CLEAN, FATE_CLEAN));
    reads_left[3] = 4;
    wait_idle("error burst, after clear", 6000);
    check_registers("error burst, after clear", 256, 0);
  endtask

  // R3: RANDOM BACKPRESSURE AT FULL RATE WITH READ FAILURES, THEN A LONG ROUND TRIP
  task automatic test_backpressure();
    real write_rate;
    real read_rate;
    real write_bound;
    real read_bound;
    set_link(57);
    set_timeouts(400, 300);
    set_traffic(100, 100, 60, 2048);
    set_rx_errors(10, 5, 1, 1, 1, 0);
    launch(600, 600);
    for (int phase = 0; phase < 6; phase++) begin
      wait_cycles(300);
      for (int n = 0; n < PCS; n++) begin
        cpl_ready_percent[n] = phase % 2 == 0 ? 20 + 10 * n : 95;
      end
    end
    wait_idle("backpressure", 30000);
    check_registers("backpressure", 8);

    // Beyond the round-trip bounds the rate drops by the credit loop and nothing is lost.
    set_rx_errors(0, 0, 0, 0, 0, 0);
    set_traffic(100, 100, 100, 2048);
    set_link(90);
    write_beats = 0;
    read_beats = 0;
    first_write_edge = -1;
    first_read_edge = -1;
    launch(400, 400);
    wait_idle("long round trip", 20000);
    write_rate = rate_tbps(write_beats, first_write_edge, last_write_edge);
    read_rate = rate_tbps(read_beats, first_read_edge, last_read_edge);
    write_bound = 2.0 * 1024.0 / period_ns / 1000.0 * real'(IN_FLIGHT) / real'(90 + 3);
    read_bound = 2.0 * 1024.0 / period_ns / 1000.0 * real'(IN_FLIGHT) / real'(90 + 7);
    $display("long round trip of 90: write %0.4f Tb/s (credit loop %0.4f), read %0.4f Tb/s (%0.4f)",
             write_rate, write_bound, read_rate, read_bound);
    if (write_rate < 0.97 * write_bound || write_rate > 1.03 * write_bound) begin
      fail($sformatf("long round trip write rate %0.4f, the credit loop gives %0.4f", write_rate,
                     write_bound));
    end
    if (read_rate < 0.97 * read_bound || read_rate > 1.03 * read_bound) begin
      fail($sformatf("long round trip read rate %0.4f, the slot loop gives %0.4f", read_rate,
                     read_bound));
    end
  endtask

  // BACKGROUND TRAFFIC FOR THE RESET RUNS
  // Lost and late returns are left out, so that no read waits for the long reset value of
  // the read timeout.
  task automatic start_mixed_traffic();
    set_link(20);
    set_traffic(70, 70, 80, 256);
    set_tx_errors(2, 1, 1);
    set_rx_errors(5, 3, 0, 0, 0, 1);
    launch(1000000, 1000000);
  endtask

  task automatic stop_traffic();
    launch(0, 0);
  endtask

  // Every core register returns to its reset value, and so do the bench's views of them.
  task automatic note_core_reset();
    wr_timeout = int'(WR_TIMEOUT_RESET);
    rd_timeout = int'(RD_TIMEOUT_RESET);
  endtask

  task automatic check_control(input string where, input logic [63:0] expected);
    logic [15:0] addresses [$];
    logic [63:0] values [$];
    bit unknown [$];
    addresses = {REG_CONTROL};
    u_ring_master.read_stream(RING_HOP, addresses, values, unknown);
    if (values[0] != expected || unknown[0]) begin
      fail($sformatf("%s: CONTROL reads %h, expected %h", where, values[0], expected));
    end
    control_value = values[0];
  endtask

  // Core reset at a given clk cycle after the last byte of a CONTROL access has reached the
  // block. A write is done or not, and CONTROL is back at its reset value either way. A read
  // gives the old value or an error result, never other data.
  task automatic core_reset_in_transfer(input bit read, input int offset);
    logic [63:0] value;
    logic [63:0] written;
    logic [63:0] previous;
    logic [1:0] status;
    bit ok;
    previous = control_value;
    written = {32'hFFFF_FFFF, 16'(700 + offset), 16'(300 + offset)};
    fork
      begin
        if (read) begin
          u_ring_master.read_request(RING_HOP, REG_CONTROL, status, ok);
        end else begin
          u_ring_master.write_register(RING_HOP, REG_CONTROL, written, status, ok);
        end
      end
      begin
        wait (u_ring_master.last_byte_cycle > 0 && ring_cycle >= u_ring_master.last_byte_cycle + 2);
        wait_cycles(offset);
        core_reset(RESET_CYCLES);
        note_core_reset();
      end
    join
    if (read) begin
      u_ring_master.collect(RING_HOP, status, value, ok);
      if (ok && status[1] && !(status == 2'b10 && value == previous)
          && !(status == 2'b11 && value == '0)) begin
        fail($sformatf("core reset %0d cycles into a CONTROL read: collect %b %h, before reset %h",
                       offset, status, value, previous));
      end
    end
    u_ring_master.last_byte_cycle = -1;
    control_value = {32'd0, 16'(RD_TIMEOUT_RESET), 16'(WR_TIMEOUT_RESET)};
    repeat (4) @(posedge ring_clk);
    check_control($sformatf("core reset %0d cycles into a CONTROL %s", offset, read ? "read" : "write"),
                  control_value);
  endtask

  // Ring reset at a given ring cycle after the last byte of a CONTROL access. A write is done
  // or not; the node then takes accesses again.
  task automatic ring_reset_in_transfer(input bit read, input int offset);
    logic [63:0] value;
    logic [63:0] previous;
    logic [63:0] written;
    logic [1:0] status;
    bit ok;
    previous = control_value;
    written = {32'd0, 16'(800 + offset), 16'(400 + offset)};
    fork
      begin
        if (read) begin
          u_ring_master.read_request(RING_HOP, REG_CONTROL, status, ok);
        end else begin
          u_ring_master.write_register(RING_HOP, REG_CONTROL, written, status, ok);
        end
      end
      begin
        wait (u_ring_master.last_byte_cycle > 0 && ring_cycle >= u_ring_master.last_byte_cycle + 2 + offset);
        ring_reset(RING_RESET_CYCLES);
      end
    join
    u_ring_master.last_byte_cycle = -1;
    repeat (4) @(posedge ring_clk);
    ring_read(REG_CONTROL, value);
    if (!(value == previous || (!read && value == written))) begin
      fail($sformatf("ring reset %0d cycles into a CONTROL %s: CONTROL %h, before %h, written %h", offset,
                     read ? "read" : "write", value, previous, written));
    end
    control_value = value;
    wr_timeout = int'(value[15:0]);
    rd_timeout = int'(value[31:16]);
  endtask

  // CORE RESET ACROSS BYTE 1 OF A CONTROL ACCESS
  // rst_n falls at the given clk falling edge after a ring_clk falling edge and stays low for
  // the minimum length. The frame starts at the next ring_clk falling edge, so the block
  // samples its byte 1 about 45 ns after the start. A write is applied before the reset or
  // dropped, a read gives the value before the reset or an error result, and CONTROL then
  // holds its reset value.
  localparam logic [63:0] SWEEP_VALUE = 64'h0000_0000_1234_5678;

  int sweep_taken;
  int sweep_refused;
  int sweep_right;
  int sweep_error;
  real sweep_first_lead_ns;
  real sweep_last_lead_ns;

  task automatic core_reset_at_byte_one(input bit read, input int fall_edge);
    logic [63:0] value;
    logic [1:0] status;
    bit ok;
    bit found;
    realtime fall_time;
    realtime byte_one_time;
    real lead_ns;
    string where;
    if (read) begin
      ring_write(REG_CONTROL, SWEEP_VALUE);
      control_value = SWEEP_VALUE;
      repeat (16) @(posedge ring_clk);
    end
    @(negedge ring_clk);
    fork
      begin
        if (read) begin
          u_ring_master.read_request(RING_HOP, REG_CONTROL, status, ok);
        end else begin
          u_ring_master.write_register(RING_HOP, REG_CONTROL, SWEEP_VALUE, status, ok);
        end
      end
      begin
        for (int count = 0; count < 2; ) begin
          @(posedge ring_clk);
          count += int'(ring_in_valid === 1'b1);
        end
        byte_one_time = $realtime;
      end
      begin
        wait (rst_n === 1'b0);
        fall_time = $realtime;
      end
      begin
        repeat (fall_edge - 1) @(negedge clk);
        core_reset(RESET_CYCLES);
        note_core_reset();
      end
    join
    lead_ns = (byte_one_time - fall_time) / 1ns;
    if (sweep_taken + sweep_refused == 0) begin
      sweep_first_lead_ns = lead_ns;
    end
    sweep_last_lead_ns = lead_ns;
    where = $sformatf("core reset %s byte 1 of a CONTROL %s", lead_text(lead_ns), access_text(read));
    check(ok, $sformatf("%s: the frame did not come back", where));
    if (ok && status == 2'b10) begin
      sweep_taken++;
    end else begin
      sweep_refused++;
    end

    // A taken read leaves a result, the value before the reset or an error result.
    if (read && ok && status == 2'b10) begin
      found = 0;
      for (int poll = 0; poll < 12 && !found; poll++) begin
        u_ring_master.collect(RING_HOP, status, value, ok);
        found = ok && status[1];
      end
      if (!found) begin
        fail($sformatf("%s: no result after 12 collects", where));
      end else if (status == 2'b10 && value == SWEEP_VALUE) begin
        sweep_right++;
      end else if (status == 2'b11 && value == '0) begin
        sweep_error++;
      end else begin
        fail($sformatf("%s: collect %b %h, before the reset %h", where, status, value, SWEEP_VALUE));
      end
    end

    control_value = {32'd0, 16'(RD_TIMEOUT_RESET), 16'(WR_TIMEOUT_RESET)};
    repeat (4) @(posedge ring_clk);
    check_control(where, control_value);
  endtask

  function automatic string lead_text(real lead_ns);
    return lead_ns >= 0.0 ? $sformatf("%0.3f ns before", lead_ns) : $sformatf("%0.3f ns after", -lead_ns);
  endfunction

  function automatic string access_text(bit read);
    if (read) begin
      return "read";
    end
    return "write";
  endfunction

  task automatic reset_sweep(input bit read, input int first_edge, input int last_edge);
    sweep_taken = 0;
    sweep_refused = 0;
    sweep_right = 0;
    sweep_error = 0;
    for (int fall_edge = first_edge; fall_edge <= last_edge; fall_edge++) begin
      core_reset_at_byte_one(read, fall_edge);
    end
    $display("reset sweep: CONTROL %s, %0d starts of rst_n from %s to %s the edge that samples byte 1: %0d taken, %0d refused",
             access_text(read), last_edge - first_edge + 1, lead_text(sweep_first_lead_ns),
             lead_text(sweep_last_lead_ns), sweep_taken, sweep_refused);
    if (read) begin
      $display("reset sweep: %0d reads gave the value before the reset, %0d an error result",
               sweep_right, sweep_error);
    end
  endtask

  // EVENT FLOOD
  // Out-of-window ACKs raise an event in every cycle on each flooded pseudo-channel, so the
  // log RAM takes a write in every cycle until the log is full.
  task automatic event_flood(input int channels, input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      for (int n = 0; n < channels; n++) begin
        inject_ack_nak[n] = 0;
        inject_ack_seq[n] = 8'(writes_retired[n] + 16);
        inject_ack_valid[n] = 1;
      end
    end
  endtask

  // Polls a read's result. Only the value asked for may be collected, never an error result.
  task automatic collect_result(input string where, input logic [63:0] expected);
    logic [63:0] value;
    logic [1:0] status;
    bit ok;
    for (int poll = 0; poll < 12; poll++) begin
      u_ring_master.collect(RING_HOP, status, value, ok);
      if (ok && status[1]) begin
        if (status != 2'b10 || value != expected) begin
          fail($sformatf("%s: collect %b %h, expected %h", where, status, value, expected));
        end
        return;
      end
    end
    fail($sformatf("%s: no result after 12 collects", where));
  endtask

  // LOG_ENTRY READ HELD OFF BY EVENT WRITES, CUT BY A RING RESET
  // The flood starts lead clk cycles after the read's last byte has passed, so that the read
  // finds the log RAM busy from its start. The first frame after the release reaches the block
  // at the fourth ring_clk edge after it, while the core still waits for the RAM, and must be
  // taken and get its own result, never the cut read's.
  task automatic ring_reset_in_log_read(input int first_access, input int lead);
    logic [63:0] written;
    logic [63:0] value;
    logic [1:0] status;
    bit ok;
    string where;
    where = $sformatf("ring reset in a held-off log read, lead %0d, first access %0d", lead,
                      first_access);
    set_link(2);
    clear_log();
    repeat (16) @(posedge ring_clk);
    u_ring_master.last_byte_cycle = -1;
    written = {32'd0, 16'(900 + lead), 16'(450 + first_access)};
    fork
      begin
        u_ring_master.read_request(RING_HOP, REG_LOG_ENTRY_BASE, status, ok);
        if (!(ok && status == 2'b10)) begin
          fail($sformatf("%s: LOG_ENTRY read answered %b", where, status));
        end
      end
      begin
        wait (u_ring_master.last_byte_cycle > 0 && ring_cycle >= u_ring_master.last_byte_cycle + 2);
        wait_cycles(lead);
        event_flood(2, 320);
      end
      begin
        wait (u_ring_master.last_byte_cycle > 0 && ring_cycle >= u_ring_master.last_byte_cycle + 2);
        ring_reset(RING_RESET_CYCLES);
        case (first_access)
          0: begin
            u_ring_master.read_request(RING_HOP, REG_CONTROL, status, ok);
            if (!(ok && status == 2'b10)) begin
              fail($sformatf("%s: first read after the release answered %b (frame back %b)", where,
                             status, ok));
            end
            collect_result(where, control_value);
          end
          1: begin
            u_ring_master.write_register(RING_HOP, REG_CONTROL, written, status, ok);
            if (!(ok && status == 2'b10)) begin
              fail($sformatf("%s: first write after the release answered %b (frame back %b)", where,
                             status, ok));
            end
            repeat (16) @(posedge ring_clk);
            ring_read(REG_CONTROL, value);
            if (value != written) begin
              fail($sformatf("%s: CONTROL reads %h after the write of %h", where, value, written));
            end
            control_value = written;
            wr_timeout = int'(written[15:0]);
            rd_timeout = int'(written[31:16]);
          end
          default: begin
            u_ring_master.collect(RING_HOP, status, value, ok);
            if (!(ok && status == 2'b00)) begin
              fail($sformatf("%s: first collect after the release found %b %h", where, status, value));
            end
            repeat (8) @(posedge ring_clk);
            u_ring_master.read_request(RING_HOP, REG_CONTROL, status, ok);
            if (!(ok && status == 2'b10)) begin
              fail($sformatf("%s: read after the collect answered %b", where, status));
            end
            collect_result(where, control_value);
          end
        endcase
      end
    join
    u_ring_master.last_byte_cycle = -1;
    wait_cycles(64);
  endtask

  // A ring write while the ring side sees the core in reset is refused.
  task automatic refused_write_in_reset();
    logic [1:0] status;
    bit ok;
    wait (rst_n == 0);
    repeat (4) @(posedge ring_clk);
    u_ring_master.write_register(RING_HOP, REG_CONTROL, 64'h0000_0000_0123_0456, status, ok);
    if (ok && rst_n == 0 && status != 2'b01) begin
      fail($sformatf("ring write during a core reset answered %b, expected refusal", status));
    end
  endtask

  task automatic ack_after_reset();
    wait (rst_n == 1);
    link_delay[0] = 0;
    link_delay[1] = 0;
    inject_ack_nak[0] = 0;
    inject_ack_seq[0] = 8'd255;
    inject_ack_valid[0] = 1;
    inject_ack_nak[1] = 0;
    inject_ack_seq[1] = 8'd100;
    inject_ack_valid[1] = 1;
  endtask

  task automatic test_reset_core();
    set_timeouts(400, 350);
    start_mixed_traffic();
    for (int i = 0; i < 2; i++) begin
      wait_cycles($urandom_range(1200, 200));
      fork
        core_reset(RESET_CYCLES);
        refused_write_in_reset();
        ack_after_reset();
      join
      note_core_reset();
      control_value = {32'd0, 16'(RD_TIMEOUT_RESET), 16'(WR_TIMEOUT_RESET)};
      wait_cycles(400);
      set_link(20);
    end
    stop_traffic();
    $display("core reset in traffic: traffic stopped at cycle %0d", cycle);
    wait_idle("core reset in traffic", 20000);
    $display("core reset in traffic: idle at cycle %0d", cycle);
    check_registers("core reset in traffic", 4);
    $display("core reset in traffic: registers checked at cycle %0d", cycle);
    // A third of the clk cycles of the write handshake here, the others in the runs with both
    // resets and with random traffic.
    for (int offset = 0; offset < 48; offset += 3) begin
      core_reset_in_transfer(0, offset);
    end
    set_timeouts(300, 300);
  endtask

  task automatic test_reset_ring();
    logic [63:0] value;
    set_timeouts(400, 350);
    start_mixed_traffic();
    for (int i = 0; i < 2; i++) begin
      fork
        begin
          wait_cycles($urandom_range(500, 100));
          ring_reset(RING_RESET_CYCLES);
        end
        begin
          for (int k = 0; k < 3; k++) begin
            ring_read(REG_ID, value);
            if (value != ID_VALUE) begin
              fail($sformatf("ID reads %h around a ring reset", value));
            end
          end
        end
      join
    end
    stop_traffic();
    wait_idle("ring reset in traffic", 20000);
    check_registers("ring reset in traffic", 8);

    // CONTROL changes only while the block is idle, so the sweep runs without traffic.
    for (int offset = 0; offset < 12; offset++) begin
      ring_reset_in_transfer(0, offset);
      if (offset % 3 == 0) begin
        ring_reset_in_transfer(1, offset + $urandom_range(2, 0));
      end
    end

    // F2: a held-off log read cut by a ring reset. The read waits for the RAM from its start
    // at these leads, and the first access after the release meets it still waiting.
    for (int lead = 1; lead < 8; lead += 3) begin
      ring_reset_in_log_read(0, lead);
      ring_reset_in_log_read(1, lead);
    end
    ring_reset_in_log_read(2, 4);
    check_registers("ring reset in a held-off log read", 4, 0);
  endtask

  task automatic test_reset_both();
    start_mixed_traffic();
    for (int i = 0; i < 3; i++) begin
      wait_cycles($urandom_range(1200, 100));
      fork
        core_reset(RESET_CYCLES);
        ring_reset(i == 1 ? 3 * RING_RESET_CYCLES : RING_RESET_CYCLES);
      join
      note_core_reset();
      control_value = {32'd0, 16'(RD_TIMEOUT_RESET), 16'(WR_TIMEOUT_RESET)};
      check_control("both resets in traffic", control_value);
    end
    stop_traffic();
    wait_idle("both resets in traffic", 20000);
    check_registers("both resets in traffic", 8);

    // The second third of the write handshake, and the read handshake, under a core reset.
    for (int offset = 1; offset < 48; offset += 3) begin
      core_reset_in_transfer(0, offset);
    end
    for (int offset = 0; offset < 48; offset += 8) begin
      core_reset_in_transfer(1, offset + $urandom_range(7, 0));
    end
  endtask

  // CORE RESET SWEPT ACROSS BYTE 1 OF RING ACCESSES
  // The sweep runs in clk steps over more than four ring_clk cycles, from 40 ns before the
  // edge that samples byte 1 to 5 ns after it, for a write and for a read.
  task automatic test_reset_sweep_ring();
    reset_sweep(0, 6, 53);
    reset_sweep(1, 6, 53);
    check_registers("reset sweep", 4);
  endtask

  // REGISTERS, RING ADDRESSING AND THE LOG
  task automatic test_registers();
    logic [63:0] value;
    logic [1:0] status;
    logic [15:0] addresses [$];
    logic [63:0] values [$];
    bit unknown [$];
    bit ok;
    int nodes;

    // Three nodes: the bench's own before and after the block.
    u_ring_master.count_nodes(nodes, ok);
    if (!ok || nodes != 3) begin
      fail($sformatf("ring enumeration found %0d nodes, expected 3", nodes));
    end
    u_ring_master.write_until_done(0, 16'd2, 64'h1111_2222_3333_4444);
    u_ring_master.write_until_done(2, 16'd1, 64'h5555_6666_7777_8888);
    u_ring_master.read_until_done(0, 16'd2, value, ok);
    if (value != 64'h1111_2222_3333_4444) begin
      fail($sformatf("bench node 0 register 2 reads %h", value));
    end
    u_ring_master.read_until_done(2, 16'd1, value, ok);
    if (value != 64'h5555_6666_7777_8888) begin
      fail($sformatf("bench node 2 register 1 reads %h", value));
    end

    // Read-only, write-only and unknown addresses.
    ring_write(REG_ID, 64'hFFFF_FFFF_FFFF_FFFF);
    ring_write(REG_LOG_STATUS, 64'hFFFF_FFFF_FFFF_FFFF);
    ring_write(REG_CORRECTED_BASE + 16'd3, 64'hFFFF_FFFF_FFFF_FFFF);
    ring_write(16'h0004, 64'hFFFF_FFFF_FFFF_FFFF);
    ring_write(16'h0123, 64'hFFFF_FFFF_FFFF_FFFF);
    ring_write(REG_CONTROL, 64'hFFFF_FFFF_0123_0456);
    control_value = 64'h0000_0000_0123_0456;
    addresses = {REG_ID, REG_CONTROL, REG_LOG_STATUS, REG_LOG_CLEAR, 16'h0004, 16'h000F, 16'h0018,
                 16'h00FF, 16'h0200, 16'hFFFF, REG_CORRECTED_BASE + 16'd3};
    u_ring_master.read_stream(RING_HOP, addresses, values, unknown);
    for (int i = 0; i < 4; i++) begin
      if (unknown[i]) begin
        fail($sformatf("register %h read as unknown", addresses[i]));
      end
    end
    for (int i = 4; i < 10; i++) begin
      if (!unknown[i] || values[i] != '0) begin
        fail($sformatf("unknown address %h read %h without the error flag", addresses[i], values[i]));
      end
    end
    if (values[0] != ID_VALUE || values[1] != control_value || values[2] != '0 || values[3] != '0
        || values[10] != '0 || unknown[10]) begin
      fail($sformatf("registers read ID %h CONTROL %h LOG_STATUS %h LOG_CLEAR %h CORRECTED %h",
                     values[0], values[1], values[2], values[3], values[10]));
    end

    // A frame cut short has no effect.
    u_ring_master.send_cut_frame(RING_HOP, REG_CONTROL, 64'h0000_0000_0777_0777, 7);
    check_control("after a cut frame", control_value);
    set_timeouts(300, 300);

    // Corrected words, counted per pseudo-channel.
    set_link(10);
    for (int n = 0; n < PCS; n++) begin
      for (int i = 0; i <= n % 3; i++) begin
        forced_plans[n].push_back(make_plan(FATE_SINGLE, FATE_CLEAN, FATE_CLEAN, FATE_CLEAN));
      end
      read_percent[n] = 100;
      reads_left[n] = 1 + n % 3;
    end
    wait_idle("corrected words", 4000);

    // More than 256 events, spaced so that no FIFO overflows: NAKs of an empty window.
    for (int i = 0; i < 150; i++) begin
      for (int n = 0; n < 2; n++) begin
        inject_ack_nak[n] = 1;
        inject_ack_seq[n] = 8'd255;
        inject_ack_valid[n] = 1;
      end
      wait_cycles(6);
    end
    wait_cycles(64);
    check_registers("log overflow", 8);

    // After a clear the log starts again at entry 0.
    clear_log();
    for (int i = 0; i < 5; i++) begin
      inject_ack(i, 0, 17);
    end
    wait_cycles(64);
    check_registers("after a clear", 256, 0);

    // A clear that meets an event write keeps that event as entry 0, so the entries after it
    // carry the stamps of consecutive cycles. One flooded pseudo-channel writes the log in
    // every cycle and overflows no FIFO. Events raised before the clear may land on either side.
    set_link(2);
    u_ring_master.last_byte_cycle = -1;
    fork
      begin
        u_ring_master.write_register(RING_HOP, REG_LOG_CLEAR, 64'd1, status, ok);
        if (!(ok && status == 2'b10)) begin
          fail($sformatf("LOG_CLEAR during an event flood answered %b", status));
        end
        foreach (events[i]) begin
          events[i].optional = 1;
        end
      end
      begin
        wait (u_ring_master.last_byte_cycle > 0 && ring_cycle >= u_ring_master.last_byte_cycle);
        event_flood(1, 160);
      end
    join
    u_ring_master.last_byte_cycle = -1;
    wait_cycles(64);
    check_registers("clear during an event flood", 8, 0);
    for (int i = 1; i < 8; i++) begin
      if (log_readout[i][63:32] != log_readout[0][63:32] + 32'(i)) begin
        fail($sformatf("clear during an event flood: entry %0d stamp %0d, entry 0 stamp %0d", i,
                       log_readout[i][63:32], log_readout[0][63:32]));
        break;
      end
    end
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES AND COVER CASES AS DIRECTED CASES
  task automatic test_model();
    set_link(10);
    set_traffic(0, 0, 100, 64);
    set_timeouts(150, 200);
    fork
      // Duplicate after a lost ACK: the far end answers the timeout replay with an ACK.
      begin
        write_percent[0] = 100;
        ack_hold[0] = 1;
        writes_left[0] = 1;
        wait_pc_idle(0, 400);
        wait_cycles(20);
        writes_left[0] = 1;
        wait_cycles(180);
        ack_hold[0] = 0;
        wait_pc_idle(0, 400);
        $display("model: duplicate after a lost ACK done at cycle %0d", cycle);
      end

      // Write at a replay start: valid held high while the first write is corrupted.
      begin
        link_delay[1] = 0;
        force_tx(1, 0, TX_DOUBLE);
        write_percent[1] = 100;
        writes_left[1] = 8;
        wait_pc_idle(1, 1000);
        $display("model: write at a replay start done at cycle %0d", cycle);
      end

      // ACK racing a timeout replay, at seven offsets around the expiry. The timer of the
      // oldest entry, sent at edge t0, expires at t0 + C + 1, and an ACK loaded at t0 + C or
      // earlier cancels it.
      begin
        longint sent_edge;
        int oldest;
        write_percent[2] = 100;
        own_timeout_events[2] = 1;
        for (int offset = -3; offset <= 3; offset++) begin
          ack_hold[2] = 1;
          oldest = writes_accepted[2] % 256;
          writes_left[2] = 2;
          wait (tx_valid[2] === 1'b1 && int'(tx_seq[2]) == oldest);
          sent_edge = cycle;
          @(posedge clk);
          wait_cycles(wr_timeout + offset - link_delay[2] - 2);
          @(negedge clk);
          inject_ack_nak[2] = 0;
          inject_ack_seq[2] = 8'(oldest);
          inject_ack_valid[2] = 1;
          wait_cycles(40);
          if (inject_ack_edge[2] > sent_edge + wr_timeout) begin
            void'(expect_event(2, int'(EVENT_WRITE_TIMEOUT), oldest, 0, sent_edge + wr_timeout,
                               sent_edge + wr_timeout + 8, 0));
          end
          $display("model: ACK of %0d loaded %0d edges after the oldest entry was sent", oldest,
                   inject_ack_edge[2] - sent_edge);
          ack_hold[2] = 0;
          wait_pc_idle(2, 1000);
        end
        own_timeout_events[2] = 0;
        $display("model: ACK racing a timeout done at cycle %0d", cycle);
      end

      // Late return for a reused slot, and a poisoned read with reads behind it.
      begin
        write_percent[4] = 100;
        writes_left[4] = 20;
        wait_pc_idle(4, 1000);
        forced_plans[4].push_back(make_plan(FATE_LATE_REUSED, FATE_CLEAN, FATE_CLEAN, FATE_CLEAN));
        read_percent[4] = 100;
        reads_left[4] = 100;
        wait_pc_idle(4, 4000);
        forced_plans[4].push_back(make_plan(FATE_DOUBLE, FATE_DOUBLE, FATE_DOUBLE, FATE_DOUBLE));
        reads_left[4] = 10;
        wait_pc_idle(4, 4000);
        $display("model: late return for a reused slot done at cycle %0d", cycle);
      end

      // Shortest retry round trip the far end allows: no retry return may be dropped.
      begin
        link_delay[5] = 0;
        for (int i = 0; i < 24; i++) begin
          forced_plans[5].push_back(make_plan(FATE_DOUBLE, i % 3 == 0 ? FATE_DOUBLE : FATE_CLEAN,
                                              FATE_CLEAN, FATE_CLEAN));
        end
        read_percent[5] = 100;
        reads_left[5] = 24;
        wait_pc_idle(5, 4000);
        $display("model: shortest retry round trip done at cycle %0d", cycle);
      end

      // Read timeout while other pseudo-channels keep the retry path busy.
      begin
        for (int n = 6; n < 8; n++) begin
          for (int i = 0; i < 24; i++) begin
            forced_plans[n].push_back(make_plan(FATE_DOUBLE, FATE_CLEAN, FATE_CLEAN, FATE_CLEAN));
          end
          read_percent[n] = 100;
          reads_left[n] = 24;
        end
        forced_plans[3].push_back(make_plan(FATE_LOST, FATE_CLEAN, FATE_CLEAN, FATE_CLEAN));
        read_percent[3] = 100;
        reads_left[3] = 1;
        wait_pc_idle(3, 2000);
        wait_pc_idle(6, 2000);
        wait_pc_idle(7, 2000);
        $display("model: read timeout behind a busy retry path done at cycle %0d", cycle);
      end
    join
    wait_idle("model", 4000);
    check_registers("model", 16);

    // Repeated NAK during a replay: a write timeout shorter than the round trip.
    clear_log();
    set_timeouts(40, 200);
    link_delay[3] = 58;
    force_tx(3, 2, TX_DOUBLE);
    write_percent[3] = 100;
    writes_left[3] = 6;
    wait_pc_idle(3, 3000);
    wait_cycles(64);
    check_registers("model, repeated NAK", 256, 0);
  endtask

  // WRITE TIMEOUT OF ONE CYCLE
  // A write timeout far below the round trip costs needless replays and no error. Each
  // pseudo-channel loses one codeword on the link, which must go out again until its ACK
  // retires it. Single writes, a burst and reads must then complete. The round trips differ
  // by one cycle between pseudo-channels, so the ACK meets the three-edge resend cycle at
  // each of its phases.
  task automatic test_write_timeout_one();
    set_traffic(0, 0, 100, 64);
    set_timeouts(1, 1024);
    for (int n = 0; n < PCS; n++) begin
      link_delay[n] = 10 + n;
    end

    // One pseudo-channel at a time, since each logs a write timeout every three edges and
    // the log takes one event a cycle.
    for (int n = 0; n < PCS; n++) begin
      lost_write_sent_again(n);
      for (int i = 0; i < 3; i++) begin
        single_write_timeout_one(n);
      end
    end
    wait_idle("write timeout 1", 4000);
    check_registers("write timeout 1", 8, 0);

    // Under a burst the replay restarts every three edges from the oldest entry, and the log
    // takes more events than it holds, so only the traffic is checked here.
    set_traffic(100, 0, 100, 64);
    launch(48, 0);
    wait_idle("write timeout 1, burst", 20000);
    $display("write timeout 1: bursts of 48 writes done at cycle %0d", cycle);
    set_traffic(0, 100, 100, 64);
    launch(0, 16);
    wait_idle("write timeout 1, reads", 4000);
    $display("write timeout 1: 16 reads of each pseudo-channel done at cycle %0d", cycle);
    clear_log();
    set_timeouts(512, 1024);
    check_registers("write timeout 1, after the burst", 8);
  endtask

  // With a write timeout C the lost codeword goes out again C + 4 edges after its first send,
  // and then every three edges until its ACK arrives.
  task automatic lost_write_sent_again(input int n);
    int seq;
    int target;
    int resends;
    longint sent_edge;
    longint last_edge;
    longint retire_edge;
    seq = writes_accepted[n] % 256;
    target = writes_accepted[n] + 1;
    resends = 0;
    sent_edge = -1;
    last_edge = -1;
    retire_edge = -1;
    force_tx(n, 0, TX_LOST);
    write_percent[n] = 100;
    writes_left[n] = 1;
    for (int i = 0; i < 600 && retire_edge < 0; i++) begin
      @(posedge clk);
      if (tx_valid[n] === 1'b1 && int'(tx_seq[n]) == seq) begin
        if (sent_edge < 0) begin
          sent_edge = cycle - 1;
        end else begin
          resends++;
          if (resends == 1) begin
            check(cycle - 1 == sent_edge + wr_timeout + 4,
                  $sformatf("pc%0d lost write %0d sent at edge %0d, sent again at edge %0d, expected %0d",
                            n, seq, sent_edge, cycle - 1, sent_edge + wr_timeout + 4));
          end else begin
            check(cycle - 1 == last_edge + 3,
                  $sformatf("pc%0d lost write %0d sent again at edges %0d and %0d, expected three edges apart",
                            n, seq, last_edge, cycle - 1));
          end
        end
        last_edge = cycle - 1;
      end
      if (writes_retired[n] >= target) begin
        retire_edge = cycle - 1;
      end
    end
    $display("write timeout 1: pc%0d write %0d sent at edge %0d and lost, sent again %0d times up to edge %0d, retired at edge %0d",
             n, seq, sent_edge, resends, last_edge, retire_edge);
    check(sent_edge >= 0, $sformatf("pc%0d write %0d never sent", n, seq));
    check(resends > 0, $sformatf("pc%0d write %0d lost on the link and never sent again", n, seq));
    check(retire_edge >= 0, $sformatf("pc%0d write %0d lost on the link not retired within 600 edges",
                                      n, seq));
    void'(expect_event(n, int'(EVENT_WRITE_TIMEOUT), seq, 0, sent_edge, cycle + 40, 1));
    wait_pc_idle(n, 1000);
  endtask

  // The expiry that races the ACK may be logged without a resend, so one event per write is
  // optional on top of those that the far end sees as resends.
  task automatic single_write_timeout_one(input int n);
    int seq;
    longint start;
    seq = writes_accepted[n] % 256;
    start = cycle;
    writes_left[n] = 1;
    wait_pc_idle(n, 1000);
    void'(expect_event(n, int'(EVENT_WRITE_TIMEOUT), seq, 0, start, cycle + 40, 1));
  endtask

  // RANDOM MIX
  task automatic test_random();
    for (int n = 0; n < PCS; n++) begin
      link_delay[n] = $urandom_range(55, 4);
      write_percent[n] = $urandom_range(100, 20);
      read_percent[n] = $urandom_range(100, 20);
      cpl_ready_percent[n] = $urandom_range(100, 30);
      address_count[n] = 1 << $urandom_range(10, 2);
      ack_repeat[n] = chance(30);
    end
    set_timeouts(400, 300);
    set_tx_errors(3, 2, 1);
    set_rx_errors(8, 6, 1, 1, 2, 1);
    launch(300, 300);
    wait_idle("random", 30000);
    check_registers("random", 8);

    // The last third of the write handshake under a core reset.
    for (int offset = 2; offset < 48; offset += 3) begin
      core_reset_in_transfer(0, offset);
    end
  endtask

  // FIRST RESET RELEASE
  initial begin
    wait (ring_cycle == RING_RESET_CYCLES);
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_reset_high_edge = ring_cycle + 1;
  end

  initial begin
    wait (cycle == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1;
    reset_high_edge = cycle + 1;
  end

  // RUN
  initial begin
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    period_ps = 0;
    cycle = 0;
    ring_cycle = 0;
    failures = 0;
    checks = 0;
    measure_latency = 0;
    worst_read_latency = 0;
    latency_samples = 0;
    reset_low_edge = 1;
    reset_high_edge = -1000;
    ring_reset_low_edge = 1;
    ring_reset_high_edge = -1000;
    wr_timeout = int'(WR_TIMEOUT_RESET);
    rd_timeout = int'(RD_TIMEOUT_RESET);
    build_check_masks();
    for (int k = 0; k < CHECK_W; k++) begin
      if (CHECK_ROWS[WORD_W*k +: WORD_W] != check_mask[k]) begin
        fail($sformatf("lrb_pkg check row %0d is %h, the code's columns give %h", k,
                       CHECK_ROWS[WORD_W*k +: WORD_W], check_mask[k]));
      end
    end
    reset_all();
    for (int n = 0; n < PCS; n++) begin
      controller_busy[n] = 0;
      far_end_busy[n] = 0;
      ack_repeat[n] = 0;
      ack_hold[n] = 0;
      writes_left[n] = 0;
      reads_left[n] = 0;
      check_write_timer[n] = 0;
      check_read_timer[n] = 0;
      own_timeout_events[n] = 0;
      inject_ack_edge[n] = -1000;
      forced_plans[n].delete();
      forced_tx[n].delete();
    end
    set_link(8);
    set_traffic(0, 0, 100, 64);
    set_tx_errors(0, 0, 0);
    set_rx_errors(0, 0, 0, 0, 0, 0);
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    period_ps = int'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    high_ps = period_ps - low_ps;
    ring_offset_ps = $urandom_range(9999, 0);
    watchdog_cycles = 400000;
    $display("run %s, seed %0d, clk %0d ps (%0d + %0d), ring_clk phase %0d ps", test, seed, period_ps,
             low_ps, high_ps, ring_offset_ps);

    // Both resets from time zero, released at their minimum lengths by the two processes
    // below. Kept out of this block because Verilator splits a long initial block between a
    // fork's declaration and its use.
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    wait_cycles(8);

    // Tests named together, separated by commas, run one after another.
    name_start = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        run_test(test.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end
    finish_run();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "ack_nak": test_ack_nak();
      "error_burst": test_error_burst();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "registers": test_registers();
      "model": test_model();
      "random": test_random();
      "write_timeout_one": test_write_timeout_one();
      "reset_sweep_ring": test_reset_sweep_ring();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
