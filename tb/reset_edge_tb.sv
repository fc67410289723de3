// Core reset against the flops behind fill_tready and reqN_ready
module reset_edge_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 0.889;
  localparam int RESET_CYCLES = 32;
  localparam int OFFSETS = 64;

  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic [255:0] fill_tdata = '0;
  logic         fill_tvalid = 0;
  logic         fill_tready;
  logic         fill_tlast = 0;
  logic [15:0]  fill_credit [4];
  logic         req_valid [4];
  logic         req_ready [4];
  logic [1:0]   req_op [4];
  logic [5:0]   req_slot [4];
  logic [3:0]   req_row [4];
  logic         wgt_valid [4];
  logic [255:0] wgt_data [4];
  logic         wgt_error [4];
  logic [7:0]   wgt_blocks [4];
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [18:0]  scan_out;

  wbuf dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .fill_tdata  (fill_tdata),
    .fill_tvalid (fill_tvalid),
    .fill_tready (fill_tready),
    .fill_tlast  (fill_tlast),
    .fill_credit0(fill_credit[0]),
    .fill_credit1(fill_credit[1]),
    .fill_credit2(fill_credit[2]),
    .fill_credit3(fill_credit[3]),
    .req0_valid  (req_valid[0]),
    .req0_ready  (req_ready[0]),
    .req0_op     (req_op[0]),
    .req0_slot   (req_slot[0]),
    .req0_row    (req_row[0]),
    .req1_valid  (req_valid[1]),
    .req1_ready  (req_ready[1]),
    .req1_op     (req_op[1]),
    .req1_slot   (req_slot[1]),
    .req1_row    (req_row[1]),
    .req2_valid  (req_valid[2]),
    .req2_ready  (req_ready[2]),
    .req2_op     (req_op[2]),
    .req2_slot   (req_slot[2]),
    .req2_row    (req_row[2]),
    .req3_valid  (req_valid[3]),
    .req3_ready  (req_ready[3]),
    .req3_op     (req_op[3]),
    .req3_slot   (req_slot[3]),
    .req3_row    (req_row[3]),
    .wgt0_valid  (wgt_valid[0]),
    .wgt0_data   (wgt_data[0]),
    .wgt0_error  (wgt_error[0]),
    .wgt0_blocks (wgt_blocks[0]),
    .wgt1_valid  (wgt_valid[1]),
    .wgt1_data   (wgt_data[1]),
    .wgt1_error  (wgt_error[1]),
    .wgt1_blocks (wgt_blocks[1]),
    .wgt2_valid  (wgt_valid[2]),
    .wgt2_data   (wgt_data[2]),
    .wgt2_error  (wgt_error[2]),
    .wgt2_blocks (wgt_blocks[2]),
    .wgt3_valid  (wgt_valid[3]),
    .wgt3_data   (wgt_data[3]),
    .wgt3_error  (wgt_error[3]),
    .wgt3_blocks (wgt_blocks[3]),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (12'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (19'd0),
    .scan_out    (scan_out)
  );

  // Clocks
  initial begin
    forever begin
      #(PERIOD / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #1.307;
    forever begin
      #2.5 reg_clk = ~reg_clk;
    end
  end

  // Watchdog
  initial begin
    #20000;
    $display("MISMATCH watchdog: the run did not finish within 20 us");
    $display("BENCH FAIL");
    $finish;
  end

  // Flops that take a transfer
  // Each holds a transfer after every edge that took one, unless that edge
  // also reset it, so a transfer into logic in reset shows as one not held.
  logic       stream_held;
  logic [3:0] request_held;

  assign stream_held = dut.u_ingress.main_valid || dut.u_ingress.skid_valid;

  for (genvar channel = 0; channel < 4; channel++) begin : g_held
    assign request_held[channel] = dut.g_request[channel].u_stage.out_valid;
  end

  // Core edges and the reset pin at each
  longint cycle = 0;
  int     low_edges = 0;
  int     high_edges = 0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
    end else begin
      low_edges = 0;
      high_edges = high_edges + 1;
    end
  end

  function automatic string edge_name();
    if (low_edges > 0) begin
      return $sformatf("at edge %0d of core reset", low_edges);
    end
    return $sformatf("%0d edges after core_rst_n rose", high_edges);
  endfunction

  // Stream of two-beat blocks, a header and one payload beat, to each slice
  // in turn. Row r starts at byte 2r of 32.
  function automatic logic [255:0] header(int slice);
    logic [255:0] beat;
    beat = '0;
    for (int row = 0; row < 16; row++) begin
      beat[14 * row +: 14] = 14'(2 * row);
    end
    beat[235:224] = 12'd32;
    beat[237:236] = 2'(slice);
    return beat;
  endfunction

  int     beat_number = 0;
  int     request_number [4] = '{0, 0, 0, 0};

  // Transfers at the last edge, checked, then the next cycle's inputs. The
  // stream and every channel offer a transfer in every cycle.
  bit     fill_fire = 0;
  bit     request_fire [4] = '{0, 0, 0, 0};
  int     fill_checked = 0;
  int     request_checked [4] = '{0, 0, 0, 0};
  int     fill_falling = 0;
  int     request_falling [4] = '{0, 0, 0, 0};
  int     failures = 0;

  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      req_valid[channel] = 0;
      req_op[channel] = 0;
      req_slot[channel] = 0;
      req_row[channel] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (fill_fire) begin
      fill_checked++;
      if (low_edges == 3) begin
        fill_falling++;
      end
      if (!stream_held) begin
        failures++;
        $display("MISMATCH edge %0d: beat taken %s is not in the stream register", cycle, edge_name());
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (request_fire[channel]) begin
        request_checked[channel]++;
        if (low_edges == 3) begin
          request_falling[channel]++;
        end
        if (!request_held[channel]) begin
          failures++;
          $display("MISMATCH edge %0d: request taken on channel %0d %s is not in its stage", cycle, channel, edge_name());
        end
      end
    end

    if (fill_fire || !fill_tvalid) begin
      fill_tvalid = 1;
      fill_tlast = beat_number % 2 == 1;
      fill_tdata = fill_tlast ? {32{8'h11}} : header((beat_number / 2) % 4);
      beat_number++;
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (request_fire[channel] || !req_valid[channel]) begin
        req_valid[channel] = 1;
        req_slot[channel] = 6'(request_number[channel] / 16);
        req_row[channel] = 4'(request_number[channel]);
        request_number[channel]++;
      end
    end

    fill_fire = fill_tvalid && fill_tready;
    for (int channel = 0; channel < 4; channel++) begin
      request_fire[channel] = req_valid[channel] && req_ready[channel];
    end
  end

  // Resets
  // core_rst_n falls from 0 to 63 cycles after it rose, and stays low for
  // its minimum of 32 edges. The pin changes at one of four phases of the
  // cycle, never on a rising edge.
  initial begin
    repeat (64) @(posedge core_clk);
    #(PERIOD * 0.3);
    reg_rst_n = 1;
    core_rst_n = 1;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      repeat (offset) @(posedge core_clk);
      #(PERIOD * (0.15 + 0.2 * (offset % 4)));
      core_rst_n = 0;
      repeat (RESET_CYCLES) @(posedge core_clk);
      #(PERIOD * (0.15 + 0.2 * ((offset + 1) % 4)));
      core_rst_n = 1;
    end
    repeat (16) @(posedge core_clk);

    // Every transfer at the edge at which the readies fall must have been seen
    $display("NOTE %0d core resets, %0d edges", OFFSETS, cycle);
    $display("NOTE fill: %0d beats checked, %0d at the third edge of a reset", fill_checked, fill_falling);
    if (fill_falling == 0) begin
      failures++;
      $display("MISMATCH no beat was taken at the third edge of a reset");
    end
    for (int channel = 0; channel < 4; channel++) begin
      $display("NOTE req%0d: %0d requests checked, %0d at the third edge of a reset", channel,
               request_checked[channel], request_falling[channel]);
      if (request_falling[channel] == 0) begin
        failures++;
        $display("MISMATCH no request on channel %0d was taken at the third edge of a reset", channel);
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
