// CORDIC rotator of one polarization with gain correction and saturation.
module pjc_slice_rotator
  import pjc_pkg::*;
(
  input  logic                      clk,
  input  logic [1:0]                quadrant,
  input  logic [2*SAMPLE_WIDTH-1:0] sample,   // Q, I
  input  logic [PHASE_WIDTH-1:0]    direction,  // one edge early, 1 rotates by a positive step
  input  logic                      valid,
  output logic [2*SAMPLE_WIDTH-1:0] result    // Q, I
);

  localparam int WIDTH = 15;                       // 8 x 512 x sqrt(2) x 1.647 < 2^14
  localparam int GAIN_WIDTH = 24;
  localparam int ROUNDED_WIDTH = GAIN_WIDTH - 12;
  localparam logic signed [GAIN_WIDTH-1:0] GAIN_ROUND = GAIN_WIDTH'(2048);
  localparam logic signed [ROUNDED_WIDTH-1:0] SAMPLE_MAX = ROUNDED_WIDTH'((1 << (SAMPLE_WIDTH - 1)) - 1);
  localparam logic signed [ROUNDED_WIDTH-1:0] SAMPLE_MIN = -SAMPLE_MAX - ROUNDED_WIDTH'(1);

  logic [PHASE_WIDTH-1:0]          turn_x;   // directions for the terms added to x
  logic [PHASE_WIDTH-1:0]          turn_y;   // and to y
  logic signed [SAMPLE_WIDTH-1:0]  in_i;
  logic signed [SAMPLE_WIDTH-1:0]  in_q;
  logic signed [SAMPLE_WIDTH:0]    turned_i;
  logic signed [SAMPLE_WIDTH:0]    turned_q;
  logic signed [WIDTH-1:0]         x [CORDIC_STAGES+1];
  logic signed [WIDTH-1:0]         y [CORDIC_STAGES+1];
  logic signed [GAIN_WIDTH-1:0]    x_wide;
  logic signed [GAIN_WIDTH-1:0]    y_wide;
  logic signed [GAIN_WIDTH-1:0]    x_product;
  logic signed [GAIN_WIDTH-1:0]    y_product;
  logic signed [ROUNDED_WIDTH-1:0] x_rounded;
  logic signed [ROUNDED_WIDTH-1:0] y_rounded;

  // QUARTER TURN
  assign in_i = sample[SAMPLE_WIDTH-1:0];
  assign in_q = sample[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];

  always_comb begin
    case (quadrant)
      2'd0: begin
        turned_i = (SAMPLE_WIDTH+1)'(in_i);
        turned_q = (SAMPLE_WIDTH+1)'(in_q);
      end
      2'd1: begin
        turned_i = -(SAMPLE_WIDTH+1)'(in_q);
        turned_q = (SAMPLE_WIDTH+1)'(in_i);
      end
      2'd2: begin
        turned_i = -(SAMPLE_WIDTH+1)'(in_i);
        turned_q = -(SAMPLE_WIDTH+1)'(in_q);
      end
      default: begin
        turned_i = (SAMPLE_WIDTH+1)'(in_q);
        turned_q = -(SAMPLE_WIDTH+1)'(in_i);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    x[0] <= WIDTH'(turned_i) <<< 3;
    y[0] <= WIDTH'(turned_q) <<< 3;
  end

  // DIRECTIONS
  // Each datapath registers its own copy of the directions to cut their fanout.
  // The keep attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    turn_x <= direction;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    turn_y <= direction;
  end

  // CORDIC STAGES
  // Each step adds or subtracts through one adder, with the operand inverted
  // and the carry set for a subtraction, to avoid a second adder and a mux.
  for (genvar stage = 0; stage < CORDIC_STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic signed [WIDTH-1:0] x_shift;
    logic signed [WIDTH-1:0] y_shift;
    logic signed [WIDTH-1:0] x_step;   // added to y in step FIRST
    logic signed [WIDTH-1:0] y_step;   // added to x in step FIRST
    logic signed [WIDTH-1:0] x_next;
    logic signed [WIDTH-1:0] y_next;

    assign x_shift = x[stage] >>> FIRST;
    assign y_shift = y[stage] >>> FIRST;
    assign x_step = x_shift ^ {WIDTH{!turn_y[FIRST]}};
    assign y_step = y_shift ^ {WIDTH{turn_x[FIRST]}};

    if (SECOND >= PHASE_WIDTH) begin : g_single
      assign x_next = x[stage] + y_step + WIDTH'(turn_x[FIRST]);
      assign y_next = y[stage] + x_step + WIDTH'(!turn_y[FIRST]);
    end else if (stage == 0) begin : g_chained
      // The first stage keeps its two adders in a row. It meets timing that
      // way and saves the area of the carry-save form.
      logic signed [WIDTH-1:0] x_mid;
      logic signed [WIDTH-1:0] y_mid;
      logic signed [WIDTH-1:0] x_mid_shift;
      logic signed [WIDTH-1:0] y_mid_shift;

      assign x_mid = x[stage] + y_step + WIDTH'(turn_x[FIRST]);
      assign y_mid = y[stage] + x_step + WIDTH'(!turn_y[FIRST]);
      assign x_mid_shift = x_mid >>> SECOND;
      assign y_mid_shift = y_mid >>> SECOND;
      assign x_next = x_mid + (y_mid_shift ^ {WIDTH{turn_x[SECOND]}}) + WIDTH'(turn_x[SECOND]);
      assign y_next = y_mid + (x_mid_shift ^ {WIDTH{!turn_y[SECOND]}}) + WIDTH'(!turn_y[SECOND]);
    end else begin : g_carry_save
      // Two adders in a row miss the period from the second stage on, and the
      // longer the second shift, the more of its operand waits for the sign of
      // the first sum. The shifted first sum is split instead. y_mid >>> SECOND
      // is (y >>> SECOND) + (x_step >>> SECOND) plus the carry out of the low
      // SECOND bits, so both steps make one carry-save sum. Subtracting it adds
      // both terms inverted, two and the inverted carry.
      logic signed [WIDTH-1:0] x_far;
      logic signed [WIDTH-1:0] y_far;
      logic signed [WIDTH-1:0] x_step_far;
      logic signed [WIDTH-1:0] y_step_far;
      logic                    x_carry;    // into bit SECOND of x after step FIRST
      logic                    y_carry;

      assign x_far = x[stage] >>> SECOND;
      assign y_far = y[stage] >>> SECOND;
      assign x_step_far = x_step >>> SECOND;
      assign y_step_far = y_step >>> SECOND;
      assign x_carry = 1'(((SECOND+1)'(x[stage][SECOND-1:0]) + (SECOND+1)'(y_step[SECOND-1:0]) + (SECOND+1)'(turn_x[FIRST])) >> SECOND);
      assign y_carry = 1'(((SECOND+1)'(y[stage][SECOND-1:0]) + (SECOND+1)'(x_step[SECOND-1:0]) + (SECOND+1)'(!turn_y[FIRST])) >> SECOND);

      assign x_next = x[stage] + y_step + (y_far ^ {WIDTH{turn_x[SECOND]}}) + (x_step_far ^ {WIDTH{turn_x[SECOND]}})
                      + WIDTH'(turn_x[FIRST]) + WIDTH'(turn_x[SECOND]) + WIDTH'(y_carry ^ turn_x[SECOND]);
      assign y_next = y[stage] + x_step + (x_far ^ {WIDTH{!turn_y[SECOND]}}) + (y_step_far ^ {WIDTH{!turn_y[SECOND]}})
                      + WIDTH'(!turn_y[FIRST]) + WIDTH'(!turn_y[SECOND]) + WIDTH'(x_carry ^ !turn_y[SECOND]);
    end

    always_ff @(posedge clk) begin
      x[stage+1] <= x_next;
      y[stage+1] <= y_next;
    end
  end

  // GAIN CORRECTION
  // The gain 622 / 2^13 is applied as 311 / 2^12 with 311 = 256 + 64 - 8 - 1,
  // which keeps the product to three adders and gives the same rounding.
  assign x_wide = GAIN_WIDTH'(x[CORDIC_STAGES]);
  assign y_wide = GAIN_WIDTH'(y[CORDIC_STAGES]);
  assign x_product = (x_wide <<< 8) + (x_wide <<< 6) - (x_wide <<< 3) - x_wide + GAIN_ROUND;
  assign y_product = (y_wide <<< 8) + (y_wide <<< 6) - (y_wide <<< 3) - y_wide + GAIN_ROUND;

  always_ff @(posedge clk) begin
    x_rounded <= ROUNDED_WIDTH'(x_product >>> 12);
    y_rounded <= ROUNDED_WIDTH'(y_product >>> 12);
  end

  // SATURATION AND OUTPUT REGISTER
  function automatic logic [SAMPLE_WIDTH-1:0] saturate(logic signed [ROUNDED_WIDTH-1:0] value);
    if (value > SAMPLE_MAX) begin
      return SAMPLE_MAX[SAMPLE_WIDTH-1:0];
    end else if (value < SAMPLE_MIN) begin
      return SAMPLE_MIN[SAMPLE_WIDTH-1:0];
    end
    return value[SAMPLE_WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (valid) begin
      result <= {saturate(y_rounded), saturate(x_rounded)};
    end else begin
      result <= '0;
    end
  end

endmodule
