// Query entries in one SRAM with their valid flags, and the registers of the top's ring stop.
module tsf_query_table
  import tsf_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_reset_n,
  input  logic [11:0]               local_addr,
  output logic                      local_hit,
  output logic [31:0]               local_read_data,
  input  logic                      local_write,
  input  logic [31:0]               local_write_data,
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_mode,
  input  logic                      core_valid,
  input  logic                      core_write,
  input  logic [11:0]               core_addr,
  input  logic [31:0]               core_write_data,
  output logic                      core_done,
  output logic [31:0]               core_read_data,
  input  logic                      read,
  input  logic                      read_wait,
  input  logic [QUERY_BITS-1:0]     read_index,
  output logic                      read_valid,
  output logic [BEAT_BITS-1:0]      entry,
  output logic                      commit_hold,
  output logic                      save,
  output logic [QUERY_BITS-1:0]     save_index,
  output logic                      save_valid,
  input  logic                      input_ready,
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
  logic                           commit;
  logic                           commit_set;
  logic [QUERY_BITS-1:0]          commit_index;
  logic [QUERIES-1:0]             valid_flags;
  logic [31:0]                    blocks_in;
  logic [31:0]                    trailers_out;
  logic                           block_event;
  logic [1:0]                     trailer_event;
  logic                           capture;
  logic                           capture_clk;
  logic [BEAT_BITS-1:0]           staged;
  logic                           pending;
  logic                           old_read;
  logic                           perform;
  logic                           pending_set;
  logic [QUERY_BITS-1:0]          pending_index;
  logic [QUERY_BITS-1:0]          valid_index;
  logic                           sram_enable;
  logic                           sram_write;
  logic [QUERY_BITS-1:0]          sram_address;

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
  for (genvar word = 0; word < STAGE_WORDS; word++) begin : g_stage
    logic word_clk;
    logic [31:0] value;

    tsf_clock_gate u_word_gate (
      .clk         (ring_clk),
      .enable      (local_write && stage_hit && local_addr[2:0] == 3'(word)),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= local_write_data;
    end

    assign stage_words[word] = value;
  end

  // COMMIT REQUEST
  assign commit = core_valid && core_write && core_addr == REG_QUERY_COMMIT;
  assign commit_set = core_write_data[8];
  assign commit_index = core_write_data[QUERY_BITS-1:0];

  // CORE-DOMAIN REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_done <= 1'b0;
    end else begin
      core_done <= (core_valid && !commit) || save;
    end
  end

  always_ff @(posedge clk) begin
    if (core_valid) begin
      core_read_data <= 32'd0;
      if (core_addr == REG_STATUS) begin
        core_read_data[0] <= input_ready;
        core_read_data[8 +: TAG_BITS + 1] <= (TAG_BITS + 1)'(blocks_in - trailers_out);
      end
      if (core_addr == REG_BLOCKS_IN) begin
        core_read_data <= blocks_in;
      end
      if (core_addr == REG_TRAILERS_OUT) begin
        core_read_data <= trailers_out;
      end
      if (core_addr == REG_QUERY_VALID_LO) begin
        core_read_data <= valid_flags[31:0];
      end
      if (core_addr == REG_QUERY_VALID_HI) begin
        core_read_data <= valid_flags[63:32];
      end
    end
  end

  // COUNTERS
  // Both events are registered first, the trailer twice since it comes from
  // the far end of the die. The open blocks are the difference of the two
  // counts. Each byte keeps a registered all-ones flag, so a byte's carry-in
  // comes from flops and no carry ripples through the whole count.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_event <= 1'b0;
      trailer_event <= '0;
    end else begin
      block_event <= block_in;
      trailer_event <= {trailer_event[0], trailer_out};
    end
  end

  for (genvar counter = 0; counter < 2; counter++) begin : g_counter
    logic event_in;
    logic [3:0][7:0] count;
    logic [2:0] all_ones;

    assign event_in = counter == 0 ? block_event : trailer_event[1];

    for (genvar index = 0; index < 4; index++) begin : g_byte
      logic carry_in;
      logic [7:0] count_next;

      if (index == 0) begin : g_lowest
        assign carry_in = event_in;
      end else begin : g_upper
        assign carry_in = event_in && &all_ones[index-1:0];
      end

      assign count_next = count[index] + 8'd1;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          count[index] <= 8'd0;
        end else if (carry_in) begin
          count[index] <= count_next;
        end
      end

      if (index < 3) begin : g_flag
        always_ff @(posedge clk) begin
          if (!reset_n) begin
            all_ones[index] <= 1'b0;
          end else if (carry_in) begin
            all_ones[index] <= count_next == 8'hFF;
          end
        end
      end
    end

    if (counter == 0) begin : g_blocks
      assign blocks_in = count;
    end else begin : g_trailers
      assign trailers_out = count;
    end
  end

  // COMMIT CAPTURE
  // The ring holds its staged words until the commit is acknowledged, so they are
  // taken once here and the SRAM is written from this register.
  assign capture = commit && commit_set;

  tsf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    staged <= stage_words;
  end

  // ARBITRATION
  // A set or clear waits one cycle and then holds headers back for three: the
  // old entry is read, the new one is written, and in the third cycle the old
  // entry and flag are offered to the dispatcher while the flag changes.
  //
  // A block must see its entry as it was when its header was accepted. Even
  // without the ring's own edges, the commit pulse comes three cycles after
  // the request that a later ring packet raises (two synchronizer flops and
  // core_valid), so a header accepted before that packet is at the input by
  // the first hold cycle. It is then either taken by the commit's first
  // cycle, and reads SRAM and flag before the write, or it waits through the
  // hold and keeps the offered copy.
  assign commit_hold = old_read || perform || save;
  assign save_index = pending_index;
  assign save_valid = valid_flags[pending_index];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      old_read <= 1'b0;
      perform <= 1'b0;
      save <= 1'b0;
    end else begin
      pending <= commit;
      old_read <= pending;
      perform <= old_read;
      save <= perform;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      pending_index <= commit_index;
      pending_set <= commit_set;
    end
  end

  // VALID FLAGS
  // A flag changes at the edge that writes the SRAM, and a header's flag is
  // looked up one cycle after its SRAM read is requested. A header then
  // sees flag and entry from the same side of every commit, and the header
  // decision stays out of the flag update.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_flags <= '0;
    end else if (save) begin
      valid_flags[pending_index] <= pending_set;
    end
  end

  always_ff @(posedge clk) begin
    valid_index <= read_index;
  end

  assign read_valid = valid_flags[valid_index];

  // SRAM PORT
  // The entry is read in every cycle that a header waits, so the header
  // decision stays out of the SRAM inputs. The read of the cycle that takes
  // the header is the one the dispatcher uses.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= read_wait || old_read || perform;
      sram_write <= perform && pending_set;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= (old_read || perform) ? pending_index : read_index;
  end

  tsf_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (staged),
    .read_data  (entry)
  );

  // CHECKS
  one_commit_at_a_time: assert property (@(posedge clk) disable iff (!reset_n) !commit || !(pending || old_read || perform || save));
  header_held_for_commit: assert property (@(posedge clk) disable iff (!reset_n) !(read && commit_hold));

endmodule
