// Alstonite-FMT four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam int INPUTS = 4;
  localparam int N = fmt_pkg::CANDIDATES_PER_REGION;
  localparam int REGIONS = 256 / N;
  localparam int RESET_LENGTH = 4;
  localparam int EVENTS_PER_INPUT = 3;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int DRAIN_LIMIT = 2000;
  localparam int ERROR_LIMIT = 10;

  // The pin is registered at the south edge before it reaches the output
  // stage, so out_valid is known only from the second edge with rst_n low.
  localparam int OUTPUT_EDGES = 2;

  // A slice register sees the reset behind two registers (south edge, spine
  // register at the slice pins), so ev_valid is known from the third edge
  // with rst_n low. The check starts at the fourth, the minimum reset length.
  localparam int SLICE_EDGES = 4;

  logic clk;
  logic rst_n;
  logic in_valid [INPUTS];
  logic in_first [INPUTS];
  logic [287:0] in_data [INPUTS];
  logic out_valid;
  logic out_ready;
  logic [127:0] out_data;
  logic out_last;
  logic [45:0] scan_out;

  alstonite_fmt dut (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(in_valid[0]),
    .in0_first(in_first[0]),
    .in0_data(in_data[0]),
    .in1_valid(in_valid[1]),
    .in1_first(in_first[1]),
    .in1_data(in_data[1]),
    .in2_valid(in_valid[2]),
    .in2_first(in_first[2]),
    .in2_data(in_data[2]),
    .in3_valid(in_valid[3]),
    .in3_first(in_first[3]),
    .in3_data(in_data[3]),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .scan_en(1'b0),
    .scan_in({46{1'bx}}),
    .scan_out(scan_out)
  );

  // Slice event ports

  logic [INPUTS-1:0] ev_valid;
  logic [INPUTS-1:0] ev_last;

  assign ev_valid[0] = dut.u_slice0.ev_valid;
  assign ev_valid[1] = dut.u_slice1.ev_valid;
  assign ev_valid[2] = dut.u_slice2.ev_valid;
  assign ev_valid[3] = dut.u_slice3.ev_valid;
  assign ev_last[0] = dut.u_slice0.ev_last;
  assign ev_last[1] = dut.u_slice1.ev_last;
  assign ev_last[2] = dut.u_slice2.ev_last;
  assign ev_last[3] = dut.u_slice3.ev_last;

  // Checker state

  int reset_edges;
  longint cycle;
  int errors;
  int firsts_sent;
  int events_seen;
  longint words_seen;
  longint edges_checked;

  function automatic bit unknown(logic [127:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("XCHECK FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // Count the edges that sample rst_n low, and the words taken.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) begin
      reset_edges <= reset_edges + 1;
    end else if (out_valid === 1'b1 && out_ready === 1'b1) begin
      words_seen <= words_seen + 1;
      events_seen <= events_seen + int'(out_last === 1'b1);
    end
  end

  // Sample what each edge left behind, half a cycle later.
  always @(negedge clk) begin
    if (reset_edges >= OUTPUT_EDGES) begin
      edges_checked++;
      if (unknown(out_valid)) begin
        fail($sformatf("out_valid is %b", out_valid));
      end else if (out_valid) begin
        if (unknown(out_last)) begin
          fail($sformatf("out_last is %b with out_valid high", out_last));
        end
        if (unknown(out_data)) begin
          fail($sformatf("out_data has unknown bits with out_valid high: %h", out_data));
        end
      end
    end

    if (reset_edges >= SLICE_EDGES) begin
      for (int k = 0; k < INPUTS; k++) begin
        if (unknown(ev_valid[k])) begin
          fail($sformatf("slice %0d ev_valid is %b", k, ev_valid[k]));
        end else if (ev_valid[k] && unknown(ev_last[k])) begin
          fail($sformatf("slice %0d ev_last is %b with ev_valid high", k, ev_last[k]));
        end
      end
    end
  end

  // Stimulus

  function automatic logic [287:0] candidate_beat();
    logic [287:0] data;
    data = 'x;
    for (int s = 0; s < 4; s++) begin
      data[72*s +: 52] = {$urandom, $urandom};
      data[72*s + 39 +: 3] = 3'($urandom_range(6));
    end
    return data;
  endfunction

  function automatic logic [287:0] config_beat(logic [7:0] address, logic [31:0] value);
    logic [287:0] data;
    data = 'x;
    data[7:0] = address;
    data[41:39] = 3'd7;
    data[103:72] = value;
    return data;
  endfunction

  // Drive nothing known on an idle input, because first and data are read only with valid.
  task automatic drive_idle(int k);
    in_valid[k] = 1'b0;
    in_first[k] = 1'bx;
    in_data[k] = 'x;
  endtask

  // Short limits keep each event to a few output words.
  task automatic run_input(int k);
    repeat (7 * k) @(negedge clk);

    for (int r = 0; r < REGIONS; r++) begin
      @(negedge clk);
      in_valid[k] = 1'b1;
      in_first[k] = 1'bx;
      in_data[k] = config_beat(fmt_pkg::LIMIT_BASE + 8'(r), 32'($urandom_range(2)));
    end

    for (int e = 0; e < EVENTS_PER_INPUT; e++) begin
      for (int i = 0; i < 64; i++) begin
        @(negedge clk);
        while ($urandom_range(99) < 15) begin
          drive_idle(k);
          @(negedge clk);
        end
        in_valid[k] = 1'b1;
        in_first[k] = i == 0;
        in_data[k] = candidate_beat();
        if (i == 0) begin
          firsts_sent++;
        end
      end
    end

    @(negedge clk);
    drive_idle(k);
  endtask

  // out_ready is ignored while out_valid is low, so drive it unknown then.
  always @(negedge clk) begin
    if (out_valid === 1'b1) begin
      out_ready = $urandom_range(99) < 60;
    end else begin
      out_ready = 1'bx;
    end
  end

  always begin
    #0.499 clk = ~clk;
  end

  initial begin
    // start from an unknown state with the reset asserted
    clk = 1'b0;
    rst_n = 1'b0;
    reset_edges = 0;
    cycle = 0;
    errors = 0;
    firsts_sent = 0;
    events_seen = 0;
    words_seen = 0;
    edges_checked = 0;
    for (int k = 0; k < INPUTS; k++) begin
      in_valid[k] = 1'bx;
      in_first[k] = 1'bx;
      in_data[k] = 'x;
    end
    $display("reset held for %0d cycles", RESET_LENGTH);

    // release the reset after its minimum length
    repeat (RESET_LENGTH) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < INPUTS; k++) begin
      drive_idle(k);
    end
    $display("reset released after %0d edges, checking since edge %0d for out_valid and %0d for the slices",
             reset_edges, OUTPUT_EDGES, SLICE_EDGES);

    // run traffic on every input
    fork
      run_input(0);
      run_input(1);
      run_input(2);
      run_input(3);
    join_none
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    $display("cycle %0d: %0d firsts sent, %0d events and %0d words out", cycle, firsts_sent, events_seen, words_seen);

    // drain until every first has given its event
    wait fork;
    for (int c = 0; c < DRAIN_LIMIT && events_seen < firsts_sent; c++) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    $display("cycle %0d: %0d firsts sent, %0d events and %0d words out, %0d edges checked",
             cycle, firsts_sent, events_seen, words_seen, edges_checked);

    if (events_seen != firsts_sent) begin
      fail($sformatf("%0d events out for %0d firsts", events_seen, firsts_sent));
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
