// Row queues of the lanes and the arbiter that writes one row a cycle into the row FIFO.
module tsf_compactor
  import tsf_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            test_mode,
  input  logic [LANES-1:0]                lane_row_valid,
  input  logic [LANES-1:0]                lane_row_end,
  input  logic [LANES-1:0][ROW_BITS-1:0]  lane_row_data,
  output logic [LANES-1:0]                lane_row_stall,
  input  logic [LANES-1:0]                fifo_room,
  output logic                            push_valid,
  output logic [LANE_BITS-1:0]            push_lane,
  output logic                            push_end,
  output logic [ROW_BITS-1:0]             push_data
);

  localparam int POINTER_BITS = $clog2(ROW_QUEUE_DEPTH);
  localparam int LEVEL_BITS = $clog2(ROW_QUEUE_DEPTH + 1);
  localparam int STALL_FREE = LANE_INFLIGHT + 1;

  logic [LANES-1:0]              candidate_valid;
  logic [LANES-1:0][ROW_BITS:0]  candidate;
  logic [LANES-1:0]              ready;
  logic [LANES-1:0]              grant;
  logic [LANE_BITS-1:0]          last_lane;
  logic [ROW_BITS:0]             granted_row;

  // ROW QUEUES
  // An empty queue hands the lane's row straight to the arbiter, to save a cycle of latency.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    logic [ROW_BITS:0]       entries [ROW_QUEUE_DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [LEVEL_BITS-1:0]   level;
    logic [LEVEL_BITS-1:0]   level_next;
    logic                    stored;
    logic                    push;
    logic                    pop;
    logic [ROW_BITS:0]       head;

    assign stored = level != '0;
    assign candidate_valid[lane] = stored || lane_row_valid[lane];
    assign candidate[lane] = stored ? head : {lane_row_end[lane], lane_row_data[lane]};
    assign push = lane_row_valid[lane] && !(grant[lane] && !stored);
    assign pop = grant[lane] && stored;
    assign level_next = level + LEVEL_BITS'(push) - LEVEL_BITS'(pop);

    // One clock gate per entry replaces a load multiplexer on each of its flops.
    for (genvar entry = 0; entry < ROW_QUEUE_DEPTH; entry++) begin : g_entry
      logic              entry_clk;
      logic [ROW_BITS:0] entry_row;

      tsf_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == POINTER_BITS'(entry)),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_row <= {lane_row_end[lane], lane_row_data[lane]};
      end

      assign entries[entry] = entry_row;
    end

    // The pointer's width also names entries past the queue's end, so the head is chosen by compare and not by index.
    always_comb begin
      head = '0;
      for (int entry = 0; entry < ROW_QUEUE_DEPTH; entry++) begin
        if (read_pointer == POINTER_BITS'(entry)) begin
          head = entries[entry];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        level <= '0;
        lane_row_stall[lane] <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == POINTER_BITS'(ROW_QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= (read_pointer == POINTER_BITS'(ROW_QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        level <= level_next;
        lane_row_stall[lane] <= level_next > LEVEL_BITS'(ROW_QUEUE_DEPTH - STALL_FREE);
      end
    end

    no_overflow: assert property (@(posedge clk) disable iff (!reset_n) !(push && !pop && level == LEVEL_BITS'(ROW_QUEUE_DEPTH)));
  end

  // ROUND ROBIN
  assign ready = candidate_valid & fifo_room;

  // Every index is a constant, so no read can pass the end of ready.
  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    for (int offset = 1; offset <= LANES; offset++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!found && last_lane == LANE_BITS'((lane + LANES - offset) % LANES) && ready[lane]) begin
          grant[lane] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_lane <= LANE_BITS'(LANES - 1);
    end else if (push_valid) begin
      last_lane <= push_lane;
    end
  end

  // ROW TO THE FIFO
  always_comb begin
    granted_row = '0;
    push_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      granted_row = granted_row | (candidate[lane] & {(ROW_BITS + 1){grant[lane]}});
      if (grant[lane]) begin
        push_lane = LANE_BITS'(lane);
      end
    end
  end

  assign push_valid = |grant;
  assign push_end = granted_row[ROW_BITS];
  assign push_data = granted_row[ROW_BITS-1:0];

endmodule
