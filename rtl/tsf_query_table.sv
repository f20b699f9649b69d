// Query entries in one SRAM, their valid flags and the commits from the ring.
module tsf_query_table
  import tsf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_mode,
  input  logic                      read,
  input  logic [QUERY_BITS-1:0]     read_index,
  output logic                      read_valid,
  output logic [BEAT_BITS-1:0]      entry,
  input  logic                      commit,
  input  logic                      commit_set,
  input  logic [QUERY_BITS-1:0]     commit_index,
  input  logic [BEAT_BITS-1:0]      commit_data,
  output logic                      commit_done,
  output logic                      commit_hold,
  output logic [QUERIES-1:0]        valid_flags
);

  logic                       capture;
  logic                       capture_clk;
  logic [BEAT_BITS-1:0]       staged;
  logic                       pending;
  logic                       waited;
  logic [QUERY_BITS-1:0]      pending_index;
  logic                       perform;
  logic                       sram_enable;
  logic                       sram_write;
  logic [QUERY_BITS-1:0]      sram_address;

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
    staged <= commit_data;
  end

  // ARBITRATION
  // A header read wins the port; a commit that has lost once holds the next header back.
  assign perform = pending && !read;
  assign commit_hold = pending && waited;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      waited <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      if (capture) begin
        pending <= 1'b1;
      end else if (perform) begin
        pending <= 1'b0;
      end
      waited <= pending && read;
      commit_done <= perform || (commit && !commit_set);
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      pending_index <= commit_index;
    end
  end

  // VALID FLAGS
  assign read_valid = valid_flags[read_index];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_flags <= '0;
    end else if (perform) begin
      valid_flags[pending_index] <= 1'b1;
    end else if (commit && !commit_set) begin
      valid_flags[commit_index] <= 1'b0;
    end
  end

  // SRAM PORT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= read || pending;
      sram_write <= perform;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      sram_address <= read_index;
    end else if (pending) begin
      sram_address <= pending_index;
    end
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
  one_commit_at_a_time: assert property (@(posedge clk) disable iff (!reset_n) !commit || !pending);

endmodule
