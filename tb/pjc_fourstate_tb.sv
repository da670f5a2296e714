`timescale 1ns/1ps

module pjc_fourstate_tb;

  import pjc_pkg::*;

  localparam real PERIOD = 0.889;
  localparam int  RESET_CYCLES = 3;     // short, so that a register without reset is not flushed
  localparam int  MAX_CYCLES = 3000;    // watchdog
  localparam int  MAX_ERRORS = 10;

  // DESIGN PORTS
  logic         clk = 1'b0;
  logic         rst_n;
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
  logic         cfg_out_ready = 1'b1;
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

  always #(PERIOD / 2) clk = ~clk;

  // RUN STATE
  int          cycle = 0;
  int          errors = 0;
  logic        checking = 1'b0;
  logic        packet_taken = 1'b0;
  int          seed = 7;
  logic [15:0] expected_header [$];     // response bits 31:16 of each read in flight
  logic [16:0] expected_value [$];      // bit 16 set when the value is checked
  int          in_beats = 0;
  int          in_blocks = 0;
  int          out_beats = 0;
  int          out_blocks = 0;
  int          estimates = 0;
  int          responses = 0;
  int          first_in_sob = -1;
  int          first_out_sob = -1;
  logic [2:0]  rst_history = '0;
  logic        dropping = 1'b1;          // beats before the first block start after reset

  always @(posedge clk) cycle++;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS)
      finish();
  endtask

  // Icarus 13 gets $isunknown wrong on concatenations.
  function automatic logic unknown(input logic [639:0] value);
    return ^value === 1'bx;
  endfunction

  // OUTPUT CHECKS
  // Outputs are sampled at the falling edge, half a cycle after the inputs
  // change and the registers update.
  always @(negedge clk) begin
    packet_taken = cfg_in_valid && cfg_in_ready === 1'b1;
    if (checking) begin
      if (unknown({out_valid, out_sob, cfg_in_ready, cfg_out_valid, tr_estimate_valid}))
        fail($sformatf("control output unknown: out_valid %b out_sob %b cfg_in_ready %b cfg_out_valid %b tr_estimate_valid %b",
                       out_valid, out_sob, cfg_in_ready, cfg_out_valid, tr_estimate_valid));
      if (out_valid === 1'b0 && out_data !== '0)
        fail($sformatf("out_data not zero while out_valid is low: %h", out_data));
      if (out_valid === 1'b1 && unknown(out_data))
        fail($sformatf("out_data unknown in a valid beat: %h", out_data));
      if (cfg_out_valid === 1'b0 && cfg_out_data !== '0)
        fail($sformatf("cfg_out_data not zero while cfg_out_valid is low: %h", cfg_out_data));
      if (unknown(tr_estimate))
        fail($sformatf("tr_estimate unknown: %h", tr_estimate));

      if (cfg_out_valid === 1'b1)
        check_response();
      count_beats();
    end
  end

  // Beats are counted as the top takes them. The synchronizer is high in a
  // cycle when rst_n was high in that cycle and the two before, and beats in
  // flight at a reset are lost, so every reset clears the counts.
  task automatic count_beats();
    rst_history = {rst_history[1:0], rst_n === 1'b1};
    if (rst_history != 3'b111) begin
      dropping = 1'b1;
      in_beats = 0;
      in_blocks = 0;
      out_beats = 0;
      out_blocks = 0;
      estimates = 0;
      first_in_sob = -1;
      first_out_sob = -1;
    end else if (in_valid && in_sob) begin
      dropping = 1'b0;
    end

    if (!dropping && in_valid) begin
      in_beats++;
      if (in_sob) begin
        in_blocks++;
        if (first_in_sob < 0)
          first_in_sob = cycle;
      end
    end
    if (out_valid === 1'b1) begin
      out_beats++;
      if (out_sob === 1'b1) begin
        out_blocks++;
        if (first_out_sob < 0)
          first_out_sob = cycle;
      end
    end
    if (tr_estimate_valid === 1'b1)
      estimates++;
  endtask

  task automatic check_response();
    logic [15:0] header;
    logic [16:0] value;

    if (expected_header.size() == 0) begin
      fail($sformatf("response %h without a read", cfg_out_data));
      return;
    end
    responses++;
    header = expected_header.pop_front();
    value = expected_value.pop_front();
    if (unknown(cfg_out_data))
      fail($sformatf("response unknown: %h", cfg_out_data));
    else if (cfg_out_data[31:16] !== header)
      fail($sformatf("response %h, expected header %h", cfg_out_data, header));
    else if (value[16] && cfg_out_data[15:0] !== value[15:0])
      fail($sformatf("register %h reads %h, expected %h", header[7:0], cfg_out_data[15:0], value[15:0]));
  endtask

  // STIMULUS
  task automatic next_cycle();
    @(posedge clk);
    #(PERIOD / 8);
    if (cycle >= MAX_CYCLES) begin
      fail("watchdog");
      finish();
    end
  endtask

  task automatic send(input logic [31:0] packet);
    cfg_in_valid = 1'b1;
    cfg_in_data = packet;
    do
      next_cycle();
    while (!packet_taken);
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    send({4'h1, 4'h0, address, data});
  endtask

  // A read with check 0 only has to return known data.
  task automatic read_register(input logic [7:0] address, input logic [15:0] value, input logic check);
    expected_header.push_back({4'h2, 4'h0, address});
    expected_value.push_back({check, value});
    send({4'h2, 4'h0, address, 16'h0000});
  endtask

  task automatic send_beats(input int beats, input logic start, input int step_beat);
    for (int beat = 0; beat < beats; beat++) begin
      in_valid = 1'b1;
      in_sob = start && beat == 0;
      tr_step = beat == step_beat;
      for (int word = 0; word < 20; word++)
        in_data[32*word +: 32] = $random(seed);
      next_cycle();
    end
    in_valid = 1'b0;
    in_sob = 1'b0;
    tr_step = 1'b0;
    in_data = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  // RESET VALUES
  // Every register with a defined reset value, the taps (identity) included.
  task automatic read_reset_values();
    read_register(8'h00, 16'h0A01, 1'b1);
    read_register(8'h01, 16'h0000, 1'b1);
    read_register(8'h02, 16'h0000, 1'b1);
    for (int address = 8'h10; address <= 8'h17; address++)
      read_register(8'(address), 16'h0000, 1'b1);
    read_register(8'h18, 16'h0008, 1'b1);
    read_register(8'h19, 16'h0001, 1'b1);
    read_register(8'h1A, 16'h0004, 1'b1);
    read_register(8'h1B, 16'h0000, 1'b1);
    for (int address = 8'h20; address <= 8'h25; address++)
      read_register(8'(address), 16'h0000, 1'b1);
    read_register(8'h28, 16'h2000, 1'b1);
    for (int address = 8'h29; address <= 8'h2D; address++)
      read_register(8'(address), 16'h0000, 1'b1);
    read_register(8'h2E, 16'h2000, 1'b1);
    read_register(8'h2F, 16'h0000, 1'b1);
    read_register(8'h30, 16'h0000, 1'b1);
    read_register(8'h35, 16'h0000, 1'b1);
  endtask

  // Every block taken since the last reset has left, with the right latency.
  task automatic check_traffic(input int complete_blocks);
    if (out_blocks != in_blocks || out_beats != in_beats)
      fail($sformatf("%0d blocks and %0d beats went in, %0d and %0d came out",
                     in_blocks, in_beats, out_blocks, out_beats));
    if (first_out_sob - first_in_sob != LATENCY)
      fail($sformatf("first block came out after %0d cycles, not %0d", first_out_sob - first_in_sob, LATENCY));
    if (estimates != complete_blocks)
      fail($sformatf("%0d strobes on tr_estimate_valid for %0d complete blocks", estimates, complete_blocks));
    $display("cycle %0d: %0d blocks, %0d beats and %0d estimates", cycle, out_blocks, out_beats, estimates);
  endtask

  task automatic reset(input int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  // RESULT
  task automatic finish();
    if (expected_header.size() != 0) begin
      errors++;
      $display("cycle %0d: %0d responses missing", cycle, expected_header.size());
    end
    $display("%0d cycles, %0d responses, %0d errors", cycle, responses, errors);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish(0);
  endtask

  // POWER-UP
  // The step from X to 0 is a falling edge, so the synchronizer asserts at
  // once as it does at power-up.
  initial begin
    #(PERIOD / 8);
    rst_n = 1'b0;
    next_cycle();
    checking = 1'b1;
    idle(RESET_CYCLES - 1);
    rst_n = 1'b1;
    idle(3);
    read_reset_values();

    // Pilot window at bin 40 with a slope factor of 1/40, and a large step
    // size so that the taps move away from identity.
    write_register(8'h02, 16'd40);
    for (int i = 0; i < 8; i++)
      write_register(8'(8'h10 + i), 16'(8 * i - 28));
    write_register(8'h18, 16'd2);
    write_register(8'h1B, 16'd819);
    write_register(8'h01, 16'h0001);

    // FIRST TRAFFIC
    // Back to back, after a gap, cut short by an idle cycle, a stray beat and
    // a phase-step strobe, with reads in between.
    fork
      begin
        send_beats(16, 1'b1, -1);
        send_beats(16, 1'b1, -1);
        idle(5);
        send_beats(5, 1'b1, -1);
        idle(1);
        send_beats(1, 1'b0, -1);
        idle(2);
        send_beats(16, 1'b1, 3);
        send_beats(16, 1'b1, -1);
        send_beats(16, 1'b1, -1);
      end
      begin
        idle(20);
        read_register(8'h23, 16'h0000, 1'b0);
        read_register(8'h24, 16'h0000, 1'b0);
        read_register(8'h28, 16'h0000, 1'b0);
        read_register(8'h20, 16'h0000, 1'b0);
      end
    join
    idle(LATENCY + 20);

    read_register(8'h21, 16'd1, 1'b1);
    read_register(8'h22, 16'd1, 1'b1);
    read_register(8'h23, 16'd5, 1'b1);
    read_register(8'h35, 16'd5, 1'b1);
    for (int address = 8'h20; address <= 8'h2F; address++)
      read_register(8'(address), 16'h0000, 1'b0);
    for (int address = 8'h31; address <= 8'h34; address++)
      read_register(8'(address), 16'h0000, 1'b0);
    idle(20);
    check_traffic(5);

    // RESET IN TRAFFIC
    // The reset comes in the middle of a block with beats still arriving, and
    // the first beat after it has no block start and must be dropped.
    fork
      begin
        send_beats(16, 1'b1, -1);
        send_beats(16, 1'b1, -1);
      end
      begin
        idle(24);
        reset(RESET_CYCLES);
      end
    join
    send_beats(1, 1'b0, -1);
    idle(3);
    read_reset_values();

    send_beats(16, 1'b1, -1);
    send_beats(16, 1'b1, -1);
    send_beats(16, 1'b1, -1);
    idle(LATENCY + 20);
    read_register(8'h23, 16'd3, 1'b1);
    read_register(8'h35, 16'd3, 1'b1);
    idle(20);
    check_traffic(3);
    finish();
  end

endmodule
