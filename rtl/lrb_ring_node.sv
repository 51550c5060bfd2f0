// Register ring node: frame forwarding, hop-count addressing and the ring side of the core handshake.
module lrb_ring_node
  import lrb_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              scan_en,

  // Ring
  input  logic              ring_in_valid,
  input  logic [7:0]        ring_in_data,
  output logic              ring_out_valid,
  output logic [7:0]        ring_out_data,

  // Handshake to the core, held while the request is up
  output logic              request,
  output logic              request_write,
  output logic [15:0]       request_address,
  output logic [31:0]       request_wdata,

  // From the core domain
  input  logic              core_acknowledge,
  input  logic [WORD_W-1:0] core_rdata,           // held while the acknowledge is up
  input  logic              core_error,
  input  logic              core_rst_n
);

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_COLLECT = 2'd3;
  localparam logic [3:0] LAST_BYTE = 4'd11;

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_CONFIRM,
    HANDSHAKE_RELEASE
  } handshake_state_t;

  logic             in_valid;
  logic [7:0]       in_data;
  logic [3:0]       position;                     // byte of the frame now in the input register
  logic             synced;                       // an idle cycle seen since reset
  logic             frame_byte;
  logic             acting;                       // hop count of this frame was 0
  logic [1:0]       command;
  logic             accepted;
  logic             collect_valid;
  logic             command_access;
  logic             accept_now;
  logic             launch;
  logic             shift_address;
  logic             shift_data;
  logic [7:0]       collect_byte;
  logic [7:0]       out_next;

  logic             acknowledge_seen;
  logic             core_ready;
  handshake_state_t state;
  logic [1:0]       confirm_count;
  logic             busy;
  logic             abandon;
  logic             refuse;
  logic             capture;
  logic             commit;

  logic             hold_valid;
  logic             hold_error;
  logic [WORD_W-1:0] hold_data;
  logic             hold_clock;
  logic             request_clock;

  // CROSSINGS INTO RING_CLK
  lrb_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_seen)
  );

  lrb_sync u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (core_rst_n),
    .data_out (core_ready)
  );

  // INPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      position <= '0;
      synced <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
      if (in_valid && (position != LAST_BYTE)) begin
        position <= position + 1'b1;
      end else begin
        position <= '0;
      end
      if (!ring_in_valid) begin
        synced <= 1'b1;
      end
    end
  end

  // Bytes that arrive before the first idle cycle after reset belong to a frame whose start was
  // missed. They are neither parsed nor forwarded, so nodes further on never see a fragment.
  assign frame_byte = in_valid && synced;

  // FRAME PARSER
  assign busy = (state != HANDSHAKE_IDLE);
  assign command_access = (in_data[1:0] == COMMAND_WRITE) || (in_data[1:0] == COMMAND_READ);
  assign accept_now = !busy && core_ready;
  assign shift_address = frame_byte && accepted && (position >= 4'd2) && (position <= 4'd3);
  assign shift_data = frame_byte && accepted && (position >= 4'd4);
  assign launch = frame_byte && accepted && (position == LAST_BYTE);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acting <= 1'b0;
      command <= '0;
      accepted <= 1'b0;
      collect_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      if (frame_byte && (position == 4'd0)) begin
        acting <= (in_data == 8'd0);
        accepted <= 1'b0;
      end
      if (frame_byte && (position == 4'd1)) begin
        command <= in_data[1:0];
        accepted <= acting && command_access && accept_now;
        collect_valid <= hold_valid;
        if (acting && command_access && accept_now) begin
          request_write <= (in_data[1:0] == COMMAND_WRITE);
        end
      end
    end
  end

  // REQUEST FIELDS
  // Only CONTROL takes written data, so the request keeps the last four data bytes (bits 31:0).
  lrb_clock_gate u_request_gate (
    .clk         (ring_clk),
    .enable      (shift_address || shift_data || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (!ring_rst_n) begin
      request_address <= '0;
      request_wdata <= '0;
    end else if (shift_address) begin
      request_address <= {request_address[7:0], in_data};
    end else begin
      request_wdata <= {request_wdata[23:0], in_data};
    end
  end

  // OUTPUT REGISTER
  always_comb begin
    collect_byte = '0;
    for (int k = 0; k < 8; k++) begin
      if (position == 4'(11 - k)) begin
        collect_byte = hold_data[8*k +: 8];
      end
    end
  end

  always_comb begin
    out_next = in_data;
    if (frame_byte && (position == 4'd0)) begin
      out_next = in_data - 1'b1;
    end
    if (frame_byte && (position == 4'd1) && acting && command_access) begin
      out_next = {accept_now, !accept_now, in_data[5:0]};
    end
    if (frame_byte && (position == 4'd1) && acting && (in_data[1:0] == COMMAND_COLLECT)) begin
      out_next = {hold_valid, hold_valid && hold_error, in_data[5:0]};
    end
    if (frame_byte && (position >= 4'd4) && acting && (command == COMMAND_COLLECT)) begin
      out_next = collect_valid ? collect_byte : 8'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= frame_byte;
      ring_out_data <= out_next;
    end
  end

  // HANDSHAKE
  // No request is raised while the core is seen in reset at byte 11, whatever byte 1 decided.
  // The write is then dropped, and a read leaves an error result. The result is taken on the
  // acknowledge and kept only if the core is still seen out of reset after the capture edge
  // plus two edges. A core reset that lands on the capture can clear the error flag and the
  // acknowledge as they are taken, and the synchronizer shows it by then.
  assign refuse = launch && (state == HANDSHAKE_IDLE) && !core_ready;
  assign abandon = ((state == HANDSHAKE_REQUEST) || (state == HANDSHAKE_CONFIRM)) && !core_ready;
  assign capture = (state == HANDSHAKE_REQUEST) && core_ready && acknowledge_seen;
  assign commit = (state == HANDSHAKE_CONFIRM) && core_ready && (confirm_count == 2'd2);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= HANDSHAKE_IDLE;
      confirm_count <= '0;
      request <= 1'b0;
    end else begin
      case (state)
        HANDSHAKE_IDLE: begin
          if (launch && core_ready) begin
            request <= 1'b1;
            state <= HANDSHAKE_REQUEST;
          end
        end
        HANDSHAKE_REQUEST: begin
          confirm_count <= '0;
          if (abandon) begin
            request <= 1'b0;
            state <= HANDSHAKE_RELEASE;
          end else if (capture) begin
            state <= HANDSHAKE_CONFIRM;
          end
        end
        HANDSHAKE_CONFIRM: begin
          confirm_count <= confirm_count + 1'b1;
          if (abandon || commit) begin
            request <= 1'b0;
            state <= HANDSHAKE_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  // HOLDING REGISTER
  lrb_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      ((!request_write && (capture || abandon || refuse)) || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (!ring_rst_n) begin
      hold_data <= '0;
    end else if (abandon || refuse) begin
      hold_data <= '0;
    end else begin
      hold_data <= core_rdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hold_valid <= 1'b0;
      hold_error <= 1'b0;
    end else begin
      if (launch && !request_write && (state == HANDSHAKE_IDLE)) begin
        hold_valid <= 1'b0;
      end
      if (!request_write && capture) begin
        hold_error <= core_error;
      end
      if (!request_write && (abandon || refuse)) begin
        hold_valid <= 1'b1;
        hold_error <= 1'b1;
      end
      if (!request_write && commit) begin
        hold_valid <= 1'b1;
      end
    end
  end

endmodule
