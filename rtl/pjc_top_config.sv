// Configuration packet decoder with the top registers and the read response queue.
module pjc_top_config (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        handshake_srst_n,  // from the synchronizer beside the pins
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [31:0] cfg_out_data,
  input  logic        commit_apply,
  input  logic [7:0]  window_shadow,
  output logic        commit_pending,
  output logic        window_write,
  output logic [7:0]  window_data,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_rvalid,
  input  logic [15:0] reg_rdata
);

  localparam logic [3:0]  OPCODE_WRITE = 4'h1;
  localparam logic [3:0]  OPCODE_READ = 4'h2;
  localparam logic [3:0]  RESPONSE_CODE = 4'h2;
  localparam logic [15:0] DESIGN_ID = 16'h0A01;
  localparam int          QUEUE_DEPTH = 4;
  localparam int          READ_STAGES = 4;  // edges t+1 to t+4 of a read taken in cycle t

  // HELD ENTRIES
  logic [2:0] count;  // reads in flight plus stored responses
  logic       read_taken;
  logic       response_taken;

  // The two synchronizers may take the release of rst_n one edge apart, so
  // cfg_in_ready waits for srst_n too and no packet is taken before the
  // decoder leaves reset. The srst_n term is a kept net to leave
  // handshake_srst_n in the last gate, because it carries the fall of rst_n
  // to the pin within its budget.
  (* keep *) logic accept_open;

  assign accept_open = srst_n & (count < 3'(QUEUE_DEPTH));
  assign cfg_in_ready = handshake_srst_n & accept_open;
  assign read_taken = cfg_in_valid & cfg_in_ready & (cfg_in_data[31:28] == OPCODE_READ);
  assign response_taken = cfg_out_valid & cfg_out_ready;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      count <= 3'd0;
    end else begin
      count <= count + 3'(read_taken) - 3'(response_taken);
    end
  end

  // PACKET REGISTER
  logic        packet_valid;
  logic [31:0] packet;

  // Bits 27:24 of a packet carry nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  packet_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign packet_unused = packet[27:24];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= cfg_in_valid & cfg_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    packet <= cfg_in_data;
  end

  // DECODE
  logic [3:0]  opcode;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic        is_write;
  logic        is_read;
  logic        estimator_space;

  assign opcode = packet[31:28];
  assign address = packet[23:16];
  assign write_data = packet[15:0];
  assign is_write = packet_valid & (opcode == OPCODE_WRITE);
  assign is_read = packet_valid & (opcode == OPCODE_READ);
  assign estimator_space = (address[7:6] == 2'b00) & (address[5:4] != 2'b00);

  // TOP REGISTERS
  logic commit_write;

  assign commit_write = is_write & (address == 8'h01) & write_data[0];
  assign window_write = is_write & (address == 8'h02);
  assign window_data = write_data[7:0];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= (commit_pending & ~commit_apply) | commit_write;
    end
  end

  logic [15:0] local_data;

  always_comb begin
    case (address)
      8'h00:   local_data = DESIGN_ID;
      8'h01:   local_data = {15'd0, commit_pending};
      8'h02:   local_data = {8'd0, window_shadow};
      default: local_data = 16'd0;
    endcase
  end

  // ESTIMATOR ACCESS
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= (is_write | is_read) & estimator_space;
    end
  end

  always_ff @(posedge clk) begin
    reg_write <= is_write;
    reg_addr <= address[5:0];
    reg_wdata <= write_data;
  end

  // READ PIPELINE
  // Top and unmapped reads are held back to the estimator's read latency so
  // that every response enters the queue in the order of the reads.
  logic [READ_STAGES-1:0] read_valid;
  logic [READ_STAGES-1:0] read_estimator;
  logic [7:0]             read_address [READ_STAGES];
  logic [15:0]            read_data [READ_STAGES];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_STAGES-2:0], is_read};
    end
  end

  always_ff @(posedge clk) begin
    read_estimator <= {read_estimator[READ_STAGES-2:0], estimator_space};
    read_address[0] <= address;
    read_data[0] <= local_data;
    for (int i = 1; i < READ_STAGES; i++) begin
      read_address[i] <= read_address[i-1];
      read_data[i] <= read_data[i-1];
    end
  end

  logic        response_push;
  logic [23:0] response;

  assign response_push = read_valid[READ_STAGES-1];
  assign response[23:16] = read_address[READ_STAGES-1];
  assign response[15:0] = read_data[READ_STAGES-1]
                        | ((read_estimator[READ_STAGES-1] & reg_rvalid) ? reg_rdata : 16'd0);

  // RESPONSE QUEUE
  // A ring of four entries. A push writes the entry at the tail and a taken
  // response moves the head, so cfg_out_ready reaches only the pointers and
  // the count, never the entries. Bit 2 of each pointer tells a full ring
  // from an empty one; the count keeps a push from finding the ring full.
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [23:0] entry [QUEUE_DEPTH];
  logic [23:0] head_entry;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
    end else begin
      head <= head + 3'(response_taken);
      tail <= tail + 3'(response_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (response_push && (tail[1:0] == 2'(i))) begin
        entry[i] <= response;
      end
    end
  end

  assign head_entry = entry[head[1:0]];

  // RESPONSE OUTPUT
  // response_open follows srst_n one edge later and holds cfg_out_valid low
  // until the decoder has left reset, whichever edge each synchronizer took
  // the release at. A response needs a read taken at least six cycles
  // earlier, so it is never held back. The register keeps the long route
  // from the core synchronizer off the paths to the 32 output pins.
  logic response_open;
  (* keep *) logic response_shown;

  (* keep *)
  always_ff @(posedge clk) begin
    response_open <= srst_n;
  end

  assign response_shown = response_open & (head != tail);
  assign cfg_out_valid = handshake_srst_n & response_shown;
  assign cfg_out_data = cfg_out_valid ? {RESPONSE_CODE, 4'h0, head_entry} : 32'd0;

endmodule
