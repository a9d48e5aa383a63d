module four_state_top;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF = 370;
  localparam int SAMPLE_AFTER_EDGE = 629;
  localparam int DRIVE_AFTER_EDGE = 148;
  localparam int RING_HALF = 5000;
  localparam int RING_PHASE = 1217;
  localparam int RING_SAMPLE_AFTER_EDGE = 9000;
  localparam int RING_DRIVE_AFTER_EDGE = 2000;
  localparam int RESET_RING_CYCLES = 6;
  localparam int SETTLE_RING_CYCLES = 16;
  localparam int OFFER_LIMIT = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic sq_op_valid = 1'b0;
  logic [31:0] sq_op_data = '0;
  logic rf_opd_valid = 1'b0;
  logic [1023:0] rf_opd_data = '0;
  logic rf_res_ready = 1'b0;
  logic [7:0] ring_in = '0;
  wire sq_op_ready;
  wire rf_opd_ready;
  wire rf_res_valid;
  wire [3:0] rf_res_vmask;
  wire [7:0] rf_res_tag;
  wire [4095:0] rf_res_data;
  wire [7:0] ring_out;
  wire [16:0] scan_out;

  lutx_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sq_op_valid  (sq_op_valid),
    .sq_op_ready  (sq_op_ready),
    .sq_op_data   (sq_op_data),
    .rf_opd_valid (rf_opd_valid),
    .rf_opd_ready (rf_opd_ready),
    .rf_opd_data  (rf_opd_data),
    .rf_res_valid (rf_res_valid),
    .rf_res_ready (rf_res_ready),
    .rf_res_vmask (rf_res_vmask),
    .rf_res_tag   (rf_res_tag),
    .rf_res_data  (rf_res_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (17'b0),
    .scan_out     (scan_out)
  );

  always #CLK_HALF clk = ~clk;

  initial begin
    #RING_PHASE;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // edges count from 1, and the release edge is the first that samples the reset high
  int clk_edge = 0;
  int ring_edge = 0;
  int clk_release = 0;
  int ring_release = 0;
  logic op_ready_seen = 1'b0;
  logic opd_ready_seen = 1'b0;
  int unknown_count [string];
  int beats = 0;
  int stalls = 0;

  task automatic note_unknown(input string port, input string clock, input int edge_number, input int release_edge, input string value);
    if (!unknown_count.exists(port)) begin
      unknown_count[port] = 0;
      $display("UNKNOWN %s %s in the cycle after %s edge %0d (release edge %0d + %0d) at %0t ps",
               port, value, clock, edge_number, release_edge, edge_number - release_edge, $time);
    end
    unknown_count[port]++;
  endtask

  always @(posedge clk) begin
    clk_edge++;
    if (clk_release == 0 && rst_n === 1'b1)
      clk_release = clk_edge;
    #SAMPLE_AFTER_EDGE;
    op_ready_seen = sq_op_ready;
    opd_ready_seen = rf_opd_ready;
    if (clk_release != 0 && clk_edge >= clk_release + 1) begin
      if ($isunknown(sq_op_ready))
        note_unknown("sq_op_ready", "clk", clk_edge, clk_release, $sformatf("%b", sq_op_ready));
      if ($isunknown(rf_opd_ready))
        note_unknown("rf_opd_ready", "clk", clk_edge, clk_release, $sformatf("%b", rf_opd_ready));
      if ($isunknown(rf_res_valid))
        note_unknown("rf_res_valid", "clk", clk_edge, clk_release, $sformatf("%b", rf_res_valid));
      if (rf_res_valid === 1'b1)
        beats++;
    end
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_release == 0 && ring_rst_n === 1'b1)
      ring_release = ring_edge;
    #RING_SAMPLE_AFTER_EDGE;
    if (ring_release != 0 && ring_edge >= ring_release + 1 && $isunknown(ring_out))
      note_unknown("ring_out", "ring_clk", ring_edge, ring_release, $sformatf("%b", ring_out));
  end

  // stimulus
  task automatic offer_operation(input logic [31:0] word);
    int waited = 0;
    sq_op_valid = 1'b1;
    sq_op_data = word;
    do begin
      @(posedge clk);
      waited++;
    end while (op_ready_seen !== 1'b1 && waited < OFFER_LIMIT);
    if (op_ready_seen !== 1'b1) begin
      stalls++;
      $display("STALLED operation %h not taken in %0d cycles", word, OFFER_LIMIT);
    end
    #DRIVE_AFTER_EDGE;
    sq_op_valid = 1'b0;
  endtask

  task automatic offer_operand(input logic [1023:0] data);
    int waited = 0;
    rf_opd_valid = 1'b1;
    rf_opd_data = data;
    do begin
      @(posedge clk);
      waited++;
    end while (opd_ready_seen !== 1'b1 && waited < OFFER_LIMIT);
    if (opd_ready_seen !== 1'b1) begin
      stalls++;
      $display("STALLED operand not taken in %0d cycles", OFFER_LIMIT);
    end
    #DRIVE_AFTER_EDGE;
    rf_opd_valid = 1'b0;
  endtask

  task automatic send_ring(input logic [7:0] header, input logic [7:0] address);
    logic [7:0] packet [4];
    packet = '{header, address, 8'h00, 8'h00};
    foreach (packet[i]) begin
      @(posedge ring_clk);
      #RING_DRIVE_AFTER_EDGE;
      ring_in = packet[i];
    end
    @(posedge ring_clk);
    #RING_DRIVE_AFTER_EDGE;
    ring_in = 8'h00;
  endtask

  // table writes on both tables, lookups of three shapes and an illegal operation
  logic [31:0] operations [6] = '{32'h3000_0000, 32'h3200_0000, 32'h1000_0011, 32'h2a80_0022, 32'h0000_0033, 32'h1480_0044};

  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #RING_HALF;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rf_res_ready = 1'b1;
    wait (clk_release != 0 && ring_release != 0);
    fork
      begin
        while (clk_edge < clk_release + 2)
          @(posedge clk);
        #DRIVE_AFTER_EDGE;
        foreach (operations[i])
          offer_operation(operations[i]);
      end
      begin
        while (clk_edge < clk_release + 2)
          @(posedge clk);
        #DRIVE_AFTER_EDGE;
        for (int i = 0; i < 6; i++)
          offer_operand({32{32'h9e37_79b9 * (i + 1)}});
      end
      begin
        while (ring_edge < ring_release + 2)
          @(posedge ring_clk);
        send_ring(8'h80, 8'h00);
        send_ring(8'h88, 8'h02);
        send_ring(8'ha0, 8'h03);
        send_ring(8'h80, 8'h02);
      end
    join
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    #RING_SAMPLE_AFTER_EDGE;
    $display("FOUR_STATE checked %0d clk cycles and %0d ring_clk cycles after the resets, %0d beats, %0d unknown outputs, %0d stalls",
             clk_edge - clk_release, ring_edge - ring_release, beats, unknown_count.num(), stalls);
    foreach (unknown_count[port])
      $display("UNKNOWN_COUNT %s %0d", port, unknown_count[port]);
    $finish;
  end

endmodule
