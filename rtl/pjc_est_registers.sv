// Register-bus slave of the estimator with settings, status and the tone history.
module pjc_est_registers
  import pjc_pkg::*;
(
  input  logic                               clk,
  input  logic                               srst_n,
  input  logic                               scan_en,
  input  logic                               reg_valid,
  input  logic                               reg_write,
  input  logic [5:0]                         reg_addr,
  input  logic [15:0]                        reg_wdata,
  output logic                               reg_rvalid,
  output logic [15:0]                        reg_rdata,
  input  logic                               takeover,      // beat 0 with commit at the ports
  input  logic                               block_done,
  input  logic                               factor_load,   // second copy of SLOPE_FACTOR
  input  logic                               block_commit,
  input  logic                               tap_saturated,
  input  logic                               block_step_own,
  input  logic                               block_step_prev,
  input  logic [15:0]                        step_count,
  input  logic [15:0]                        cut_count,
  input  logic [15:0]                        block_count,
  input  logic signed [ESTIMATE_WIDTH-1:0]   estimate,
  input  logic [15:0]                        slope_word,    // S >> 2
  input  logic signed [TAP_WIDTH-1:0]        tap [8],
  input  logic                               history_write,
  input  logic signed [TONE_WIDTH-1:0]       mixed [4],
  output logic signed [COEF_WIDTH-1:0]       coef [WINDOW],
  output logic [3:0]                         mu_shift,      // copies of the block in the pipeline
  output logic [3:0]                         kp_shift,
  output logic [3:0]                         ki_shift,
  output logic signed [15:0]                 slope_factor
);

  // ADDRESSES
  localparam logic [5:0] COEF0 = 6'h10;
  localparam logic [5:0] SLOPE_FACTOR = 6'h1b;
  localparam logic [5:0] STATUS = 6'h20;
  localparam logic [5:0] STEP_COUNT = 6'h21;
  localparam logic [5:0] CUT_COUNT = 6'h22;
  localparam logic [5:0] BLOCK_COUNT = 6'h23;
  localparam logic [5:0] ESTIMATE = 6'h24;
  localparam logic [5:0] SLOPE = 6'h25;
  localparam logic [5:0] TAP0 = 6'h28;
  localparam logic [5:0] HIST_ADDR = 6'h30;
  localparam logic [5:0] HIST_DATA0 = 6'h31;
  localparam logic [5:0] HIST_PTR = 6'h35;

  localparam int SETTINGS = WINDOW + 4;

  // BUS INPUT REGISTER
  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [15:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_valid;
    end
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // SHADOW SETTINGS
  // Settings are numbered as their addresses from COEF0: eight coefficients,
  // MU_SHIFT, KP_SHIFT, KI_SHIFT and SLOPE_FACTOR, with setting 0 at the right.
  localparam logic [SETTINGS*16-1:0] RESET_VALUE = {
    16'd0, 16'd4, 16'd1, 16'd8, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0
  };
  localparam logic [SETTINGS*16-1:0] FIELD = {
    16'hffff, 16'h000f, 16'h000f, 16'h000f,
    16'h00ff, 16'h00ff, 16'h00ff, 16'h00ff, 16'h00ff, 16'h00ff, 16'h00ff, 16'h00ff
  };

  logic [15:0]         shadow [SETTINGS];
  logic [15:0]         active [SETTINGS];
  logic [SETTINGS-1:0] shadow_write;
  logic [SETTINGS-1:0] shadow_clk;

  for (genvar s = 0; s < SETTINGS; s++) begin : g_shadow
    assign shadow_write[s] = request_valid & request_write & (request_addr == COEF0 + 6'(s));

    pjc_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (shadow_write[s] | ~srst_n),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk[s])
    );

    logic [15:0] value;

    always_ff @(posedge shadow_clk[s]) begin
      if (!srst_n) begin
        value <= RESET_VALUE[16*s +: 16];
      end else begin
        value <= request_wdata & FIELD[16*s +: 16];
      end
    end

    assign shadow[s] = value;
  end

  // ACTIVE SETTINGS
  // The takeover comes from the pilot-window ports in the cycle it acts, so
  // it selects at each register's input rather than enabling a clock gate,
  // whose check would fall well ahead of the registers' mean clock arrival.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETTINGS; s++) begin
      if (!srst_n) begin
        active[s] <= RESET_VALUE[16*s +: 16];
      end else if (takeover) begin
        active[s] <= shadow[s];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      coef[i] = active[i][COEF_WIDTH-1:0];
    end
  end

  // BLOCK COPIES
  // The next block can take over new settings at edge 19 of this one, so the
  // later stages read copies taken with the last beat. The slope product
  // runs after the next block's copies, so SLOPE_FACTOR is copied once more.
  logic signed [15:0] factor_copy;
  logic               copy_clk;
  logic               factor_clk;

  pjc_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (block_done),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    mu_shift <= active[WINDOW][3:0];
    kp_shift <= active[WINDOW+1][3:0];
    ki_shift <= active[WINDOW+2][3:0];
    factor_copy <= active[WINDOW+3];
  end

  pjc_clock_gate u_factor_gate (
    .clk       (clk),
    .enable    (factor_load),
    .scan_en   (scan_en),
    .gated_clk (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    slope_factor <= factor_copy;
  end

  // STATUS
  logic [2:0] status;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      status <= '0;
    end else if (block_commit) begin
      status <= {block_step_prev, block_step_own, tap_saturated};
    end
  end

  // TONE HISTORY
  logic [5:0]  history_pointer;
  logic [5:0]  history_address;
  logic [63:0] history_word;
  logic [63:0] history_read;
  logic        history_address_clk;

  logic        history_commit;

  assign history_word = {mixed[3], mixed[2], mixed[1], mixed[0]};

  // The schedule's write strobe is a register that still holds 1 at the
  // first reset edge, while the pointer is cleared at that edge, so the
  // macro's write enable takes the reset as the pointer does.
  assign history_commit = history_write & srst_n;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      history_pointer <= '0;
    end else if (history_write) begin
      history_pointer <= history_pointer + 6'd1;
    end
  end

  pjc_clock_gate u_history_address_gate (
    .clk       (clk),
    .enable    ((request_valid & request_write & (request_addr == HIST_ADDR)) | ~srst_n),
    .scan_en   (scan_en),
    .gated_clk (history_address_clk)
  );

  always_ff @(posedge history_address_clk) begin
    if (!srst_n) begin
      history_address <= '0;
    end else begin
      history_address <= request_wdata[5:0];
    end
  end

  // READ
  logic        read;
  logic        read_history;
  logic        read_part;
  logic [15:0] read_value;

  assign read = request_valid & ~request_write;
  assign read_history = (request_addr == HIST_DATA0);
  assign read_part = (request_addr > HIST_DATA0) && (request_addr < HIST_PTR);

  always_comb begin
    read_value = '0;
    if (request_addr >= COEF0 && request_addr <= SLOPE_FACTOR) begin
      read_value = shadow[request_addr[3:0]];
    end
    if (request_addr >= TAP0 && request_addr < HIST_ADDR) begin
      read_value = tap[request_addr[2:0]];
    end
    case (request_addr)
      STATUS: read_value = {13'd0, status};
      STEP_COUNT: read_value = step_count;
      CUT_COUNT: read_value = cut_count;
      BLOCK_COUNT: read_value = block_count;
      ESTIMATE: read_value = estimate;
      SLOPE: read_value = slope_word;
      HIST_ADDR: read_value = {10'd0, history_address};
      HIST_PTR: read_value = {10'd0, history_pointer};
      default: ;
    endcase
  end

  pjc_sram_64x64 u_history (
    .clk           (clk),
    .write_enable  (history_commit),
    .write_address (history_pointer),
    .write_data    (history_word),
    .read_enable   (read & read_history),
    .read_address  (history_address),
    .read_data     (history_read)
  );

  // RESPONSE
  // A history write at the read edge to the same word is forwarded, because
  // the macro does not define read-during-write data. The written word is
  // still held in the x' and y' register in the next cycle.
  logic        response_valid;
  logic        response_history;
  logic        response_part;
  logic [1:0]  response_lane;
  logic [15:0] response_value;
  logic        forward;
  logic [63:0] response_word;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      response_valid <= 1'b0;
      response_history <= 1'b0;
    end else begin
      response_valid <= read;
      response_history <= read & read_history;
    end
    response_part <= read_part;
    response_lane <= 2'(request_addr - HIST_DATA0);
    response_value <= read_value;
    forward <= history_commit && (history_pointer == history_address);
  end

  assign response_word = forward ? history_word : history_read;

  // HISTORY HOLDING REGISTER
  // A HIST_DATA0 read loads its word here and HIST_DATA1 to HIST_DATA3 are
  // served from it, to keep the four parts in one word when a block rewrites
  // the entry between them. Bits 15:0 go out with HIST_DATA0 and are not kept.
  logic [63:16] history_hold;
  logic [15:0]  hold_part;
  logic         hold_clk;

  pjc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (response_history | ~srst_n),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!srst_n) begin
      history_hold <= '0;
    end else begin
      history_hold <= response_word[63:16];
    end
  end

  always_comb begin
    case (response_lane)
      2'd1: hold_part = history_hold[31:16];
      2'd2: hold_part = history_hold[47:32];
      default: hold_part = history_hold[63:48];
    endcase
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reg_rvalid <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_rvalid <= response_valid;
      if (!response_valid) begin
        reg_rdata <= '0;
      end else if (response_history) begin
        reg_rdata <= response_word[15:0];
      end else if (response_part) begin
        reg_rdata <= hold_part;
      end else begin
        reg_rdata <= response_value;
      end
    end
  end

endmodule
