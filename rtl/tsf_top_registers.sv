// Registers of the top's ring stop, in the ring and core domains.
module tsf_top_registers
  import tsf_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_reset_n,
  input  logic [11:0]               local_addr,
  output logic                      local_hit,
  output logic [31:0]               local_read_data,
  input  logic                      local_write,
  input  logic [31:0]               local_write_data,
  output logic [BEAT_BITS-1:0]      query_stage,
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      core_valid,
  input  logic                      core_write,
  input  logic [11:0]               core_addr,
  input  logic [31:0]               core_write_data,
  output logic                      core_done,
  output logic [31:0]               core_read_data,
  output logic                      commit,
  output logic                      commit_set,
  output logic [QUERY_BITS-1:0]     commit_index,
  input  logic                      commit_done,
  input  logic [QUERIES-1:0]        query_valid_flags,
  input  logic                      input_ready,
  input  logic [TAG_BITS:0]         open_blocks,
  input  logic                      block_in,
  input  logic                      trailer_out
);

  // Register numbers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_BLOCKS_IN = 12'h003;
  localparam logic [11:0] REG_TRAILERS_OUT = 12'h004;
  localparam logic [11:0] REG_QUERY_STAGE = 12'h008;
  localparam logic [11:0] REG_QUERY_COMMIT = 12'h010;
  localparam logic [11:0] REG_QUERY_VALID_LO = 12'h011;
  localparam logic [11:0] REG_QUERY_VALID_HI = 12'h012;
  localparam int STAGE_WORDS = BEAT_BITS / 32;

  logic [31:0]                    scratch;
  logic [STAGE_WORDS-1:0][31:0]   stage_words;
  logic                           stage_hit;
  logic                           core_register;
  logic                           commit_write;
  logic [31:0]                    blocks_in;
  logic [31:0]                    trailers_out;

  // RING-DOMAIN REGISTERS
  assign stage_hit = local_addr[11:3] == REG_QUERY_STAGE[11:3];
  assign core_register = local_addr == REG_STATUS || local_addr == REG_BLOCKS_IN || local_addr == REG_TRAILERS_OUT
                         || local_addr == REG_QUERY_COMMIT || local_addr == REG_QUERY_VALID_LO
                         || local_addr == REG_QUERY_VALID_HI;
  assign local_hit = !core_register;

  always_comb begin
    local_read_data = 32'd0;
    if (local_addr == REG_ID) begin
      local_read_data = TOP_ID;
    end else if (local_addr == REG_SCRATCH) begin
      local_read_data = scratch;
    end else if (stage_hit) begin
      local_read_data = stage_words[local_addr[2:0]];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      scratch <= 32'd0;
    end else if (local_write && local_addr == REG_SCRATCH) begin
      scratch <= local_write_data;
    end
  end

  // The staged entry has no reset, so a ring reset leaves a half-written entry in place.
  always_ff @(posedge ring_clk) begin
    if (local_write && stage_hit) begin
      stage_words[local_addr[2:0]] <= local_write_data;
    end
  end

  assign query_stage = stage_words;

  // COMMIT
  assign commit_write = core_valid && core_write && core_addr == REG_QUERY_COMMIT;
  assign commit = commit_write;
  assign commit_set = core_write_data[8];
  assign commit_index = core_write_data[QUERY_BITS-1:0];

  // CORE-DOMAIN REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_done <= 1'b0;
    end else begin
      core_done <= (core_valid && !commit_write) || commit_done;
    end
  end

  always_ff @(posedge clk) begin
    if (core_valid) begin
      core_read_data <= 32'd0;
      if (core_addr == REG_STATUS) begin
        core_read_data[0] <= input_ready;
        core_read_data[8 +: TAG_BITS + 1] <= open_blocks;
      end
      if (core_addr == REG_BLOCKS_IN) begin
        core_read_data <= blocks_in;
      end
      if (core_addr == REG_TRAILERS_OUT) begin
        core_read_data <= trailers_out;
      end
      if (core_addr == REG_QUERY_VALID_LO) begin
        core_read_data <= query_valid_flags[31:0];
      end
      if (core_addr == REG_QUERY_VALID_HI) begin
        core_read_data <= query_valid_flags[63:32];
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blocks_in <= 32'd0;
      trailers_out <= 32'd0;
    end else begin
      blocks_in <= blocks_in + 32'(block_in);
      trailers_out <= trailers_out + 32'(trailer_out);
    end
  end

endmodule
