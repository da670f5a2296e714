// Vectoring CORDIC for the raw phase of one demixed tone, two iterations per cycle.
module pjc_est_phase_cordic (
  input  logic               clk,
  input  logic               srst_n,
  input  logic               scan_en,
  input  logic               start,       // loads the start vector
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

  // STEP
  // Each lane counts its own steps behind its own clock gate, so the
  // selects are not shared with the other lane.
  logic [6:0] step;      // one-hot, cycle of iterations 2k and 2k + 1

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

  // FIRST ITERATION
  // u1 = u + add_u + carry_u and v1 = v + add_v + carry_v, with the signs
  // folded into inverted operands and carries. The sign of v is held twice,
  // as up and as the top bit of v, so that each drives half the inversions.
  logic                    up;        // v >= 0
  logic                    down;
  logic signed [WIDTH-1:0] add_u;
  logic signed [WIDTH-1:0] add_v;
  logic                    carry_u;
  logic                    carry_v;
  logic [WIDTH:0]          first_v;
  logic                    second_up;

  assign down = v[WIDTH-1];
  assign add_u = up ? shifted_v : ~shifted_v;
  assign add_v = down ? shifted_u : ~shifted_u;
  assign carry_u = down;
  assign carry_v = up;
  assign first_v = {v, 1'b1} + {add_v, carry_v};
  assign second_up = ~first_v[WIDTH];

  // LOW CARRIES
  // The second iteration shifts u1 and v1 by i + 1. Shifting each addend
  // instead leaves the carry into bit i + 1, taken from the low bits alone.
  logic [14:0] low_u;
  logic [14:0] low_v;
  logic        low_carry_u;
  logic        low_carry_v;

  assign low_u = {1'b0, u[13:0]} + {1'b0, add_u[13:0]} + 15'(carry_u);
  assign low_v = {1'b0, v[13:0]} + {1'b0, add_v[13:0]} + 15'(carry_v);

  always_comb begin
    low_carry_u = 1'b0;
    low_carry_v = 1'b0;
    for (int k = 0; k < 7; k++) begin
      if (step[k]) begin
        low_carry_u = low_u[2*k+1] ^ u[2*k+1] ^ add_u[2*k+1];
        low_carry_v = low_v[2*k+1] ^ v[2*k+1] ^ add_v[2*k+1];
      end
    end
  end

  // SECOND ITERATION
  // Both directions are formed from the register values and the sign of v1
  // picks one, so no adder waits for another.
  logic signed [WIDTH-1:0] half_u;
  logic signed [WIDTH-1:0] half_v;
  logic signed [WIDTH-1:0] cross_u;
  logic signed [WIDTH-1:0] cross_v;
  logic signed [WIDTH-1:0] u_up;
  logic signed [WIDTH-1:0] u_down;
  logic signed [WIDTH-1:0] v_up;
  logic signed [WIDTH-1:0] v_down;

  assign half_u = shifted_u >>> 1;
  assign half_v = shifted_v >>> 1;
  assign cross_u = up ? twice_v : ~twice_v;    // add_u >>> (i + 1)
  assign cross_v = down ? twice_u : ~twice_u;  // add_v >>> (i + 1)

  assign u_up = combine(u, add_u, half_v, cross_v, carry_u, 1'b0, low_carry_v);
  assign u_down = combine(u, add_u, ~half_v, ~cross_v, carry_u, 1'b1, ~low_carry_v);
  assign v_up = combine(v, add_v, ~half_u, ~cross_u, carry_v, 1'b1, ~low_carry_u);
  assign v_down = combine(v, add_v, half_u, cross_u, carry_v, 1'b0, low_carry_u);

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

  // STATE UPDATE
  // The start vector is one more input of the state multiplexer, so the
  // first iteration reads the registers like every other.
  logic state_clk;

  pjc_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (start | (|step) | ~srst_n),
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
    if (!srst_n) begin
      step <= '0;
    end else begin
      step <= {step[5:0], start};
    end
  end

  always_ff @(posedge state_clk) begin
    if (start) begin
      up <= ~start_v[WIDTH-1];
      u <= start_u;
      v <= start_v;
      shifted_u <= start_u;
      shifted_v <= start_v;
      twice_u <= start_u >>> 1;
      twice_v <= start_v >>> 1;
      z <= {half_turn, 15'd0};
    end else begin
      up <= ~next_v[WIDTH-1];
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

  // Four rows and three single bits, the last one late, to one sum.
  function automatic logic signed [WIDTH-1:0] combine(
    logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c, logic [WIDTH-1:0] d,
    logic first_bit, logic second_bit, logic late_bit);
    logic [WIDTH-1:0] sum1;
    logic [WIDTH-1:0] carry1;
    logic [WIDTH-1:0] sum2;
    logic [WIDTH-1:0] carry2;
    logic [WIDTH-2:0] majority1;
    logic [WIDTH-2:0] majority2;
    // verilator lint_off UNUSEDSIGNAL
    logic [WIDTH:0]   total;     // bit 0 only carries the late bit
    // verilator lint_on UNUSEDSIGNAL

    sum1 = a ^ b ^ c;
    majority1 = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    carry1 = {majority1, first_bit};
    sum2 = sum1 ^ carry1 ^ d;
    majority2 = (sum1[WIDTH-2:0] & carry1[WIDTH-2:0]) | (sum1[WIDTH-2:0] & d[WIDTH-2:0])
              | (carry1[WIDTH-2:0] & d[WIDTH-2:0]);
    carry2 = {majority2, second_bit};
    total = {sum2, 1'b1} + {carry2, late_bit};
    return total[WIDTH:1];
  endfunction

endmodule
