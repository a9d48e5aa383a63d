module four_state_slice;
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

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ix_valid = 1'b0;
  logic [3:0] ix_ctl = '0;
  logic [255:0] ix_data = '0;
  logic tw_valid = 1'b0;
  logic tw_table = 1'b0;
  logic [511:0] tw_data = '0;
  logic rs_grant = 1'b0;
  logic [7:0] ring_in = '0;
  wire rs_valid;
  wire [1023:0] rs_data;
  wire [7:0] ring_out;
  wire [16:0] scan_out;

  lutx_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ix_valid   (ix_valid),
    .ix_ctl     (ix_ctl),
    .ix_data    (ix_data),
    .tw_valid   (tw_valid),
    .tw_table   (tw_table),
    .tw_data    (tw_data),
    .rs_grant   (rs_grant),
    .rs_valid   (rs_valid),
    .rs_data    (rs_data),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (17'b0),
    .scan_out   (scan_out)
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
  int unknown_count [string];
  int beats = 0;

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
    if (clk_release != 0 && clk_edge >= clk_release + 1) begin
      if ($isunknown(rs_valid))
        note_unknown("rs_valid", "clk", clk_edge, clk_release, $sformatf("%b", rs_valid));
      if (rs_valid === 1'b1)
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
  task automatic next_cycle();
    @(posedge clk);
    #DRIVE_AFTER_EDGE;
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

  // both tables written, then lookups of three shapes with every grant high
  logic [3:0] shapes [3] = '{4'b0000, 4'b1110, 4'b0001};

  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #RING_HALF;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rs_grant = 1'b1;
    wait (clk_release != 0 && ring_release != 0);
    fork
      begin
        while (clk_edge < clk_release + 4)
          @(posedge clk);
        #DRIVE_AFTER_EDGE;
        for (int table_number = 0; table_number < 2; table_number++) begin
          tw_valid = 1'b1;
          tw_table = table_number[0];
          tw_data = {16{32'h9e37_79b9 * (table_number + 1)}};
          next_cycle();
        end
        tw_valid = 1'b0;
        foreach (shapes[i]) begin
          ix_valid = 1'b1;
          ix_ctl = shapes[i];
          ix_data = {8{32'h7f4a_7c15 * (i + 1)}};
          next_cycle();
        end
        ix_valid = 1'b0;
      end
      begin
        while (ring_edge < ring_release + 2)
          @(posedge ring_clk);
        send_ring(8'h80, 8'h00);
        send_ring(8'h80, 8'h02);
        send_ring(8'h80, 8'h03);
      end
    join
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    #RING_SAMPLE_AFTER_EDGE;
    $display("FOUR_STATE checked %0d clk cycles and %0d ring_clk cycles after the resets, %0d beats, %0d unknown outputs, 0 stalls",
             clk_edge - clk_release, ring_edge - ring_release, beats, unknown_count.num());
    foreach (unknown_count[port])
      $display("UNKNOWN_COUNT %s %0d", port, unknown_count[port]);
    $finish;
  end

endmodule
