`timescale 1ns/1ps

module pjc_tb;

  localparam int MAX_CYCLES = 8000;      // watchdog bound per run
  localparam int MAX_ERRORS = 8;
  localparam int FIELDS = 17;            // values on one vector line

  // DESIGN PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sob = 1'b0;
  logic [639:0] in_data = '0;
  logic         out_valid;
  logic         out_sob;
  logic [639:0] out_data;
  logic         cfg_in_valid = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_ready = 1'b0;
  logic         tr_step = 1'b0;
  logic [15:0]  tr_estimate;
  logic         tr_estimate_valid;
  logic [23:0]  scan_out;

  pjc_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_sob            (in_sob),
    .in_data           (in_data),
    .out_valid         (out_valid),
    .out_sob           (out_sob),
    .out_data          (out_data),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_data       (cfg_in_data),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_data      (cfg_out_data),
    .cfg_out_ready     (cfg_out_ready),
    .tr_step           (tr_step),
    .tr_estimate       (tr_estimate),
    .tr_estimate_valid (tr_estimate_valid),
    .scan_en           (1'b0),
    .scan_in           (24'd0),
    .scan_out          (scan_out)
  );

  // VECTOR LINE
  logic         vec_rst_n = 1'b0;
  logic         vec_in_valid = 1'b0;
  logic         vec_in_sob = 1'b0;
  logic         vec_tr_step = 1'b0;
  logic         vec_cfg_in_valid = 1'b0;
  logic [31:0]  vec_cfg_in_data = '0;
  logic         vec_cfg_out_ready = 1'b0;
  logic [639:0] vec_in_data = '0;
  logic         compare = 1'b0;
  logic         exp_out_valid = 1'b0;
  logic         exp_out_sob = 1'b0;
  logic         exp_cfg_in_ready = 1'b0;
  logic         exp_cfg_out_valid = 1'b0;
  logic [31:0]  exp_cfg_out_data = '0;
  logic         exp_tr_estimate_valid = 1'b0;
  logic [15:0]  exp_tr_estimate = '0;
  logic [639:0] exp_out_data = '0;

  // RUN STATE
  int    vector_file = 0;
  int    cycle = 0;
  int    compared = 0;
  int    errors = 0;
  int    out_beat = 0;
  int    period_ps = 889;
  int    drive_ps = 111;
  int    margin_ps = 111;
  string test_name = "";
  string case_folder = "cases";          // folder under tests/, +cases= selects another

  // FIGURES
  int       sob_cycles[$];
  logic [2:0] rst_history = 3'b000;
  int       latency_max = -1;
  int       stretch_sob = -1;
  int       block_cycles_max = -1;

  // CLOCK
  function automatic int clock_period_ps();
    real period_ns;

    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    return $rtoi(period_ns * 1000.0 + 0.5);
  endfunction

  initial begin
    int period;

    // First rising edge at one full period, so cycle 0 starts at time 0.
    period = clock_period_ps();
    #((period / 2) / 1000.0);
    forever begin
      #((period - period / 2) / 1000.0) clk = 1'b1;
      #((period / 2) / 1000.0) clk = 1'b0;
    end
  end

  task automatic finish_fail(input string reason);
    $display("cycle %0d: %s", cycle, reason);
    $display("%0d cycles, %0d compared, %0d errors", cycle, compared, errors);
    $display("BENCH FAIL");
    // The $error follows the verdict line because a Verilator run stops at the first one.
    $error("%s", reason);
    $finish(0);
  endtask

  // VECTOR READER
  task automatic read_vector(output bit found);
    int ch;
    int count;
    bit done;

    found = 1'b0;
    done = 1'b0;
    while (!done) begin
      ch = $fgetc(vector_file);
      if (ch < 0) begin
        done = 1'b1;
      end
      else if (ch == "#") begin
        while (ch >= 0 && ch != "\n")
          ch = $fgetc(vector_file);
      end
      else if (ch != " " && ch != "\n" && ch != "\r" && ch != "\t") begin
        void'($ungetc(ch, vector_file));
        count = $fscanf(vector_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        vec_rst_n, vec_in_valid, vec_in_sob, vec_tr_step,
                        vec_cfg_in_valid, vec_cfg_in_data, vec_cfg_out_ready, vec_in_data,
                        compare, exp_out_valid, exp_out_sob, exp_cfg_in_ready,
                        exp_cfg_out_valid, exp_cfg_out_data, exp_tr_estimate_valid,
                        exp_tr_estimate, exp_out_data);
        if (count != FIELDS)
          finish_fail($sformatf("malformed vector line, %0d of %0d fields read", count, FIELDS));
        found = 1'b1;
        done = 1'b1;
      end
    end
  endtask

  // OUTPUT CHECKS
  task automatic note_error(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS)
      finish_fail($sformatf("stopped after %0d errors", errors));
  endtask

  task automatic check_value(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected)
      note_error($sformatf("%s expected %0h actual %0h", name, expected, actual));
  endtask

  function automatic string lane_text(input logic [39:0] lane);
    return $sformatf("X (%0d, %0d) Y (%0d, %0d)",
                     $signed(lane[9:0]), $signed(lane[19:10]),
                     $signed(lane[29:20]), $signed(lane[39:30]));
  endfunction

  task automatic check_out_data();
    int differing;
    string lanes;

    differing = 0;
    lanes = "";
    for (int lane = 0; lane < 16; lane++) begin
      if (out_data[40*lane +: 40] !== exp_out_data[40*lane +: 40]) begin
        differing++;
        lanes = {lanes, $sformatf(" %0d", lane)};
        if (differing <= 3)
          $display("cycle %0d: out_data lane %0d bin %0d expected %s actual %s", cycle, lane,
                   16 * out_beat + lane, lane_text(exp_out_data[40*lane +: 40]),
                   lane_text(out_data[40*lane +: 40]));
      end
    end
    if (differing > 0)
      note_error($sformatf("out_data beat %0d differs in lanes%s", out_beat, lanes));
  endtask

  task automatic check_outputs();
    if (exp_out_valid)
      out_beat = exp_out_sob ? 0 : (out_beat + 1) % 16;
    if (!compare)
      return;

    compared++;
    check_value("out_valid", 32'(out_valid), 32'(exp_out_valid));
    check_value("out_sob", 32'(out_sob), 32'(exp_out_sob));
    check_out_data();
    check_value("cfg_in_ready", 32'(cfg_in_ready), 32'(exp_cfg_in_ready));
    check_value("cfg_out_valid", 32'(cfg_out_valid), 32'(exp_cfg_out_valid));
    check_value("cfg_out_data", cfg_out_data, exp_cfg_out_data);
    check_value("tr_estimate_valid", 32'(tr_estimate_valid), 32'(exp_tr_estimate_valid));
    check_value("tr_estimate", 32'(tr_estimate), 32'(exp_tr_estimate));
  endtask

  // Latency pairs each out_sob with the oldest in_sob taken since the last reset. A beat 0 counts
  // as taken when rst_n was high in this cycle and the two before, as the synchronizer sees it.
  task automatic measure_figures();
    rst_history = {rst_history[1:0], vec_rst_n};
    if (rst_history != 3'b111)
      sob_cycles.delete();
    else if (vec_in_valid && vec_in_sob)
      sob_cycles.push_back(cycle);

    if (out_valid === 1'b1 && out_sob === 1'b1 && sob_cycles.size() > 0) begin
      int latency;

      latency = cycle - sob_cycles.pop_front();
      if (latency > latency_max)
        latency_max = latency;
    end

    if (out_valid !== 1'b1) begin
      stretch_sob = -1;
    end
    else if (out_sob === 1'b1) begin
      if (stretch_sob >= 0 && cycle - stretch_sob > block_cycles_max)
        block_cycles_max = cycle - stretch_sob;
      stretch_sob = cycle;
    end
  endtask

  // MAIN LOOP
  initial begin
    bit found;

    period_ps = clock_period_ps();
    drive_ps = period_ps / 8;
    margin_ps = period_ps / 8;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      finish_fail("no +test=NAME given");
    end
    void'($value$plusargs("cases=%s", case_folder));
    vector_file = $fopen({"tests/", case_folder, "/", test_name, ".vec"}, "r");
    if (vector_file == 0)
      finish_fail({"cannot open tests/", case_folder, "/", test_name, ".vec"});

    read_vector(found);
    if (!found)
      finish_fail("vector file holds no cycle");

    while (found) begin
      #(drive_ps / 1000.0);
      rst_n = vec_rst_n;
      in_valid = vec_in_valid;
      in_sob = vec_in_sob;
      in_data = vec_in_data;
      cfg_in_valid = vec_cfg_in_valid;
      cfg_in_data = vec_cfg_in_data;
      cfg_out_ready = vec_cfg_out_ready;
      tr_step = vec_tr_step;

      #((period_ps - drive_ps - margin_ps) / 1000.0);
      check_outputs();
      measure_figures();

      #(margin_ps / 1000.0);
      cycle++;
      if (cycle >= MAX_CYCLES)
        finish_fail($sformatf("watchdog, vector file does not end within %0d cycles", MAX_CYCLES));
      read_vector(found);
    end
    $fclose(vector_file);

    // RESULT
    if (latency_max >= 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (block_cycles_max >= 0)
      $display("FIGURE block_cycles %0d", block_cycles_max);
    if (compared == 0)
      finish_fail("no cycle was compared");
    if (errors > 0)
      finish_fail($sformatf("%0d errors", errors));
    $display("%0d cycles, %0d compared, no errors", cycle, compared);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
