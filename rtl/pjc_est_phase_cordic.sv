// Vectoring CORDIC for the raw phase of one demixed tone, two iterations per cycle.
module pjc_est_phase_cordic (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               start,       // loads the start vector
  input  logic [6:0]         step,        // one-hot, cycle of iterations 2k and 2k + 1
  input  logic signed [16:0] start_re,    // tone after the half-turn step
  input  logic signed [16:0] start_im,
  input  logic               half_turn,
  output logic signed [15:0] phase
);

  localparam int WIDTH = 20;

  // Angles round(2^16 atan(2^-i) / 2 pi) for i = 0 to 13, i = 0 at the right.
  localparam logic [14*16-1:0] ANGLE = {
    16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // STATE
  // Next to u and v the registers hold the shifted copies that the next
  // cycle's iterations read, so no shifter sits in front of the adders.
  // Iteration 2k shifts by i = 2k and iteration 2k + 1 by i + 1. The second
  // iteration also needs the first one's operands shifted by 2 i + 1 in all.
  logic signed [WIDTH-1:0] u;
  logic signed [WIDTH-1:0] v;
  logic signed [WIDTH-1:0] shifted_u;     // u >>> i
  logic signed [WIDTH-1:0] shifted_v;
  logic signed [WIDTH-1:0] twice_u;       // u >>> (2 i + 1)
  logic signed [WIDTH-1:0] twice_v;
  logic [15:0]             z;

  // ITERATIONS
  // Branch b assumes the sign of v that the register shows as ~b, so that
  // no operand waits for the inversion by that sign. In each branch
  // u1 = u + add_u + carry_u and v1 = v + add_v + carry_v. The second
  // iteration shifts u1 and v1 by i + 1. Shifting each addend instead leaves
  // the carry into bit i + 1, taken from the low bits alone, and both of its
  // directions are formed from the register values. The sign of v1 then
  // picks one, so no adder waits for another.
  logic                    up;
  logic [1:0]              branch_second_up;
  logic signed [WIDTH-1:0] branch_u [2][2];   // [branch][second iteration up]
  logic signed [WIDTH-1:0] branch_v [2][2];

  assign up = ~v[WIDTH-1];

  for (genvar b = 0; b < 2; b++) begin : g_branch
    localparam bit UP = b == 1;

    logic signed [WIDTH-1:0] add_u;
    logic signed [WIDTH-1:0] add_v;
    logic signed [WIDTH-1:0] cross_u;
    logic signed [WIDTH-1:0] cross_v;
    logic signed [WIDTH-1:0] half_u;
    logic signed [WIDTH-1:0] half_v;
    logic                    carry_u;
    logic                    carry_v;
    logic [WIDTH-1:0]        first_v;       // carries into each bit of v1
    logic [WIDTH-1:0]        low_u;
    logic [WIDTH-1:0]        low_v;
    logic                    low_carry_u;
    logic                    low_carry_v;

    assign add_u = UP ? shifted_v : ~shifted_v;
    assign add_v = UP ? ~shifted_u : shifted_u;
    assign cross_u = UP ? twice_v : ~twice_v;     // add_u >>> (i + 1)
    assign cross_v = UP ? ~twice_u : twice_u;     // add_v >>> (i + 1)
    assign half_u = shifted_u >>> 1;
    assign half_v = shifted_v >>> 1;
    assign carry_u = !UP;
    assign carry_v = UP;

    assign first_v = carries(v, add_v, carry_v);
    assign branch_second_up[b] = ~(v[WIDTH-1] ^ add_v[WIDTH-1] ^ first_v[WIDTH-1]);

    assign low_u = carries(u, add_u, carry_u);
    assign low_v = carries(v, add_v, carry_v);

    always_comb begin
      low_carry_u = 1'b0;
      low_carry_v = 1'b0;
      for (int k = 0; k < 7; k++) begin
        low_carry_u |= step[k] & low_u[2*k+1];
        low_carry_v |= step[k] & low_v[2*k+1];
      end
    end

    assign branch_u[b][1] = combine(u, add_u, half_v, cross_v, carry_u, 1'b0, low_carry_v);
    assign branch_u[b][0] = combine(u, add_u, ~half_v, ~cross_v, carry_u, 1'b1, ~low_carry_v);
    assign branch_v[b][1] = combine(v, add_v, ~half_u, ~cross_u, carry_v, 1'b1, ~low_carry_u);
    assign branch_v[b][0] = combine(v, add_v, half_u, cross_u, carry_v, 1'b0, low_carry_u);
  end

  logic                    second_up;
  logic signed [WIDTH-1:0] u_up;
  logic signed [WIDTH-1:0] u_down;
  logic signed [WIDTH-1:0] v_up;
  logic signed [WIDTH-1:0] v_down;

  assign second_up = branch_second_up[up];
  assign u_up = branch_u[up][1];
  assign u_down = branch_u[up][0];
  assign v_up = branch_v[up][1];
  assign v_down = branch_v[up][0];

  // ANGLE
  // Each direction pair of a cycle adds one precomputed angle sum.
  logic [15:0] angle_up;
  logic [15:0] angle_down;
  logic [15:0] z_up;
  logic [15:0] z_down;

  always_comb begin
    angle_up = '0;
    angle_down = '0;
    for (int k = 0; k < 7; k++) begin
      if (step[k]) begin
        angle_up = up ? ANGLE[32*k +: 16] + ANGLE[32*k+16 +: 16] : ANGLE[32*k+16 +: 16] - ANGLE[32*k +: 16];
        angle_down = up ? ANGLE[32*k +: 16] - ANGLE[32*k+16 +: 16] : -(ANGLE[32*k +: 16] + ANGLE[32*k+16 +: 16]);
      end
    end
  end

  assign z_up = z + angle_up;
  assign z_down = z + angle_down;

  // STATE
  // The start vector is one more input of the state multiplexer, so the
  // first iteration reads the registers like every other.
  logic state_clk;

  pjc_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (start | (|step)),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  logic signed [WIDTH-1:0] start_u;
  logic signed [WIDTH-1:0] start_v;
  logic signed [WIDTH-1:0] next_u;
  logic signed [WIDTH-1:0] next_v;
  logic signed [WIDTH-1:0] next_shifted_u;
  logic signed [WIDTH-1:0] next_shifted_v;
  logic signed [WIDTH-1:0] next_twice_u;
  logic signed [WIDTH-1:0] next_twice_v;

  assign start_u = {start_re[16], start_re, 2'b00};
  assign start_v = {start_im[16], start_im, 2'b00};
  assign next_u = second_up ? u_up : u_down;
  assign next_v = second_up ? v_up : v_down;

  always_comb begin
    next_shifted_u = '0;
    next_shifted_v = '0;
    next_twice_u = '0;
    next_twice_v = '0;
    for (int k = 0; k < 6; k++) begin
      if (step[k]) begin
        next_shifted_u = next_u >>> (2*k + 2);
        next_shifted_v = next_v >>> (2*k + 2);
        next_twice_u = next_u >>> (4*k + 5);
        next_twice_v = next_v >>> (4*k + 5);
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (start) begin
      u <= start_u;
      v <= start_v;
      shifted_u <= start_u;
      shifted_v <= start_v;
      twice_u <= start_u >>> 1;
      twice_v <= start_v >>> 1;
      z <= {half_turn, 15'd0};
    end else begin
      u <= next_u;
      v <= next_v;
      shifted_u <= next_shifted_u;
      shifted_v <= next_shifted_v;
      twice_u <= next_twice_u;
      twice_v <= next_twice_v;
      z <= second_up ? z_up : z_down;
    end
  end

  assign phase = z;

  // Carries into each bit of x + y + carry, Kogge-Stone.
  function automatic logic [WIDTH-1:0] carries(logic [WIDTH-1:0] x, logic [WIDTH-1:0] y, logic carry);
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;

    generate_bits = x & y;
    propagate_bits = x ^ y;
    for (int distance = 1; distance < WIDTH; distance *= 2) begin
      for (int k = WIDTH - 1; k >= distance; k--) begin
        generate_bits[k] = generate_bits[k] | (propagate_bits[k] & generate_bits[k-distance]);
        propagate_bits[k] = propagate_bits[k] & propagate_bits[k-distance];
      end
    end
    return {generate_bits[WIDTH-2:0] | (propagate_bits[WIDTH-2:0] & {(WIDTH-1){carry}}), carry};
  endfunction

  // Four rows and three single bits to one sum. The rows meet in a 4:2
  // compressor, and the last bit, which arrives late, is added as a
  // conditional increment two gates before the output.
  function automatic logic signed [WIDTH-1:0] combine(
    logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c, logic [WIDTH-1:0] d,
    logic first_bit, logic second_bit, logic late_bit);
    logic [WIDTH-1:0] odd;
    logic [WIDTH-1:0] across;
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] kept;
    logic [WIDTH-1:0] carry;
    logic [WIDTH-1:0] propagate;
    logic [WIDTH-1:0] increment;

    odd = a ^ b ^ c ^ d;
    across = {((a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0])),
              first_bit};
    sum = odd ^ across;
    kept = (odd & across) | (~odd & d);
    carry = {kept[WIDTH-2:0], second_bit};
    propagate = sum ^ carry;
    increment = {propagate[WIDTH-2:0], 1'b1};
    for (int distance = 1; distance < WIDTH; distance *= 2) begin
      for (int k = WIDTH - 1; k >= distance; k--) begin
        increment[k] = increment[k] & increment[k-distance];
      end
    end
    return (sum + carry) ^ (increment & {WIDTH{late_bit}});
  endfunction

endmodule
